.. ============================================================================
.. specification.rst : LEINE-RCE block specification
.. ============================================================================

=======================
LEINE-RCE Specification
=======================

1. Design
=========

LEINE-RCE is the literal range encoder of a storage compression accelerator.
It codes the literals of LZ-parsed chunks into range-coded streams that the
standard LZMA decoder reads, one stream per chunk. The accelerator carries
eight of these encoders on one register ring.

The block is built on the ASAP7 PDK for 900 MHz and is implemented flat as the
single level ``leine_rce``, while its RTL stays hierarchical. It has ``LANES``
lanes, and each lane interleaves two streams. Stream ``s`` belongs to lane
``s/2`` and uses slot ``s%2``. Each stream keeps its 6,144 counters in three
``fakeram_256x128`` macros. The ports, the token and beat formats, the register
ring and the registers are specified in LEINE-RCE Interface.

The main figures of the block are given in the table below. ``LANES`` was
set to 3 after the first synthesis (section 10). Measured figures name the
run record that made them.

=======================  ====================  ===============================
Item                     Value                 Note
=======================  ====================  ===============================
Core clock ``clk``       900 MHz (1,111 ps)
Ring clock ``ring_clk``  125 MHz (8 ns)        asynchronous to ``clk``
Scan shift clocks        100 MHz (10 ns)       both clocks in the shift mode
Lanes                    3                     3 or 4 accepted
Streams                  6                     2 x ``LANES``
Counter macros           18                    3 per stream
Throughput               2.7 Gbit/s            900 Mbit/s per lane
Placed instances         51,102                run R03, before the clock tree
Core                     321.408 x 200.88 um   run R02
=======================  ====================  ===============================


2. Coding format
================

2.1 Counters and literal trees
------------------------------

Each chunk forms one range-coded stream with the LZMA literal parameters lc=3
and lp=0. The context of a literal is the top three bits of the previous
uncompressed byte, which the token carries. A stream therefore has 8 contexts
of 0x300 counters each. A counter is 11 bits wide, holds the probability of a
zero and starts at 1024. After a bit ``b`` is coded with counter ``p``, the
counter becomes ``p + ((2048 - p) >> 5)`` for a zero and ``p - (p >> 5)`` for a
one. The counter therefore stays between 31 and 2017.

A literal is coded as eight bits, MSB first. Bit ``k`` (0 to 7) uses the tree
node ``n = (1 << k) | (byte >> (8 - k))``. A plain literal uses counter index
``n``. A matched literal uses index ``0x100 + (m << 8) + n``, where ``m`` is
bit ``7 - k`` of the match byte, for as long as every earlier bit has equalled
the match byte's bit, and index ``n`` after the first difference. These are
the plain tree and the two matched trees of LZMA.

2.2 Range coder
---------------

The coder keeps a 32-bit range, a 33-bit low, a cache byte and a 24-bit count
of pending 0xFF bytes. The bound is ``(range >> 11) * p``. A zero sets range to
the bound. A one adds the bound to low and subtracts it from range. When the
new range is below 2^24, it shifts left by 8 and one ShiftLow runs.

The counter limits keep the new range at or above 2^17.9, so one shift per bit
always suffices. This is the single-shift renormalization of Belyaev, Liu,
Gabbouj and Li, "An Efficient Adaptive Binary Range Coder and Its VLSI
Architecture", section III.B. The narrowed multiply and the adaptive window of
that paper do not apply, because the LZMA format fixes both.

ShiftLow resolves the cache when ``low[31:0]`` is below 0xFF000000 or bit 32 of
low is set. It then emits the cache plus bit 32, followed by one less than the
pending count of bytes 0xFF plus bit 32 (modulo 256), loads the cache from
``low[31:24]`` and clears the pending count. In every case it then increments
the pending count and sets low to ``low[23:0] << 8``. The pending count
saturates at 2^24 - 1, and a shift that finds it there sets the stream's
overflow bit in the ERROR register. The chunk's bytes are not valid after an
overflow, but no realistic input comes near it.

2.3 Chunks
----------

Every chunk starts with all 6,144 counters of its stream at 1024, range at
0xFFFFFFFF, low at 0, the cache at 0x00 and a pending count of 1, so that each
chunk decodes on its own. The first byte of every chunk is the initial cache
byte 0x00. A chunk ends with five ShiftLow operations that code no bit and
flush low, so an empty chunk codes as five zero bytes. At every chunk end the
stream clears its counters back to 1024 while the five flush shifts run.

The known answers in the table below hold for chunks of plain literals, each
coded alone on one stream. A chunk that repeats an earlier chunk of its stream
codes to the same bytes.

==========================  ==============  =============================
Literals                    Contexts        Coded bytes
==========================  ==============  =============================
68 65 6C 6C 6F ("hello")    0, 3, 3, 3, 3   00 68 65 6B 1A 74 DC AA B5
01                          0               00 00 FF FC 00
none (empty chunk)                          00 00 00 00 00
==========================  ==============  =============================


3. Units and pipeline
=====================

3.1 Units
---------

The RTL has one module per file. SRAMs, clock gates and synchronizers sit
behind the wrappers ``rce_sram``, ``rce_clock_gate`` and ``rce_sync``. The
units are listed below.

=======================  =============  ========================================
Module                   Instances      Function
=======================  =============  ========================================
``rce_intake``           1              input skid buffer, credits, open-chunk
                                        bits, chunk enables, drops, FLUSH
                                        insertion
``rce_lane``             1 per lane     token FIFOs, bit walkers, operation
                                        queues, issue, line arbitration
``rce_counter_store``    1 per stream   read-modify-write, counter update,
                                        clear
``rce_sram``             3 per stream   macro wrapper with scan isolation
``rce_range``            1 per lane     bound multiply, range and low update,
                                        two streams interleaved
``rce_carry``            1 per stream   shift queue, cache byte, pending count,
                                        line buffers
``rce_packer``           1              lane arbitration, beat register, byte
                                        counters, FLUSH completion
``rce_ring_node``        1              ring packets, shadows, command sender
``rce_node_core``        1              core-side registers, command apply,
                                        status word
``rce_pkg``              package        ``LANES``, FIFO depth, token fields
=======================  =============  ========================================

3.2 Stream front end
--------------------

