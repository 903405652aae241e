====================================================================
R28 Three blocks of the repaired RTL, and an upsized spare flop
====================================================================

Run R28 continued run R27 on its own build folder, which had started empty
at commit 49db9e6. The clone was brought to commit 1cf9078, whose flow
inputs differ from R27's only in the LC-1 edit list, and one
``make signoff SIGNOFF_ARGS="--record -j 4"`` was made from 00:26 UTC. Every
stage from synthesis to the routed repair and the PDK revision ECO was found
up to date by the content of its inputs, so the frozen and ECO blocks are
those of R27. ``make meco`` was started by hand beside it and rebuilt the
LC-1 block on the new edit list. ``signoff run --release`` was started on the
frozen block at once and on the ECO block once ``make meco`` had ended.

1. Verdicts
===========

``make signoff`` ran from 00:26 to 04:42 UTC (4 h 16 min, 10.7 GB peak).
Of its 20 steps, 17 passed and the own scripts of the three blocks failed.
The routed frozen and ECO blocks are R27's, pictured in
``runs/r27_routed.png``. All three blocks passed sign-off:

.. code-block:: text

   SIGNOFF PASS leine_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leine_rce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leine_rce_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The spare report of the routed frozen block failed its plan rule, and so
did that of the ECO block, on the same cluster:

.. code-block:: text

   FAIL plan: clusters 31 differ from the planned mix
   SDFHx1_ASAP7_75t_L         39     16       95    150
   FAIL spare cells: 1 rules failed

Every other own script passed on both blocks: the four-state run, the scan
shift (16 chains, 10,489 flops), the floorplan rules and, on the ECO block,
the banned-cell check (0 of 56,169 instances). The hand-off views of both
blocks were written and passed their checks. R28 is therefore not a
release.

2. Cause and fix
================

Chain 15 (``ring_clk``) runs west to east, and its east-most flop was the
spare ``spare_c31_flop_3``, 157 um of wire from the ``scan_out[15]``
buffer on the east edge. The slew and capacitance repair of placement
resized one instance, and that flop is the one whose master changed:

.. code-block:: text

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.

The flop was SDFHx1 in ``3_3_place_gp.odb`` and SDFHx2 from
``3_place.odb`` on. Spare flops cannot be marked do-not-touch (the clock
tree builder stops on them), so nothing held it. In R26 the spare report
passed on every block. Separately, the routed repair had swapped ``spare_c01_flop_3``
to its RVT twin, which the plan allows.

Commit 62f16f3 keeps spare flops off the end of every chain at stitching,
as synchronizer first stages already were, and the reorder after the tree
no longer takes a spare flop for either end. This changes the inputs of
global placement, so the blocks are laid out again in run R29. On R29's
placement the spare report passed (``pass plan: 38 clusters, each with the
planned mix``, 152 SDFHx1), and placement repair resized one logic flop
instead.

3. Figures
==========

The table below gives the figures of the three blocks from their sign-off
runs and from ``make routed-timing``, ``make eco-routed-timing`` and
``make meco-routed-timing``. The setup at SS and the hold at the macro
inputs rest on the macros' typical view and include the 10% derate of their
checks, so they are estimates.

===================================  ================  ================  ================
Figure                               Frozen            ECO               LC-1
===================================  ================  ================  ================
Setup at SS, func (estimate)         +5.4 ps           +4.8 ps           +4.9 ps
Setup at SS, shift                   +6.13 ns          +6.09 ns          +6.10 ns
Hold at FF                           +3.7 ps           +3.6 ps           +3.6 ps
Port registers from the mean, SS     18.6 ps           19.4 ps           20.9 ps
Clock pin slew at TT (60 ps)         54.0 ps           56.4 ps           56.4 ps
clk skew, SS and FF                  75.2, 45.6 ps     74.9, 45.4 ps     74.9, 45.4 ps
Mean clk insertion at SS (450 ps)    393.0 ps          398.8 ps          398.9 ps
Macro clock lead at FF (25 ps)       41.2 to 59.8 ps   41.0 to 59.7 ps   41.1 to 59.8 ps
Hold at the macro inputs (estimate)  +45.6 ps          +45.7 ps          +45.8 ps
Hold buffers (on macro inputs)       1,016 (0)         1,016 (0)         1,016 (0)
Registers proved equal               10,412            10,412            10,416 (0x0101)
Static IR drop, VDD (estimate)       1.57%             1.60%             1.60%
Power at SS (estimate)               106.2 mW          106.3 mW          106.3 mW
Spare report                         fail, c31         fail, c31         fail, c31
===================================  ================  ================  ================

The insertion delays of both clocks at SS and FF, with their ranges, are
given below in ps, from the same reports.

============  ==============================  ==============================  ==============================
Clock         Frozen, SS and FF               ECO, SS and FF                  LC-1, SS and FF
============  ==============================  ==============================  ==============================
``clk``       393.0 (360.3 to 435.6),         398.8 (366.1 to 441.0),         398.9 (366.2 to 441.1),
              233.0 (213.7 to 259.4)          236.3 (217.0 to 262.4)          236.3 (217.0 to 262.5)
``ring_clk``  171.0 (160.3 to 186.0),         174.6 (163.5 to 190.2),         174.8 (163.9 to 190.6),
              100.9 (88.5 to 114.1)           102.9 (90.2 to 116.7)           103.1 (90.4 to 117.0)
============  ==============================  ==============================  ==============================

The frozen block on the revised PDK missed setup by 11.7 ps at SS before
the ECO (``make eco-slack``). The ECO swapped the one banned instance
(``OR3x1`` SLVT to LVT) and five cells to SLVT (``make eco-changes``). The
change lists and the slack table of R28 were not committed, so those in
``runs/`` are still R26's. ``runs/signoff.csv`` holds R28's figures of all
three blocks.

4. LC-1 block
=============

``make meco`` ran from 00:26 to 01:00 UTC, with a peak of 12.1 GB. The 77
edits took 23 spares in clusters c00, c01, c02 and c04 and named 49 nets to
route. The ECO's detailed route stopped once on a net that the edits had
not touched, and the stage's retry removed that net's wires too:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_intake/net4491 in worker of routeBox ( 8550 101460 ) ( 177270 103170 ).
   ECO: route attempt 1 stopped (DRT-0255), 1 more nets lose their wires
   MECO: detailed route ended with 0 violations

The change list of ``make meco-changes`` gives no cell added, removed,
moved or resized, 75 pins connected anew and 49 nets routed again, and the
sign-off command counts 460 nets with changed wires. The signal wire changed
by -147.6 um on M2, -44.1 on M3, +185.9 on M4, +191.3 on M5, +322.6 on M6
and 0 on M7. The sign-off proved 10,416 of 10,416 registers equal to the
resynthesised 0x0101 netlist, and its frozen check found no change to the
base layers, clock tree, ports, pins, pin order or outline of the ECO block.
The block's own scripts passed (no banned cell of 56,169 instances, the scan
shift of 16 chains, the floorplan rules) except the spare report, which
failed on cluster 31 as on the other two blocks.

5. Release runs
===============

``signoff run --release`` gave ``SIGNOFF PASS leine_rce: 29 passed`` on the
frozen block. On the ECO block it failed its record bar alone:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 2628, recorded as 2652 (within 0.02)

That release run started before ``make signoff`` had recorded the ECO
block's figures, so it compared them with R26's. It was not repeated, and
the LC-1 release run was not started, once the spare report had failed.

6. Not run
==========

``make lc1-fourstate`` came after commit 1cf9078 and did not run in R28. It
was run by hand on the same 0x0101 copy and passed. The fault targets were
not run on R28's build.
