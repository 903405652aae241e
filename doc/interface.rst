.. ============================================================================
.. interface.rst : LEINE-RCE ports, ring protocol and registers
.. ============================================================================

===================
LEINE-RCE Interface
===================

1. Design
=========

LEINE-RCE receives literal tokens on an AXI4-Stream port, codes the literals
of each chunk into one range-coded stream, and sends the coded bytes on a
second AXI4-Stream port. Both ports run on ``clk``. Stream enables, counter
clears, flush requests, status and byte counts are reached over the register
ring, which runs on ``ring_clk``, asynchronous to ``clk``. The coding format
and the internal design are given in LEINE-RCE Specification.

The block has ``LANES`` lanes (4, accepted 3 or 4) and ``STREAMS = 2 x LANES``
streams. Stream ``s`` belongs to lane ``s/2`` and slot ``s%2``. ``LANES`` is a
package constant (``rce_pkg::LANES``), not a parameter of the top module, so
it cannot be overridden from outside. Every figure below that depends on it is
given for ``LANES = 4``, with the value for 3 where it differs.


2. Ports
========

The top module ``leine_rce`` has the ports listed below. The names are fixed.

=====================  ===  =====  ==========  ===============================
Port                   Dir  Width  Clock       Function
=====================  ===  =====  ==========  ===============================
``clk``                in   1                  core clock, 1,111 ps (900 MHz)
``rst_n``              in   1      async       core reset, active low
``s_tok_tvalid``       in   1      clk         token valid
``s_tok_tready``       out  1      clk         token ready, from a register
                                               and the core reset
``s_tok_tdata``        in   64     clk         token (section 3)
``s_tok_tdest``        in   3      clk         stream number
``s_tok_tlast``        in   1      clk         the chunk ends after this token
``m_byt_tvalid``       out  1      clk         beat valid
``m_byt_tready``       in   1      clk         beat ready, into a register
``m_byt_tdata``        out  128    clk         up to 16 coded bytes of one
                                               stream, byte 0 first in [7:0]
``m_byt_tkeep``        out  16     clk         valid bytes (section 4)
``m_byt_tdest``        out  3      clk         stream number
``m_byt_tlast``        out  1      clk         last beat of the chunk
``ring_clk``           in   1                  ring clock, 8 ns, asynchronous
                                               to ``clk``
``ring_rst_n``         in   1      async       ring reset, active low
``ring_in_valid``      in   1      ring_clk    ring input valid
``ring_in_data``       in   8      ring_clk    ring input byte
``ring_out_valid``     out  1      ring_clk    ring output valid
``ring_out_data``      out  8      ring_clk    ring output byte
``scan_en``            in   1                  scan enable, 0 in functional mode
``scan_in``            in   16                 scan chain inputs
``scan_out``           out  16                 scan chain outputs
=====================  ===  =====  ==========  ===============================

Every output comes from a register, and no combinational path runs from an
input port to an output port. ``s_tok_tready`` and ``m_byt_tvalid`` are also
gated by the synchronized core reset (section 8). Every input is registered before it feeds any
logic of consequence. The scan chains are stitched in the layout, so in the
RTL ``scan_in`` is unused and ``scan_out`` is tied low.


3. Tokens
=========

3.1 Token format
----------------

One token is carried per beat of ``s_tok_*``. Its fields in ``s_tok_tdata``
are given below.

=======  ===============  ===================================================
Bits     Field            Use
=======  ===============  ===================================================
[7:0]    literal          the byte to code
[15:8]   match byte       the byte at the match distance, for matched literals
[16]     matched          1: code the literal with the matched trees
[19:17]  context          top three bits of the previous uncompressed byte
[20]     no-literal       1: the token codes nothing
[62:21]  reserved         ignored
[63]     poison           version 0x0101: 1, the parser could not parse the
                          token (section 3.5). Version 0x0100: reserved and
                          ignored
=======  ===============  ===================================================

