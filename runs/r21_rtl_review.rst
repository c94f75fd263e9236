.. ======================================================================
.. r21_rtl_review.rst       R21, the top after the RTL review's fixes
.. ======================================================================

===========================================================
R21: the top rebuilt after the RTL review's five fixes
===========================================================

1. What changed
===============

Five faults of the top's RTL were fixed, each with the bench run or
check that failed before and passes after (design review, sections 5
and 6): the root gates of a starting mode open from its boundary
(``mode_ctrl``), bus ``ACC`` reads wait while the gain loop takes its
sums (``gain_loop``, ``apb_bridge``), the request fields are loaded only
at the edge that raises the request (``apb_regs``), the deswitch index
is unsigned (``deswitch``), and a reset of the ``adc_clk`` side crosses
as a synchronized ready level with a resync level back, in place of the
raw ``adc_rst_n`` flag (``apb_regs``, ``apb_bridge``). The partition's
RTL is unchanged.

Both levels were built in one build folder from these commits: the
partition from synthesis to its views, the top from synthesis to its
ECO. It is not a clean ``make signoff``: the top's global route and ECO
were run again after the two flow changes below, from the databases
before them, and the sign-offs and the project's checks were run by
hand with the commands of ``scripts/signoff_all.sh``.

2. Partition
============

``SIGNOFF PASS bpm_channel: 28 passed`` (run with ``--record``, so the
record check is not applicable). Setup +0.138 ns, hold +0.049 ns, cell
area 441,449 um2, IR drop 0.067 %, port skew 0.460 ns, lines 99.704 %,
branches 98.624 %, mutants 30 of 30 and 18 of 20: the figures of R19,
since the partition's sources are the same. Scan (4 chains of 778
flops), gate and floorplan checks pass.

3. Top: global route
====================

Global routing after the tree stopped with GRT-0116::

   Metal3          478994        239183           49.93%             1 /  0 /  8
   Metal5          563970        217902           38.64%             2 /  0 / 18
   Total          1726889        601789           34.85%             3 /  0 / 26

All 26 tiles lie at x 2,837 to 2,909 um and y 180 to 468 um, among the
deswitch, the magnitude and the port registers of ``g_port[2]`` and
``g_port[3]``, one or two tracks over on the two horizontal layers.
Metal5 holds no pins at the top, so the top's routing layers keep 5 %
of it in hand instead of 15 % (``routing_layers_top.tcl``,
``METAL5_ADJUSTMENT``, commit ``7dc29fd``). From the same clock-tree
database, global routing then converged after 5 rounds with 0 overflow,
and its repair read -0.220 ns (setup margin 0.15 ns).

4. Top: ECO and sign-off
========================

.. table:: The top's ECO rounds, the flow's own extraction (ns)

   =================================  ============  ==========  =========================
   database                           setup, slow   hold, fast  pins over a limit
   =================================  ============  ==========  =========================
   routed, before the ECO             -0.915        -0.002      —
   after round 1                      -0.004        +0.039      19 slew, 2 capacitance
   after round 2 (R21a)               +0.046        +0.039      1 slew
   after round 3 (R21b)               +0.104        +0.039      0
   =================================  ============  ==========  =========================

R21a's sign-off failed ``electrical`` alone, on two pins::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst partition_antenna_1440/A 3.022 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output4854/X 600.5 fF (at most 600)

The slew is the 1.27 mm net from ``g_port[2]``'s ``elec_valid``
register to ``u_chan2/elec_valid``, where round 2 had put a ``buf_4`` at
its driver's pin. A third round, which the top now asks for
(``ECO_ROUNDS``, commit ``f23144f``), sized it to ``buf_16`` and left no
pin over a limit in the flow's extraction. The second pin is
``fa_data[21]``'s port buffer, a ``buf_2`` at x 3,466 um whose pin is at
x 1,540 um on the south edge (580.5 fF of wire). The flow's extraction
reads the same 600.5 fF, but the ECO's capacitance step, which lists
drivers with ``report_check_types -max_capacitance -violators``, does
not list it, even with the 10 fF of extra port load that the same commit
adds to that step. It stays as a pending row.

R21b, sign-off of the top after round 3: ``SIGNOFF FAIL fireworm_bpm
(not signed off): 29 passed; failed: electrical`` (run with
``--record``); with the two rows of ``signoff/pending`` the electrical
check reads ``OPEN``.

.. table:: The top, R19 (clean run of ``4d69fb3``) and R21b

   ==========================  ===============  ===============
   figure                      R19              R21b
   ==========================  ===============  ===============
   setup, slow (ns)            +0.036           +0.104
   hold, fast (ns)             +0.033           +0.032
   port skew, adc_clk (ns)     0.49981          0.460
   IR drop VSS / VDD (%)       0.982            1.000 / 0.967
   power, workload (mW)        56.88            56.56
   cell area (um2)             741,950          752,677
   wire length (um)            4,242,678        4,429,617
   lines / branches (%)        99.895 / 99.58   99.895 / 99.584
   mutants                     28/30, 16/20     28/30, 16/20
   drc, lvs                    pass             pass
   ==========================  ===============  ===============

The worst data path is inside ``u_gain_loop`` (``pick_i[1]`` to
``range_or[37]``, +0.104 ns, ``runs/r21b_worst_path.txt``). The layout
picture ``runs/img/fireworm_bpm_r21_route.png`` is
``flow/scripts/layout_image.py`` on the top's ``eco/6_final.gds``.

5. Project checks on R21b
=========================

.. table:: The project's own checks

   ===================  ======  ======================================================
   check                result  figures
   ===================  ======  ======================================================
   scan shift           pass    21 chains, the 10 listed flops outside them
   four-state           pass    29 control outputs known; 204 of 204 data words known
                                while valid; deswitch 32 of 32 words right
   gated flops          pass
   floorplan            pass
   flat timing          fail    setup +0.104 ns, hold +0.039 ns, skew across the
                                hierarchy 2.010 ns (at most 0.8)
   mode power           fail    idle 14.9 % (met), orbit-only 85.1 % (at most 75),
                                estimates at typical: 58.84, 50.05 and 8.65 mW
   ===================  ======  ======================================================

Not run on R21b: the strict antenna deck of ``signoff/pending`` (it was
run on R21a's GDS, whose report was not read to the end).
