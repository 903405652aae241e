=============================================================
R21 The tree of commit 38023a9, stopped in detailed routing
=============================================================

Run R21 was one ``make signoff SIGNOFF_ARGS=--record`` of commit 38023a9
(the tree of trial t14 of run R20) on a fresh clone under the project's
parent folder, started from an empty build folder at 08:17 UTC. Its placed
database equals R15's by SHA-1 (``3_place.odb``, 86958a44) and its tree
stage database equals trial t14's (``4_cts.odb``, b95917e1). Its global
route database differs from t14's in bytes but not in figures:

.. code-block:: text

   clk      slow  registers   9594  latency  403.5 to  477.8 ps, mean  437.7, skew  74.3 ps
   clk      fast  registers   9594  latency  238.6 to  284.5 ps, mean  257.5, skew  45.9 ps
   slow  worst setup      0.0 ps  tns        0.0 ps  worst hold     19.3 ps  tns        0.0 ps
   fast  worst setup    314.4 ps  tns        0.0 ps  worst hold      5.0 ps  tns        0.0 ps

Commit 38023a9 still listed the clock skew row in ``signoff/pending``, with
run R18's figures. Commit 6a8ad5f takes that row off and changes no flow
file, and run R22 builds it from an empty build folder as the release run.
Two detailed routes do not fit in the machine's memory together, so R21
was stopped at 09:22 UTC in its detailed route, after the first iteration
(18,614 violations), to let R22's detailed route start. R21 has no routed
figures and no verdict.
