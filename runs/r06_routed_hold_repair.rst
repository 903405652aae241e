==============================================
R06 Hold repair on the routed database of R05
==============================================

The routed block of R05 missed hold by up to 34.0 ps at FF. R06 repairs it
with an ECO on the routed database (``flow/tcl/route_repair.tcl``, the stage
``make repair``), in these steps:

1. It reads the database with its SPEF for both corners and removes the
   fill cells.
2. It runs ``repair_timing -hold`` with 5 ps of margin, and the HB delay
   cells are free to use.
3. It legalizes the new buffers while every other cell stays locked.
4. It deletes the wires of every net whose pins changed, and routes those
   nets again, first incrementally in global route and then in detailed
   route.
5. It puts the fill back.

The flow's final report and GDS step then run on the result, as the flow
variant ``repair``.

1. Repair
=========

The repair found 480 endpoints with hold misses over both corners and
closed them, as shown below. It added 719 instances and left 1,434 nets to
route again.

.. code-block:: text

   Timing slow  worst setup     16.7 ps  tns        0.0 ps  worst hold    -24.8 ps  tns     -537.6 ps
   Timing fast  worst setup    362.4 ps  tns        0.0 ps  worst hold    -34.0 ps  tns    -3565.1 ps
   [INFO RSZ-0046] Found 480 endpoints with hold violations.
       final |       0 |      50 |            0 |    +0.2% |   5.016 |   0.000 | gen_lane[2].u_lane/line_data[65]$_DFF_P_/D
   Repair: 719 instances added
   Repair: 1434 nets to route again

A first attempt legalized with every cell free to move. Legalization then
shifted neighbours of the new buffers, so 2,873 nets lost their wires. Its
detailed route on 4 threads had reached 60% of the first iteration after
40 minutes, with 2,335 markers, and it was stopped. Only the new buffers
move now.

2. Detailed route
=================

The incremental detailed route ran on 8 threads and was stopped after its
second iteration, because it did not converge in the time left. Its progress
is given below.

=========  ===========  ==========
Iteration  Violations   Time (min)
=========  ===========  ==========
0          2,020        51
1          1,261        43
=========  ===========  ==========

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4
   EOL                  0      1      0      0
   Metal Spacing      467    765      3      1
   Short                0     10      0      2
   eolKeepOut           0     12      0      0

The router works through every tile of the die, even for 1,434 nets, so each
iteration costs nearly as much as one of the full route. Almost all markers
are metal spacing on M1 and M2. The new buffers stand where fill stood, under
M2 wires that were routed over the fill, and the incremental route keeps
those wires. No final report, GDS or sign-off run was made, so
``signoff/pending`` still lists the hold misses of R05.

3. Findings
===========

The hold misses should be closed before detailed routing. The routed clocks
arrived about 80 ps earlier at SS than the clock tree stage estimated, and
not by the same amount on every branch, so hold paths repaired with 5 ps of
margin opened again by up to 34 ps. The next pass needs a clock wire
estimate that matches the routed tree, or more hold margin before routing.
A repair on the routed database should then meet only a few endpoints, and
it must also take the wires of the nets that cross the new buffers.
