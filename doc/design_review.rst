.. ============================================================================
.. design_review.rst : review findings on the LEINE-RCE plan
.. ============================================================================

=======================
LEINE-RCE Design Review
=======================

1. Findings
===========

The plan of LEINE-RCE was reviewed against its requirements before design
work began, by reviewers who had no part in it. Each finding was shown with a
concrete failing case, and the plan was fixed before the RTL was written. A
second review of the plan added DR-13 to DR-15. The findings, their fixes and
the testbench runs or flow runs that cover them are listed below. A bench
run is named by its ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two chunks "hello" (68 65 6C 6C 6F, contexts 0, 3, 3, 3, 3) back to
       back on stream 0. The second chunk started from the counters that the
       first had adapted and coded as 00 6A 33 A3 D5 46 23 AF 6C, which the
       standard decoder reads as 6A 33 A7 D5 46. The correct bytes repeat
       the first chunk's, 00 68 65 6B 1A 74 DC AA B5.
     - serious
     - Every chunk end clears the stream's counters, while the five flush
       shifts run.
     - bench run ``back_to_back``
   * - DR-2
     - Chunk A is literal 0x01 in context 0 and leaves word 16 of P modified
       in the word buffer. After the clear, chunk B (0x01 again) moves P to
       word 0 and writes the stale word 16 back over the cleared one. Bit 7
       then reads 992 instead of 1024, and B codes as 00 00 F7 FC 20 instead
       of 00 00 FF FC 00. Prefetches for B issued before the clear return
       old words as well.
     - serious
     - A clear drops every word in flight without writing it. The store
       keeps no word buffer, and the clear takes the macro ports from its
       first cycle. No read for the next chunk is issued until the clear
       ends.
     - bench run ``back_to_back`` (0x01, chunk end, 0x01 with the next token
       queued, and 0x41 twice, which revisits word 20)
   * - DR-3
     - All eight streams code under full input and stream 0 ends a chunk.
       Its full 16-entry FIFO blocks the in-order intake while the other
       streams hold exactly 256 cycles of work, so they run dry 9 to 20
       cycles before stream 0 takes tokens again.
     - serious
     - 24-entry token FIFOs, which hold 384 cycles of work.
     - bench run ``all_streams_end`` (STALLS must not grow)
   * - DR-4
     - At FF the registers that drive the macro inputs give about 41 ps of
       clock-to-output against 50 ps of hold and 8 ps of uncertainty, at all
       3,312 macro inputs. A delayed macro clock adds its latency to the
       miss, and per-bit hold buffers would cost 3,300 to 6,600 cells.
     - serious
     - Each macro clock pin arrives at least 25 ps earlier at FF than the
       registers that drive its inputs.
     - clock tree and routing runs, which report the macro clock arrivals
       and the hold buffers on macro input nets. After routing (R05) the
       macro clocks lead by 32.1 to 67.3 ps at FF, the worst macro input
       hold is +33.4 ps, and none of the 1,192 hold buffers is on a macro
       input path.
   * - DR-5
     - The host writes FLUSH bit 2 and reads FLUSH in the next packet. The
       shadow was refreshed only every 64 ring cycles, so the read returned
       not busy and BYTES_LAST still held the previous chunk's count. A
       read-modify-write of ENABLE lost an update the same way.
     - serious
     - An executed write updates the shadow at once. A busy bit falls only
       through a status word sampled after the core applied the command
       (command count), and BYTES_LAST travels with the FLUSH busy bits.
     - bench run ``ring``
   * - DR-6
     - After a ring reset alone, ENABLE read 0 while every stream coded.
       After a core reset alone, BYTES_TOTAL, STATUS and ERROR read their
       old values with done set and no nack, and a short core reset could
       fall between two ring clock edges.
     - serious
     - A valid flag on the core-side shadows, cleared by a ring reset and by
       every core reset through a notice held until the ring side takes it.
       Core-side reads answer nack until a status word sampled after the
       reset arrives.
     - bench runs ``core_reset`` and ``ring_reset``
   * - DR-7
     - The throughput goal equals the peak. A measuring window that includes
       a chunk end loses about 280 slots per stream and misses 900 Mbit/s per
       lane.
     - minor
     - The window is at least 4,096 cycles long, with every stream fed and
       no chunk end. The chunk-end cost is reported apart.
     - bench run ``workload``
   * - DR-8
     - A FLUSH to node 3 while its core was in reset left hop 0 and done 0,
       so node 4 executed it.
     - minor
     - A nack also sets done.
     - bench run ``core_reset``, checked at the ring output
   * - DR-9
     - BYTES_TOTAL changed from 0x0000FFF8 to 0x00010008 between the second
       and third data byte of a read, which returned 0x0001FFF8.
     - minor
     - The value is copied into the packet's data register when the address
       byte arrives.
     - bench run ``ring``
   * - DR-10
     - Tokens 1 to 50 of a chunk to a disabled stream are dropped, the stream
       is enabled, and tokens 51 to 100 left as a complete chunk.
     - minor
     - An open-chunk bit per stream, dropped tokens included. ENABLE acts
       only between chunks.
     - bench run ``enable``
   * - DR-11
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so the
       crossing constraints would stop the SDC.
     - minor
     - ``-ignore_clock_latency`` with ``set_false_path -hold``.
     - the ``--early`` constraint check in CI
   * - DR-12
     - The PDK's macro model ORs the write data into the word, so every
       write-back that lowers a counter, and the clear, would be wrong in
       simulation.
     - minor
     - The project's own model of ``fakeram_256x128``, in which a write
       replaces the word, named as the macro model in sign-off.
     - every bench run, which uses that model
   * - DR-13
     - ENABLE holds 0xFF and a status word with 0xFF is in flight when the
       host writes 0xFE. The old word puts 0xFF back into the shadow until
       the next refresh, and a read-modify-write then enables stream 0
       again. Cleared ERROR bits can come back the same way.
     - serious
     - The command-count rule covers ENABLE and ERROR as well as the busy
       bits.
     - bench runs ``enable`` (ENABLE and ERROR race) and ``ring``
   * - DR-14
     - Two tokens without tlast, then FLUSH, then a disable. The FLUSH left
       the open-chunk bit set, so the disable was held back and the next
       chunk was coded. A FLUSH after a tlast token could add a five-byte
       empty chunk or nothing, since that case was undefined.
     - serious
     - A FLUSH of an open, enabled chunk inserts a no-literal tlast token and
       clears the open-chunk bit. In every other case it completes without
       output and leaves the bit.
     - bench run ``flush``
   * - DR-15
     - With one-cycle forwarding the header, and nack in it, left the node
       before the address had arrived. A CONFIG read must succeed during a
       core reset while an ENABLE read must nack, yet their headers are
       identical. A write whose valid flag cleared after the header left
       showed success.
     - serious
     - Nack travels in bit 7 of the address byte, decided when that byte
       arrives and kept for the rest of the packet. A write acknowledged
       without nack that a core reset overtakes is undone by that reset, and
       ERROR bit 16 shows it.
     - bench runs ``core_reset`` and ``ring``