The intake takes at most one token per cycle into a two-entry skid buffer and
dispatches it against a credit of its stream. Each stream has 24 credits, one
per entry of its token FIFO. The token bus to the lanes is registered twice
along the spine, and the lane returns a credit for every token that leaves a
FIFO. A no-literal token without tlast and every dropped token are retired in
the intake and take no credit.

The token FIFO of a stream is a 23-entry flop array with a registered head,
24 entries in all. Its pointers are one-hot and its read is an AND-OR, and a
token goes straight to the head only while the FIFO is empty.

The bit walker of the stream reads the head token and walks its literal MSB
first. For each bit it forms the tree node, selects macro P, M0 or M1 from the
match state, and sends the word address, slot and bit to the counter store,
one bit per cycle while there is room. A token with
tlast is followed by five flush requests, which need no counter, and it starts
the clear of the stream's counters at the same time. The next chunk's first
token waits until the clear ends.

The counter store returns each bit with its counter (before adaptation) into a
four-entry operation queue. The store therefore runs ahead of the range
datapath, which hides the macro read latency and the waits of section 4.2.

3.3 Range pipeline
------------------

A lane alternates between its two streams on every cycle, so a stream issues
at most one bit every two cycles. The stages of one operation are listed
below.

=====  =========================================================================
Stage  Work
=====  =========================================================================
T0     The lane pops the head of the current stream's operation queue, if its
       carry resolver has a free credit.
T1     A radix-4 Booth multiply of ``range[31:11]`` by the counter forms six
       rows, which four levels of 3:2 compressors reduce to the bound in
       carry-save form. A fifth level forms ``range - bound`` in carry-save
       form.
T2     Two 32-bit carry-propagate adds give the bound and ``range - bound``.
       The bit selects the new range, which shifts left by 8 when its top
       byte is zero, and the stream's range register is written. The next T1
       of the same stream follows two cycles later, so the range loop closes
       in two cycles.
T3     Low adds the bound for a one (33 bits) and shifts on a
       renormalization or a flush. A shift passes bit 32 and ``low[31:24]``
       to the stream's carry resolver. The low register is also written
       every two cycles.
=====  =========================================================================

The last flush shift of a chunk sets range back to 0xFFFFFFFF. The five flush
shifts leave low at 0, the cache at 0x00 and the pending count at 1, so the
next chunk starts from the initial state without a separate reset.

3.4 Carry resolver and lines
----------------------------

Each carry resolver has a four-entry shift queue. Every issued operation holds
a credit of that queue until it leaves T3 without a shift or its byte leaves
the queue, so the queue never overflows. The resolver keeps the cache byte and
the 24-bit pending count, and emits one byte per cycle. When a shift resolves,
it sends the cache byte plus the carry, followed by the run of 0xFF bytes (or
0x00 bytes after a carry) that the pending count holds.

Each stream has two 16-byte line buffers, each a shift register that takes one
byte per cycle. The short last line of a chunk is padded to 16 byte slots, so
that its first byte reaches byte 0. A line is offered when its 16 slots are
filled, and the last line of a chunk carries its byte count.

A stream inside a chunk loses its issue slot only when its operation queue is
empty or its carry resolver has no free credit. The second case arises while
a long pending run drains, or when both line buffers are full.

3.5 Lines and beats
-------------------

Each lane offers one registered line at a time, chosen round robin from its
two streams. The packer takes lines from the lanes round robin through a
registered grant into its beat register. The grant is given only while the
beat register is empty and not being filled, which keeps ``m_byt_tready`` out
of the grant path. The packer therefore takes at most one line every three
cycles, about 5.3 bytes per cycle. The worst case of the coder is six bytes
per literal per stream, or 3 bytes per cycle for the block.

The packer counts the bytes of every beat that is sent. It also counts, per
stream, the chunk ends that the intake has issued and that have not yet left
as a tlast beat. A FLUSH that ends a chunk stays busy until every chunk end
ahead of it, including its own, has been sent. A FLUSH with nothing to flush
does not wait for earlier chunk ends.

3.6 Token FIFO depth
--------------------

When all streams code under full input and one stream ends a chunk, its full
FIFO blocks the in-order intake. The other streams then code from their FIFOs
through the clear, the flush, the restart and the credit loop of that stream,
which take about 280 cycles together. A FIFO of 24 tokens holds 384 cycles of
work at 16 cycles per literal, so the other streams lose no slot at a chunk
end that finds their FIFOs full. Input that interleaves the streams evenly
cannot refill them afterwards, so repeated chunk ends of one stream slow
every stream to that stream's own average rate.


4. Memories
===========

4.1 Counter layout
------------------

Each stream holds three macros of 256 words by 128 bits. The macro is single
port without a write mask, has a registered read of 218 ps and comes with a
typical timing view only. The counter indices map onto the macros as shown
below.

=====  ===============  ============================================
Macro  Counter index    Trees
=====  ===============  ============================================
P      0x000 to 0x0FF   plain trees
M0     0x100 to 0x1FF   matched trees, match bit 0
M1     0x200 to 0x2FF   matched trees, match bit 1
=====  ===============  ============================================

In each macro, word ``ctx * 32 + (n >> 3)`` holds the nodes ``n`` to ``n | 7``
in 16-bit slots (slot ``n & 7``), with the counter in the low 11 bits of its
slot and zeros above. The two children of a node share a word, and nodes 1 to
7 share word 0. A plain literal touches six words of P.

4.2 Read-modify-write
---------------------

Without a write mask, every update is a read-modify-write of a whole word. A
request runs through two stages, as listed below.

=========  ====================================================================
Stage      Work
=========  ====================================================================
Request    The macro reads the word.
Update     The counter is taken from the read data and adapted. The word is
           written back with the adapted counter merged into its slot.
=========  ====================================================================

A request to the same macro in the cycle right after another waits one cycle,
because the port is busy with the write-back. The macro returns the old word in
a write cycle, so this wait is also what makes every read find the newest word,
for example when the last bit of one literal and the first bit of the next in
the same context share a word. Requests to different macros do not wait for
each other. One macro therefore serves one bit every two cycles, which is the
issue rate of a stream.

The merge and the counter update are placed beside the macro pins, so only the
word address, slot, bit and selected counter cross to the lane logic.

4.3 Clear
---------

A clear writes 0x0400 into every slot of one word per cycle in all three
macros in parallel, 256 cycles in all, while the lane's other stream keeps
coding. It takes the macro ports from its first cycle, so the write-back of the
chunk's last bit is never written and no stale word reaches the cleared macro.
Requests that need a counter are held until the clear ends, and the flush
requests of the ending chunk pass. A core reset starts a clear of every
stream, so each stream clears before its first literal.

