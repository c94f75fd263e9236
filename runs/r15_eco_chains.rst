.. ======================================================================
.. r15_eco_chains.rst       R15, rebuffer chains at global route and in the ECO
.. ======================================================================

==============================================
R15: rebuffer chains, and R14c's top signed off
==============================================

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