2. Changes to the plan
======================

The changes below were made after the review, while the block was built.
Each was read against the same failing cases as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 6 42 36 16

   * - ID
     - Change
     - Reason
     - Covered by
   * - CH-1
     - The counter store keeps no word buffer. Every bit reads its word and
       writes the merged word back in the next cycle, and a request to the
       same macro in that cycle waits one cycle. The store runs ahead of the
       range datapath through a four-entry queue per stream.
     - A read can never see an older copy than the write-back before it, so
       the forwarding of the plan is not needed, and a clear has no buffered
       word to drop. The cost is one macro write per coded bit.
     - bench runs ``back_to_back``, ``carry_repeat`` and ``workload``
   * - CH-2
     - ``LANES`` is 3, so the block holds six streams and 18 macros and codes
       2.7 Gbit/s.
     - Run R01 placed 66,688 instances at four lanes. Three lanes come
       nearest the planned 50,000 placed instances.
     - run R01, bench run ``workload`` (900 Mbit/s per lane)
   * - CH-3
     - Register STALLS (0x06) counts the issue slots that streams lose inside
       a chunk.
     - It makes the zero-idle-slot claims of DR-3 and DR-7 visible at the
       ports.
     - bench runs ``workload`` and ``all_streams_end``
   * - CH-4
     - The packer has one beat register and no skid buffer. It takes a line
       at most every three cycles (5.3 bytes per cycle).
     - The lanes produce at most 3 bytes per cycle in the worst case, so the
       skid buffer bought no throughput for its 138 flops.
     - bench run ``backpressure``