``s_tok_tdest`` selects the stream, and ``s_tok_tlast`` ends the chunk after
the token. A no-literal token with ``s_tok_tlast`` ends the chunk without a
literal, so a chunk can end on a match. A no-literal token without
``s_tok_tlast`` codes nothing and only opens the chunk if it is not open yet.
A chunk that consists of one no-literal token with ``s_tok_tlast`` is an empty
chunk and codes as five zero bytes.

3.2 Intake and credits
----------------------

The intake accepts at most one token per cycle into a skid buffer and
dispatches tokens in order. Each stream has a 24-entry token FIFO, and a token
is dispatched only against a free entry of its stream's FIFO (a credit). A
token whose stream has no credit waits in the skid buffer, and
``s_tok_tready`` falls when the skid buffer is full. One full stream therefore
blocks every other stream, because the intake is in order.

3.3 Open chunks, enables and drops
----------------------------------

The intake keeps an open-chunk bit per stream. Any token without
``s_tok_tlast`` sets it, and any token with ``s_tok_tlast`` clears it, dropped
tokens included.

The enable of a chunk is taken from the ENABLE register when the chunk's first
token is dispatched. ENABLE therefore acts on a stream only while its
open-chunk bit is clear, and a chunk is either coded whole or dropped whole.
Enabling a stream in the middle of a chunk drops the rest of that chunk as
well, and the next chunk is coded.

A token is dropped when its ``s_tok_tdest`` names a stream that ``LANES``
leaves out (6 and 7 when ``LANES = 3``) or when its chunk is disabled. A
dropped token sets the ERROR bit of its ``s_tok_tdest`` value. Dropping never
waits for a credit.

3.4 Flush
---------

A FLUSH of a stream whose chunk is open and enabled ends that chunk after
every token of the stream that was accepted on ``s_tok_*`` before the command
reached the core. The result is exactly that of a no-literal token with
``s_tok_tlast`` appended to the chunk, and the open-chunk bit is cleared. A
FLUSH of a stream with no open chunk, or with an open chunk that is being
dropped, completes without output and leaves the open-chunk bit unchanged.


3.5 Poisoned tokens
-------------------

From hardware version 0x0101 (CONFIG [31:16]), the parser marks a token that
it could not parse by setting ``s_tok_tdata[63]``. A poisoned token codes
nothing, whatever its no-literal bit, and ends its stream's chunk exactly as a
no-literal token with ``s_tok_tlast`` does (sections 3.1 and 3.3). The
literals accepted before it stay coded, the chunk's coded stream ends there
with the five flush bytes, and the open-chunk bit is cleared. This holds with
and without ``s_tok_tlast`` on the poisoned token. A poisoned first token of a
chunk therefore gives an empty chunk, which codes as five zero bytes.

A poisoned token also sets the ERROR bit of its ``s_tok_tdest`` value, as a
dropped token does. A poisoned token to a disabled chunk is dropped like any
other token of that chunk and ends it, and a poisoned token to an absent
stream is dropped. Both set the same ERROR bit. A poisoned token to an
enabled chunk needs a credit, like any token that ends a chunk.

In version 0x0100, bit 63 is reserved like bits [62:21], and a token with bit
63 set behaves exactly as the same token with bit 63 clear.


4. Coded beats
==============

Each stream's coded bytes leave in order, in beats that carry that stream
only. The beat fields are used as given below.

==================  =========================================================
Signal              Content
==================  =========================================================
``m_byt_tdata``     coded bytes, the stream's earliest byte in [7:0]
``m_byt_tkeep``     all ones, except on the ``m_byt_tlast`` beat, where it
                    holds 1 to 16 ones contiguous from bit 0
``m_byt_tdest``     stream number
``m_byt_tlast``     1 on the beat that holds the chunk's last byte
==================  =========================================================

Every beat of a chunk except its last holds 16 bytes. An empty chunk is one
beat of five zero bytes with ``m_byt_tkeep`` 0x001F and ``m_byt_tlast`` set.
Beats of different streams interleave freely. The lanes are served round
robin, and a lane alternates between its two streams. The ``m_byt_*`` signals
hold while ``m_byt_tvalid`` is high and ``m_byt_tready`` is low, by the
AXI4-Stream rules.


