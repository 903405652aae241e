====================================================================
R09 Fourth pass: clock gate sizes, leaf delay, scan-only port margin
====================================================================

Run R09 took R08's placement of the frozen RTL (commit ac8243e, ``LANES`` =
3) through a reworked clock tree stage, global route, detailed route, the
GDS and the routed repair. Its stages ran from the content stamps of R08, so
synthesis, floorplan and placement were not run again (their inputs did not
change). Every stage ran with 8 threads, detailed routing with 12.

1. Hold misses of R08, traced
=============================

``make hold-trace`` (new, ``scripts/hold_drift.py --cts``) traced the 31
endpoints that missed hold at FF on R08's repaired block through the clock
tree estimate (placement parasitics, clock wires on M5), the global-route
estimate and the routed parasitics. Every one of them lost 17 to 38 ps of
skew between global route and the routed block, while the tree stage's
estimate and global route's agreed within 8 ps. The launch clocks, in the
gated trees of lane 0's streams and line buffers, came out 50 to 65 ps
earlier than estimated, the capture clocks about 30 ps. The worst rows are
below (slack, launch and capture clock in ps).

.. code-block:: text

   endpoint                                    cts                  grt                  routed
   lane0/stall[0]/D                     10.1 387.2 370.9     13.7 401.7 381.5    -11.0 337.9 354.1
   lane0/stall[1]/D                     11.6 381.2 371.3     16.4 396.8 381.1     -9.1 334.1 354.3
   lane0/u_range/t2_bound_carry[12]/SI   5.6 383.1 382.2      8.1 397.8 394.8     -6.8 333.9 357.7
   lane0/line_bytes[3]/D                 5.5 383.3 393.9      8.9 397.7 404.8     -5.8 332.7 370.6

No leaf buffer that the tree stage moved or added lies on these paths, and
no swap changed their clocks, so the step that opened the gap is routing
itself: the clock wires of the gated trees are faster once routed than any
estimate before routing. The skew between branches is what such a drift
acts on, which made the tree's skew the next target.

2. Clock tree
=============

R08's routed ``clk`` had 545 to 716 ps of insertion at SS (skew 171 ps) and
311 to 449 ps at FF (skew 138 ps) by ``make routed-timing``. The tree
stage's estimate showed why it was deep: the ICGx1 of each stream gate
drove its subtree with 229 ps of slew and 119 ps of delay at SS, the stream
subtrees reached 9 levels below the gate, and the tree builder matched the
other branches with chains of delay buffers (13 in front of the free
running registers, 10 in front of a lane gate). Within one stream tree the
arrivals spread over 140 ps at SS, and two leaves of different streams 20 um
apart differed by 83 ps at FF.

The tree stage now sizes every clock gate to ICGx5, which has the same
clock pin load, before the tree is built, and after the tree delays each
``clk`` leaf that arrives one BUFx12 delay or more before the 90th
percentile of the leaves at FF by BUFx12 in series (one per 15 ps), fewer
where the leaf's registers launch paths that would keep less than 10 ps of
setup slack at SS. Leaf buffers from which far sinks are split off are now
centred on the sinks they keep. The tree stage's figures for each step are
below (placement parasitics, clock wires on M5).

.. code-block:: text

   CTS: 162 clock gates sized to ICGx5
   CTS: 1 leaf buffers moved to their far sinks, 7 leaf buffers added for far sinks, 98 leaf buffers moved to the centre of their sinks
   CTS: 455 clk leaves delayed by 523 BUFx12 towards 355.2 ps at FF, 22 of them held back by setup slack
   CTS: macro clock leads 26.2 to 44.7 ps over their earliest driving register

==========================  ==================  ==================  =========  ==========
Tree stage                  clk at SS (ps)      clk at FF (ps)      Hold bufs  Setup SS
==========================  ==================  ==================  =========  ==========
R08                         633 to 763, 130     359 to 474, 115     676        +3.9
ICGx5 only (trial)          553 to 695, 143     327 to 435, 108     550        +7.7
ICGx5 and leaf delay (R09)  576 to 695, 119     345 to 435, 90      740        +26.7
==========================  ==================  ==================  =========  ==========