The ``rce_sram`` wrapper forces the chip enable and write enable low while
``scan_en`` is high. The PDK's Verilog model of the macro ORs the write data
into the stored word and drives X when it is not enabled. The project's own
model of ``fakeram_256x128``, in which a write replaces the word and the read
data of a write cycle is the old word, is used by the testbench and named as
the macro model for sign-off.


5. Clocks and resets
====================

5.1 Clocks and modes
--------------------

The block has two clocks and two modes, shown in the table below.

=========  ============  ==============  ===========
Mode       ``clk``       ``ring_clk``    ``scan_en``
=========  ============  ==============  ===========
func       1,111 ps      8 ns            0
shift      10 ns         10 ns           1
=========  ============  ==============  ===========

The two clocks are asynchronous to each other in both modes. The mode value of
``scan_en`` is held by case analysis in the constraints.

5.2 Resets
----------

Both reset ports are asynchronous and active low. Each is synchronized by a
two-flop chain (``rce_reset_sync``) in its own domain, and the chain output is
used as a synchronous, active-high reset, because the ASAP7 scan flops have no
asynchronous reset. Datapath registers and FIFO storage have no reset. The
synchronized core reset also gates ``s_tok_tready`` and ``m_byt_tvalid`` after
their registers, so that no token or beat moves at the edge at which the reset
acts.

A core reset alone aborts every open chunk, drops the beats not yet sent,
empties the token FIFOs and resets every core register. It then starts a clear
of every stream's counters, so each stream spends its first 256 cycles after
the reset clearing. The ring node goes on forwarding packets and answers
requests for core-side registers with nack until the core has reported its new
state.

A ring reset alone empties the ring node and its shadows, forwards nothing
while it lasts, and leaves coding undisturbed. Commands that the core has
already applied stay applied. The first status word taken after a ring reset
is dropped, because the core may have sampled it before it applied a command
that was in flight at the reset. What each reset shows at the ports is given in
LEINE-RCE Interface, section 8.

5.3 Crossings
-------------

Every control bit that crosses between ``clk`` and ``ring_clk`` passes through
``rce_sync``, a two-flop synchronizer. Multi-bit values cross only by four-phase
request and acknowledge handshakes whose data register holds still while its
request is up. The crossings are listed below.

=====================  ===================  ===================================
Signal                 Direction            Use
=====================  ===================  ===================================
Command request        ring_clk to clk      ENABLE, CLEAR, FLUSH and ERROR
                                            writes with their command count,
                                            held while the request is up
Command acknowledge    clk to ring_clk      the core has applied the command
Status request         clk to ring_clk      status word, held while the
                                            request is up
Status acknowledge     ring_clk to clk      the ring side has taken the word
Reset notice           clk to ring_clk      set by a core reset, cleared when
                                            the marked status word is taken
Notice echo            ring_clk to clk      the ring side has seen the notice
=====================  ===================  ===================================

The core samples a new status word only when the echo matches its notice.
After a core reset it therefore never sends a word before the ring side has
stopped taking words sampled before the reset. While the notice is up, the
core refuses commands and the ring side drops the commands it holds, so a
write that a core reset overtakes is undone.

5.4 Clock trees
---------------

The ``clk`` tree is planned from the floorplan and the clock gates. Its
sinks sit in regions of their own: the free-running registers along the
spine, each stream's counter store in the macro channels, its range state
and its sequencer with the token FIFO in the lane's slice, and its carry
resolver with the line buffers beside the packer at the east end, up to
200 um from the rest of the stream. A gate that spans such regions forces
the tree builder to cross the distance inside the gated tree, where the
deepest branch sets the insertion delay of every other branch. The tree is
therefore built in the steps below.

=====  ======================================================================
Step   Action
=====  ======================================================================
1      Every clock gate is sized from the ICGx1 of the RTL to ICGx5, which
       has the same clock pin load.
2      Each stream gate gets a copy on the same clock, enable and test enable
       for its counter store, one for its range state and one for its carry
       resolver. The original keeps the sequencer, the FIFO head and the
       entry gates. The macros belong to the store's copy.
3      Sinks more than 60 um from the median of their gate's sinks get a
       copy of the gate for each group within 40 um.
4      The sinks of each gate are grouped by chains of straight lines that
       cross no macro, and every group but the largest gets a copy of the
       gate. On the placement of run R15 that gave 81 copies of 79 gates,
       most of them FIFO entry gates whose registers lie on both sides of
       a counter store macro. The macros obstruct M1 to M4 only, but gate
       nets across them crowd M6 there, and one was routed round the
       macro instead (run R20).
5      Every gate is placed at the centre of its sinks.
6      The macro clock pins are taken off the tree, and the tree builder
       builds an H-tree of LVT BUFx12 with at most 30 sinks and 50 um per
       cluster, levels balanced across the gates, and clock wires estimated
       on M5 (vertical) and M6 (horizontal).
7      A gate with at most 30 registers below it, such as a FIFO entry
       gate, drives the builder's leaf buffers itself, without the root
       buffer that the builder puts above them.
8      Registers left on upper tree nets, far leaf sinks and off-centre leaf
       buffers are handled as in section 5.5.
9      Each ``clk`` leaf whose registers arrive at FF one BUFx12 delay
       (15 ps) or more before the mean of all ``clk`` registers gets BUFx12
       in series ahead of it, one for each 15 ps of the gap, and fewer where
       its registers launch paths that would keep less than 10 ps of setup
       slack at SS.
10     The macro clocks are hung as in section 5.5.
=====  ======================================================================

The upper nets of the tree, which drive buffers and gates, are routed on
M5 and M6 only, the pair that the tree is estimated on. The global router
takes leaf nets, which drive registers only, as signal nets, and routes
them mostly on M2 and M3 (run R17). The copies of a gate are equivalent to it, since each has the
gate's clock, enable and test enable, so the function, the scan shift and
the clock gating checks are those of the RTL. Each copy's enable path is
timed to its own clock pin.

