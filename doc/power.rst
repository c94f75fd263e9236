.. ======================================================================
.. power.rst                mode power, clock trees and grid margin
.. ======================================================================

==================
fireworm-bpm power
==================

1. Design
=========

fireworm-bpm runs at 117.7 MHz (8.50 ns) in three power modes, full load,
orbit-only and idle, which the specification defines together with the
root gates that stop each function (*fireworm-bpm specification*,
section 5). Each partition has four root gates at its clock pin
(``front``, ``turn``, ``capture``, ``history``) and the top has four
(``position``, ``gain``, ``poshist``, ``sample_pin``). Below the roots the
RTL gates each turn-rate register group through ``clk_gate``. The ten
SRAMs see ``A_MEN`` only in a cycle that reads or writes.

The figures below are estimates at the typical corner, because only the
typical Liberty views of the standard cells and the SRAM are used. They
come from the routed databases of R08 (partition ``6_final`` of the R08
partition pass, top ``6_final`` of R08 pass 2) unless a table says
otherwise, and will be replaced when the final databases are measured
with the commands of section 2.4.

2. Method
=========

2.1 Activity
------------

``scripts/power/power_bench.sv`` wraps the top-level testbench and runs
its ``+test=workload``, ``+test=orbit`` and ``+test=idle`` sequences on
the routed netlists of both levels, linked with the partition netlist in
all four instances, in Verilator without cell delays. Each run writes
SAIF over a window that opens 2,200 cycles after the ``MODE`` write has
reached the pins, once the mode has taken effect and the FIR has refilled.
The window lasts 7,000 cycles in full load. In orbit-only and idle it
ends at the testbench's next APB transfer (2,023 cycles), because a
readout opens gates that these modes keep closed. ``saif_window.py``
restricts the SAIF to the window, and the report checks that every leaf
instance of the SAIF has annotated pins in the netlist.

The SRAM access energy depends on ``A_MEN``, ``A_WEN`` and ``A_REN``
together at the clock edge. OpenSTA takes the three pins as independent
and misses most accesses, so ``sram_access_count.sv`` counts the edges of
each state during the window, and each count is multiplied by the
Liberty energy of that state (68.9 pJ a read, 80.0 pJ a write, none
without ``A_MEN``). The SRAM clock pins are then given no activity in
OpenSTA.

Glitches are not counted, since the activity has no cell delays.

2.2 Netlists and parasitics
---------------------------

The netlists are each level's ``6_final.v``, and the parasitics each
level's ``6_final.spef`` as the flow extracted them. OpenSTA keeps one RC
network per net, found from the driver's own net, so a net that crosses a
partition pin would lose the segment on the far side. Each partition port
net is therefore joined to the top net it continues
(``scripts/flat_timing.py``), the top's SPEF is read, and the rest of the
partition SPEF is read below each instance (``read_spef -path u_chanN``).
Of the 2,124 port net segments, 2,085 are joined. The other 39 are
outputs of ``u_chan1`` to ``u_chan3`` that the top leaves open
(``cap_ptr``, ``cap_state``, ``word_pos``). Clocks are propagated, so the
clock tree's slews are computed from its own wires.

OpenSTA reports 986 drivers without parasitics and 251 with parasitics in
part. Among the former are the clock tree's dummy loads, which have no
output net. The rest were not examined, and their nets count with pin
capacitance alone.

2.3 Corner and libraries
------------------------

Power is computed at 1.20 V and 25 C with the kit's
``sg13g2_stdcell_typ_1p20V_25C`` (revision 0.1.4) and
``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C``. The SPEF is not scaled
to the corner. Its total wire capacitance is 833.5 pF at the top and
253.7 pF in a partition, the same as sign-off's typical extraction.

2.4 Commands
------------

The commands below make every figure of this document. Each writes its
report and a list of ``FIGURE`` lines into its work folder.

.. table:: Commands

   ====================================================  ============================================================
   command                                               result
   ====================================================  ============================================================
   ``make power``                                        mode powers, breakdowns and clock gating in ``build/power``
                                                         (``report.txt``, ``figures.txt``, ``clock_trees.txt``)
   ``make power POWER_OPTIONS="--wire-load zero"``       the same with zero wire load
   ``make power POWER_OPTIONS="--activity DIR"``         the same from the activity recorded in ``DIR`` on the same
                                                         netlists, without simulating again
   ``make power-signoff``                                comparison with sign-off's power (``signoff_compare.txt``)
                                                         and the grid margin of section 7
   ====================================================  ============================================================

