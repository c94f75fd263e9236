.. ======================================================================
.. r12_rebuild.rst          R12, both levels rebuilt, top trunks centred
.. ======================================================================

=============================================
R12: both levels rebuilt, top trunks centred
=============================================

1. Why and what changed
=======================

The build folder of R11 was lost with its machine, so R12 rebuilds both
levels from the committed files with ``make``, the partition on 7
threads (cores 8 to 14) and the top on 8 (cores 0 to 7). Against R11 it
changes the top only:

- ``pdn_top.tcl`` centres the TopMetal1 trunk pairs in the channels.
  pdngen takes ``add_pdn_stripe -offset`` to the first stripe's centre
  line, and the script had given it the stripe's edge, so every pair
  stood 7 um west of its channel's middle and its VSS trunk ran 3 um over
  the partition's edge. Trunk pitch and offset now come from the placed
  partitions (pitch 904.32 um, 39.84 um channels) rather than from
  ``CHANNEL_WIDTH``. Read on the top's floorplan, pdngen alone, slow
  corner not involved:

  .. table:: Trunk pair in the first channel (914.88 to 954.72 um)

     ==============  ===================  ===================
     script          VSS trunk            VDD trunk
     ==============  ===================  ===================
     R11             911.80 - 925.80 um   929.80 - 943.80 um
     R12             918.80 - 932.80 um   936.80 - 950.80 um
     ==============  ===================  ===================

  On the floorplan every Metal1 rail piece of both nets meets a via
  stack with either script (68 pieces a net); the floating piece of R10
  and R11 was found by the ECO's ``rail_repair.tcl`` after routing.
- ``STRIP_ROWS`` 275 to 271.22 um, one row less: die 3,678.24 x 2,199.96
  um (8,091,981 um2), strip 480.06 um, for the top's utilization (R11
  47.99 % against at least 48 %).
- ``make all`` places the top beside the partition's tree, routing and
  ECO, and ``make signoff`` runs the partition's sign-off on its own
  cores while the top is built from its tree.

2. Partition
============

The partition repeated R11: 77 delay buffers and 8 far-pin buffers in
the tree, and detailed routing went 7,037, 1,751, 1,426, 39, 27, 27, 7,
7, 6, 6, 6 and 0 markers, the sequence of R11's third run. Two antenna
rounds (21 and 3 nets) routed clean again.

The ECO stage read setup +0.116, +0.087 and +0.138 ns and fast hold
-0.038, +0.050 and +0.050 ns before, after the first and after the
second round on its own scaled extraction (4 port buffers and 206 nets
rerouted in the first round, 6 nets in the second), as in R11.

``taskset -c 8-14 signoff run signoff/bpm_channel.toml --record -j 7``
on the ECO variant, beside the top's run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1363 s
   SIGNOFF PASS bpm_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. table:: Partition sign-off, R10 against R12

   ============================  ===============  ===============
   figure                        R10              R12
   ============================  ===============  ===============
   setup slack, slow             +0.093 ns        +0.138 ns
   hold slack, fast              +0.035 ns        +0.049 ns
   register clock latency, slow  2.22 ns (mean)   2.24 ns (mean)
   register clock skew, slow     0.53 ns          0.71 ns
   port-register skew, slow      —                0.460 ns
   clock-pin slew, typical       —                88 ps
   power, workload run, typical  12.12 mW         10.26 mW
   clock power, typical          —                3.34 mW
   static IR drop                0.078 %          0.067 % (0.80 mV)
   standard-cell area            460,311 um2      441,449 um2
   utilization (sign-off)        —                53.2 %
   ============================  ===============  ===============

The ``buf_8`` tree took 1.86 mW and 18,900 um2 of cells off the
partition; its register skew rose from 0.53 to 0.71 ns, within sign-off's
limits. The project's checks on the ECO variant:
``scripts/dft/scan_shift.sh bpm_channel 6_final`` 4 chains of 778 flops
pass (structure, shift, reset); ``scripts/dft/gate_check.sh`` 3,095 of
3,112 flops behind a clock gate (99.5 %), no violation; ``make -C flow
bpm_channel-check STAGE=6_final FLOW_VARIANT=eco`` passes at 53.2 %.
The layout is R11's (``runs/img/bpm_channel_r11_route.png``).

3. Top
======

