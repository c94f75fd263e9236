.. ======================================================================
.. specification.rst        fireworm-bpm design specification
.. ======================================================================

================================
fireworm-bpm specification
================================

1. Design
=========

fireworm-bpm is the digital core of a four-channel beam position monitor
receiver in IHP SG13G2. It samples four 16-bit ADC channels at 117.7 MHz
(8.50 ns), 98 samples per turn of the ring. An RF switch matrix rotates
the four button electrodes A, B, C and D through the four channels, and
the core undoes the rotation after downconversion. One position word
(X, Y, sum) leaves the core per turn, 98 cycles apart.

The core is built in two levels. The channel partition ``bpm_channel``
processes one channel and is hardened once and placed four times
(``u_chan0`` to ``u_chan3``). The top ``fireworm_bpm`` holds the turn
timing, switch sequencer, deswitch, magnitude, position, fast
acquisition, adaptive gain loop, position history, streams and APB
registers. Ten ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs are used, two in
each partition and two in the top.

Ports and registers are specified in *fireworm-bpm interface*. This
document specifies what happens between them. Every arithmetic step is
given exactly, because the testbench compares the outputs bit for bit
with the reference model.

1.1 Notation
------------

The following operators are used in the arithmetic below.

.. table:: Arithmetic notation

   ==================  ====================================================
   notation            meaning
   ==================  ====================================================
   ``a >>> n``         arithmetic shift right (floor of a / 2^n)
   ``sat_n(a)``        a clamped to [-2^(n-1), 2^(n-1) - 1]
   ``rnd_n(a)``        ``(a + 2^(n-1)) >>> n``, rounding half up
   ``trunc(a / b)``    integer quotient rounded toward zero
   ==================  ====================================================

2. Data flow
============

The data flow of one turn is shown below for channel *k*.

.. table:: Data flow of one turn

   ===========================  ==========  ==================================
   step                         level       result
   ===========================  ==========  ==================================
   sample register, blanking    partition   x, 16 bits, once per cycle
   NCO and mixers               partition   I, Q, 24 bits, once per cycle
   integrate and dump           partition   CIC word w, 32 bits, once per turn
   blank gain and correction    partition   corrected word, 24 bits
   deswitch                     top         electrode word, 24 bits
   compensating FIR             partition   filtered electrode word, 24 bits
   magnitude                    top         four magnitudes, 25 bits
   position                     top         X, Y, sum
   streams, position history    top         ``tbt_*``, ``fa_*``, SRAM
   history of CIC words         partition   window sums per position
   gain loop                    top         correction coefficients
   ===========================  ==========  ==================================

2.1 Turn timing
---------------

``turn_timing`` registers ``rev_marker`` and keeps a turn phase counter
from 0 to 97. A *turn start* occurs in the cycle where the registered
marker is high or the counter is at 97, and the counter is 0 in the next
cycle. A turn start is *on time* when the registered marker is high and
the counter is at 97. A turn start without the marker (a missing marker)
or with the marker and the counter below 97 (an early marker) is *bad*.
A missing marker sets the live marker-lost flag, and an on-time marker
clears it.

A *sample turn* is the 98 samples of phases ``TURN_OFFSET`` to
``TURN_OFFSET`` + 97 after a turn start (the phase of a sample is defined
in *fireworm-bpm interface*, section 2.3). Counted at the pins, a turn
start falls in the cycle of its marker, and a sample turn begins in the
cycle of its first sample. A marker ``TURN_OFFSET`` after another
therefore finds that one's sample turn still waiting, and a marker
``TURN_OFFSET`` + 1 after finds it begun. A sample turn ends early when
the next turn start comes early. A sample turn is *good* when it is
exactly 98 samples long, the turn starts at both of its ends are on time,
the offset did not change at its end, and no restart was requested for
it. Any other sample turn is a *restart*.

The offset in use, the dwell length and the mode are taken from their
registers only at a dwell boundary, so a sample turn whose end falls on a
changed offset is a restart.

Two markers can come closer together than ``TURN_OFFSET``. The second
turn start then comes before the sample turn of the first has begun, and
that sample turn still begins ``TURN_OFFSET`` phases after its own turn
start. The sample turn before it ends there and can be good. At most two
sample turns wait to begin. A turn start that comes while two are
waiting takes the place of the later one, which never begins, and if
that one followed a dwell boundary, the replacing sample turn is the
first turn of the dwell. A waiting sample turn also never begins when a
later one, started with a smaller offset taken at an early dwell
boundary, begins first or in the same cycle.

2.2 Switch sequence
-------------------

``sw_seq`` counts turn starts within a dwell. At each turn start that
ends a dwell (the count reaches ``DWELL`` - 1), the position advances from
*p* to (*p* + 1) mod 4 and the count returns to 0. The sequencer counts
every turn start, good or bad, so the switch keeps its rhythm while the
marker is lost. A turn start that ends a dwell is a *dwell boundary*. The
position after an ``adc_rst_n`` reset is 0. The first turn start after
reset is a dwell boundary and advances the position to 1, as every dwell
boundary does.