``mode_power.sh`` takes other netlists and SPEF files with
``--partition``, ``--top``, ``--partition-spef`` and ``--top-spef``, and a
work folder with ``--work``. ``signoff_compare.py`` and ``grid_margin.py``
take the sign-off folders of both levels with ``--top`` and
``--partition``. The figures of this document were made with
``--activity build/power_r08``, whose runs were simulated on the same two
netlists with the bench of R08.

3. Mode powers
==============

On the final databases of R13a (the top's ECO variant, with the position
history's gates split per SRAM, ``runs/r13_gate_split.rst``) and R12 (the
partition's) ``mode_power.sh --work build/power_r13`` gave the figures
below, with extracted parasitics.

.. table:: Mode powers on the R13a top and R12 partition (estimate, typical corner)

   ==========  ==========  ===============  ==========  ==========
   mode        total       standard cells   SRAM        SRAM share
   ==========  ==========  ===============  ==========  ==========
   full load   61.36 mW    60.45 mW         0.91 mW     1.48 %
   orbit-only  52.75 mW    52.74 mW         0.01 mW     0.02 %
   idle        9.60 mW     9.59 mW          0.01 mW     0.14 %
   ==========  ==========  ===============  ==========  ==========

Idle is 15.9 % of full load in standard cells (target 15 %) and
orbit-only 86.0 % (target 75 %), both missed; 97.8 % of 18,621 flops are
behind a clock gate. Sign-off's power check reads 57.87 mW on the
workload run. In idle the clock ahead of the root gates takes 6.86 mW:
3.18 mW in the top's free-running tree (930 cells), 1.47 mW in the 112
delay buffers that the tree builder put ahead of the top's root gates,
and 2.22 mW in the four partitions' trees ahead of their root gates. The
delay buffers alone are more than the 0.52 mW by which idle misses its
target; they are ``buf_8`` cells of about 0.11 ns each.

On the final databases of R12 (both ECO variants, rebuilt by ``make``,
``runs/r12_rebuild.rst``: both levels with ``buf_8`` clock trees)
``mode_power.sh --work build/power_r12`` gave the figures below, with
extracted parasitics.

.. table:: Mode powers on the R12 databases (estimate, typical corner)

   ==========  ==========  ===============  ==========  ==========
   mode        total       standard cells   SRAM        SRAM share
   ==========  ==========  ===============  ==========  ==========
   full load   61.23 mW    60.32 mW         0.91 mW     1.49 %
   orbit-only  52.51 mW    52.50 mW         0.01 mW     0.02 %
   idle        9.60 mW     9.59 mW          0.01 mW     0.14 %
   ==========  ==========  ===============  ==========  ==========

Idle is 15.9 % of full load in standard cells (target 15 %) and
orbit-only 85.8 % (target 75 %), both missed; 97.8 % of 18,621 flops are
behind a clock gate. In idle the top's own cells take 4.89 mW, 4.42 mW
of it clock ahead of the root gates, and the partition's own cells 2.25
mW, 2.08 mW of it clock. The R11 figures follow for comparison.

On the final databases of R11 (both ECO variants, ``runs/r11_clock_eco.rst``:
the partition with its ``buf_8`` clock tree, the top still with R10's
``buf_16`` tree) ``mode_power.sh --work build/power_r11`` gave the figures
below, with extracted parasitics.

.. table:: Mode powers on the R11 databases (estimate, typical corner)

   ==========  ==========  ===============  ==========  ==========
   mode        total       standard cells   SRAM        SRAM share
   ==========  ==========  ===============  ==========  ==========
   full load   65.73 mW    64.82 mW         0.91 mW     1.38 %
   orbit-only  56.16 mW    56.15 mW         0.01 mW     0.02 %
   idle        11.70 mW    11.68 mW         0.01 mW     0.11 %
   ==========  ==========  ===============  ==========  ==========

The partition's ``buf_8`` tree took 7.4 mW off full load (1.85 mW a
partition), 5.3 mW off orbit-only and 1.0 mW off idle, so both ratios
rose: idle is 18.0 % of full load in standard cells and orbit-only
85.4 %, both missed; 97.8 % of 18,621 flops are behind a clock gate. Of
the 11.70 mW in idle, 8.99 mW is clock: 2.22 mW ahead of the root gates
at the four partition pins (R10: 3.25 mW), 4.11 mW in the top's
free-running tree (3.92 mW), 2.38 mW in the top's 104 delay buffers
ahead of its root gates (2.50 mW) and 0.24 mW on the APB clock. The
top's tree is the next to move to ``buf_8``; on its R11 placement that
took its clock cells from 18.5 to 12.4 mW at slow (``flow/backend.rst``,
section 3).

