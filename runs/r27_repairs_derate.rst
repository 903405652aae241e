====================================================================
R27 First layout of the reset and clear repairs and the check derate
====================================================================

Run R27 made one ``make signoff SIGNOFF_ARGS=--record`` of commit 49db9e6
on a fresh clone under the project's parent folder, from an empty build
folder, from 20:14 UTC. Its flow inputs are those of the later commits up to
the record, which change only the bench, the documents and the records. The
commit carries three RTL repairs (CLEAR busy after a CLEAR in the last cycle
of a clear, no token or beat at the edge at which the core reset acts, no
status word adopted from before a ring reset) and the 10% derate on the
macros' setup and hold checks. Beside it, ``make lc1-synth`` ran at the
start and ``make eco`` and ``make meco`` were to follow the routed repair.

1. Trials before the run
========================

The first form of the reset repair registered ``s_tok_tready`` from the first
stage of the core reset synchronizer, one edge before the synchronized reset
acts. The crossings check of the sign-off command, run on the synthesized
netlist of that RTL in a scratch clone, failed it:

.. code-block:: text

   fail reset/rst_n: rst_n to u_core_reset.rst_early: stage 1 of 2
   (u_core_reset.rst_early) must feed one flip-flop of its own clock and
   nothing else, and feeds u_core_reset.rst, u_intake.s_tok_tready

A first stage must feed only the second, so the run takes the form that
gates both outputs with the synchronized reset after their registers. Its
flop count is unchanged, and the crossings check sees the same two-flop chain
as before (section 6: crossings passed, 9 of 9 items).

The check derate was tried on a two-cell netlist (a flop driving one macro
input) in OpenSTA before it entered the constraints. The library's flat
50 ps became 55 ps of setup with ``-late -cell_check 1.10``, and 55 ps or
45 ps of hold with ``-early -cell_check 1.10`` or ``0.90``, so the early
factor scales hold checks and both factors are 1.10.

2. Steps
========

The table below gives the end of each step.

=====================================  ======================
Step                                   End (UTC)
=====================================  ======================
Synthesis                              20:18
Floorplan                              20:21
Placement                              20:35
Clock tree                             20:51
Global route                           21:10
Detailed route                         23:09, 1 h 57 min
Final report, routed repair            23:33
=====================================  ======================

Detailed routing took 1 h 57 min and 31.7 GB, with violations going from
18,754 to 1,899, 918, 20, 1, 1 and 0 (R26: 1 h 49 min, from 19,010).

3. Figures by stage
===================

The flow's own figures (setup at SS, hold at FF) are given below. The last
row is ``make routed-timing`` on the repaired block's own extraction, with
ideal clocks at placement and the built tree from the clock tree on. The
setup of every stage from the clock tree on includes the 10% derate of the
macros' setup check, and rests on the macros' typical view, so it is an
estimate.

=========================  ==============  ==============  ======================================
Stage                      Setup at SS     Hold at FF      Other
=========================  ==============  ==============  ======================================
Placement (repaired)       +127.6 ps       -2.6 ps         hold is repaired after the tree
Clock tree (repaired)      +4.8 ps         +3.9 ps         port registers 28.7 ps (SS) and 17.4
                                                           ps (FF) from the mean, limit 55.5
Global route (repaired)    +4.6 ps         +5.1 ps         overflow 0 on every layer,
                                                           524,018 um
Routed, before repair      +5.4 ps         -0.1 ps         clock pin slew under the 55 ps guard
                                                           on every net, no leaf split
Routed, after repair       +5.4 ps         +3.7 ps         4 cells swapped to RVT, 1,016 hold
                                                           buffers, none on macro inputs
=========================  ==============  ==============  ======================================

The worst setup path at SS of the routed block runs from a store's
``pick`` register into its macro's write data, as in R26, with the macro's
setup check now 55 ps:

.. code-block:: text

   5.4 gen_lane[1].u_lane/g_stream[0].u_store/g_macro[0].pick[0]$_SDFF_PN0_
       -> gen_lane[1].u_lane/g_stream[0].u_store/g_macro[0].u_sram/u_ram

