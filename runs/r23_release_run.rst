======================================================================
R23 The clock split of the routed repair, release run of release 1.1
======================================================================

Run R22 failed sign-off on one ``ring_clk`` leaf alone, 61.2 ps of clock pin
slew at TT on the frozen block and 64.0 ps on the ECO block, against 60 ps.
Commit e8edd9b adds a first step to the routed repair (specification,
section 5.5). The TT slew report of the extracted block lists every clock
net over 50 ps, and each listed leaf gives its far sinks a BUFx12 of its
own, beside the leaf buffer on the net above it, in a routed ECO. The block
is then extracted again before the timing repair.

Run R23 was one ``make signoff SIGNOFF_ARGS=--record`` of commit e8edd9b
on a fresh clone under the project's parent folder, started from an empty
build folder at 13:26 UTC. ``make eco`` was started by hand in the same
clone once the routed repair had finished, as in runs R15, R18 and R22, and
``make signoff`` found it up to date. The run took 2 h 13 min, with a peak
of 30.9 GB in detailed routing, and every one of its 14 steps passed. The
databases from placement to the final GDS are equal to R22's by SHA-1, so
the blocks differ from R22's only by the routed repair. Both release runs
were then made on the same build (section 5).

1. Trials on R22's block
========================

The step was run by hand three times on R22's final database, each trial
followed by the TT slew report on its own extraction. Trial s1 was commit
9770b46, s3 is commit e8edd9b, and s2 differed from s3 only in the arrival
check, which then also counted the registers of the split leaf itself.

=====================================  ==============  ==============  ==============
Figure                                 s1              s2              s3
=====================================  ==============  ==============  ==============
New buffer                             centre of its   beside the      beside the
                                       11 sinks        leaf buffer     leaf buffer
Sinks moved                            11              10              10
Split leaf at TT (was 61.2 ps)         23.8 ps         not extracted   25.8 ps
New leaf at TT                         18.2 ps         not extracted   21.0 ps
Worst clock pin slew of the block      44.0 ps         not extracted   43.9 ps
Other registers, largest shift         17 to 30 ps     6.0 ps          3.6 ps
ECO routing violations                 0               0               0
Time (min), peak memory (GB)           5.6, 8.8        7.3, 9.0        6.8, 9.0
=====================================  ==============  ==============  ==============

A review of s1 found that the ECO had routed the whole upper net
``clknet_1_1__leaf_ring_clk`` again by way of the new buffer, 25 um east of
the leaf buffer, and that five sibling leaves of 150 registers arrived 17 to
30 ps later (rows CS-1 to CS-3 of the design review). That figure comes
from the review's timing sessions, since s1 had no arrival check. s2 stopped on its own
arrival check at 6.0 ps, on the one far register that stayed on the split
leaf and arrives earlier since the leaf lost 10 of its 30 loads. The check
now leaves out the registers of the split leaves and logs their change
apart:

.. code-block:: text

   Clock split: clknet_leaf_19_ring_clk (61.2 ps, 30 sinks up to 31.2 um from clkbuf_leaf_19_ring_clk) gives 10 sinks beyond 15.6 um to clock_split_buffer_0 on clknet_1_1__leaf_ring_clk
   Clock split: the registers of the split leaves change by -17.1 to 1.9 ps, the largest shift of the other 10334 registers is 3.6 ps (u_ring_node/bytes_total_shadow[239]$_DFFE_PP_/CLK)

2. Run R23
==========

The repair of run R23 found the same leaf as the trials and split it in
the same way, with the same figures. The threshold swaps that follow took
two cells to RVT, and no hold endpoint was left, so no hold cell was added:

.. code-block:: text

   Clock slew: 10 of 10635 clock pins over 50 ps at TT on 1 nets
   Clock split: clknet_leaf_19_ring_clk (61.2 ps, 30 sinks up to 31.2 um from clkbuf_leaf_19_ring_clk) gives 10 sinks beyond 15.6 um to clock_split_buffer_0 on clknet_1_1__leaf_ring_clk
   Clock split: the registers of the split leaves change by -17.1 to 1.9 ps, the largest shift of the other 10334 registers is 3.6 ps (u_ring_node/bytes_total_shadow[239]$_DFFE_PP_/CLK)
   ECO: detailed route ended with 0 violations
   Repair: 2 cells swapped to RVT
   Repair: 0 hold endpoints left after the swaps

Both blocks were signed off, with ``lock`` passing (3 of 3):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 261 s
   SIGNOFF PASS leine_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leine_rce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen block on the revised PDK failed, as the input of the ECO, on
setup at SS (-7.1 ps, 4 endpoints, the store ``pick`` paths into the macro
write data) and data slew at SS (323.6 ps against 320 ps on 6 pins of the
ring node). It no longer fails on clock slew, which it did in R22 at
64.0 ps. The ECO swapped the one banned instance and three more cells for
setup and slew (``runs/eco_changes.txt``), and routed nothing.

3. Routed figures
=================

``make routed-timing`` and ``make eco-routed-timing`` gave the figures
below. Clock gates and buffers are counted in the repaired block by one
script: buffers and inverters that drive a clock net, and of those the
builder's delay buffers (``delaynet`` nets) and the leaf delay step's. Power
is the sign-off command's.