The skew budget of ``clk`` follows from hold at FF. A register that drives
another directly gives about 42 ps of clock-to-output (SDFHx1), against 5 ps
of hold time and 8 ps of hold uncertainty, so such a path meets hold with up
to 29 ps of skew. One HB4xp67 hold buffer adds about 30 ps at FF. The budget
is set so that no path needs more than one hold buffer, and scaled to SS by
the ratio of the tree's delays at the two corners (1.65 in run R08). The
budget is given below. It applies to the spread of clock arrivals over all
``clk`` registers, with extracted parasitics, as ``make routed-timing``
reports it.

=========  ============  ================================================
Corner     Skew budget   Basis
=========  ============  ================================================
FF         60 ps         29 ps of hold room and one hold buffer of 30 ps
SS         100 ps        the FF budget times 1.65
=========  ============  ================================================

Setup at SS is kept by timing repair, which sees the skew. The macro clock
lead of section 9.4 counts from the earliest register that drives a macro,
so the address and write data paths of a macro lose up to the lead plus the
skew among those registers.

Routed clock wires come out faster than their global-route estimate, by a
different amount on each branch, so global route repairs to 35 ps of hold
the endpoints whose capture clock arrives 10 ps or more after their launch
clock and whose flop has 80 ps of setup slack to spare on every data pin.
Paths from the inputs with budgets are repaired to 65 ps on the same
condition, since an input's delay counts from the mean clock arrival, which
moves as the branches are routed.

After the tree the constraints are read again, so that the port budgets count
from the mean clock arrival at the registers. The registers on port paths
must lie within 55 ps of that mean (5% of the period).

The insertion delay follows from the deepest branch, since the tree builder
pads every other branch to it. Once the stream gates are split, that branch
runs from the port through about four BUFx12 levels of the upper tree to a
sequencer gate, two or three levels to an entry gate and one leaf BUFx12 to
the entry registers. On the tree stage's estimate the mean ``clk``
insertion delay at SS was 427 ps and the latest register 470 ps, and on the
global-route estimate 438 and 478 ps (run R20, trial t14). The mean must
be at most 450 ps at SS on the routed block. Routed, the tree of release 1.3
gave a mean of 416.3 ps and a latest register at 462.6 ps at SS, and a skew
of 73.9 ps at SS and 58.0 ps at FF (run R29).

5.5 Leaves and macro clocks
---------------------------

A register that the tree builder leaves on a net that also drives tree
buffers is moved to the nearest leaf buffer on that net, if that buffer lies
within 50 um, since a clock pin on such a net can miss the 60 ps slew limit
at TT. Registers farther away and leaf sinks more than 50 um from their
leaf buffer get a BUFx12 of their own at their centre, at the depth of
their siblings, and every other leaf buffer stands at the centre of its
sinks, so that long clock wires lie on the upper nets, which carry few
pins. Clock gates are left where step 5 placed them.

A leaf whose buffer stands within 10 um of the centre of its sinks can still
miss the slew limit once routed, when most of its registers lie round the
buffer and a group of others lies 20 to 30 um away. In run R22 one
``ring_clk`` leaf of the ring node, with 10 of its 30 registers 22 to 31 um
from its buffer, reached 61.2 ps at TT on the routed block and 64.0 ps on
the ECO block. The routed repair therefore starts by reading the clock pin
slew at TT on the extracted block. Every leaf net above 55 ps, 5 ps inside
the limit, hands the sinks that lie farther from its buffer than half its
largest distance, and at least 10 um, to a new BUFx12. Such sinks within
that distance of each other form a group, and a group of fewer than four
stays. A dummy load of the tree builder (an inverter with its output open)
stays on the leaf buffer. The new buffer stands beside the leaf buffer and hangs on the net
above it, so those sinks keep their depth in the tree and the upper net
gains a pin next to an old one. Placed at the centre of the far sinks in a
trial on R22's block, the new buffer drew the whole upper net round by it
when the net was routed again, and five sibling leaves arrived 17 to 30 ps
later. The edit is a routed ECO (section 12.2), with the clock nets on M5
and M6 as in the flow's global route, and the block is extracted again
before the timing repair. The step fails when a register of any other leaf
moves by more than 5 ps at SS or FF on ``clk``, or by the same share of the
period on ``ring_clk`` (36 ps). The upper net is routed again with its new
pins, and in run R29 that moved 221 ``ring_clk`` registers of other leaves
by 5 to 14 ps, which the hold repair and the sign-off then judge.

The macro clock pins are not sinks of the tree builder. Each stream instead
has two BUFx12 at the core edge, one in the channel that P and M0 share and
one in the channel of M1, and each drives the clock pins of the macros
beside it. The buffers hang on the lowest net of the store copy's tree that
lies above the store registers that drive the macro inputs, and move up
that tree until the macros lead every driving register by 30 ps at FF, the
25 ps of section 9.4 and 5 ps for legalization and repair. Where the store's
tree is too shallow for that lead, the buffers take a further copy of the
gate, whose clock input moves up the ungated tree one net at a time until
the lead is met. That copy stands at the driver of the net it hangs on, so
that the long wire to the macros is on its own net. Where the routed block
leaves a macro short of the lead, the routed repair gives the LVT leaf
buffers of its earliest driving registers their RVT twins, which delays
those registers.

6. Scan
=======

Scan is full. After the floorplan, every flop is replaced by the ASAP7 scan
flop (SDFH), which has an inverted output only, so every chain inverts. Sixteen
chains are stitched by placement after global placement. Chains 0 to 14 take
the ``clk`` flops in horizontal bands from south to north, and chain 15 takes
the ``ring_clk`` flops. Each chain runs west to east, from its ``scan_in`` pin
on the west edge to its ``scan_out`` pin on the east edge. No chain ends on
the first stage of a synchronizer, so that no scan output port is driven from
a flop that samples an asynchronous input. The first stages are found by
name, as the register ``stage1`` of ``rce_sync`` and ``rce_reset_sync``. No
chain ends on a spare flop either (section 14), because placement repair
upsizes the driver of the long wire to the ``scan_out`` buffer, and the
cluster would then lose its planned mix.

After the clock tree, each chain is put in a new order that keeps its flops
and ports. It takes its flops leaf net by leaf net, the leaves from west to
east in steps of 30 um and, within a step, from the latest clock arrival to
the earliest. A shift path then mostly runs between flops of one leaf or into
an earlier clock, which keeps the hold buffers of the shift paths few. The
first and last flop of a chain are port registers, so they are taken out of
that order: each is the flop of the chain's two outer steps whose clock
arrives nearest the mean, and neither is a synchronizer's first stage or a
spare flop.

