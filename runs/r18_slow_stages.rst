.. ======================================================================
.. r18_slow_stages.rst      R18, slow stages in the ECO, the better round
.. ======================================================================

==================================================================
R18: slow stages buffered in the ECO; the top signed off
==================================================================

1. Where R16 and R17 stopped
============================

The top's last misses after two ECO rounds all ended behind one slow
driver on routed wire. The repairs judge a changed net by their own
estimate, and none of them reached these drivers:

.. table:: Last misses of R17a and R17b (sign-off, slow corner)

   ====  ==================================  ===========================  ==========
   run   endpoint                            slow driver                  slack (ns)
   ====  ==================================  ===========================  ==========
   R17a  ``u_magnitude/mag[11]``             ``o21ai_1``, 72 fF, 1.10 ns  -0.136
                                             slew, 0.91 ns delay
   R17a  ``g_port[3].u_port_regs`` resets    ``buf_1`` cells driving 193  -0.016
         (recovery, 8 endpoints)             and 220 fF, 1.21 and 1.38
                                             ns slew
   R17b  ``u_cfg_regs/reg_rdata[12]``        ``nand4_1``, 112 fF, 2.06    -0.151
                                             ns slew, 2.20 ns delay
   R17b  ``wire7751/A``,                     partition output            slew 2.70
         ``partition_antenna_1633/A``        ``u_chan3/acc_q[19]``,      against
                                             0.43 pF                     2.51 ns
   ====  ==================================  ===========================  ==========

The ``nand4_1`` and ``o21ai_1`` have no larger size in the kit, and the
partition output is driven inside the partition. On R17b's top the net
``part_acc_q[19]`` runs 780 um from the pin at (3,354, 467) um to its
only loads, the ``buf_8`` repeater ``wire7751`` and an antenna diode at
(2,570, 421) and (2,546, 418) um (0.23 pF of wire). The ECO's
extraction before its first round already read these pins at 2.67 ns,
and two rounds of ``repair_design`` left them.

2. The step
===========

``eco_extract.tcl`` now lists, after each extraction, the slow stages
(``<extraction>.stages``): each output above ``ECO_STAGE_SLEW`` at the
slow corner on the paths of the ``ECO_STAGE_ENDPOINTS`` (100) worst
endpoints below the setup margin (0.15 ns), and the driver of each net
over its slew limit. The next ``eco.tcl`` round takes them before it
reads the parasitics (``insert_buffer`` refuses read parasitics): a
``buf`` or ``inv`` takes the cell of four times its drive, and any other
driver gets a ``buf_4`` at its pin that drives the net's wire and every
load. ``ECO_STAGE_SLEW`` is 0.5 ns at the top and 0 (off) in the
partition (commit ``5b559ef``).

Tried first outside the flow on R17b's repaired top (``eco/6_final``,
its ``eco_after`` extraction; one session, 4 threads): the list held 15
drivers, 1 sized and 14 buffered, among them ``u_chan3/acc_q[19]``;
with those nets estimated and the rest read from the SPEF, setup read
+0.051 ns, hold +0.044 ns and no slew miss, against -0.151 ns before.

3. R18a and R18b
================

Both runs take a copy of a routed top and run the flow's ECO (7
threads, cores 0 to 6 and 8 to 14 side by side): R18a R17a's
(``ef6b4e2``, no cascaded-gate balance), R18b R17b's (the tree with
``CTS_GATE_BALANCE`` 0.05 from R17a's placement, ``b89d302``). The
partition is R17a's, signed off in that run.

.. table:: ECO figures, the ECO's own extraction (slow setup, fast hold, ns)

   ===========================  ================  ================
   step                         R18a              R18b
   ===========================  ================  ================
   before (``eco_before``)      -0.444 / -0.030   -0.741 / -0.031
   slow stages listed           79                101
   sized / buffered             4 / 75            6 / 95
   first round, routed          +0.069 / +0.050   +0.147 / +0.013
   pins over a limit after it   1 capacitance     2 capacitance
   second round, routed         -0.187 / +0.050   +0.036 / +0.051
   result                       first round       second round
   ECO and GDS time             56 min            71 min
   ===========================  ================  ================