The top's early placement beside the partition (section 1) was redone:
the partition's final LEF differs from the placed partition's in the
extent of its layer obstructions (``RECT 7.58 0 856.9 1648.71`` placed,
``7.535 0 862.225 1648.71`` routed), so the floorplan's inputs changed
and the top went back to its floorplan once the partition's views were
final.

.. table:: R12 top stages (flow's own figures, slow corner)

   ===============  ==================================================
   stage            result
   ===============  ==================================================
   floorplan        die 3,678.24 x 2,199.96 um, strip 480.06 um;
                    trunk pitch 113.04 um, offset 11.40 um
   placement        utilization 41.3 % (``flow_check`` at 3_place)
   tree             240 delay buffers (``buf_8``), 150 far-pin buffers,
                    4 port-balance buffers; port registers' mean clock
                    arrival 4.476 ns, spread -0.241 to +0.356 ns;
                    setup -0.05 ns, hold +0.05 ns after repair
                    (placement estimate), 41 minutes
   global route     no overflow; repair to -0.609 ns setup and -0.074
                    ns hold (global-route estimate); 478 buffers; 21
                    minutes
   detailed route   19,825, 3,434, 2,917, 52, 0 markers; antenna rounds
                    of 39 and 9 nets routed clean; 45 minutes
   ECO, before      setup -0.841 ns, hold -0.155 ns (scaled extraction)
   ECO, round 1     463 cells inserted (106 hold buffers), 63 resized,
                    6 port buffers (``scan_in[16]``, ``[17]``, ``[20]``,
                    ``scan_out[17]`` to ``[19]``), 15 port buffers
                    sized up for capacitance, 932 nets rerouted, no rail
                    piece to tie (``rail_repair: 0 rail pieces tied``);
                    extraction after it: setup -0.515 ns (TNS -2.01),
                    slow hold -0.057 ns, fast hold +0.033 ns
   ===============  ==================================================

The far-pin step placed 150 buffers, against 64 in R11's ``buf_16``
tree, which had no buffer beside the driver yet. Before the ECO the routed top broke the slew limit on 99 pins and the
capacitance limit on 147, which the repair at global routing had passed
on its estimate.

The ECO's second round inserted 116 cells (53 hold buffers) and
rerouted 245 nets; its extraction read setup -0.284 ns (TNS -1.995) and
hold +0.040 ns at slow, +0.050 ns at fast.

4. Top sign-off and checks (partial at landing)
===============================================

``taskset -c 0-7 signoff run signoff/fireworm_bpm.toml --record -v -j 8``
on the top's ECO variant was still running (drc, lvs, routing, ir,
power, mutants, gatesim and rtl not ended) when this record was
written. The groups that had ended:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 251 s
           fail pending/*: nothing fails under the pending row fireworm_bpm:electrical: remove the row
   OPEN  slack        41 of 42 items passed, 256 s
           fail setup/func/slow_1p08V_125C: -0.2843 ns (at least 0), u_magnitude/k[0]$_DFFE_PN0P_/Q to u_magnitude/mag[20]$_DFF_P_/D; 11 of 13628 endpoints miss, by 1.995 ns in all
           pass hold/func/slow_1p08V_125C: 0.039857 ns (at least 0), u_chan1/cap_data[51] to g_port[1].u_port_regs/cap_data_q[19]$_DFF_P_/D
   FAIL  clocks       14 of 16 items passed, 417 s
           fail slew/func/typ_1p20V_25C: 158.18 ps (at most 150), g_port[2].u_port_regs/acc_sel[1]$_DFF_PN0_/CLK; 3 of 6173 pins over
           pass port_skew/func/slow_1p08V_125C/adc_clk: 0.49276 ns (at most 0.5), ... mean 4.082; 0 of 147 port registers over

and PASS for lock, design, size, structure, bench, antenna, placement,
grid, parasitics, crossings, corners, equiv, coverage, macros,
constrained, exceptions, sdc, gatesim (24 of 24), power and ir:

.. code-block:: text

   pass total: 57.76 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass drop/VSS: 0.80533 % (at most 1.4), 9.66 mV at delaybuf_234_adc_clk (1084.76, 26.762)
   pass drop/VDD: 1.0537 % (at most 1.4), 12.6 mV at delaybuf_239_adc_clk (1081.4, 23.132)

The worst drop points are still delay buffers of the top's tree ahead of
the root gates in the strip (R11: 1.204 % on VSS). Summed with the
partition's 0.067 % and scaled to 1.25 times full load by hand from these
two lines, the VDD drop is (1.054 + 0.067) x 1.25 = 1.40 % against 2 %;
``scripts/power/grid_margin.py`` was not run, since it reads the top's
report, which the unfinished run had not written. Electrical passes outright now (worst
capacitance 288 fF at slow against 300, worst slew 2.495 ns against
2.507, fanout at 8), so its pending row is removed.

.. table:: Top, R11a against R12 (sign-off unless named)

   ============================  ======================  ======================
   figure                        R11a                    R12
   ============================  ======================  ======================
   setup slack, slow             -0.029 ns, 1 endpoint   -0.284 ns, 11 endpoints
   hold slack, slow / fast       +0.048 ns (fast)        +0.040 ns (slow)
   capacitance over the limit    1 pin, 300.8 fF         none (288 fF worst)
   port-register skew, slow      0.458 ns                0.493 ns
   clock-pin slew, typical       111 ps                  158 ps (3 pins over)
   rail pieces tied by the ECO   1 (shorted)             0
   flat setup / hold             +0.048 / +0.007 ns      -0.286 / -0.212 ns
   hierarchy skew (registers)    1.408 ns                1.858 ns
   ============================  ======================  ======================

The project's checks on the R12 top: ``scripts/flat_timing.sh`` (both
ECO variants) setup -0.286 ns, hold -0.212 ns, skew across the hierarchy
1.858 ns (clock-gate enables 2.081 ns), register latency spread 1.594 ns
at slow; ``scripts/dft/scan_shift.sh fireworm_bpm 6_final`` 21 chains
pass, the 10 listed flops outside them; ``scripts/dft/gate_check.sh``
5,825 of 6,173 top flops gated (94.4 %), no violation.

R12's top differs from R11a in its tree (``buf_8`` with the buffer
beside the driver, against ``buf_16``), in the partition views it was
built against (R12's, against R10's) and in its floorplan (centred
trunks, one strip row less). Its clock-related figures are worse: 150
far-pin buffers, three clock pins over the slew limit, a larger skew
across the hierarchy, and a setup miss on the top's own magnitude path.
Which change moved them was not separated in this run. The partition's
``buf_8`` tree stays (it signs off and saves 1.86 mW); a top run with a
buffer list of its own (``buf_16``) on R12's floorplan is the next
comparison.

``make -C flow fireworm_bpm-check STAGE=6_final FLOW_VARIANT=eco``:
utilization 46.6 %, one failure against 52 % within 4 points (R11
47.99 % with one strip row more); die, channels, clock gates and scan
chains pass, and its connectivity step reads ``[INFO PSM-0040] All
shapes on net VSS are connected``. The routing group of the top's
sign-off passes its items with 0 shorts (R11: the VDD-to-VSS short at
the rail strap), and so does its lvs group (``FAIL  lvs  11 of 12 items
passed``, the one failure being its stale pending row), so both pending
rows are removed. Its drc group had not ended at landing.

The picture step (``make -C flow fireworm_bpm-report STAGE=6_final
FLOW_VARIANT=eco``) stopped in ``report_run.tcl`` at its synthesis
statistics, which the ECO variant's reports folder does not hold; no R12
top picture was made.

5. Mode powers
==============

``scripts/power/mode_power.sh --work build/power_r12`` on both ECO
netlists with their extracted parasitics, typical corner (estimates),
794 s:

.. table:: Mode powers, R11 against R12 (estimate, typical corner)

   ======================  ==========  ==========
   figure                  R11         R12
   ======================  ==========  ==========
   full load               65.73 mW    61.23 mW
   full load, cells        64.82 mW    60.32 mW
   orbit-only              56.16 mW    52.51 mW
   orbit-only share        85.4 %      85.8 %
   idle, standard cells    11.68 mW    9.59 mW
   idle share of cells     18.0 %      15.9 %
   flops behind a gate     97.8 %      97.8 %
   ======================  ==========  ==========

In idle the top's own cells take 4.89 mW, 4.42 mW of it clock; the
partition's own cells 2.25 mW, 2.08 mW of it clock. Idle misses its 15 %
by 0.9 points and orbit-only its 75 % by 10.8.