The switch control is registered three times from the pin: the marker
register, the position register (updated at the turn start) and the
output register. A marker in port cycle *m* that starts a new dwell
therefore changes ``sw_ctrl`` in cycle *m* + 3.

Each sample turn carries the position in force at its turn start (the
position register after the update at that turn start). The first sample
turn after a dwell boundary is the *first turn* of its dwell.

2.3 Blanking
------------

The first ``BLANK`` samples of the first turn of each dwell are forced to
zero before the mixers, because the switch transient lies there. The
mixers then see zero and stop toggling. A turn in which any sample was
blanked is a *blanked turn*.

Blanking removes ``BLANK`` of 98 samples from the first turn of each
dwell, so its CIC word is low by the ratio (98 - ``BLANK``) / 98. The
correction therefore scales the CIC word of a blanked turn by
``BLANK_GAIN``, which software sets to round(65536 * 98 / (98 - ``BLANK``)).
The sum then stays constant whatever the dwell length.

2.4 NCO and mixers
------------------

The NCO phase of the sample at index *n* of a sample turn (*n* = 0 to 97)
is ``φ = (n * NCO_FTW + NCO_PHASE) mod 2^32``, so the phase restarts at
every sample turn. The top two bits of φ are the quadrant *q* and the
next eight bits the index *i*. A quarter-wave table holds

``S[i] = round(131071 * sin(2π (i + 0.5) / 1024))`` for *i* = 0 to 255,

rounding half away from zero. The sine is ``S[i]``, ``S[255 - i]``,
``-S[i]`` and ``-S[255 - i]`` in quadrants 0 to 3, and the cosine is the
sine of quadrant *q* + 1 (mod 4) with the same index. Both are 18-bit
signed values. The table is generated by ``scripts/gen_tables.py`` into
``rtl/chan_nco_table.svh``.

The mixers form ``I = rnd_9(x * cos)`` and ``Q = rnd_9(x * sin)``, where x
is the 16-bit sample after blanking. Both fit 24 bits signed.

2.5 Integrate and dump
----------------------

``chan_cic`` adds the 98 values of I (and of Q) of one sample turn into a
32-bit word ``w``. The word of a restart is discarded, and the
accumulator starts from zero at every sample turn. No word mixes two
switch positions, because the switch moves only at turn starts and each
word holds exactly one sample turn.

2.6 Correction
--------------

