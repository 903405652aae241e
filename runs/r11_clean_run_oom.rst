========================================================================
R11 Clean-checkout make signoff, stopped by the kernel in detailed route
========================================================================

Run R11 was the first ``make signoff SIGNOFF_ARGS=--record`` from a fresh
clone (commit f7ea4b6) with an empty build folder. It did not finish and gave
no verdict.

1. What it reproduced
=====================

Up to global route it rebuilt the working build of runs R09 and R10 bit for
bit: the SHA-1 sums of ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb``
equalled the working build's (86958a44..., 6068e0cc..., a7397bfb...). The
global route stage printed the same timing (setup +7.0 ps at SS, hold
+5.0 ps at FF) and detailed routing the same marker counts (19,067 after
iteration 0, 2,067 after iteration 1) as the working build.

2. Why it stopped
=================

The kernel's out-of-memory killer stopped the detailed route at 30.8 GB,
1 h 30 min into it, in iteration 2, when a sign-off run of another block
(about 8.6 GB for the sign-off process and about 7 GB for each timing
process at four jobs) started beside it on the 48 GB machine. A memory guard
that polled every 20 s and watched only the router did not stop the other
run in time.

3. What follows
===============

Nothing memory-heavy runs beside a detailed route: no sign-off run, no
second route and no Verilator build. The run from an empty build folder has
to be made again (run R14).
