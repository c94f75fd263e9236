# ============================================================================
# power_sta.tcl          OpenSTA mode power and clock-gating count
# ============================================================================

set task   $::env(POWER_TASK)
set output $::env(POWER_OUTPUT)

# Libraries and netlists
read_liberty $::env(POWER_STDCELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_verilog $::env(POWER_PARTITION_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design fireworm_bpm

# Constraints
# The functional SDC needs the sign-off helpers. Without them the two
# clocks are defined here, which is all that power needs.
set sdc_status "read"
if {![file exists $::env(POWER_SDC)] || [catch {read_sdc $::env(POWER_SDC)} message]} {
    if {[info exists message]} {
        puts "power_sta: SDC not read: $message"
    }
    set sdc_status "replaced"
}
if {[llength [get_clocks -quiet adc_clk]] == 0} {
    create_clock -name adc_clk -period 8.5 [get_ports adc_clk]
    set sdc_status "replaced"
}
if {[llength [get_clocks -quiet apb_pclk]] == 0} {
    create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
    set sdc_status "replaced"
}
puts "power_sta: SDC $sdc_status"

if {$task eq "gating"} {

    # Clock gating of every flop
    # Each flop clock pin is followed back through buffers and inverters.
    # It is gated when the chain ends on a clock gate output. The SRAMs
    # count as registers here and are left out.
    array set clock_cells {}
    set file [open $output w]
    puts $file "sdc $sdc_status"
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {![string match "sg13g2_*" [get_property $instance ref_name]]} {
            continue
        }
        set current $pin
        set root "unresolved"
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [get_nets -quiet -of_objects $current]
            if {[llength $net] == 0} {
                set root "open"
                break
            }
            set drivers [sta::net_driver_pins $net]
            if {[llength $drivers] == 0} {
                set root "open"
                break
            }
            set driver [lindex $drivers 0]
            if {[$driver is_top_level_port]} {
                set root "port"
                break
            }
            set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
            set cell_name [get_name $cell]
            if {[string match "sg13g2_slgcp_*" $cell_name] || [string match "sg13g2_lgcp_*" $cell_name]} {
                set root "gate:[get_full_name [get_cells -of_objects $driver]]"
                break
            }
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set buffer [get_cells -of_objects $driver]
                set clock_cells([get_full_name $buffer]) 1
                set current [get_pins -of_objects $buffer -filter "direction==input"]
                continue
            }
            set root "logic:$cell_name"
            break
        }
        puts $file "flop [get_full_name $instance] [get_property $instance ref_name] $root"
    }
    foreach name [array names clock_cells] {
        puts $file "clock_cell $name"
    }
    close $file

} else {

    # Activity
    # The reader passes over SAIF instances it cannot find, so the annotated
    # pins are kept for the check against the SAIF's instance list.
    read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
    report_activity_annotation > $output/annotation.txt
    report_activity_annotation -report_annotated > $output/annotated_pins.txt

    # SRAM clock pins
    # Their access energy comes from the counted accesses instead.
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
        set_power_activity -pins [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"] -activity 0 -duty 0.5
    }

    # Totals and groups
    report_power -digits 6 > $output/power.txt

    # Leaf instances
    set scene [sta::cmd_scene]
    set file [open $output/instances.txt w]
    foreach instance [sta::network_leaf_instances] {
        lassign [sta::instance_power $instance $scene] internal switching leakage total
        puts $file "[get_full_name $instance] [get_property $instance ref_name] $internal $switching $leakage $total"
    }
    close $file
}
