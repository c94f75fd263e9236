.. ======================================================================
.. r06_partition_route.rst  partition routed on the current RTL
.. ======================================================================

====================================
R06 Partition routed and signed off
====================================

The partition was taken from synthesis to GDS on commit ``4b2f4cd`` (RTL
of ``328b9be``, the current partition RTL) and the whole sign-off
command was run on it in both modes at every corner. Slack is at the slow
corner and hold at the fast corner.

1. Routing
==========

R05's third partition run had stopped at about 320 markers over the
capture SRAM, with 10.6 % of TopMetal1 in use. TopMetal1 wires are 1.64 um
wide at 1.64 um spacing, and the platform's tracks stood at the
technology's pitch of 2.28 um, so two neighbouring tracks could never both
carry a wire, while global routing counted every track. With the tracks
at 3.28 um the global route counts the capacity that exists:

.. code-block:: text

   TopMetal1    Vertical        27890          2128            7.63%             0 /  0 /  0
   Total           816744        218242           26.72%             0 /  0 /  0

Detailed routing went from 6,004 markers after its first pass to 1,506,
1,336, 40 and 0, then cleared the antenna repairs in four more rounds, in
42 minutes on 8 threads. The markers of the first passes were Metal2 spacing
and shorts at pin access, and none lay on TopMetal1.

.. table:: Partition runs

   ====================  ===========  =========  ========  ===========  ===========  ===============
   run                   stage        WNS (ns)   hold (ns) overflow     DRT markers  cell area (um2)
   ====================  ===========  =========  ========  ===========  ===========  ===============
   R05 run 3             route        +0.180     +0.120    0            323, stopped 458,522
   R06, flow's view      GDS          +0.039     -0.005    0            0            461,320
   R06, sign-off         GDS          -0.482     +0.002    0            0            461,320
   ====================  ===========  =========  ========  ===========  ===========  ===============

2. Sign-off
===========

``signoff run signoff/bpm_channel.toml`` passed 25 checks in its first
run, among them
drc, lvs, antenna, routing, grid, ir (0.061 % drop against 0.6 %), power
(12.44 mW on the workload run at the typical corner), equiv, crossings,
clocks, sdc, bench and coverage. It failed these:

.. code-block:: text

   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.482 ns (at least 0),
                      u_hist/select_pin[1]$_DFF_PN0_/Q to u_hist/acc_q[8]$_DFF_PN0_/D;
                      13 of 6435 endpoints miss, by 2.015 ns in all
   OPEN  electrical   capacitance: output3207/X 320.1 fF (at most 300),
                      u_hist/u_history_sram/u_macro/A_DOUT[35] 75.87 fF (at most 64)
                      fanout: clkbuf_0_u_nco/setting_clk/X 16 (at most 8)
   FAIL  gatesim      synth/test=workload: fails from seed1, ones:
                      BENCH FAIL: cycle 1: sw_ctrl 1011, model 0001
   FAIL  record       runs/signoff.csv has no row for bpm_channel

The flow's own extraction read the worst path at +0.039 ns. It runs from
the history band's read-select register through chains of small fanout
buffers to a NOR gate that drives 112 fF across the capture SRAM, and
sign-off reads every wire with 12 % more capacitance at the slow corner.
The ECO stage (``flow/scripts/eco.tcl``) therefore extracts each corner
with sign-off's scaling, and reads the same path at -0.482 ns.

The gate-level runs failed in their first cycle when every flop started
at one: the bench drove both resets low from time zero, so the
asynchronous resets saw no falling edge. The bench now drives them high
at time zero and low 1 ns later.

3. ECO on the routed partition
==============================

``flow/scripts/eco.tcl`` was run on a copy of the routed partition as a
hook ahead of the final report. Its extraction, scaled as sign-off scales
each corner, read the design as sign-off had read it:

.. code-block:: text

   eco: before
   worst slack max -0.482
   worst slack min -0.002

It split the clock buffer with 16 loads, inserted 7 buffers for slew and
capacitance, and resized 9 cells, after which the worst setup slack read
+0.083 ns. Routing only the 267 changed nets then stopped in detailed
routing: wires of unchanged nets at off-grid pins read as non-orthogonal
(DRT-1010), and a moved flop's scan pin found no access point (DRT-1231).
Routing every signal net again from a new global route reached 0 markers
in 30 minutes, but read afterwards:

.. code-block:: text

   eco: after
   worst slack max -1.500
   worst slack min 0.033

The clock nets were among the nets routed again, without the tree's
routing, so the result was not kept and the partition stays as routed by
the flow. The ECO stage is not part of the flow until it keeps the clock
wires and routes only the changed nets.

4. Second sign-off run
======================

After the bench's clock and reset fixes the whole command ran again with
``--record`` (figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 2630 s
   SIGNOFF OPEN bpm_channel (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, goals, faults, record
