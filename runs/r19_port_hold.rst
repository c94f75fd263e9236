.. ======================================================================
.. r19_port_hold.rst        R19, flat hold causes and port hold in the ECO
.. ======================================================================

===================================================================
R19: flat hold misses traced, port hold in the ECO, antenna cause
===================================================================

1. Flat hold on R18b
====================

Flat timing of R18b read hold -0.013 ns on four endpoints, where sign-off
read +0.033 ns as its worst. Each was traced against sign-off's own view
of the same netlist (OpenROAD, the top's final database with sign-off's
fast SPEF, SDC and libraries, ``report_checks -to``).

.. table:: R18b hold at the fast corner, sign-off's view against the flat check (ns)

   ==========================================  ========  ==========  =================
   endpoint                                    sign-off  flat check  difference from
   ==========================================  ========  ==========  =================
   ``g_port[2].u_port_regs/acc_q_q[12]``       +0.090    -0.013      partition output
                                                                     net's coupling
   ``g_port[2].u_port_regs/acc_q_q[4]``        +0.054    -0.01       the same
   ``adc_pin[3][4]``                           +0.155    -0.013      port reference
   ``adc_pin[3][8]``                           +0.156    -0.01       the same
   ==========================================  ========  ==========  =================

The partition output ``u_chan2/acc_q[12]`` is driven by its port buffer
``output3095`` (``buf_1``), 800 um inside the partition from the pin. In
sign-off the view's arc reads 1.33 ns from the clock pin on the net's
0.148 pF (0.119 pF of the view's pin capacitance, the partition's wire,
and 0.029 pF at the top); the partition alone reads the same wire as
0.119 pF. The flat check gave the buffer only 0.079 pF and 0.14 ns, with
0.076 pF of wire: ``flat_timing.py`` had named the partition part's
nodes under the partition's net (``u_chan2/acc_q[12]:12``) inside the
top net's ``*D_NET``, and OpenSTA kept their grounded capacitances but
dropped every coupling capacitance between them and another net (0.065
of the joined net's 0.141 pF), since neither node was then the
``*D_NET``'s own. The nodes are now numbered under the top net (commit
``c5d18fa``). Read again on R18b, the outward misses pass (outward
worst +0.056 ns), setup stays +0.036 ns, and hold reads -0.013 ns only
at ``adc_pin[3][*]``, TNS -0.059 ns.

The ADC pin registers are reached from input ports. The SDC counts each
port budget from the register nearest the mean clock arrival
(``at_mean_arrival``). Sign-off's session and the flow's see the top's
own registers only, and take ``u_apb_bridge/snap_q[32]`` at 1.64 ns at
the fast corner. Timed flat, the partitions' 12,448 registers join the
mean and the reference becomes ``u_chan0/u_cic/sum_q[12]`` at 1.46 ns,
so the input arrives 0.18 ns earlier against the same capture clock
(1.84 ns at ``adc_pin[3][4]``). Counted over every register of the
chip, the flat reference is the stricter and the nearer to the
definition, so the design takes it: the ECO now keeps
``ECO_PORT_HOLD_MARGIN`` (0.25 ns at the top, the ECO's own 0.05 ns and
0.2 ns for the reference) on every path from an input port by delay
cells at the endpoints (commit ``e4096c1``; ``flow/backend.rst``,
section 5).

2. R19: R17b's routed top through the new ECO
=============================================

R19 takes a copy of R17b's routed top and R17a's partition, as R18b
did, and runs the ECO of ``ca40212`` (7 threads). Its second round first
stopped on a net name that the first round had taken (ODB-0440); the
delay cells are now named after their round, which leaves the first
round's names as they were, and the second round was run again from the
first round's database.

.. table:: ECO figures, the ECO's own extraction (slow setup, fast hold, ns)

   ===========================  ================  ================
   step                         R18b              R19
   ===========================  ================  ================
   before (``eco_before``)      -0.741 / -0.031   -0.741 / -0.031
   slow stages, sized/buffered  6 / 95            6 / 95
   port hold delay cells        none              119 + 3
   first round, routed          +0.147 / +0.013   +0.069 / +0.016
   pins over a limit after it   2 capacitance     1 capacitance
   second round, routed         +0.036 / +0.051   +0.080 / +0.050
   result                       second round      second round
   ===========================  ================  ================

Of the 122 port hold cells, 63 went to ``adc_pin[*][*]``, 50 to
``u_apb_regs/req_wdata[*]`` and the rest to single request, marker and
scan endpoints. In the first round the largest slack that took a cell
was 0.243 ns.

.. table:: R19 against R18b at sign-off and flat (ns)

   ==========================  ===============  ===============
   figure                      R18b             R19
   ==========================  ===============  ===============
   sign-off setup, slow        +0.036           +0.080
   sign-off hold, fast         +0.033           +0.030
   port skew, func, slow       0.49981 (pass)   0.50914 (fail)
   flat setup                  +0.036           +0.080
   flat hold                   -0.013           +0.050
   skew across the hierarchy   2.117            2.136
   ==========================  ===============  ===============

