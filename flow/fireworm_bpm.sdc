# ==============================================================================
# fireworm_bpm.sdc       top level, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- adc_clk
set clk_period 8.50
create_clock -name adc_clk -period $clk_period [get_ports adc_clk]
set_clock_uncertainty -setup 0.25 [get_clocks adc_clk]
set_clock_uncertainty -hold  0.05 [get_clocks adc_clk]

# ---------------------------------------------------------------- apb_pclk
set apb_period 20.0
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.25 [get_clocks apb_pclk]
set_clock_uncertainty -hold  0.05 [get_clocks apb_pclk]

# ---------------------------------------------------------------- variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- test control
# Functional mode holds scan shift off, every clock gate under its own
# enable and the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set sample_side [at_mean_arrival adc_clk]
set apb_side    [at_mean_arrival apb_pclk]

# ---------------------------------------------------------------- ADC receiver
set adc_inputs [get_ports {adc_ch0_data[*] adc_ch1_data[*] adc_ch2_data[*] adc_ch3_data[*]}]
set_input_delay {*}$sample_side -max 3.40 $adc_inputs
set_input_delay {*}$sample_side -min 0.00 $adc_inputs

# ---------------------------------------------------------------- revolution marker
set_input_delay {*}$sample_side -max 3.80 [get_ports rev_marker]
set_input_delay {*}$sample_side -min 0.00 [get_ports rev_marker]

# ---------------------------------------------------------------- switch matrix controls
set_output_delay {*}$sample_side -max 4.60 [get_ports sw_ctrl[*]]
set_output_delay {*}$sample_side -min 0.00 [get_ports sw_ctrl[*]]

# ---------------------------------------------------------------- turn-by-turn and fast-acquisition streams
set stream_outputs [get_ports {tbt_* fa_*}]
set_output_delay {*}$sample_side -max 4.25 $stream_outputs
set_output_delay {*}$sample_side -min 0.00 $stream_outputs

# ---------------------------------------------------------------- sample reset
set_input_delay {*}$sample_side -max 0.00 [get_ports adc_rst_n]
set_input_delay {*}$sample_side -min 0.00 [get_ports adc_rst_n]

# adc_rst_n is asynchronous to adc_clk and only asserts the reset
# synchronizer, which releases it on its own clock. Its assertion is bounded
# to one sample period, and it has no removal requirement.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]

# ---------------------------------------------------------------- APB
set apb_inputs  [get_ports {apb_presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_side -max 9.00 $apb_inputs
set_input_delay  {*}$apb_side -min 0.00 $apb_inputs
set_output_delay {*}$apb_side -max 9.00 $apb_outputs
set_output_delay {*}$apb_side -min 0.00 $apb_outputs

# apb_presetn is asynchronous to apb_pclk and only asserts the APB reset
# synchronizer, which releases it on its own clock. Its assertion is
# bounded to one APB period, and it has no removal requirement.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# ---------------------------------------------------------------- crossings between adc_clk and apb_pclk
# Every crossing goes through a two-flop synchronizer or the bridge's
# request and acknowledge handshake, whose data is held stable while the
# handshake settles. The bound of one sample period keeps the bits of one
# word within a cycle of each other at the receiving flops.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks adc_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks apb_pclk]

# The synchronizers resolve the arrival time, so a crossing has no hold
# requirement.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks apb_pclk]

# ---------------------------------------------------------------- root clock-gate enables
# The enable registers feed the top's root gates beside the clock pin,
# ahead of the tree, so these paths lose its insertion delay. They are
# reported as a group of their own, because their slack is judged apart.
group_path -name root_gate_enable -through [get_pins {u_position_gate/u_cell/GATE u_gain_gate/u_cell/GATE u_poshist_gate/u_cell/GATE u_sample_pin_gate/u_cell/GATE}]

# ---------------------------------------------------------------- scan
# Chain 20 runs through the APB registers, so its ends are timed against
# apb_pclk as in shift mode. The other chains are on adc_clk.
set apb_scan_in  [get_ports scan_in[20]]
set apb_scan_out [get_ports scan_out[20]]
set adc_scan_in  {}
set adc_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend adc_scan_in  [get_ports scan_in[$chain]]
  lappend adc_scan_out [get_ports scan_out[$chain]]
}
set_input_delay  {*}$sample_side -max 3.40 $adc_scan_in
set_input_delay  {*}$sample_side -min 0.00 $adc_scan_in
set_output_delay {*}$sample_side -max 4.25 $adc_scan_out
set_output_delay {*}$sample_side -min 0.00 $adc_scan_out
set_input_delay  {*}$apb_side -max 9.00 $apb_scan_in
set_input_delay  {*}$apb_side -min 0.00 $apb_scan_in
set_output_delay {*}$apb_side -max 9.00 $apb_scan_out
set_output_delay {*}$apb_side -min 0.00 $apb_scan_out
