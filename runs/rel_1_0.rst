.. ======================================================================
.. rel_1_0.rst              release 1.0, make signoff from a clean checkout
.. ======================================================================

=====================================================
Release 1.0: ``make signoff`` from a clean checkout
=====================================================

1. Run
======

Release 1.0 is commit ``d0db8fd``. A fresh clone of it, with ``build/``
linked to an empty folder, ran ``make signoff`` (``scripts/signoff_all.sh``)
from 2026-12-21 22:56:37 to 2026-12-22 03:41:42 UTC, 4 h 45 min in all. It rebuilt both levels from the
RTL to GDS, the ECO stages included, ran ``signoff run`` on both and then
the project's own checks. The partition ran on cores 8 to 14 and the top
on 0 to 6, 7 threads each, as the flow pins them. No file of the clone
was changed, and no database was carried over. There is no
``../shared/lock`` beside the clone, so sign-off's lock group had nothing
to compare (N/A at both levels); the lock is compared by CI.

The steps and their results, as ``scripts/signoff_all.sh`` printed
them, are given below.

.. code-block:: text

   signoff: flow_channel           pass    4430 s
   signoff: flow_top               pass    9661 s
   signoff: signoff_channel        pass    3122 s
       SIGNOFF PASS bpm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   signoff: scan_channel           pass     112 s
   signoff: gates_channel          pass       8 s
   signoff: floorplan_channel      pass      92 s
   signoff: signoff_top            pass    1800 s
       SIGNOFF OPEN fireworm_bpm (not signed off): 28 passed; open: slack, clocks; not applicable: lock, frozen, rebuilt, faults
   signoff: scan_top               pass     148 s
   signoff: xprop                  pass       2 s
   signoff: gates_top              pass       5 s
   signoff: floorplan_top          FAIL      79 s
       FAIL: utilization 46.5 % is more than 4 points from 52 %
   signoff: flat_timing            FAIL     264 s
       flat_timing: skew across the hierarchy 1.721 ns is above 0.8 ns
       flat_timing: setup slack -0.188 ns
       flat_timing: hold slack -0.055 ns
   signoff: mode_power             FAIL     716 s
       FIGURE idle_ratio_pct 15.9
       FIGURE orbit_ratio_pct 86.0
       mode_power: targets missed: idle_ratio_pct, orbit_ratio_pct
   signoff: 10 passed, 3 failed

2. Verdicts
===========

Sign-off's verdicts were:

.. code-block:: text

   SIGNOFF PASS bpm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF OPEN fireworm_bpm (not signed off): 28 passed; open: slack, clocks; not applicable: lock, frozen, rebuilt, faults

The partition passes every group. At the top, ``levels`` passes (the
partition's sign-off of this run is current), and two groups are open
under their pending rows:

.. code-block:: text

   OPEN  slack        41 of 42 items passed
   OPEN  clocks       14 of 16 items passed

Setup at slow is -0.2615 ns on 8 of 13,627 endpoints (TNS -0.709 ns, worst
``u_apb_bridge/addr[6]`` to ``u_cfg_regs/reg_rdata[12]``), hold +0.0449
ns at fast, and one register clock pin
(``g_port[2].u_port_regs/acc_sel[1]``) reads 180.19 ps at typical
against 150 ps in both modes. Sign-off's power check reads 57.87 mW and
its IR check 1.024 % on VDD.

Of the project's own checks, scan shift (4 partition chains, 21 top
chains), the four-state check, the clock-gate checks (99.5 % and 94.4 %
of flops behind a gate) and the partition's floorplan check pass. The
top's floorplan check fails on utilization (46.5 % against 52 % within 4
points), flat timing fails (skew across the hierarchy 1.721 ns, setup
-0.188 ns, hold -0.055 ns), and the mode powers miss both targets (idle 15.9 % and
orbit-only 86.0 % of full load, typical corner with extracted
parasitics, an estimate; full load 61.36 mW). ``make signoff`` therefore
ended with exit status 2.

3. Reproduction of R12 and R13a
===============================

The clone built the same layouts as R12 (partition) and R13a (top).
Every figure of sign-off's report at both levels equals that of the
earlier sign-off runs on R12 and R13a, the RTL simulation's run time
aside (84 of 85 figures at the partition, 92 of 93 at the top). The ECO
stage of the top read the same slack at each step as R13a (-1.121 /
-0.099 ns before, -0.297 / +0.040 ns after its first round, -0.262 /
+0.050 ns after its second). The flow repeats at its pinned thread
counts, so R12's and R13a's records describe the released layouts.

4. What holds the design back
=============================

The design is not signed off. The rows of ``signoff/pending`` at commit ``d0db8fd``
hold it back: ``fireworm_bpm:slack`` and ``fireworm_bpm:clocks`` in
sign-off, and ``hierarchy_skew``, ``flat_timing``, ``top_utilization``,
``idle_power_ratio`` and ``orbit_power_ratio`` among the project's
checks, with the bench and layout items ``sram_enable_bench``,
``corr_busy_partition_port``, ``random_marker_watchdog`` and
``strict_antenna_top``. Work after the release (R14,
``runs/r14_trials.rst``) fixed the bench's random test and found the
fault of pending row ``acc_read_gain_loop``. It also gave the flow a
delay-chain rebuild, a clock-pin slew step and a second ECO round
without setup buffers, which have not yet run in a whole
``make signoff``.
