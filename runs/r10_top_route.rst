.. ======================================================================
.. r10_top_route.rst        R10, top routed on the R09 clock structure
.. ======================================================================

==========================================
R10: top routed, ECO stage at both levels
==========================================

1. What changed since R09
=========================

R10 routes the top on the RTL of commit ``7901c86``, which registers the
enable of the top's sample-pin clock gate (the clock-gate check had found
it driven by a NAND in ``u_mode_ctrl``). The partition is the routed R09
database, repaired again by the ECO stage of commit ``6ab1fe6``. The top
ran ``make -C flow fireworm_bpm-place`` and ``fireworm_bpm-gds`` on 8
threads, then ``make -C flow fireworm_bpm-eco``; the partition ran
``make -C flow bpm_channel-eco`` on 7 threads.

2. Detailed routing of the top
==============================

R09's top stalled in detailed routing at 254 markers after ten passes.
The fifth pass's marker report held 318 markers, 307 of them shorts of a
signal net to a supply on Metal2 and Metal3, for example:

.. code-block:: text

   violation type: Short
     srcs: net:u_gain_loop/_04016_ net:VSS
     bbox = (1934.3000, 101.9150) - (1934.4650, 102.2050) on Layer Metal2

Each lay inside a TopMetal1 trunk of the strip (1,926 to 1,940 um here)
on a Metal1 rail. pdngen drops a via stack from the trunk to every rail
it crosses, as wide as the trunk, so the 14 um trunks of R09 left a
13.7 um bar of Metal2, Metal3 and Metal4 on each rail, and a cell under
the trunk could reach its pins only past those bars. ``pdn_top.tcl`` now
limits those stacks to 10 columns. The shapes were measured by running
``pdngen`` on the R09 floorplan both ways:

.. table:: Via stack under a 14 um trunk, one rail

   ==========  ===============  ===============
   layer       full width       10 columns
   ==========  ===============  ===============
   Metal2      13.73 x 0.29 um  3.89 x 0.29 um
   Metal3      13.82 x 0.20 um  3.98 x 0.20 um
   Metal4      13.73 x 0.29 um  3.89 x 0.29 um
   Metal5      13.22 x 0.62 um  8.18 x 0.62 um
   Via1 cuts   34               10
   ==========  ===============  ===============

Detailed routing then went 19,289, 3,518, 2,716, 19 and 0 markers in
five passes, and two rounds of antenna repair (41 and 2 nets) routed
clean again; 41 minutes in all.

3. Global routing and the top's final report
============================================

Global routing converged with no overflow. Its repair took 61 minutes,
40 of them in ``repair_design`` with 40 % slew and capacitance margins
(218 buffers in 241 nets). In the flow's global-route view the setup
repair went from -1.471 to -0.652 ns (``u_gain_loop/den[47]``); this
view reads about 0.6 ns worse than the extracted one.

