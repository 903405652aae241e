=====================================================================
R12 Routed hold-cell ECO on a copy of R08 (trial of the routed ECO)
=====================================================================

Run R12 tried the routed ECO of ``flow/tcl/routed_eco.tcl`` on a copy of
R08's routed database, the last block that still missed hold at FF (-11.0 ps
on 31 endpoints, run R08). It is a trial of the machinery that ``make
repair`` calls when hold endpoints remain after the threshold swaps, and that
the PDK revision ECO calls for its new cells. R09 and R10 left no hold
endpoint after the swaps, so their ``make repair`` did not call it.

1. What ran
===========

The version tried is the one before the guide hold: it took the wires off
the nets whose pins changed and off the M1 and M2 nets that cross a new or
resized cell, legalized only those cells, shrank the die and the routing grid
to a window around them and routed it with ``detailed_route`` on 8 threads.
The committed version adds the guide hold (nets more than 10 um outside the
window keep their wires and lose their guides for the route), a check that
those nets' wires do not change, and a retry on DRT-1231 and DRT-0255. Its
repeat on the same copy was stopped with its machine and gave no result, so
the committed version has run only in the PDK revision ECO (run R13).

=======================================  ==========================
Figure                                   Trial on R08
=======================================  ==========================
Threshold swaps to RVT, leaf buffers     1,240 cells, 29 leaves
Hold endpoints left after the swaps      17
Hold cells inserted                      42
Router violations at the end             0
Time, peak memory                        28.5 min, 19.9 GB (8 threads)
Setup at SS (flow timer, own RC)         +15.0 ps
Hold at FF (flow timer, own RC)          +0.9 ps (R08: -11.0 ps)
Skew of clk at SS                        171.3 ps
=======================================  ==========================

2. What was not done
====================

No sign-off run was made on the trial block, and its figures are the flow
timer's on its own extraction, not the sign-off command's. The machine that
held the trial database and its logs was replaced before this record was
written, so no excerpt and no layout picture are kept; the figures above were
taken down while the trial ran. The trial shows that a routed hold ECO of
some 40 cells finishes well within the hour on this block, which runs R06 and
R07 did not.