``chan_corr`` first applies the blank gain *g* (``BLANK_GAIN``) to the
word of a blanked turn, ``w' = sat_32(rnd_16(w * g))`` for each of I and
Q, and leaves other words unchanged (``w' = w``). It then multiplies by
the complex coefficient *c* of this channel and the turn's position,
with *c* in signed Q2.16:

``y_I = sat_24(rnd_23(c_re * w'_I - c_im * w'_Q))``

``y_Q = sat_24(rnd_23(c_re * w'_Q + c_im * w'_I))``

One multiplier is shared over the six products. The corrected word
(``y_I``, ``y_Q``, the position and the blanked flag) leaves on the
``word_*`` port once per good turn.

The coefficients are held in two banks. A write through the ``corr_*``
port goes to the pending bank. At the first sample of the first turn of
each dwell the pending bank is copied to the active bank, and each turn
is corrected with the coefficient that the active bank held at the
turn's first sample. A coefficient therefore acts from the first turn of
the dwell after the one in which it was written. After reset both banks
hold 1.0 (``c_re`` = 65536, ``c_im`` = 0).

2.7 Deswitch
------------

``deswitch`` collects the four corrected words of one turn. In position
*p* channel *k* carries electrode (*k* + *p*) mod 4, so electrode *e* is
taken from channel (*e* - *p*) mod 4 and returned to partition *e* on its
``elec_*`` port. All four channels run on the same turn timing, so their
words arrive in the same cycle.

The port registers of the four partitions lie up to 3 mm apart along the
strip, so the deswitch is built as four slices, slice *e* beside the port
registers of partition *e*. Each slice holds its own copy of the switch
position and of the load strobe, and the multiplexer of electrode *e*,
whose result the port registers of partition *e* take directly. The
position, from the port registers of partition 0, and the strobe, all
four channel words valid, cross the strip in a pipeline stage of their
own into the copies, with no logic on the way but the strobe's AND. The
channel words stay in their port registers for the whole turn, and the
multiplexers take them one cycle later, with the slice's own copy as
select, so only the words cross the strip in the multiplexer's cycle. The
port registers of partition *e* take the electrode word two cycles after
the channel words reach the top's port registers, as they did with one
shared select and an electrode register in the deswitch, so the latency
of section 3 is unchanged. The four copies are identical registers that
synthesis keeps apart (``keep``).

The nets of 1 to 2 mm that the deswitch and the position history drove
(sign-off of the routed top, R08) are treated as follows.

.. table:: Long nets of the deswitch and the position history

   ===================================================  ============================================================
   net                                                  treatment
   ===================================================  ============================================================
   deswitch select, one register for four electrodes    register next to what it drives: a position copy per slice,
                                                        fed through the pipeline stage across the strip
   electrode words, deswitch register to port register  register next to what it drives: the port registers of
                                                        partition *e* take the multiplexer's result, and the
                                                        electrode register between is gone
   turn tag, deswitch to magnitude                      left as it is: one register drives one register of the
                                                        magnitude, once per turn
   position history read data, SRAM registers to bus    pipeline: the half of the word is selected and registered
                                                        beside each SRAM (section 2.12)
   position history address, one multiplexer for both   register next to what it drives: each SRAM has its own copy
                                                        of the pointer and read address
   ===================================================  ============================================================

2.8 Compensating FIR
--------------------

Partition *e* filters electrode *e*. Its FIR has ``FIR_TAPS`` taps
``h[0..N-1]`` (18-bit signed, sum 65536) given for every N from 8 to 24
in ``rtl/chan_fir_coeffs.svh``, generated by ``scripts/gen_tables.py``.
For the electrode words ``x[t]`` of the turns since the last restart:

``acc = Σ h[n] * x[t - n]`` over *n* = 0 to N - 1, separately for I and Q

``r = sat_24(rnd_16(acc))``

One 24x18 multiplier-accumulator serves every tap of I and Q, taking
2 N cycles per turn. A restart clears the delay line. The filtered word
of turn *t* is valid only when the delay line holds N words of good turns
since the last restart, so the first valid word after a restart is that
of its N-th good turn. A position word is produced for every turn whose
filtered words are valid, and its status word carries that turn's
number, position and blanked flag. ``FIR_TAPS`` is set to 8 (section 10).

2.9 Magnitude
-------------

``magnitude`` computes the magnitude of each electrode's filtered word
(I, Q) with a shared CORDIC in vectoring mode, 27-bit signed arithmetic:

- ``x_0 = |I|``, ``y_0 = Q`` if I ≥ 0, else ``-Q``;
- for *k* = 0 to 15: if ``y_k ≥ 0``, ``x_{k+1} = x_k + (y_k >>> k)`` and
  ``y_{k+1} = y_k - (x_k >>> k)``; otherwise ``x_{k+1} = x_k - (y_k >>> k)``
  and ``y_{k+1} = y_k + (x_k >>> k)``;
- the magnitude is ``m = x_16``, a 25-bit unsigned value.

The CORDIC gain (about 1.6468) is not removed, because it cancels in the
position and is common to the sum.

The filtered words are taken, electrode by electrode, from the port
registers of the four partitions into one local register ahead of each
load step. Beside the port registers of each partition stands a copy of
its own of the count of these loads, which gates that partition's word,
so the words cross the strip through an OR of the four gated words and
the select never does. The count advances on each of the four loads of a
turn, so it is back at electrode 0 when the next turn starts. The four
copies are identical registers that synthesis keeps apart (``keep``).

2.10 Position
-------------

With the magnitudes A, B, C and D of electrodes 0 to 3:

``sum = A + B + C + D``

``dx = (A + D) - (B + C)``, ``dy = (A + B) - (C + D)``

``qx = trunc(dx * 2^15 / sum)`` clamped to [-32767, 32767], and 0 when sum
is 0 (the status word then flags a zero sum); ``qy`` likewise

``X = (KX * qx) >>> 15``, ``Y = (KY * qy) >>> 15``

One divider serves both quotients.

2.11 Streams and fast acquisition
---------------------------------

Each valid turn gives four words on ``tbt_*`` (X, Y, sum, status) as
*fireworm-bpm interface* section 2.4 describes. The turn number is the
count of sample turns started since ``adc_rst_n``, modulo 2^16, good or
bad, so the first sample turn after reset is turn 1. The status word
carries the number of the turn whose samples are the newest in the FIR.
Its marker-lost bit is the live flag at some cycle between that turn's
last sample and the word.

``fa_decim`` sums X, Y and sum of 2^s consecutive valid turns, where s is
``FA_SHIFT`` taken at the start of each block, and sends each sum
shifted right by s (arithmetic for X and Y). A restart, or a turn with no
valid position, empties the block, and the next block starts at the next
valid turn.

2.12 Position history
---------------------

``pos_hist`` writes the four words of each valid turn into its two SRAMs
at one address (X and Y in the first, sum and status in the second) and
advances a 9-bit pointer. It runs in full load only. The words are read
through the ``PHIST`` window, entry *a* word *w*.

The two SRAMs stand in the south-west and south-east corners of the
strip. Each has beside it its own copy of the pointer and of the read
address, so that its address multiplexer and pin registers take only
local signals, and the pointer shown in ``PHIST_PTR`` is a third copy.
Each SRAM's data registers and its copy of the read address have clock
gates of their own beside it, so that no gated clock of the position
history spans the strip.
A read selects the 32-bit half of the SRAM word beside the SRAM that
holds it and registers it there, and only that register crosses the
strip to the bus. The read data is acknowledged in the fourth cycle after
the one that issues the read to the SRAM's pin registers, one cycle later
than with one multiplexer over both SRAMs.

2.13 Capture
------------

``chan_capture`` writes each valid filtered word of its electrode into the
capture SRAM as ``{count[15:0], r_I[23:0], r_Q[23:0]}``, where count is
the number of words written since the capture was armed, modulo 2^16, at
address ``count mod 512``. A ``CAP_ARM`` write clears the count and starts
the capture (state running). A ``CAP_TRIGGER`` write in state running
moves to state post, in which ``CAP_POST`` more words are written before
the state becomes done and writing stops. A capture writes only in full
load, and holds its state in the other modes.

2.14 History and window sums
----------------------------

``chan_hist`` adds, over every turn of a dwell, the uncorrected CIC word
rounded to 24 bits, ``h = sat_24(rnd_7(w))`` for I and Q (no blank gain),
into a 32-bit dwell sum. A dwell with any restart among its turns is
dropped. At the end of each complete dwell of position *p*:

- if the dwell magnitude ``|sum_I| + |sum_Q|`` is below ``BEAM_THRESH``,
  the beam is taken as lost: every position's fill count, window sums and
  pointer are cleared, nothing is written, and ``acc_low`` is set until
  the next complete dwell;
- otherwise, if the fill count of *p* is 128, the oldest entry of *p* is
  read and subtracted from the window sums, the new dwell sum is added
  and written in its place, and the pointer advances;
- otherwise the dwell sum is added and written, the pointer advances and
  the fill count grows by one.

The SRAM holds 128 entries per position at addresses 128 *p* to
128 *p* + 127, each ``{sum_I[31:0], sum_Q[31:0]}``. Nothing is subtracted
until a position's window is full, so the SRAM contents from before a
reset or a beam loss never enter the sums. The window sums are 40-bit
signed. With a dwell of at most 256 turns the 32-bit dwell sum cannot
wrap.

2.15 Gain loop
--------------

``gain_loop`` runs in full load while ``GAIN_EN`` is 1. Its snapshot
point is the 49th cycle after the first sample of the first turn of a
dwell, where no history update can fall, so every dwell that ended
before it is in the sums. At a snapshot point at which every partition
reports ``acc_full`` and the loop is idle, it reads the 16 window sums
S[k][p] and computes new coefficients. For each electrode *e* the four
pairs are (*k*, *p*) with *p* = (*e* - *k*) mod 4:

- ``R = (Σ_k S[k][p]) >>> 2`` for I and Q;
- n is the number of bits of the largest magnitude among the I and Q
  parts of R and of the four S, less 23, and at least 0;
- ``r = R >>> n`` and ``s = S >>> n`` for I and Q;
- ``den = s_I^2 + s_Q^2``, ``num_re = r_I s_I + r_Q s_Q``,
  ``num_im = r_Q s_I - r_I s_Q``;
- if den is 0 the coefficient is kept; otherwise
  ``c_re = trunc(num_re * 2^16 / den)`` and ``c_im = trunc(num_im * 2^16 / den)``,
  each clamped to [-131072, 131071].

The computation ends within 2,048 cycles. The 16 coefficients are then
written, in the cycles after the first sample of the first turn of the
first dwell that starts at least 2,048 cycles after the snapshot, into
the ``CORR`` registers and the partitions' pending banks. They act from
the first turn of the dwell after that one. The 16 writes take the 16
cycles after that first sample, so the loop is idle at the snapshot
point of the same dwell. A beam loss clears the windows (section 2.14),
so the loop holds the last good coefficients until every window is full
again with beam. A mode change away from full load or a ``GAIN_EN`` of 0
abandons a computation in progress.

The window sums are read, like the filtered words of the magnitude
(section 2.9), through one local register that is loaded eight times per
electrode, channels 0 to 3 for the reference sum and again for the
scaling. Each partition's sum is gated by a copy of the load count of its
own beside its port registers, and the copies are cleared while the loop
is idle, so an abandoned computation leaves them at channel 0. The
selects that lead wide data paths are registers decoded from the state
one cycle ahead, or carried decoded through the pipeline stage of the
dividers, as listed below. Identical copies are kept apart in synthesis
(``keep``).

.. table:: Registered selects of the gain loop

   =====================================  ============================================
   select                                 drives
   =====================================  ============================================
   load count, one copy per partition     the gate of that partition's window sum
   reference, two copies                  the operand multiplexer of the shifters, and
                                          that of the range detector
   operand push                           the input of the result queue (scaled
                                          operand or quotient)
   first and clamp operation, 3 copies    the operand multiplexer of the high half,
                                          and the registers of each division
   =====================================  ============================================

3. Latency and throughput
=========================

The two fixed latencies come from the switch timing and the feedback
loop, so pipelining cannot buy them back. The marker reaches the switch
control in 3 cycles, against 4 allowed. The path from a turn's last
sample at the pin to the ``tbt_*`` word X of that turn takes the cycles
below, against 294.

.. table:: Latency, last sample to position word

   ==================================================  ========
   stage                                               cycles
   ==================================================  ========
   pin registers, mixer, dump, blank gain, correction  27
   partition to top, deswitch, top to partition        3
   FIR (2 x ``FIR_TAPS`` + 7), 8 taps                  23
   partition to top                                    1
   magnitude (four electrodes, shared CORDIC)          69
   position (two divisions, shared divider)            58
   stream register                                     2
   total                                               183
   ==================================================  ========

One position word (four stream words) leaves per turn, so the
throughput is 98 cycles per position.

4. Clocks and resets
====================

4.1 Clocks
----------

``adc_clk`` (8.50 ns) clocks everything but the APB side of the bridge.
``apb_pclk`` (20.0 ns, asynchronous) clocks ``apb_regs`` and its side of
``apb_bridge``. Every crossing uses ``sync_2ff`` or the handshake of
section 4.3. In ``shift`` mode both clocks run at 40 ns.

4.2 Resets
----------

Both resets are asserted asynchronously and released through a
synchronizer. A reset of one domain alone does the following.

.. table:: Reset of one domain

   =================  ====================================================
   reset              effect
   =================  ====================================================
   ``adc_rst_n``      Every ``adc_clk`` register returns to its reset
                      value: registers, coefficients, turn timing, dwell
                      and position, histories (fill counts 0), captures
                      (idle), streams (valid low), ``sw_ctrl`` = 0001.
                      SRAM contents are kept but never read as valid
                      data, and a word being written when the reset
                      meets it is left as *fireworm-bpm interface*,
                      section 2.9, gives. The APB side answers every
                      access with PSLVERR until the ``adc_clk`` side is
                      ready again (section 4.3), and any transfer it
                      overlapped, except one that completes before the
                      APB side sees the reset. The first turn start after release
                      is a dwell boundary and its sample turn a restart.
   ``apb_presetn``    Only the APB side of the bridge is reset. Beam
                      processing, registers and streams go on unchanged.
                      A transfer in progress is lost, and the next one
                      waits until the ``adc_clk`` side is idle.
   =================  ====================================================

The partitions take ``rst_n`` from per-partition stages of the reset
synchronizer (``reset_sync``), which asserts asynchronously, releases
synchronously and is bypassed by ``test_mode``. These stages are not
scanned. All four channels leave reset in the same cycle.

4.3 APB bridge
--------------

The APB side loads the address, data and direction of a transfer at the
edge that raises a request level, and holds them until the next request.
The ``adc_clk`` side synchronizes the request (``sync_2ff``, reset value
1), performs the access, loads the response word and raises the
acknowledge, and drops it when it sees the request low. The response
word has no reset and changes only when a later request is accepted. The
APB side completes the transfer when it sees the acknowledge, drops the
request, and raises a new request only when it sees the acknowledge low
and the ``adc_clk`` side idle.

Three rules cover a reset of one side:

- The request synchronizer resets to 1, and after its reset the
  ``adc_clk`` side accepts a request only after it has seen the request
  low. A request that was high across an ``adc_rst_n`` pulse is never
  performed late.
- A reset of the ``adc_clk`` side lowers its ready level at once, and
  that side raises it again only after it has seen the APB side's resync
  level high and the request low. The APB side synchronizes the ready
  level (``sync_2ff``), raises resync while it sees ready low, refuses
  every new transfer with PSLVERR while ready is low, and ends a waiting
  transfer with PSLVERR and drops its request. A request raised before
  the APB side saw the reset is therefore never performed, however short
  the reset pulse was. A transfer that completes before the APB side sees
  the reset ends normally (*fireworm-bpm interface*, section 2.9).
- After ``apb_presetn`` the APB side keeps the request low until the
  ``adc_clk`` side reports idle with the acknowledge low. An operation
  that lost its request finishes on the ``adc_clk`` side without an
  acknowledge.

Capture and history reads first raise a readout-busy bit that opens the
readout gate (section 5), wait two cycles, and then read the SRAM.

5. Power modes and clock gating
===============================

5.1 Modes
---------

``mode_ctrl`` takes the requested ``MODE`` at each dwell boundary and
applies it at the first sample of the first turn of the new dwell, so
that sample turns are never cut by a gate. Every good turn that ended
before that point is processed to the streams, the history and the
capture as in the old mode. A change of mode makes the first turn of the
new dwell a restart, so its dwell never enters the history. The mode
after ``adc_rst_n`` is idle.

.. table:: Power modes

   ============  ======================================================  ===============================================
   mode          running                                                 stopped
   ============  ======================================================  ===============================================
   full load     everything                                              nothing
   orbit-only    input, NCO, mixers, integrate and dump, correction,     capture, history, gain loop, position history
                 deswitch, FIR, magnitude, position, streams
   idle          ``turn_timing``, ``sw_seq``, ``mode_ctrl``, APB         every partition root gate, every top root gate
   ============  ======================================================  ===============================================

When a function stops, the gates of the units after it stay open for
294 cycles (three turns) from the first sample of the new dwell, so words
in flight leave before their clock stops. The tail is counted in cycles,
because early markers or a further dwell start would end a count of
turns before the words have left. The front gate stays open for 15
cycles, until the last turn's word has left integrate and dump.

When a function starts, the gates of its units open from the dwell
boundary that takes the new mode, not at the first sample of the new
dwell, so that every unit sees the clock edge that ends the cycle in
which the mode is applied.

5.2 Clock-gating tree
---------------------

Each partition has four root gates next to its clock pin, driven by the
``en_*`` ports. Their enables come from ``mode_ctrl`` registers in the
top placed at the partition pins, so each enable path is one register,
one wire and one gate input, and its slack is reported on its own.

.. table:: Root gates

   ====================  ==========  ===================================================
   gate                  level       clocks
   ====================  ==========  ===================================================
   ``front``             partition   input, NCO, mixers, integrate and dump
   ``turn``              partition   correction, port registers, FIR
   ``capture``           partition   capture and its readout
   ``history``           partition   history and its readout
   ``position``          top         deswitch, magnitude, position, fast acquisition,
                                     streams
   ``gain``              top         gain loop
   ``poshist``           top         position history
   ``sample_pin``        top         ADC pin registers
   ====================  ==========  ===================================================

The ``sample_pin`` gate must open two cycles before the first sample of
a dwell, before the mode boundary is registered. Its enable register in
``mode_ctrl`` is therefore loaded from the requested mode and from the
pending and active modes of the next cycle.

Below the roots the RTL gates each turn-rate register group through
``clk_gate``, so those registers are clocked once per turn or per dwell.
The capture and history readout gates open on the mode's enable or on
the readout-busy bit, and ``A_MEN`` is high only in a cycle that reads
or writes. ``turn_timing``, ``sw_seq``, ``mode_ctrl`` and the APB logic
are not gated. Every clock gate is ``sg13g2_slgcp_1`` with its test
enable on ``test_mode``. At least 92% of all flops are behind a clock
gate.

The tree is built as follows at both levels. Each root gate is fixed
beside the clock pin and drives one ``buf_16`` beside it, because the
gate cell cannot drive the wire to the middle of its loads. The clock
pin's own net holds only the root gates. Every other sink of the pin
(leaf gates and registers that no root gate covers) hangs on one
free-running buffer, and at the top the four partition clock pins take
a branch of their own with a buffer at each pin. A leaf gate whose
registers span more than 150 um also drives its tree through a
``buf_16``. The tree builder builds the rest of the tree from
``buf_8`` (``CTS_BUF_LIST``; it chose ``buf_16`` throughout before R11).
It balances the branches with delay buffers, and at the top it counts the
partition's insertion delay from its timing view (the view's latest
register path), so the partition pins are reached that much earlier than
the top's registers. After the tree, a clock pin more than 400 um from
its net's driver gets a ``buf_4`` beside it, driven through a ``buf_8``
beside the driver, and at the top the registers next to the sample-clock
ports are kept within 0.25 ns of their mean clock arrival by one more
buffer level on early leaf nets (``flow/backend.rst``, section 3). In R09 the partition's registers are clocked a mean
2.23 ns after its pin at the slow corner, with 0.52 ns of skew, and the
partition pins at the top about 1.5 ns after the top's pin
(``runs/r09_clock_tree.rst``).