The R10 figures, for comparison:

.. table:: Mode powers on the R10 databases (estimate, typical corner)

   ==========  ==========  ===============  ==========  ==========
   mode        total       standard cells   SRAM        SRAM share
   ==========  ==========  ===============  ==========  ==========
   full load   73.14 mW    72.23 mW         0.91 mW     1.24 %
   orbit-only  61.45 mW    61.43 mW         0.01 mW     0.02 %
   idle        12.67 mW    12.66 mW         0.01 mW     0.10 %
   ==========  ==========  ===============  ==========  ==========

Idle is 17.5 % of full load in standard cells (target 15 %) and
orbit-only 84.0 % of full load (target 75 %), both missed; 18,205 of
18,621 flops (97.8 %) are behind a clock gate. Of the idle power, 9.96 mW
is clock ahead of the root gates: 3.25 mW at the four partition pins,
3.92 mW in the top's free-running tree and 2.50 mW in the top's 101 delay
buffers that match the partitions' insertion delay. The tables that
follow, and the breakdowns of later sections, are those of R08.

The mode powers on the routed netlists are given below, with extracted
parasitics and, for comparison, with zero wire load.

.. table:: Mode powers (estimate, typical corner)

   ==========  ==========  ===============  ==========  ==========  ===============
   mode        total       standard cells   SRAM        SRAM share  zero wire load
   ==========  ==========  ===============  ==========  ==========  ===============
   full load   77.75 mW    76.83 mW         0.92 mW     1.18 %      65.31 mW
   orbit-only  66.51 mW    66.50 mW         0.01 mW     0.02 %      55.43 mW
   idle        19.60 mW    19.58 mW         0.01 mW     0.07 %      17.08 mW
   ==========  ==========  ===============  ==========  ==========  ===============

The wires add 12.4 mW (19 %) in full load, nearly all of it switching
power. The ratios that the specification limits follow.

.. table:: Targets

   ===============================================  ===========  ===========  ========  ======
   figure                                           extracted    zero wires   target    result
   ===============================================  ===========  ===========  ========  ======
   idle over full load, standard cells              25.5 %       26.5 %       15 %      missed
   orbit-only over full load, cells and SRAM        85.5 %       84.9 %       75 %      missed
   flops behind a clock gate (of 18,660)            97.9 %       97.9 %       92 %      met
   ===============================================  ===========  ===========  ========  ======

A flop counts as gated when its clock comes from a clock gate through
buffers and inverters only. Most of the 390 ungated flops are in the
top's ``turn_timing``, ``port_regs``, ``sw_seq``, ``mode_ctrl`` and APB
logic, and 17 in each partition. The report lists every one.

4. Breakdown
============

4.1 Units
---------

The largest units are listed below, the partition rows summed over the
four channels. A unit's row holds its own cells, including the clock gates
and buffers named inside it. The clock tree that the flow builds is named
in neither unit, so it falls to each level's own cells.