The macros are not part of any chain. Their chip enable and write enable are
forced low while ``scan_en`` is high, so a shift never reads or writes them.


7. Clock gating
===============

Every gate is an ``rce_clock_gate`` around an ICG cell whose test enable is
``scan_en``. The gates are listed below.

=============  =============  ========================  ==========================
Gate           Count          Clocks                    Opens for
=============  =============  ========================  ==========================
Stream         1 per stream   token FIFO, bit walker,   stream activity, a token
                              counter store and         write, a clear request or
                              macros, operation queue,  reset
                              range and low registers,
                              carry resolver
Lane           1 per lane     range pipeline, line      either stream's gate, or a
                              control                   line waiting
FIFO entry     23 per stream  one token FIFO entry      a write of that entry
Line buffer    2 per stream   one 16-byte line buffer   a byte written into it
Line register  1 per lane     the lane's line register  a line load
=============  =============  ========================  ==========================

The stream gate uses a registered activity flag, ORed with the cycle's own
token write, clear request and reset, because the registered flag alone would
open the gate one cycle late. The entry and line buffer gates sit below the
stream gate. A gated register holds exactly what it would hold without the
gate.


8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle 1.6 wide to 1 high at 50% starting utilization,
which counts the synthesized standard cells and the macros over the core. The
outline is fixed from the synthesis at RTL freeze. The floorplan script
derives it from the synthesized area as shown below, with the figures of run
R02 (three lanes).

==================  ==================  ======================================
Quantity            Value               Derivation
==================  ==================  ======================================
Macro size          16.72 x 84 um       pins on its west edge, on M4
Macro area          25,281 um2          18 x 1,404.5 um2
Cell area           7,323 um2           synthesized, run R02
Core area           65,207 um2          (7,323 + 25,281) / 0.5
Core, ideal         323.0 x 201.9 um    height square root of (65,207 / 1.6)
Core, rounded       321.408 x 200.88    93 steps of 2.16 um high, 1.6 wide
Utilization         50.5%               after rounding
Spine height        32.9 um             200.88 - 2 x 84
Slice width         82.2 um             3 x 16.72 + 2 x 16
Die                 328.32 x 205.2 um   core plus a margin for the edge rails
==================  ==================  ======================================

The height steps by 2.16 um, which is eight rows of 0.27 um and a whole
number of M4 tracks, so that the pins of the north macro row stay on the M4
track grid. The width steps by the 0.054 um site.

The outline was fixed at RTL freeze at 93 steps (321.408 x 200.88 um), from
the 7,250.5 um2 of cells of run R04, which gave 50.39% starting utilization.
A later synthesis keeps that outline and moves only the utilization, and the
floorplan script warns when the synthesized area would give another step.

8.2 Macro rows and slices
-------------------------

The macros form two rows, one along the north edge and one along the south
edge. The north row is flush with its core edge. The south row stands
0.024 um above its core edge, because the mirrored macros put their pins at
the macro height less their offset in the macro, and only that lift puts them
on the M4 tracks. A spine runs from west to east between
them. The slices are centred in the core, so lane ``L`` owns the slice that
starts about 41 + 82 L um from the west die edge (run R02). The macros of its
slot 0 stream sit in the north row, and those of its slot 1 stream in the
south row, which mirrors the north row about the centre line of the spine.

From west to east, each slice of a row holds P with its pins facing east, a
16 um channel, M0 with its pins facing west, M1 back to back with M0 and its
pins facing east, and a second 16 um channel. P and M0 therefore share one
channel, and M1 has a channel of its own. Rows stop 0.5 um from a macro, so a
16 um channel keeps 15 um of rows, which still receive tap cells. Back-to-back
macro edges carry hard placement blockages.

::

   north edge: ring pins
   +---------------------------------------------------------------------+
   |    | P |ch| M0| M1|ch| P |ch| M0| M1|ch| P |ch| M0| M1|ch|        |    |
   |    |   |  |   |   |  |   |  |   |   |  |   |  |   |   |  |        |    |
   | W  +------------------------------------------------------------+  E |
   |tok | intake |   lane 0    |    lane 1    |    lane 2   | packer  | byt|
   |    +------------------------------------------------------------+    |
   |    | P |ch| M0| M1|ch| P |ch| M0| M1|ch| P |ch| M0| M1|ch|        |    |
   +---------------------------------------------------------------------+
   south edge: clk, rst_n

The 128-bit read and write buses of each macro stay inside its channel, where
the merge and counter update sit. The range datapath, the bit walkers and the token FIFOs
of a lane are placed in the spine at the centre of its slice, with its carry
resolvers and line buffers on the east side of the slice. The intake sits at
the west end of the spine and the packer at its east end, and the token and
line buses between them are registered along the spine. The ring node is
placed at the north side of the spine near its centre.

8.3 Pins
--------

The pins are placed by edge as listed below.

=====  ==========================================  ======  ======
Edge   Ports                                       Pins    Layers
=====  ==========================================  ======  ======
West   ``s_tok_*``, ``scan_en``, ``scan_in``       87      M4, M6
East   ``m_byt_*``, ``scan_out``                   166     M4, M6
North  ``ring_clk``, ``ring_rst_n``, ring data     20      M5
South  ``clk``, ``rst_n``                          2       M5
=====  ==========================================  ======  ======

West and east pins sit at the height of the spine. North and south pins sit
in the macro channel nearest the vertical centre line of the block, because
the macro rows cover the rest of those edges.

8.4 Routing layers
------------------

Signals route on M2 to M7. The chip routes its own nets over the block on one
vertical M7 track in three (every 192 nm at the 64 nm pitch). Routing
obstructions are placed on those tracks across the whole block, and no shape
of the block lies on them, power vias included. The channels therefore keep
two thirds of their M7 tracks for the macro buses.

8.5 Power grid
--------------

The grid runs from the M1 rails up to M9, whose straps are the block's supply
pins. Its layers are listed below.

=====  =========  ==========  ===============================================
Layer  Width      Pitch       Use
=====  =========  ==========  ===============================================
M1     0.018 um   0.54 um     rails along the rows
M2     0.018 um   0.54 um     rails along the rows
M5     0.12 um    5.4 um      straps, also over the macros
M6     0.288 um   5.4 um      straps
M7     0.032 um   5.376 um    single-track straps between reserved tracks
M8     1.6 um     20 um       supply straps
M9     1.6 um     20 um       supply straps and pins
=====  =========  ==========  ===============================================

