.. ======================================================================
.. r11_clock_eco.rst        R11, clock leaves, buf_8 trees, ECO repairs
.. ======================================================================

=================================================
R11: clock leaves, buf_8 trees and the ECO repairs
=================================================

1. What changed since R10
=========================

R11 answers the top's five sign-off misses of R10 at their causes and
takes the clock trees from ``buf_16`` to ``buf_8``:

- ``clock_leaves.tcl`` after the tree: a clock pin more than 400 um from
  its net's driver gets a buffer of its own, and the long wire a second
  buffer beside the driver (R10: 1,392 um of leaf wire to
  ``u_pos_hist/ptr[1]``, 416 ps of clock-pin slew at typical); at the top
  the registers next to the sample-clock ports are held within 0.25 ns of
  their mean clock arrival (R10: port-register skew 0.514 ns).
- ``CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8`` at both levels
  (section 3).
- ECO: a buffer at each input port that meets logic (R10:
  ``scan_in[16]``, ``[17]``, ``[20]``), drivers still over their
  capacitance limit sized up (R10: eight ``buf_1`` port buffers at up to
  335 fF), setup margin 0.15 ns (R10's second round read +0.054 ns before
  routing and -0.069 ns after). A hold delay cell at a port counts as its
  buffer.
- ``scripts/flat_timing.sh`` judges the skew across the hierarchy on
  register-to-register paths and reports clock-gate enables apart
  (section 6).

SECTION_RUNS

3. Buffer choice of the tree builder
====================================

The R10 tree probe on the top's final database (extracted parasitics,
slow corner) counted the cells on each register's clock path: a sample-clock
register of the top has up to 27 delay buffers ahead of it (14 on
average behind no gate, 19 to 27 behind the gain gate), all ``buf_16``,
and the top's registers arrive from 0.31 ns (the APB side) to 4.47 ns,
most between 3.4 and 4.2 ns. The delay buffers match the partitions'
insertion delay: the partition view's latest register path is 2.36 ns
(``max_clock_tree_path`` at slow), and the partition pins are reached
about 1.1 ns after the top's clock pin (flat timing of R10).

The tree builder was then run alone on the R11 placement of the top in
build folders of their own, with the far-pin step and no repair, once
for each buffer list (``make do-4_1_cts`` with ``CTS_BUF_LIST`` and a
``POST_CTS_TCL`` that stops after the far-pin step):

.. table:: Buffer choice, top, R11 placement (placement estimate, slow corner, default activity)

   =======================  ============  ===========  ================  ================
   buffer list              clock cells   clock power  mean / max        register clock
                                                       latency           pins over 0.2 ns
   =======================  ============  ===========  ================  ================
   every buffer (buf_16)    2,138         18.5 mW      4.12 / 4.95 ns    1
   buf_4, buf_8 (buf_8)     2,212         12.4 mW      4.26 / 5.36 ns    0
   buf_2, buf_4 (buf_4)     2,143         8.8 mW       5.47 / 6.27 ns    93
   =======================  ============  ===========  ================  ================

With ``buf_8`` and a ``buf_4`` at each far group alone, the registers that
shared a net with an 800 um wire read up to 0.27 ns of slew at slow; the
second buffer beside the driver took that to 0.19 ns. A trial that also
bypassed every delay buffer whose registers all stay 0.05 ns above a
target of 3.9 ns removed 84 of 235 and took the clock power to 11.7 mW,
but left the late tail (98th percentile 4.74 ns) where it was; it is not
in the flow.

SECTION_RESULTS