5. Register ring
================

5.1 Packets
-----------

A packet is six bytes on consecutive cycles with ``ring_in_valid`` high, and
at least one idle cycle separates two packets. The bytes of a packet are
listed below.

====  ====================================================
Byte  Content
====  ====================================================
0     header
1     address byte
2     data [7:0]
3     data [15:8]
4     data [23:16]
5     data [31:24]
====  ====================================================

The header and the address byte hold the fields below.

=====  ==========  =========  ==============================================
Byte   Bits        Field      Use
=====  ==========  =========  ==============================================
0      [7:5]       hop        nodes still to pass before the target
0      [4]         write      1: write, 0: read
0      [3]         done       1: the request has been executed
0      [2:0]       reserved   forwarded unchanged
1      [7]         nack       1: the target refused the request
1      [6:0]       address    register address (section 6)
=====  ==========  =========  ==============================================

5.2 Node behaviour
------------------

Every node forwards every byte, ``ring_in_valid`` included, from a register
exactly one ``ring_clk`` cycle after it arrives. What a node does with a
packet depends on its header, as listed below.

======================  ====================================================
Header                  Action
======================  ====================================================
done = 1                forwarded unchanged (the packet is not for this
                        node)
done = 0, hop != 0      hop decremented, the rest of the packet unchanged
done = 0, hop = 0       executed by this node, header forwarded with done = 1
======================  ====================================================

The executing node decides done when the header arrives, and nack when the
address byte arrives. Nack is sent in bit 7 of the address byte and holds for
the rest of the packet. It is 1 for an unmapped address, for a write to a
read-only register, and for a core-side register while the shadow valid flag
is clear (section 7.4). With nack set, the data bytes are forwarded unchanged
and nothing changes.

A read copies the whole 32-bit value into the packet's data register when the
address byte arrives, so the four data bytes always come from one value. They
replace the packet's data bytes. A write takes the four data bytes and
executes after the last one (byte 5), and its data bytes are forwarded
unchanged. A write acknowledged without nack whose core-side effect is
overtaken by a core reset is undone by that reset, like any earlier write, and
ERROR bit 16 shows the reset.


6. Registers
============

6.1 Register map
----------------

The registers are listed below with their values after reset for
``LANES = 4``. Every other address is unmapped and answers with nack.

=========  ===============  ===========  =====  ===========================
Address    Name             Access       Side   Reset value
=========  ===============  ===========  =====  ===========================
0x00       ENABLE           RW           core   0x000000FF (0x3F for 3)
0x01       CLEAR            W1S, R busy  core   0x00000000
0x02       FLUSH            W1S, R busy  core   0x00000000
0x03       STATUS           RO           core   0xFF00FF00, then 0xFF000000
0x04       ERROR            RO, W1C      core   0x00010000
0x05       CONFIG           RO           ring   0x01000804 (0x01000603)
0x06       STALLS           RO           core   0x00000000
0x10-0x17  BYTES_LAST       RO           core   0x00000000
0x18-0x1F  BYTES_TOTAL      RO           core   0x00000000
=========  ===============  ===========  =====  ===========================

Core-side registers are read from shadows on the ring side (section 7). CONFIG
is a constant of the ring side and never answers with nack. The CONFIG value
in the table is that of version 0x0100. Version 0x0101 reads 0x01010804
(0x01010603 for ``LANES = 3``).

6.2 Register fields
-------------------

The fields of each register are given below. Bit ``s`` of an 8-bit field
belongs to stream ``s``. The bits of absent streams read 0 and ignore writes,
except the dropped-token bits of ERROR, which flag tokens sent to an absent
stream.

=============  =========  ===================================================
Register       Bits       Field
=============  =========  ===================================================
ENABLE         [7:0]      stream enables. Reset value: every present stream.
CLEAR          [7:0]      write 1: clear the stream's counters before its
                          next chunk. Read: a requested clear is pending or
                          running.
FLUSH          [7:0]      write 1: end the stream's open chunk. Read: busy
                          until the flushed chunk's last beat has been sent
                          and BYTES_LAST holds its count. With nothing to
                          flush, busy falls without output.
