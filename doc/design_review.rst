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
the fix now in the specification (or the reason for none) and the
testbench run or flow run that covers it. Testbench runs are named by
their plusargs in ``design.json``; flow runs by their record in
``runs/``.

2. Findings of the first review
===============================

The first review found nine serious and eight minor faults.

.. table:: First review

   ===  ============================================  ========  ===================================================  ===========================================
   no.  failing case                                  severity  fix                                                  covered by
   ===  ============================================  ========  ===================================================  ===========================================
   1    A third-order CIC and a channel-side FIR      serious   First-order integrate and dump over exactly one      ``test=workload``: worst
        made each word span 18 turns, so words                  turn, correction on that word, deswitch in the       ``position_latency_cycles`` over every
        after a switch edge mixed two positions and             top, FIR on each electrode's deswitched stream.      turn, the first turn of each dwell
        turn 0 of a dwell reached its position word             Latency 183 cycles.                                  included (goal 294)
        1,882 cycles late.
   2    A reset cleared the sums but not the          serious   Fill count per position. Nothing is subtracted       ``test=adc_reset``: ACC sums and
        history SRAM, so stale entries were                     until 128 entries of the position are written.       coefficients against the model after
        subtracted and the gain loop divided 0 by 0.                                                                 ``adc_rst_n`` alone in mid-traffic
   3    Capture or history readout in idle hung       serious   Readout gates open on the mode enable or the         ``test=idle`` and ``test=orbit``: capture,
        APB, because the readout path had no clock.             bridge's readout-busy bit. ``A_MEN`` only in the     history and position-history readout
                                                                read cycle.
   4    Gating at a turn boundary froze words in      serious   Mode applied at the first sample of a dwell,         ``test=modes``: changes at and away
        flight, and stale words left as new valid               gates downstream open three more turns, the first    from dwell boundaries against the model
        positions after idle.                                   turn of the new mode is a restart.
   5    A 97- or 101-sample turn gave garbage         serious   Every turn's length is checked and a bad turn is     ``test=marker``: early and missing
        marked valid.                                           a restart. Offset changes act at a dwell boundary.   markers, offset write while running
   6    Registered ``rst_n`` ports became scan        serious   Per-partition reset stages inside ``reset_sync``,    ``scripts/dft/scan_shift.sh`` on both placed
        flops that reset the partition while                    bypassed by ``test_mode`` and not scanned.           levels: every chain shifts, reset phase
        shifting.                                               ``rst_n`` is the one unregistered partition port.
   7    Clock gates added by synthesis had no test    serious   Turn-rate groups gated in RTL through ``clk_gate``   flow check in CI (gate test enables);
        enable, so scan dropped bits.                           with its test enable on ``test_mode``. Gates added   ``scripts/dft/scan_shift.sh``
                                                                by synthesis get theirs tied by a scripted step.
   8    The upper SRAM of a stacked pair had no pin   serious   History SRAM at the north edge over a band of at     partition placement and the floorplan
        access.                                                 least 40 um, side gaps of at least 20 um beside      check in CI
                                                                the capture SRAM.
   9    Orbit-only cannot reach 75% of full load      serious   Front end cut to its least. The target stands and    mode power measurement on the
        with turn-rate stopped functions.                       is measured.                                         synthesized netlists
   10   A write answered PSLVERR could land after a   minor     After its reset the ``adc_clk`` side accepts a       ``test=adc_reset``
        short ``adc_clk`` reset.                                request only after seeing it low.
   11   Dwell sums could wrap on long dwells.         minor     Dwell at most 256 turns, 32-bit dwell sum of         ``test=blank_dwell``
                                                                24-bit words.
   12   Holding mixer operands during blanking did    minor     Blanking forces the sample to zero.                  ``test=blank_dwell``
        not blank.
   13   A gain loop on corrected sums overshoots.     minor     History holds uncorrected words.                     ``test=gain``
   14   Mirroring the wrong partitions left two       minor     ADC pins at each partition's east end, ``u_chan1``   top placement and the pin-side check
        800 um from their ADC pins.                             and ``u_chan3`` mirrored.
   15   The tool's utilization counts partitions as   minor     Utilization per level over its own placeable area,   floorplan check
        macros at the top.                                      reported by the project's script.
   16   Choosing ``FIR_TAPS`` by cell count looked    minor     None. The range is given and the coefficients are    synthesis record in ``runs/``
        like logic added for size.                              designed for every count in it.
   17   If the partition abstract hides its           minor     The first top grid run records what the analysis     first top-level IR run (not run yet)
        TopMetal1 straps, the channel trunks carry              sees, and the trunks are sized by it.
        the whole current.
   ===  ============================================  ========  ===================================================  ===========================================

3. Findings of the second review
================================

The second review read the plan and the requirements without running
anything. All three of its cases held for the plan.

.. table:: Second review

   ===  ============================================  ========  ===================================================  ===========================================
   no.  failing case                                  severity  fix                                                  covered by
   ===  ============================================  ========  ===================================================  ===========================================
   18   After a beam loss the windows fill with       serious   ``BEAM_THRESH``: a dwell below it clears every       ``test=gain``: beam loss after
        noise, and the gain loop writes noise ratios            position's fill count and sums, so the loop holds    convergence, coefficients held, updates
        or divides by zero.                                     the last good coefficients. A zero denominator       only after full windows with beam
                                                                keeps the coefficient.
   19   A reset of one side of the bridge loses a     serious   Request synchronizer resets to 1. An ``adc_rst_n``   ``test=apb_reset`` and
        write (APB reset during a capture read) or              pulse sets an APB-domain flag that ends the          ``test=adc_reset``
        applies a rejected one (short ADC reset).               transfer with PSLVERR. After an APB reset the
                                                                request waits for the other side to be idle.
   20   Blanking makes the first turn of each dwell   moderate  ``BLANK_GAIN`` scales the word of a blanked turn     ``test=blank_dwell``: mean sum at dwells
        low, so the mean sum depends on the dwell               by 98 / (98 - ``BLANK``) in the correction's         of 4 and 256 turns within 0.2%
        length.                                                 shared multiplier.
   ===  ============================================  ========  ===================================================  ===========================================

4. Findings of the verification runs
====================================

The following cases came from bench runs and probes against the RTL.
Neither is fixed, and both stand open.

.. table:: Findings of the verification runs

   ===  ============================================  ========  ===================================================  ===========================================
   no.  failing case                                  severity  fix                                                  covered by
   ===  ============================================  ========  ===================================================  ===========================================
   21   Two markers closer together than              moderate  Open. The RTL restarts its phase count at the        ``test=marker_close``, failing, listed in
        ``TURN_OFFSET``: the sample turn before the             second marker, so it closes the earlier sample       ``tb/pending``
        on-time marker is closed by the second                  turn five phases late. The turn should close at
        marker's count and taken as 103 samples long,           ``TURN_OFFSET`` after the on-time marker.
        so a good turn is dropped.
   22   Three early markers within about 50 cycles    moderate  Open. The gate tail after a switch to idle is        a probe run, not in the bench (latency
        of a switch to idle: the last good turns'               counted in turn starts, so fast early markers end    1,457 cycles against at most 294)
        words stay in the partitions until full                 it before the words have left.
        load returns, against section 5.1 of the
        specification.
   ===  ============================================  ========  ===================================================  ===========================================