5.3 Power targets
-----------------

The mode powers are measured on the netlist with the testbench's three
mode runs at the typical corner.

.. table:: Power targets

   ============  ==================================================================
   mode          target
   ============  ==================================================================
   idle          at most 15% of full-load standard-cell power
   orbit-only    at most 75% of full-load standard-cell plus SRAM power
   ============  ==================================================================

6. Floorplan
============

Each level is sized so that its standard cells and SRAMs fill 52 % of its
own placeable area: a partition over its core, the top over its core less
the four partition outlines. The cell area is read from the synthesized
netlist with the scan flops' extra area and the tie cells and port
buffers that later steps add (``flow/floorplan.rst``). Rows are 3.78 um
high and sites 0.48 um wide, and every size is rounded up to them. The
sizes below are those of R08 (``runs/r08_strip_bands.rst``), with the
areas from its floorplan logs. One SRAM is 784.48 x 191.34 um
(150,102.4 um2) and keeps a halo of 7.56 um above and below.

6.1 Partition
-------------

The partition holds, from north to south, the history SRAM flush with
the north edge, the band of rows for ``chan_hist`` and the history SRAM's
registers, the capture SRAM, and the main logic. Both SRAMs are centred
and face their pins south. Every partition pin is on the south edge with
``smp_data`` and ``adc_clk`` at its east end. The core is 1.93 times as
high as it is wide. Its sizes are derived below.