STATUS         [7:0]      chunk open (open-chunk bit)
STATUS         [15:8]     counters clearing, for any cause
STATUS         [23:16]    flush busy, the same bits as FLUSH
STATUS         [31:24]    chunk enabled: the enable taken for the open
                          chunk, or the one that the next chunk will take
ERROR          [7:0]      token dropped (disabled chunk or absent stream),
                          or poisoned (version 0x0101, section 3.5)
ERROR          [15:8]     pending-count overflow
ERROR          [16]       core reset seen, set by every core reset
CONFIG         [7:0]      ``LANES``
CONFIG         [15:8]     ``STREAMS``
CONFIG         [31:16]    hardware version, 0x0100 or 0x0101
STALLS         [31:0]     issue slots lost by streams inside a chunk, summed
                          over all streams, modulo 2^32 since core reset
BYTES_LAST     [31:0]     coded bytes of the last completed chunk of stream
                          (address - 0x10), updated when its
                          ``m_byt_tlast`` beat is sent
BYTES_TOTAL    [31:0]     coded bytes of stream (address - 0x18) sent since
                          core reset, modulo 2^32
=============  =========  ===================================================

Bits that the table does not list read 0 and ignore writes.

An ERROR bit written with 1 is cleared. An event in the same cycle as the
clear of its bit sets the bit. A stream is inside a chunk, for STALLS, from
its chunk's first coded bit until the token that ends the chunk (a literal or
no-literal token with ``s_tok_tlast``, a poisoned token in version 0x0101, or
the token that a FLUSH inserts) reaches the stream. A literal is known to be the last only when that token
arrives, so a wait between the last literal and a later closing token or
FLUSH counts as lost slots. The flush shifts, the clear and the wait for a
chunk's first token do not.

After a core reset, STATUS shows every present stream's counters clearing for
256 ``clk`` cycles, and its chunk-enabled field equals ENABLE. Its reset value
is therefore 0xFF00FF00 while that clear runs and 0xFF000000 after it
(0x3F003F00 and 0x3F000000 for ``LANES = 3``).


7. Shadows and commands
=======================

7.1 Status words
----------------

The core samples a status word that holds every core-side register value, the
count of the last command it applied, and a marker that is 1 in the first word
after a core reset. It sends the word to the ring side by a four-phase request
and acknowledge handshake, with the data held in a register. A new word is
sampled as soon as the previous handshake completes, so the shadows are
refreshed every few ring cycles and at least once every 64 ``ring_clk``
cycles. BYTES_LAST travels in the same word as the FLUSH busy bits.

7.2 Commands
------------

Writes of ENABLE, CLEAR, FLUSH and ERROR are commands. An executed write
updates the shadow at once. ENABLE takes the new value, the CLEAR and FLUSH
busy bits are set for the bits written with 1, and the ERROR bits written with
1 are cleared. A read right after a write therefore returns the written
state.

Commands cross to the core one at a time by a four-phase request and
acknowledge handshake with the data held. Writes that arrive while a command
is in flight are merged into the next command. For ENABLE the last value wins,
and the CLEAR, FLUSH and ERROR bits are ORed together. Each command carries a
count. The core applies the command, sets the CLEAR and FLUSH busy bits in the
cycle that it applies it, and returns the count of the last applied command in
every status word.

7.3 Command-count rule
----------------------

A status word updates the ENABLE, ERROR, CLEAR busy and FLUSH busy shadows
only if its count equals the count of the last command sent and no merged
command is waiting. Otherwise those four fields of the word are ignored, and
its other fields are taken as always. A busy bit therefore falls, and an
ENABLE or ERROR value returns, only through a word that the core sampled after
it applied the latest write. Until the first command after either reset, every
unmarked status word updates these four shadows too.

7.4 Shadow valid flag
---------------------

