.. ======================================================================
.. r11_clock_eco.rst        R11, clock leaves, buf_8 trees, ECO repairs
.. ======================================================================

=================================================
R11: clock leaves, buf_8 trees and the ECO repairs
=================================================

1. What changed since R10
=========================

R11 answers the top's five sign-off misses of R10 at their causes and
takes the clock trees from ``buf_16`` to ``buf_8``:

- ``clock_leaves.tcl`` after the tree: a clock pin more than 400 um from
  its net's driver gets a buffer of its own, and the long wire a second
  buffer beside the driver (R10: 1,392 um of leaf wire to
  ``u_pos_hist/ptr[1]``, 416 ps of clock-pin slew at typical); at the top
  the registers next to the sample-clock ports are held within 0.25 ns of
  their mean clock arrival (R10: port-register skew 0.514 ns).
- ``CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8`` at both levels
  (section 3).
- ECO: a buffer at each input port that meets logic (R10:
  ``scan_in[16]``, ``[17]``, ``[20]``), drivers still over their
  capacitance limit sized up (R10: eight ``buf_1`` port buffers at up to
  335 fF), setup margin 0.15 ns (R10's second round read +0.054 ns before
  routing and -0.069 ns after). A hold delay cell at a port counts as its
  buffer.
- ``scripts/flat_timing.sh`` judges the skew across the hierarchy on
  register-to-register paths and reports clock-gate enables apart
  (section 6).

2. Runs
=======

Both levels ran ``make -C flow LEVEL-gds`` and ``LEVEL-eco`` from their
clock tree, the partition on 7 threads (cores 8 to 14), the top on 8
(cores 0 to 7), side by side.

- The top (R11a) was built from its placement with the clock-leaf steps
  and the ECO changes, but before the switch to ``buf_8`` trees and
  against the partition views of R10. Its first ECO round stopped after
  writing its database, at the copy of its SDC: the new input-port step
  had reused the name of the round's source (fixed in ``f4cf25d``). The
  base SDC was copied by hand and the remaining steps of the ECO recipe
  (extraction, second round, extraction, ``do-6_report do-gds``) were run
  one by one with the fixed script. ``make`` redoes the top from its
  clock tree, because the buffer list, the far-pin step and the partition
  views changed after it.
- The partition was started three times from its clock tree. The first
  (``buf_16``, before the buffer list) was stopped when its ECO put port
  buffers in front of hold delay cells at its inputs, which the ECO did
  not count as buffers (fixed before any result was kept). The second
  (``buf_8``) stalled in detailed routing at 36 to 42 markers for 17
  passes, 36 of them Metal4 shorts of ``history_data[30]``,
  ``u_hist/mem_data[30]`` and their neighbours with the supply pins of the
  capture SRAM, under the gap between the two SRAMs; it had put a
  ``buf_4`` 13 um below the history SRAM's clock pin, in that gap. The
  far-pin step now leaves SRAM clock pins to their tap, and the third run
  routed clean in twelve passes (7,037, 1,751, 1,426, 39, 27, 27, 7, 7,
  6, 6, 6, 0 markers), followed by antenna repair rounds that routed clean
  again. Whether the buffer alone caused the shorts
  was not tested apart.

.. table:: R11 stages

   ==============  =========  ===============================================
   level           stage      result
   ==============  =========  ===============================================
   bpm_channel     tree       77 delay buffers (``buf_8``), 8 far-pin buffers
   bpm_channel     route      0 markers after 12 passes
   bpm_channel     ECO        setup +0.116 -> +0.087 -> +0.138 ns, fast hold
                              -0.038 -> +0.050 -> +0.050 ns (scaled
                              extraction, before / first / second round)
   fireworm_bpm    tree       223 delay buffers (``buf_16``), 64 far-pin
                              buffers (no buffer beside the driver yet), 2
                              port-balance buffers
   fireworm_bpm    route      0 markers
   fireworm_bpm    ECO        setup -1.037 -> -0.191 -> -0.029 ns, fast hold
                              -0.028 -> +0.042 -> +0.050 ns
   ==============  =========  ===============================================

The top's first ECO round inserted 290 cells, resized 96, buffered 5
ports (``scan_in[16]``, ``[17]``, ``[20]``, ``scan_out[17]``, ``[19]``),
sized up 13 drivers for capacitance (12 port buffers ``buf_1`` to
``buf_2``, one ``buf_2`` to ``buf_4``), tied one rail piece and rerouted
825 nets in 2,885 s; the second inserted 38 cells and rerouted 89 nets.
Its estimate after the first round read +0.093 ns, the extraction -0.191
ns: the worst path runs from ``u_apb_bridge/addr[6]`` through a fan-out
tree (``buf_4`` driving 343 fF) and an ``a22oi_1`` driving 159 fF (1.50
ns of slew) into ``u_apb_bridge/rsp_data[31]``, with the launch clock
0.44 ns later than the capture clock.

