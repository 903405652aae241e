=========================================================
R04 Clock tree and global route, south row on the tracks
=========================================================

RTL of commit ac8243e (LANES = 3), ``make grt`` with 8 threads, from the
floorplan on. The run repeats the clock tree of R03 on the committed RTL,
with the south macro row lifted onto the M4 tracks, and carries the block
through global route, so its placement differs slightly from that of R03.
It fixed the clocking of the counter macros (DR-4) and the order of the scan
chains after the tree. Three earlier runs on the R02 placement, named A to C
in section 5, gave the before figures.

1. Placement
============

The placed figures are listed below, against the 51,102 instances and
+134.9 ps of R03.

.. code-block:: text

   standard cells    54298   area     7250.5 um2   (synthesis)
   core 321.408 x 200.880 um, starting utilization 50.39%, spine 32.88 um
   slow  worst setup    139.3 ps  tns        0.0 ps  worst hold     34.9 ps
   fast  worst setup    387.2 ps  tns        0.0 ps  worst hold     -3.3 ps
   instances 51118  LVT 51118  SLVT 0
   Design area 33352 um^2 52% utilization.

Repair may size the SDFH scan flops since R03. On the R02 RTL, that alone
raised the placed worst setup at SS from +1.1 ps to +41.9 ps.

2. Clock tree
=============

The tree builder makes an H-tree of BUFx12 LVT buffers for each clock, with
clock wires estimated on M5. The clock gates are sinks of the upper tree, and
the registers below each gate get a tree of their own, which the builder
balances with delay buffers. The stages that the flow adds are listed below.

=====================  =========================================================
Step                   Action
=====================  =========================================================
Macro clock pins       taken off before the tree, so that the builder makes no
                       separate macro tree
Macro clock buffers    two BUFx12 for each stream at the core edge, one in the
                       channel that P and M0 share and one in the channel of
                       M1, hung on the lowest net of the stream's gated tree
                       above the registers that drive the macro inputs, and
                       moved up until the macros lead them by 25 ps at FF
Scan reorder           each chain keeps its flops and ports, and takes them leaf
                       by leaf, leaves west to east in 30 um steps and, within a
                       step, from the latest clock to the earliest
Constraints            the SDC is read again with the tree built, so that port
                       delays count from the mean register arrival
Repair                 setup and hold, 5 ps of hold margin, HB delay cells free
                       for hold, followed by legalization
=====================  =========================================================

The tree holds 1,444 tree buffers, 102 delay buffers, 787 dummy loads that the
builder adds for balance, and the 12 macro clock buffers. The root buffer of
``clk`` stands at (242.8, 107.2) um, about 79 um east of the spine centre,
where the builder put it for its gate sinks.

3. Results after the tree
=========================

The clock arrivals after repair are listed below, with placement parasitics.
Port registers are those reached through logic from a port with a budget, and
the limit is the larger of 5% of the period and 30 ps.

========  ======  ==============  =========  =======  ===================
Clock     Corner  Latency (ps)    Mean (ps)  Skew     Port registers from
                                             (ps)     the mean (ps)
========  ======  ==============  =========  =======  ===================
clk       SS      618.9 to 750.1  680.0      131.2    46.2 (limit 55.5)
clk       FF      361.6 to 451.6  401.3      90.0     23.8 (limit 55.5)
ring_clk  SS      186.3 to 214.8  194.5      28.5     20.3 (limit 400)
ring_clk  FF      107.3 to 129.5  112.4      22.2     17.1 (limit 400)
========  ======  ==============  =========  =======  ===================

Each macro clock pin arrives 35.1 to 59.4 ps ahead of the earliest register
that drives its inputs at FF, and the worst hold slack at any macro input is
+44.0 ps. Hold repair put 1,087 buffers into the design and none on a path
into a macro input. Per stream the figures are given below (flow report
``4_macro_clocks.rpt``).

======  ======  ===============  ===================  =================
Lane    Stream  Macro clock at   Lead over the first  Worst hold at the
                FF (ps)          driver (ps)          inputs (ps)
