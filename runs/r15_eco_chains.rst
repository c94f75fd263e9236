.. ======================================================================
.. r15_eco_chains.rst       R15, rebuffer chains at global route and in the ECO
.. ======================================================================

===============================================
R15: rebuffer chains, and R14c's top signed off
===============================================

R15 starts from R14c's routed top (``runs/r14_trials.rst``, section 3:
strip of 244.76 um, ``METAL3_ADJUSTMENT`` 0.25, delay chains rebuilt
from delay cells), with R12's routed partition. R14c's ECO had not run
to its end. Each run below used 7 threads on a core set of its own,
except where a table says otherwise.

1. Where the top's setup misses before the ECO
==============================================

The ECO stage's extraction of R14c's routed top (``eco_before``, slow
corner with 12 % more wire capacitance) reads -0.674 ns of setup and
-5.812 ns of TNS on 24 endpoints. Counted on each endpoint's worst path
(OpenSTA, ``find_timing_paths``; an analysis script outside the
project):

.. table:: R14c's routed top before the ECO, worst paths by endpoint (slow)

   =====================================  ===========  ====================
   endpoints                              worst slack  rebuffer cells on
                                                       the worst path
   =====================================  ===========  ====================
   ``u_cfg_regs/reg_rdata``, 8 bits       -0.674 ns    0 to 1
   ``u_magnitude/u_pick_gate`` enable     -0.495 ns    0
   ``u_apb_bridge/rsp_data``, 3 bits      -0.254 ns    0
   ``u_magnitude/mag``, 6 bits            -0.220 ns    5 to 18
   ``g_port[2].u_port_regs`` corr, 4      -0.208 ns    0 to 2
   ``u_fa_decim/acc_sum[15]``             -0.072 ns    0
   ``u_gain_loop/num_re[48]``             -0.021 ns    15
   =====================================  ===========  ====================

The rebuffer cells on the ``u_magnitude`` and ``u_gain_loop`` paths lie
in chains of single-fanout ``buf_1`` cells that the repair at global
route put in: the tree step's own chain removal (``cts_finish.tcl``)
comes before it.

2. Chains taken out at global route (R15a, stopped)
===================================================

A hook after the flow's repair at global route removed every chain of
three and more rebuffer cells (``buffer_chains.tcl``), repaired setup
without buffering, legalized and routed the changed nets incrementally.
It ran from R14c's tree (cores 0 to 6):