The trial with the gate sizes alone was stopped at global route. The worst
clock pin slew estimate at TT (``make clock-slew SLEW_STAGE=4_cts``) was
45.2 ps, on one macro clock net.

3. Global route
===============

The first global route on this tree ended at -32.8 ps of setup at SS, all
on token input paths (``s_tok_tdata[1]`` to ``u_intake/head[1]`` the
worst). Each carried three HB4 cells in front of the intake logic from the
60 ps port hold margin that R08 gave every input with a budget. That margin
is now given to the scan inputs only, which reach their first flop through
no logic (commit 02d2f20). The second global route then gave the figures
below, with no overflow.

.. code-block:: text

   GRT: 16 hold endpoints from scan inputs under 65.0 ps, 16 capture pins given the port margin
   GRT: skewed hold repair added 625 instances
   Timing slow  worst setup      7.0 ps  tns        0.0 ps  worst hold     13.4 ps
   Timing fast  worst setup    303.6 ps  tns        0.0 ps  worst hold      5.0 ps
   instances 55755, hold buffers 1167 (R08: 56,854 and 1,634)

4. Detailed route and final
===========================

Detailed routing finished with 0 violations after 2 h 35 min on 12 threads
(31.2 GB peak), over 422,442 um of wire. The final report gave +28.0 ps of
setup at SS. On the flow's extraction, before the routed repair, hold was
-15.4 ps at SS (-59.1 ps in all) and -12.2 ps at FF (-160.9 ps), and the
routed clocks were as below.

.. code-block:: text

   Clocks clk      slow  registers   9594  latency  516.3 to  651.9 ps, mean  565.0, skew 135.7 ps
   Clocks clk      fast  registers   9594  latency  315.7 to  412.0 ps, mean  344.9, skew  96.3 ps
   Clocks ring_clk slow  registers    752  latency  157.6 to  181.6 ps, mean  170.6, skew  23.9 ps
   Clocks ring_clk fast  registers    752  latency   90.3 to  109.0 ps, mean   99.7, skew  18.7 ps
   Clocks macro clock leads 23.6 to 51.9 ps over the earliest driving register, worst hold at macro inputs 30.1 ps

Against R08, the routed insertion fell by 48 ps at SS and the skew by 35 ps
at SS and 41 ps at FF. Both still miss the skew budget of the
specification (100 ps at SS, 60 ps at FF). What limits the tree is the
depth of the stream subtrees, whose registers span the die from the token
FIFOs on the west edge to the carry resolvers on the east edge, the 22
leaves held back by setup slack, among them the port registers of the
packer, and the late tail of the lane 0 range registers that hang one
buffer below a long upper net. The least macro clock lead, 23.6 ps, is
1.4 ps short of the 25 ps of section 9.4 of the specification, with
30.1 ps of hold left at the macro inputs.

.. image:: r09_routed.png
   :width: 600

The picture shows the routed block before the routed repair, with the
signal wires of M2 to M7 over the macros (blue) and the hard blockages
between back-to-back macros (red).

5. Routed repair
================

The routed repair swapped 174 cells to RVT and none to SLVT (R08: 1,240 and
3), and left one endpoint below zero in the flow's timing. It adds no hold
buffer, so no wire changed.

.. code-block:: text

   Vt hold: pass 1, 131 endpoints under 2.0 ps, 145 swaps
   Vt hold: pass 1, 29 endpoints under 2.0 ps, 29 swaps
   Repair: 174 cells swapped to RVT
   Repair: 0 cells swapped to SLVT
   Repair: 1 hold endpoints left after the swaps
   Timing slow  worst setup     28.0 ps  tns        0.0 ps  worst hold     10.8 ps  tns        0.0 ps
   Timing fast  worst setup    326.6 ps  tns        0.0 ps  worst hold     -0.7 ps  tns       -0.7 ps

The endpoint left is the one that R08 missed by most: ``stall[0]`` of lane 0,
launched by ``g_stream[0].coding``. Its path (clock-to-output, an OR4x1 and
an INVx1) is RVT throughout already, so no swap is left for it, and it needs
a hold buffer.

