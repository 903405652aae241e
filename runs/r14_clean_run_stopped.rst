=====================================================================
R14 Clean-checkout make signoff, stopped in detailed route for time
=====================================================================

Run R14 was the second ``make signoff SIGNOFF_ARGS=--record`` from a fresh
clone (commit 5abeab9) with an empty build folder, on a new machine, with
nothing else running beside the detailed route. It started at 15:28 UTC and
was stopped in detailed routing after its third iteration (1,053
violations, about 47 minutes into the route), when the time left for the run ran
out, so it gave no verdict.

1. What it reproduced
=====================

Synthesis to global route took 24 minutes. The placed and clock tree
databases equal those of the working build of R09 and R10 and of run R11,
byte for byte:

.. code-block:: text

   86958a440e6e9e458f17a0776b3b7ab79d78de18  3_place.odb
   6068e0cc9ebfd3498aff0250eba8c4c27a980a04  4_cts.odb
   275b898c55619ff9598f8586896ff6bfbdb61b54  5_1_grt.odb

The global route database differs in its bytes from R11's (a7397bfb...),
but its figures are the same, and so were the first two iterations of the
router; R11 was stopped in the third. What makes the bytes differ was not
looked into.

.. code-block:: text

   Timing slow  worst setup      7.0 ps  tns        0.0 ps  worst hold     13.4 ps  tns        0.0 ps
   Timing fast  worst setup    303.6 ps  tns        0.0 ps  worst hold      5.0 ps  tns        0.0 ps
   Clocks hold buffers 1167, of which on macro input paths 0
   [INFO DRT-0199]   Number of violations = 19067.
   [INFO DRT-0267] cpu time = 02:40:29, elapsed time = 00:14:57, memory = 25047.43 (MB), peak = 28092.99 (MB)
   [INFO DRT-0199]   Number of violations = 2067.
   [INFO DRT-0267] cpu time = 03:40:18, elapsed time = 00:19:38, memory = 28117.44 (MB), peak = 31339.57 (MB)
   [INFO DRT-0199]   Number of violations = 1053.
   [INFO DRT-0267] cpu time = 01:51:04, elapsed time = 00:10:23, memory = 27170.89 (MB), peak = 31339.57 (MB)

2. What was not done
====================

No routed block, no sign-off verdict and no layout picture came from this
run. From R08's detailed route (2 h 20 min on 12 threads) and R10's sign-off
run, the whole ``make signoff`` of both blocks takes about six hours on this
machine, so it needs a start with at least that much time ahead of it and
nothing beside it.
