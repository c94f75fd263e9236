.. ======================================================================
.. r08_strip_bands.rst      strip bands, corner-scaled repair, both levels
.. ======================================================================

=====================================================
R08 Strip bands at the top and corner-scaled repairs
=====================================================

R07 left two causes open: the top's global route did not converge at the
inner edges of its SRAMs, and the routed partition read 0.5 ns worse at
sign-off than in the flow. This run fixed both in the flow, routed the
partition again and took the top to GDS. The flow is that of commit
``89e09a6`` and later commits of this run; the RTL is unchanged since
``328b9be``. Slack is at the slow corner and hold at the fast corner.

1. Top placement and global route
=================================

In R07 the placer filled the 300 um of rows above each top SRAM to the
same density as the strip's middle. The west band held most of
``u_cfg_regs`` and ``u_gain_loop`` and the east band most of
``u_magnitude`` and ``u_position``, so their nets to the strip's middle
crossed the SRAM edges, where only the band's own rows and the Metal5
over the SRAM run east to west:

.. code-block:: text

   cell area in the band above each SRAM (R07 placement)
   west  140,335 um2   u_cfg_regs 57,870  g_port[0] 28,277  u_gain_loop 26,274
   east  100,458 um2   u_position 27,648  u_magnitude 27,249  g_port[3] 24,239

``flow/scripts/strip_bands.tcl`` now puts a partial blockage over each
band during global placement only, so that cells may take a given share
of its sites. Detailed placement, the tree and repair see no blockage.
The placed databases of three trials were routed globally with
``make -C flow fireworm_bpm-grt-trial STAGE=3_place`` (20 rounds, Metal3
at 50 %):

