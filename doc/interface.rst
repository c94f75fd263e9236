.. ======================================================================
.. interface.rst            ports and registers of fireworm-bpm
.. ======================================================================

===============================
fireworm-bpm interface
===============================

1. Conventions
==============

Every signal is active high unless its name ends in ``_n``. Buses are
little-endian packed vectors. Numbers are two's complement where the
table says *signed*. A cycle means one period of ``adc_clk`` (8.50 ns)
unless the APB clock is named.

Port cycles are counted at the pins of ``fireworm_bpm``: cycle *c* is the
``adc_clk`` period that ends with the rising edge at which the inputs of
that cycle are sampled. An output that changes at the edge ending cycle
*c* is first seen in cycle *c* + 1.

2. Top level ``fireworm_bpm``
=============================

2.1 Ports
---------

The top-level ports are listed below, grouped by interface. Every signal
port lies on the south edge in the pin order of section 4.

.. table:: Ports of ``fireworm_bpm``

   ====================  =====  =====  =========================================
   port                  dir    width  function
   ====================  =====  =====  =========================================
   ``adc_clk``           in     1      sample clock, 117.7 MHz
   ``adc_rst_n``         in     1      asynchronous reset of the sample domain
   ``adc_ch0_data``      in     16     channel 0 sample, signed
   ``adc_ch1_data``      in     16     channel 1 sample, signed
   ``adc_ch2_data``      in     16     channel 2 sample, signed
   ``adc_ch3_data``      in     16     channel 3 sample, signed
   ``rev_marker``        in     1      revolution marker, one cycle per turn
   ``sw_ctrl``           out    4      switch matrix control, one-hot position
   ``tbt_valid``         out    1      turn-by-turn word valid
   ``tbt_tag``           out    2      word kind: 0 X, 1 Y, 2 sum, 3 status
   ``tbt_data``          out    32     turn-by-turn word
   ``fa_valid``          out    1      fast-acquisition word valid
   ``fa_tag``            out    2      word kind: 0 X, 1 Y, 2 sum, 3 status
   ``fa_data``           out    32     fast-acquisition word
   ``apb_pclk``          in     1      APB clock, 50 MHz, asynchronous
   ``apb_presetn``       in     1      asynchronous reset of the APB domain
   ``apb_paddr``         in     16     byte address, bits [1:0] ignored
   ``apb_psel``          in     1      select
   ``apb_penable``       in     1      enable
   ``apb_pwrite``        in     1      write
   ``apb_pwdata``        in     32     write data
   ``apb_prdata``        out    32     read data
   ``apb_pready``        out    1      ready
   ``apb_pslverr``       out    1      error response
   ``scan_en``           in     1      scan shift enable
   ``test_mode``         in     1      test mode (clock gates open, reset bypass)
   ``scan_in``           in     21     scan chain inputs
   ``scan_out``          out    21     scan chain outputs
   ====================  =====  =====  =========================================

The scan chains are assigned as follows. Bits [4k+3:4k] are the four
chains of partition ``u_chan``\ *k*, bits [19:16] are the top's own
``adc_clk`` chains and bit 20 is the top's ``apb_pclk`` chain. In the RTL
``scan_out`` is driven low, and the chains are stitched after synthesis.

2.2 Timing at the ports
-----------------------

Every input is sampled by a register at the pin and every output is
driven by a register, with no logic between the pin and the register.
The port budgets of both modes and the clock latency they count from are
given in *fireworm-bpm integration*, section 3.

2.3 Revolution marker and switch control
----------------------------------------