.. table:: R15a at global route (flow's figures, slow corner)

   ========================================  ==========  ===========
   step                                      WNS (ns)    TNS (ns)
   ========================================  ==========  ===========
   after the flow's repair (as R14c)         -0.418      -25.6
   199 chain cells removed                   -1.198      -143.2
   repaired by sizing, swaps and cloning     -0.946      -111.7
   ========================================  ==========  ===========

At global route the chains are repeaters on wires across the 3.6 mm
strip, which the global routes model, and the design needs them. The
hook was taken out again and the run stopped before detailed routing.

3. Chains of the ECO's own cells (R15b against R15c)
====================================================

The ECO's first round repairs setup with buffers, and judges its new
nets on the placement estimate. It read chains of new ``buf_1`` cells
in series as a gain where routed wires would read a loss (R13a: 15 in
series ahead of ``u_magnitude/mag[16]``, 1.6 ns, and sign-off's setup
missed there by 0.086 ns). ``eco.tcl`` now takes every chain of three
and more *new* rebuffer cells out again in a round with buffering,
before any wire is routed, and repairs on by sizing, pin swaps and
cloning. Only new cells are removed, so no routed net is merged (a
merged routed net stopped incremental global routing with GRT-0703).
The routed database's own chains stay (section 2).

Both runs started from R14c's routed top, R15b with this ``eco.tcl``
(``/var/cache`` copy of the working tree, cores 0 to 6) and R15c with
the ``eco.tcl`` of ``df23039`` (cores 8 to 14, beside the partition's
sign-off). Slack is the ECO stage's own corner-scaled extraction:

.. table:: ECO on R14c's routed top, with and without the chain removal (slow setup WNS / TNS, ns)

   ======================================  ====================  ===================
   step                                    R15c (``df23039``)    R15b (chains out)
   ======================================  ====================  ===================
   before (``eco_before``)                 -0.674 / -5.812       -0.674 / -5.812
   first round, estimate                   -0.388                -0.088
   new chain cells removed                 —                     159
   first round, routed (``eco_round``)     -0.804 / -4.406       -0.083 / -0.168
   second round, estimate                  -0.916                -0.049
   second round, routed (``eco_after``)    -0.716 / -2.901       -0.042 / -0.157
   hold, slow / fast (``eco_after``)       +0.071 / +0.047       +0.063 / +0.049
   ======================================  ====================  ===================

With the ECO's own chains taken out, the top ends its ECO 0.674 ns
better than without, on the same routed database. R15c's second round
read -0.916 ns on its estimate with the first round's 202 setup buffers
still in; R15b's first round kept 43 of its 202.

.. table:: R15b's ECO rounds (``eco.rpt``, ``eco_2.rpt``)

   ==============================  ==============  ==============
   item                            first round     second round
   ==============================  ==============  ==============
   cells inserted, resized         331, 83         17, 20
   new chain cells removed         159             0
   port buffers                    7               0
   clock drivers sized for slew    3               0
   nets rerouted                   912             90
   antenna repair rounds           2               0
   markers, antenna violations     0, 0            0, 0
   run time of ``eco.tcl``         2,256 s         973 s
   ==============================  ==============  ==============

A third round with buffering on R15b's result (R15d, a copy, cores 0 to
6) inserted 251 setup buffers, took 234 of them out again as chains and
read -0.028 ns on its estimate; routed and extracted it read -0.074 ns
(TNS -0.095 ns), worse than the second round's -0.042 ns. The flow keeps
two rounds.

A variant of the first round that keeps the first cell of each chain and
takes out only the rest (R15e, a copy, never committed) removed 150
cells. Its first round read -0.111 ns (TNS -0.146 ns) once routed and
extracted, and its second round -0.109 ns (TNS -0.318 ns), hold +0.094
ns at slow and +0.050 ns at fast, all in the ECO's own extraction: worse
than R15b, so the whole chain is taken out.

4. The partition under the new ``eco.tcl``
==========================================

``eco.tcl`` is an input of the partition's ECO stage too, so a clean run
repeats that stage. It was repeated on a copy of R12's partition with
this ``eco.tcl`` (cores 8 to 14): its first round removed no chain cell
(``new rebuffer chain cells removed 0``), the clock-pin slew step sized
up no driver, and the result ``eco/6_final.odb`` is byte for byte the
one of R12 (``cmp``), as are ``6_final.v``, ``6_final.def`` and the
slack of ``eco_after``. The partition's views are therefore unchanged,
and the top's tree, which reads them, stands.

5. Stage inputs
===============

``buffer_chains.tcl`` is sourced by the placement repair and by the tree
step, but was no input of either stage's hash, and the settings of the
form ``PRE_GLOBAL_ROUTE_TCL`` were no input of the global-route stage's
hash. Both are inputs now. Their content did not change, so the stamps
of the copies used here were written anew rather than the stages run
again.

6. Sign-off of R15b and the project's checks
============================================

R15b's ECO variant was signed off against R12's partition, whose own
sign-off ran again first with the bench of ``4673914`` (both from a
``/var/cache`` copy of the working tree of ``973a19e``, so the lock
group reads N/A; ``signoff run signoff/bpm_channel.toml -j 7``, then
``signoff run signoff/fireworm_bpm.toml --record -j 7``):

