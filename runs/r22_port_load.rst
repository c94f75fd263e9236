.. ======================================================================
.. r22_port_load.rst        R22, the top's ECO with limits read from the worst-pin list
.. ======================================================================

=====================================================================
R22: the top's ECO reads limit misses from the worst-pin list
=====================================================================

1. What changed
===============

R21b's top failed sign-off on one pin: ``output4854/X``, the ``buf_2``
port buffer of ``fa_data[21]``, at 600.5 fF against its 600 fF limit
(580.5 fF of wire and the 20 fF port load of the SDC). On R21b's routed
top, with the ECO's own parasitics read (``eco_after.slow.spef``),
probe sessions of OpenROAD gave:

- ``report_check_types -max_capacitance -max_count 25`` listed
  ``output4854/X 0.6000 0.6005 -0.0005 (VIOLATED)`` first, and
  ``output4875/X`` second at 0.2993 pF against 0.3000 pF;
- ``report_check_types -max_capacitance -violators`` printed nothing,
  and ``sta::max_capacitance_violation_count`` returned 0, before and
  after ``set_load -wire_load 0.010`` on the outputs.

The ECO's capacitance step parsed the ``-violators`` form, so it never
saw the pin. Commit ``72f3f9a`` adds ``flow/scripts/eco_limits.tcl``,
which reads the worst-pin list (up to 2,000 pins) and stops on an
unparsed line or on a report without pins; in the probe session it
refused three bad inputs (a stray line, an empty report, a report of
the other kind). The ECO's capacitance step, its path-sizing step's
limit counts, and the extraction's limit counts and slew list now use
it. A driver of an output port's net is sized up once its capacitance
slack is below ``ECO_PORT_LOAD_MARGIN`` (10 fF at the top), in place of
the extra wire load at the ports, which had no effect once the delays
had been found.

A first attempt put the report inside a procedure with its arguments
in the body of ``with_output_to_variable``. That command runs its body
in a scope of its own, so the report failed inside it and the variable
stayed empty; the new check's "lists no pin" stop caught it in the probe.
The command now goes in with its words substituted.

2. Partition
============

The partition's ECO ran again, since its inputs' hash changed
(``eco_limits.tcl``). Both its rounds sized no driver for capacitance,
and its ``6_1_fill.odb`` and its four views (LEF, slow, typical and fast
Liberty) came out byte for byte equal to R21's. Its GDS was written again
(the file differs from R21's), so its sign-off was run again on it:
``SIGNOFF PASS bpm_channel: 29 passed``, with the record check passing
against R21's figures (setup +0.138 ns, hold +0.049 ns, cell area
441,449 um2).

A clean ``make signoff`` of ``72f3f9a`` was started in a fresh clone
beside it. Its partition came out with the same ``6_1_fill.odb`` as this
build folder and gave ``SIGNOFF PASS bpm_channel: 28 passed`` with the
record check passing 28 of 28. It was stopped during the top's detailed
route to give the cores to this run's sign-offs, so it is not a
complete clean run.

3. Top: ECO
===========

The ECO ran its three rounds from R21's routed top (``base/6_final``,
unchanged). The limit counts are now those of the worst-pin list.

.. table:: The top's ECO rounds, the flow's own extraction (ns)

   =================================  ============  ==========  =========================
   database                           setup, slow   hold, fast  pins over a limit
   =================================  ============  ==========  =========================
   routed, before the ECO             -0.915        -0.002      114 slew, 95 capacitance
   after round 1                      -0.004        +0.039      19 slew, 3 capacitance
   after round 2                      +0.039 (a)    +0.039      1 slew
   after round 3 (R22)                +0.078        +0.036      0
   =================================  ============  ==========  =========================

(a) ``eco_pick.py``'s worst slack of both checks.

Round 1 sized six port buffers for capacitance (``output4910`` at
637.7 fF, ``output4925`` 628.3, ``output4851`` 618.1 and ``output4916``
591.5 fF, ``buf_2`` to ``buf_4``; ``output4901`` and ``output4852``,
``buf_1`` to ``buf_2``). Round 2 sized ``output4854`` (600.7 fF, ``buf_2``
to ``buf_4``) and ``output4875`` (299.4 fF against 300 fF, ``buf_1`` to
``buf_2``). Round 3 sized none and left no pin over a limit.

4. Top: sign-off
================

