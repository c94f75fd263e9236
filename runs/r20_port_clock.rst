.. ======================================================================
.. r20_port_clock.rst       R20, clock cells at early port registers
.. ======================================================================

==============================================================
R20: clock cells at early port registers, port hold in the ECO
==============================================================

1. The register at the port skew limit
======================================

Sign-off's ``clocks`` check holds each register on a path from an input
port or to an output port within 0.5 ns of its clock's mean arrival (the
mean over every register of that clock). The clean ``make signoff`` of
``4d69fb3`` (R19) passed it at slow by 0.2 ps::

   pass port_skew/func/slow_1p08V_125C/adc_clk: 0.49981 ns (at most 0.5),
   g_port[3].u_port_regs/cfg_nco_phase[25]$_DFF_PN0_/CLK at 3.613, mean 4.113;
   0 of 147 port registers over

and R19's copy with the ECO's port hold step failed it at 0.509 ns.
Read on that run's routed top (OpenROAD, sign-off's slow SPEF and the
flow's libraries), the register is the last flop of a scan chain: its
``Q`` drives ``scan_out[19]`` through the port buffer, a path to an
output port that sign-off times in ``func`` as well. Of the 154 port
registers that the ECO's extraction finds for ``adc_clk`` (paths from
input ports and to output ports; sign-off counts 147), it is the only
one more than 0.42 ns ahead of the mean. Registers that only reach the
partitions' pins stand up to 0.54 ns ahead (``g_port[3]``'s
``cfg_beam_thresh[*]``), but sign-off does not count them among the port
registers.

A cell ahead of its clock pin, inserted on a copy of that database and
timed with the placement estimate for the new nets:

.. table:: Clock arrival at ``cfg_nco_phase[25]``, slow, late derate included (ns)

   ============================  ==========  ===========  =============
   cell ahead of the clock pin   arrival     added        slew at pin
   ============================  ==========  ===========  =============
   none                          3.794       —            0.040
   ``sg13g2_buf_1``              3.893       0.101        0.037
   ``sg13g2_buf_2``              3.899       0.107        0.030
   ``sg13g2_dlygate4sd1_1``      4.007       0.215        0.042
   ============================  ==========  ===========  =============

The ECO's extraction now lists each port register more than
``ECO_PORT_CLOCK_LEAD`` ahead of its clock's mean at slow, with the
arrivals of sign-off's SDC helper (``clock_arrival``, which the SDC
sources for ``at_mean_arrival``), and the next round puts an
``ECO_PORT_CLOCK_CELL`` ahead of each one's clock pin, at the pin,
before the repairs (commits ``6788881`` and ``bdec856``; ``flow/backend.rst``,
section 5). The top sets a lead of 0.40 ns and the
``dlygate4sd1_1``, and the port hold step is on again at 0.25 ns.

2. R20a: the ECO of this commit on the clean run's routed top
=============================================================

R20a takes a copy of the clean ``make signoff`` of ``4d69fb3`` (R19,
both levels, the top's base ``6_final`` and the partition's views) and
runs the top's ECO stage of ``bdec856`` alone (``make
.../eco/6_final.gds``, 7 threads on cores 0 to 6). Every stage before
the ECO is the same in both commits, so this is the top that a
``make signoff`` of ``bdec856`` builds, though not run as one.

.. table:: R20a ECO, the ECO's own extraction (slow setup, fast hold, ns)

   ===============================  ================  ================
   step                             R19 clean run     R20a
   ===============================  ================  ================
   before (``eco_before``)          -0.741 / -0.031   -0.741 / -0.031
   early port registers listed      —                 1 (0.515 ns ahead)
   port register clock cells        —                 1
   slow stages, sized/buffered      6 / 95            6 / 95
   port hold delay cells            none              119 + 2
   first round, routed              —                 +0.097 / +0.005
   second round, routed             +0.036 / +0.051   +0.076 / +0.051
   result                           second round      second round
   run time of the two rounds       —                 3,075 s + 1,065 s
   ===============================  ================  ================

The second round's extraction lists no early port register, so the one
cell of the first round brought ``cfg_nco_phase[25]`` inside the lead.
Slew and capacitance limits are clean after both rounds.

``signoff run signoff/fireworm_bpm.toml -j 7`` on R20a (7 threads, cores
0 to 6) gave ``SIGNOFF PASS fireworm_bpm: 31 passed; not applicable:
frozen, rebuilt, faults``, with the partition's sign-off of R19 beside
it. ``scripts/flat_timing.sh --strict`` on R20a and R19's partition:

.. table:: R20a against the clean run of ``4d69fb3`` (R19), sign-off and flat (ns)

   ==============================  ===============  ===============
   figure                          R19 clean run    R20a
   ==============================  ===============  ===============
   sign-off setup, slow            +0.036           +0.076
   sign-off hold, fast             +0.033           +0.032
   port skew, func, slow, adc_clk  0.49981          0.35901
   register at the port skew       ``cfg_nco_       ``u_stream_out/
                                   phase[25]``      fa_data[25]``
   IR drop                         0.978 %          0.979 %
   sign-off power                  56.88 mW         56.96 mW
   cell area                       741,950 um2      743,946 um2
   flat setup                      +0.036           +0.076
   flat hold                       -0.013           +0.049
   skew across the hierarchy       2.117            2.152
   ==============================  ===============  ===============

The worst setup path is ``u_gain_loop/g_mult[1].u_mult/low[0]`` to
``u_gain_loop/den[47]`` as in R18b and R19 (``runs/r20a_worst_path.txt``).
Flat hold passes; the flat check now fails on the skew across the
hierarchy alone (pending row ``hierarchy_skew``). R20a was not a clean
``make signoff``.