``signoff run signoff/fireworm_bpm.toml -j 7`` on R19 gave ``SIGNOFF
FAIL fireworm_bpm (not signed off): 30 passed; failed: clocks``::

   fail port_skew/func/slow_1p08V_125C/adc_clk: 0.50914 ns (at most 0.5),
   g_port[3].u_port_regs/cfg_nco_phase[25]$_DFF_PN0_/CLK at 3.606, mean 4.115;
   1 of 147 port registers over

Sign-off counts the registers on paths to and from the partitions' and
SRAMs' pins as port registers. ``cfg_nco_phase[25]`` of ``g_port[3]``
drives ``u_chan3``'s input of that name; R18b passed the same check with
that register at 3.613 ns against a mean of 4.113 ns, 0.2 ps inside the
limit, and any change of R17b's routed top moves it. The top's port
registers arrive between 3.61 and 4.65 ns at slow, a spread that comes
from the tree (the pending row ``hierarchy_skew`` gives its cause). The
port hold step is therefore off at the top again, and flat hold stays
pending with its cause; a delay buffer at the clock pin of each port
register more than 0.45 ns ahead of the mean, listed by the extraction
before each round as the slow stages are, was being written and was not
run.

3. Clean ``make signoff`` of ``4d69fb3``
========================================

A fresh clone of ``4d69fb3``, with ``build/`` linked to an empty folder,
ran ``make signoff`` from 07:00:01 to 11:51:23 UTC (4 h 51 min). The
top's project checks now run on cores 8 to 14 beside the top's sign-off
on 0 to 6. The flow of ``4d69fb3`` is the flow of this record's commit
with ``ECO_PORT_HOLD_MARGIN`` 0 and ``PORT_BUFFERS_AT_PINS`` 0; the
flat-timing script of ``4d69fb3`` predates the coupling fix.

.. code-block:: text

   signoff: flow_channel           pass    5663 s
   signoff: flow_top               pass   10261 s
   signoff: signoff_channel        pass    3165 s
       SIGNOFF PASS bpm_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff: scan_channel           pass      72 s
   signoff: gates_channel          pass       5 s
   signoff: floorplan_channel      pass      72 s
   signoff: signoff_top            pass    1558 s
       SIGNOFF PASS fireworm_bpm: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: scan_top               pass     205 s
   signoff: xprop                  pass       2 s
   signoff: gates_top              pass       6 s
   signoff: floorplan_top          pass      99 s
   signoff: flat_timing            FAIL     226 s
       flat_timing: skew across the hierarchy 2.117 ns is above 0.8 ns
       flat_timing: hold slack -0.013 ns
   signoff: mode_power             FAIL     835 s
       mode_power: targets missed: orbit_ratio_pct
   signoff: 11 passed, 2 failed

Both levels pass sign-off from one clean run, the lock included (the
run found the lock beside the clone). The partition repeats R17a and
the top R18b figure for figure: setup +0.036 ns, hold +0.033 ns, port
skew at slow 0.49981 ns, IR drop 0.978 %, power 56.88 mW, cell area
741,950 um2. Mode powers (estimates): full load 59.22 mW, orbit-only
50.80 mW (85.8 %), idle 8.41 mW (14.4 %). The flat check of this
record's commit on the same databases reads setup +0.036 ns, hold
-0.013 ns, now only at ``adc_pin[3][*]`` from the ADC inputs (section 1),
and skew across the hierarchy 2.117 ns.

4. Antenna marks at the top: cause
==================================

The strict antenna deck's marks in the top's GDS (R18b, 11 gates over
220) sit on gates in the strip's top rows whose nets run to a partition
pin. Their routed wire joins the partition's own Metal2 at the pin:

.. table:: Partition pin nets behind the worst marks (R17a's partition)

   ===================  ===============================  =====================
   net                  driver or load inside            wire inside
   ===================  ===============================  =====================
   ``cap_data[13]``     ``output3137`` at y 1,081.6 um   1,081.5 um Metal2,
                                                         147.4 um Metal3
   ``cap_data[16]``     ``wire5854`` at y 1,077.9 um     1,077.7 um Metal2
   ``cap_addr[3]``      ``input2790`` at y 1,063.7 um    985.3 um Metal2
   ===================  ===============================  =====================

The port buffers stand about a millimetre from the south edge where
every pin lies (234 of the 322 port buffers more than 100 um from their
pins), and their diffusion joins only through Metal3, so at the Metal2
check a top gate sees the whole run. The diodes beside the top's gates
join through Metal3 as well (``part_cap_data[141]``: the diode's wire
climbs to Metal3 while the gate's Metal2 runs to the pin). The flow now
has an option to move the port buffers to their pins after global
placement (``PORT_BUFFERS_AT_PINS``, ``port_buffers.tcl``; it moved 520
buffers on R17a's placement), off at both levels: it changes the
partition and so every stage after it, and was not run through the flow.

5. Orbit-only power, third reduction
====================================

The mixer products added into the integrators in the mixer's own cycle
(``doc/power.rst``, section 8.3) gave 88.7 to 88.1 % orbit-only on
netlists synthesized from the RTL without wires, bench 12 of 12 with
the model compare. It took the partition's worst path before routing
from +0.81 to +0.11 ns and stays on the branch
``orbit-mixer-integrator``.