.. table:: Partition sizes (R08)

   ==================================  ======================  ==================================================
   item                                size                    derivation
   ==================================  ======================  ==================================================
   cells, scan increase, ties          385,974 um2             315,882 + 45,171 + 24,921 um2
   two SRAMs                           300,205 um2
   core area at 52 %                   1,319,575 um2           686,179 um2 / 0.52
   core                                827.04 x 1,598.94 um    width from the aspect ratio, then 423 rows
   die                                 842.40 x 1,614.06 um    16 sites and 2 rows of margin on each side
   band between the SRAMs              56.70 um                15 rows, 41.58 um of them outside the halos
   capture SRAM side gaps              21.12 um and 21.44 um   core width less the SRAM, centred on the sites
   ==================================  ======================  ==================================================

After routing the partition's utilization is 57.4 % (``flow_check``, R08).

6.2 Top level
-------------

The top places ``u_chan0`` to ``u_chan3`` from west to east above the
strip, ``u_chan1`` and ``u_chan3`` mirrored (MY), with channels between
them and margins of 40 um beside and above them for the TopMetal1 trunks.
Its two SRAMs stand flush with the strip's south-west and south-east core
corners, mirrored (MX) so that their pins face north. The channels hold
no logic. The strip keeps 300 um of rows above its SRAMs
(``STRIP_ROWS``), because the registers at every partition pin sit there
and the strip's horizontal tracks carry the nets that cross it (R05,
R08). The strip is therefore higher than the 52 % rule asks, and the
top's sizes are derived below.

