=================================================================
R24 Spare cells in the base, and LC-1 by a metal-only ECO
=================================================================

Run R24 is the first run of the base with spare cells (specification,
section 14) and of the metal-only ECO of late change LC-1 (section 15). It
ran ``make signoff SIGNOFF_ARGS=--record`` on the working tree of commit
4a8d214 in the project checkout, from 19:41 UTC, on a build folder whose
synthesis, floorplan and placement stages had been made from the same
inputs for the placed trials below. ``make eco``, ``make lc1-synth`` and
``make meco`` were started beside it once the repair had finished, and the
sign-off of the LC-1 block by hand once ``make meco`` had ended. It is not a
release run.

1. Placed trials
================

The spare plan was tried on placed trials before the base run, as section
14 describes, with ``signoff run --only logic`` and ``--early`` on the
placed database, and a trial of the edit list on that database without its
route:

=========================================  ===========================================
Trial                                      Result
=========================================  ===========================================
First plan (34 clusters, supplies open)    review rows SP-1 to SP-5 (design review)
Spare flops on the nearest clock, gated    ``equiv`` undecided on 3 spare flops on
or not                                     entry gates (spare_c21_flop_0 and 2 more)
Spare flops on free-running clocks         base: ``--only logic`` PASS (size,
(the plan of this run)                     structure, equiv, crossings, rtl);
                                           ``--early`` PASS (5 checks)
Edit list on that placement                ``leine_rce_meco --only equiv,rtl,structure``
                                           PASS: both poison registers matched
=========================================  ===========================================

The spare report on the placement of this run:

.. code-block:: text

   pass reach: every one of 51339 logic cells lies within 34.4 um of a cluster (limit 40.0)
   Spare area 163.4 um2, 2.10% of the 7770.1 um2 of other standard cells
   PASS spare cells: 38 clusters, reach 34.4 um

``make spare-report-fault`` failed each rule on its damaged copy (threshold,
tied, reach, flops, supply), for example
``fault reach: FAIL reach: a logic cell lies 100.3 um from the nearest
cluster``.

.. image:: r24_spares.png
   :width: 600

2. Verdicts
===========

=================  ======================================================  =============
Block              Verdict                                                 Failed
=================  ======================================================  =============
leine_rce          ``SIGNOFF PASS leine_rce: 28 passed``                   --
leine_rce_eco      ``SIGNOFF FAIL leine_rce_eco: 28 passed``               clocks
leine_rce_meco     ``SIGNOFF FAIL leine_rce_meco: 28 passed``              clocks
=================  ======================================================  =============

Both failures are one clock pin over the TT slew limit, the same pin on both
blocks:

.. code-block:: text

   fail slew/func/TT: 60.073 ps (at most 60), u_ring_node/u_core/word_bytes_last[190]$_DFFE_PP_/CLK; 1 of 10498 pins over

The frozen block reads 57.7 ps there, and the revised kit adds 2.3 ps. The
routed repair had split ``clknet_leaf_22_clk_regs`` (50.3 ps, over the 50 ps
guard) and put its 18 farthest sinks on a new BUFx12 beside the leaf
buffer, 25 um from them. That new leaf was slower than the one it came
from. The TT slew report, run again by hand on the repair's split database
with the guard of this run, shows it:

.. code-block:: text

    slew_ps  net               driver              sinks  over  span_um
       57.7  clock_split_1     BUFx12_ASAP7_75t_L     18    18     41.7
   clock pins 10787, over 50 ps: 18 on 1 nets

Commit b6d4d07 raises the guard to 55 ps (a leaf under 55 ps stays under 60
ps with the 2.3 to 2.8 ps that the kit revision added in R22 and R24) and
makes the repair stop when any clock net is over the guard after the split.
The check above is that stage check, seen to fail on this database.

3. The metal-only ECO
=====================

