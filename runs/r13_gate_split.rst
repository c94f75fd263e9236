.. ======================================================================
.. r13_gate_split.rst       R13, top clock tree depth and strip trials
.. ======================================================================

==============================================
R13: top clock tree depth, strip height trials
==============================================

1. Cause
========

R12's top balanced every branch of ``adc_clk`` to its deepest one with
240 delay buffers, 18 of them on the free-running path ahead of the
registers and 6 ahead of ``u_position_gate``. Read on R12's clock-tree
database (placement parasitics, slow corner), the registers with no
delay buffer on their path and the latest arrival were the 93 data
registers of the position history:

.. code-block:: text

   5.191 ns  0 delay buffers  25 levels  u_pos_hist/din[0][75]  {u_pos_hist/u_din_gate, u_poshist_gate}
   3.94 ns (without its 9 delay buffers)  21 registers  {u_pos_hist/u_cmd_gate, u_poshist_gate}

``u_pos_hist/u_din_gate`` clocked the data registers of both SRAMs, at x =
16 to 785 um and 2,859 to 3,634 um, from x = 3,175 um, and
``u_pos_hist/u_cmd_gate`` clocked the two address copies 3.1 mm apart.
Commit ``fe00a0a`` gives each SRAM its own data gate and command-copy
gate (``g_mem[m].u_din_gate``, ``g_mem[m].u_cmd_gate``); the function is
unchanged and the bench passes 12 of 12. The same commit makes the top's
far-pin clock buffer ``buf_8`` (R12: three clock pins at 158 ps behind
``buf_4``) and runs the top on 7 threads (cores 0 to 6), so that two top
runs fit side by side.

2. Runs
=======

Three top runs started from synthesis on the same commit, R13a on cores
0 to 6 and R13b on cores 7 to 13, and R13-leaf from R13a's placement:

.. table:: Top runs of R13

   ==========  ===================================  ==========================================
   run         change against R13a                  result
   ==========  ===================================  ==========================================
   R13a        none (``STRIP_ROWS`` 271.22 um)      routed, ECO (section 3)
   R13b        ``STRIP_ROWS`` 244.76 um, 7 rows     global route ended with 20 overflow
               fewer                                after 30 rounds (Metal3 7, Metal5 12)
   R13-leaf    leaf gates moved to the middle of    setup -0.921 ns after repair at global
               their registers before the tree      route (R13a -0.441 ns); stopped
   R13c        ``STRIP_ROWS`` 252.32 um, 5 rows     global route ended with 4 overflow
               fewer (cores 7 to 13, after R13b)    after 30 rounds (Metal5)
   ==========  ===================================  ==========================================

The overflow of both lay at x = 2,844 to 2,866 um, between the east
SRAM's inner edge and the west end of ``u_chan3``'s pins, on horizontal
tracks (``congestion.rpt``), where R12 and R13a cleared theirs after 15
rounds. The strip's horizontal capacity there, not its cell area, sets
its height. Five rows fewer would have taken the top's utilization only
to about 47.7 % (R13a's cell and SRAM area over 69,100 um2 less of
placeable area), still under the 48 % that the floorplan check accepts.

After the split the tree builder still inserted 238 delay buffers, and
the deepest branch without them was now ``u_position/u_mul_gate`` (66
registers over 1,545 um, 4.47 ns). The sample-port registers' mean clock
arrival fell from 4.476 to 4.243 ns. R13-leaf moved 113 leaf gates to the
middle of their registers' bounding box (``u_pos_hist/g_mem[0].u_din_gate``
had been placed at x = 2,164 um, its registers at 37 to 812 um), yet its
tree inserted 214 delay buffers and its registers' clock arrivals came out
as R13a's:

