=========================================================
R03 Placement after the lane path fix, first clock tree
=========================================================

RTL of commit ac8243e (LANES = 3), ``make place`` and ``make cts`` with 8
threads. The flow scripts were those of commit c4f2b5b with the clock tree
scripts still being written, which commit f5ff234 later took in. The run
showed the effect of the lane path fix and gave the first clock tree. Its
databases were overwritten by later reruns of the flow, so this record keeps
the report lines only and has no picture.

1. Placement
============

The counter store's ready and the token FIFO pop now start from flops. The
placed figures with ideal clocks, scan flops, clock gates, 5% OCV and 33 ps
of setup uncertainty are given below, against R02.

==========================  ===========  ===========
Figure                      R02          R03
==========================  ===========  ===========
Worst setup at SS           +1.1 ps      +134.9 ps
Worst hold at FF            +2.5 ps      +2.9 ps
Placed instances            52,651       51,102
SLVT instances              1            0
==========================  ===========  ===========

The figures are those of the placement rerun on the committed RTL. An earlier
placement gave +151.2 ps with 51,225 instances, but it started while the
store was still being edited and most likely read an intermediate version of
it, so it is not counted. The clock tree of section 2 was built on that
earlier placement. The worst path now ends on the write data of a macro, 14
stages from the registered one-hot slot select of the update stage:

.. code-block:: text

   gen_lane[2].u_lane/g_stream[1].u_store/g_macro[1].pick[0]/QN   fanout 16   163.3
   ... INV (fanout 17), BUF, AO22, OR4, XNOR2, AND4, AO221,
   MAJx2 (fanout 29), AND3, NOR2, OA211
   .../g_macro[1].u_sram/u_ram/wd_in[119]                                      893.1
   library setup time of the macro                                              -50.0
   slack (MET)                                                                  134.9

2. Clock tree
=============

The macros' clock pins were taken off the tree before clock tree synthesis
and hung on the register tree afterwards, one or two levels above the
leaves of the registers that drive their inputs. The flow's clock report
gave the lines below after timing and hold repair.

.. code-block:: text

   slow  worst setup     11.7 ps  tns  0.0 ps  worst hold  5.8 ps
   fast  worst setup    288.1 ps  tns  0.0 ps  worst hold  4.2 ps
   instances 55598  LVT 55593  SLVT 5 (0.0%)
   clk      slow  registers 9621  latency 608.1 to 734.8 ps, skew 126.7 ps
   clk      slow  port registers 236, worst 35.2 ps from the mean (limit 55.5) met
   clk      fast  port registers 236, worst 17.4 ps from the mean (limit 55.5) met
   ring_clk slow  registers  752  latency 187.0 to 215.9 ps, skew 28.9 ps
   hold buffers 1012, of which on macro input paths 0

Every macro clock pin arrived 33.8 ps or more ahead of the first register
that drives its inputs at FF (the review's target is 25 ps), and the worst
hold slack on a macro input at FF was +47.7 ps. No hold buffer was placed on
a macro input net, which answers DR-4 at the clock tree
stage. The skew of 127 ps at SS took most of the placed setup margin, so the
tree is the next thing to improve.

Not checked in this run: routing, parasitics and sign-off timing. The
figures of section 2 come from the flow's own timer with estimated wires.