3. Buffer choice of the tree builder
====================================

The R10 tree probe on the top's final database (extracted parasitics,
slow corner) counted the cells on each register's clock path: a sample-clock
register of the top has up to 27 delay buffers ahead of it (14 on
average behind no gate, 19 to 27 behind the gain gate), all ``buf_16``,
and the top's registers arrive from 0.31 ns (the APB side) to 4.47 ns,
most between 3.4 and 4.2 ns. The delay buffers match the partitions'
insertion delay: the partition view's latest register path is 2.36 ns
(``max_clock_tree_path`` at slow), and the partition pins are reached
about 1.1 ns after the top's clock pin (flat timing of R10).

The tree builder was then run alone on the R11 placement of the top in
build folders of their own, with the far-pin step and no repair, once
for each buffer list (``make do-4_1_cts`` with ``CTS_BUF_LIST`` and a
``POST_CTS_TCL`` that stops after the far-pin step):

.. table:: Buffer choice, top, R11 placement (placement estimate, slow corner, default activity)

   =======================  ============  ===========  ================  ================
   buffer list              clock cells   clock power  mean / max        register clock
                                                       latency           pins over 0.2 ns
   =======================  ============  ===========  ================  ================
   every buffer (buf_16)    2,138         18.5 mW      4.12 / 4.95 ns    1
   buf_4, buf_8 (buf_8)     2,212         12.4 mW      4.26 / 5.36 ns    0
   buf_2, buf_4 (buf_4)     2,143         8.8 mW       5.47 / 6.27 ns    93
   =======================  ============  ===========  ================  ================

With ``buf_8`` and a ``buf_4`` at each far group alone, the registers that
shared a net with an 800 um wire read up to 0.27 ns of slew at slow; the
second buffer beside the driver took that to 0.19 ns. A trial that also
bypassed every delay buffer whose registers all stay 0.05 ns above a
target of 3.9 ns removed 84 of 235 and took the clock power to 11.7 mW,
but left the late tail (98th percentile 4.74 ns) where it was; it is not
in the flow.

4. Top sign-off
===============

``signoff run signoff/fireworm_bpm.toml --record -j 8`` on the top's
ECO variant (R11a, built against the R10 partition views and merged with
the R10 partition GDS), 26 minutes:

