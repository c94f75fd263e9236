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
in *fireworm-bpm interface*, section 2.3). A sample turn ends early when
the next turn start comes early. A sample turn is *good* when it is
exactly 98 samples long, the turn starts at both of its ends are on time,
the offset did not change at its end, and no restart was requested for
it. Any other sample turn is a *restart*.

The offset in use, the dwell length and the mode are taken from their
registers only at a dwell boundary, so a sample turn whose end falls on a
changed offset is a restart.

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
is corrected with the active bank's coefficient for its position. A
coefficient therefore acts from the first turn of the dwell after the
one in which it was written. After reset both banks hold 1.0 (``c_re`` =
65536, ``c_im`` = 0).

2.7 Deswitch
------------

``deswitch`` collects the four corrected words of one turn. In position
*p* channel *k* carries electrode (*k* + *p*) mod 4, so electrode *e* is
taken from channel (*e* - *p*) mod 4 and returned to partition *e* on its
``elec_*`` port. All four channels run on the same turn timing, so their
words arrive in the same cycle.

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
the first turn of the dwell after that one, and the loop is idle again
for the next snapshot point. A beam loss clears the windows
(section 2.14), so the loop holds the last good coefficients until every
window is full again with beam. A mode change away from full load or a
``GAIN_EN`` of 0 abandons a computation in progress.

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
                      data. The APB side answers every access with
                      PSLVERR while the reset lasts and for any transfer
                      it overlapped. The first turn start after release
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

The APB side holds the address, data and direction of a transfer and
raises a request level. The ``adc_clk`` side synchronizes the request
(``sync_2ff``, reset value 1), performs the access and raises the
acknowledge, and drops it when it sees the request low. The APB side
completes the transfer when it sees the acknowledge, drops the request,
and raises a new request only when it sees the acknowledge low and the
``adc_clk`` side idle.

Two rules cover a reset of one side:

- The request synchronizer resets to 1, and after its reset the
  ``adc_clk`` side accepts a request only after it has seen the request
  low. A request that was high across an ``adc_rst_n`` pulse is never
  performed late.
- ``adc_rst_n`` also sets, asynchronously, a flag in the APB domain that
  is released two APB cycles after the reset ends. A transfer that sees
  the flag ends with PSLVERR and drops its request, however short the
  reset pulse was.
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
three more turns, so words in flight leave before their clock stops. The
front gate closes once the last turn's word has left integrate and dump.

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
   ====================  ==========  ===================================================

Below the roots the RTL gates each turn-rate register group through
``clk_gate``, so those registers are clocked once per turn or per dwell.
The capture and history readout gates open on the mode's enable or on
the readout-busy bit, and ``A_MEN`` is high only in a cycle that reads
or writes. ``turn_timing``, ``sw_seq``, ``mode_ctrl`` and the APB logic
are not gated. Every clock gate is ``sg13g2_slgcp_1`` with its test
enable on ``test_mode``. At least 92% of all flops are behind a clock
gate.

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
the four partition outlines. The cell area is taken from synthesis, with
the scan flops' extra area and the tie cells and port buffers that later
steps add. The derivation and its figures are kept with the flow
(``flow/floorplan.rst``). The sizes of the placed design are given below.

.. table:: Floorplan sizes

   =====================================  ===========================
   item                                   size
   =====================================  ===========================
   partition die                          842.40 x 1,614.06 um
   band below the history SRAM            56.70 um of rows
   side gaps beside the capture SRAM      21.12 um
   top die                                3,589.92 x 2,086.56 um
   aspect ratio                           1.72, long side south
   strip under the partitions             408.24 um
   channels between partitions            40 um
   =====================================  ===========================

The partition holds, from north to south, the history SRAM flush with
the north edge, the band of rows for ``chan_hist`` and the history SRAM's
registers, the capture SRAM, and the main logic. Both SRAMs face their
pins south, and every partition pin is on the south edge with
``smp_data`` and ``adc_clk`` at its east end. The top places ``u_chan0``
to ``u_chan3`` from west to east above the strip, ``u_chan1`` and
``u_chan3`` mirrored (MY), and its two SRAMs in the strip's south-west
and south-east corners with their pins facing north. The channels hold
no logic. The strip keeps at least 200 um of rows above its SRAMs,
because the registers at every partition pin sit there, and this holds
the top's utilization below 52 %.

7. Power grid
=============

A partition has Metal1 rails, Metal5 straps across the rows and TopMetal1
straps, which are its supply pins. The SRAMs' Metal4 supply pins are
crossed by Metal5 straps. The top has TopMetal2 straps over the whole die,
which land on every partition's TopMetal1 straps, TopMetal1 trunks in the
channels and margins, and a Metal5 and TopMetal1 mesh in the strip. It is
fed by five TopMetal2 taps per rail on the north edge.

The static drop may reach 2 % of the supply per rail at 1.25 times
full-load power, so 1.6 % at full load. The drops of the two levels add,
and the limit is shared as 1.0 % for the top grid (north taps to
partition pins) and 0.6 % for the partition grid (pins to cells).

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
reason. The open findings 21 and 22 of *fireworm-bpm design review* are
such reasons.