R18a's second round lost 0.256 ns: its fanout repair split the reset
net to ``g_port[3]`` with a new ``buf_1`` (``fanout13244``), whose routed
wire came to 216 fF (1.36 ns slew, 1.11 ns delay), and the recovery
paths to ``g_port[3].u_port_regs`` read -0.150 ns; the estimate of the
new net had read them above the 0.15 ns margin. The flow now keeps the
better of the two rounds by their own extractions (``eco_pick.py``,
commit ``db5c3fe``; ``flow/backend.rst``, section 5): a round with no
negative worst slack and no pin over a limit beats one with either, and
otherwise the higher of the four worst slacks decides, the second round
on a tie. R18a was run again under that rule from its routed top: its
first round repeated to the last digit (+0.069 / +0.050 ns), the rule
kept it, and the partition's two rounds of R17a (+0.087 and +0.138 ns
setup, +0.050 ns hold in both) give the second, as before. R18b's choice
under the rule is its second round, the one that it ran with.

4. Sign-off of R18b
===================

``signoff run signoff/fireworm_bpm.toml -j 7`` on R18b (commit
``eb7e432``, the gate balance on at the top) gave 29 passed, with
``slack`` failing only on its pending row (``nothing fails under the
pending row fireworm_bpm:slack: remove the row``) and ``record`` on the
count of excepted endpoints (380 against 368 recorded). With the row
removed (``b378e16``), ``signoff run ... --record`` gave::

   SIGNOFF PASS fireworm_bpm: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Sign-off figures of the top (R17a against R18b)

   ==========================  ===============  ===============
   figure                      R17a             R18b
   ==========================  ===============  ===============
   setup, slow (ns)            -0.136           +0.036
   hold, fast (ns)             +0.024           +0.033
   hold, slow (ns)             +0.093           +0.072
   clock-pin slew (ps)         117.6            118.3
   port skew (ns)              0.640            0.640
   IR drop (%)                 0.982            0.978
   power (mW)                  56.88            56.88
   cell area (um2)             738,368          741,950
   wire length (um)            4,232,504        4,242,678
   drc                         0                0
   ==========================  ===============  ===============

The worst setup path is now inside ``u_gain_loop`` (``g_mult[1].u_mult/low[0]``
to ``den[47]``, +0.036 ns, ``runs/r18b_worst_path.txt``). The layout
picture ``runs/img/fireworm_bpm_r18_route.png`` is
``flow/scripts/layout_image.py`` on the top's ``eco/6_final.gds``. The project's
checks on R18b's routed netlist: scan (21 chains shift and unload after
reset), gated flops (94.4 % at the top, no violation), floorplan
(utilization 48.6 %, ``flow_check`` PASS) and the four-state check pass.

Flat timing (``scripts/flat_timing.sh --strict``) first read setup
-0.295 ns on ``u_gain_loop/den[47]`` and its neighbours, which sign-off
reads at +0.036 ns on the same netlist, hold -0.108 ns and skew across
the hierarchy 2.186 ns. The difference came from the libraries: the
check read the kit's ``libs.ref`` copies of the standard cells and the
SRAM, revision 0.1.4 of the cells, while the flow and sign-off read the
flow's (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), revision 0.1.3. The two
slow cell libraries have the same delay tables (no ``values`` line
differs); they differ in 199 ``fall_capacitance_range`` and 195
``rise_capacitance_range`` lines, 69 pin capacitances, and in the
writing of footprints, SDF conditions, flop functions and leakage
values. The wider capacitance ranges of 0.1.4 load a setup path
more and a hold path less. With the check reading the flow's libraries (commit of this
record), R18b reads:

.. table:: Flat timing of R18b, top and partition each on their corner-scaled parasitics

   ==========================  ==============  ==============
   figure                      kit libraries   flow libraries
   ==========================  ==============  ==============
   setup WNS (ns)              -0.295          +0.036
   setup TNS (ns)              -2.551          0.000
   hold WNS (ns)               -0.108          -0.055
   hold TNS (ns)               -2.593          -0.223
   skew across the hierarchy   2.186           2.117
   ==========================  ==============  ==============

The flat setup now equals sign-off's to the picosecond. The worst of
the five hold misses, ``u_chan0/u_port/word_i[6]`` to
``g_port[0].u_port_regs/word_i_q[6]`` at -0.06 ns, ran through the ECO's
``buf_4`` at the partition output with 0.00 ns of wire to the register,
where the top's own timing with the partition's fast view reads 0.245 ns
(+0.273 ns slack). The check read it as annotated: OpenSTA listed the
buffer among 239 partially unannotated drivers, which the check's count
left out. The flow's Verilog leaves the antenna diodes out while its
SPEF keeps them as pins of their nets, and where the router's wire
passes through a diode's pin the RC network breaks. ``flat_timing.py``
now turns those pins (2,393 at the top, 81 in the partition) into
internal nodes of their nets, and the check counts partially annotated
drivers too. Read so:

