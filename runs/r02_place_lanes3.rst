=====================================================
R02 Placement at three lanes, outline at 1.6 to 1
=====================================================

RTL of commit 50f86ad (LANES = 3), ``make place`` with 8 threads. The run
fixed the outline at RTL freeze and gave the placed baseline for the clock
tree. A second run, with the supply fix of section 5, gave the same instance
count and slack.

1. Synthesis
============

The synthesized netlist at three lanes holds the cells below (flow report
``synth_cells.txt``).

.. code-block:: text

   standard cells    55778   area     7326.3 um2
   logic cells       49991   (without buffers and ties)
   flops             10242
   clock_gates         162
   macros               18

2. Outline
==========

The core is derived from 50% starting utilization and a ratio of 1.6 to 1,
with no minimum spine. The height steps by 2.16 um (eight rows and 45 M4
tracks) and the width by 3.456 um (64 sites), so every step keeps the ratio
at exactly 1.6. Of the two step counts around the ideal height, the one whose
area lies nearer 50% is taken. The derivation is given below.

=========================  =====================  ==============================
Quantity                   Value                  Derivation
=========================  =====================  ==============================
Cell area                  7,322.8 um2            synthesized cells
Macro area                 25,280.6 um2           18 x 1,404.5 um2
Core area, ideal           65,206.9 um2           (7,322.8 + 25,280.6) / 0.5
Core, ideal                323.00 x 201.88 um     ratio 1.6
Core                       321.408 x 200.880 um   93 steps, ratio 1.6000
Starting utilization       50.50%                 94 steps would give 49.43%
Spine                      32.88 um               200.88 - 2 x 84
Slices and margins         276.48 um              3 x 82.16 + 2 x 15
Die                        328.320 x 205.200 um   ring of 3.456 x 2.16 um
Die ratio                  1.6000                 ring in the core's ratio
=========================  =====================  ==============================

The ring around the core is 1.6 times wider in x than in y, so the die keeps
the core's ratio whether the outline is judged on the die or on the core. The
height step moves the starting utilization by up to 0.54 points at this size,
so ``check_floorplan.tcl`` holds it to 50% within 0.6 points and both ratios
to 1.6 within 0.002. Before this run the flow enforced a 40 um spine, which
gave 323.028 x 209.52 um (1.54 to 1).

3. Placement
============

Global placement, detailed placement and setup repair gave the figures below,
with ideal clocks, scan flops, clock gates, 5% OCV and 33 ps of setup
uncertainty.

.. code-block:: text

   slow  worst setup      1.1 ps  tns        0.0 ps  worst hold     37.1 ps
   fast  worst setup    380.3 ps  tns        0.0 ps  worst hold      2.5 ps
   unconstrained endpoints 0
   instances 52651  LVT 52650  SLVT 1 (0.0%)  RVT 0
   Design area 33418 um^2 52% utilization.

The placed count of 52,651 instances lies 5% above the specification's
50,000 before the clock tree and hold repair.

Global routing of the placed design gave the congestion below.

.. code-block:: text

   Layer    Resource     Demand   Usage (%)   Overflow
   M2        1109194     152756     13.77%           0
   M3        1447677     265618     18.35%           0
   M4        1113843      77857      6.99%           0
   M5        1349932      65808      4.87%           0
   M6        1095280      42498      3.88%           0
   M7         763405        387      0.05%           0
   Total     6879331     604924      8.79%           0
   Total wirelength: 448408 um

4. Worst setup paths
====================

The ten worst setup endpoints of ``clk`` at SS are listed below (flow report
``3_place_timing_slow_max.rpt``).

.. code-block:: text

   Endpoint                                            Required  Actual   Slack
   gen_lane[2].u_lane/g_stream[0].head[19]/D            1048.98  1047.91    1.08
   gen_lane[2].u_lane/g_stream[0].head[17]/D            1048.75  1036.11   12.64
   gen_lane[2].u_lane/g_stream[0].read_slot[9]/D        1049.21  1024.72   24.49
   gen_lane[2].u_lane/g_stream[0].read_slot[18]/D       1049.23  1024.22   25.01
   gen_lane[2].u_lane/g_stream[0].read_slot[8]/D        1049.23  1023.95   25.28
   gen_lane[2].u_lane/g_stream[0].read_slot[14]/D       1049.12  1023.37   25.75
   gen_lane[2].u_lane/g_stream[0].read_slot[16]/D       1049.22  1023.14   26.09
   gen_lane[2].u_lane/g_stream[0].read_slot[4]/D        1049.08  1022.40   26.67
   gen_lane[2].u_lane/g_stream[0].read_slot[6]/D        1049.21  1022.38   26.84
   gen_lane[2].u_lane/g_stream[0].read_slot[17]/D       1049.18  1021.98   27.20

All ten start at ``gen_lane[2].u_lane/g_stream[0].bit_index[2]`` and take the
path of R01 through the counter store's ready logic into the token FIFO pop
and head, in 20 stages. The first stage is an SDFHx1 that drives 16 loads
with a slew of 314 ps and a delay of 191 ps. Repair cannot size it, because
``SDF*`` is on the don't-use list for every stage. The same path in the other
five streams has 110 ps or more to spare, so the slice of lane 2 is the one
that stretches it.

.. image:: r02_placed.png
   :width: 600

5. Findings
===========

The datapath fills the spine and spills into the macro channels next to it,
while the channels near the core edges stay mostly empty. The congestion
estimate shows no overflow, and M7 carries almost nothing, so the 32.88 um
spine places. Whether it routes is decided at global routing after the clock
tree.

One flow defect was found and fixed in this run. The cells that the placer
and the scan stitch add after the power grid had open supply pins until the
final report. ``global_connect`` now follows the scan stitch and detailed
placement, and ``check_floorplan.tcl`` fails on any open supply pin.

Not checked in this run: clock tree, hold repair, routing and sign-off
timing.