.. code-block:: text

   SIGNOFF FAIL fireworm_bpm (not signed off): 25 passed; failed: routing, lvs, clocks; open: slack, electrical
   fail setup/func/slow_1p08V_125C: -0.028648 ns (at least 0), u_apb_bridge/addr[6]$_DFF_P_/Q to u_apb_bridge/rsp_data[31]$_DFF_PN0_/D; 1 of 13624 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_port[0].u_port_regs/acc_q_q[6]$_DFF_P_/Q 300.8 fF (at most 300)
   fail shorts: 1 shorts: VDD to VSS on Metal2 at 934.638 491.400 um
   fail shorts: 1 shorts: VDD [_11_/VDD (1336.32, 395.01)] with VSS [_11_/VSS (1336.32, 395.01)]
   fail pending/*: nothing fails under the pending row fireworm_bpm:clocks: remove the row

The clocks group fails only because its pending row no longer matches a
miss: the port-register skew and the clock-pin slew pass. The routing
and lvs failures are one VDD-to-VSS short on Metal2 at the rail strap
that the ECO draws in the first channel's mouth (``rail_repair.tcl``);
R10's strap at the same place was clean. The pending rows were updated
after this run, and it was not repeated.

.. table:: Top sign-off, R10 against R11a

   ============================  ======================  ======================
   figure                        R10                     R11a
   ============================  ======================  ======================
   setup slack, slow             -0.069 ns, 1 endpoint   -0.029 ns, 1 endpoint
   hold slack, fast              +0.033 ns               +0.048 ns
   capacitance over the limit    8 pins, 335.1 fF        1 pin, 300.8 fF
   port buffers                  3 scan inputs missing   all ports
   port-register skew, slow      0.514 ns                0.458 ns
   clock-pin slew, typical       416 ps (29 pins over)   111 ps
   register clock latency, slow  3.72 ns (mean)          3.85 ns (mean)
   static IR drop (limit 1.4 %)  1.164 %                 1.204 % (VSS), 1.039 % (VDD)
   power, workload run, typical  69.34 mW                69.59 mW
   clock power, typical          15.26 mW                15.52 mW
   shorts                        none                    1 (rail strap)
   utilization (flow_check)      48.0 %                  48.0 % (47.99 %, fails)
   ============================  ======================  ======================

The worst IR points are ``delaybuf_220_adc_clk`` on VSS (14.5 mV at
1,084.6, 26.8 um) and ``u_poshist_gate_u_cell_driver`` on VDD (12.5 mV),
both clock cells at the root gates in the strip. R11a still has the
``buf_16`` tree; its clock power is R10's.

5. Project checks on the final results
=======================================

The top's ECO variant with the partition's R11 ECO variant, the
assembly that the partition's sign-off below goes with:

- ``scripts/flat_timing.sh``: flat setup +0.048 ns and hold +0.007 ns
  (R10: -0.118 and -0.081 ns); skew between registers across the
  hierarchy 1.408 ns (target 0.8 ns), clock-gate enables 1.858 ns;
  register latencies 3.20 to 4.30 ns at slow, the partitions' 3.24 to
  3.94 ns. With the R10 partition instead, setup +0.048 ns, hold +0.007
  ns, skew 1.388 ns.
- ``scripts/dft/scan_shift.sh fireworm_bpm 6_final`` (with the R10
  partition database): 21 chains pass, the 10 listed flops outside them.
- ``scripts/dft/gate_check.sh fireworm_bpm``: pass, 5,825 of 6,173 top
  flops gated (94.4 %), no violation.
- ``make -C flow fireworm_bpm-check STAGE=6_final FLOW_VARIANT=eco``:
  utilization 47.99 %, one failure against 52 % within 4 points; die,
  channels, clock gates and scan chains pass.

The partition's R11 ECO variant went to ``signoff run
signoff/bpm_channel.toml --record -j 7``. When the machine that ran it
was replaced, 27 of its groups had passed, among them slack,
electrical, lvs, ir, clocks and mutants, and drc was still running. The
run's report went with that machine's build folder, so no partition
sign-off figure of R11 stands here, and ``runs/signoff.csv`` keeps the
partition's R10 row. R12 rebuilds both levels from the committed
scripts (``runs/runs.rst``).

.. table:: Mode powers, R10 against R11 (estimate, typical corner, ``build/power_r11``)

   ======================  ==========  ==========
   figure                  R10         R11
   ======================  ==========  ==========
   full load               73.14 mW    65.73 mW
   orbit-only              61.45 mW    56.16 mW
   orbit-only share        84.0 %      85.4 %
   idle, standard cells    12.66 mW    11.68 mW
   idle share of cells     17.5 %      18.0 %
   flops behind a gate     97.8 %      97.8 %
   clock ahead of root     9.96 mW     8.99 mW
   gates, idle
   ======================  ==========  ==========

The partition's ``buf_8`` tree took 1.85 mW off each partition in full
load, most of it behind the front and turn gates, so both ratios rose
although every mode's power fell. Of the idle clock, 2.22 mW is at the
partition pins, 4.11 mW in the top's free-running tree, 2.38 mW in the
104 delay buffers ahead of the top's root gates and 0.24 mW on the APB
clock.

6. Strict antenna deck on the R10 top
=====================================

sign-off's antenna check and the kit's deck pass gates whose diode joins
them only through a higher metal. The kit's ``antenna.drc``, changed at
run time so that a diode counts only where it is connected at the layer
being judged, was run on R10's top GDS (``klayout -b``, one core, 84
minutes; the copy of the deck stayed outside the repository). It marked
gates at eight places; ratios over 220 (the limit is 200):

.. table:: Gates over the antenna ratio, R10 top GDS (strict deck)

   ==============================================  ===========  =======================
   gate                                            ratio        net
   ==============================================  ===========  =======================
   ``g_port[2].u_port_regs/_183_`` (nand2_2, B)    494.6        ``part_cap_data[70]``
   ``g_port[2].u_port_regs/_160_`` (nand2_2, B)    464.0        ``part_cap_data[77]``
   a gate inside ``u_chan0`` at 438, 1497 um        252.4        a top net into the partition
   ==============================================  ===========  =======================

The others read 200.0 to 208.7. The first two are gates that a partition
output drives; ``antenna_cells.tcl`` puts a diode beside each such gate
before global routing, and the router joined it through a higher metal.
This is not a sign-off check and was not repaired in R11; the R11 GDS has
not been checked with this deck.

7. Not done in this run
=======================

- ``make`` redoes the top from its clock tree: its buffer list, far-pin
  step and partition views changed after it was built. The top's misses
  above are R11a's.
- The rail strap short: the trunks stand on the 40 um channel pitch
  while the partitions stand 39.84 um apart, which leaves a VSS rail
  piece floating in the first channel's mouth; ``pdn_top.tcl`` should
  place the trunks from the partitions' real positions, so that no strap
  is needed.
- The skew across the hierarchy (1.408 ns): the top's tree matches the
  partition view's latest register path, not its mean, and the top's
  gated branches arrive up to 0.5 ns after its mean. Neither the
  partition pins' arrival nor the gated branches' latency is corrected
  after the tree yet.
- The APB read path (``addr`` fan-out and ``rsp_data`` multiplexer across
  the strip): setup -0.029 ns, 0.44 ns of it from the clock skew between
  launch and capture.
- ``make views`` ran on both ECO variants and its read-back failed on
  the GDS, as it should: the top's GDS holds the R10 partition (216,713
  shapes against the R11 partition's 216,866).