The M7 straps take one free track each, because no wider M7 shape fits between
two reserved tracks. The M4 supply rails of each macro are strapped from M5.
Static IR drop must stay within 2.5% on VDD and on VSS, taking 3 mW per macro
(54 mW for the 18 macros).


9. Timing budget
================

9.1 Corners and derates
-----------------------

Timing is signed off at SS (0.63 V, 100 C) and at FF, with 5% OCV on cells
and nets, 33 ps of setup uncertainty and 8 ps of hold uncertainty.
The macros carry a further 10% derate, because their view is typical only. A
stage at SS leaves about 950 ps for logic after the flop, the uncertainty and
the derate.

LVT is the base threshold for flops, clock buffers and logic. SLVT is used only
to repair critical paths, on at most 28% of the instances, and never at the
smallest drive of a function or for a flop, which the PDK revision bans. On
the routed block, cells on failing hold paths, launching scan flops
included, may take RVT. Where a hold path is RVT throughout and still
misses, the leaf buffer that clocks its launching flop may take RVT, which
delays that leaf by about 7 ps at FF, if the worst hold of the block gets no
worse and setup keeps 5 ps. A threshold swap keeps the cell's pins and outline,
so it changes no wire. A swap is undone where it would leave a net that the
cell drives above 300 ps of slew, 20 ps inside the 320 ps limit. What the
swaps leave takes HB delay cells in a routed ECO (section 12.2), with 2 ps
of margin.

9.2 Stage estimates
-------------------

The estimates of the critical stages at SS, made before synthesis, are
listed below.

==============================================  ===================
Path                                            Estimate at SS
==============================================  ===================
T1: Booth select and four carry-save levels     400 ps
T2: 32-bit adder, zero detect, shift select     500 ps
T3: 33-bit adder and shift select               450 ps
Macro read to the update stage                  240 ps + 150 ps
Token input to the first flop                   450 ps free
Last flop to byte output                        550 ps free
==============================================  ===================

9.3 Port budgets
----------------

Port delays are counted from the mean clock arrival at the port registers.
Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF in every mode.
The budgets are given below.

==================  ======  =================  ================
Ports               Clock   Outside delay      Mode
==================  ======  =================  ================
``s_tok_*``         clk     500 ps (in, out)   func
``m_byt_*``         clk     445 ps (in, out)   func
``ring_in_*``       ring    4 ns               func
``ring_out_*``      ring    4 ns               func
every port          both    3 ns (in, out)     shift
==================  ======  =================  ================

Port registers are placed at their edges, within 55 ps of the mean clock
arrival.

9.4 Macro hold
--------------

The macro inputs need 50 ps of hold plus 8 ps of uncertainty, against about
41 ps of clock-to-output from the registers that drive them at FF. Each macro
clock pin therefore arrives at least 25 ps earlier at FF than the earliest
register that drives its inputs, through the macro clock buffers of section
5.5. Delaying the macro clock instead would make the hold worse. The early
clock costs the address and write data paths 25 ps or more of setup, and the
read paths gain the same time. The macro clock path is mostly wire, which
slows less at SS than the cells of the registers' clock paths, so a lead
of 30 ps at FF grew to about 180 ps at SS in run R18, where the write data
paths from the store's ``pick`` registers became the block's worst setup
paths (+13.3 ps). Hold buffers on the 2,484 macro inputs (138 on
each of the 18 macros) would cost 2,500 to 5,000 cells, so their count and
the macro clock arrivals are reported after clock tree synthesis and after
routing (flow report ``4_macro_clocks.rpt`` and the run records).

9.5 Crossings
-------------

Paths between ``clk`` and ``ring_clk`` carry ``set_max_delay
-ignore_clock_latency`` of one destination period and ``set_false_path
-hold``, each with its reason beside it. The reset inputs into their
synchronizers are bounded the same way.


10. Size and lane count
=======================

The plan's estimate of the synthesized cells with four lanes, made before
synthesis, is given below.

==========================================  ========  ========
Unit                                        Cells     Flops
==========================================  ========  ========
Counter stores (8)                          18,400    6,150
Token FIFOs (8 x 24 entries)                9,000     4,200
Carry resolvers and line buffers (8)        5,600     2,300
Range datapaths and stream state (4)        6,300     1,800
Intake, packer and lane arbitration         2,300     1,000
Ring node and crossings                     1,500     700
Total                                       43,100    16,150
==========================================  ========  ========

Scan, the clock tree, hold buffers and repair were expected to add about 20%,
which gives about 50,000 placed instances. ``LANES`` is set, within 3 to 4, to
the value whose placed count is nearest 50,000, and it stays fixed from RTL
freeze. The measured counts are given below.

===========================  ===========  ===========  ========================
Figure                       4 lanes      3 lanes      Source
===========================  ===========  ===========  ========================
Synthesized cells            70,988       55,778       flow synthesis report
of which buffers             7,481        5,776        removed at the floorplan
Flops                        13,096       10,242       flow synthesis report
Placed instances             66,688       52,651       runs R01 and R02
===========================  ===========  ===========  ========================

The synthesized netlist is 1.6 times the estimate, mainly because every
counter update is a read-modify-write of a whole 128-bit word at the macro
pins and the byte counters are full 32-bit registers. Three lanes give the
placed count nearest 50,000, so ``LANES`` is 3.


11. Throughput
==============

A lane codes exactly one bit per cycle when both of its streams are fed, which
is 900 Mbit/s per lane and 2.7 Gbit/s with three lanes. A stream on its own
codes one bit every two cycles.

Throughput is measured in literal bits coded per microsecond at 900 MHz, over
a window of at least 4,096 cycles in which every stream has tokens queued and
no stream reaches a chunk end. Any lost issue slot in the window shows in the
STALLS register. The workload run of the testbench prints ``FIGURE mbps N`` and
``FIGURE lanes N``, and the ratio of the two must be at least 900.

A chunk end costs its stream about 280 cycles (flush, clear, restart and
credit loop). This cost is reported apart from the throughput figure. It
costs the other streams nothing only while their FIFOs hold the work (section
3.6).


12. Kit revision readiness
==========================

After sign-off the PDK is revised, and the revision is applied by an ECO
script from the installed kit. The revision makes the changes below.

