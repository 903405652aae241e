========================================================
R17 Clock tree trials: a tree planned from the floorplan
========================================================

Run R17 is a series of clock tree trials for release 1.1, each judged at
the tree stage and most at global route. All of them start from the placed
database of run R15 (``3_place.odb``, equal by SHA-1 to those of R11 and
R14), so only the tree differs. Builder-only trials ran the tree builder
and the reports in one OpenROAD session without the tree stage's other
steps or repair. Flow trials ran ``make cts grt`` on a copy of R15's placed
stages with 8 threads. Figures are the ``clk`` arrivals over all 9,594
registers, from ``clock_report`` (placement parasitics at the tree stage,
the global-route estimate at global route).

1. Where release 1.0's insertion came from
==========================================

The stock builder on release 1.0's gates put ``clk`` at 542 to 693 ps at
SS (mean 590 ps) and inserted 122 delay buffers. Its latest register sat
behind ten of them in front of the free-running tree and eight more in
front of a lane gate. With the delay buffers taken out, the branches'
natural depths were as below (mean at SS). The builder pads every branch
to the deepest one, which was the carry resolver's line buffers: their
stream gate stood in the lane's slice, up to 200 um from them, so the gated
tree crossed the die below the gate.

.. code-block:: text

   free 382, lane 371, line 336, stream 467, stream/entry 482, stream/buffer 552 ps

The builder's own options changed little. ``-balance_levels`` gave the
same tree. Clustering at 30 sinks and 50 um took the tree buffers from
1,643 to 1,244 and the free-running registers' spread from 71 to 42 ps at
SS, without moving the mean.

2. Tree stage
=============

The table gives each design at the tree stage. The first five rows are
builder-only trials, and the rest are flow trials, which include the leaf
steps, the macro clocks and repair.

==================================================  ====================  ====================  =======
Design                                              clk at SS (ps)        clk at FF (ps)        Mean SS
==================================================  ====================  ====================  =======
R09 tree (release 1.0), from its record             576 to 695, 119       345 to 435, 90        --
A stock builder, release 1.0 gates                  542 to 693, 151       323 to 431, 109       590
B A, carry copy, far copies, gates centred          448 to 521, 73        263 to 309, 46        479
C B estimated on M5 and M6                          434 to 530, 96        253 to 307, 54        478
D C, store and range copies as well                 397 to 473, 76        233 to 275, 43        429
t3 D, no leaf steps, macros on a gate copy          396 to 505, 109       235 to 297, 62        443
t1 D with the leaf steps                            404 to 493, 90        238 to 290, 53        442
t4 t1, leaf delay to the mean                       421 to 524, 104       241 to 308, 67        466
t6 t4, macro copy at its net's driver               403 to 486, 83        235 to 289, 54        435
t7 t6, macros on the store copy                     401 to 486, 85        234 to 287, 53        432
t10 t7, small gates keep the leaf buffers           402 to 468, 66        234 to 278, 44        427
==================================================  ====================  ====================  =======

In t4 the macro clock copies stood at their stream gates and hung on upper
tree nets, whose wire to them slowed every gate below those nets by about
30 ps. In t6 each copy stands at the driver of the net it hangs on, and the
long wire lies on its own net. The macros then led their driving registers
by 29.5 to 55.1 ps at FF.

3. Global route
===============

Global route on the flow trials gave the figures below. Hold buffers are
those of the whole stage, setup is the worst at SS after repair.

=======================  ====================  ====================  =========  ========
Trial                    clk at SS (ps)        clk at FF (ps)        Hold bufs  Setup SS
=======================  ====================  ====================  =========  ========
R16 (release 1.0)        not recorded          not recorded          1,167      +7.0
t2 (B, clock on M4-M7)   472 to 584, 112       276 to 350, 74        1,189      +6.9
t3                       402 to 514, 112       240 to 312, 72        1,633      +1.3
t6                       413 to 536, 122       242 to 341, 100       1,320      +0.1
t7                       414 to 544, 131       246 to 350, 104       1,429      +0.3
t10                      414 to 529, 115       246 to 328, 83        1,729      +7.3
t11                      414 to 531, 117       246 to 329, 83        1,676      +6.8
=======================  ====================  ====================  =========  ========

