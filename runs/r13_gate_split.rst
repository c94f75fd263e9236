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