The shadows carry a valid flag. A ring reset clears it, and so does every core
reset. The core holds a reset notice, set by its reset, until the ring side
has taken the marked first status word, so even a core reset shorter than a
``ring_clk`` cycle is seen. The ring side sees a core reset within 3
``ring_clk`` cycles of ``rst_n`` falling. The flag is set again by the first
unmarked status word that follows, except that the first word taken after a
ring reset is dropped (section 8). After a core reset, core-side registers
answer again within 64 ``ring_clk`` cycles of ``rst_n`` rising. While the flag
is clear, a request for a core-side register returns nack with done set and
changes nothing. CONFIG never depends on the flag.


8. Resets
=========

Each reset is synchronized in its own domain, and either can be applied
alone. ``rst_n`` must be held low for at least 4 ``clk`` cycles, and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles. What the ports show during
and after each reset is listed below.

==================  ==========================================  ==========================================
Ports               Core reset alone (``rst_n``)                Ring reset alone (``ring_rst_n``)
==================  ==========================================  ==========================================
``s_tok_*``         ``s_tok_tready`` is 0 from the third        not affected
                    ``clk`` edge that samples ``rst_n`` low
                    and rises at the third edge that samples
                    it high
``m_byt_*``         ``m_byt_tvalid`` is 0 from the third        not affected
                    ``clk`` edge that samples ``rst_n`` low,
                    and beats not yet sent are dropped
``ring_out_*``      packets forwarded as usual, core-side       ``ring_out_valid`` is 0, and
                    requests answered with nack                 ``ring_in_*`` is ignored
==================  ==========================================  ==========================================

A core reset aborts every open chunk, empties the token FIFOs, resets every
core register (ENABLE to every present stream, the byte counts to 0, ERROR to
0x00010000) and starts a clear of every stream's counters, which takes 256
``clk`` cycles before each stream's first literal. Tokens taken at the first
two edges that sample ``rst_n`` low are dropped with their chunks. A token
offered in the first cycle after ``rst_n`` rises waits for ``s_tok_tready``
and is then coded normally after the clear.

A ring reset empties the ring node and its shadows and clears the shadow valid
flag. After it, the node ignores ring input until it has seen one idle cycle
(``ring_in_valid`` 0), so that it never takes the middle of a packet for a
header. The synchronizer holds the node in reset up to the second ``ring_clk``
edge that samples ``ring_rst_n`` high, so the idle cycle counts from the third
edge on. A packet whose header arrives earlier is neither answered nor
forwarded. CONFIG reads work from then on. The first status word taken after
the reset is dropped, because the core may have sampled it before it applied
a command that was in flight. Core-side registers answer nack until the next
status word arrives, within 64 ``ring_clk`` cycles of the third edge that
samples ``ring_rst_n`` high.

A command handshake in flight at either reset returns to idle. A command that
the core had already applied stays applied, and the first status word that
the ring side adopts after the reset shows the state.


9. Ordering
===========