Trial t11 was t10 with the builder's clusters at 16 sinks within 30 um,
to shorten the leaf wires that route on M2 and M3. Its tree stage gave the
same figures as t10's to the tenth of a picosecond, and global route no
better.

The spread that the tree stage had balanced opened at global route. On
t6, a session that routed the database again and timed it on that estimate
traced the latest register, an entry register of lane 2's stream 1 at
536 ps at SS. Its clock passed a BUFx12 that the leaf step gives a clock
gate standing more than 50 um from its buffer, a level that its siblings
do not have, and then a single BUFx12 that the small gate step had put in
for the builder's two levels, whose leaf wire reached 117 ps of slew at SS.

.. code-block:: text

     3   12.8   25.3   60.5 1326.0 ^ clkbuf_leaf_6_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.7   11.5   30.7 1356.7 ^ leaf_clock_buffer_144/Y (BUFx12_ASAP7_75t_L)
     2   12.9   40.7   31.4 1388.1 ^ gen_lane[2].u_lane/g_gate[1].u_stream_gate/u_icg/GCLK (ICGx5_ASAP7_75t_L)
     ...
     1   12.6   40.4   32.5 1525.7 ^ gen_lane[2].u_lane/g_stream[1].g_entry[3].u_entry_gate/u_icg/GCLK (ICGx5_ASAP7_75t_L)
    22   34.3   41.8   47.5 1573.1 ^ leaf_clock_buffer_131/Y (BUFx12_ASAP7_75t_L)
               116.8   33.3 1606.5 ^ gen_lane[2].u_lane/g_stream[1].g_entry[3].entry[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The global router's guides show why the estimate missed it. The upper
tree nets kept to M5 and M6 (``clknet_1_0_0_clk``: 21 M5 and 7 M6 guides
besides its pin stacks), but the leaf nets, which the global router routes
as signal nets, went to M2 and M3 (``leaf_clock_131``: 47 M2, 30 M3 and
3 M4 guides), with about twice the resistance per micron that the tree
stage's M5 and M6 estimate gives them.

4. Outcome
==========

Commit 63292b0 holds design t7 with its scripts refactored (trial t8), and
run R18 builds it from an empty build folder. The review of the plan
(design review, section 3) and these global routes led to the two changes
of commit 7d37edf, judged in trial t10: the small gate step keeps the
builder's leaf buffers and takes out only their root buffer, and a clock
gate far from its buffer no longer gets a BUFx12 of its own.

Design t10 is the best tree so far. At the tree stage it lowers the mean
insertion at SS from 590 ps (the stock builder, design A) to 427 ps, and
the spread from release 1.0's 119 ps at SS and 90 ps at FF to 66 and
44 ps. At global route,
however, it still spreads over 114.8 ps at SS and 82.7 ps at FF, against
the budget of 100 and 60 ps, and needs 1,729 hold buffers (release 1.0:
1,167). The tree stage balances the branches on an estimate that global
route does not confirm: the leaf nets route on M2 and M3, not on the M5
and M6 of the estimate, and the entry leaves of the spine's FIFOs, where
the spine is most crowded, come out latest. Its latest global-route
leaves were the entry leaves of lane 1's stream 1 and the registers below
a far copy of that stream's gate, 488 to 497 ps at SS on a repeated global
route.

The setup paths that bound the block at global route are the macro write
data paths from the store's ``pick`` registers. The macros lead their
drivers by the 30 ps of the plan at FF, but by about 100 ps at SS, since
the macro clock path is mostly wire, which does not slow down at SS as the
cells do (t10: macro clock 369.0 ps at SS and 195.5 ps at FF against the
``pick`` registers' 471.9 to 478.8 ps at SS).

What is not done yet: a balance step on a global-route estimate rather
than the placement estimate, and a macro clock path whose lead at SS stays
near its lead at FF. Neither was tried in R17.
