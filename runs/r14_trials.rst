.. ======================================================================
.. r14_trials.rst           R14, top trials on R13a and bench fix
.. ======================================================================

=================================================
R14: delay chains, clock-pin slew, bench and APB
=================================================

1. Delay chains ahead of the root gates (R14a)
==============================================

In idle, 1.47 mW of the top's 9.59 mW of standard-cell power is in the
112 ``buf_8`` delay buffers that the tree builder put ahead of the top's
root gates (``doc/power.rst``, section 3). They balance the top's
branches to the partitions' insertion delay and run in every mode. Idle
misses its 15 % target by 0.52 mW, so the miss closes once about 0.61 mW
comes out of cells that run in both idle and full load.

Each cell was tried in the place of the 87 delay buffers that drive
only the next one, on R13a's routed wires at typical, with the clock's
own activity (OpenROAD, ``replace_cell`` and ``report_power
-instances``):

.. table:: Chain cells on R13a's routed wires (typical)

   ========================  ===============  ================  ==============
   cell                      delay per cell   power per cell    power per ns
   ========================  ===============  ================  ==============
   ``sg13g2_buf_8``          70.6 ps          11.9 uW           168 uW
   ``sg13g2_buf_4``          94.2 ps          6.9 uW            73 uW
   ``sg13g2_buf_2``          87.9 ps          4.8 uW            54 uW
   ``sg13g2_buf_1``          104.0 ps         3.8 uW            36 uW
   ``sg13g2_dlygate4sd1_1``  170.8 ps         5.2 uW            31 uW
   ``sg13g2_dlygate4sd3_1``  423.3 ps         7.2 uW            17 uW
   ========================  ===============  ================  ==============

``flow/scripts/cts_top.tcl`` now runs ahead of the common tree finish at
the top. It finds the chains of delay buffers that no clock gate stops,
removes every cell but the last of each, and fills the arrival back in
from ``CTS_DELAY_CELLS``: the slowest cell that does not overshoot goes
in ahead of the last one, and the last cell placed takes the candidate
that lands closest. Each step is judged on the placement estimate.
R14a ran the top from R13a's placement (cores 0 to 6, 7 threads) to
global route:

.. code-block:: text

   cts_top: delaybuf_74_adc_clk, 14 cells, rebuilt with 3, arrival 2.166 ns, off by -0.038 ns
   cts_top: 21 chains, 78 delay buffers removed, 45 cells added, worst arrival change 0.039 ns