======  ======  ===============  ===================  =================
0       0       320.9 to 331.2   43.9 to 45.1         46.0
0       1       291.6 to 301.7   52.2 to 55.2         59.6
1       0       324.1 to 334.8   35.1 to 44.7         55.3
1       1       317.6 to 328.1   50.7 to 59.4         77.1
2       0       335.1 to 344.7   36.2 to 46.1         44.0
2       1       322.4 to 324.8   36.5 to 38.9         56.5
======  ======  ===============  ===================  =================

Timing after the tree and repair is given below. Repair added 1,978
instances.

.. code-block:: text

   slow  worst setup      6.8 ps  tns        0.0 ps  worst hold      5.8 ps
   fast  worst setup    300.4 ps  tns        0.0 ps  worst hold      5.0 ps
   unconstrained endpoints 0
   instances 55471  LVT 55465  SLVT 6

4. Global route
===============

Global routing with the M7 reservation in place gave no overflow, as shown
below.

.. code-block:: text

   Layer    Resource     Demand   Usage (%)   Overflow
   M2        1108360     189382     17.09%           0
   M3        1447677     279071     19.28%           0
   M4        1113858     123071     11.05%           0
   M5        1349932      41354      3.06%           0
   M6        1095280      34885      3.19%           0
   M7         763405        252      0.03%           0
   Total     6878512     668015      9.71%           0

Repair on global-route parasitics gave the figures below.

.. code-block:: text

   slow  worst setup      1.0 ps  tns        0.0 ps  worst hold     10.5 ps
   fast  worst setup    319.0 ps  tns        0.0 ps  worst hold      5.0 ps
   instances 55714  LVT 55706  SLVT 8
   Design area 34016 um^2 53% utilization.
   clk  SS skew 127.5 ps, port registers 48.7 ps from the mean
   clk  FF skew  94.3 ps, port registers 28.5 ps from the mean
   hold buffers 1192, none on a macro input path

The worst setup endpoints at SS are the write data pins of the counter
macros, on the read-modify-write path from the macro's own read data
through the counter update (+0.98 ps at ``wd_in[119]``).

.. image:: r04_cts.png
   :width: 600

5. Findings
===========

The earlier runs on the R02 placement found the three defects below, each
with its fix.

==================  ==============================  =============================
Defect              Before                          After
==================  ==============================  =============================
Macro clock pins    run A: pins hung straight on    run B: buffers at the core
hung on tree nets   tree nets arrived 55 to 163 ps  edge, leads of 27.2 to
                    after their driving registers   52.5 ps
Scan chains by      run A: 6,805 hold endpoints,    run B: 939 hold endpoints,
position only       13,437 hold buffers             728 hold buffers
South macro row     run C: detailed routing         south row 0.024 um above
flush with the      stopped (DRT-0255) at the pins  the core edge, every pin on
core edge           of lane 2's south M1, and all   an M4 track (rule ``tracks``
                    2,403 pins of the nine south    of ``check_floorplan.tcl``)
                    macros lay 24 nm off the M4
                    tracks (DRT-0418)
==================  ==============================  =============================

Run B also freed the HB delay cells and lowered the hold margin from 10 to
5 ps. On one tree, the reorder alone cut the scan inputs that missed hold
from 2,590 to 288.

The macro clock pins lie at the core edge, 84 um from the spine, and each
takes 25 fF. At 19 ohm/um on M5 that wire alone delayed them by about 200 ps
when it hung on a tree net. With the buffer at the core edge, the long wire
drives only the buffer's input.

The mirrored south row puts its pins at the macro height less their offset
in the macro, so a core height that keeps the north pins on the M4 tracks
leaves the south pins half a pitch off. The south row now stands 0.024 um
above the core edge, which the specification's flush rows do not provide.

The port registers stay within 48.7 ps of the mean at SS, 6.8 ps inside the
limit. In run B the same measure reached 66.1 ps at global route, so the
margin depends on the placement. The spread comes from the line buffer
registers that drive the byte outputs, which sit on the earliest gated
branch, and from the first and last flops of the chains.

Not checked in this run: detailed routing, extraction, sign-off timing and
power.
