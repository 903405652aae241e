====================================================================
R19 The tree of commit 7d37edf routed, from an empty build folder
====================================================================

Run R19 was one ``make signoff SIGNOFF_ARGS=--record`` of commit 30c2690
(the tree of trial t10 of run R17; its flow files equal those of commit
7d37edf) on a fresh clone under the project's parent folder, started from
an empty build folder at 07:00 UTC. Its placed database equals R15's by
SHA-1 (``3_place.odb``, 86958a44) and its tree stage database equals trial
t10's (``4_cts.odb``, 9c42dcd4); its global route gave t10's figures,
``clk`` 413.9 to 528.7 ps at SS (114.8 ps) and 245.8 to 328.4 ps at FF
(82.7 ps). Detailed routing took 1 h 11 min on 12 threads, beside trials
of run R20, with a peak of 31.6 GB, and ended with 0 violations. The final
stage and the routed repair finished.

The run was stopped at 09:05 UTC, seven minutes into the frozen block's
sign-off run, when run R21's detailed route was starting beside it and
the machine had 6 GB of its 47 GB left. By then the sign-off command had
passed ``lock`` (3 of 3), placement, size, structure, design, bench (16 of
16), coverage, grid, macros, crossings, parasitics, electrical, corners
and slack (36 of 36); ``clocks``, where run R18 failed on clock pin slew,
had not reported. R19 has no sign-off verdict, and its ECO block, own
scripts and hand-off views were not made.

``make routed-timing`` on R19's repaired block, run by hand afterwards in
the same clone, gave:

.. code-block:: text

   Timing slow  worst setup     24.9 ps  tns        0.0 ps  worst hold     17.2 ps  tns        0.0 ps
   Timing fast  worst setup    332.9 ps  tns        0.0 ps  worst hold      2.5 ps  tns        0.0 ps
   Clocks clk      slow  registers   9594  latency  354.0 to  444.2 ps, mean  390.6, skew  90.1 ps
   Clocks clk      fast  registers   9594  latency  212.3 to  274.3 ps, mean  235.0, skew  62.0 ps
   Clocks clk      fast  gates stream/entry   registers  3036  latency  220.1 to  274.3 ps, mean  239.4
   Clocks macro clock leads 29.5 to 62.5 ps over the earliest driving register, worst hold at macro inputs 43.3 ps

The tree of commit 7d37edf, routed, meets the skew budget at SS (90.1 ps
against 100) and misses it at FF by 2.0 ps (62.0 against 60). The latest
registers at FF are FIFO entries again (``stream/entry``, up to 274.3 ps),
those whose gates stand on the far side of a counter store macro (run
R20). The mean insertion at SS is 390.6 ps. This is the second routed tree
of release 1.1, after R18's; run R21 routes the third.
