.. ======================================================================
.. design_review.rst        review findings and their cover
.. ======================================================================

===============================
fireworm-bpm design review
===============================

1. Scope
========

The architecture was reviewed against the requirements before design
work started, and reviewed again later by reading the plan alone. Each
row below gives a case that fails in the reviewed plan, its severity,
the fix now in the specification (or the reason for none), and the
testbench run or flow run that covers it with its state. Testbench runs
are named by their plusargs in ``design.json`` and flow runs by their
name in *Runs* (``runs/runs.rst``). The R13a sign-off bench is the
twelve testbench runs of the sign-off run on the R13a top, all of which
pass. A row
passes when its cover passes, stands open while a figure misses its
target, and is closed when nothing is left to run.

2. Findings of the first review
===============================

The first review found nine serious and eight minor faults.

.. table:: First review

   ===  ============================================  ========  ===================================================  ==================================================
   no.  failing case                                  severity  fix                                                  covered by and state
   ===  ============================================  ========  ===================================================  ==================================================
   1    A third-order CIC and a channel-side FIR      serious   First-order integrate and dump over exactly one      ``+test=workload``: worst
        made each word span 18 turns, so words                  turn, correction on that word, deswitch in the       ``position_latency_cycles`` over every turn, the
        after a switch edge mixed two positions and             top, FIR on each electrode's deswitched stream.      first turn of each dwell included (goal 294).
        turn 0 of a dwell reached its position word             Latency 183 cycles.                                  Passes with 183 cycles (R13a sign-off bench).
        1,882 cycles late.
   2    A reset cleared the sums but not the          serious   Fill count per position. Nothing is subtracted       ``+test=adc_reset``: ACC sums and coefficients
        history SRAM, so stale entries were                     until 128 entries of the position are written.       against the model after ``adc_rst_n`` alone in
        subtracted and the gain loop divided 0 by 0.                                                                 mid-traffic. Passes (R13a sign-off bench).
   3    Capture or history readout in idle hung       serious   Readout gates open on the mode enable or the         ``+test=idle`` and ``+test=orbit``: capture,
        APB, because the readout path had no clock.             bridge's readout-busy bit. ``A_MEN`` only in the     history and position-history readout. Both pass
                                                                read cycle.                                          (R13a sign-off bench).
   4    Gating at a turn boundary froze words in      serious   Mode applied at the first sample of a dwell,         ``+test=modes``: changes at and away from dwell
        flight, and stale words left as new valid               gates downstream open three more turns, the first    boundaries against the model. Passes (R13a sign-off
        positions after idle.                                   turn of the new mode is a restart.                   bench).
   5    A 97- or 101-sample turn gave garbage         serious   Every turn's length is checked and a bad turn is     ``+test=marker``: early and missing markers,
        marked valid.                                           a restart. Offset changes act at a dwell boundary.   offset write while running. Passes (R13a sign-off
                                                                                                                     bench).
   6    Registered ``rst_n`` ports became scan        serious   Per-partition reset stages inside ``reset_sync``,    ``scripts/dft/scan_shift.sh`` on both routed
        flops that reset the partition while                    bypassed by ``test_mode`` and not scanned.           levels (R12, R13a): every chain shifts, and the
        shifting.                                               ``rst_n`` is the one unregistered partition port.    10 flops outside the chains are those of the
                                                                                                                     specification's unscanned table. Passes.
   7    Clock gates added by synthesis had no test    serious   Turn-rate groups gated in RTL through ``clk_gate``   ``flow_check`` on both routed levels (R12, R13a):
        enable, so scan dropped bits.                           with its test enable on ``test_mode``. Gates added   59 gates in the partition and 128 at the top, each
                                                                by synthesis get theirs tied by a scripted step.     with its test enable on ``test_mode``, and every
                                                                                                                     chain shifts. Passes.
   8    The upper SRAM of a stacked pair had no pin   serious   History SRAM at the north edge over a band of at     Partition placement and ``flow_check`` (R08): band
        access.                                                 least 40 um, side gaps of at least 20 um beside      of 56.70 um, side gaps of 21.12 and 21.44 um,
                                                                the capture SRAM.                                    routed without DRC or pin-access markers. R12's
                                                                                                                     routed partition: band of 56.70 um, side gaps of
                                                                                                                     32.58 and 32.06 um, sign-off DRC clean. Passes.
   9    Orbit-only cannot reach 75% of full load      serious   Front end cut to its least. The target stands and    Mode power: orbit-only 90.2 % on the synthesized
        with turn-rate stopped functions.                       is measured.                                         netlists (R04) and 86.0 % on the routed ones (R13a,
                                                                                                                     estimate), against 75 %. Open.
   10   A write answered PSLVERR could land after a   minor     After its reset the ``adc_clk`` side accepts a       ``+test=adc_reset``: write across a short
        short ``adc_clk`` reset.                                request only after seeing it low.                    ``adc_rst_n`` pulse. Passes (R13a sign-off bench).
   11   Dwell sums could wrap on long dwells.         minor     Dwell at most 256 turns, 32-bit dwell sum of         ``+test=blank_dwell``: dwells of 256 turns. Passes
                                                                24-bit words.                                        (R13a sign-off bench).
   12   Holding mixer operands during blanking did    minor     Blanking forces the sample to zero.                  ``+test=blank_dwell``. Passes (R13a sign-off
        not blank.                                                                                                   bench).
   13   A gain loop on corrected sums overshoots.     minor     History holds uncorrected words.                     ``+test=gain``. Passes (R13a sign-off bench).
   14   Mirroring the wrong partitions left two       minor     ADC pins at each partition's east end, ``u_chan1``   ``flow_check`` on the routed top (R13a):
        800 um from their ADC pins.                             and ``u_chan3`` mirrored.                            ``u_chan1`` and ``u_chan3`` mirrored, every pin on
                                                                                                                     the south edge in its order. Passes.
   15   The tool's utilization counts partitions as   minor     Utilization per level over its own placeable area,   ``flow_check``: partition 53.2 % (R12) and top
        macros at the top.                                      reported by the project's script.                    46.5 % (R13a) after routing, against 52 % within 4
                                                                                                                     points. Open.
   16   Choosing ``FIR_TAPS`` by cell count looked    minor     None. The range is given and the coefficients are    R01: every count from 8 to 24 synthesized,
        like logic added for size.                              designed for every count in it.                      ``FIR_TAPS`` set to 8. Closed.
   17   If the partition abstract hides its           minor     The first top grid run records what the analysis     Sign-off's ir check on the routed top (R13a):
        TopMetal1 straps, the channel trunks carry              sees, and the trunks are sized by it.                1.024 % on VDD against 1.4 %, worst in the strip
        the whole current.                                                                                           beside the clock pin. What the analysis sees of
                                                                                                                     the partition straps is not recorded. Passes.
   ===  ============================================  ========  ===================================================  ==================================================