.. table:: Top register clock arrival after the tree (placement estimate, slow)

   ========  ==========  ==========  ==========  ==========  ==============
   run       mean (ns)   sd (ns)     min (ns)    max (ns)    partition pin
   ========  ==========  ==========  ==========  ==========  ==============
   R13a      4.069       0.245       3.581       4.815       1.534 ns
   R13-leaf  4.075       0.263       3.488       4.842       1.540 ns
   ========  ==========  ==========  ==========  ==========  ==============

So once the one 3.6 mm gate was split, no single branch set the top's
latency, and moving the gates cost setup without shortening the tree.
The leaf-gate step was not kept.

3. R13a to GDS and its ECO
==========================

.. table:: R13a stages against R12 (flow's own figures, slow corner)

   ==================  ===============================  ===============================
   stage               R12                              R13a
   ==================  ===============================  ===============================
   tree                240 delay buffers, port          238 delay buffers, port
                       registers' mean 4.476 ns         registers' mean 4.243 ns
   global route        no overflow after 15 rounds,     no overflow, -0.441 ns after
                       -0.609 ns after repair           repair, hold +0.060 ns
   detailed route      19,825 to 0 markers, two         18,954 to 0 markers, two
                       antenna rounds                   antenna rounds (90 and 2 diodes)
   final report        —                                -0.486 ns setup, -0.015 ns hold
   ECO, before         -0.841 / -0.155 ns               -1.121 / -0.099 ns
   ECO, round 1        -0.515 ns, 932 nets              -0.297 ns, +0.040 ns, 932 nets
   ECO, round 2        -0.284 / +0.040 ns               -0.262 / +0.050 ns, 190 nets
   ==================  ===============================  ===============================

The ECO figures are its own extraction with the slow corner's wire
capacitance scaled by 1.12. Its first round inserted 180 buffers in 227
nets for slew and capacitance, 65 for setup and 20 hold buffers; the
second 15, 76 and 3. The second round's repair read -0.046 ns on its
placement estimate of the changed nets, and the routed nets gave
-0.262 ns (TNS -0.709 ns, ``u_magnitude/mag`` and
``u_cfg_regs/reg_rdata``). One buffer of the second round,
``u_gain_loop/fanout14164``, drives 9 loads against the fanout limit of 8.

Flat timing of R13a before its ECO (``scripts/flat_timing.sh`` on the
top's base variant and the partition's ECO variant):

.. table:: Flat timing, R12 final against R13a before the ECO (slow corner)

   ==================================  ===============  ===============
   figure                              R12 (final)      R13a (routed)
   ==================================  ===============  ===============
   top register latency                3.453 - 4.766    3.290 - 4.463
   partition register latency          3.173 - 3.887    3.140 - 3.835
   latency spread, both levels         1.594 ns         1.323 ns
   skew across the hierarchy           1.858 ns         1.703 ns
   ==================================  ===============  ===============

4. Mutants that survive the bench
=================================

R12's sign-off left two mutants alive in the partition's draw and six in
the top's. Each was applied to a copy of its RTL file and run through the
twelve bench runs and three random runs of 150,000 cycles (seeds 4 to
6), with a monitor that hashed the top's outputs and each partition's
ports every cycle against the clean RTL. Where a mutant names one
instance it was also applied to every instance of its module.

.. table:: Surviving mutants against the bench

   ==========================================  ============  ==========================================
   mutant                                      top outputs   why no output changes
   ==========================================  ============  ==========================================
   ``chan_port.sv:111``, bit 0 of              identical     the expect window's timeout is never
   ``expect_cycles + 1`` inverted                            reached: the electrode word came at most
                                                             5 cycles after a channel word (34,912
                                                             words)
   ``chan_hist.sv:463``, ``mem_read`` at 1     identical     the extra load after a history write takes
                                                             the SRAM output, which holds the last read
                                                             word while REN is low (3,734 loads)
   ``chan_input.sv:95``, flag gate enable      identical     the flag stages are read only at the dump
   at 1                                                      start, after four edges on which the gate
                                                             is open anyway (9,011 starts)
   ``chan_port.sv:59``, ``turn_enable`` at 1   identical     the turn gate stays open 294 cycles past
                                                             the last FIR result (7,531 results)
   ``chan_hist.sv:110``, ``event_ok`` at 1     identical     a dwell with a restart is dropped, so its
                                                             Q sum never reaches a result (185 restarts)
   ``chan_port.sv:117``, electrode gate open   identical     outside the expect window the reload keeps
                                                             the same values (842,897 extra edges)
   ``chan_corr.sv:404``, busy term at 0        identical     u_chan2's ``word_valid`` stays high (24,167
   (``u_chan2``)                                             cycles against 295), and the deswitch takes
                                                             the AND of all four; on every partition the
                                                             mutant fails every run
   ``chan_hist.sv:508``, ``select_changed``    identical     the window sums change only with a refresh
   at 1                                                      already due in the next cycle (933,588
                                                             extra edges)
   ==========================================  ============  ==========================================