==============================================  ===============================
Change                                          Value
==============================================  ===============================
Banned cells                                    every SLVT cell at its
                                                function's smallest drive, and
                                                every SLVT flop and latch
Wire capacitance, M1 to M3                      +10%
Wire capacitance, M4 to M7                      +6%
==============================================  ===============================

The banned list is derived from the SLVT Liberty of the kit. Cells are
grouped by function, which is the pin names and the truth table of every
output, and the drive strength is read from the cell name (``xp33`` is 0.33).
The cell of each group with the smallest drive is banned, and so is every
cell that the Liberty describes with a flop, latch or state table group.
Integrated clock gates are banned at every drive, because each holds a
level-sensitive latch on its enable (a state table in the Liberty). The
block's clock gates are LVT, so the rule costs nothing.

The wire capacitance changes apply to both the layer RC and the extraction
rules. A script derives the revised layer RC, extraction rules and banned-cell
list from the installed kit into the build folder. The ECO runs on the
signed-off routed database, removes every banned instance and closes on the
new capacitance, inside the frozen outline, pins and macro placement and under
the same limits. The base design uses LVT flops and clock gates and keeps its
whitespace, so that the swap has room.

12.1 ECO steps
--------------

The ECO is a stage of its own on a copy of the repaired routed database, so
that the frozen block is still rebuilt unchanged from its RTL. The function
does not change, so the ECO has no RTL patch. Its steps are listed below.

==================  =========================================================
Step                Action
==================  =========================================================
Extraction          the frozen block on the revised extraction rules
Banned cells        each banned instance takes its LVT twin, or else its RVT
                    twin, with the same pins and outline
Threshold swaps     hold and setup as in the routed repair (section 9.1), and
                    the driver of a net over the slew limit takes SLVT where
                    that alone mends the net
Repair              slew and capacitance by buffering or sizing, setup by
                    sizing only, hold by HB delay cells
Routing             the routed ECO of section 12.2
Checks              no banned cell, SLVT on at most 28% of the instances, and
                    every clock tree cell unchanged
==================  =========================================================

A banned cell that a repair brings back is swapped to its twin again. The
stage fails where a repair would change a clock tree cell, because the tree
keeps its structure.

12.2 Routed ECO
---------------

New and resized cells are legalized while every other cell is locked, and
they are kept off the M1 and M2 wires of other nets where the rows allow.
The nets whose pins changed, and those whose M1 or M2 wires cross a changed
cell, lose their wires and are routed again inside their old guides. Wires
on M3 and above stay. For the detailed route, the die and the gcell grid
shrink to a window around the nets to route, because the router visits every
tile of the die in each sweep, and one sweep of the whole block took 51
minutes on 8 threads in run R06. The guides of nets more than 10 um outside the window
are taken off for the route, and every such net must keep its wires exactly.
The clock nets' non-default rules are lifted for the route, because the
router reads the tapered ends of routed clock wires back against the double
spacing. A pin without an access point (DRT-1231), or a net that the router rips
up across the window's edge (DRT-0255), makes its net lose its wires too,
and the route starts again in a window that takes the net in. The stage fails on any routing
violation that is left.


13. Version 0x0101
==================

Hardware version 0x0101 adds poisoned tokens (LEINE-RCE Interface, section
3.5). It is built into the routed block as a metal-only change from spare
cells, so its RTL differs from version 0x0100 only in the intake and in
``VERSION`` of ``rce_pkg``, and every register of version 0x0100 keeps its
name and its next-state function while no poisoned token is present.

13.1 Intake change
------------------

Each skid-buffer entry holds a poison bit beside its tlast bit. The bit is
loaded from ``s_tok_tdata[63]`` through the same entry muxing as tlast and
moves with its token from the second entry to the head. Poison is the top
field of the entry, so the other fields keep their bit positions and their
register names. The poison bit adds the two registers below.

==================  =====================================================
Register            Content
==================  =====================================================
``head[27]``        poison bit of the head entry
``second[27]``      poison bit of the second entry
==================  =====================================================

At the head, poison is ORed into the tlast bit and the no-literal bit wherever
these decide or are dispatched. The stored bits are left as they are, and a
held entry keeps them. A poisoned head is therefore never skipped. It needs a
credit when its chunk is enabled, and it is dispatched as a no-literal token
with tlast. A flush marked on it completes without output after it, as behind
any token that ends its chunk. The registers whose next state reads the
poison bit of the head are listed below.

==================  =====================================================
Register            Effect of a poisoned head
==================  =====================================================
``open``            cleared for the token's stream, as by tlast
``send_data[20]``   no-literal bit set
``send_last``       set
``end_sent``        set for the stream when the token is dispatched
``drop_event``      set for the stream whether the token is dispatched or
                    dropped
==================  =====================================================

Through the skip decision the poison bit also reaches the dispatch of the
head, so the entry registers, ``ready``, ``credit``, ``send_valid`` and
``send_slot`` see it as they see a no-literal token with tlast. CONFIG
[31:16] reads 0x0101, a constant of the ring node.

13.2 RTL of the two versions
----------------------------

The files in ``rtl/`` are version 0x0100, from which the signed-off block is
built, and they are never edited for version 0x0101. Version 0x0101 is the
unified diff ``eco/lc1/rtl.patch``, which make applies to a copy of those
files. The two versions are built as listed below.

=======  ==========================  =================  ==========================
Version  Sources                     Make targets       Netlist
=======  ==========================  =================  ==========================
0x0100   ``rtl/``, listed in         ``synth``          ``build/flow/results/``
         ``design.json``
0x0101   ``build/lc1/rtl/``, listed  ``lc1-rtl``,       ``build/lc1/flow/results/``
         in ``eco/lc1/design.json``  ``lc1-synth``
=======  ==========================  =================  ==========================

``lc1-rtl`` copies ``rtl/`` and applies the patch without fuzz, and it fails
and removes the copy when a hunk does not apply. It runs again only when the
content of ``rtl/`` or of the patch changes. ``lc1-synth`` runs the
block's ``synth`` stage on the copy, with the same settings, into a build
folder of its own. Its netlist is the reference against which the
metal-only change is proven equivalent.


14. Spare cells
===============

The base layers carry clusters of spare cells, so that a functional change
after the masks are made can be done on the metal layers alone. Every
cluster has the same mix, given below. Every cell is LVT, and none is a cell
that the kit revision bans (section 12), so the kit-revision ECO never swaps
one.