.. table:: Units (estimate)

   =========  ==========================  ======  ==========  ==========  ========
   level      unit                        flops   full load   orbit-only  idle
   =========  ==========================  ======  ==========  ==========  ========
   partition  own cells (clock tree)          32  22.44 mW    18.09 mW    6.65 mW
   partition  ``chan_mixer``                 192  9.74 mW     9.77 mW     0.01 mW
   partition  ``chan_nco``                   528  5.86 mW     5.86 mW     0.01 mW
   partition  ``chan_cic``                   560  4.05 mW     4.06 mW     0.00 mW
   partition  ``chan_fir``                 2,524  2.79 mW     2.72 mW     0.02 mW
   partition  ``chan_input``                 380  2.74 mW     2.75 mW     0.00 mW
   partition  ``chan_corr``                2,504  1.76 mW     1.77 mW     0.07 mW
   partition  ``chan_hist``                4,004  1.75 mW     0.18 mW     0.17 mW
   partition  ``chan_capture``             1,092  1.56 mW     0.30 mW     0.29 mW
   top        own cells (clock tree)          64  16.27 mW    13.83 mW    9.36 mW
   top        ``port_regs``                1,893  3.10 mW     3.07 mW     1.15 mW
   top        ``magnitude``                  231  1.04 mW     1.08 mW     0.00 mW
   top        ``pos_hist``                   270  0.87 mW     0.01 mW     0.00 mW
   top        ``position``                   378  0.75 mW     0.75 mW     0.00 mW
   top        ``apb_bridge``                 169  0.72 mW     0.69 mW     0.69 mW
   top        ``gain_loop``                1,673  0.62 mW     0.01 mW     0.01 mW
   =========  ==========================  ======  ==========  ==========  ========

4.2 Clock trees
---------------

Clock cells make up 41.5 mW of full load, 32.8 mW of orbit-only and
17.0 mW of idle. Each clock cell is assigned below to the root gate of
its own level nearest above it, or to the part ahead of the root gates.
Inner clock gates count with their tree. The top's cells named
``delaybuf_*`` are the delay chain that matches the partitions' insertion
delay and have rows of their own.

.. table:: Clock trees (estimate, partition rows summed over four channels)

   =========  =====================================  =====  ======  ==========  ==========  ========
   level      tree                                   cells  flops   full load   orbit-only  idle
   =========  =====================================  =====  ======  ==========  ==========  ========
   partition  ahead of the root gates                  836   1,560  6.84 mW     6.82 mW     6.82 mW
   partition  behind ``front``                         448   1,660  6.52 mW     6.52 mW     0.00 mW
   partition  behind ``turn``                        1,360   4,920  3.80 mW     3.78 mW     0.00 mW
   partition  behind ``history``                     1,376   3,632  3.40 mW     0.00 mW     0.00 mW
   partition  behind ``capture``                       360     676  2.02 mW     0.00 mW     0.00 mW
   partition  root gates                                16       0  0.17 mW     0.09 mW     0.03 mW
   top        ahead of the root gates, delay chain     269       0  6.04 mW     6.04 mW     6.04 mW
   top        ahead of the root gates, ``adc_clk``     903   2,447  4.49 mW     4.46 mW     3.75 mW
   top        ahead of the root gates, ``apb_pclk``     44      96  0.34 mW     0.33 mW     0.33 mW
   top        behind ``position``                      604   1,694  2.66 mW     2.66 mW     0.00 mW
   top        behind ``position``, delay buffers        78       0  1.82 mW     1.82 mW     0.00 mW
   top        behind ``gain``                          445   1,673  0.64 mW     0.00 mW     0.00 mW
   top        behind ``gain``, delay buffers            42       0  0.91 mW     0.00 mW     0.00 mW
   top        behind ``poshist``                       144     270  0.90 mW     0.00 mW     0.00 mW
   top        behind ``poshist``, delay buffers         31       0  0.72 mW     0.00 mW     0.00 mW
   top        behind ``sample_pin``                      9      32  0.22 mW     0.22 mW     0.00 mW
   top        root gates                                 4       0  0.05 mW     0.03 mW     0.01 mW
   =========  =====================================  =====  ======  ==========  ==========  ========

The flops ahead of the partition root gates are mostly behind inner gates
that take the clock straight from the trunk (capture and history readout,
pin registers). Every clock buffer of both levels but one is
``sg13g2_buf_16``, the delay buffers included. The one exception is the
``sg13g2_buf_8`` at the clock pin of a position-history SRAM. What lies ahead of the root gates (16.9 mW at
both levels in idle) runs in every mode and is 86 % of idle.

5. SRAMs
========

The SRAMs draw 0.92 mW in full load, 1.2 % of the total, of which 0.88 mW
is access energy. The accesses counted in each window are given below,
summed over the macros of each kind. Orbit-only and idle stop every SRAM
clock in these windows, so their SRAM power is leakage and pins alone.

