.. ======================================================================
.. integration.rst          what the chip needs from fireworm_bpm
.. ======================================================================

===============================
fireworm-bpm integration
===============================

1. Block
========

``fireworm_bpm`` is delivered as one hard block and is placed on the
chip unchanged. It contains the four placed copies of ``bpm_channel``,
its own logic in the strip below them and ten SRAMs in all. ``make views``
writes its GDS, netlist, parasitics, LEF, Liberty views of three corners,
the SDC of both modes and the pin-order file into ``build/views/``.

The figures of this document come from the top's run R13a and the
partition's run R12 (*Runs*, ``runs/runs.rst``), the latest routed
results of both levels, unless a file is named. Figures that rest on a
typical-corner power model are estimates and are marked so.

1.1 Outline
-----------

The outline of the block is given below.

.. table:: Outline (R13a)

   ============================  ==============================================
   item                          value
   ============================  ==============================================
   die                           3,678.24 x 2,199.96 um
   die area                      8,091,981 um2, goal at most 8,115,000 um2
   core                          3,658.08 x 2,177.28 um at (10.08, 11.34) um
   aspect ratio                  1.67
   orientation                   R0, long side south, every signal pin south
   partitions                    four of 864.48 x 1,655.64 um, lower edge at
                                 y = 492.98 um, 39.84 um apart, ``u_chan1``
                                 and ``u_chan3`` mirrored (MY)
   top SRAMs                     south-west and south-east core corners,
                                 784.48 x 191.34 um each, mirrored (MX)
   ============================  ==============================================

The die area goal stands in ``signoff/fireworm_bpm.limits.toml`` and is
derived in *fireworm-bpm specification*, section 6.3.

2. Pins
=======

Every signal pin is on the south edge, on Metal2, 0.20 um wide and
0.80 um deep from the die edge. The 272 pins are spread evenly between
the two top SRAMs, 20 um clear of each, from x = 814.56 um to
x = 2,863.68 um at an average step of 7.56 um, each rounded to the
0.48 um track grid. The
order is read from ``flow/pin_order.cfg`` by ``flow/scripts/pins.tcl``.
A group of the file that is a glob takes its ports in dictionary order,
and bus bits run from bit 0 in the west.

The pin centres of the routed top (R13a) are listed west to east
below.

.. table:: South-edge pins, west to east (R13a)

   ==================  ====  ============  ============
   port                bits  first x (um)  last x (um)
   ==================  ====  ============  ============
   ``adc_ch0_data``    16    814.56        927.84
   ``adc_ch1_data``    16    935.52        1,048.80
   ``rev_marker``      1     1,056.48
   ``sw_ctrl``         4     1,064.16      1,086.72
   ``adc_clk``         1     1,094.40
   ``adc_rst_n``       1     1,102.08
   ``apb_presetn``     1     1,109.28
   ``tbt_data``        32    1,116.96      1,351.20
   ``tbt_tag``         2     1,358.88      1,366.56
   ``tbt_valid``       1     1,374.24
   ``fa_data``         32    1,381.44      1,616.16
   ``fa_tag``          2     1,623.84      1,631.04
   ``fa_valid``        1     1,638.72
   ``apb_paddr``       16    1,646.40      1,759.68
   ``apb_pclk``        1     1,767.36
   ``apb_penable``     1     1,775.04
   ``apb_prdata``      32    1,782.24      2,016.96
   ``apb_pready``      1     2,024.16
   ``apb_psel``        1     2,031.84
   ``apb_pslverr``     1     2,039.52
   ``apb_pwdata``      32    2,047.20      2,281.44
   ``apb_pwrite``      1     2,289.12
   ``scan_en``         1     2,296.80
   ``scan_in``         21    2,304.00      2,455.20
   ``scan_out``        21    2,462.88      2,614.08
   ``test_mode``       1     2,621.76
   ``adc_ch2_data``    16    2,629.44      2,742.72
   ``adc_ch3_data``    16    2,750.40      2,863.68
   ==================  ====  ============  ============

The LEF carries no antenna areas. Inside the block, each standard-cell
input on a net that reaches a pin has an ``sg13g2_antennanp`` diode
beside it, put in before global routing and again by each ECO round
for gates added later (``flow/backend.rst``, section 4).

Each ADC group lies below the end of the partition that takes it. The
``smp_data`` pins of ``u_chan0`` and ``u_chan1`` face each other across
their channel, and so do those of ``u_chan2`` and ``u_chan3``.

3. Clocks and port timing
=========================

3.1 Clock latency
-----------------

``adc_clk`` reaches the registers of both levels through one tree, and
the top's tree drives the partition clock pins early by the partitions'
insertion delay. The clock paths of the block's Liberty views are listed
below by corner.