.. table:: Flat timing of R18b with the diode pins kept in the networks

   ==========================  ==============
   figure                      value
   ==========================  ==============
   setup WNS (ns)              +0.036
   hold WNS / TNS (ns)         -0.013 / -0.099
   partially annotated         0 drivers
   skew across the hierarchy   2.117
   ==========================  ==============

The hold misses left, -0.013 ns and less, lie at ``adc_pin[3][4]`` and
``[8]``, the top's input registers of ADC channel 3, and at
``g_port[2].u_port_regs/acc_q_q[12]`` and ``acc_q_q[4]``; sign-off,
which times the partitions by their per-corner views, reads +0.033 ns as
the worst hold. Earlier flat figures in the runs table (R15b to R17a)
were read with the kit's libraries and the broken networks. The 1,204
fully unannotated drivers are 1,121 clock-tree dummy loads, the two
unread inputs ``apb_paddr[0]`` and ``[1]``, and 81 port buffers of the
partitions and the top; why those 81 have no parasitics was not looked
into.

R18a, signed off in the same way (commit ``db5c3fe``, its pending row
still in place), gives setup +0.069 ns and hold +0.025 ns, drc, lvs and
routing clean, but fails ``electrical`` on one pin:
``g_port[1].u_port_regs/word_q_q[4]`` drives 328 fF against its 300 fF
limit, the capacitance miss that its kept first round carried (the
ECO's extraction read one pin over). R18b is the top that passes.

Mode powers of R18b (``scripts/power/mode_power.sh --strict``, routed
netlists with their extracted parasitics, typical corner, estimates),
with the kit's libraries as the script read them until now and with the
flow's:

.. table:: Mode powers of R18b (mW, estimates)

   ==================  ==============  ==============
   mode                kit libraries   flow libraries
   ==================  ==============  ==============
   full load           60.36           59.21
   orbit-only          51.88 (86.0 %)  50.80 (85.8 %)
   idle                8.48 (14.2 %)   8.41 (14.4 %)
   ==================  ==============  ==============

Sign-off's own power figure for the same top is 56.88 mW.

The strict copy of the kit's antenna deck (a diode counts only where it
joins the gate's own net below the metal being checked; 35 min on one
core) on R18b's top GDS marks 15 gates, 11 of them over the ratio of 220
that may stand (R16a: 9 and 4, worst 552.7). Nine of the eleven lie in
the strip's top rows between x 1,677 and 2,107 um, under ``u_chan1`` and
``u_chan2``, beside the hold delay cells and repeaters of ``g_port[1]``
and ``g_port[2].u_port_regs``: cumulative ratios 2,008.4 and 2,003.1 at
(1,759.8, 454.4) and (1,925.9, 454.4) um and 1,109.9 and 1,107.6 on
Metal2, 1,857.9, 1,659.7 and 616.4 on Metal4, 302.1 and 253.7 on Metal3.
The other two read 240.0 and 226.1 on Metal4. The same deck on R17b's
routed top before the ECO (``base/6_final.gds``) gives the same 15 gates
and 11 over 220 with the same ratios, and on R17a's final GDS 10 gates
and 4 over 220 with R16a's ratios (552.7, 495.4, 442.6 and 240.8), so
the marks came with R17b's tree and routing under the cascaded-gate
balance, not with the ECO. Sign-off's antenna check passes, since the
partition's LEF has no ``ANTENNAGATEAREA``. The gates were grouped from
the deck's markers by hand (shapes within 0.6 um across and 2.5 um
along), so the count of gates is a reading, not a check.

5. How R18b was assembled
=========================

R18b was not built by one ``make signoff``. Its stages come from three
runs on copies, each of committed scripts: R17a's clean ``make signoff``
of ``ef6b4e2`` through the top's placement and the partition; R17b's
tree, global and detailed routing of the top with ``CTS_GATE_BALANCE``
0.05 (the scripts of ``b89d302``, which set it to 0 by default); and the
ECO of ``5b559ef``. Commit ``eb7e432`` sets the balance at the top and
holds the ECO of ``db5c3fe``, so ``make signoff`` of it runs the same
scripts and settings at every stage; the flow repeated exactly at its
fixed thread counts in R17a and in R18a's second run, but a clean
``make signoff`` of the commit has not been run.