Seven of them change no port of any partition either, and are taken as
equivalent at the top on this evidence; it is a simulation, not a proof.
The busy term in ``u_chan2`` breaks the partition's interface (one valid
cycle per turn), which only a check at the partition's port could see,
and sign-off's design check refuses a bench that binds into the design.
It stands in ``signoff/pending`` (``corr_busy_partition_port``), as does
a fault of the bench's random run found on the way: with seed 3 and
150,000 cycles the early-marker action takes its next marker from a
marker already past and the watchdog stops the run on clean RTL
(``random_marker_watchdog``). Neither the bench nor the draw was changed.

5. Sign-off and the project's checks on R13a
============================================

``taskset -c 0-9 signoff run signoff/fireworm_bpm.toml --record -v -j 10``
on the top's ECO variant, against the R12 partition:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 237 s
           fail setup/func/slow_1p08V_125C: -0.26152 ns (at least 0), u_apb_bridge/addr[6]$_DFF_P_/Q to u_cfg_regs/reg_rdata[12]$_DFF_PN0_/D; 8 of 13627 endpoints miss, by 0.7088 ns in all
           pass hold/func/fast_1p32V_m40C: 0.044903 ns (at least 0), u_turn_timing/offset_changed$_DFFE_PN0P_/Q to u_apb_bridge/addr[11]$_DFF_P_/SCD
   PASS  electrical   19 of 19 items passed, 236 s
           pass fanout/func/slow_1p08V_125C: 0 pins over; worst u_gain_loop/fanout14164/X 8 (at most 8)
   OPEN  clocks       14 of 16 items passed, 393 s
           pass port_skew/func/slow_1p08V_125C/adc_clk: 0.47789 ns (at most 0.5), ... mean 3.899; 0 of 147 port registers over
           fail slew/func/typ_1p20V_25C: 180.19 ps (at most 150), g_port[2].u_port_regs/acc_sel[1]$_DFF_PN0_/CLK; 1 of 6173 pins over
   PASS  power        4 of 4 items passed, 684 s
           pass total: 57.87 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 1115 s
           pass drop/VSS: 0.80775 % (at most 1.4), 9.69 mV at delaybuf_232_adc_clk (1080.92, 26.762)
           pass drop/VDD: 1.0243 % (at most 1.4), 12.3 mV at u_sample_pin_gate_u_cell_driver (1144.08, 15.627)
   PASS  lvs          11 of 11 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1706 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail bpm_channel: build/signoff/bpm_channel/report.json says PASS, but changed since: rtl/pos_hist.sv
   SIGNOFF FAIL fireworm_bpm (not signed off): 27 passed; failed: levels; open: slack, clocks; not applicable: frozen, rebuilt, faults, record

