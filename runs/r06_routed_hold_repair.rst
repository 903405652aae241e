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

The incremental detailed route runs on 8 threads. Its first iteration took
58 minutes and left 2,020 markers, because the router reworks every tile of
the die even for 1,434 nets. The later iterations, the final report, the GDS
and the sign-off run of the repaired block were still to come when this
record was written, so ``signoff/pending`` still lists the hold misses of
R05.
