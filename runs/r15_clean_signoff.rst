=====================================================================
R15 Clean-checkout make signoff of both blocks: SIGNOFF PASS twice
=====================================================================

Run R15 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit ea2230b with an empty build folder, on a new machine, with nothing
memory-heavy beside it. It started at 17:06 UTC and ended with exit code 0
at 19:50 UTC: 2 h 44 min 41 s of wall time and a peak of 32.2 GB (the
detailed route).

One step ran outside that command. Once the routed repair had finished
(19:11 UTC) and the command had moved on to the frozen block's sign-off
run, ``make eco`` was started by hand in the same clone, to shorten the
wait. It rebuilt ``make kit-revision`` and the ECO stage from the committed
scripts in 12.6 min; when ``make signoff`` reached the ECO steps, the
content stamp of the stage was up to date and the command used that build.

1. Frozen block: build
======================

Synthesis to global route took 24 minutes. The placed and clock tree
databases equal those of runs R11 and R14 byte for byte, and the global
route database equals R11's (R14's differed in bytes, not in figures):

.. code-block:: text

   86958a440e6e9e458f17a0776b3b7ab79d78de18  3_place.odb
   6068e0cc9ebfd3498aff0250eba8c4c27a980a04  4_cts.odb
   a7397bfbdebb638e322d2207fc38441d4dc93ade  5_1_grt.odb
   Timing slow  worst setup      7.0 ps  tns        0.0 ps  worst hold     13.4 ps  tns        0.0 ps
   Timing fast  worst setup    303.6 ps  tns        0.0 ps  worst hold      5.0 ps  tns        0.0 ps
   Clocks hold buffers 1167, of which on macro input paths 0

Detailed route on 12 threads, 1 h 22 min 44 s, 0 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19067.
   [INFO DRT-0267] cpu time = 03:41:48, elapsed time = 00:19:44, memory = 25235.04 (MB), peak = 27831.28 (MB)
   [INFO DRT-0199]   Number of violations = 2067.
   [INFO DRT-0267] cpu time = 05:21:12, elapsed time = 00:28:26, memory = 28457.59 (MB), peak = 31451.93 (MB)
   [INFO DRT-0199]   Number of violations = 1053.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:21:08, elapsed time = 01:19:54, memory = 27222.26 (MB), peak = 31451.93 (MB)

The routed repair made the same changes as in run R10 and found no hold
endpoint left, so it called no routed ECO:

.. code-block:: text

   Repair: 174 cells swapped to RVT
   Repair: 0 cells swapped to SLVT
   Repair: 2 leaf buffers swapped to RVT
   Repair: 0 hold endpoints left after the swaps

The layout picture of the repaired block, drawn by ``make layout-image``
from its ``6_final.odb``, is byte for byte the picture of run R09
(``runs/r09_routed.png``), so it is not committed again.

2. Frozen block: sign-off
=========================