3. Clock tree review
====================

The ``clk`` tree of release 1.1 (specification, sections 5.4 and 5.5)
changes the clocking structure: stream gates are split by unit, gates are
copied for far sinks, and the macros take a copy of their store's gate. Its
plan was reviewed by a reviewer who had no part in it, with the plan, its
trial figures of run R17 and the scripts. The findings are listed below.
The reviewer worked through gate copies in the functional, shift, reset and
idle cases, the equivalence check, the enable timing at the farthest copy
and the setup cost of the leaf delay, and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Routing the clock nets on M5 and M6 does not act on the drift of run
       R09, which arose between the global-route estimate and the routed
       block, not at the tree stage. R09's skew grew by 16.7 ps at SS and
       6.3 ps at FF from the tree stage to routing. Added to a trial's
       89.5 ps at SS and 52.6 ps at FF, that gives 106.2 ps against the
       100 ps budget.
     - serious
     - The tree was reworked until the tree stage left margin for that
       drift (66.0 ps at SS and 44.2 ps at FF in run R17), and the tree was
       taken once through routing (run R18). The margin did not hold: global
       route spread the same tree over 114.8 and 82.7 ps, since the leaf
       nets route on M2 and M3. The budget stays open in
       ``signoff/pending``. The routed block reports its clock wire length
       by layer.
     - run R17 (tree stage and global route), the routed run's
       ``make routed-timing``
   * - CR-2
     - The macro clock step still looked for the stream gate's net once the
       gate was split. The registers that drive the macro inputs lie partly
       below the store's copy, so the buffers hung on the sequencer's tree,
       about 165 um from the macros, and loaded a net that the leaf delay
       step had already balanced.
     - serious
     - The macros belong to the store's copy. Where its tree is too shallow
       for the lead, the macro gate copy stands at the driver of the upper
       net it hangs on, and the lead counts from every driving register.
     - ``4_macro_clocks.rpt`` of each tree stage, the routed run's
       ``make routed-timing``
   * - CR-3
     - The leaf delay step read the setup slack of port paths before the
       port delays were counted from the mean clock arrival, so a byte
       output register read its slack 430 to 440 ps low and was never
       delayed, although sign-off holds those registers within 55.5 ps of
       the mean.
     - minor
     - The constraints are read again before the leaf delay step.
     - run R17 (tree stage log)
   * - CR-4
     - Section 5.4 still described the leaf delay towards the 90th
       percentile and clock wires estimated on M5 only, and the clock slew
       report still estimated the clock wires on M5.
     - minor
     - Section 5.4, ``scripts/clock_slew.tcl`` and ``scripts/hold_drift.tcl``
       follow the plan.
     - this document, ``make clock-slew``

