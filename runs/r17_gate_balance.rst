.. ======================================================================
.. r17_gate_balance.rst     R17, clean make signoff, cascaded-gate balance
.. ======================================================================

====================================================================
R17: a clean ``make signoff`` of ``ef6b4e2``, and cascaded gates
====================================================================

1. Release run of ``ef6b4e2`` (R17a)
====================================

``make signoff`` in a fresh clone of ``ef6b4e2`` with an empty build
folder, on a machine about four times slower than R16's (the partition's flow took 5,022 s against 1,320 s), from 19:57 to
01:34 UTC for both levels' sign-off (the project's own checks after it were still running when this record was written). The stage times:

.. table:: R17a stage times

   ==================  ==========  =====================================
   step                time (s)    note
   ==================  ==========  =====================================
   flow_channel        5,022       partition to its ECO and views, with
                                   the top's early placement beside it
   signoff_channel     3,277       run beside the top's flow
   flow_top            13,451      top from its final views to its ECO
   signoff_top         1,546
   ==================  ==========  =====================================

The result: ``SIGNOFF PASS bpm_channel: 29 passed`` and ``SIGNOFF OPEN fireworm_bpm (not signed off): 30 passed; open: slack``.

The top's ECO started from the same figures as R16's (the ECO's own
extraction before its first round: -0.444 ns, TNS -2.686 ns at slow
setup, -0.030 ns fast hold), so the flow repeats exactly at its fixed
thread counts on another machine. Sign-off's figures at the top equal R16's for ``f96e4d2``: setup
-0.136 ns on 5 of 13,627 endpoints (0.353 ns in all), worst
``u_magnitude/k[0]`` to ``u_magnitude/mag[11]``; recovery -0.016 ns on 8
endpoints from ``u_adc_reset_sync/g_load[4].stage3``; hold +0.024 ns;
clock-pin slew 117.6 ps; port skew 0.640 ns; IR drop 0.982 %; power
56.88 mW; cell area 738,368 um2; drc 0; the record check passed.

2. Where the top's register clocks stand
========================================

``clock_domains.tcl`` lists each clock gate's parent gate and the clock
arrivals of the registers behind it (slow corner, placement estimate
after the tree's repair, read on the top's ``4_cts.odb``). On R17a's
top, the gates below ``u_position_gate`` have their registers' means
between 3.97 and 4.61 ns, against 4.11 ns for ``u_position_gate``'s own
60 registers; those 60 spread from 3.94 to 4.92 ns, and
``u_magnitude/u_core_gate``'s 54 from 4.13 to 4.76 ns. The means of the
cascaded gates are thus within about 0.5 ns of their parent's, and the
spread inside one gate's own registers is as large. The gates below
``u_poshist_gate`` lie 0.25 ns before to 0.15 ns after its registers'
mean (4.25 ns).

3. Cascaded gates brought to their parent's arrival (R17b)
==========================================================

R16 found the worst setup path between two gates of one unit: launch
behind ``u_position_gate``'s tree, capture behind the cascaded
``u_magnitude/u_mag_gate`` 0.47 ns earlier. ``gate_balance``
(``clock_domains.tcl``, ``CTS_GATE_BALANCE``) delays a cascaded gate
whose registers' mean lies more than the tolerance before the mean of
its parent's own registers, with delay cells ahead of its clock pin.
R17b is the top of R17a from its placement on, with a tolerance of
0.05 ns (a clone of ``b89d302`` with ``CTS_GATE_BALANCE = 0.05`` in the
top's configuration, on its own cores).

At the tree, before the SRAM taps and the repair, 26 of 56 cascaded
gates were early by more than 0.05 ns and 23 late. Four passes placed 39
cells at 26 gates; the ``u_gain_loop`` gates, 0.18 to 0.45 ns early
against ``u_gain_gate``'s registers, ended within 0.035 ns, the
``u_pos_hist`` gates within 0.06 ns but one
(``g_mem[1].u_cmd_gate``, 0.10 ns late with no cell), and 24 gates stayed late
(up to 0.45 ns, the ``g_port[0]`` register gates), which the step does
not shorten.

.. table:: R17a against R17b, top (slow setup, fast hold; ns)

   ===================================  ====================  ====================
   stage                                R17a (off)            R17b (0.05 ns)
   ===================================  ====================  ====================
   tree, after repair (estimate)        -0.16 / -0.45, +0.04  -0.21 / -0.21, +0.04
   global route, after repair           -0.544, 133 ends      -0.526, 161 ends
   detailed route                       0 markers             0 markers
   final report (kit's extraction)      +0.01 / 0.00          -0.10 / -0.18
   ECO's extraction, before             -0.444 / -2.686       -0.741 / -4.960
   ECO's extraction, after round 1      -0.313 / -0.578       -0.325 / -0.572
   ECO's extraction, after round 2      -0.136 / -0.449       -0.151 / -0.229
   sign-off, setup at slow              -0.136, 5 endpoints   -0.151, 2 endpoints
   ===================================  ====================  ====================

R17b's sign-off (``signoff run signoff/fireworm_bpm.toml`` in its clone;
its ``lvs`` group stops at ``inside/bpm_channel``, since the partition
was signed off in R17a's folder, not in this one; the run was stopped
while its drc group ran): setup -0.1505 ns on
``u_apb_bridge/addr[4]`` to ``u_cfg_regs/reg_rdata[12]``, 2 of 13,633
endpoints, 0.229 ns in all; none of the ``u_magnitude`` endpoints of
R16 misses any more. On that path (``runs/r17b_worst_path.txt``) the last two
cells, ``sg13g2_o21ai_1`` and ``sg13g2_nand4_1``, drive 82 and 112 fF
and take 1.17 and 2.20 ns, with 2.06 ns of slew at the register, which
the ECO's repair left, since it lies within the slow limit of 2.507 ns. The ``electrical`` group fails on two pins over the
slew limit at slow, ``wire7751/A`` and ``partition_antenna_1633/A``,
2.7 ns against 2.507 ns, which R17a does not have.

The step moved the registers of the gates it touched as intended and
took the ``u_magnitude`` paths out of the worst list, and the ECO's TNS
halved (-0.229 against -0.449 ns), but the worst slack came out 15 ps
worse, on a bus read path that the step does not touch, and two new slew
misses fail a group that passes in R17a. Up to the ECO the routed top
read worse than R17a at every stage after the tree. ``CTS_GATE_BALANCE``
therefore stays 0 at both levels; the step and the table stay in the
flow. The next attempt on R17b's database is an ECO round on its three
misses (the ``reg_rdata[12]`` read path and the two long nets of
``wire7751`` and ``partition_antenna_1633``), which this session did not
run.