.. table:: Top sizes (R08)

   ==================================  ======================  ==================================================
   item                                size                    derivation
   ==================================  ======================  ==================================================
   cells, scan increase, ties          579,639 um2             452,072 + 90,735 + 36,832 um2
   two SRAMs                           300,205 um2
   placeable area at 52 %              1,692,008 um2           879,844 um2 / 0.52
   core width                          3,569.76 um             4 x 842.40 + 3 x 40 + 2 x 40 um, to sites
   strip at 52 %                       343.48 um               core height for 52 % less 1,614.06 + 40 um
   strip                               506.52 um               SRAM, two halos and 300 um of rows, to rows
   core height                         2,162.16 um             strip + 1,614.06 + 40 um, to 572 rows
   die                                 3,589.92 x 2,184.84 um  21 sites and 3 rows of margin on each side
   die area                            7,843,401 um2           goal at most 8,115,000 um2 (section 6.3)
   aspect ratio                        1.64                    long side south
   channels                            39.84 um                40 um floored to 83 sites
   partitions' lower edge              y = 519.44 um           40 um below the core's north edge
   rows above each top SRAM            316.76 um               from the SRAM to the partitions, halo included
   placeable area                      2,279,656 um2           7,718,392 um2 of core less 4 x 1,359,684 um2
   ==================================  ======================  ==================================================