The step that copies a gate for each side of a macro (section 5.4, step 4,
run R20) was reviewed in the same way, with its commit, the trial logs and
global-route guides of trials t10 and t14, and no OpenROAD session. The
findings are listed below. The reviewer found no fault in function, scan
shift, reset or the clock gating checks of the copies, whose enable checks
met setup at SS at global route. None of the rows is fixed in release 1.1,
whose routed figures decide whether they matter there.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-5
     - The gates are grouped in database order, so a split stream gate is
       grouped before its FIFO entry gates, on their placed positions. All
       23 entry gates of each split stream then fall to the stream gate's
       copy, and each entry gate's own copy joins the same net later,
       whichever side it stands on. In lane 1, stream 1 that copy is
       centred on P, at about (125, 68) um, and its nets cross P on M6,
       the case of t10's entry 12 one level up. The router took them over
       P in t14, but a detour would make half a FIFO late.
     - serious
     - Group the gates from the leaves up, on their final positions, and
       place a gate whose centre falls on a macro on the side that holds
       most of its sinks. The first part was tried in trial t15 of run
       R20: no gate then spanned a macro, the skew at global route stayed
       within 3 ps of t14's, and the hold repair added 1,410 instances
       instead of 297. It was not taken.
     - a tree stage log line with the groups of every gated net after
       placement and the gates centred on a macro (none expected)
   * - CR-6
     - The line test treats a macro as a wall, but the macros obstruct M1
       to M4 only and the clock nets route on M5 and M6 across them. In
       t10's route 11 clock nets crossed P of lane 1, stream 1 on M6, and
       only entry 12 went round. The step cuts the clock nets over the
       three P macros concerned from 11, 17 and 25 to 5, 6 and 4, and t14
       has a detour with no macro in the way (entry 15 of lane 1, stream
       0, about 150 um of guides against 43 um in t10).
     - minor
     - Section 5.4 says that the step relieves M6 over the macros. The
       figures rest on one global route of the tree.
     - the routed run's ``make routed-timing``
   * - CR-7
     - A pair of sinks counts as blocked when the straight line between
       them clips a macro box, even where a path round its corner adds
       nothing. The sequencer of lane 1, stream 1 got copies for 5 and 4
       registers about 10 um apart, split by the corner of M1. Nothing
       stops a single register getting a copy of its own.
     - minor
     - Count a pair as blocked only when both L-shaped paths cross a
       macro, and join groups of fewer than about 8 sinks to a near one.
     - the listing of split gates on R15's placement
   * - CR-8
     - The step ignores the copies that the far-sink step made. The lane
       gate of lane 2 has a far copy for 7 registers and a side copy for
       11 registers about 8 um apart in one channel, each with its own
       tree.
     - minor
     - Let a group join an existing copy of the same gate that its sinks
       see within 40 um.
     - a tree stage check on copies of one gate within 40 um
   * - CR-9
     - Six store copies were split, and the registers taken off stand in
       M1's channel on a small tree of their own. The macro clock step
       counts one lead for a stream's three macros, so in lane 2, stream
       1, where M1's earliest driver arrives 14 ps before those of P and
       M0, P and M0 lead by 51.1 and 51.9 ps at FF (t10: 38.5 and
       39.3 ps). That costs their write paths setup at SS. Before the
       repair at global route 47 endpoints failed setup (worst -34.5 ps)
       against t10's 30 (-31.3 ps).
     - minor
     - Leave the store copies out of the side step, or give each macro
       clock buffer its own lead from the drivers of its own macros.
     - ``4_macro_clocks.rpt`` of each tree stage
   * - CR-10
     - The record of run R20 gave the leads at the tree stage as 33.2 to
       41.6 ps (31.3 to 41.6 in the log), named P as M0, and left out the
       small gates (219 against 141) and leaf delay buffers (107 against
       37) that the copies bring. Step 4 of section 5.4 promised more than
       the code groups.
     - minor
     - The record and step 4 were corrected.
     - this document and the record of run R20

The clock split of the routed repair (specification, section 5.5) was
reviewed in the same way, with its first commit, the specification and a
trial of the step on the final database of run R22, whose sessions the
reviewer ran at TT and FF. The reviewer found no fault in the report
parsing, the cases of no net or a net that is no leaf, the extraction rules,
the hold at FF after the split, the margin of the 50 ps guard, or the tree
check of the ECO stage, which keeps the new buffer. The findings are listed
below, and all three were fixed before the step was routed in a full run.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CS-1
     - The new buffer stood at the centre of the far sinks, 25 um from the
       leaf buffer, and its pin on the upper net made the ECO route that
       whole net again. The new route reached the five west leaves by way
       of the new buffer, so the wire to ``clkbuf_leaf_5_ring_clk`` grew
       from about 33 to 130 um, their input slew at TT from 40 to 49 ps to
       85 to 98 ps, and their 150 registers arrived 17 to 30 ps later. The
       net also took M4, since the routed ECO routed clocks on M4 to M7.
       The step's own report reads only register clock pins and did not
       see it.
     - serious
     - The new buffer stands beside the leaf buffer, the routed ECO routes
       clock nets on M5 and M6 as the global route does, and the step
       fails when a register of any other leaf moves by more than 5 ps at
       SS or FF. On R22's block the other registers then moved by 3.6 ps
       at most.
     - the step's log line on the shift of the other registers
   * - CS-2
     - Far sinks were grouped within 40 um of a seed, more than most
       leaves span, so far sinks on both sides of a buffer could share one
       new buffer at their centre, next to the old one, with no shorter
       wires. On R22's next leaf in line (``clknet_leaf_0_ring_clk``, 44.0
       ps at TT) 15 registers would have gone to a buffer 4.9 um from the
       old one.
     - minor
     - Far sinks are grouped within half the leaf's largest distance, and
       a group of fewer than four stays on its buffer.
     - the step's log, which names every group and every sink that stays
   * - CS-3
     - The guard was not part of the repair stage's stamp, so a new guard
       left an old repair standing.
     - minor
     - The guard is part of the stamp's value.
     - the stage stamp of ``make repair``

