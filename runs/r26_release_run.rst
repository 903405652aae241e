=================================================================
R26 Release run of release 1.2: three blocks from an empty build
=================================================================

Run R26 is the release run of release 1.2. It made one ``make signoff
SIGNOFF_ARGS=--record`` of commit ff5ea09 on a fresh clone under the
project's parent folder, so that ``lock`` compared the locked limits, from
an empty build folder on a newly installed machine, from 02:54 UTC. Beside
it, in the same clone, ``make eco`` and ``make meco`` were started by hand
once the routed repair had finished (06:13 UTC), and ``make lc1-synth``
once ``make meco`` had ended, as in the release runs before.
``make signoff`` found all three up to date. The flow inputs of ff5ea09 are
those of run R25, which started from R24's routed block, so R26 is the
first run of the spare-cell base and of both ECOs from an empty build
folder.

=====================================  ======================
Step                                   End (UTC), duration
=====================================  ======================
Synthesis to placement                 03:11
Clock tree, global route               03:51
Detailed route                         05:41, 1 h 49 min
Final report, routed repair            06:12
``make eco``, ``make meco``            06:40, 07:07
Frozen block sign-off run              06:45, 32.2 min
ECO block sign-off run                 07:39, 30.5 min
LC-1 block sign-off run                08:24, 29.7 min
``make signoff`` ended                 08:38, 5 h 44 min, 20 of 20 steps
=====================================  ======================

1. Verdicts
===========

Every block passed sign-off, with the lock compared on the frozen block:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS leine_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leine_rce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leine_rce_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen block on the revised PDK passed timing
(``SIGNOFF PARTIAL``, 8 checks passed, setup +7.9 ps at SS and hold
+3.4 ps at FF), unlike R23's, which missed setup by 7.1 ps. The ECO
therefore swapped and repaired nothing, and ``runs/eco_changes.txt`` lists
no changed instance. The block has no SLVT cell, so none is banned.

2. Figures
==========

The table below gives the three blocks' figures from their sign-off
reports, and from ``make routed-timing``, ``make eco-routed-timing`` and
``make meco-routed-timing`` for the skew at FF, the mean insertion and the macro clock leads. R23 is
the release run of release 1.1, without spare cells.

===================================  ================  ================  ================  ================
Figure                               R23, frozen       R26, frozen       R26, ECO          R26, LC-1
===================================  ================  ================  ================  ================
Setup at SS, func                    +8.9 ps           +23.0 ps          +7.9 ps           +7.9 ps
Setup at SS, shift                   +6.0 ns           +6.01 ns          +5.99 ns          +5.96 ns
Hold at FF                           +2.5 ps           +2.7 ps           +3.4 ps           +3.6 ps
Port registers from the mean         24.8 ps           15.8 ps           17.0 ps           16.8 ps
Clock pin slew at TT (60 ps)         43.9 ps           50.3 ps           52.5 ps           52.5 ps
clk skew at SS (100 ps)              65.4 ps           65.1 ps           65.7 ps           65.7 ps
clk skew at FF (60 ps)               41.0 ps           43.9 ps           45.3 ps           45.0 ps
Mean clk insertion at SS (450 ps)    379.9 ps          402.1 ps          409.3 ps          409.1 ps
Macro clock lead at FF (25 ps)       38.6 to 58.9 ps   31.6 to 51.9 ps   30.3 to 50.6 ps   30.6 to 50.9 ps
Hold buffers (on macro inputs)       --                1,151 (0)         1,151 (0)         1,151 (0)
Placed instances                     54,375            56,711            56,711            56,711
Standard-cell area                   8,325.1 um2       8,594.0 um2       8,594.0 um2       8,594.0 um2
Utilization (sign-off)               --                52.9%             52.9%             52.9%
Static IR drop (estimate)            1.94%             2.11%             2.13%             2.13%
Block power at SS (estimate)         105.9 mW          106.1 mW          106.3 mW          106.3 mW
===================================  ================  ================  ================  ================

The clock figures of the two ECO blocks come from ``make
eco-routed-timing`` and ``make meco-routed-timing`` on their own
extractions with the revised rules. Its tree and
registers are those of the ECO block, so the two differ only by the wires
that the metal-only ECO moved.

The frozen block's figures equal R25's, which repaired R24's routed block
with the same commit, to the tenth of a picosecond. No clock net was over
the 55 ps guard, so the repair split none, and it swapped and added
nothing:

.. code-block:: text

   Clock slew: 0 of 10787 clock pins over 55 ps at TT on 0 nets
   Clock split: no clock net over the guard, the block goes on as it is
   Repair: 0 hold endpoints left after the swaps

