======================================================================
R16 Macro clock lead step in make repair: both blocks signed off again
======================================================================

Run R16 is ``make signoff SIGNOFF_ARGS=--record`` on commit 0a2f25e in the
build folder of run R15. That commit adds one step to the routed repair
(``vt_swap::macro_leads``): for a macro whose clock leads its earliest
driving registers by less than 25 ps at FF (LEINE-RCE Specification,
section 9.4), the LVT leaf buffers of the registers inside that margin take
their RVT twins, and the swaps stand only when the lead grows, the block's
worst hold is no worse and setup keeps its guard. No wire changes.

The content stamps found synthesis to ``final`` up to date, that is, equal
to R15's build from an empty folder, and reran the repair and everything
after it. The run took 55 min 38 s (20:53 to 21:49 UTC). As in R15,
``make eco`` was started by hand in the same clone once the repair had
finished, and the command then found the ECO stage up to date.

1. The step
===========

.. code-block:: text

   Repair: 174 cells swapped to RVT
   Repair: 2 leaf buffers swapped to RVT
   Vt macro: gen_lane[0].u_lane/g_stream[1].u_store/g_macro[0].u_sram/u_ram lead 23.6 to 25.9 ps, worst hold 2.0 ps, worst setup 28.0 ps, RVT leaves leaf_delay_buffer_71 leaf_delay_buffer_70
   Repair: 2 leaf buffers swapped to RVT for the macro clock lead
   Repair: 0 hold endpoints left after the swaps

The second macro of that store (24.0 ps) shares the two leaves and needed
no swap of its own. Both buffers belong to the tree stage's leaf-delay step
and clock the ``pick`` registers, ``clear_run`` and ``port_blocked`` of the
store of lane 0, stream 1.

2. Frozen block
===============

.. code-block:: text

   SIGNOFF PASS leine_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Clocks clk      slow  registers   9594  latency  516.3 to  651.9 ps, mean  565.0, skew 135.7 ps
   Clocks clk      fast  registers   9594  latency  315.7 to  412.0 ps, mean  344.9, skew  96.3 ps
   Clocks macro clock leads 25.9 to 51.9 ps over the earliest driving register, worst hold at macro inputs 30.1 ps

Against R15, the sign-off figures moved only in hold at FF, from +1.72 to
+1.43 ps, worst now on ``s_tok_tdata[8]`` to ``u_intake/second[8]`` (both
modes), and in power by 0.002 mW; setup at SS stays +28.0 ps (func) and
+6.0 ns (shift). What moved that port path by 0.3 ps was not traced. The
routed clock figures are R15's, apart from the macro leads. Own scripts:
``FOURSTATE PASS``, ``SCAN PASS 16 chains, 10346 flops, 952 cycles``, every
floorplan rule met. Hand-off views: both models matched the timer (clk to
``s_tok_tready`` 663.41 ps at SS, 392.13 ps at FF), the abstract check read
``PASS, 1710 of 1710 reserved M7 tracks free``.

3. ECO block
============

The frozen block on the revised PDK failed on the same data slew as in R15
(0.3324 ns on 14 pins of one net in ``u_ring_node``). The ECO made the same
two changes as in R15 (``runs/eco_changes.txt`` is unchanged: one OR4x1
from SLVT to LVT, one BUFx12 added) and routed them with 0 violations.

.. code-block:: text

   SIGNOFF PASS leine_rce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Clocks clk      slow  registers   9594  latency  524.2 to  662.2 ps, mean  572.8, skew 138.0 ps
   Clocks clk      fast  registers   9594  latency  319.8 to  418.9 ps, mean  349.5, skew  99.1 ps
   Clocks macro clock leads 26.0 to 50.9 ps over the earliest driving register, worst hold at macro inputs 30.5 ps
   PASS banned cells: 0 of 55774 instances

Own scripts on the ECO block passed (no banned cell, scan shift 16 chains,
every floorplan rule) and its hand-off views passed their model and abstract
checks. ``make eco-slack`` wrote ``runs/eco_slack.txt`` from the three
sign-off runs of R16, in ps:

======================  ======  ======  ========  ========  =====  =====
Case                    setup   setup   setup     setup     hold   hold
                        func    func    shift SS  shift FF  SS     FF
                        SS      FF                          both   both
                                                            modes  modes
======================  ======  ======  ========  ========  =====  =====
Frozen, original PDK    +28.0   +327.6  +6000.2   +6390.7   +10.8  +1.4
Frozen, revised PDK     +19.7   +323.6  +5984.6   +6381.3   +13.3  +2.9
ECO block, revised PDK  +19.8   +322.9  +5984.8   +6381.4   +13.3  +2.9
======================  ======  ======  ========  ========  =====  =====

4. Pictures
===========

``make layout-image`` drew both blocks of R16. The frozen block's picture
equals ``runs/r09_routed.png`` and the ECO block's equals
``runs/r15_eco.png``, byte for byte, since threshold twins share their
outlines, so neither is committed again.

5. Pending list and release runs
================================

With the lead met on both blocks, the macro clock lead row was taken out of
``signoff/pending`` (commit bcafe07); the clock skew row stays. The release
bars were then applied to R16's build with that pending list, one run for
each configuration with six cores each (section 6).

6. Release verdicts
===================

.. code-block:: text

   signoff run signoff/leine_rce.toml --release -j 6 --out build/signoff/release-frozen
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS leine_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/leine_rce_eco.toml --release -j 6 --out build/signoff/release-eco
   PASS  frozen       6 of 6 items passed, 194 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS leine_rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ran side by side from 21:50 to 22:17 UTC. The record check compared
each run's figures with the rows that R16 wrote into ``runs/signoff.csv``.
The clock skew row of ``signoff/pending`` is an own row and takes no part
in the command's verdict.