The synchronized core reset flop ``u_core_reset/rst`` is now a port
register of ``s_tok_tready`` and ``m_byt_tvalid``. At the clock tree it was
the latest port register at FF, 17.4 ps from the mean, inside the limit.

4. Clock figures of the repaired block
======================================

``make routed-timing`` on the repaired frozen block gave the clock figures
below. The hold at the macro inputs includes the 10% derate of the macros'
hold check and rests on their typical view, so it is an estimate.

===================================  ================  ================
Figure                               R26, frozen       R27, frozen
===================================  ================  ================
Setup at SS, func (estimate)         +23.0 ps          +5.4 ps
Hold at FF                           +2.7 ps           +3.7 ps
Port registers from the mean, SS     --                18.6 ps
clk skew at SS (100 ps)              65.1 ps           75.2 ps
clk skew at FF (60 ps)               43.9 ps           45.6 ps
Mean clk insertion at SS (450 ps)    402.1 ps          393.0 ps
Mean clk insertion at FF             --                233.0 ps
Mean ring_clk insertion, SS and FF   --                171.0 ps, 100.9 ps
Macro clock lead at FF (25 ps)       31.6 to 51.9 ps   41.2 to 59.8 ps
Hold at the macro inputs (estimate)  +34.7 ps          +45.6 ps
Hold buffers (on macro inputs)       1,151 (0)         1,016 (0)
===================================  ================  ================

The setup of R26 lacked the derate of the macros' setup check, 5 ps on the
write data paths, and its routing differs, so the two setup figures are not
a like-for-like comparison. The setup, hold and port figures of both runs
are those of their sign-off runs, which for R27 equal the flow's own timer
on the repaired block to the tenth of a picosecond.

5. PDK revision ECO
===================

``make eco`` ran beside the sign-off run from 23:33 to 23:50 UTC. On the
revised PDK the repaired frozen block missed setup at SS, where the R26
block had met it:

.. code-block:: text

   Timing slow  worst setup    -11.7 ps  tns      -11.7 ps  worst hold     20.5 ps
   Swap: 1 banned instances swapped
   Repair: 5 cells swapped to SLVT
   Timing slow  worst setup      4.8 ps  tns        0.0 ps  worst hold     20.5 ps
   Timing fast  worst setup    354.5 ps  tns        0.0 ps  worst hold      3.6 ps
   ECO: 0 banned instances, SLVT 14 of 56151 cells (0.0%)

The ECO swapped one banned instance and five cells to SLVT and closed at
+4.8 ps at SS and +3.6 ps at FF on the flow's timer (estimates, since the
worst path still ends on a macro's write data).

6. Sign-off of the frozen block
===============================

``make signoff`` ran the sign-off command on the repaired frozen block from
23:33 to 00:02 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    9 of 9 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 581 s
   PASS  drc          3 of 3 items passed, 1588 s
   SIGNOFF PASS leine_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +5.4 ps at SS in ``func`` (estimate) and +6.13 ns in
``shift``, hold +3.7 ps at FF (+20.0 at SS, +9.2 at TT), port registers
18.6 ps from the mean, clock pin slew 54.0 ps at TT (limit 60), 56,151
placed instances, 8,538.7 um2 of standard cells at 52.9% utilization, static
IR drop 1.57% and 106.2 mW at SS (both estimates), mutants 28 of 30 and 20
of 20, line and branch coverage 100% and 99.36%. The run wrote its figures
to ``runs/signoff.csv``, whose ECO and LC-1 rows are still those of R26.

7. Not run, and what follows
============================

R27 was stopped at about 00:10 UTC, while ``make signoff`` went on with the
frozen block's own scripts and while ``make meco`` routed the LC-1 block.
The 77 edits of the LC-1 list had resolved on the routed ECO block, with
every pin on its expected net. The frozen block's own
scripts (four-state run, scan shift, floorplan rules, spare report), its
hand-off views, the sign-off of the ECO and LC-1 blocks, their own scripts,
views and change lists, and the release runs were not run. The next run is
the release run of the repaired RTL from an empty build folder.