The synthesized cells and SRAMs fill 38.6 % of the placeable area. After
routing the top's utilization is 47.4 % (``flow_check``, R08).

6.3 Die area goal
-----------------

The top's limits (``signoff/fireworm_bpm.limits.toml``) set a goal of at
most 8,115,000 um2 for the die area (``die_area_um2``). The goal applies
the 52 % rule once to both levels together, with the routed standard-cell
areas at RTL freeze, and adds the three channels. Its terms are listed
below.

.. table:: Die area goal

   ==================================  ==============  ==========================================
   term                                area (um2)      source
   ==================================  ==============  ==========================================
   routed cells of four partitions     1,833,524       4 x 458,381 (R08)
   routed cells of the top             780,747         R08
   ten SRAMs                           1,501,024       10 x 150,102.4
   cells and SRAMs                     4,115,295
   filled to 52 %                      7,914,029
   three channels of 40 um             201,354         limits file, over a height of 1,678 um
   sum                                 8,115,383       goal set at 8,115,000
   ==================================  ==============  ==========================================

Over the partition height of R08 (1,614.06 um) the three channels take
193,687 um2. The die of R08 is 271,599 um2 inside the goal.

7. Power grid
=============

A partition has Metal1 rails of 0.44 um on every row and Metal5 straps of
1.20 um at a 75.60 um pitch, each midway between two rails, so that every
rail keeps its via stacks to TopMetal1. Its supply pins are TopMetal1
straps of 2.20 um in pairs 5.60 um apart. The pairs stand at 73.69 um,
the distance of 810.56 um between the centres of the two columns of rows
beside the SRAMs divided into 11, so that one pair is centred in each
column (R08). The SRAMs' Metal4 supply pins are crossed by Metal5 straps
of 2.20 um at a 22.68 um pitch, which reach the TopMetal1 straps.

The top's supply pins are TopMetal2 straps of 10 um, 5 um apart, at a
100 um pitch over the whole core (22 a rail), which cross every
partition's TopMetal1 straps. TopMetal1 trunk pairs of 14 um, 4 um
apart, run north to south at 113.06 um, an eighth of 904.48 um (a
partition and a 40 um channel). In the strip the trunks form a mesh with
the Metal1 rails and seven Metal5 straps as in the partition, and the top
SRAMs have the partition's SRAM grid. The via stack from a trunk to each
Metal1 rail has 10 columns of cuts, about 4 um wide on Metal2 to Metal4,
so that cells under a trunk keep their pin access. The partitions stand
904.32 um apart (39.84 um channels), so the pairs drift from the channel
centres; where a rail piece at a channel mouth is left without a stack,
the ECO stage ties it to the rail two rows down with a Metal2 strap. The chip feeds each rail by five TopMetal2 taps on
its northmost strap (*fireworm-bpm integration*, section 4.1).

The static drop may reach 2.0 % of the supply per rail at 1.25 times
full-load power, so 1.6 % at full load. The drops of the two levels add,
and the limit is shared as 1.4 % for the top grid (north taps to
partition pins) and 0.2 % for the partition grid (pins to cells), as the
limits of both levels set them. Sign-off's ir check reads the values
below.