``rev_marker`` is a one-cycle pulse, nominally every 98 cycles. When the
marker is high in port cycle *m* and the marker starts a new dwell,
``sw_ctrl`` shows the new position from cycle *m* + 3 (three cycles,
against the specification's four). The switch position *p* is shown as
``sw_ctrl = 1 << p``. In position *p* channel *k* carries electrode
(*k* + *p*) mod 4, where electrodes A, B, C and D are numbered 0 to 3.

The sample that is at ``adc_chK_data`` in cycle *m* + 1 + *j* has turn
phase *j*. A sample turn is the 98 samples of phases ``TURN_OFFSET`` to
``TURN_OFFSET`` + 97 counted from one marker.

2.4 Turn-by-turn and fast-acquisition streams
---------------------------------------------

Each valid turn gives four consecutive words on the ``tbt_*`` port, one
per cycle, with ``tbt_tag`` 0, 1, 2, 3 in that order. ``tbt_valid`` is low
between groups, and ``tbt_tag`` and ``tbt_data`` then hold their last
value. The ``fa_*`` port behaves the same, once per block of
2\ :sup:`FA_SHIFT` valid turns.

.. table:: Stream words

   ===  =====================================================================
   tag  content
   ===  =====================================================================
   0    X, signed, sign-extended to 32 bits
   1    Y, signed, sign-extended to 32 bits
   2    sum, unsigned, zero-extended to 32 bits
   3    status: [15:0] turn number, [17:16] switch position of the turn,
        [18] the turn was blanked, [19] sum was zero, [20] marker lost,
        [31:21] zero
   ===  =====================================================================

For the ``fa_*`` port the words are the averages of section 2.11 of the
specification, and the status word gives the turn number and position of
the block's last turn, with bit 18 set when any turn of the block was
blanked and bit 19 when any sum was zero, and bit 20 is the live
marker-lost flag at some cycle between the block's last sample and the
word.

2.5 APB
-------

The APB port is an APB3 slave on ``apb_pclk``. Every transfer has at
least one wait state, because every register lives in the ``adc_clk``
domain and is reached through a request and acknowledge handshake. A
transfer takes about 6 to 12 APB cycles, a capture or history read
about 4 APB cycles more, and an ``ACC_I_LO`` read that meets the gain
loop's window-sum reads up to 80 ``adc_clk`` cycles more (section 2.8).
Only 32-bit accesses exist. ``apb_pslverr`` is raised, together with
``apb_pready``, in these cases:

- the address is not listed in section 2.6;
- a write to a read-only register or to a readout window;
- a write of a value outside a register's legal range;
- a write to a ``CORR`` register while ``CONTROL.GAIN_EN`` is 1;
- the ``adc_clk`` domain is in reset, or was reset while the transfer was
  in progress.

A transfer refused by the register checks changes nothing. While
``apb_presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low. After
``apb_presetn`` rises, a transfer waits until the ``adc_clk`` side of the
bridge has finished any operation started before the reset and reports
idle, so a transfer issued in the first APB cycle after the reset ends
completes normally, only later.

2.6 Register map
----------------

The registers are listed below. Addresses are byte addresses. Reset
values apply after ``adc_rst_n``; an ``apb_presetn`` reset alone changes
no register.

.. table:: Configuration and status registers

   ========  ===============  ====  ===========  =================================================
   address   name             acc   reset        fields
   ========  ===============  ====  ===========  =================================================
   0x0000    ``ID``           RO    0xB9A0_0100  identification
   0x0004    ``MODE``         RW    0x0          [1:0] requested mode: 0 idle, 1 orbit-only,
                                                 2 full load; 3 is rejected
   0x0008    ``CONTROL``      RW    0x0          [0] ``GAIN_EN`` gain loop enable;
                                                 [1] ``CAP_ARM``, [2] ``CAP_TRIGGER``: write 1
                                                 to act, read as 0
   0x000C    ``STATUS``       RO    0x0          [1:0] active mode; [2] marker lost (live);
                                                 [3] marker lost since last read (cleared by
                                                 the read); [4] gain loop busy; [5] every
                                                 history window full; [6] beam low in the last
                                                 dwell of any channel; [9:8] capture state;
                                                 [31:16] restart count (saturating)
   0x0010    ``TURN_OFFSET``  RW    0x0          [6:0] 0 to 97
   0x0014    ``DWELL``        RW    0x4          [8:0] turns per dwell, 4 to 256
   0x0018    ``BLANK``        RW    0x0          [5:0] blanked samples after a switch edge,
                                                 0 to 48
   0x001C    ``BLANK_GAIN``   RW    0x1_0000     [17:0] unsigned Q2.16 gain of a blanked turn
   0x0020    ``NCO_FTW``      RW    0x0          [31:0] tuning word
   0x0024    ``NCO_PHASE``    RW    0x0          [31:0] phase offset
   0x0028    ``SCALE``        RW    0x0          [15:0] ``KX``, [31:16] ``KY``, unsigned
   0x002C    ``FA_SHIFT``     RW    0x0          [3:0] 0 to 8, block of 2^n turns
   0x0030    ``BEAM_THRESH``  RW    0x0          [31:0] least dwell magnitude with beam
   0x0034    ``CAP_POST``     RW    0x0          [8:0] turns captured after a trigger
   0x0038    ``CAP_PTR``      RO    0x0          [8:0] next capture address
   0x003C    ``PHIST_PTR``    RO    0x0          [8:0] next position-history address
   ========  ===============  ====  ===========  =================================================

The correction coefficients and history sums are in arrays. In the
addresses below *k* is the channel and *p* the switch position.

.. table:: Register arrays

   ==================================  =============  ====  ======================================
   address                             name           acc   fields
   ==================================  =============  ====  ======================================
   0x0100 + 32k + 8p                   ``CORR_RE``    RW    [17:0] signed Q2.16, reset 0x1_0000
   0x0104 + 32k + 8p                   ``CORR_IM``    RW    [17:0] signed Q2.16, reset 0
   0x0200 + 64k + 16p                  ``ACC_I_LO``   RO    [31:0] of the I window sum; the read
                                                            takes a snapshot of I, Q and fill
   0x0204 + 64k + 16p                  ``ACC_I_HI``   RO    [7:0] = bits [39:32] of the snapshot
   0x0208 + 64k + 16p                  ``ACC_Q_LO``   RO    [31:0] of the snapshot's Q sum
   0x020C + 64k + 16p                  ``ACC_Q_HI``   RO    [7:0] = bits [39:32], [23:16] fill
   0x4000 + 0x1000k + 8a (+4)          ``CAPTURE``    RO    capture SRAM word *a*, low (high) half
   0x8000 + 0x1000k + 8a (+4)          ``HISTORY``    RO    history SRAM word *a*, low (high) half
   0xC000 + 16a + 4w                   ``PHIST``      RO    entry *a*, word *w* (tags of section 2.4)
   ==================================  =============  ====  ======================================

A read of ``ACC_I_HI``, ``ACC_Q_LO`` or ``ACC_Q_HI`` returns the snapshot
taken by the last ``ACC_I_LO`` read of any channel and position, so the
four words of one entry are consistent. Before the first ``ACC_I_LO`` read
after reset the snapshot is zero.

For ``MODE``, ``TURN_OFFSET``, ``DWELL``, ``BLANK`` and ``FA_SHIFT`` the
whole written word must lie in the legal range, or the write is refused.
In the other registers, bits outside the fields are ignored on a write
and read as zero. The points at which the sample side takes each setting
are given in section 2.7.

2.7 Settings against the sample side
------------------------------------

Every register reads back a written value at once. The sample side takes
each setting at a fixed point, listed below, and holds it until the next
such point. Every setting is one register that a write changes in a
single cycle, so no point takes part of a written value.

.. table:: When a setting is taken

   ================================  ===================================================
   register                          taken
   ================================  ===================================================
   ``MODE``                          at each dwell boundary, and applied at the first
                                     sample of the new dwell's first turn
   ``DWELL``                         at each dwell boundary, as the length of the dwell
                                     that starts there
   ``TURN_OFFSET``                   at each dwell boundary
   ``BLANK``                         at the first sample of each dwell's first turn
   ``NCO_FTW``, ``NCO_PHASE``        at the start of each sample turn
   ``BLANK_GAIN``                    at the start of each sample turn, for the word of
                                     that turn
   ``SCALE``                         at each position computation
   ``FA_SHIFT``                      at the start of each fast-acquisition block
   ``BEAM_THRESH``                   at the end of each dwell
   ``CAP_POST``                      when a trigger acts
   ``CONTROL.GAIN_EN``               at once
   ``CORR_RE``, ``CORR_IM``          at once into the partition's pending bank, active
                                     from the first turn of the next dwell
   ================================  ===================================================

Where a write meets the point at which its setting is taken, or meets
the gain loop, the outcome is as follows. An order called free can occur
either way, and both outcomes are correct.

.. table:: Writes that meet the sample side or the gain loop

   ================================================  =====================================================
   case                                              outcome
   ================================================  =====================================================
   ``MODE``, ``DWELL`` or ``TURN_OFFSET`` written    A boundary at the turn start of a marker in port
   near a dwell boundary                             cycle *m* takes the values held in cycle *m* + 1. A
                                                     write that lands at the end of that cycle or later
                                                     acts from the next boundary. Which boundary takes a
                                                     write made near one is free. ``STATUS[1:0]`` shows
                                                     the mode in force.
   ``MODE`` written between a boundary and the       The mode taken at the boundary is applied, and the
   first sample of its dwell                         write acts from the next boundary.
   ``MODE`` holds the active mode at a boundary      Nothing changes, and the mode causes no restart.
                                                     Only the value held at a boundary counts, so a mode
                                                     written and written back between two boundaries
                                                     has no effect.
   ``MODE`` differs from the active mode at a        The first turn of the new dwell is a restart, so
   boundary                                          that dwell never enters the history, and
                                                     ``STATUS[31:16]`` counts the restart.
   ``TURN_OFFSET`` changed at a boundary             The sample turn that ends at the first sample of
                                                     the new offset is a restart whatever its length. The
                                                     dwell that it ends never enters the history, and
                                                     ``STATUS[31:16]`` counts the restart.
   ``BLANK_GAIN`` written during a sample turn       The turn keeps the gain taken at its start, and the
                                                     write acts from the next sample turn. Only the first
                                                     turn of a dwell is blanked, so the write first acts
                                                     on the first turn of a later dwell.
   ``BLANK`` and ``BLANK_GAIN`` written across a     The first turn of that dwell is blanked and scaled
   dwell start                                       with one new and one old value, so its sum is wrong
                                                     for that turn. Written in idle, both act together
                                                     when processing resumes.
   ``NCO_FTW`` and ``NCO_PHASE`` written across      That turn runs with one new and one old value.
   the start of a sample turn                        Written in idle, both act together when processing
                                                     resumes.
   ``BLANK_GAIN``, ``CORR`` or ``SCALE`` written     The word in progress keeps the gain, coefficient and
   while a word is corrected or its position         scale taken for it, and the write acts on later
   computed                                          words.
   Mode change away from full load, or               The loop stops when the mode is applied or
   ``GAIN_EN`` written to 0, while the loop          ``GAIN_EN`` falls. A computation is dropped, and of
   computes or writes                                its 16 coefficient writes those made before the
                                                     stop are kept, so the coefficients can mix two
                                                     computations until the next update.
   ``CORR`` written while ``GAIN_EN`` is 1           Refused with PSLVERR. The loop and the bus never
                                                     write a coefficient in the same cycle.
   ``CORR`` write meets the copy of the pending      The copy takes the pending bank as it was before
   bank at the first sample of a dwell               the write, and the coefficient acts one dwell later.
   ``CORR_RE`` and ``CORR_IM`` of one entry          The dwell runs with the new real part and the old
   written across a dwell start                      imaginary part. Written in idle, both halves reach
                                                     the active bank together when processing resumes.
   ``CORR`` read while the loop writes the           The read returns the entry before or after the
   coefficients                                      loop's write, which is free. A ``CORR`` read always
                                                     returns the value last written by the bus or the
                                                     loop, which is the pending value and not
                                                     necessarily the coefficient in use.
   ``STATUS`` read in the cycle of a missing         The read returns bit 3 as it was, and the bit stays
   marker                                            set for the next read.
   ``STATUS``, ``CAP_PTR`` or ``PHIST_PTR`` read     The read returns the value before the change, and
   in the cycle a field changes                      the next read returns the new value. Bit 3 of
                                                     ``STATUS`` follows the rule above.
   ================================================  =====================================================

A ``CONTROL`` write sets ``GAIN_EN`` from its bit 0 every time, so a write
of ``CAP_ARM`` or ``CAP_TRIGGER`` must carry the wanted ``GAIN_EN``.

2.8 Capture and readout
-----------------------

APB transfers are performed one at a time. The APB side raises a new
request only when the ``adc_clk`` side is idle, so a bus write never
meets a readout of the bus in progress. ``CAP_ARM`` and ``CAP_TRIGGER``
act in every mode, and the capture writes words only in full load. The
four captures are armed, triggered and written in step, and
``STATUS[9:8]`` and ``CAP_PTR`` show those of channel 0. During a
``CAPTURE``, ``HISTORY`` or ``PHIST`` read the bridge holds the readout
gate open from the decode of the address until the read data is taken,
whatever the mode, and an ``ACC`` read holds the history gate open in the
same way. Where capture requests meet each other, or a readout meets a
write of the same memory, the outcome is as follows.

.. table:: Capture and readout requests that meet

   ================================================  =====================================================
   case                                              outcome
   ================================================  =====================================================
   ``CAP_ARM`` and ``CAP_TRIGGER`` in one write      The arm acts and the trigger is dropped.
   ``CAP_ARM`` while running, post or done           The capture restarts at count 0 and address 0. The
                                                     earlier words stay until they are overwritten, and
                                                     a word due in the arm's cycle is not written.
   ``CAP_ARM`` between the reads of a readout        In full load the capture writes again from address
                                                     0 at once, so words read after the arm can belong
                                                     to the new capture.
   ``CAP_TRIGGER`` while idle, post or done          Ignored.
   ``CAP_TRIGGER`` acts in the cycle of a word       The word counts as the last word before the
   write                                             trigger, and ``CAP_POST`` more words follow.
   ``CAP_ARM`` or ``CAP_TRIGGER`` in orbit-only or   The state changes as in full load. The words are
   idle mode                                         written once full load returns, so a trigger moves
                                                     the capture to post (to done when ``CAP_POST`` is 0)
                                                     and its post words come in full load.
   Mode change away from full load while the         The capture keeps its state and count. Words of
   capture runs or is in post                        turns that started in full load are still written,
                                                     and the count goes on when full load returns.
   ``CAP_POST`` written after a trigger              The post phase in progress keeps the length taken
                                                     at the trigger.
   Capture readout while the capture writes          The write takes the SRAM cycle and the read follows
                                                     one cycle later, so a read of the word being
                                                     written returns the new word.
   History readout while a dwell updates it          The update owns the SRAM in its read and write
                                                     cycles, and the bus read waits one cycle for either.
                                                     The order between a read and the dwell's
                                                     read-modify-write of the same word is free.
   Position-history readout while it writes          As for capture.
   ``MODE`` written, or a new mode applied, during   The readout completes normally, because its gate
   a readout                                         does not depend on the mode. The mode acts at its
                                                     dwell start as usual.
   ``ACC`` readout while a dwell updates the sums    The snapshot holds the sums and fill count of one
                                                     dwell end. Which one (before or after the update) is
                                                     free.
   ``ACC`` readout while the gain loop reads the     The two are served in turn, the loop first when
   sums                                              both wait. A bus read also waits while the loop
                                                     still takes the sums of its last read, so one that
                                                     meets the loop's four reads is served after the
                                                     fourth electrode's sums have been taken. The loop
                                                     always computes from the sums that it requested,
                                                     and its reads leave the bus snapshot unchanged.
   ================================================  =====================================================

2.9 Reset of one domain during a transfer
-----------------------------------------

Either reset may be applied alone (*fireworm-bpm specification*,
sections 4.2 and 4.3). When it meets a bus transfer, or when the two
resets are released at different times, the outcome is as follows.

.. table:: Reset during a transfer

   ================================================  =====================================================
   case                                              outcome
   ================================================  =====================================================
   APB access while ``adc_rst_n`` is low or within   PSLVERR, and nothing is performed. An access counts
   six APB cycles after it rises                     from its setup cycle. One that begins while
                                                     ``adc_rst_n`` has been low for three APB cycles or
                                                     more ends with PSLVERR after one wait state. One
                                                     that begins within six APB cycles after the rise
                                                     ends with PSLVERR or completes normally, which is
                                                     free.
   ``adc_rst_n`` pulses during a transfer (for       PSLVERR within four APB cycles after the pulse
   example a write)                                  begins. Every register holds its reset value
                                                     afterwards. A request that was high across the
                                                     pulse, or raised before the APB side saw the pulse,
                                                     is never performed. A pulse that begins in the last
                                                     three APB cycles of the transfer (the cycle with
                                                     ``apb_pready`` high and the two before it) can
                                                     instead let it complete normally, with the result
                                                     from before the pulse: a write is then performed
                                                     and cleared by the reset.
   ``adc_rst_n`` pulses during a capture or          PSLVERR. The captures return to idle with
   history read                                      ``CAP_PTR`` at 0, and every fill count is 0. The
                                                     SRAM contents are kept, and a later read returns
                                                     them unchanged, but no capture state points to them
                                                     and the history never subtracts them from the
                                                     window sums. A word that the reset meets while it
                                                     is being written may hold any value afterwards.
   ``apb_presetn`` pulses during a transfer (for     The master sees the reset, with ``apb_pready`` and
   example a capture read)                           ``apb_pslverr`` low. If the request had reached the
                                                     ``adc_clk`` side, the operation completes there and
                                                     the bus never sees its acknowledge. A write is then
                                                     performed, a read's readout gate closes as usual,
                                                     and a read of ``STATUS`` or ``ACC_I_LO`` has its
                                                     side effect (bit 3 cleared, new snapshot). Otherwise
                                                     nothing is performed. Which of the two occurs is
                                                     free, so software writes again after an APB reset.
   ``apb_presetn`` falls in the APB cycle after      As in the row above. The address, direction and
   the request is raised (the second cycle of the    write data are held from the edge that raised the
   access phase)                                     request, so the ``adc_clk`` side performs the
                                                     access that the master issued or nothing.
   Transfer after ``apb_presetn`` rises              It waits until the ``adc_clk`` side is idle, then
                                                     completes normally. If that side is in reset or not
                                                     yet ready again when it begins, it ends with PSLVERR
                                                     after one or more wait states, or it completes
                                                     normally if that side becomes ready while it waits,
                                                     which is free.
   ``adc_rst_n`` and ``apb_presetn`` released in     The order is free. Once both sides are out of reset,
   either order                                      a transfer ends with PSLVERR until the ``adc_clk``
                                                     side is ready again, within twelve APB cycles after
                                                     the later release, and every later transfer
                                                     completes normally.
   ``adc_rst_n`` rises while ``adc_clk`` is          The APB side ends every transfer with PSLVERR until
   stopped                                           ``adc_clk`` runs and the ``adc_clk`` side has left
                                                     reset and is ready again.
   ================================================  =====================================================

Beam processing, the captures and the streams are not affected by
``apb_presetn``.

3. Channel partition ``bpm_channel``
====================================

Every port except ``adc_clk``, ``rst_n`` and the scan ports is registered
inside the partition, and the top register that drives or takes it is
placed next to the port. Names are those of the RTL.

.. table:: Ports of ``bpm_channel``

   =====================  =====  =====  ==================================================
   port                   dir    width  function
   =====================  =====  =====  ==================================================
   ``adc_clk``            in     1      sample clock
   ``rst_n``              in     1      synchronized reset, asynchronous assertion
   ``smp_data``           in     16     sample, signed
   ``ctl_turn``           in     1      first sample of a sample turn (with ``smp_data``)
   ``ctl_ok``             in     1      with ``ctl_turn``: the turn that ends was good
   ``ctl_first``          in     1      with ``ctl_turn``: the turn starts a dwell
   ``ctl_pos``            in     2      with ``ctl_turn``: switch position of the turn
   ``ctl_blank``          in     1      this sample is blanked (forced to zero)
   ``ctl_cap_arm``        in     1      capture arm pulse, acts one cycle after the pulse
   ``ctl_cap_trig``       in     1      capture trigger pulse, acts two cycles after the
                                        pulse
   ``cfg_nco_ftw``        in     32     NCO tuning word
   ``cfg_nco_phase``      in     32     NCO phase offset
   ``cfg_blank_gain``     in     18     gain of a blanked turn, unsigned Q2.16
   ``cfg_beam_thresh``    in     32     least dwell magnitude with beam
   ``cfg_cap_post``       in     9      turns captured after a trigger
   ``corr_wr``            in     1      write one coefficient
   ``corr_pos``           in     2      its switch position
   ``corr_re``            in     18     real part, signed Q2.16
   ``corr_im``            in     18     imaginary part, signed Q2.16
   ``en_front``           in     1      root gate: sample-rate units
   ``en_turn``            in     1      root gate: correction, port, FIR
   ``en_capture``         in     1      root gate: capture and its readout
   ``en_history``         in     1      root gate: history and its readout
   ``word_valid``         out    1      corrected channel word valid (one cycle per turn)
   ``word_i``             out    24     corrected I, signed
   ``word_q``             out    24     corrected Q, signed
   ``word_pos``           out    2      switch position of the word's turn
   ``word_blank``         out    1      the word's turn was blanked
   ``elec_valid``         in     1      deswitched electrode word valid, one pulse per
                                        ``word_valid``, the same number of cycles (1 to
                                        60) after each
   ``elec_i``             in     24     electrode I, signed
   ``elec_q``             in     24     electrode Q, signed
   ``res_valid``          out    1      filtered electrode word valid; a filtered word
                                        is written into the capture in this cycle
   ``res_i``              out    24     filtered I, signed
   ``res_q``              out    24     filtered Q, signed
   ``acc_sel``            in     2      position whose sums are shown
   ``acc_i``              out    40     window sum of I, signed
   ``acc_q``              out    40     window sum of Q, signed
   ``acc_fill``           out    8      fill count, 0 to 128
   ``acc_full``           out    1      every position's fill count is 128
   ``acc_low``            out    1      the last dwell was below the beam threshold
   ``cap_rd``             in     1      read one SRAM word (one-cycle pulse)
   ``cap_mem``            in     1      0 capture SRAM, 1 history SRAM, taken with the
                                        ``cap_rd`` pulse
   ``cap_addr``           in     9      word address, taken with the ``cap_rd`` pulse
   ``cap_ack``            out    1      read data valid (one-cycle pulse)
   ``cap_data``           out    64     read data, held until the next read
   ``cap_state``          out    2      capture state: 0 idle, 1 running, 2 post, 3 done
   ``cap_ptr``            out    9      next capture address
   ``test_mode``          in     1      test mode
   ``scan_en``            in     1      scan shift enable
   ``scan_in``            in     4      scan chain inputs
   ``scan_out``           out    4      scan chain outputs (driven low in the RTL)
   =====================  =====  =====  ==================================================

The partition's ports meet at the top as follows. The top drives every
partition's ``smp_data`` from its own channel, ``ctl_*``, ``cfg_*`` and
``en_*`` from per-partition copies of the same registers, and
``elec_*`` of partition *k* with electrode *k*. Each ``corr_*`` port
takes only its own channel's coefficients.

4. Pin order
============

The pin order of the south edge, from west to east, is kept in
``flow/pin_order.cfg`` and read by the flow for both levels. The top's
signal pins lie between its two SRAMs in the order ``adc_ch0_data``,
``adc_ch1_data``, ``rev_marker``, ``sw_ctrl``, ``adc_clk``, ``adc_rst_n``,
``apb_presetn``, ``tbt_*``, ``fa_*``, ``apb_*``, ``scan_*``,
``test_mode``, ``adc_ch2_data``, ``adc_ch3_data``. Their positions are
given in *fireworm-bpm integration*, section 2. Every partition pin is on
the partition's south edge, with ``smp_data`` and ``adc_clk`` at its east
end.