``signoff run signoff/fireworm_bpm.toml -j 14 --record``, after the
partition's run below: ``SIGNOFF PASS fireworm_bpm: 30 passed; not
applicable: frozen, rebuilt, faults, record``.

.. table:: The top, R21b and R22

   ==========================  ===============  ===============
   figure                      R21b             R22
   ==========================  ===============  ===============
   verdict                     FAIL (1 pin)     PASS, 30 passed
   setup, slow (ns)            +0.104           +0.078
   hold, fast (ns)             +0.032           +0.029
   port skew, adc_clk (ns)     0.460            0.460
   IR drop VSS / VDD (%)       1.000 / 0.967    1.000 / 0.967
   power, workload (mW)        56.56            56.56
   cell area (um2)             752,677          752,689
   wire length (um)            4,429,617        4,429,700
   lines / branches (%)        99.895 / 99.584  99.895 / 99.584
   mutants                     28/30, 16/20     28/30, 16/20
   drc, lvs                    pass             pass
   ==========================  ===============  ===============

The worst data path is still inside ``u_gain_loop`` (``pick_i[1]`` to
``range_or[37]``, +0.078 ns, ``runs/r22_worst_path.txt``). The layout
picture ``runs/img/fireworm_bpm_r22_route.png`` is
``flow/scripts/layout_image.py`` on the top's ``eco/6_final.gds``.

Before that, the first sign-off of the top on this layout read ``SIGNOFF FAIL
fireworm_bpm: 26 passed; failed: drc, lvs, electrical, levels``:

- ``electrical`` failed only because the two pending rows of the
  capacitance item had nothing left under them; they are removed;
- ``levels``: the partition's GDS had been written again and no run of
  its own had judged it yet;
- ``lvs`` failed on the same cause (``nothing shows that this macro is
  clean``);
- ``drc`` then read inside the partition and failed
  ``metal1_pin_Offgrid`` on 8,192 shapes of the SRAM's own cells
  (``RM_IHPSG13_1P_BLDRV``) in the mirrored partitions. With the
  partition judged by its own run, the check stands as before.

5. Project checks on R22
========================

.. table:: The project's own checks

   ===================  ======  ======================================================
   check                result  figures
   ===================  ======  ======================================================
   scan shift           pass    21 chains, the 10 listed flops outside them
   four-state           pass    29 control outputs known; 204 of 204 data words known
                                while valid; deswitch 32 of 32 words right
   gated flops          pass
   floorplan            pass
   flat timing          fail    setup +0.078 ns, hold +0.036 ns, skew across the
                                hierarchy 2.011 ns (at most 0.8)
   mode power           fail    idle 14.9 % (met), orbit-only 85.1 % (at most 75),
                                estimates at typical: 58.84, 50.05 and 8.65 mW
   ===================  ======  ======================================================

The kit's antenna deck made strict (``signoff help closing``) ran to its
end on R22's GDS. Its report marks 26 gate polygons of 10 gates. Read by
the largest cumulative ratio that the report gives for each polygon (a
script reading the report's ``sum_*`` values, not the deck's own
verdict), five gates stand over the 220 that may stand: 1,108.0 at
(1,788.1, 454.2) um, 561.9 at (3,347.7, 454.5) um, 557.9 at (2,146.3,
454.5) um, 488.9 at (1,898.6, 448.5) um and 479.8 at (1,928.3,
431.5) um, all in the strip's top rows. Five more read 200.9 to
207.0. R18b's GDS had 15 gates marked, 11 of them over 220. The row
``strict_antenna_top`` stays.

6. Grid margin and the partition's gate check on R22
=====================================================

Both run after the record above, on the same build folder, and read
only R22's results:

- ``scripts/power/grid_margin.py`` on the two sign-off reports and the
  mode power figures: the top's drop scaled by 1.300 (56.56 mW at
  sign-off, 58.84 mW full load) and the partition's by 1.309 (10.27 and
  10.75 mW), each then by 1.25, and summed: 1.345 % on VDD and 1.382 %
  on VSS against 2 %, a margin of 0.618 %. The scaling is linear in a
  typical-corner power, so these are estimates.
- ``scripts/dft/gate_check.sh bpm_channel`` on the partition's
  ``eco/6_final.odb``: 3,112 flops, 3,095 behind a clock gate (99.5 %),
  59 clock gates with the test enable on ``test_mode``, no fault. With
  the top's 5,872 of 6,177 (95.1 %) this gives 98.0 % of 18,625 flops,
  the figure of the mode power run.