Detailed routing took 1 h 49 min and 33.0 GB (R23: 57 min and 30.9 GB),
with 19,010 violations after the first pass and 2,076, 1,063 and 8 after
the next three, then none. The spare clusters on the spine and in the
channels take space that R23's router had free. That is the likely cause,
but it was not measured apart.

3. Worst paths
==============

The worst setup path at SS in ``func`` is, on every block, a store ``pick``
register into the write data of its macro, as in R23 (design review row
CR-9). On the frozen block it has +23.0 ps:

.. code-block:: text

   Startpoint: gen_lane[0].u_lane/g_stream[1].u_store/g_macro[1].pick[7]$_SDFF_PN0_
   Endpoint: gen_lane[0].u_lane/g_stream[1].u_store/g_macro[1].u_sram/u_ram
                       0.0229    0.0020    0.4427 ^ gen_lane[0].u_lane/g_stream[1].u_store/g_macro[1].pick[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                       0.0624    0.0143    1.3147 v gen_lane[0].u_lane/g_stream[1].u_store/g_macro[1].u_sram/u_ram/wd_in[119] (fakeram_256x128)
        2   51.6110    0.0693    0.0915    1.3935 ^ macro_clock_buffer_2/Y (BUFx12_ASAP7_75t_L)
                                           0.0230   slack (MET)

On the ECO block the revised wire capacitance takes it to +7.9 ps, on
``gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].pick[4]`` into
``wd_in[119]`` of its macro.
The LC-1 block has the same path at +7.9 ps.

The worst hold path at FF is the same in both modes and on every block: a
scan path from spare flop ``spare_c11_flop_3``, which sits on a chain, to
the scan input of ``gen_lane[0].u_lane/g_stream[0].u_store/update_word[4]``,
whose stream clock arrives 28.5 ps later. It has +2.7 ps on the frozen
block and +3.4 ps on the ECO block. It has +3.6 ps on the LC-1 block.