.. code-block:: text

   SIGNOFF PASS bpm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   PASS  clocks       16 of 16 items passed
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.042485 ns (at least 0), u_apb_bridge/addr[4]$_DFF_P_/Q
         to u_cfg_regs/reg_rdata[10]$_DFF_PN0_/D; 5 of 13627 endpoints miss, by 0.1573 ns in all
   SIGNOFF OPEN fireworm_bpm (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, faults, record

The partition's figures equal R12's (setup +0.138 ns, hold +0.049 ns,
441,449 um2). A first top run without ``--record`` failed its record
group on the figures that moved (setup -0.042 against -0.262 ns, power
56.58 against 57.87 mW) and its clock group on the pending row
``fireworm_bpm:clocks``, under which nothing failed any more; the row
was taken out and the figures recorded. Sign-off's slack equals the
ECO's own extraction (-0.042 / -0.157 ns).

The worst path (slow corner, sign-off's ``setup.rpt``):

.. code-block:: text

   Fanout   Cap      Slew     Delay      Time   Description
        1   5.9070   0.0601   0.3509    4.6409 v u_apb_bridge/addr[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        ...
        1   8.7295   0.1254   0.1563    8.1512 v u_cfg_regs/_1567_/Y (sg13g2_a21oi_1)
        2  78.7860   0.2694   0.5844    8.7356 v u_cfg_regs/_1568_/X (sg13g2_or4_2)
        1  86.8506   1.3167   1.1800    9.9157 ^ u_cfg_regs/_2251_/Y (sg13g2_o21ai_1)
        1  78.7657   1.5376   1.7637   11.6794 v u_cfg_regs/_2255_/Y (sg13g2_nand4_1)
                     1.5379   0.0196   11.6990 v u_cfg_regs/reg_rdata[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                       -0.6614 library setup time
                                       -0.0425 slack (VIOLATED)

The read multiplexer's last two cells each drive about 80 fF of wire,
and the kit has no larger size of either. The other four endpoints are
``u_gain_loop/num_re[48]`` and ``num_im[48]`` and ``u_magnitude/mag[11]``
and ``mag[20]``, behind the global route's repeater chains.

.. table:: The project's checks on R15b (cores 7, 13 and 14)

   ==================================  ============================================  ========
   check                               figure                                        result
   ==================================  ============================================  ========
   top floorplan (``flow_check``)      utilization 48.7 % (target 52 %)              pass
   scan shift (``scan_shift.sh``)      21 chains, 10 of 10 listed flops unscanned    pass
   clock gates (``gate_check.sh``)     5,825 of 6,173 flops behind a gate            pass
   flat timing (``flat_timing.sh``)    skew 2.118 ns, setup -0.108, hold -0.100      fail
   mode powers (``mode_power.sh``)     idle 14.3 %, orbit-only 85.5 %                fail
   grid margin (``grid_margin.py``)    VDD 1.460 %, VSS 1.367 % at 1.25 x            within
   ==================================  ============================================  ========

The mode powers are estimates at the typical corner, from the routed
netlists of both levels with their extracted parasitics: full load
60.06 mW, orbit-only 51.36 mW, idle 8.45 mW (R13a 61.36, 52.75 and
9.59 mW). Sign-off's own power figure is 56.58 mW at the workload. The
grid margin scales sign-off's drops at the top (VDD 1.033 %, VSS
0.967 %) and in the partition (0.067 %, 0.062 %) to 1.25 times the full
load and sums them.

Flat timing on both routed netlists reads the top's own adc_clk
registers from 3.355 to 5.002 ns at slow and the partitions' from 3.131
to 3.876 ns, 1.871 ns in all. Its setup misses are ``u_gain_loop``'s
``num_re[48]`` and ``num_im[48]`` and ``u_magnitude``'s ``mag[20]`` and
``mag[23]``, its hold misses at fast lie on paths from the partitions
into ``g_port[1]`` and ``g_port[2].u_port_regs`` (``res_q_q[2]`` -0.10 ns,
``word_i_q[10]`` -0.04 ns), which sign-off passes on the partition's
views.

On R14c's routed top before its ECO, the top's adc_clk registers
arrive from 3.64 to 5.48 ns (6,077 registers, slow, extraction of
``eco_before``), those behind ``u_position_gate`` alone from 3.72 to
5.48 ns. Each group behind one delay buffer spans little (under
0.05 ns for most), and the groups' means lie between 3.70 and 4.96 ns.