The table below gives the outcome wherever requests meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - CLEAR and a chunk end of the same stream
     - The chunk-end clear satisfies a CLEAR that arrives while the chunk is
       open or while that clear runs. The counters are at 1024 at the next
       chunk either way, and CLEAR busy falls when that clear ends.
   * - CLEAR between chunks
     - A clear starts at once, also while an open chunk is being dropped, and
       the first bit of the next chunk waits for it.
   * - CLEAR and FLUSH of one stream together
     - The order is free. Every chunk starts from cleared counters, so the
       coded bytes do not depend on it. Each busy bit falls on its own
       condition.
   * - FLUSH of a stream with no open chunk
     - No output, BYTES_LAST unchanged, the open-chunk bit unchanged. FLUSH
       busy falls with the next status word that the command-count rule
       accepts.
   * - FLUSH of a stream whose open chunk is being dropped
     - No output, and the open-chunk bit stays set, so the following tokens
       are dropped up to the next token with ``s_tok_tlast``.
   * - FLUSH and a token with ``s_tok_tlast`` of the same stream, accepted
       before the command reached the core
     - The chunk is already closed, so the FLUSH does nothing.
   * - FLUSH and a poisoned token of the same stream (version 0x0101),
       accepted before the command reached the core
     - The poisoned token ends the chunk, so the FLUSH completes without
       output, as behind a token with ``s_tok_tlast``.
   * - FLUSH and tokens of the same stream accepted after the command reached
       the core
     - The flushed chunk ends before them, and they open the next chunk. The
       host cannot see when the command reaches the core, so a stream's
       tokens must stop before its FLUSH is written if the chunk boundary
       matters.
   * - Two writes to ENABLE in flight
     - The last value wins. Reads return the last written value at once.
   * - Writes to CLEAR, FLUSH or ERROR while a command is in flight
     - Their bits are ORed into the next command. Reads show the combined
       state at once.
   * - ENABLE and ERROR values in a status word sampled before the latest
       write
     - Ignored by the command-count rule. A read-modify-write of ENABLE
       therefore always starts from the last written value.
   * - ENABLE write and the first token of a chunk
     - The order is free. The chunk takes the enable in force when its first
       token is dispatched and is coded whole or dropped whole.
   * - FLUSH and a disable of the same stream in one command or back to back
     - The enabled open chunk is flushed and coded, and the disable acts
       from the next chunk.
   * - A token in the first cycle after a reset
     - After a core reset it waits for ``s_tok_tready``. A ring reset does
       not affect tokens.
   * - A ring read in the first cycle after a core reset ends
     - Nack (valid flag clear) until the first unmarked status word arrives.
       CONFIG answers.
   * - A ring packet in the first cycle after a ring reset ends
     - Dropped without an answer, because the node is still in reset or has
       not yet seen an idle cycle (section 8). The host must repeat it. A
       packet after the idle cycle gets CONFIG at once, and nack for
       core-side registers until the first status word that the ring side
       adopts (section 8).
   * - A request to the node while its core is in reset
     - Done set, nack set, nothing changes, and the packet goes on. CONFIG
       answers.
   * - A request whose address byte arrives less than 3 ``ring_clk`` cycles
       after ``rst_n`` falls
     - It may still be executed on the old shadows. A write so acknowledged
       is undone by the core reset, and ERROR bit 16 shows the reset.
   * - A command in flight at a ring reset
     - Applied or lost, depending on whether the core had applied it. The
       first status word that the ring side adopts after the reset shows the
       state, and every later read agrees with it.
   * - An error event in the same cycle as its W1C clear
     - The bit stays set.
   * - A read of a counting register
     - The four data bytes come from one value, taken when the address byte
       arrives.
   * - STATUS read right after a write
     - The chunk-open, clearing and chunk-enabled fields follow the status
       words as sampled, so they show the write's effect only after the core
       has applied it. The flush busy field is the FLUSH shadow and shows a
       FLUSH write at once.


10. Integration
===============

10.1 Ring and resets
--------------------

The host of the ring sends nack as 0 and the reserved header bits as 0. The
first node downstream of the host executes a request sent with hop 0, the
second node one sent with hop 1, and so on. A request that comes back with
done set and nack set was refused and changed nothing, and can be repeated. A
request that comes back with done clear found no node.

``clk`` and ``ring_clk`` have no phase relation, and no constraint is needed
between them outside the block. ``ring_clk`` may stop between packets. It may
also start after ``clk``, if a ring reset follows its start. Coding does not
depend on it, and bounds in ``ring_clk`` cycles count its edges. ``clk`` may
run slower than 1,111 ps. The bounds in ``ring_clk`` cycles of sections 7 to 9
hold at 1,111 ps. Both resets may be asserted at any time, alone or together,
and must meet the pulse lengths of section 8. After ``ring_rst_n`` rises, the
host should keep ``ring_in_valid`` low for at least three ``ring_clk`` cycles,
because earlier packets are dropped. A node in ring reset also cuts every
packet that passes it, and such packets must be repeated.

A core reset ends the beats of every open chunk without an ``m_byt_tlast``
beat. The receiver of ``m_byt_*`` must drop a stream's partial chunk when it
learns of the reset, which ERROR bit 16 reports. The sender of ``s_tok_*``
must resend every chunk that was not complete at the reset.