The spare-cell plan (specification, section 14) and the plan of the
metal-only ECO of late change LC-1 (section 15) were reviewed in the same
way, before the base run, by a reviewer with no part in them. The reviewer
had the specification drafts, the planned gate-level edits, the flow scripts
and a placed trial with the first cluster plan, and ran probes of that
trial, an exhaustive truth-table check of the planned gates against the
0x0101 RTL, a coverage grid over the sites and static timing of the
kit-revision block at SS and FF. The truth-table check found the planned
edits equal to the 0x0101 RTL, including a poisoned token held in the second
entry while the head is held, and the setup margins of the intake paths that
the edits lengthen were found ample (509 ps on the head decision). The
findings are listed below, and all five were fixed before the base run.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The spare gates and ties were marked do-not-touch before
       ``global_connect``, which skips such a cell (ODB-0383). In the
       trial, 1,836 supply pins of 918 spares had no net, which the
       sign-off supply rule would fail on all three blocks. The spare
       report read no supply pin and passed.
     - serious
     - Supplies are connected before the mark. The report has a supply
       rule, and ``make spare-report-fault`` opens one VDD pin and requires
       that rule to fail.
     - ``make spare-report`` and ``spare-report-fault``; the grid check of
       the sign-off runs
   * - SP-2
     - The planned path from ``s_tok_tdata[63]`` to the second entry's
       poison flop (buffer, NAND2, OAI21, about 30 to 37 ps at FF) was 13
       to 20 ps short of the 50.2 ps that the port needs for hold, and the
       head entry's path about 5 ps short. The mix had no delay cell, and
       every other token input of the base block needed an HB4 hold cell.
     - serious
     - Every cluster holds two HB4xp67 cells, and the edit list puts one
       after the port's spare buffer.
     - hold at FF in the sign-off of ``leine_rce_meco``
   * - SP-3
     - The west margin of both macro rows (x from 3.5 to 40.9 um) had no
       cluster within 40 um. A cell placed at (20, 40) would lie 48.6 um
       from the nearest one; the rule held only because the placer left the
       margin empty.
     - minor
     - The west margin gets two sites in each row, as a channel does.
     - ``make spare-report`` (reach over every logic cell)
   * - SP-4
     - The report compared each cluster's mix by master name, all LVT,
       while RVT is allowed and hold repair swaps scan flops to RVT. A
       spare flop so swapped would fail the mix rule wrongly.
     - minor
     - The mix is compared by function and drive, and the threshold rule
       alone judges the flavour.
     - ``make spare-report-fault`` (the threshold fault)
   * - SP-5
     - The draft gave a cluster area that the report did not (4.25 against
       4.10 um2), said that every spare flop took the nearest register's
       clock while the code split them, and gave a tie load limit that the
       Liberty does not set. An edit list naming a flop on a gated clock
       would have put a poison register behind a stream's gate.
     - minor
     - The section gives the report's figures and the clock rule, and the
       edit list checks each taken flop's clock (``clock:clk``), which the
       stage verifies before any edit. A placed trial then showed that
       spare flops on gated clocks leave their next state undecided in the
       equivalence check, so every spare flop is now on a free-running
       clock.
     - the stage's clock check; the equivalence check of the base blocks
