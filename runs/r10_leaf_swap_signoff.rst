===============================================================
R10 Routed repair with launch leaf swaps: the exit sign-off run
===============================================================

Run R10 repeated only the routed repair of run R09 and everything after it.
Sign-off of R09 had left one endpoint below zero, hold at FF on ``stall[0]``
of lane 0 (-0.67 ps), launched by ``g_stream[0].coding``. Its path, the
launching flop, an OR4x1 and an INVx1, was RVT throughout already, so the
threshold swaps had nothing left to give. Its capture clock arrives about
16 ps after its launch clock.

1. Cause and fix
================

A probe on R09's repaired block swapped the leaf buffer that clocks the
launching flop (a BUFx12 of the stream 0 tree of lane 0, 8 registers) to its
RVT twin, which has the same pins and outline. The leaf's clock then came
about 7 ps later at FF, the endpoint went from -0.67 to +6.8 ps, the worst
hold into the registers of that leaf stayed at +18.5 ps, and setup did not
move. The routed repair now ends with that step (``vt_swap::launch_leaves``):
for each endpoint still under 2 ps, the leaf buffer of its launching flop
takes RVT when that mends the endpoint, leaves the worst hold of the block
no worse and keeps setup at 5 ps or its value before. No wire changes.

.. code-block:: text

   Repair: 174 cells swapped to RVT
   Repair: 0 cells swapped to SLVT
   Vt leaf: clkbuf_leaf_39_gen_lane[0].u_lane/stream_clk[0]_regs to BUFx12_ASAP7_75t_R for gen_lane[0].u_lane/stall[0]$_SDFF_PP0_/D, hold -0.7 to 6.8 ps, worst setup 28.0 ps
   Vt leaf: clkbuf_leaf_33_gen_lane[0].u_lane/stream_clk[0]_regs to BUFx12_ASAP7_75t_R for gen_lane[0].u_lane/u_range/t2_bound_carry[17]$_DFF_P_/SI, hold 1.9 to 7.9 ps, worst setup 28.0 ps
   Repair: 2 leaf buffers swapped to RVT
   Repair: 0 hold endpoints left after the swaps

2. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran on commit d911dd4, which adds the step,
with an empty pending list, and renewed ``runs/signoff.csv``. Every check of
the command ran in full, in both modes at SS, TT and FF, and every check
passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 1185 s
   PASS  drc          3 of 3 items passed, 2208 s
   SIGNOFF PASS leine_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures against R09 are below. Everything else is R09's, since no
wire and no other cell changed.

==============================  ====================  ====================
Figure                          R09                   R10
==============================  ====================  ====================
Setup at SS, func and shift     +28.0 ps, +6.00 ns    +28.0 ps, +6.00 ns
Hold at FF, both modes          -0.67 ps, 1 endpoint  +1.72 ps
Hold at SS and TT               +10.8, +7.4 ps        +10.8, +7.4 ps
Clock pin slew at TT            31.7 ps               31.7 ps
Port registers from the mean    40.1 ps               40.1 ps
Leaf buffers at RVT             0                     2
IR drop, power (estimates)      1.80%, 108.1 mW       1.80%, 108.1 mW
==============================  ====================  ====================

``make routed-timing`` gave the same clock figures as R09 (clk 516 to
652 ps at SS with 135.7 ps of skew, 316 to 412 ps at FF with 96.3 ps), so
the skew budget of the specification stays missed, as does the 25 ps macro
clock lead on one macro (23.6 ps). Neither is a limit of the sign-off
command.

The own scripts passed on the R10 block (``make own-checks``):
``FOURSTATE PASS``, ``SCAN PASS 16 chains, 10346 flops, 952 cycles``, and
every rule of the floorplan check, with 0.0% SLVT of 55,755 instances. Their
fault runs were not repeated.

``make handoff``, the last step, wrote the hand-off views of the R10 block
into ``build/handoff/leine_rce`` (GDS, abstract LEF, Liberty models for SS
and FF, netlist, SPEF, an SDC for each mode, database). Both models matched
the timer on the clock-to-output arcs (clk to ``s_tok_tready`` 663.41 ps at
SS and 392.13 ps at FF), the abstract left all 1,710 reserved M7 tracks
open, and both SDCs stand alone. ``make signoff`` ended with its four steps
passed.