3. Findings of the second review
================================

The second review read the plan and the requirements without running
anything. All three of its cases held for the plan.

.. table:: Second review

   ===  ============================================  ========  ===================================================  ==================================================
   no.  failing case                                  severity  fix                                                  covered by and state
   ===  ============================================  ========  ===================================================  ==================================================
   18   After a beam loss the windows fill with       serious   ``BEAM_THRESH``: a dwell below it clears every       ``+test=gain``: beam loss after convergence,
        noise, and the gain loop writes noise ratios            position's fill count and sums, so the loop holds    coefficients held, updates only after full windows
        or divides by zero.                                     the last good coefficients. A zero denominator       with beam. Passes (R13a sign-off bench).
                                                                keeps the coefficient.
   19   A reset of one side of the bridge loses a     serious   Request synchronizer resets to 1. An ``adc_rst_n``   ``+test=apb_reset`` and ``+test=adc_reset``. Both
        write (APB reset during a capture read) or              pulse sets an APB-domain flag that ends the          pass (R13a sign-off bench).
        applies a rejected one (short ADC reset).               transfer with PSLVERR. After an APB reset the
                                                                request waits for the other side to be idle.
   20   Blanking makes the first turn of each dwell   moderate  ``BLANK_GAIN`` scales the word of a blanked turn     ``+test=blank_dwell``: mean sum at dwells of 4 and
        low, so the mean sum depends on the dwell               by 98 / (98 - ``BLANK``) in the correction's         256 turns within 0.2 %. Passes (R13a sign-off
        length.                                                 shared multiplier.                                   bench).
   ===  ============================================  ========  ===================================================  ==================================================

4. Findings of the verification runs
====================================

The following cases came from bench runs and probes against the RTL.
Both are fixed in the RTL and covered by the sign-off bench.

.. table:: Findings of the verification runs

   ===  ============================================  ========  ===================================================  ==================================================
   no.  failing case                                  severity  fix                                                  covered by and state
   ===  ============================================  ========  ===================================================  ==================================================
   21   Two markers closer together than              moderate  ``turn_timing`` hands a turn start whose sample      ``+test=marker``: close markers after a dwell
        ``TURN_OFFSET``: the sample turn before the             turn has not begun to a second slot, which counts    start, as a dwell boundary, three in a row, and
        on-time marker is closed by the second                  down to that sample turn's first sample. The turn    overtaken by a smaller offset. Passes (sign-off
        marker's count and taken as 103 samples                 before the on-time marker then closes at             bench on the RTL). ``+test=marker_close`` stays as
        long, so a good turn is dropped.                        ``TURN_OFFSET`` after it. At most two sample turns   a run of its own outside the bench.
                                                                wait to begin (specification, section 2.1).
   22   Three early markers within about 50 cycles    moderate  ``mode_ctrl`` counts the gate tails in cycles, 294   ``+test=marker``: three early markers 16 cycles
        of a switch to idle: the last good turns'               for the units after a stopped function and 15 for    apart after a switch to idle, and in every run
        words stay in the partitions until full load            the front, from the first sample of the new dwell    each position word within 294 cycles of its last
        returns, against section 5.1 of the                     (specification, section 5.1).                        sample. Passes (sign-off bench on the RTL).
        specification.
   ===  ============================================  ========  ===================================================  ==================================================

