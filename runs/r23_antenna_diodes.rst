.. ======================================================================
.. r23_antenna_diodes.rst   R23, antenna diodes on every net across a hardened edge
.. ======================================================================

=====================================================================
R23: antenna diodes on every net across a hardened edge
=====================================================================

1. What changed
===============

The top put a diode beside each partition input pin and beside each gate
that a partition output drove, once, before global routing. Measured on
the GDS with the metal and gates inside the macros, two nets of
``1ada835``'s top stood above the technology's ratio of 200: the gate
behind ``u_chan0/cfg_nco_phase[30]`` (net ``part_cfg_nco_phase[126]``),
271 on Metal3, and ``wire13632/A`` on ``part_acc_q[26]``, 266 on Metal4,
a buffer that a repair put on the net after the diodes were placed.
SRAM inputs had no diode.

- ``380f596``: ``flow/scripts/antenna_diodes.tcl`` finds, at both
  levels, each input pin of a partition or an SRAM and each
  standard-cell input on a net that reaches a port of the level or a
  macro pin (tie-driven nets left out), and puts a diode beside each one
  that has none. Each diode carries the name of the pin it serves. It
  runs before global routing at both levels (the partition newly) and in
  every ECO round before legalization.
- ``00bff1c``: a diode also at each output pin of a partition (below).
- ``scripts/antenna/strict_antenna.sh`` runs the kit's antenna deck made
  strict, written at run time outside the repository, and reads each
  marked gate by its largest cumulative ratio against 220;
  ``strict_antenna_test.sh`` (CI) shows it failing on two generated bad
  layouts (a bare gate, a gate whose diode only Metal3 joins), passing on
  a good one and refusing a report without antenna categories.
  ``strict_locate.tcl`` maps marks to cells and nets. ``make signoff``
  now runs the deck on the top's GDS.

2. R23a: clean build of 380f596
===============================

``make signoff`` of ``380f596`` in a fresh build folder, started at
19:01 UTC. The partition's synthesis and placement had been run just
before from the same stage inputs (the commit changed none of them). The
partition's flow took 2,131 s.

Partition. Before global routing 589 diodes went in; after
legalization 204 stood within 5 um of their pin and all within 43.3 um.
The ECO's first round added 55 for gates that the repair after global
routing had put on such nets. Its result: 644 diodes at edge sites and
32 of antenna repair. ``signoff run signoff/bpm_channel.toml -j 7``:
``SIGNOFF PASS bpm_channel: 29 passed`` (record check passing).

.. table:: The partition, R22 and R23a (sign-off)

   ==========================  ===============  ===============
   figure                      R22              R23a
   ==========================  ===============  ===============
   setup, slow (ns)            +0.138           +0.163
   hold, fast (ns)             +0.049           +0.051
   IR drop (%)                 0.067            0.068
   utilization (%)             53.2             53.4
   clock latency, skew (ns)    2.24, 0.71       2.26, 0.73
   power, workload (mW)        10.27            10.26
   logic cells                 20,796           20,796
   ==========================  ===============  ===============

The strict deck on the partition's ``eco/6_final.gds`` alone (1 thread,
417 s) marks no gate.

Top. Before global routing 3,636 diodes went in. The strict deck on the
routed top before the ECO (``base/6_final.gds``, 7 threads, 1,339 s)
marks 14 gate polygons of 6 gates, 4 of them above 220, all on Metal2:
532.9 at
``g_port[3].u_port_regs/_184_`` (net ``part_cap_data[38]``), 488.9 at
``g_port[2].u_port_regs/_144_`` (``part_cap_data[82]``), 288.7 at
``g_port[2].u_port_regs/acc_q_q[20]`` (``part_acc_q[60]``) and 244.3 at
``g_port[1].u_port_regs/_190_`` (``part_cap_data[164]``), and two at
200.2 and 200.5 on Metal3 (``strict_locate.tcl``). Each of the four nets
held the gate, its own diode 2 to 4 um away, and the partition's output
pin. Since the strict deck counts a diode from the metal that joins it,
the router had joined each of those diodes above Metal2. Behind each pin lies the
partition's Metal2 run from its port buffer, joined to the buffer's
diffusion only through Metal3. R23a was stopped in its ECO.

3. R23b: the top of 00bff1c
===========================

``00bff1c`` puts a diode at each output pin of a partition as well, where
the router joins it to the pin's own Metal2. The partition's sites are
unchanged by it, so the top was run from global routing
(``make -C flow top-all``) on R23a's partition and the top's clock tree.
The partition of ``00bff1c`` was rebuilt beside it in a fresh build
folder: its ``5_2_route.odb`` and ``6_final.odb`` came out byte for byte
equal to R23a's (the ECO was not repeated there).

Before global routing 4,720 diodes went in; after legalization 3,215
stood within 5 um of their pin and 45 more than 40 um away (at most
49.7 um). The ECO rounds added 204, 8 and 7.

The strict deck on the routed top before the ECO (``base/6_final.gds``,
1,151 s) marks 12 gate polygons of 6 gates, none above 220: 200.3 to 201.0 on Metal3 and
Metal4, all on nets inside the top (``u_fa_decim/_2866_``,
``u_gain_loop/g_mult[0].u_mult/_449_``, ``u_magnitude/mag[21]``,
``u_apb_bridge/fanout5407``, ``u_apb_bridge/reg_wdata[14]``,
``g_port[3].u_port_regs/acc_i_q[31]``), which check_antennas passes.