``make signoff-run`` (12.2 min) ran every check of the sign-off command on
``signoff/leine_rce.toml`` in both modes at SS, TT and FF, with the pending
list of the commit (the two own rows of section 5 only):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS leine_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` wrote the ``leine_rce`` rows of ``runs/signoff.csv``, and
they equal R10's, figure for figure (setup +27.97 ps, hold +1.72 ps, power
108.08 mW, wire 420,633 um).

``make routed-timing`` (flow timer on the sign-off SPEF):

.. code-block:: text

   Timing slow  worst setup     28.0 ps  tns        0.0 ps  worst hold     10.8 ps  tns        0.0 ps
   Timing fast  worst setup    326.6 ps  tns        0.0 ps  worst hold      2.0 ps  tns        0.0 ps
   Clocks clk      slow  registers   9594  latency  516.3 to  651.9 ps, mean  565.0, skew 135.7 ps
   Clocks clk      fast  registers   9594  latency  315.7 to  412.0 ps, mean  344.9, skew  96.3 ps
   Clocks ring_clk slow  registers    752  latency  157.6 to  181.6 ps, mean  170.6, skew  23.9 ps
   Clocks ring_clk fast  registers    752  latency   90.3 to  109.0 ps, mean   99.7, skew  18.7 ps
   Clocks macro clock leads 23.6 to 51.9 ps over the earliest driving register, worst hold at macro inputs 30.1 ps

Own scripts (``make own-checks``): ``FOURSTATE PASS``; ``SCAN PASS 16
chains, 10346 flops, 952 cycles``; the floorplan check met every rule.
``make handoff-frozen`` (2.6 min) wrote the views into
``build/handoff/leine_rce``; both models matched the timer (clk to
``s_tok_tready`` 663.41 ps at SS and 392.13 ps at FF), and the abstract
check read ``PASS, 1710 of 1710 reserved M7 tracks free``.

3. The PDK revision ECO
=======================

``make frozen-revised-signoff`` (4.4 min) signed off the frozen block's
timing on the revised extraction rules: ``SIGNOFF FAIL``, on electrical
alone, the data slew at SS of 0.3324 ns against 0.32 ns on 14 pins of one
net in ``u_ring_node``, as in run R13.

``make eco`` on a copy of the repaired block:

.. code-block:: text

   banned cells: 124 (clock gate 10, flop 26, latch 6, smallest drive 82)
   Swap: 1 banned instances swapped
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   ECO: 0 banned instances, SLVT 5 of 55756 cells (0.0%)
   ECO: 2 nets with changed pins and 0 nets over changed cells to route again
   ECO: route window 116.3 94.6 181.3 193.8 um
   ECO: sweep ended with 15 violations
   ECO: repair step 1 ended with 0 violations
   ECO: detailed route ended with 0 violations

``runs/eco_changes.txt`` (``make eco-changes``) lists the changes: one
OR4x1 swapped from SLVT to LVT and one BUFx12 added on the slew net; 55,773
instances before and 55,774 after.

4. ECO block: sign-off
======================

``make eco-signoff-run`` (11.0 min) on ``signoff/leine_rce_eco.toml``
(locked limits, ``[frozen]`` against the frozen routed database, revised
extraction rules at every corner):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS leine_rce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``--record`` rows in ``runs/signoff.csv`` equal those of run R13
(setup +19.83 ps, hold +2.90 ps, power 108.24 mW, wire 420,625 um), and
``make eco-slack`` wrote ``runs/eco_slack.txt`` again with the same three
cases:

======================  ======  ======  ========  ========  =====  =====
Case                    setup   setup   setup     setup     hold   hold
                        func    func    shift SS  shift FF  SS     FF
                        SS      FF                          both   both
                                                            modes  modes
======================  ======  ======  ========  ========  =====  =====
Frozen, original PDK    +28.0   +327.9  +6000.2   +6390.7   +10.8  +1.7
Frozen, revised PDK     +19.7   +323.3  +5984.6   +6381.3   +13.3  +2.9
ECO block, revised PDK  +19.8   +323.0  +5984.8   +6381.4   +13.3  +2.9
======================  ======  ======  ========  ========  =====  =====

``make eco-routed-timing`` on the revised rules:

.. code-block:: text

   Timing slow  worst setup     19.8 ps  tns        0.0 ps  worst hold     13.3 ps  tns        0.0 ps
   Timing fast  worst setup    321.9 ps  tns        0.0 ps  worst hold      2.9 ps  tns        0.0 ps
   Clocks clk      slow  registers   9594  latency  524.2 to  662.2 ps, mean  572.8, skew 138.0 ps
   Clocks clk      fast  registers   9594  latency  319.8 to  418.9 ps, mean  349.5, skew  99.1 ps
   Clocks ring_clk slow  registers    752  latency  159.8 to  184.4 ps, mean  173.2, skew  24.6 ps
   Clocks ring_clk fast  registers    752  latency   91.4 to  110.6 ps, mean  101.1, skew  19.1 ps
   Clocks macro clock leads 23.8 to 50.9 ps over the earliest driving register, worst hold at macro inputs 30.5 ps

Own scripts on the ECO block (``make eco-own-checks``): ``PASS banned
cells: 0 of 55774 instances``; ``SCAN PASS 16 chains, 10346 flops, 952
cycles``; the floorplan check met every rule. ``make handoff-eco``
(2.7 min) wrote the views into ``build/handoff/leine_rce_eco``; both models
matched the timer (clk to ``scan_out[1]`` 731.61 ps at SS, clk to
``s_tok_tready`` 396.06 ps at FF), and the abstract check read ``PASS,
1710 of 1710 reserved M7 tracks free``. The layout picture of the ECO block
is ``runs/r15_eco.png``.

``make signoff`` ended with ``11 passed, 0 failed`` and exit code 0.

5. What stays open
==================

The clock skew budget of the specification (100 ps at SS, 60 ps at FF) is
missed on both blocks (frozen 135.7 and 96.3 ps, ECO block 138.0 and
99.1 ps), and so is the 25 ps macro clock lead (23.6 ps and 23.8 ps). The
sign-off command does not judge either; both stand as own rows in
``signoff/pending`` with their causes.

A probe after the run (``make macro-lead-probe``, commit of this record,
on R15's repaired block, writing no database) looked at the two macros
under 25 ps, both in the store of lane 0, stream 1. Their earliest driving
registers (the ``pick`` registers of each macro, ``clear_run`` and
``port_blocked``, 306.1 to 306.7 ps at FF against macro clocks of 282.4
and 282.1 ps) hang on two buffers of the tree stage's leaf-delay step,
``leaf_delay_buffer_70`` and ``_71`` (BUFx12, LVT). With both at their RVT
twins, in that session only:

.. code-block:: text

   Probe before: worst hold 2.0 ps, worst setup 28.0 ps
   Probe after gen_lane[0].u_lane/g_stream[1].u_store/g_macro[0].u_sram/u_ram: lead 25.9 ps, hold at inputs 31.2 ps
   Probe after gen_lane[0].u_lane/g_stream[1].u_store/g_macro[1].u_sram/u_ram: lead 26.3 ps, hold at inputs 30.1 ps
   Probe after: worst hold 2.0 ps, worst setup 28.0 ps

So two threshold swaps, with no wire change, would meet the lead on the
frozen block by the flow timer, with the block's worst hold and setup
unchanged. The hold at these macros' inputs does not move, since its worst
paths start elsewhere. The swaps are not part of ``make repair``: adding
them changes the signed-off block, which then needs its sign-off, ECO and
release runs again. They are the next step for this item, and the ECO
block (lead 23.8 ps) would inherit them.

Run R16 then made them a step of ``make repair`` and signed both blocks off
again.

6. Fault runs on this build
===========================

After the command, the fault targets of the own checks ran once more on
this build, and each check failed on its damaged input as it must:

.. code-block:: text

   fault obs: FAIL free: 1709 of 1710 reserved M7 tracks free
   fault bloat: FAIL free: 0 of 1710 reserved M7 tracks free
   fault bare: FAIL covered: 6027 of 6027 M7 shapes of the block outside the abstract's M7 rectangles
   Handoff slow: FAIL clk      rise  to s_tok_tready       model   668.41 ps  timer   663.40 ps  port delay   0.00 ps
   FOURSTATE FAIL 2
   SCAN FAIL 3
   fault setrc: kit_revision: FAIL setRC.tcl: expected one capacitance entry for M5, found 0
   fault rules: kit_revision: FAIL rcx_patterns.rules: Metal 6 has no capacitance rows in DIAGUNDER, OVER, OVERUNDER, UNDER
   banned-check-fault: \gen_lane[0].u_lane/_3818_ found; FAIL banned cells: 1 of 55774 instances, 1 banned cells

``handoff-fault`` also showed the stand-alone SDC check failing on an SDC
that sources a file. The targets were ``abstract-check-fault``,
``handoff-fault``, ``fourstate-fault``, ``scan-sim-fault`` (on the placed
database), ``kit-revision-fault`` and ``banned-check-fault``.

7. Release runs
===============

After the command, the release bars were applied to R15's build, one run
for each configuration, side by side with six cores each (both 23 to 24 min):

.. code-block:: text

   signoff run signoff/leine_rce.toml --release -j 6 --out build/signoff/release-frozen
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS leine_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/leine_rce_eco.toml --release -j 6 --out build/signoff/release-eco
   PASS  frozen       6 of 6 items passed, 201 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS leine_rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` the record check compares the figures with
``runs/signoff.csv`` and passed. The two own rows of ``signoff/pending`` do
not take part in the command's verdict.