.. table:: R14a against R13a before routing (flow's figures, slow corner)

   ====================================  ===============  ===============
   figure                                R13a             R14a
   ====================================  ===============  ===============
   always-on clock cells                 252              223
   their power (typical, estimate)       4.119 mW         3.474 mW
   of which delay chains                 1.389 mW         0.665 mW
   port registers' mean clock arrival    4.243 ns         4.269 ns
   tree, after repair                    -0.35 / +0.06    -0.33 / +0.03
   global route overflow                 0                0
   global route report, setup            -0.53 ns         -0.67 ns
   global route report, TNS              -24.77 ns        -40.65 ns
   hold endpoints repaired there         432              563
   hold after repair, global route       +0.060 ns        -0.037 ns
   ====================================  ===============  ===============

The power of the always-on cells is ``report_power -instances`` at
typical on the tree database with placement parasitics, so it is an
estimate. The 0.645 mW that came out would bring idle to about (9.59 -
0.645) / (60.45 - 0.645) = 14.95 % of full load, just inside the target.
The delay buffers at the ends of the chains, and those alone on their
net, are still ``buf_8``. Setup at global route is 0.14 ns worse than
R13a's. Its worst path, ``u_position/state[0]`` to
``u_position/rem[26]``, is R13a's worst at that point (to ``rem[25]``)
and has no rebuilt cell on it. R13a's route and ECO took -0.53 ns at the
same point to -0.262 ns. Hold needed more repair than R13a's. A likely
cause, not measured here, is that the delay cells scale from slow to
fast unlike the buffers, so the rebuilt branches move against the others
at the fast corner.

R14a was then routed and taken through the ECO (7 threads on any free
core, at low priority beside the release run):

.. table:: R14a after routing (ECO's own extraction, slow corner scaled)

   ==================  ==========================  ==========================
   stage               R13a                        R14a
   ==================  ==========================  ==========================
   ECO, before         -1.121 / -0.099 ns          -0.990 / -0.182 ns
   ECO, round 1        -0.297 / +0.040 ns          -0.287 / -0.015 ns
   ECO, round 2        -0.262 / +0.050 ns          -3.307 / +0.061 ns
   round 2, no setup   —                           -0.336 / +0.060 ns
   buffers
   ==================  ==========================  ==========================

Hold is given at slow; at fast R14a ended at +0.037 ns. The first
second round inserted 211 cells and ended at -3.307 ns once routed: its
setup repair had strung about 50 ``buf_1`` rebuffers in series on the
paths into ``u_gain_loop/g_part[*].rem_reg``, the fault that R14b met
in ``u_magnitude`` (section 2). The second round now repairs setup
without inserting buffers (``ECO_SETUP_BUFFERING`` 0, ``flow/Makefile``).
Run again that way, it read -0.206 ns on its estimate of the changed
nets and -0.336 ns routed, 0.05 ns worse than its first round. The flow already
removes such chains after placement and after the tree
(``buffer_chains.tcl``), but the ECO cannot, since the repairs refuse
read parasitics once a routed net has been edited.

The mode powers of R14a's routed top with R12's partition
(``scripts/power/mode_power.sh``, typical corner, the flow's extracted
parasitics, an estimate) are given below against R13a's, which the
release run measured again.

.. table:: Mode powers, R13a against R14a (typical, estimate)

   ==================================  ===============  ===============
   figure                              R13a             R14a
   ==================================  ===============  ===============
   full load, standard cells           60.453 mW        59.877 mW
   orbit-only, standard cells          52.741 mW        52.147 mW
   idle, standard cells                9.589 mW         8.947 mW
   idle over full load (cells)         15.9 %           14.9 %
   orbit-only over full load           86.0 %           85.8 %
   ==================================  ===============  ===============

Idle fell by 0.642 mW, as the estimate on the tree database gave, and
its ratio meets the 15 % target. R14a has not been through sign-off, and
its setup is 0.07 ns worse than R13a's.

2. Clock-pin slew in the ECO (R14b)
===================================

The R13a sign-off read 180.19 ps at typical on
``g_port[2].u_port_regs/acc_sel[1]`` against 150 ps. The register
hangs on ``clknet_3_6_1_adc_clk_free_regs``, whose ``buf_8`` also drives
four leaf buffers up to 820 um away (0.29 pF of wire). Sized up to
``buf_16`` in OpenSTA on R13a's routed wires, the pin read 111.5 ps at
typical (182 ps before). The ECO now gives the driver of a clock net the
next drive strength when a register clock pin on it is over
``ECO_CLOCK_PIN_SLEW`` (0.20 ns at slow), after the repairs, since they
refuse the read parasitics once a cell of a routed net has been swapped
(EST-0104 on the first attempt).

R14b ran one more ECO round with the step on R13a's ECO variant (cores
6 and 7, 2 threads), then sign-off's clock and slack groups:

.. code-block:: text

   eco: clock net clknet_3_6_1_adc_clk_free_regs at 0.303 ns slew, sg13g2_buf_8 sized up to sg13g2_buf_16
   pass slew/func/typ_1p20V_25C: 123.04 ps (at most 150), g_port[0].u_port_regs/acc_q_q[0]$_DFF_P_/CLK; 0 of 6173 pins over
   pass port_skew/func/slow_1p08V_125C/adc_clk: 0.47872 ns (at most 0.5) ...; 0 of 147 port registers over
   fail setup/func/slow_1p08V_125C: -1.0122 ns (at least 0), u_magnitude/k[0]$_DFFE_PN0P_/Q to u_magnitude/mag[3]$_DFF_P_/D; 13 of 13627 endpoints miss

The clock group passes, so the step closes ``fireworm_bpm:clocks`` on
that database. The round also made setup worse, from -0.262 to -1.012
ns. Its setup repair inserted 226 buffers and read -0.012 ns on the
placement estimate of the changed nets, but it had put a chain of 30
``buf_1`` rebuffers (``u_magnitude/rebuffer14576`` to ``14604``, 3.6 ns)
on the path into ``u_magnitude/mag[3]``. A third round is therefore no
fix for the top's setup, and the slew step runs in the ECO's first round
of the next top run.

3. Lower strip with more Metal3 (R14c)
======================================

R13b's strip of 244.76 um (7 rows fewer than R13a) kept 20 overflow at
global route, Metal3 7 and Metal5 12, all at the east SRAM's inner edge
(``runs/r13_gate_split.rst``). The strip's cells leave most of its
Metal3 free (48.5 % used at global route), while ``METAL3_ADJUSTMENT``
held 35 % of its tracks back for pin access. R14c took the strip to
244.76 um and the adjustment to 0.25, with the delay chains of R14a,
from synthesis to global route (cores 8 to 14, 7 threads):

.. table:: R14c against R13a at global route (flow's figures)

   ==================================  ===============  ===============
   figure                              R13a             R14c
   ==================================  ===============  ===============
   ``STRIP_ROWS``                      271.22 um        244.76 um
   ``METAL3_ADJUSTMENT``               0.35             0.25
   overflow, extra rounds              0, 6 rounds      0, 17 rounds
   setup after repair (slow)           -0.441 ns        -0.418 ns
   hold after repair (fast)            +0.060 ns        -0.308 ns
   utilization (``flow_check``)        46.5 % (ECO)     48.3 %
   ==================================  ===============  ===============

Global route converges and the utilization reaches the floorplan
check's 48 %. The hold left after repair is a scan input
(``u_cfg_regs/cap_post[2]`` at SCD), for the ECO. The detailed router
then cleared the pin access with 10 % fewer Metal3 tracks held back:
20,520, 3,874, 3,221, 22 and 0 markers (R13a 18,954 to 0), and two
antenna rounds routed clean, in 57 minutes at low priority. R14c's ECO
had not finished when this record was written.

4. Random test of the bench
===========================

``+test=random +seed=3 +cycles=150000`` stopped at the bench's watchdog
on the unchanged RTL (``BENCH FAIL: 1 errors``, no position word after
cycle 24,053). The early-marker action set its next marker from
``last_marker``, which stays behind by whole turns after a
dropped-marker action, so the marker fell in the past and never fired.
It now counts from the current cycle, which is the same value when no
marker was dropped.

.. table:: Random test before and after the fix

   ==================================================  ================  ==========
   run                                                 before            after
   ==================================================  ================  ==========
   ``+test=random +seed=3 +cycles=150000``             BENCH FAIL        BENCH PASS
   ``+test=random``, seeds 4, 5 and 6, 150,000 cycles  —                 BENCH PASS
   ``tb/run.sh``, every run                            12 of 12          12 of 12
   ==================================================  ================  ==========

Seeds 1 and 2 of the sign-off bench give the same log as before
(``+verbose``, compared byte for byte). The RTL did not change.

5. Requests that meet, against the RTL
======================================

Every case of *fireworm-bpm interface*, sections 2.7 to 2.9, was read
against the RTL. Six outcomes were corrected (``BLANK_GAIN`` is taken at
each turn start, an access during an ADC reset ends with PSLVERR after
one wait state, and the SRAM contents stay readable after an ADC reset)
and fourteen cases were added. Three faults were found, each confirmed
in a stand-alone Verilator simulation that is not kept: a bus
``ACC_I_LO`` read can reload the sums that the gain loop is still
taking, an APB reset one cycle into a request can perform an access that
the master never issued, and an ADC reset released while ``adc_clk`` is
stopped leaves the next transfer unanswered. They are rows 23 to 25 of
the design review, and the first is the pending row
``acc_read_gain_loop``. The RTL was not changed.