.. table:: The top's ECO rounds, the flow's own extraction (ns)

   =================================  ============  ===============  =====================
   database                           setup, slow   hold, slow/fast  pins over a limit
   =================================  ============  ===============  =====================
   routed, before the ECO             -1.018        -0.121 / -0.039  135 slew, 102 cap.
   after round 1 (the result)         -0.248        +0.106 / +0.020  51 slew, 7 cap.
   after round 2                      (a)           (a)              1 slew
   after round 3                      -0.022        -0.327 / -0.091  1 slew
   =================================  ============  ===============  =====================

(a) ``eco_pick.py`` gives only the worst slack of both checks, -0.326 ns.

R22's ECO took its routed top from -0.915 ns to +0.078 ns. Here round 1
left -0.248 ns on ``u_gain_loop/pick_q[39]`` to
``g_entry[15].entry_q[8]``, through ``u_gain_loop/_09700_`` (an
``a221oi_1`` driving 127 fF at 2.49 ns of slew) and ``_09706_`` (74 fF,
1.13 ns), and nets such as ``part_cfg_blank_gain[25]`` (a port register
of ``u_chan2`` standing 850 um east of its pin, 0.88 pF, 5.6 ns of slew
at slow). Rounds 2 and 3 buffered those stages and cleared the limits
but left a hold miss of -0.327 ns at slow, which was not traced; by
``eco_pick.py`` round 1 stands. No further round was run.

4. R23b: sign-off and project checks
=====================================

``signoff run signoff/fireworm_bpm.toml -j 7`` on R23b: ``SIGNOFF FAIL
fireworm_bpm`` on ``electrical``, ``slack``, ``clocks`` and ``record``;
the other checks pass, drc, lvs, antenna, ir, gatesim, mutants and
levels among them (``levels`` against R23a's partition run).

.. table:: The top, R22 and R23b (sign-off)

   ==========================  ===============  =================================
   figure                      R22              R23b
   ==========================  ===============  =================================
   verdict                     PASS, 30 passed  FAIL: electrical, slack, clocks,
                                                record
   setup, slow (ns)            +0.078           -0.248 (5 endpoints, -0.476 total)
   hold, fast (ns)             +0.029           -0.0036 (1 endpoint)
   port skew, adc_clk (ns)     0.460            0.772 (2 of 147 over 0.5)
   slew / capacitance, slow    0 / 0 pins over  51 / 7 pins over
   IR drop (%)                 1.000            0.976
   power, workload (mW)        56.56            56.46
   cell area (um2)             752,689          765,898
   wire length (um)            4,429,700        4,559,690
   lines / branches (%)        99.895 / 99.584  99.895 / 99.584
   mutants                     28/30, 16/20     28/30, 16/20
   drc, lvs, antenna           pass             pass
   ==========================  ===============  =================================

The worst slew pins are diodes at the far end of long nets:
``edge_antenna_1289`` stands at ``u_chan2``'s pin of
``part_cfg_blank_gain[25]``, whose driver, the port register
``g_port[2].u_port_regs/cfg_blank_gain[7]``, stands 850 um east of the
pin and drives 892.7 fF. The misses are in ``signoff/pending``. The
record check failed on setup slack, wire length and excepted endpoints
(366 to 368); ``signoff run --only slack,routing,exceptions --record``
wrote R23b's figures of those checks to ``runs/signoff.csv``.

.. table:: The project's own checks on R23b (run by hand with the commands of ``scripts/signoff_all.sh``)

   ===================  ======  ======================================================
   check                result  figures
   ===================  ======  ======================================================
   scan shift           pass    21 chains, the 10 listed flops outside them
   four-state           pass    29 control outputs known; 204 of 204 data words known
                                while valid; deswitch 32 of 32 words right
   gated flops          pass
   floorplan            pass
   flat timing          fail    setup -0.248 ns, hold +0.020 ns, skew across the
                                hierarchy 2.290 ns (at most 0.8)
   mode power           fail    idle 14.9 % (met), orbit-only 85.1 % (at most 75),
                                estimates at typical: 58.72, 49.96 and 8.61 mW;
                                98.0 % of 18,625 flops behind a gate
   ===================  ======  ======================================================

The partition's own checks (scan shift, gated flops, floorplan) passed in
R23a's ``make signoff``.

5. Strict antenna deck on the final GDS
========================================

``scripts/antenna/strict_antenna.sh`` on the top's ``eco/6_final.gds``
(7 threads, 1,395 s): 10 gate polygons of 5 gates marked, none above
220: 201.0 and 200.9 on Metal3 and 200.3 on Metal4, at the gates
``u_fa_decim/_2866_``, ``u_gain_loop/g_mult[0].u_mult/_449_``,
``u_magnitude/mag[21]``, ``u_apb_bridge/reg_wdata[14]`` and
``g_port[3].u_port_regs/acc_i_q[31]`` (located on the routed top before
the ECO, where the same five stood at the same places), all on nets
inside the top. The two nets of the report against ``1ada835``
(``part_cfg_nco_phase[126]`` and ``part_acc_q[26]``) carry no mark.

The final database holds 4,924 diodes at edge sites and 177 of antenna
repair; 2,929 of the 4,680 sites have their diode within 5 um, 230 more
than 40 um away (at most 79.2 um), where legalization found no nearer
free site.

6. Not done
===========

- The hold miss that the ECO's second and third rounds left at slow
  (-0.327 ns) was not traced, and no further ECO round was run.
- ``scripts/power/grid_margin.py`` and ``scripts/views/views.sh`` were
  not run on R23.
- The partition of ``00bff1c`` was rebuilt only through its routed and
  final databases; its ECO and sign-off stand on R23a's equal database.