.. table:: SRAM accesses in the full-load window (7,000 cycles)

   =================================  ======  ======  =====  =============================
   SRAM                               macros  writes  reads  clock edges without ``A_MEN``
   =================================  ======  ======  =====  =============================
   capture (``chan_capture``)         4       284     2      27,714
   history (``chan_hist``)            4       68      62     27,870
   position history (``pos_hist``)    2       144     123    13,733
   =================================  ======  ======  =====  =============================

A capture SRAM takes one write a turn and a history SRAM one a dwell. The
clock edges without ``A_MEN`` have no energy in the Liberty view, so an
SRAM clock left running costs only its clock-tree branch.

6. Agreement with sign-off
==========================

Sign-off's power check gave 73.96 mW for the top and 12.54 mW for a
partition on the same databases, against 77.75 mW and 13.28 mW
(``u_chan0``) here. The top's figure counts each partition at the power
of the partition's own run. The difference is split below by
``make power-signoff``, which sorts both instance tables into the same
groups.

.. table:: Full load against sign-off

   =========================================  ===========  ===========  ==========
   group                                      sign-off     this method  difference
   =========================================  ===========  ===========  ==========
   partition, SRAMs (each)                    0.01 mW      0.16 mW      +0.15 mW
   partition, clock trees (each)              5.53 mW      5.69 mW      +0.16 mW
   partition, logic (each)                    7.00 mW      7.43 mW      +0.42 mW
   four partitions                            50.17 mW     53.07 mW     +2.91 mW
   top, SRAMs                                 0.02 mW      0.34 mW      +0.33 mW
   top, clock trees                           18.38 mW     18.79 mW     +0.41 mW
   top, logic                                 5.41 mW      5.55 mW      +0.15 mW
   total                                      73.96 mW     77.75 mW     +3.79 mW
   =========================================  ===========  ===========  ==========

The causes are these.

- The activity differs. Sign-off averages the whole ``+test=workload``
  run of 255.3 us, which starts in idle after reset and configuration,
  while the window here is 7,000 cycles of settled full load. The
  partition logic (mixer +0.18 mW, NCO +0.08 mW) and the gated top trees
  differ most.
- Sign-off takes ``A_MEN``, ``A_WEN`` and ``A_REN`` as independent and
  finds almost no SRAM access energy. Counting the accesses adds 0.95 mW.
- Sign-off reads the flow platform's standard-cell Liberty (revision
  0.1.3), this method the kit's (revision 0.1.4). The top's delay chain,
  which toggles every cycle in both, differs by 1.0 %.
- The corner (typical) and the wire capacitance are the same in both.

7. Grid margin
==============

The static drop may reach 2 % of the supply per rail at 1.25 times full
load, the drops of both levels added. ``scripts/power/grid_margin.py``
reads each level's drop from sign-off's ``ir`` check (``report.json``,
items ``drop/VDD`` and ``drop/VSS``), scales it from the power the check
ran at to 1.25 times that level's full-load power of section 3, and adds
the two. The result for the R08 sign-off runs is given below.

.. table:: Grid margin at 1.25 times full load (R08 sign-off, estimate)

   ======  ==========  =============  ================  ===================  =======  ======
   rail    top at ir   top at 1.25x   partition at ir   partition at 1.25x   sum      margin
   ======  ==========  =============  ================  ===================  =======  ======
   VDD     1.673 %     2.198 %        0.054 %           0.072 %              2.270 %  -0.27 %
   VSS     1.642 %     2.157 %        0.063 %           0.083 %              2.240 %  -0.24 %
   ======  ==========  =============  ================  ===================  =======  ======

The top's ir check ran at 73.96 mW and is scaled by 1.314 (1.25 times
77.75 mW). The partition's ran at 12.54 mW and is scaled by 1.329
(1.25 times 13.33 mW, the largest channel). Both rails miss by about a
quarter of a point. The top's worst drop is at delay buffers in the strip
(``delaybuf_109_adc_clk`` on VDD), which run in every mode.

8. Orbit-only
=============

8.1 Where the power goes
------------------------

Orbit-only stops capture, history, gain loop and position history, which
draw 11.24 mW in full load. With everything else unchanged, 75 % would
allow 33.7 mW for what keeps running, against 66.5 mW measured. The
table below groups the measured power by function. Each group is summed
from the report of the same run, the logic from the sequential,
combinational and SRAM columns of its units and the clock from the
clock-tree table.