In functional mode ``scan_en`` must be held at 0. ``scan_in`` may take any
value.

10.2 Hand-off views
-------------------

The hand-off views of each delivered block are written from its routed
database into a folder of its own, as listed below.

==================  =====================================  ===========================
Block               Folder                                 Target
==================  =====================================  ===========================
frozen              ``build/handoff/leine_rce``            ``make handoff-frozen``
PDK revision ECO    ``build/handoff/leine_rce_eco``        ``make handoff-eco``
LC-1 (0x0101)       ``build/handoff/leine_rce_meco``       ``make handoff-meco``
==================  =====================================  ===========================

``make handoff`` writes the first two. Each folder holds the files listed
below, and the SPEF of the ECO and LC-1 blocks is extracted on the revised
rules.

==========================  ==========  =========================================
File                        Corner      Content
==========================  ==========  =========================================
``leine_rce.gds``           all         layout
``leine_rce.lef``           all         abstract (section 10.3)
``leine_rce_slow.lib``      SS          timing model (section 10.7)
``leine_rce_fast.lib``      FF          timing model (section 10.7)
``leine_rce.v``             all         netlist without taps, fill and decaps
``leine_rce.spef``          SS and FF   routed parasitics
``leine_rce_func.sdc``      SS and FF   constraints of the functional mode
``leine_rce_shift.sdc``     SS and FF   constraints of the scan shift mode
``leine_rce.odb``           all         routed database
==========================  ==========  =========================================

The PDK has one extraction rule set, so one SPEF serves both corners. The two
SDC files are written by OpenROAD from the constraints as read on the routed
database. They hold every port delay as a number with its reference pin and
source no other file. The hand-off fails if either file contains a
``source`` command or a path of the build machine. The reference pins are
register clock pins inside the block, so these files apply to the netlist
with its SPEF, not to the timing models.

10.3 Abstract and reserved M7 tracks
------------------------------------

The chip routes its own nets over the block on every third vertical M7
track, counted from the block's first M7 track. The reserved tracks are given
below in the block's coordinates.

===========================  ============================
Figure                       Value
===========================  ============================
M7 track pitch               0.064 um
Reserved track pitch         0.192 um
First reserved track         x = 0.016 um
Last reserved track          x = 328.144 um
Reserved tracks              1,710 of 5,130
Length                       205.2 um, the block's height
Wire width                   0.032 um
===========================  ============================

The abstract blocks M1 to M6, M8 and M9 over the whole block, because the
chip routes over the block on the reserved M7 tracks only. On M7 the
abstract holds the block's own shapes alone, which are its signal wires, the
single-track supply straps and their via landings. All of them lie on the two
tracks between reserved ones, and no obstruction or pin lies on a reserved
track. A chip wire on a reserved track must have the default M7 width,
because the block's shapes on the neighbouring tracks keep exactly the
minimum spacing of 0.032 um from it.

The block must be placed in R0 or MX, with its origin on the chip's M7 grid.
A mirror about the y axis moves every M7 track of the block by half a pitch,
since the block is a whole number of pitches wide and its first track is
a quarter pitch from the edge.

``make abstract-check`` reads the abstract and the routed database. It
fails unless every reserved track is free of obstructions and pins over the
block's height, every M7 shape of the block lies under an M7 obstruction, and
M1 to M6 and M8 are blocked whole.

10.4 Supply pins
----------------

The supply pins are listed below. Each is a set of vertical M9 straps
across the block, 1.6 um wide at a 20 um pitch.

=======  ======  =====  ======  =====================  ==================
Pin      Use     Layer  Straps  First strap, x (um)    Extent, y (um)
=======  ======  =====  ======  =====================  ==================
``VDD``  power   M9     16      10.856 to 12.456       2.151 to 203.049
``VSS``  ground  M9     16      7.656 to 9.256         2.151 to 203.049
=======  ======  =====  ======  =====================  ==================

The M8 straps under them belong to the grid of the block and are not pins.

10.5 Clock insertion delay
--------------------------