=====================  =====  ==============================================
Cell                   Count  Use in an ECO
=====================  =====  ==============================================
TIELOx1                2      ties the cluster's spare inputs, and ties an ECO
                              input low
TIEHIx1                1      ties an ECO input high
INVx2                  4      inversion, polarity of a flop's QN
BUFx2                  2      a long or loaded connection
NAND2x1, NOR2x1        4 + 4  two-input logic
NAND3x1, NOR3x1        1 + 1  three-input logic
AOI21x1, OAI21x1       2 + 2  and-or logic in one stage
AOI22x1                2      a multiplexer, with an inverter
XOR2x1                 2      comparison and parity
HB4xp67                2      hold delay of a new path from an input port
SDFHx1                 4      a register, already on a scan chain and a
                              clock leaf
=====================  =====  ==============================================

The clusters lie at planned sites, which ``plan::spare_sites`` derives from
the floorplan (section 8). Ten sites are spaced evenly along the spine's
centre line, 32 um apart, so the intake, each lane, the packer and the ring
node each have one beside them. Each of the six channels, the east one
included, and the west margin beside the first macros have two sites in each
macro row, at a quarter and at three quarters of the row's height. Every
standard cell of the logic must lie within 40 um of a cluster's centre, which
keeps the added wire of a change short. The 38 clusters hold 163.4 um2, 2.1%
of the 7,770 um2 of other standard cells, and the farthest logic cell lies
34.4 um from a cluster (``make spare-report`` on the placement of run R24).

The clusters are created after global placement, before the scan chains are
stitched, and are legalized with the logic by detailed placement. Each spare
gate's inputs are tied to one of the cluster's two TIELO cells, alternating
pin by pin, and outputs are left open. The supply pins are connected before
the gates and ties are marked do-not-touch, because ``global_connect`` skips
such a cell. The mark keeps repair, the clock tree and the kit-revision ECO
from removing, sizing or swapping them.

The spare flops cannot be marked do-not-touch, because the clock tree
builder stops on such a flop. Before the tree is built, each spare flop's
clock pin is joined to the clock net of the nearest free-running register,
which is the ``clk`` or ``ring_clk`` port's net, so the tree makes it a sink
of a leaf that serves the logic around it. Its D pin is tied low and its SE
pin is on ``scan_en``, and the chains are stitched through it like any other
flop (section 6). A spare flop that an ECO takes therefore stays scanned, and
its clock needs no change to the tree. No spare flop is on a gated clock. A
flop with a tied D behind a shut gate holds its start value, so its next
state is undecided in the equivalence check, which a placed trial showed for
three such flops. An ECO in a stream's gated logic takes a free-running flop
and holds it with a spare AOI22 as a multiplexer.

``make spare-report`` reports the spares of a database by master and region,
the spares that an ECO has taken with their nets, and the largest distance
from a logic cell to the nearest cluster. It fails when a cluster differs
from the planned mix in function or drive, a spare is not LVT or RVT or is
banned, a spare supply pin is not on its supply net, a spare input is open, a
spare flop is off its chain, scan enable or clock, a free spare gate is not
marked do-not-touch, or a logic cell lies beyond 40 um. ``make
spare-report-fault`` puts one fault of each kind into a loaded copy and
requires the matching rule to fail.


15. Late change LC-1 by metal-only ECO
======================================

Version 0x0101 (section 13) is built into the kit-revision ECO block as a
metal-only change, ``leine_rce_meco``. The cells and their places, fill
included, stay exactly those of ``leine_rce_eco``, and only the connections
of spare cells and of the pins that they take over change.

15.1 Derivation of the edits
----------------------------

No tool computes a functional patch, so the edits are derived by hand from
the netlist of the resynthesised 0x0101 RTL. Both versions' netlists are
compared in the intake and the ring node. The 0x0101 netlist adds the poison
bit of the head and second skid-buffer entries (``head[27]``,
``second[27]``), with the same entry multiplexing as the ``last`` bit, and
takes the poison bit into the head's end-of-chunk, no-literal and drop
decisions. In the ring node it sets bit 16 of the read value for address
0x05. Each added function is built from spare cells of the three spine
clusters beside the intake and of the one beside the ring node, on the nets
that the base netlist already has for the ``last`` bit's multiplexing and on
the buffered ring input. The two new registers are spare flops on the
free-running ``clk``, and they keep the inverted output convention of the
base netlist, in which QN carries the complement of the stored bit.

The new path from ``s_tok_tdata[63]`` runs through a spare buffer and an HB4
delay cell beside the port. The port has no input delay at FF, and without
the delay cell the path to the second entry's poison flop is two or three
gates short of the flop's hold time. Every other token input of the base
block needed a hold cell for the same reason.

15.2 Edit list
--------------

The edits are a committed list, ``eco/lc1/edits.txt``, one connection a line:
the cell, its pin, the net that the pin is expected on, the net to connect,
and the reason. A net is named by ``pin:CELL/PIN`` (the net on that pin
before any edit), ``port:NAME``, ``buffered:NAME`` (the net after a port's
input buffer) or ``new:NAME`` (a net that the ECO creates). ``tie`` and
``open`` expect a spare's tied input or open output. A line with
``clock:PORT`` on both sides changes nothing and requires the pin to be
clocked from that port through buffers and inverters alone. All references
are resolved before the first edit. The stage stops with an error when a
named spare is missing or already taken, when a cell or pin of the list is
not found, when a pin is not on the net that the list expects, or when a
spare flop is not on the clock that the list gives.

15.3 Stage
----------

``make meco`` copies the routed ``leine_rce_eco`` database, applies the
edits, checks that no cell, master, place or orientation changed, and routes
only the nets whose pins changed, with the windowed route of section 12.2.
It neither legalizes nor removes fill, which a metal-only change never needs.
Its result is a flow variant of its own, whose final report extracts it on
the revised rules and layer RC and whose GDS the flow writes, and its
hand-off views are written as those of the other two blocks. The sign-off
configuration ``signoff/leine_rce_meco.toml`` holds the frozen table: base
layers, clock tree, ports, pins, pin order and outline unchanged from
``leine_rce_eco``, with no exception. Its synthesised netlist is that of the
0x0101 RTL, so the equivalence check proves the change, and its bench,
coverage and mutants run on the 0x0101 RTL.
