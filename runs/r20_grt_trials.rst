=====================================================================
R20 Global route trials: where the late clk registers come from
=====================================================================

Run R20 asks why the ``clk`` skew that the tree stage of trial t10 (run
R17) gives, 66.0 ps at SS and 44.2 ps at FF, grows to 114.8 and 82.7 ps at
global route, and tries three remedies. Every trial starts from a copy of
t10's build folder, so from R15's placed database (``3_place.odb``) and,
for t12 and t13, from t10's tree (``4_cts.odb``). Flow trials ran
``make grt`` (t12, t13) or ``make grt`` with the tree stage rerun (t14)
with the flow's 8 threads, beside run R19's detailed route. Probes are
OpenROAD sessions that read a stage's database and write nothing.
Figures are the ``clk`` arrivals over all 9,594 registers from
``clock_report`` on the global-route estimate.

1. Probes of t10's global route
===============================

The stored global route of t10 (``5_1_grt.odb``) puts ``clk`` at 245.8 to
328.4 ps at FF and 413.9 to 528.7 ps at SS. A fresh ``global_route`` of
the same database in a probe gave 245.8 to 302.2 ps at FF and 413.9 to
497.8 ps at SS, with the 99th percentile at FF moving from 300.3 to
291.7 ps. The latest registers were FIFO entries of lane 1, stream 1 in
both.

A probe of the latest leaves walked their clock paths with each net's
global-route guides. All six latest leaves of the stored route hang below
FIFO entry gates of lane 1, stream 1 that stand in a column at x = 121.2
um, while their leaf buffers stand at x = 144 to 146 um. The counter store
macro P of that stream spans x = 123.1 to 139.8 um and y = 2.2 to 86.2
um. The entry registers lie on both sides of it, the gate was placed at
their centre, on the macro, and legalization moved it to the macro's west
edge. The macro obstructs M1 to M4 only, so clock nets on M5 and M6 can
cross it, and in the same route 11 clock nets did, eight of them gate nets
of other entries. The gate net of entry 12 (gate at 121.2, 70.5; far leaf buffer at
144.2, 73.4) was guided down the macro's west side on M5 to y = 1.1 um,
along the die's south edge on M6 and up the east side, about 160 um for a
23 um gap, since M6 over P at that height was taken by the nets that
crossed. Its registers were the latest of the block, 328.4 ps at FF.

.. code-block:: text

   LATE 328.4 gen_lane[1].u_lane/g_stream[1].g_entry[12].entry[14]$_DFF_P_/CLK
     clknet_1_1__leaf_..._g_entry[12].entry_clk  BUFx12  at 144.2  74.5
     leaf_delay_7                                BUFx12  at 144.2  73.4
     ..._g_entry[12].entry_clk                   ICGx5   at 121.2  70.5  guides M5:191 M6:56
     clknet_leaf_5_..._stream_clk[1]             BUFx12  at 119.2  71.8

The leaf delay step of the tree stage had also put a BUFx12 ahead of
several of these leaves (``leaf_delay_6``, ``_7``, ``_11``), since on the
tree stage's estimate, which takes the straight wire, they were early.

2. Trials
=========

=====  ===============================================  ======================  ======================  ========  ========  =========
Trial  Change                                           clk at SS (ps)          clk at FF (ps)          Setup SS  Hold FF   Instances
=====  ===============================================  ======================  ======================  ========  ========  =========
t10    the tree of commit 7d37edf (run R17)             413.9 to 528.7, 114.8   245.8 to 328.4, 82.7    +7.3      +5.1      55,945
t12    t10, a fresh global route at the end of the      413.9 to 497.8, 83.9    245.8 to 302.2, 56.5    +7.8      -32.1     55,945
       global route stage
t13    t10, a fresh global route before the stage's     416.9 to 552.1, 135.2   246.7 to 345.1, 98.4    +6.3      -48.0     53,907
       own hold repair, registers held in place
t14    a gate copy for each side of a macro, tree       403.5 to 477.8, 74.3    238.6 to 284.5, 45.9    0.0       +5.0      54,374
       stage rerun
=====  ===============================================  ======================  ======================  ========  ========  =========

t12 ran a full ``global_route`` after the stage's hold repair. Its guides
spread ``clk`` as the probe's fresh route did, but the hold repair had been
made on the other route's clocks: scan shift paths between FIFO entries of
lane 1, stream 1 were left 32.1 ps short at FF (tns -286.4 ps), since
their launch clocks came 30 ps or more earlier.