A hold-buffer step on the routed database, shared with the PDK revision
ECO, was written and tried on copies of R08's repaired block in the same
session: 59 HB cells for R08's 31 endpoints, 118 nets with changed pins and
64 nets over new cells to route again. Its incremental detailed route works
through every tile of the die, like a full route: it had reached 20% of its
first iteration after 11 minutes at 11 GB, and it was stopped. The step is
therefore not part of ``make repair``, and the miss stays listed.

6. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran on commit f13299d, with the
pending list that commit holds (the slack row only), and renewed
``runs/signoff.csv``. Every check of the command ran in full.

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 379 s
           fail hold/func/FF: -0.00067 ns (at least 0), gen_lane[0].u_lane/g_stream[0].coding$_SDFFE_PP0P_/QN to gen_lane[0].u_lane/stall[0]$_SDFF_PP0_/D; 1 of 22614 endpoints miss
           fail hold/shift/FF: -0.00067 ns (at least 0), ... 1 of 22578 endpoints miss
   PASS  clocks       16 of 16 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1975 s
   SIGNOFF OPEN leine_rce (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures against R08 are below. Setup is given for both modes.

==============================  ====================  ====================
Figure                          R08                   R09
==============================  ====================  ====================
Setup at SS, func               +10.5 ps              +28.0 ps
Setup at SS, shift              not recorded          +6.00 ns
Hold at FF, both modes          -11.0 ps, 31 ends     -0.67 ps, 1 end
Hold at SS and TT               +13.7, +0.9 ps        +10.8, +7.4 ps
Clock pin slew at TT            65.8 ps (miss)        31.7 ps
Port registers from the mean    29.4 ps               40.1 ps
clk insertion at SS             545 to 716 ps         516 to 652 ps
clk skew at SS and FF           171.2, 137.7 ps       135.7, 96.3 ps
Hold buffers                    1,634                 1,167
Threshold swaps (RVT, SLVT)     1,240, 3              174, 0
Placed instances                56,854                55,755
IR drop, power (estimates)      1.86%, 106.7 mW       1.80%, 108.1 mW
Wire length                     421,868 um            420,633 um
==============================  ====================  ====================

7. Still open
=============

- Hold at FF on ``stall[0]`` of lane 0 (-0.67 ps), listed in
  ``signoff/pending``. It needs the hold-buffer step of the routed repair.
- The skew budget of the specification (100 ps at SS, 60 ps at FF) is
  missed, at 135.7 and 96.3 ps, for the reasons of section 4.
- The macro clock lead of 25 ps is missed by 1.4 ps on one macro, with
  30.1 ps of hold left at its inputs.
- Synthesis, floorplan and placement were not rerun in R09, since their
  stamps stood. A run from an empty build folder on this commit was not
  made.

The project's own scripts then ran on the repaired block (``make
own-checks``): ``FOURSTATE PASS``, ``SCAN PASS 16 chains, 10346 flops, 952
cycles``, and every rule of the floorplan check, with 0.0% SLVT of 55,755
instances. Their fault runs were not repeated on R09. ``make
routed-timing`` gave the clock lines of section 4 again after the repair.

``make handoff``, the last step of ``make signoff``, wrote the views of the
repaired block into ``build/handoff/leine_rce``: GDS, abstract LEF, a
Liberty model for SS and for FF (each in a session of its own, from the SDC
without its driving cells), the netlist, SPEF, an SDC for each mode and the
database. Its checks passed.

.. code-block:: text

   Handoff slow: abstract with 169 M7 obstructions, 1710 reserved M7 tracks left open
   Handoff slow: PASS clk      rise  to s_tok_tready       model   663.41 ps  timer   663.40 ps
   Handoff fast: PASS clk      rise  to s_tok_tready       model   392.13 ps  timer   392.13 ps
   check_abstract: PASS, 1710 of 1710 reserved M7 tracks free in build/handoff/leine_rce/leine_rce.lef
   handoff: PASS leine_rce_func.sdc stands alone
   handoff: PASS leine_rce_shift.sdc stands alone

The fault runs of the hand-off checks (``make handoff-fault``,
``make abstract-check-fault``) were made on R08's block, not on R09's.