The final report then stopped on the drop analysis:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance clkbuf_1_1_0_g_port\[0\].u_port_regs\/cfg_clk/VSS at location (925.680um, 494.790um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

One piece of the VSS rail of the strip's top row, 919.68 to 949.92 um in
the mouth of the first channel, had no via stack. The trunks are spaced
from ``CHANNEL_WIDTH`` (40 um), while the partitions stand 39.84 um
apart, so at this channel one trunk ends below the row and the other is
cut to 1.75 um by the partition's halo, too narrow for the via. The
ECO stage now ties any such piece to the same net's rail two rows down
with a Metal2 strap and a via at each end (``rail_repair.tcl``). A
placement blockage keeps cells from under the strap, because the
placement check counts a supply strap over a cell as a blocked layer
(DPL-0010 on ``clkbuf_leaf_26_adc_clk_free_regs`` in the first try).
The trunks themselves are not moved in this run; aligning them with the
partitions' real pitch changes the top's floorplan.

The first sign-off of the ECO result failed drc on the gap that the
blockage had left in three rows:

.. code-block:: text

   fail rule/NW.b: 3 of '5.1.NW.b : Min. NWell space or notch (same net). ...
   is 0.62 um' at (932.64, 485.05) in fireworm_bpm, (932.64, 490.78) in fireworm_bpm, (932.64, 492.02) in fireworm_bpm

The ECO stage now puts a two-site filler in each row under a strap after
the fillers are placed, and removes the blockage (``rail_fill`` in
``rail_repair.tcl``). On this run that step was applied to the ECO
result in a session of its own, followed by ORFS's ``do-6_report
do-gds`` of the variant; the two ECO rounds were not run again.

4. ECO on both levels
=====================

The ECO stage now runs two rounds, the second on the first round's
extraction. The changed nets are estimated from the placement with the
corner-scaled wire values under the read SPEF; before, they carried no
wire at all (EST-0027), so ``repair_design`` had left ``buf_1`` cells
300 um from the history SRAM's data inputs. Output ports that a scan
chain's last flop drives along with functional loads get a port buffer,
and setup repair keeps every buffer, because removing one on the top
stopped incremental global routing with GRT-0703.

Slack below comes from the stage's own extraction, scaled as sign-off
scales each corner.

.. table:: ECO rounds, WNS / TNS in ns

   =============  ===============  ================  ================
   level, check   before           first round       second round
   =============  ===============  ================  ================
   bpm_channel    
   setup, slow    +0.094 / 0.000   +0.093 / 0.000    +0.093 / 0.000
   hold, fast     -0.070 / -0.891  +0.050 / 0.000    +0.051 / 0.000
   fireworm_bpm
   setup, slow    -1.139 / -13.54  -0.249 / -0.576   -0.069 / -0.069
   hold, fast     -0.038 / -0.393  +0.042 / 0.000    +0.052 / 0.000
   =============  ===============  ================  ================

On the top the first round inserted 364 cells and resized 72, tied one
rail piece, buffered two scan outputs and rerouted 900 nets (543 of
37,561 untouched nets got new wiring beside new cells), in 1,427 s.
Before it, the top's routed nets broke the slew limit on 38 pins, worst
3.73 ns at a port buffer's input against 2.51 ns, all of them long nets
driven by ``buf_1``, ``nor2_1`` or ``nand4_1`` cells that the repair at
global routing had judged on its estimate. The worst setup path ran
from ``u_apb_bridge/addr[6]`` through a ``buf_2`` driving 456 fF (1.44
ns slew) and a ``nand4_1`` driving 154 fF (2.75 ns slew) into
``u_cfg_regs/reg_rdata[10]``.

The partition's stage was run a second time, with the scripts of commit
``c3350df`` (rail repair and setup repair without buffer removal added),
in a separate build folder, and gave the same DEF and netlist as the
signed-off one. The filler step under rail straps came later; the
partition has no strap, but ``make`` will run its ECO stage again.

5. Sign-off
===========

``signoff run signoff/bpm_channel.toml --record -j 7`` on the partition's
ECO variant ended ``SIGNOFF PASS bpm_channel: 28 passed``, drc in 2,764 s
of the first of two runs. The first run failed only because the pending
rows for slack and electrical no longer matched a miss.

.. table:: Partition sign-off, R09 against R10

   ============================  ====================  ====================
   figure                        R09 (ECO variant)     R10
   ============================  ====================  ====================
   setup slack, slow             +0.093 ns             +0.093 ns
   hold slack, fast              -0.020 ns             +0.035 ns
   slew, history SRAM inputs     0.730 ns over 0.595   within the limit
   port buffers                  3 scan outputs        all ports
   register clock latency, slow  2.23 ns               2.22 ns
   clock skew                    0.52 ns               0.53 ns
   clock power, typical          5.20 mW               5.20 mW
   power, workload run, typical  12.12 mW              12.12 mW
   static IR drop (limit)        0.078 % (0.2 %)       0.078 % (0.2 %)
   utilization                   54.6 %                54.6 %
   ============================  ====================  ====================

``signoff run signoff/fireworm_bpm.toml --record -j 8`` on the top's ECO
variant ran twice. The first run (25 minutes) failed drc on NW.b under
the rail strap (section 3) and reported antenna, ir and rtl as passing
under their pending rows. After the filler step and with those rows
removed, the second run ended:

.. code-block:: text

   SIGNOFF OPEN fireworm_bpm (not signed off): 27 passed; open: slack, clocks, electrical
   fail setup/func/slow_1p08V_125C: -0.068609 ns (at least 0), u_apb_bridge/addr[5]$_DFF_P_/Q to u_cfg_regs/reg_rdata[6]$_DFF_PN0_/D; 1 of 13624 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst output4900/X 335.1 fF (at most 300), output4840/X 330.9 fF (at most 300)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[16], scan_in[17], scan_in[20]
   fail port_skew/func/slow_1p08V_125C/adc_clk: 0.51384 ns (at most 0.5), u_stream_out/tbt_data[31]$_DFF_PN0_/CLK at 3.203, mean 3.717; 26 of 147 port registers over
   fail slew/func/typ_1p20V_25C: 416.14 ps (at most 150), u_pos_hist/ptr[1]$_DFFE_PN0P_/CLK; 29 of 6173 pins over

.. table:: Top sign-off, R08 against R10

   ============================  ======================  ======================
   figure                        R08                     R10
   ============================  ======================  ======================
   setup slack, slow             -1.050 ns, 84 endpts    -0.069 ns, 1 endpoint
   hold slack                    -0.004 ns               +0.033 ns
   slew over the limit           120 pins, 3.39 ns       none
   capacitance over the limit    102 pins, 395.9 fF      8 pins, 335.1 fF
   antenna nets over             5                       0
   static IR drop (limit)        1.673 % (1.0 %)         1.164 % (1.4 %)
   port-register skew            0.594 ns                0.514 ns
   register clock latency, slow  —                       3.72 ns (mean)
   clock-pin slew, typical       277 ps                  416 ps
   power, workload run           73.96 mW                69.34 mW
   clock power                   —                       15.26 mW
   die                           3,589.9 x 2,184.8 um    3,678.2 x 2,203.7 um
   utilization (flow_check)      47.4 %                  48.0 %
   DRC, LVS                      clean                   clean
   ============================  ======================  ======================

The worst IR points are ``u_gain_loop/rebuffer14647`` on VSS (14.0 mV at
1,064, 27 um) and ``delaybuf_67_adc_clk`` on VDD (12.2 mV at 1,110, 23
um), both in the strip. ``scripts/power/grid_margin.py`` scales both
levels' drops to 1.25 times full load: VDD 1.439 % and VSS 1.638 %
against 2 % (margin 0.36 %; R08 missed by 0.27 %). The rtl check notes
that 2 of 20,337 compare points (``u_position.pair_a[26]`` and ``[27]``)
rest on 20,000 random cycles rather than a proof.

The remaining misses have these causes, read from the reports and not
yet mended:

- The setup path runs from the APB bridge's address register through a
  ``buf_2`` fan-out tree to the register-read multiplexer of
  ``u_cfg_regs``, whose registers sit beside the partition pins across
  the strip.
- The 8 capacitance misses are ``buf_1`` port buffers driving output
  ports (``tbt_data[9]``, ``fa_data[9]`` and others) over long wires to
  the south edge.
- ``scan_in[16]``, ``[17]`` and ``[20]`` reach their first flop without
  the input buffer, as the partition's scan outputs did: the chains are
  stitched again after port buffering (``scan_stitch.tcl``).
- Clock-pin slew: 29 registers of ``u_pos_hist`` hang on a leaf with
  416 ps at typical; port-register skew is 14 ps over the limit.

6. Project checks
=================

On the final databases (both ECO variants):

- ``scripts/dft/scan_shift.sh fireworm_bpm 6_final`` passes 21 chains,
  with the 10 flops of the specification's unscanned table outside them.
- ``scripts/dft/gate_check.sh fireworm_bpm`` passes: 5,825 of 6,173 top
  flops gated (94.4 %), every root gate's enable from a register, every
  test enable on ``test_mode``.
- ``scripts/flat_timing.sh`` reads a skew across the hierarchy of 1.814
  ns (target 0.8 ns), a latency spread of 1.162 ns at slow, flat setup
  -0.118 ns and flat hold -0.081 ns.

``scripts/power/mode_power.sh`` on the two final netlists with their
extracted SPEF, at the typical corner, gave the mode powers below
(estimates; ``doc/power.rst`` gives the method).

.. table:: Mode powers, R08 against R10 (estimate, typical corner)

   ======================  ==========  ==========
   figure                  R08         R10
   ======================  ==========  ==========
   full load               77.75 mW    73.14 mW
   orbit-only              66.51 mW    61.45 mW
   orbit-only share        85.5 %      84.0 %
   idle, standard cells    19.58 mW    12.66 mW
   idle share of cells     25.5 %      17.5 %
   flops behind a gate     97.9 %      97.8 %
   ======================  ==========  ==========

Of the 12.66 mW in idle, 9.96 mW is clock ahead of the root gates:
3.25 mW at the four partition pins, 3.92 mW in the top's free-running
tree and 2.50 mW in 101 delay buffers that match the partitions'
insertion delay.

7. Not done in this run
=======================

- The top was built with the partition views written from the first ECO
  of R09, and its ECO scripts changed after its run (the filler step). The second ECO of the partition changed its Liberty views, most
  at ``scan_out[2]`` (1.06 ns at slow, since the port now has a buffer)
  and at ``cap_state[1]`` (0.35 ns). ``make`` therefore redoes the top
  from its clock tree; the top's sign-off above already reads the new
  views.
- The top's trunks stay on the 40 um channel pitch (section 3).
- The partition's stages up to routing are those of R09, built before
  ``clock_split.tcl`` learned to split a buffer until it is within the
  fanout limit; ``make`` redoes the partition from its clock tree. The
  ECO stage splits such buffers on the routed database.
- ``scan_stitch.tcl`` still connects a chain's ends past the port
  buffers; the ECO adds output port buffers, but the three top scan
  inputs stay open.