The timing models contain the clock trees of the block, so the chip
balances its clock tree against the insertion delay of each clock, from the
clock pin to the register clock pins. The figures below are in ps, the
mean over the registers of each clock with the earliest and latest arrival,
with the macros left out. They were measured in run R29, the release run of
release 1.3, by ``make routed-timing`` on the repaired frozen block, and by
``make eco-routed-timing`` and ``make meco-routed-timing`` on the ECO and
LC-1 blocks with the revised extraction rules. Each model also gives the
earliest and latest insertion delay of each clock in the clock tree path
arcs of its clock pin.

Frozen block:

============  ==========  ==============  ==========  ==============
Clock         SS mean     SS range        FF mean     FF range
============  ==========  ==============  ==========  ==============
``clk``       416.3       388.7 to 462.6  247.1       221.0 to 279.0
``ring_clk``  173.1       158.9 to 186.4  100.7       87.3 to 114.5
============  ==========  ==============  ==========  ==============

ECO block on the revised PDK:

============  ==========  ==============  ==========  ==============
Clock         SS mean     SS range        FF mean     FF range
============  ==========  ==============  ==========  ==============
``clk``       423.5       395.4 to 471.3  251.1       224.0 to 284.0
``ring_clk``  176.8       162.0 to 190.6  102.7       88.9 to 117.2
============  ==========  ==============  ==========  ==============

LC-1 block (version 0x0101) on the revised PDK:

============  ==========  ==============  ==========  ==============
Clock         SS mean     SS range        FF mean     FF range
============  ==========  ==============  ==========  ==============
``clk``       423.5       395.4 to 471.3  251.1       224.0 to 284.1
``ring_clk``  176.9       162.1 to 190.7  102.8       88.9 to 117.3
============  ==========  ==============  ==========  ==============

10.6 Port budgets
-----------------

Each port delay is counted from the mean clock arrival at the block's
registers, not from the clock pin, so the chip adds the insertion delay of
section 10.5 to the time that it leaves for the block. The outside delay that
the chip may take on each port is given below. The minimum delay is 0 on
every port in both modes.

=================================  ============  ========  ========
Ports                              Clock         func      shift
=================================  ============  ========  ========
``s_tok_*`` inputs                 ``clk``       500 ps    3 ns
``s_tok_tready``                   ``clk``       500 ps    3 ns
``m_byt_tready``                   ``clk``       445 ps    3 ns
``m_byt_*`` outputs                ``clk``       445 ps    3 ns
``ring_in_*``                      ``ring_clk``  4 ns      3 ns
``ring_out_*``                     ``ring_clk``  4 ns      3 ns
``scan_in[14:0]``                  ``clk``       500 ps    3 ns
``scan_out[14:0]``                 ``clk``       445 ps    3 ns
``scan_in[15]``, ``scan_out[15]``  ``ring_clk``  4 ns      3 ns
=================================  ============  ========  ========

In the functional mode ``clk`` has a period of 1,111 ps and ``ring_clk`` of
8 ns. In the shift mode both have 10 ns. The budgets hold for an input driven
by a BUFx4_ASAP7_75t_R and for 4 fF of load on every port, and a weaker driver
or a larger load must come out of the outside delay. ``rst_n`` and
``ring_rst_n`` are bounded inside the block by one period of their clock up
to their synchronizers and need no budget. ``scan_en`` is a constant in each
mode.

10.7 Timing models
------------------

Each timing model is written in an OpenROAD session of its own, with one
corner loaded, from the routed netlist with its SPEF and the functional
constraints. A model holds boundary arcs only, which are the clock to output
arcs, the setup and hold checks of the inputs against their clocks, and the
pin capacitances. Paths between registers are closed inside the block and do
not appear.

The driving cells of the constraints are left out while a model is written,
so that no arc counts the delay of a port driver, and the port loads are
cleared, so that the output arcs take the chip's own load from their tables.
The models carry no derates, and the chip applies its own. The scan shift
mode has no model and is timed on the netlist with ``leine_rce_shift.sdc``.
The hand-off compares the worst clock-to-output arc of each clock in each
model with the timer on the routed block and fails on a difference of more
than 1 ps.