t13 ran the fresh route first. On the netlist after the flow's own repair
at global route, the fresh route spread ``clk`` over 98.4 ps at FF, worse
than t10's stored one; its figures in the table are from that point, before
the stage's hold repair. Its final figures are not on record: its build
folder was relinked for trial t14 while it ran, and its last outputs went
into t14's folder, where t14's own stage overwrote them. t14's figures are
its own: its log gives 142 capture pins with a late clock and 297 hold
instances, where t13's gave 625 late capture pins.

t12 and t13 show that a fresh route alone is no remedy: which gate nets
the router takes over a macro and which round it changes from one route to
the next. t14 takes most of those nets off the macros. The sinks of each
gate are grouped by chains of straight lines that cross no macro, and
every group but the largest gets a copy of the gate at its own centre (commit 38023a9,
specification 5.4, step 4). On R15's placement that gave 81 copies of 79
gates: the 69 FIFO entry gates of lane 1, stream 1 and of lane 2, both
streams, three stream gates of lanes 1 and 2, six store copies whose
channel registers lie on both sides of a macro, and the lane gate of lane
2.

t14 at the tree stage: ``clk`` 396.6 to 469.7 ps at SS (73.2 ps, mean
426.7) and 232.2 to 276.9 ps at FF (44.7 ps). With the copies, 219 gates
drive their leaf buffers without a root buffer (t10: 141), and the leaf
delay step put 107 BUFx12 ahead of 107 leaves (t10: 37). The macro clock
step left leads of 31.3 to 41.6 ps at FF, and the report after the stage's
repair gives 31.2 to 51.9 ps. P and M0 of lane 2, stream 1 lead by 51.1
and 51.9 ps, since M1's earliest driver arrives 14 ps before theirs. At
global route the latest class is the stream gates' own registers
(``stream``, up to 284.5 ps at FF); the FIFO entries end at 279.8 ps. The
skewed-hold repair of the stage added 297 instances against t10's 2,038,
and the block has 1,571 fewer instances.

Setup at SS is 0.0 ps at global route, held there by repair at a margin of
0. Before the repair at global route, 47 endpoints failed setup at SS, the
worst by 34.5 ps (t10: 30 endpoints, 31.3 ps). The worst path is the same
as in run R18: a pick register of the store to the write data of its macro
(``gen_lane[1].u_lane/g_stream[1].u_store/g_macro[1].pick[6]`` to
``g_macro[1].u_sram/u_ram``), where the macro's clock leads by far more at
SS than at FF.

3. Decision
===========

t14 meets the skew budget of specification 5.4 at global route, 74.3 ps
against 100 at SS and 45.9 against 60 at FF, with the mean insertion at SS
at 437.7 ps (at most 450). Its tree is that of commit 38023a9. Run R21
built that commit from an empty build folder and was stopped in detailed
routing, and run R22 builds commit 6a8ad5f, which has the same flow files
and an empty pending list, as the release run. A review of the new step
found one serious and five minor faults (LEINE-RCE Design Review, section
3, rows CR-5 to CR-10). They are not fixed in release 1.1.

4. Trial t15, gates grouped from the leaves up
==============================================

After the review, a session on R15's placement that ran only the tree
stage's first steps and wrote nothing counted the gates that still span a
macro or stand on one once step 5 has placed them. With commit 38023a9,
three stream gate copies (lanes 1 and 2) still had sinks on both sides of
a macro and stood on it, with the stream gate of lane 0, stream 1, whose
group wraps round a macro corner (CR-5, CR-7). Trial t14's code was then
changed so that every gate is grouped after the gates below it, on their
final places, and moves to the centre of the sinks it keeps. The same
session then counted no gate spanning a macro and the lane 0 gate alone on
one. Trial t15 ran ``make grt`` with that code, the tree stage rerun, on
R15's placement.

=====  ======================  ======================  ========  ========  =========  ==========
Trial  clk at SS (ps)          clk at FF (ps)          Setup SS  Hold FF   Instances  Skew hold
=====  ======================  ======================  ========  ========  =========  ==========
t14    403.5 to 477.8, 74.3    238.6 to 284.5, 45.9    0.0       +5.0      54,374     297
t15    402.3 to 479.2, 76.9    237.8 to 281.2, 43.4    +0.7      +4.9      55,309     1,410
=====  ======================  ======================  ========  ========  =========  ==========

The last column counts the instances of the stage's skewed-hold repair. In
t15 the FIFO entries end at 265.7 ps at FF (t14: 279.8 ps), and the leaf
delay step delayed 10 leaves instead of 107. But the stage's hold repair
found 437 capture pins with a late clock, against 142, and added 1,410
instances, and setup failed on 53 endpoints before repair (worst
-31.3 ps). The skew is the same within 3 ps, so t15 was not taken into
release 1.1, and the code is not committed. CR-5 stays open with it.

