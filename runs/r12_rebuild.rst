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
  um (8,091,900 um2), strip 480.06 um, for the top's utilization (R11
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

TOP_RESULTS
