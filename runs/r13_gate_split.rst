.. ======================================================================
.. r13_gate_split.rst       R13, top clock tree depth and strip trials
.. ======================================================================

==============================================
R13: top clock tree depth, strip height trials
==============================================

1. Cause
========

R12's top balanced every branch of ``adc_clk`` to its deepest one with
240 delay buffers, 18 of them on the free-running path ahead of the
registers and 6 ahead of ``u_position_gate``. Read on R12's clock-tree
database (placement parasitics, slow corner), the registers with no
delay buffer on their path and the latest arrival were the 93 data
registers of the position history:

.. code-block:: text

   5.191 ns  0 delay buffers  25 levels  u_pos_hist/din[0][75]  {u_pos_hist/u_din_gate, u_poshist_gate}
   3.94 ns (without its 9 delay buffers)  21 registers  {u_pos_hist/u_cmd_gate, u_poshist_gate}

``u_pos_hist/u_din_gate`` clocked the data registers of both SRAMs, at x =
16 to 785 um and 2,859 to 3,634 um, from x = 3,175 um, and
``u_pos_hist/u_cmd_gate`` clocked the two address copies 3.1 mm apart.
Commit ``fe00a0a`` gives each SRAM its own data gate and command-copy
gate (``g_mem[m].u_din_gate``, ``g_mem[m].u_cmd_gate``); the function is
unchanged and the bench passes 12 of 12. The same commit makes the top's
far-pin clock buffer ``buf_8`` (R12: three clock pins at 158 ps behind
``buf_4``) and runs the top on 7 threads (cores 0 to 6), so that two top
runs fit side by side.

2. Runs
=======

Three top runs started from synthesis on the same commit, R13a on cores
0 to 6 and R13b on cores 7 to 13, and R13-leaf from R13a's placement:

.. table:: Top runs of R13

   ==========  ===================================  ==========================================
   run         change against R13a                  result
   ==========  ===================================  ==========================================
   R13a        none (``STRIP_ROWS`` 271.22 um)      routed, ECO (section 3)
   R13b        ``STRIP_ROWS`` 244.76 um, 7 rows     global route ended with 20 overflow
               fewer                                after 30 rounds (Metal3 7, Metal5 12)
   R13-leaf    leaf gates moved to the middle of    setup -0.921 ns after repair at global
               their registers before the tree      route (R13a -0.441 ns); stopped
   R13c        ``STRIP_ROWS`` 252.32 um, 5 rows     global route ended with 4 overflow
               fewer (cores 7 to 13, after R13b)    after 30 rounds (Metal5)
   ==========  ===================================  ==========================================

The overflow of both lay at x = 2,844 to 2,866 um, between the east
SRAM's inner edge and the west end of ``u_chan3``'s pins, on horizontal
tracks (``congestion.rpt``), where R12 and R13a cleared theirs after 15
rounds. The strip's horizontal capacity there, not its cell area, sets
its height. Five rows fewer would have taken the top's utilization only
to about 47.7 % (R13a's cell and SRAM area over 69,100 um2 less of
placeable area), still under the 48 % that the floorplan check accepts.

After the split the tree builder still inserted 238 delay buffers, and
the deepest branch without them was now ``u_position/u_mul_gate`` (66
registers over 1,545 um, 4.47 ns). The sample-port registers' mean clock
arrival fell from 4.476 to 4.243 ns. R13-leaf moved 113 leaf gates to the
middle of their registers' bounding box (``u_pos_hist/g_mem[0].u_din_gate``
had been placed at x = 2,164 um, its registers at 37 to 812 um), yet its
tree inserted 214 delay buffers and its registers' clock arrivals came out
as R13a's:

.. table:: Top register clock arrival after the tree (placement estimate, slow)

   ========  ==========  ==========  ==========  ==========  ==============
   run       mean (ns)   sd (ns)     min (ns)    max (ns)    partition pin
   ========  ==========  ==========  ==========  ==========  ==============
   R13a      4.069       0.245       3.581       4.815       1.534 ns
   R13-leaf  4.075       0.263       3.488       4.842       1.540 ns
   ========  ==========  ==========  ==========  ==========  ==============

So once the one 3.6 mm gate was split, no single branch set the top's
latency, and moving the gates cost setup without shortening the tree.
The leaf-gate step was not kept.