.. table:: Power by function (estimate)

   ==================================================  ==========  ==========  ========
   group                                               full load   orbit-only  idle
   ==================================================  ==========  ==========  ========
   front-end logic (input, NCO, mixers, CIC)           22.08 mW    22.13 mW    0.02 mW
   front-end clock tree (behind ``front``)             6.52 mW     6.52 mW     0.00 mW
   partition clock ahead of the root gates             6.84 mW     6.82 mW     6.82 mW
   turn-rate logic (FIR, correction, port, own)        6.39 mW     6.30 mW     0.26 mW
   turn-rate clock tree (behind ``turn``)              3.80 mW     3.78 mW     0.00 mW
   capture and history with their SRAMs and trees      7.27 mW     0.17 mW     0.16 mW
   partition root gates                                0.17 mW     0.09 mW     0.03 mW
   top delay chain ahead of the root gates             6.04 mW     6.04 mW     6.04 mW
   top clock ahead of the root gates, root gates       4.88 mW     4.83 mW     4.09 mW
   top position domain (trees, magnitude, position)    6.39 mW     6.43 mW     0.01 mW
   top gain loop and position history                  3.87 mW     0.02 mW     0.01 mW
   top ports, APB, turn timing and mode control        3.51 mW     3.40 mW     2.18 mW
   total                                               77.75 mW    66.51 mW    19.60 mW
   ==================================================  ==========  ==========  ========

The sample-rate front end takes 28.7 mW of orbit-only (43 %), its logic
22.1 mW and its own tree 6.5 mW. The clock ahead of the root gates takes
another 17.7 mW at both levels. Both run in full load as well, so every
milliwatt saved there lowers the orbit-only ratio by only 0.19 points.
Without the front end at all, orbit-only would still be 77.0 % of full
load. The target cannot be reached from the front end alone.

8.2 Attempts so far
-------------------

The three reductions tried are listed below, each measured on netlists
that ``mode_power.sh --source own --wire-load zero`` synthesized from the
RTL before and after it. The first two (R04) are in the RTL and together
moved the orbit-only ratio from 90.3 % to 89.6 %. The third (section 8.3)
moved it from 88.7 % to 88.1 % and is kept on the branch
``orbit-mixer-integrator``, not in the RTL, because of its timing.

.. table:: Reductions tried

   ==========================================================  =====================================================
   reduction                                                   effect
   ==========================================================  =====================================================
   FIR and correction clocked only in cycles that carry data   ``chan_fir`` 2.77 to 2.43 mW, ``chan_corr`` 1.51 to
                                                               1.24 mW
   sample and table values in sign and magnitude               ``chan_mixer`` 8.33 to 6.71 mW, ``chan_nco`` 5.50 to
                                                               4.61 mW
   mixer products added into the integrators in their cycle    ``chan_mixer`` 6.38 to 5.54 mW, ``chan_cic`` 3.19 to
                                                               2.49 mW, ``front`` root gate 0.55 to 0.46 mW
   ==========================================================  =====================================================

8.3 Mixer and integrator in one stage
-------------------------------------

Each channel registers the two mixer products (2 x 23 bits and two
signs) and adds them into the integrators in the next cycle. On the
branch ``orbit-mixer-integrator`` the products go into the integrators
in the mixer's own cycle. The
integrator value, shifted left by 9 with the rounding constant below it,
joins the partial-product tree as one more row, and the rounding stays
exact, because for an integer sum *S* and product magnitude *m*

.. code-block:: text

   S + floor((m + 256) / 512)  = floor((512 S + 256 + m) / 512)
   S - floor((m + 255) / 512)  = floor((512 S + 256 - m) / 512)

so the words stay bit for bit those of the specification. For a negative
product the row and the total are inverted instead of the product, since
``~(~(512 S + 256) + m)`` is ``512 S + 256 - m``, so the magnitude
product stays unsigned and synthesis builds one tree with the row in it.
``scripts/mixer_sum_test.sh`` checks both sums of ``chan_mixer`` against
the model's ``wrap(S + rnd(x * c, 9), 32)`` on the cases of
``tests/cases/mixer_sum`` (largest products, ties at 256 modulo 512, a
set sign on a zero magnitude, the 32-bit wrap) and on a million random
ones.