.. table:: Clock tree paths from the pin (R13a Liberty views)

   ===================  ==================  ==================
   corner               ``adc_clk`` (ns)    ``apb_pclk`` (ns)
   ===================  ==================  ==================
   slow, 1.08 V, 125 C  1.22 to 4.52        0.54 to 0.70
   typical, 1.20 V      0.79 to 2.84        0.34 to 0.44
   fast, 1.32 V, -40 C  0.55 to 1.93        0.23 to 0.30
   ===================  ==================  ==================

These paths end at the top's registers and SRAM clock pins and at the
partitions' clock pins, which the tree reaches early by the partitions'
own insertion delay; the SRAM clock pins are taken from the tree about
0.8 ns ahead of the registers around them. On the registers of both
levels the latency at the slow corner is 3.30 to 4.44 ns in the top and
3.14 to 3.84 ns in the partitions (``scripts/flat_timing.sh``, R13a with
the R12 partition). The spread of 1.30 ns is open against the 0.8 ns
hierarchy limit. The 147 ADC port registers lie within 0.478 ns of their
mean arrival of 3.90 ns at the slow corner (limit 0.5 ns).

3.2 Port budgets
----------------

Every input is sampled by a register at its pin and every output is
driven by one, with no logic between. Input and output delays are
counted from the mean arrival of the clock at the block's registers, not
from the clock pin, so the latency of section 3.1 adds to them at the
pin. The Liberty views carry the latency in their setup, hold and
clock-to-output arcs, and chip timing against those views needs no
further allowance.

The budgets of both modes are listed below, from ``flow/fireworm_bpm.sdc``
and ``flow/fireworm_bpm_shift.sdc``. Each entry is the maximum delay, and
the minimum delay is 0 ns throughout.

.. table:: Port budgets by mode

   =======================================  ===========  ============  ============  ===========
   ports                                    clock        functional    functional    shift,
                                                         input (ns)    output (ns)   each way
   =======================================  ===========  ============  ============  ===========
   ``adc_ch*_data``                         adc_clk      3.40                        10.0
   ``rev_marker``                           adc_clk      3.80                        10.0
   ``sw_ctrl``                              adc_clk                    4.60          10.0
   ``tbt_*``, ``fa_*``                      adc_clk                    4.25          10.0
   ``adc_rst_n``                            adc_clk      see below                   10.0
   ``apb_paddr``, ``apb_psel``,             apb_pclk     9.00                        10.0
   ``apb_penable``, ``apb_pwrite``,
   ``apb_pwdata``, ``apb_presetn``
   ``apb_prdata``, ``apb_pready``,          apb_pclk                   9.00          10.0
   ``apb_pslverr``
   ``scan_in[19:0]``, ``scan_out[19:0]``    adc_clk      3.40          4.25          10.0
   ``scan_in[20]``, ``scan_out[20]``        apb_pclk     9.00          9.00          10.0
   ``scan_en``, ``test_mode``               adc_clk      held at 0                   10.0, at 1
   =======================================  ===========  ============  ============  ===========

The clocks are 8.50 ns (``adc_clk``) and 20.0 ns (``apb_pclk``) in the
functional mode and 40.0 ns each in the shift mode, with 0.25 ns of setup
and 0.05 ns of hold uncertainty and a derate of 5 % each way. Every input
is driven by ``sg13g2_buf_2`` and every output loaded with 20 fF in both
modes.

Both resets are asynchronous. Their assertion must reach the reset
synchronizer within one period of its own clock (``set_max_delay`` of
8.50 ns for ``adc_rst_n`` and 20.0 ns for ``apb_presetn``), and their
release has no timing requirement, because each synchronizer releases
its domain on its own clock. The crossings between the two clocks are
held to 8.50 ns inside the block and need nothing from the chip.

4. Power
========

4.1 Supply pins and taps
------------------------

The supply pins are TopMetal2 straps, 10 um wide and 5 um apart, which
run east to west over the whole core from x = 10.08 um to
x = 3,668.16 um. Each rail has 22 straps at a 100 um pitch. The VSS
straps have their lower edges at y = 26.34 + 100 n um and the VDD straps
at y = 41.34 + 100 n um (n = 0 to 21), so the northmost VDD strap lies
48.62 um inside the north die edge and the northmost VSS strap 15 um
south of it. TopMetal2 carries nothing else in the block.

The IR analysis feeds each rail by five 10 x 10 um taps on its northmost
strap, at a tenth, three tenths, a half, seven tenths and nine tenths of
the strap's length (``flow/scripts/supply_taps.tcl``). The tap centres are
listed below, as ``signoff/fireworm_bpm.toml`` holds them.

.. table:: Supply taps on TopMetal2

   =====  ============  ==================================================
   rail   y (um)        x (um)
   =====  ============  ==================================================
   VDD    2,146.34      375.89, 1,107.50, 1,839.12, 2,570.74, 3,302.35
   VSS    2,131.34      375.89, 1,107.50, 1,839.12, 2,570.74, 3,302.35
   =====  ============  ==================================================

