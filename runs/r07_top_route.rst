.. ======================================================================
.. r07_top_route.rst        top level with a taller strip, routed dirty
.. ======================================================================

================================================
R07 Top level with a taller strip, routed dirty
================================================

The top was taken through its clock tree against the routed partition's
views (R06) on commit ``4b2f4cd``, with 300 um of rows above each top
SRAM instead of 200 um. Slack is at the slow corner and hold at the fast
corner.

1. Floorplan and placement
==========================

The strip is 506.52 um high, the core 3,569.76 x 2,162.16 um and the die
3,589.92 x 2,184.84 um (1.64 to 1). Placement ran in the placer's
routability mode, which stopped after 1,427 rounds when congestion no
longer improved (276 overflow tiles, 2.4 %). Setup after placement was
-0.05 ns in the flow's view.

A first trial took the partition's views from its placed database. Their
clock tree path was 5.95 ns, because the placed partition's clock nets
were one unbuffered net each, so the top's tree put its registers at
7.7 ns, and hold repair stopped at its buffer limit (RSZ-0060, 6,976
buffers, -4.1 ns). Views of a placed partition are no use to the top's
tree, and the runs below used the routed partition's views (insertion
2.16 ns at the slow corner, 1.00 ns at the fast one).

2. Clock tree
=============

The partitions' clock pins are reached at 3.09 to 3.72 ns at the slow
corner, and the top's registers around its SRAMs at about 5.3 ns. Hold
was repaired with 2,018 buffers. Setup read -0.924 ns on
``scan_in[20]`` into the APB registers, because the functional SDC timed
chain 20 against ``adc_clk``; that chain is now timed against
``apb_pclk``, and the flow of this run still used the earlier SDC.

3. Global routing
=================

Global routing did not converge at 50 % or at 30 % of Metal3 held back:

.. table:: Global-route overflow by round

   ======================  ========  ========  ========  ========
   Metal3 held back        round 5   round 10  round 15  round 20
   ======================  ========  ========  ========  ========
   50 %                    1,258     1,360     1,333     1,746
   30 %                    1,705     1,360     —         —
   ======================  ========  ========  ========  ========

After each 30 rounds the router dropped one clock net's non-default rule
and began again (GRT-0273). The overflow lies at the inner edges of the
two top SRAMs, over the whole height of the strip:

.. code-block:: text

   tiles x 2,700 to 2,900 um  (east SRAM's west edge)   ~800 of 1,333
   tiles x   600 to   800 um  (west SRAM's east edge)   ~210 of 1,333
   horizontal 1,048, vertical 285

A cut at x = 2,790 um is crossed by 1,103 signal nets and one at
x = 790 um by 980. They run between the port registers of the partition
above each SRAM, the logic the placer put above the east SRAM
(``u_magnitude``, ``u_position``) and the strip's middle. Over an SRAM
only Metal5 runs east to west, so the cut has about 350 tracks there and
about 1,100 in the 300 um of rows above it.

For this first pass the top's clock nets are routed on default rules and
global routing keeps its overflow (``-allow_congestion``, 10 rounds),
which ended at 1,141 (at most 11 horizontal and 15 vertical in one tile).
Detailed routing is bounded to 4 rounds.

4. State of the pass
====================

The incremental global route after repair had not ended after 15
minutes with the overflow kept, so this pass repairs nothing at global
route (``SKIP_INCREMENTAL_REPAIR``). The flow's incremental routes also
stopped on the overflow (GRT-0116) until they were given
``-allow_congestion`` as well. With both, global routing ended with
1,141 overflow, and antenna repair placed 150 diodes. Its incremental
route and antenna check then ran for more than 15 minutes, and detailed
routing, the GDS and the top's sign-off run were not reached in this
pass. The floorplan check on the clock-tree database gave:

.. code-block:: text

   utilization: 48.0 % (target 52 %)
   die: 3589.92 x 2184.84 um, aspect 1.64
   channel 1: 39.84 um
   channel 2: 39.84 um
   channel 3: 40.32 um
   clock gates: 125 with the test enable on test_mode
   scan chain 16: 1528 flops ... scan chain 20: 93 flops

The strip's routing needs a change of the floorplan or of the placement
before the next run: the logic that the placer puts above the east SRAM
(``u_magnitude``, ``u_position``) belongs nearer the strip's middle, and
the two corner SRAMs leave only Metal5 for the nets that pass over them.

A trial fenced ``u_magnitude`` and ``u_position`` (4,391 cells) in an
exclusive region of 600 x 433 um right of the strip's middle. Global
placement then diverged in its first pass (GPL-0307) at a step
coefficient of 1.05 and again at 1.02, so the fence was not kept.