The IR sources are now the taps that ``supply_taps.tcl`` prints for the
R13a die (the configuration had kept R08's, a tenth of a shorter strap).
The one clock pin over its slew limit is a register that the tree hung
on a branch net: ``clknet_3_6_1_adc_clk_free_regs`` is driven by a
``buf_8`` at (2,154.8, 304.4) um that also drives leaf buffers 820 um
west and 400 um east, and the far-pin step leaves nets alone whose far
loads are buffers. ``levels`` fails because the partition's sign-off
report predates the position history's change, which the bench of both
levels reads.

.. table:: Project checks on R13a (top ECO variant, R12 partition)

   ================================================  ==============================================
   check                                             result
   ================================================  ==============================================
   ``scripts/flat_timing.sh``                        setup -0.188 ns, hold -0.055 ns; skew across
                                                     the hierarchy 1.721 ns (clock-gate enables
                                                     1.945 ns), latency spread 1.299 ns at slow
   ``scripts/dft/scan_shift.sh fireworm_bpm``        21 chains pass (structure, shift, reset)
   ``scripts/dft/gate_check.sh fireworm_bpm``        5,825 of 6,173 flops gated (94.4 %), no
                                                     violation
   ``make -C flow fireworm_bpm-check``               utilization 46.5 %, fails (target 52 %
                                                     within 4 points); the rest passes
   ``scripts/power/mode_power.sh``                   idle 15.9 %, orbit-only 86.0 % (estimate),
                                                     both missed (``doc/power.rst``)
   ``make views``                                    every view written and read back
   ================================================  ==============================================

The layout is ``runs/img/fireworm_bpm_r13_route.png``.

The kit's antenna deck made strict as ``signoff help closing`` gives it
(``klayout -b -r strict.drc`` on the R13a GDS, 35 minutes) marks 20 gate
polygons of 10 gates under rule Ant.b, each cumulative over Metal1 to
Metal5:

.. table:: Strict antenna markers on the R13a top GDS

   ========================  ===========  ==========================================
   gate at (um)              ratio        where
   ========================  ===========  ==========================================
   (1,924.1, 455.3)          467.6        strip
   (2,695.4, 509.1)          443.2        ``u_chan2``, 16 um above its south edge
   (2,774.7, 509.1)          334.2        ``u_chan3``, 16 um above its south edge
   (2,954.7, 505.3)          270.8        ``u_chan3``, 12 um above its south edge
   (312.9, 1,462.6) and      204.9 to     ``u_chan0``
   two beside it             207.0
   (2,190.6, 398.2)          202.2        strip
   (1,694.5, 380.5)          200.5        strip
   ========================  ===========  ==========================================

Four stand over the 220 that the deck's note allows. Sign-off's antenna
check passes, because the partition's LEF carries no gate area for its
inputs. They stand in ``signoff/pending`` (``strict_antenna_top``).

6. Both levels signed again
===========================

The partition's layout is R12's, but its sign-off reads the RTL and bench
of both levels, and ``levels`` refused the R12 report after the change to
``pos_hist.sv``. ``taskset -c 0-9 signoff run signoff/bpm_channel.toml
--record -v -j 10`` on the same layout gave the R12 figures again (setup
+0.138 ns, hold +0.049 ns) and ``SIGNOFF PASS bpm_channel: 28 passed``,
its drc taking 3,172 s. The top's run after it, ``taskset -c 0-13
signoff run signoff/fireworm_bpm.toml --record -v -j 14`` (1,368 s for
its drc):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN fireworm_bpm (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, rebuilt, faults, record

``python3 scripts/power/grid_margin.py --figures
build/power_r13/figures.txt`` scales each level's drop from its sign-off
power (top 57.87 mW, partition 10.26 mW) to 1.25 times the full-load mode
power (61.36 and 11.01 mW):

.. table:: Static drop at 1.25 times full load

   ======  ==========  ===============  ================  ==========
   rail    top         partition        sum               limit
   ======  ==========  ===============  ================  ==========
   VDD     1.358 %     0.089 %          1.447 %           2.0 %
   VSS     1.071 %     0.084 %          1.154 %           2.0 %
   ======  ==========  ===============  ================  ==========
