.. ======================================================================
.. r16_views.rst            R16, per-corner partition views, make signoff
.. ======================================================================

===========================================================
R16: partition views per corner, and ``make signoff`` again
===========================================================

1. The fault in the partition's views
=====================================

Up to ``982a14d`` the partition's three Liberty views were each written
in a session of their own, but every session read the same SPEF, the
kit's typical extraction (``6_final.spef``). Sign-off, and the ECO's own
extraction, read the slow corner with 12 % more wire capacitance and the
fast corner with 12 % less. From ``0186978`` each view reads its
corner's file: ``eco_after.slow.spef``, ``eco_after.fast.spef`` and
``6_final.spef`` for typ (``flow/Makefile``, ``bpm_channel-abstract``),
and ``scripts/flat_timing.sh`` reads the same per-corner files of both
levels.

On the routed partition of R16 (byte for byte R12's), views written the
old way in a session of their own were compared with the flow's new
views, output by output (271 outputs; the largest clock-to-output value
at each table's first index point):

.. table:: Partition clock-to-output, old view minus new view

   ======  ===============  ===============  =====================
   corner  old mean (ns)    new mean (ns)    new minus old (ns)
   ======  ===============  ===============  =====================
   fast    1.355            1.296            -0.133 to -0.027
   slow    3.092            3.166            +0.031 to +0.171
   ======  ===============  ===============  =====================

The old fast view was slower than the partition at fast, which made the
top's hold checks on paths out of the partitions optimistic, and the old
slow view faster, which made the top's setup checks optimistic.

2. Release run of ``92129d7``
=============================

A fresh clone of ``92129d7`` (the view fix and the ECO's path-sizing
step at the top), with ``build/`` linked to an empty folder and the lock
beside it, ran ``make signoff`` from 14:12:53 to 15:48:40 UTC on
2026-12-22, 1 h 36 min in all on this machine (release 1.0 took 4 h 45
min on an earlier one). The partition rebuilt to R12's figures: its
ECO's extraction read +0.138 ns setup and +0.050 ns hold at fast, and
sign-off gave ``SIGNOFF PASS bpm_channel: 29 passed`` (the lock group
now applies). The top gave ``SIGNOFF FAIL fireworm_bpm: 29 passed;
failed: record; open: slack``: setup -0.257 ns (``u_magnitude/k[0]`` to
``mag[19]``), against -0.0425 ns recorded for R15b.

3. ECO variants on that routed top (R16a to R16c)
=================================================

The ECO reads its own extraction; the three variants start from the same
routed top of ``92129d7`` (``eco_before``: -0.444 ns, TNS -2.686 ns; hold
-0.152 ns at slow, -0.030 ns at fast), 7 threads each, two at once on
cores 0 to 6 and 8 to 14.

.. table:: Setup at slow in the ECO's extraction, ns (WNS / TNS)

   ======  ==========================  ================  ================
   run     path sizing                 first round       second round
   ======  ==========================  ================  ================
   R16a    both rounds (``92129d7``)   -0.178 / -0.515   -0.257 / -0.659
   R16b    off                         -0.313 / -0.578   -0.136 / -0.449
   R16c    first round only            -0.178 / -0.515   -0.159 / -0.429
   ======  ==========================  ================  ================

In the first round the step sized 21 cells and read -0.022 ns on its
estimate; in the second it sized 18 and read -0.087 ns, and routed the
round read -0.257 ns. Sizing helped the first round once routed, but no
variant with it ended better than R16b, so ``f96e4d2`` turns the step
off at the top. Hold ended at +0.050 ns or better at fast in all three.

4. ``make signoff`` of ``f96e4d2``
==================================

``git pull`` of ``f96e4d2`` into the same clone and ``make signoff``
again (18:07:29 to 18:49:40 UTC): every stage whose inputs' content had
not changed was kept, so the partition and the top up to its routed
database are those of the clean run above, and the top's ECO ran again
(its settings' hash changed). Its result equals R16b (-0.136 / -0.449
ns). The steps:

.. code-block:: text

   signoff: flow_channel           pass      29 s
   signoff: flow_top               pass    1390 s
   signoff: signoff_channel        pass    1011 s
       SIGNOFF PASS bpm_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff: signoff_top            pass     558 s
       SIGNOFF OPEN fireworm_bpm (not signed off): 30 passed; open: slack; not applicable: frozen, rebuilt, faults
   signoff: scan_top               pass      87 s
   signoff: xprop                  pass       2 s
   signoff: gates_top              pass       2 s
   signoff: floorplan_top          pass      41 s
   signoff: flat_timing            FAIL     102 s
   signoff: mode_power             FAIL     322 s
   signoff: 11 passed, 2 failed

(``scan_channel``, ``gates_channel`` and ``floorplan_channel`` passed
too.) Sign-off's figures at the top: setup -0.136 ns at slow, worst
``u_magnitude/k[0]`` to ``u_magnitude/mag[11]``, then ``mag[19]``
(-0.080), ``u_magnitude/u_tag_gate`` (-0.070), ``u_cfg_regs/reg_rdata[12]``
(-0.037), ``mag[20]`` (-0.029) and five recovery-type paths from
``u_adc_reset_sync/g_load[4].stage3`` into ``g_port[3].u_port_regs``
(-0.016 to -0.012); hold +0.024 ns at fast; clock-pin slew 117.6 ps;
port-register skew 0.640 ns (the clock group passes); IR drop 0.982 %;
power 56.88 mW; cell area 738,368 um2; drc 0. The record check passed
against ``runs/signoff.csv``, whose figures are still R15b's; the file
was not recorded again.

The worst path's launch register sits behind 14 ``buf_8`` delay
buffers after ``u_position_gate`` and arrives at 4.00 ns; the capture
register is behind ``u_magnitude/u_mag_gate``, a leaf gate cascaded
below the same root gate, and arrives at 3.53 ns. The 0.47 ns between
them is the hierarchy-skew cause of ``signoff/pending``, inside one
unit. The last two cells, ``sg13g2_nand3b_1`` and ``sg13g2_o21ai_1``,
drive about 40 fF each (0.55 ns each), and the kit has no larger size
of either.

Project checks on the routed netlists: flat timing (slow and fast each
on their own parasitics now) setup -0.339 ns, hold -0.056 ns (R15b
-0.100 ns, on typical parasitics), skew across the hierarchy 2.089 ns;
mode powers (estimates, typical): full load 60.37 mW, idle 8.47 mW
(14.2 %), orbit-only 51.99 mW (86.1 %).

5. Strict antenna deck
======================

The strict copy of the kit's antenna deck on R16a's top GDS (the clean
run of ``92129d7``; 11 min on one core) marks 9 gates, 4 of them over
the ratio of 220 that may stand: cumulative ratios 552.7 at (3,514,
433) um and 495.4 at (1,898, 433) um, both on Metal2, 442.6 at (2,046,
421) um and 240.8 at (3,305, 455) um on Metal4; the other five read 200
to 207. It was not run on the GDS of ``f96e4d2``, whose ECO reroutes
some nets.