The turn flags keep their four stages, so the dump, its flags and the
position latency (183 cycles) do not move. The integrators restart one
stage ahead of ``mix_start``, on ``sum_start`` from ``chan_input``, and
the word registers take the finished sum in that cycle, with the ok flag
of the same stage. Every word that the dump marks good has been taken,
and one taken for a dump without ``dump_ok`` is never read.

This removes the 192 product flops of the four channels from the
sample-rate clock. Their sequential power was estimated at 1.54 mW, and the front tree at 6.2 uW for each of the 1,048
flops that it clocks every cycle, about 1.2 mW for these 192 (0.6 mW if
only their 24 leaf buffers go). A flop clocked every cycle in the front
end thus costs about 14 uW, 8.0 uW of its own and 6.2 uW of tree. The
expected saving was about 2.4 mW in full load and in orbit-only, which
would move the routed ratio from 85.5 % to 85.1 %.

On the Yosys netlists without wires the change gave the figures below.
The 192 flops took 1.75 mW and the ``front`` root gates 0.10 mW less,
while the logic of mixers and integrators together rose from 5.43 to
5.65 mW with the row, the 41-bit final adder and the sign inversions.
These netlists have no clock tree, so the tree's share is not in the
figures. Idle is unchanged, and its ratio rises from 10.2 % to 10.8 %
of the smaller full load. The routed databases were not rebuilt.

.. table:: Mixer and integrator in one stage, Yosys netlists without wires (estimate, typical corner)

   ==========  ==========  ==========  ==========
   mode        before      after       change
   ==========  ==========  ==========  ==========
   full load   30.91 mW    29.28 mW    -1.62 mW
   orbit-only  27.42 mW    25.80 mW    -1.63 mW
   idle        3.09 mW     3.09 mW     0.00 mW
   ==========  ==========  ==========  ==========

The risk is timing. On the routed partition at the slow corner (OpenSTA
``report_checks`` to the ``u_mixer`` registers, with the partition's SDC
and SPEF and propagated clocks), the mixer's worst path had 0.55 ns of
slack and the integrators' 1.37 ns. The partition was synthesized again
with Yosys, with the flow's Kogge-Stone carry map and ABC's speed script
at 8.5 ns, and read at the slow corner with the partition's SDC, ideal
clocks and no wires. Before the change the worst path into the product
registers had 0.81 ns of slack (``sample_magnitude[3]`` of ``u_input``
to ``in_phase_magnitude[22]`` of ``u_mixer``). After it the worst path
into the integrators has 0.11 ns (``sample_magnitude[4]`` to
``sum_i[30]`` of ``u_cic``), 0.70 ns less, and is the partition's worst
register-to-register path. The routed partition, from the flow's own
synthesis, kept 0.26 ns less on the mixer path than this estimate gives
it, so the stage may need the flow's repair to close, or fail, once the
partition is routed again.

The change stays out of the RTL. It gains 0.6 points, where the routed design misses
the target by 10.8, while it takes the partition's worst path from
0.81 to 0.11 ns before routing, at the sample rate where both levels now
close. The branch holds the RTL, its unit bench
(``scripts/mixer_sum_test.sh``) and these figures; the bench's 12 runs
passed on it with the model compare.

The other candidates give less.

- Gating the mixer and NCO registers to the samples a turn uses saves
  nothing in normal operation, since every sample of every 98-sample turn
  is used, and blanked samples already hold the mixers at zero.
- Halving the integrators' clock needs a pair register for the I and Q
  products (48 flops at half rate) to save half of the 64 sum flops'
  clocking. That is 32 flops' worth for the four channels, at most
  0.45 mW at 14 uW a flop, before a 25-bit pre-adder for each of I and Q.
- One NCO in the top for all four channels saves three quarters of
  ``chan_nco`` (4.4 mW), but the partition ports are registered on both
  sides, so the 36 sine and cosine bits of each channel need 144 more
  flops in the top (2.0 mW at 14 uW a flop) and long nets at the sample
  rate, and the partition interface changes.

9. What is not counted
======================

The figures leave out the following.

- Glitch power, since the activity has no cell delays.
- Corners other than typical. Leakage at 25 C is below 0.1 mW.
- The gain-loop computation, which the full-load window does not hold.
- The 39 partition port segments without a top net, and the drivers of
  section 2.2 without parasitics.
- Anything outside the block, such as pads and the ADC interface.