The kit-revision ECO found no banned cell and no violation on the revised
kit, so it swapped and routed nothing. The metal-only ECO then took 24
spares and routed 48 nets in one window with no violation. The change list
(``make meco-changes``, run by hand on this run's databases):

.. code-block:: text

   Changes: 0 added, 0 removed, 0 moved or resized, 76 pins connected anew, 24 spares taken, 48 nets routed again

   layer        before        after     change
   M2        115674.07    115598.21     -75.86
   M3        187527.52    187513.75     -13.77
   M4         68147.97     68377.05    +229.08
   M5         24332.35     24541.90    +209.55
   M6         27045.78     27174.55    +128.78
   M7           113.09       146.18     +33.09

The sign-off of ``leine_rce_meco`` proved the change and the metal-only
rule:

.. code-block:: text

   frozen base_layers pass 0 changes (clock_tree, ports, pins, pin_order, outline: 0 changes)
   equiv registers pass 10409 of 10409 registers' next states proved equal to the synthesised netlist
   gatesim, bench (16 of 16), coverage and mutants on the 0x0101 RTL: pass

The new poison register of the second entry is the worst ``clk`` port
register of the LC-1 block, 14.7 ps from the mean at SS
(``spare_c01_flop_3``), within the 55.5 ps of the specification, and hold at
FF passed on every path of the block.

4. Figures
==========

The figures come from the sign-off reports of each block and, for the
frozen block, from ``make routed-timing``. R23 is the release run of
release 1.1.

===================================  ================  ================  ================  ================
Figure                               R23 frozen        R24 frozen        R24 ECO           R24 LC-1
===================================  ================  ================  ================  ================
Setup at SS, func                    +8.9 ps           +22.9 ps          +7.9 ps           +7.9 ps
Hold at FF                           +2.5 ps           +3.0 ps           +3.7 ps           +3.7 ps
clk skew at SS, FF                   65.4, 41.0 ps     72.2, 44.0 ps     not run           not run
Mean clk insertion at SS             379.9 ps          428.5 ps          not run           not run
Clock pin slew at TT (60 ps)         43.9 ps           57.7 ps           60.1 ps           60.1 ps
Macro clock lead at FF (25 ps)       38.6 to 58.9 ps   31.9 to 52.2 ps   not run           not run
clk port registers from the mean SS  24.8 ps           13.7 ps           13.4 ps           14.7 ps
Placed instances                     54,375            56,713            56,713            56,713
Standard-cell area                   8,325.1 um2       8,594.5 um2       8,594.5 um2       8,594.5 um2
Block power at SS                    105.9 mW          106.1 mW          106.3 mW          106.3 mW
Static IR drop, VDD                  1.94%             2.13%             2.13%             2.13%
===================================  ================  ================  ================  ================

The worst setup path of the frozen block at SS is +22.9 ps. On the ECO and
LC-1 blocks it is the store ``pick`` path into a macro's write data, at
+7.9 ps:

.. code-block:: text

   setup/func/SS 0.007897 ns, gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].pick[4]$_SDFF_PN0_/QN to gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].u_sram/u_ram

The worst hold path at FF of the ECO and LC-1 blocks, in both modes, is a
scan path from a spare flop into the scan input of a store register:

.. code-block:: text

   hold/func/FF 0.00372 ns, spare_c11_flop_3/QN to gen_lane[0].u_lane/g_stream[0].u_store/update_word[4]$_DFF_P_/SI

Setup at SS in ``shift`` is +6.0 ns on all three blocks, from the ring
input port into the ring node.

.. image:: r24_routed.png
   :width: 600

5. What was not run or was lost
===============================

The frozen block's own scripts passed (four-state run, scan shift through
16 chains of 10,498 flops, floorplan rules, spare report) and so did its
hand-off views. The routed timing, own scripts and hand-off views of the ECO
and LC-1 blocks did not run. The guard change of commit b6d4d07 was made in
the same checkout while those steps ran, and the make targets that depend on
the repair then rebuilt it under them. Those steps were stopped, and the
repaired frozen database of this run was lost. The sign-off reports of all
three blocks had been written before, and the ECO and LC-1 databases are
intact. Run R25 repeats the repair, both ECOs and the three sign-off runs
with the new guard, in a clone of its own.