3. The top's register arrivals by clock gate (R20a)
===================================================

For the pending row ``hierarchy_skew``, the arrival of every ``adc_clk``
register of R20a's top was read at slow (OpenROAD, the ECO's slow
extraction, sign-off's SDC helper, no derate) together with the clock
gate that its clock net comes through, found by walking the clock net
drivers upward:

.. table:: R20a top, ``adc_clk`` register arrivals at slow (ns)

   ===========================================  ==========  ======  ======  ======
   registers                                    count       min     mean    max
   ===========================================  ==========  ======  ======  ======
   all                                          6,077       3.446   4.116   4.756
   behind none of the 127 gates                 284         4.052   4.316   4.458
   behind a gate                                5,793       3.446   4.107   4.756
   ``u_position/u_mul_gate``                    66          3.446   —       4.010
   ``u_position/u_qx_gate``                     16          3.510   —       3.512
   ``g_port[3].u_port_regs/u_cfg_gate``         123         3.585   —       3.856
   ``u_position_gate``                          60          3.850   —       4.644
   ``u_gain_loop/u_queue_gate``                 768         4.447   —       4.575
   ``u_poshist_gate``                           42          4.028   —       4.756
   ===========================================  ==========  ======  ======  ======

The 1.31 ns spread inside the top has two parts of similar size: gates
whose whole group arrives early or late against the others (``u_qx_gate``
at 3.51 ns, ``u_queue_gate``'s 768 registers at 4.45 to 4.58 ns), and
registers under one gate up to 0.8 ns apart (``u_position_gate``,
``u_poshist_gate``), whose registers lie across the strip. The
partitions' registers arrive at 3.15 to 3.89 ns (R18b). A skew of
0.8 ns across the hierarchy needs both parts brought within about
0.5 ns and the partitions' clock pins moved to the top's mean: the flat
check's skew is that of the timed paths, with the 5 % early and late
derates on the clock paths past their common point, which on R19's worst
crossing (``g_port[1].u_port_regs/cap_mem`` to ``u_chan1/u_hist/memory_pin``)
part 0.26 ns from the clock port, so some 0.37 ns of the figure
comes from the derates alone. The ECO's port-register cell (one
register) touches neither part.

4. R20b: the partition with its port buffers at the pins
========================================================

R20b is a rebuild of both levels on the branch ``release-r20``: the
partition with ``PORT_BUFFERS_AT_PINS`` on (``88d1132``) and the ECO of
this record, in a fresh clone with an empty build folder (7 threads a
level). The partition's stages were made by ``make -C flow
bpm_channel-place``, ``-gds``, ``-eco`` and ``-abstract``, and then
``make signoff`` went on from them at ``aab482c``. The partition's first
ECO pass stopped in its second round (below), so the ECO stage was run
again with the fallback of ``6b90608``.

After global placement ``port_buffers.tcl`` moved 528 port buffers to
their pins, and detailed placement legalized them along the south edge
(``runs/img/bpm_channel_r20b_resizer.png``: the buffers are the row of
cells at the bottom edge).

.. table:: Partition, clean run of ``4d69fb3`` (R19) against R20b

   =======================================  ===================  ===================
   figure                                   R19                  R20b
   =======================================  ===================  ===================
   buffers on port nets, over 100 um        252 of 343           3 of 342
   from their pin (routed)
   median distance to the pin               580.8 um             16.7 um
   farthest                                 1,450.5 um           880.0 um
                                            (``cap_addr[0]``)    (``test_mode``'s
                                                                 fanout buffer)
   detailed route, iterations / time        12 / 45 min          54 / 98 min
   routing violations at the end            0                    0
   ECO first round (slow setup / fast hold) —                    +0.177 / +0.047 ns
   ECO second round                         +0.138 / +0.050 ns   stopped, RSZ-0074
   view output pins, mean capacitance       0.097 pF             0.003 pF
   view output pins, largest                0.294 pF             0.014 pF
                                            (``cap_data[18]``)   (``res_q[2]``)
   view input pins, mean capacitance        0.025 pF             0.008 pF
   sign-off                                 PASS, 29 passed      PASS, 29 passed
   sign-off setup, slow                     +0.138 ns            +0.177 ns
   sign-off hold, fast                      +0.049 ns            +0.046 ns
   sign-off port skew                       0.460 ns             0.436 ns
   cell area                                441,449 um2          442,296 um2
   IR drop                                  0.067 %              0.069 %
   sign-off power                           10.26 mW             10.17 mW
   =======================================  ===================  ===================

With the buffers at the pins, the wire behind each pin is a stub, and
the partition's timing views no longer carry the long runs as pin
capacitance. Detailed routing took twice as long, most of it in the
passes after the first antenna repair, on the crowded south edge. The
partition's scan shift, gate and floorplan checks pass.

The ECO's second round stopped in ``repair_design``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_mixer/_7750_/Y' and net 'u_mixer/_3269_' at grid (694800, 500400):
   found route to 1 pins, expected 2

The net has one driver and two loads within two global-route cells, and
its guides cover them; the cause inside the incremental global route was
not found. The flow now keeps the first round when the second stops on
a tool error (``6b90608``), and so R20b's partition is its first round.

At this record's commit the top of R20b is still in its flow (detailed
routing had begun at 17:10 UTC), so its sign-off, flat timing and the
strict antenna deck have not been run on it. At global route, by the
flow's own report, it read setup -0.703 ns (TNS -36.0 ns) and hold
-0.051 ns, against R19's -0.657 ns (-26.8 ns) and +0.003 ns, so the
lighter views did not show as a gain there; the ECO decides the top's
last figures. ``PORT_BUFFERS_AT_PINS``
stays off on the main line until they have.