5. Findings of the interface review
===================================

Each case in which two requests meet was checked against the RTL, and
three faults were found, all now fixed in the RTL. The first two are
covered by the bench, and the third rests on reading the RTL.

.. table:: Findings of the interface review

   ===  ============================================  ========  ===================================================  ==================================================
   no.  failing case                                  severity  fix                                                  covered by and state
   ===  ============================================  ========  ===================================================  ==================================================
   23   A bus read of ``ACC_I_LO`` that reaches the   moderate  ``gain_loop`` holds bus reads of the window sums     ``+test=gain``: one ``ACC_I_LO`` read near each of
        ``adc_clk`` side within about 11 cycles of              off while it takes the sums of one of its reads      31 snapshot points, 80 cycles before to 40 after,
        one of the gain loop's four window-sum reads            (*fireworm-bpm interface*, section 2.8).             coefficients and positions against the model.
        is served next, and its snapshot reloads the                                                                 Passes (bench on the RTL).
        sums that the loop is still taking, so the
        coefficients of channels 2 and 3 are
        computed from another position's sums.
   24   ``apb_presetn`` falling in the APB cycle      minor     ``apb_regs`` loads the request's fields only at the  ``+test=apb_reset``: ``apb_presetn`` falls shortly
        after a request is raised lets the                      edge that raises the request and holds them until    before the edge that ends a write's wait state
        ``adc_clk`` side take the address, direction            the next one.                                        while the pins carry another access, 24 rounds.
        and write data that the pins carry in reset,                                                                 Passes (bench on the RTL).
        so an access that the master never issued
        can be performed.
   25   ``adc_rst_n`` rising while ``adc_clk`` is     minor     The APB side now refuses transfers until the         No bench run stops ``adc_clk``. The outcome rests
        stopped: the APB side stops refusing                    ``adc_clk`` side reports ready again (row 28), so    on reading the RTL. Open.
        transfers, but the ``adc_clk`` side leaves              they end with PSLVERR while its clock is stopped.
        reset later with the request already high,
        and the transfer is never answered.
   ===  ============================================  ========  ===================================================  ==================================================

6. Findings of the RTL review
=============================

A review of the top's RTL against the specification and the language
standard found three further faults, all fixed in the RTL.

.. table:: Findings of the RTL review

   ===  ============================================  ========  ===================================================  ==================================================
   no.  failing case                                  severity  fix                                                  covered by and state
   ===  ============================================  ========  ===================================================  ==================================================
   26   After a change back to full load the gain     moderate  ``mode_ctrl`` also opens each root gate from the     ``+test=gain``: returns to full load from
        loop takes no snapshot in the first dwell:              boundary that takes a mode needing it and while      orbit-only and from idle, snapshot by the first
        its gate opens one cycle after the dwell                that mode is pending, so every unit sees the edge    dwell's snapshot point and coefficients against
        start that applies the mode, so the loop                of its dwell start.                                  the model. Passes (bench on the RTL).
        never sees that dwell start, and the
        coefficients come one dwell late.
   27   The deswitch index is signed, so in a         moderate  The index is the unsigned ``2'(e) - pos_q``. No      ``scripts/dft/xprop.sh``: the deswitch alone in
        four-state simulator two of the four                    other index of the RTL is signed or can leave its    each position, and the top with known samples,
        electrode words are unknown in every                    range in operation.                                  every data word known while valid. Passes.
        position, and ``tbt_data``, ``fa_data`` and
        the capture reads with them.
   28   The APB side's ``adc_rst_n`` flag reaches     serious   The flag is gone. The ``adc_clk`` side's ready       Sign-off's crossings check, and
        the sequencer, ``apb_pready``,                          level and the APB side's resync level, each through  ``+test=adc_reset``: reset pulses swept across
        ``apb_pslverr`` and the read-data gate                  ``sync_2ff``, carry a reset across, and the          writes and reads, judged by *fireworm-bpm
        without a synchronizer, so its flops can                response word has no reset (specification, section   interface*, section 2.9. Both pass.
        take a reset differently: the bus hangs, a              4.3).
        transfer that the reset overlapped ends
        OKAY, or the read data is taken while it is
        cleared.
   ===  ============================================  ========  ===================================================  ==================================================