.. table:: Band density trials (placed top, flow's estimates)

   =================  ==========  ===============  ================  ==============
   cells may take     WNS (ns)    rounds to 0      overflow left     wire (um)
   =================  ==========  ===============  ================  ==============
   no limit (R07)     -0.05       not reached      812               5,443,682
   30 %               -0.57       13               0                 4,634,553
   45 %               -0.05       9                0                 4,689,921
   60 %               -0.15       6                0                 4,681,735
   =================  ==========  ===============  ================  ==============

The trials' WNS already used the corner-scaled capacitance of section 3,
R07's did not. At 30 % the port registers of the outer partitions no
longer fit beside their pins and half of them went to the middle. The
flow keeps 60 % (``STRIP_BAND_DENSITY``).

After the tree, with 991 hold buffers, a trial top still kept 107
overflow after 30 rounds with Metal3 at 50 %, again at the SRAMs' inner
edges just above the SRAM rows, where the SRAM output registers now sit.
With Metal3 at 35 % at the top, global routing ended without overflow
after 12 rounds. The strip's cells fill far less than the partition's, so
the top keeps less of Metal3 for pin access.

2. SRAM output registers
========================

R06 found one history SRAM output at 75.87 fF against its 64 fF limit.
Its register had been placed below the capture SRAM, 280 um from the
pin, and repair had put a buffer on another output. After global
placement ``sram_regs.tcl`` now moves each output register to its pin,
just outside the halo (128 registers in the partition, 128 at the top).
Sign-off found no SRAM output over its limit in this run.

3. Corner-scaled repairs
========================

Sign-off extracts the routed wires and scales their capacitance by 1.12
at the slow corner and 0.88 at the fast one. ``corner_rc.tcl`` sets each
corner's layer capacitance in the same way before the repairs after
placement, after the tree and after global routing. On R06's routed
partition the placement estimate moved from +0.140 ns to -0.184 ns with
it. The setup and hold margins came down to 0.15 and 0.06 ns.
``clock_split.tcl`` now splits clock buffers with more than eight loads
after the tree (one in the partition, ``clkbuf_0_u_nco/setting_clk``).

4. Partition
============

Global routing after repair first kept six tiles of overflow on
TopMetal1 over the capture SRAM, the only vertical layer there. The
layer adjustments are stored in the floorplan, so
``route_prepare.tcl`` reads them again before global routing, and
TopMetal1 keeps no spare. Global routing then converged, and detailed
routing went from 5,966 markers to 1,375, 1,310, 14, 2 and 0, then cleared
the antenna repair, in 32 minutes on 8 threads.

.. table:: Partition before and after

   ===========================  ==================  ==================
   figure                       R06                 R08
   ===========================  ==================  ==================
   setup, flow's extraction     +0.039 ns           +0.66 ns
   setup, sign-off              -0.482 ns           +0.092 ns
   hold, sign-off               +0.002 ns           -0.0075 ns
   hold buffers (tree, route)   529                 254, 9
   utilization (flow_check)     57.6 %              57.4 %
   capacitance, sign-off        2 over              none over
   fanout, sign-off             1 over              none over
   slew, sign-off               none over           2 SRAM inputs over
   ===========================  ==================  ==================

The sign-off run (``signoff run signoff/bpm_channel.toml --only
slack,electrical``, then the whole run) read:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.007504 ns (at least 0),
        u_capture/mem_data[37]$_DFF_P_/Q to u_capture/cap_ack$_DFF_PN0_/SCD;
        2 of 6435 endpoints miss, by 0.01246 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over;
        u_hist/u_history_sram/u_macro/A_DIN[29] 0.702 ns (at most 0.5952),
        u_hist/u_history_sram/u_macro/A_ADDR[1] 0.6264 ns (at most 0.5952)

The whole run, ``signoff run signoff/bpm_channel.toml --record -j 6``,
ended SIGNOFF OPEN with 26 checks passed, among them drc (2,483 s), lvs,
antenna, ir (0.063 % drop), power (12.54 mW on the workload run at the
typical corner), gatesim 24 of 24, coverage (99.70 % lines, 98.62 %
branches) and mutants (30 of 30, 18 of 20 control). Slack and electrical
stand open as above. The partition's own checks on ``6_final``: scan shift
passes on 4 chains of 778 flops, and the floorplan check gives 57.4 %
utilization, against 52 %.

Both slew misses are history SRAM inputs whose registers stand below the
capture SRAM, about 280 um from the pins, with no buffer on the net; the
other long input nets had a buffer from repair. The hold miss is a scan
path. Both call for the ECO stage on the routed database. A trial of
that stage on a copy repaired them in the scaled extraction (3 buffers on
5 nets, 10 hold buffers) and rerouted 26 nets globally, but detailed
routing stopped again on the existing wires (DRT-1010, "Unsupported
non-orthogonal wire", 20 times on Metal2 and Metal3 jogs at the south-edge
pins and the history SRAM's pins, whose stored segments are orthogonal),
so the ECO stays out of the flow.

.. image:: img/bpm_channel_r08_route.png
   :width: 40 %

5. Top, first routed pass
=========================

The top was built from its floorplan against the R08 partition's views,
with the bands at 60 % and Metal3 at 35 %. The tree reached the SRAM
registers at about 5.0 ns with 952 hold buffers. Global routing ended
without overflow after 10 rounds, and detailed routing went from 19,496
markers to 4,086, 3,610, 66, 8 and 0 in 30 minutes on 8 threads. One
round of antenna repair left 11 nets over their ratio. The channels are
39.84 um each, the die 3,589.92 x 2,184.84 um.

This pass repaired only the worst 5 % of endpoints after the tree and
after global routing (``TNS_END_PERCENT``), and the routed top read
-1.19 ns in the flow's own extraction: a NAND2 in ``u_deswitch`` drove
1 mm of wire (0.32 pF, 2.3 ns) that repair never reached. The flow's
final report also held 59 capacitance misses, up to 0.38 pF on 0.30, on
the long nets between the SRAM bands and the middle, where global
routing's estimate had shown 4. Sign-off on this GDS read:

.. code-block:: text

   FAIL  slack       setup/func/slow: -1.9648 ns, g_port[0].u_port_regs/word_pos_q[0]
                     to u_deswitch/elec_i[94]; 94 of 13702 endpoints miss
                     hold/func/slow: -0.0608 ns, u_cfg_regs scan path; 3 endpoints
   FAIL  electrical  slew/func/slow: 148 pins over, worst 3.57 ns (at most 2.507)
                     capacitance/func/slow: 124 pins over, worst
                     u_pos_hist/g_mem[1].dout_reg[28]/Q 430.5 fF (at most 300)
   FAIL  antenna     11 nets, worst ratio 1023.83 (at most 200)
   FAIL  structure   apb_paddr[1:0] unread, not listed
   FAIL  crossings   95 crossings with no entry

The configuration now lists the two unread address bits and the bridge's
crossings (``--only crossings,structure`` passes). The second pass repairs
every endpoint and keeps 40 % of each slew and capacitance limit in hand
in the repair after global routing.

6. Top, second pass
===================

The second pass ran from the tree on the same placement. After the tree
the flow read +0.12 ns, after global routing -0.24 ns on 115 endpoints
(the serial divider of ``u_gain_loop``), and the repair after global
routing buffered 166 nets where the first pass had buffered 13. Detailed
routing went from 19,737 markers to 0 in 8 rounds, and its one round of
antenna repair left 5 nets over their ratio.

.. table:: Top, first and second pass

   ===========================  ==================  ==================
   figure                       first pass          second pass
   ===========================  ==================  ==================
   setup, flow's extraction     -1.19 ns            -0.38 ns
   setup, sign-off              -1.965 ns, 94       -1.050 ns, 84
   hold, sign-off               -0.061 ns, 3        -0.004 ns, 2
   slew misses, sign-off slow   148                 120
   capacitance misses, slow     124                 102
   antenna nets                 11                  5
   standard-cell area (um2)     773,700             780,749
   utilization (flow_check)     47.1 %              47.4 %
   ===========================  ==================  ==================

The worst setup path runs from ``g_port[0].u_port_regs/word_pos_q[0]``,
whose switch position selects the deswitch multiplexers of all four
channels across the strip, to ``u_deswitch/elec_i[78]``. The worst slews
are on the test enables of the root clock gates, a net that the
functional SDC holds constant and repair after placement buffers only
once. The worst capacitances are fanout buffers and registers of
``u_pos_hist`` and ``u_deswitch`` driving nets of 1 to 2 mm.

The GDS of the second pass was first merged without the cell LEFs
(54 "Macro not found in LEF" warnings, after the run's folder had been
copied), and sign-off's lvs then found every cell away from its place.
The GDS was merged again from the same DEF, with no warning.

The whole run on it, ``signoff run signoff/fireworm_bpm.toml --record -j
14``, ended SIGNOFF OPEN in 25 minutes with 23 checks passed, among them
drc (1,508 s, the partitions and SRAMs as checked black boxes), lvs,
equiv, gatesim 24 of 24, structure, crossings, routing, coverage, mutants
and power (73.96 mW on the workload run at the typical corner). Open:
slack, electrical, antenna, clocks, ir (1.642 % on VSS, 1.673 % on VDD,
against 1.0 %), rtl and levels, each under its row in signoff/pending.
The rtl check pairs ``u_gain_loop``'s 16 x 48 shift queue wrongly: the
synthesized netlist names its flops ``queue[0][0..383]`` and
``queue[1][0..372]``, two halves of eight entries, where the RTL has
``queue[0..15][0..47]``.

7. Project checks on the routed netlists
========================================

``scripts/flat_timing.sh`` linked both levels' final netlists and
extracted parasitics (the flow's extraction, not scaled by corner):

.. code-block:: text

   latency top        6116 registers  4.437 .. 5.750 ns  spread 1.313 ns
   latency u_chan0    3112 registers  5.054 .. 5.344 ns  spread 0.290 ns
   FIGURE flat_setup_wns_ns -0.525
   FIGURE flat_hold_wns_ns -0.061
   FIGURE hierarchy_skew_ns 1.968

``scripts/power/mode_power.sh`` on both routed netlists (typical corner,
zero wire load, estimate):

.. table:: Mode power on the routed netlists

   ==========  ==========  ===================  =========
   mode        total (mW)  standard cells (mW)  SRAM (mW)
   ==========  ==========  ===================  =========
   full load   65.306      64.388               0.918
   orbit-only  55.430      55.417               0.013
   idle        17.080      17.067               0.013
   ==========  ==========  ===================  =========

Idle is 26.5 % of full load against 15 %, and orbit-only 84.9 % against
75 %; 97.9 % of the 18,660 flops are behind clock gates. The synthesized
netlists had given 9.1 % for idle (R04): the routed ones carry their clock
trees, and the tree's cells ahead of the root gates, among them the top's
chain of delay buffers that matches the partitions' insertion delay, run
in every mode (11.3 mW of clock in the partitions' own cells and 7.7 mW
of the top's own cells in idle).

Scan shift (``scripts/dft/scan_shift.sh fireworm_bpm 6_final``) passed
all 21 chains (16 partition chains and the top's five), and reported 6
other structure faults: the last stages of the two reset synchronizers'
load copies (``u_adc_reset_sync/g_load[*].stage3``,
``u_apb_regs/u_reset_sync/g_load[0].stage3``) are not scan flops.