.. code-block:: text

   Startpoint: spare_c11_flop_3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: gen_lane[0].u_lane/g_stream[0].u_store/update_word[4]$_DFF_P_
                       0.0169    0.0028    0.2256 ^ spare_c11_flop_3/CLK (SDFHx1_ASAP7_75t_L)
                       0.0407    0.0056    0.2710 v gen_lane[0].u_lane/g_stream[0].u_store/update_word[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                       0.0195    0.0050    0.2541 ^ gen_lane[0].u_lane/g_stream[0].u_store/update_word[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.0027   slack (MET)

The worst setup path at SS in ``shift`` runs from the ring input port
``ring_in_data[0]`` to ``u_ring_node/packet_data[9]``, with +6.01 ns on the
frozen block and +5.99 ns on the ECO block. The files
``build/signoff/leine_rce_worst_paths.txt``,
``leine_rce_eco_worst_paths.txt`` and ``leine_rce_meco_worst_paths.txt`` of
the run hold each path in full.

4. LC-1 change list
===================

``make meco-changes`` compares the LC-1 block with the ECO block
(``runs/meco_changes.txt``). The ECO took 24 spares of four clusters on
the west half of the spine, beside the intake and the ring node's CONFIG
read path: ``c00`` (a buffer and an HB4 hold delay on the port bit),
``c01`` (the two poison flops and the gates of their load and take
decisions), ``c02`` (the head's end, no-literal and drop decisions) and
``c04`` (the CONFIG bit 16 decode).

.. code-block:: text

   Cells added                         0
   Cells removed                       0
   Cells moved or resized              0
   Pins connected anew                76
   Nets routed again                  48

   Signal wire by layer (um)
     layer        before        after     change
     M2        115734.60    115651.49     -83.11
     M3        187513.54    187499.20     -14.34
     M4         68071.75     68307.56    +235.81
     M5         24338.95     24549.80    +210.85
     M6         27057.44     27186.22    +128.78
     M7           113.09       146.18     +33.09

The ECO's own checks found every named spare free, every pin on its
expected net and both taken flops on ``clk``, and its detailed route of the
changed nets ended with no violation (59 after the first sweep, 0 after one
repair step).

In the sign-off of the LC-1 block, ``frozen`` found no change to the base
layers, the clock tree, the ports, pins, pin order and outline of the ECO
block, and counted 0 cells added, removed, resized or moved and 452 nets
rerouted. Those are the 48 nets whose pins changed and the neighbours whose
wires the router moved inside its window. ``equiv`` proved 10,409 of 10,409
registers' next states and 159 of 159 outputs equal to the resynthesised
0x0101 netlist, with the note that 276 compare points rest on 20,000
random cycles, as on the other blocks.

5. Own scripts and hand-off views
=================================

Every own script passed on each block. The figures below are from the
``make signoff`` log.

===========================  ============================  ============================  ============================
Script                       Frozen                        ECO                           LC-1
===========================  ============================  ============================  ============================
Four-state run (RTL)         pass                          --                            --
Scan shift                   16 chains, 10,498 flops       16 chains, 10,498 flops       16 chains, 10,498 flops
Floorplan rules              pass, 0.0% SLVT of 56,711     pass, 0.0% SLVT of 56,711     pass, 0.0% SLVT of 56,711
Banned cells                 --                            0 of 56,729 instances         0 of 56,729 instances
Spare report                 38 clusters, reach 34.4 um,   38 clusters, reach 34.4 um,   38 clusters, reach 34.4 um,
                             0 taken                       0 taken                       24 taken
Hand-off views               pass                          pass                          pass
Abstract check               1,710 of 1,710 M7 tracks      1,710 of 1,710 M7 tracks      1,710 of 1,710 M7 tracks
                             free                          free                          free
===========================  ============================  ============================  ============================

The spares take 163.4 um2, 1.94% of the 8,430.6 um2 of other standard
cells on the routed block (2.10% at placement, R24). Each hand-off view set
holds the GDS, LEF, Liberty at SS and FF (each written in an OpenROAD
session of its own), netlist, SPEF and the SDC of both modes. Each model's
worst clock-to-output arc equals the timer's within 1 ps.

6. Release runs
===============

``signoff run --release`` was made on the same build in the same clone,
each configuration with 4 or 5 cores and an output folder of its own,
beside ``make signoff``:

.. code-block:: text

   SIGNOFF PASS leine_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS leine_rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS leine_rce_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

They ended at 07:19 (frozen), 08:32 (ECO) and 08:48 UTC (LC-1). Release 1.2
is therefore commit ff5ea09. Later commits change records, documents and
the slvt fault of ``check-fail-demo`` only.

The first LC-1 release run was stopped after 5 minutes at 07:32 UTC,
because four sign-off runs side by side had left 1 GB of memory free. It
was started again at 07:40 UTC, once the ECO block's sign-off run had
ended.

7. Fault runs
=============

Each fault target was run on R26's build, in the same clone, after the
databases that it reads had been made. Every check failed on its damaged
input:

================================  ========================================================
Target                            Result on the damaged copy
================================  ========================================================
``check-fail-demo``               13 floorplan faults and 2 constraint faults, each
                                  failing its own rule (after the fix below)
``fourstate-fault``               ``m_byt_tvalid`` unknown after the power-up reset
``scan-sim-fault``                chain 3 fails, on the placed database and on the LC-1
                                  block
``kit-revision-fault``            no M5 entry in the layer RC, no Metal 6 rows in the
                                  extraction rules
``banned-check-fault``            1 banned cell found, in the ECO and the LC-1 netlists
``abstract-check-fault``          an obstruction on one track, M7 blocked whole and M7
                                  left bare, each failing its own rule
``handoff-fault``                 a model with 5 ps arcs and an SDC that sources a file
``spare-report-fault``            threshold, tied, reach, flops and supply, on the placed
                                  database and on the LC-1 block
================================  ========================================================

``make check-fail-demo`` stopped at its slvt fault on the commit of the
release. The fault swaps every second LVT instance to its SLVT twin, and
the first do-not-touch spare stopped the swap with
``[ERROR ODB-0368] Attempt to change master of dont_touch instance
spare_c37_delay_0`` before the check ran, so the target reported ``fault
slvt: no failure of rule slvt``. The fault now leaves do-not-touch
instances alone. The check itself is unchanged, and it was not run
differently by ``make signoff``. With the fix, all 13 floorplan faults and
both constraint faults failed their own rules on R26's placed database.

.. image:: r26_routed.png
   :width: 600

.. image:: r26_spares.png
   :width: 600

.. image:: r26_clock_tree.png
   :width: 600

The first picture is the repaired frozen block, the second the spare
clusters on its placement (``make spare-image``), and the third its routed
clock tree (``make clock-image``).

8. Not run
==========

The four-state run was made on the version 0x0100 RTL only, not on the
0x0101 copy. The cause of the longer detailed route was not measured. The
fault targets are not part of ``make signoff``, and the slvt fault of
``check-fail-demo`` needed the fix above, which came after the release
commit and changes no check. Review rows CR-5 to CR-9 were not taken up.