The chip grid must connect to each rail at these points or at more
points. A connection that reaches the straps only at their east and west
ends has not been analysed. Below TopMetal2
the block's own grid is complete: TopMetal1 trunks in the margins,
channels and strip, the partitions' TopMetal1 straps, Metal5 straps and
Metal1 rails (*fireworm-bpm specification*, section 7).

4.2 IR-drop share
-----------------

The static drop may reach 2.0 % of the supply per rail at 1.25 times
full-load power, which is 1.6 % at full load. The two grids of the block
share all of it, counted from the taps of section 4.1 to the cells. The
drop in the chip grid up to the taps is not part of these figures. The
share of each level and the figures of sign-off's ir check are listed
below.

.. table:: IR-drop share per rail

   ================================  ============  ====================================
   grid                              limit         measured
   ================================  ============  ====================================
   top, taps to partition pins       1.4 %         1.024 % VDD, 0.808 % VSS (R13a)
   partition, pins to cells          0.2 %         0.067 % (R12)
   both levels, at full load         1.6 %         1.158 % VDD, 0.923 % VSS
   ================================  ============  ====================================

The full-load figure scales each level's drop from the power of its
sign-off run to the full-load mode power (``scripts/power/grid_margin.py``);
at 1.25 times full load the sum is 1.447 % on VDD and 1.154 % on VSS.
The top's worst points are in the strip beside the clock pin, at
``u_sample_pin_gate_u_cell_driver`` (1,144.08, 15.63) um on VDD and
``delaybuf_232_adc_clk`` (1,080.92, 26.76) um on VSS.

4.3 Mode powers
---------------

The mode powers of both routed netlists with their extracted parasitics
are listed below (``scripts/power/mode_power.sh``, typical corner, R13a
top with the R12 partition). They are estimates.

.. table:: Mode powers (R13a, estimate)

   ============  ==========  ===============  ==========  =====================  ===============
   mode          total (mW)  cells (mW)       SRAM (mW)   share of full load     target
   ============  ==========  ===============  ==========  =====================  ===============
   full load     61.362      60.453           0.910
   orbit-only    52.754      52.741           0.013       86.0 % of total        at most 75 %
   idle          9.602       9.589            0.013       15.9 % of cells        at most 15 %
   ============  ==========  ===============  ==========  =====================  ===============

Sign-off's power check on the routed top reads 57.87 mW on the workload
run at the typical corner (R13a). Both mode targets are open
(*fireworm-bpm power*, ``doc/power.rst``).

5. Keep-outs
============

The LEF obstructs Metal1 to TopMetal2 over x = 10.08 to 3,668.16 um and
y = 0 to 2,188.84 um, which covers the core, the south pins and the
channels between the partitions. No chip wiring may cross the block on
any layer. The chip reaches the signal pins on Metal2 from the south
edge and the supply straps on TopMetal2. The channels hold no logic, but
they carry the top's TopMetal1 trunks and its routing.

6. Reset and test mode
======================

The use of the reset and test pins in each mode is given below.

.. table:: Reset and test pins

   ===============  ===============================  ======================================
   pin              functional mode                  scan shift
   ===============  ===============================  ======================================
   ``adc_rst_n``    low resets the sample domain     held high
   ``apb_presetn``  low resets the APB side          held high
   ``test_mode``    held low                         high: clock gates open, reset
                                                     synchronizers bypassed
   ``scan_en``      held low                         high
   ===============  ===============================  ======================================

Each reset is asserted asynchronously and released after three edges of
its own clock, so the clock must run for the release. If ``adc_rst_n``
rises while ``adc_clk`` is stopped, the APB side ends every transfer
with PSLVERR until the clock runs (*fireworm-bpm interface*, section
2.9). Either reset may be applied alone, with the effects of
*fireworm-bpm specification*, section 4.2. The sample domain leaves
reset in idle mode. Software sets ``MODE`` and the settings over APB,
and the first turn start after the release is a dwell boundary.

With ``test_mode`` high the raw reset pins drive every reset, because the
synchronizers pass them on. They must stay high during shift, or the
chains are cleared.

7. Scan
=======

The chains are stitched after synthesis, one clock domain and one level
to a chain, so no chain needs a lockup latch. Chain *k* runs from
``scan_in[k]`` to ``scan_out[k]``. Both clocks shift at 40 ns. The chains
of R13a are listed below.

.. table:: Scan chains (R13a)

   ======  ================  ==========  ===============
   chains  level             clock       flops a chain
   ======  ================  ==========  ===============
   0-3     ``u_chan0``       adc_clk     778
   4-7     ``u_chan1``       adc_clk     778
   8-11    ``u_chan2``       adc_clk     778
   12-15   ``u_chan3``       adc_clk     778
   16-18   top               adc_clk     1,518
   19      top               adc_clk     1,516
   20      top, APB side     apb_pclk    93
   ======  ================  ==========  ===============

All 21 chains shift on the routed top (``scripts/dft/scan_shift.sh``).
The flops of the two reset synchronizers are not scan flops and stand
outside every chain (*fireworm-bpm specification*, section 9).
