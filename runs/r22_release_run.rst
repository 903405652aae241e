======================================================================
R22 The tree of commit 38023a9 routed and signed off, one slew miss
======================================================================

Run R22 was one ``make signoff SIGNOFF_ARGS=--record`` of commit 6a8ad5f
(the flow files of commit 38023a9, tree of trial t14, with an empty pending
list) on a fresh clone under the project's parent folder, started from an
empty build folder at 09:06 UTC. It reproduced R21 up to global route
(``4_cts.odb`` equal to t14's by SHA-1, the same global-route figures).
Detailed routing took 58 min on 12 threads (30.5 GB peak) and ended with 0
violations. ``make eco`` was started by hand in the same clone once the
routed repair had finished, as in runs R15 and R18, and ``make signoff``
found it up to date. The whole run took 2 h 17 min. Every step passed but
the two sign-off runs. The release runs were not made.

1. Sign-off
===========

Both blocks failed one item of ``clocks``, clock pin slew at TT, and
passed every other check (``lock`` included, 3 of 3):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 256 s
           fail slew/func/TT: 61.158 ps (at most 60), u_ring_node/bytes_total_shadow[163]$_DFFE_PP_/CLK; 6 of 10346 pins over
   SIGNOFF FAIL leine_rce (not signed off): 27 passed; failed: clocks
           fail slew/func/TT: 63.976 ps (at most 60), u_ring_node/bytes_total_shadow[163]$_DFFE_PP_/CLK; 10 of 10346 pins over
   SIGNOFF FAIL leine_rce_eco (not signed off): 28 passed; failed: clocks

The pins are ``ring_clk`` registers of the ring node's shadow counters. Their
leaf ``clknet_leaf_19_ring_clk`` has one BUFx12 at (121.6, 126.9) um and
30 sinks, 20 around it and 10 in a group at x = 143 to 150 um, 22 to 29 um
east of it. The ``ring_clk`` tree did not change in release 1.1, but the
placement of its sinks follows the ``clk`` tree around them. A session on
the repaired block with the TT libraries and the block's SPEF read the same
61.16 ps, 59.75 ps with the buffer's SLVT twin and 58.19 ps with a
BUFx16f, both too close to the limit for the ECO block, which reads 2.8 ps more
on the revised extraction. A BUFx12 of its own for the 10 far sinks, as the
tree stage gives far sinks of ``clk`` leaves, is the fix. It was not made
in this run.

2. Routed figures
=================

``make routed-timing`` gave the figures below. Clock gates and buffers are
counted in the repaired block of each run by one script: buffers and
inverters that drive a clock net, and of those the builder's delay buffers
(``delaynet`` nets) and the leaf delay step's. Power is the sign-off
command's.

===================================  ======================  ======================  ======================
Figure                               R16 (release 1.0)       R22, frozen block       R22, ECO block
===================================  ======================  ======================  ======================
clk at SS                            516 to 652 ps           354.6 to 420.0 ps       359.8 to 426.4 ps
Skew at SS (budget 100 ps)           135.7 ps                65.4 ps                 66.6 ps
Mean insertion at SS (at most 450)   565.0 ps                379.9 ps                385.9 ps
clk at FF                            316 to 412 ps           210.6 to 251.6 ps       214.0 to 255.5 ps
Skew at FF (budget 60 ps)            96.3 ps                 41.1 ps                 41.5 ps
Macro clock lead at FF               25.9 to 51.9 ps         38.6 to 58.9 ps         38.1 to 58.5 ps
Setup at SS, func                    +28.0 ps                +8.9 ps                 +8.6 ps
Hold at FF                           +1.4 ps                 +2.5 ps                 +3.1 ps
Clock pin slew at TT (at most 60)    31.7 ps                 61.2 ps                 64.0 ps
Clock gates                          162                     271                     --
Clock buffers                        2,190                   1,629                   --
Delay buffers (builder, leaf step)   88, 523                 110, 107                --
Hold buffers at global route         1,167                   566                     --
Clock power                          7.48 mW of 16.33 mW     5.31 mW of 14.15 mW     5.37 mW
Block power                          108.1 mW                105.9 mW                106.0 mW
===================================  ======================  ======================  ======================

The skew meets the budget at both corners on both blocks, and the mean
insertion its target. Routed, the tree came out 58 ps faster at SS than
its global-route estimate (mean 437.7 ps) and 4.8 ps tighter at FF. The
standard cells' power is the sum of the clock, sequential and
combinational parts.

3. Worst paths
==============

The worst setup path at SS in ``func`` is again a store ``pick`` register
into the write data of its macro, +8.9 ps. Its launch clock passes six
builder delay buffers above the store gate copy:

.. code-block:: text

   Startpoint: gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].pick[6]$_SDFF_PN0_
   Endpoint: gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].u_sram/u_ram
        1    1.2212    0.0106    0.0269    0.2238 ^ delaybuf_79_clk/Y (BUFx12_ASAP7_75t_L)
        3   14.7549    0.0254    0.0307    0.3480 ^ delaybuf_84_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0220    0.0022    0.4395 ^ gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].pick[6]$_SDFF_PN0_/CLK
                       0.0544    0.0111    1.3171 v gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].u_sram/u_ram/wd_in[119]

The worst hold path at FF is +2.5 ps in both modes, and the worst setup
path at SS in ``shift`` has +6.0 ns. ``build/signoff/leine_rce_worst_paths.txt``
of the run holds each path in full.

.. image:: r22_routed.png
   :width: 600

.. image:: r22_clock_tree.png
   :width: 600

The own scripts (four-state run, scan shift, floorplan rules, banned
cells), both hand-off view sets, the change list and the slack table
passed.