===================================  ======================  ======================  ======================
Figure                               R16 (release 1.0)       R23, frozen block       R23, ECO block
===================================  ======================  ======================  ======================
clk at SS                            516 to 652 ps           354.7 to 420.0 ps       359.8 to 426.4 ps
Skew at SS (budget 100 ps)           135.7 ps                65.4 ps                 66.6 ps
Mean insertion at SS (at most 450)   565.0 ps                379.9 ps                385.9 ps
clk at FF                            316 to 412 ps           210.6 to 251.6 ps       214.1 to 255.6 ps
Skew at FF (budget 60 ps)            96.3 ps                 41.0 ps                 41.4 ps
Macro clock lead at FF (25 ps)       25.9 to 51.9 ps         38.6 to 58.9 ps         38.1 to 58.4 ps
Setup at SS, func                    +28.0 ps                +8.9 ps                 +8.6 ps
Setup at SS, shift                   +6.0 ns                 +6.0 ns                 +5.98 ns
Hold at FF                           +1.4 ps                 +2.5 ps                 +3.1 ps
Clock pin slew at TT (at most 60)    31.7 ps                 43.9 ps                 45.6 ps
Clock gates                          162                     271                     271
Clock buffers                        2,190                   1,630                   1,630
Delay buffers (builder, leaf step)   88, 523                 110, 107                110, 107
Hold buffers at global route         1,167                   566                     --
Clock power                          7.48 mW of 16.33 mW     5.31 mW of 14.15 mW     5.37 mW of 14.29 mW
Block power                          108.1 mW                105.9 mW                106.0 mW
===================================  ======================  ======================  ======================

The figures of ``clk`` equal R22's within 0.1 ps, since the split touched
only ``ring_clk``. The one clock buffer more than R22 is the split's
BUFx12. ``ring_clk`` spans 147.3 to 171.5 ps at SS (mean 157.1 ps) and 82.5
to 107.0 ps at FF (mean 93.0 ps) on the frozen block. The standard cells'
power is the sum of the clock, sequential and combinational parts.

4. Worst paths
==============

The worst setup path at SS in ``func`` is the store ``pick`` register into
the write data of its macro, +8.9 ps, as in R22. The macro clock is mostly
wire on the macro buffer's net, so its lead of 58.9 ps at FF grows at SS
and takes this path's setup. Its launch clock passes six builder delay
buffers above the store gate copy:

.. code-block:: text

   Startpoint: gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].pick[6]$_SDFF_PN0_
   Endpoint: gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].u_sram/u_ram
        1    1.2212    0.0106    0.0269    0.2238 ^ delaybuf_79_clk/Y (BUFx12_ASAP7_75t_L)
        3   14.7550    0.0254    0.0307    0.3481 ^ delaybuf_84_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0220    0.0022    0.4395 ^ gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].pick[6]$_SDFF_PN0_/CLK
                       0.0544    0.0111    1.3171 v gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].u_sram/u_ram/wd_in[119]
        2   51.6357    0.0675    0.0627    1.3772 ^ macro_clock_buffer_6/Y (BUFx12_ASAP7_75t_L)
                                           0.0089    slack (MET)

The worst hold path at FF is +2.5 ps in both modes, a scan path from a
FIFO entry register of lane 1, stream 1 to the scan input of a FIFO entry
register of lane 2, stream 1, whose capture clock arrives 30 ps later:

.. code-block:: text

   Startpoint: gen_lane[1].u_lane/g_stream[1].g_entry[11].entry[20]$_DFF_P_
   Endpoint: gen_lane[2].u_lane/g_stream[1].g_entry[14].entry[8]$_DFF_P_
                       0.0093    0.0007    0.2073 ^ gen_lane[1].u_lane/g_stream[1].g_entry[11].entry[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       0.0335    0.0016    0.2475 v gen_lane[2].u_lane/g_stream[1].g_entry[14].entry[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.0025    slack (MET)

The worst setup path at SS in ``shift`` has +6.0 ns, from the ring input
port to a ring node register.

On the ECO block the worst setup path at SS in ``func`` is of the same
kind, ``gen_lane[0].u_lane/g_stream[1].u_store/g_macro[1].pick[7]`` into
its macro, at +8.6 ps. The worst hold path at FF is the same scan path as
on the frozen block, at +3.1 ps in both modes, and setup at SS in
``shift`` has +5.98 ns on the same ring input path. ``build/signoff/leine_rce_worst_paths.txt``
and ``build/signoff/leine_rce_eco_worst_paths.txt`` of the run hold each
path in full.

.. image:: r23_routed.png
   :width: 600

.. image:: r23_clock_tree.png
   :width: 600

The own scripts (four-state run, scan shift through 16 chains of 10,346
flops, floorplan rules, no banned cell in 54,393 instances), both hand-off
view sets with the abstract check (1,710 of 1,710 reserved M7 tracks free),
the change list and the slack table passed.

5. Release runs
===============

Once ``make signoff`` had ended, ``signoff run --release`` was made on the
same build in the same clone, for each configuration with 6 cores and an
output folder of its own, both at once (15:39 to 16:06 UTC):

.. code-block:: text

   SIGNOFF PASS leine_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS leine_rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is therefore commit e8edd9b. Later commits change records and
documents only.

6. Fault runs
=============

On the same build, ``make check-fail-demo`` (13 floorplan faults on the
placed database and two constraint faults), ``make abstract-check-fault``
and ``make handoff-fault`` were run after the release runs. Each check
failed on its damaged input, and each target ended with exit 0, for
example:

.. code-block:: text

   fault m7: FAIL m7: 34 of 1710 reserved M7 tracks have no full-height obstruction
   fault bloat: FAIL free: 0 of 1710 reserved M7 tracks free
   Handoff slow: FAIL clk      rise  to s_tok_tready       model   506.87 ps  timer   501.87 ps  port delay   0.00 ps

The four-state, scan, kit-revision and banned-cell fault targets were not
repeated on this build.