.. table:: Static drop per level

   ==========  ======  =================================  ==========
   grid        limit   R08                                R10
   ==========  ======  =================================  ==========
   top         1.4 %   1.673 % VDD, 1.642 % VSS, open     1.164 %
   partition   0.2 %   0.063 %                            0.078 %
   ==========  ======  =================================  ==========

8. Memories
===========

All ten SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the
``sram_512x64`` wrapper. A read takes 6.3 to 6.6 ns at the slow corner
from the clock to ``A_DOUT``, and the inputs need 0.85 to 1.05 ns of
hold. Every SRAM output is captured by a register at the macro's pins,
with no logic between, and the macro is the only load of that net.
Address, data and enables are registered, and the macro clock pin is
taken from the tree about 0.8 ns ahead of the registers around it.

.. table:: Memories

   ====================  ==========  ============================================
   memory                level       content
   ====================  ==========  ============================================
   capture               partition   512 filtered electrode words
   history               partition   4 positions x 128 dwell sums
   position history 0    top         512 turns of X and Y
   position history 1    top         512 turns of sum and status
   ====================  ==========  ============================================

9. Test
=======

Scan uses mux-D scan flops inserted after synthesis. Each partition has
four chains, and the top adds four ``adc_clk`` chains and one
``apb_pclk`` chain, so no chain crosses a level or a clock domain and no
lockup latch is needed. In ``shift`` mode ``scan_en`` and ``test_mode``
are 1, every clock gate is open and the reset synchronizers are
bypassed. The reset synchronizer stages are not scanned, and no chain
ends on a synchronizer's first stage.

The flops in the table below stay plain flops outside every chain. In
functional mode they generate the asynchronous resets of all other flops,
and a scan multiplexer would stand in that reset path. In test mode the
reset ports replace their outputs through the bypass, so no logic
observes them and a chain through them would test only the synchronizers
themselves. Every other flop of both levels is a scan flop on a chain,
and the partition has no unscanned flop. The scan check reads this table
by its title and fails on a plain flop that is not listed, and on a
listed flop that is on a chain or not in the netlist.

.. table:: Unscanned flops

   ================================================  =====  ==================================================
   flop                                              level  output
   ================================================  =====  ==================================================
   ``u_adc_reset_sync/stage1``                       top    first stage of the ``adc_rst_n`` synchronizer
   ``u_adc_reset_sync/stage2``                       top    second stage of the ``adc_rst_n`` synchronizer
   ``u_adc_reset_sync/g_load[0].stage3``             top    ``rst_n`` of ``u_chan0``
   ``u_adc_reset_sync/g_load[1].stage3``             top    ``rst_n`` of ``u_chan1``
   ``u_adc_reset_sync/g_load[2].stage3``             top    ``rst_n`` of ``u_chan2``
   ``u_adc_reset_sync/g_load[3].stage3``             top    ``rst_n`` of ``u_chan3``
   ``u_adc_reset_sync/g_load[4].stage3``             top    reset of the top's ``adc_clk`` logic
   ``u_apb_regs/u_reset_sync/stage1``                top    first stage of the ``apb_presetn`` synchronizer
   ``u_apb_regs/u_reset_sync/stage2``                top    second stage of the ``apb_presetn`` synchronizer
   ``u_apb_regs/u_reset_sync/g_load[0].stage3``      top    reset of the ``apb_pclk`` logic
   ================================================  =====  ==================================================

10. Size
========

The planned sizes are 18,000 cells for each partition and 15,000 for the
top. ``FIR_TAPS`` is chosen within 8 to 24 after the first synthesis to
come nearest 18,000 cells per partition. Every tap count from 8 to 24
gave more than 18,000 cells (21,374 at 8 taps and 23,241 at 24, without
buffers and tie cells), so ``FIR_TAPS`` is 8. The counts are kept in the
run records.

11. RTL freeze
==============

The RTL is frozen at commit ``328b9be``, after the first routed runs of
both levels. From then on an RTL change needs a reason from a report, a
review finding or a failing test, and its commit message names that
reason. The changes since the freeze are listed below.

.. table:: RTL changes after the freeze

   ========  ==============================================  ===============================================
   commit    change                                          reason
   ========  ==============================================  ===============================================
   bf7d21e   second pending sample-turn start, gate tails    design review findings 21 and 22 (failing runs
             counted in cycles                               ``+test=marker_close`` and ``+test=marker``)
   bb89773   deswitch slices, position history copies,       top setup -1.050 ns and 102 capacitance misses
             gain-loop queue one register per entry          (R08 sign-off), rtl check of the queue
   0fa89d4   magnitude and gain-loop picks with local        re-timed R08 paths of -0.68 and -0.52 ns
             counts, gain-loop selects decoded ahead
   7901c86   registered enable of the top's sample-pin       clock-gate check on the R08 top: a root
             gate, computed from the next cycle's modes      gate's enable came from a NAND in u_mode_ctrl
   fe00a0a   position history data and command gates         R12 top tree: one data gate clocked registers
             beside each SRAM                                at both SRAMs, 3.6 mm apart, the deepest tree
                                                             (25 levels, 5.19 ns at slow)
   ========  ==============================================  ===============================================
