#!/usr/bin/env python3
# ============================================================================
# rce_model.py : bit-exact model of the literal range encoder
# ============================================================================

import argparse
import sys
from dataclasses import dataclass

# ============================================================================
# Format constants
# ============================================================================

STREAMS          = 8
CONTEXTS         = 8
CONTEXT_SIZE     = 0x300
COUNTERS         = CONTEXTS * CONTEXT_SIZE
PROBABILITY_BITS = 11
PROBABILITY_ONE  = 1 << PROBABILITY_BITS
PROBABILITY_INIT = PROBABILITY_ONE >> 1
MOVE_BITS        = 5
RANGE_INIT       = 0xFFFFFFFF
RANGE_TOP        = 1 << 24
CARRY_LIMIT      = 1 << 32
FLUSH_SHIFTS     = 5
PENDING_BITS     = 24

VERSION_BASE     = 0x0100
VERSION_POISON   = 0x0101
POISON_WORD_BIT  = 25

MACROS           = ("P", "M0", "M1")
WORDS_PER_MACRO  = 256
SLOTS_PER_WORD   = 8
SLOT_BITS        = 16

# ============================================================================
# Tokens
# ============================================================================


@dataclass(frozen=True)
class Token:
    stream: int
    literal: int = 0
    match: int = 0
    matched: bool = False
    context: int = 0
    no_literal: bool = False
    last: bool = False
    poison: bool = False

    def __post_init__(self):
        if not 0 <= self.stream < STREAMS:
            raise ValueError(f"stream {self.stream} out of range")
        if not 0 <= self.literal <= 0xFF or not 0 <= self.match <= 0xFF:
            raise ValueError("literal and match byte are 8 bits")
        if not 0 <= self.context < CONTEXTS:
            raise ValueError(f"context {self.context} out of range")

    @property
    def tdata(self):
        return (self.literal
                | self.match << 8
                | int(self.matched) << 16
                | self.context << 17
                | int(self.no_literal) << 20)

    def to_word(self):
        return (self.tdata
                | int(self.last) << 21
                | self.stream << 22
                | int(self.poison) << POISON_WORD_BIT)

    @classmethod
    def from_word(cls, word):
        if word >> (POISON_WORD_BIT + 1):
            raise ValueError(f"token word {word:08X} has bits above {POISON_WORD_BIT} set")
        return cls(stream=(word >> 22) & 7,
                   literal=word & 0xFF,
                   match=(word >> 8) & 0xFF,
                   matched=bool(word >> 16 & 1),
                   context=(word >> 17) & 7,
                   no_literal=bool(word >> 20 & 1),
                   last=bool(word >> 21 & 1),
                   poison=bool(word >> POISON_WORD_BIT & 1))


# ============================================================================
# Counter indices and memory layout
# ============================================================================


def literal_bits(literal, matched=False, match=0):
    """(counter index within the context, bit) for the eight bits, MSB first."""
    steps = []
    following = matched
    for k in range(8):
        bit = (literal >> (7 - k)) & 1
        node = (1 << k) | (literal >> (8 - k))
        if following:
            match_bit = (match >> (7 - k)) & 1
            steps.append((0x100 + (match_bit << 8) + node, bit))
            following = match_bit == bit
        else:
            steps.append((node, bit))
    return steps


def counter_location(context, index):
    """Macro name, word address and 16-bit slot of one counter."""
    macro = index >> 8
    node = index & 0xFF
    return MACROS[macro], context * 32 + (node >> 3), node & 7


# ============================================================================
# Stream encoder
# ============================================================================


class StreamEncoder:
    def __init__(self, pending_bits=PENDING_BITS):
        self.pending_limit = (1 << pending_bits) - 1
        self.overflow = False
        self.trace = None

        # Resolved runs as (0xFF count, carried)
        self.runs = []
        self.clear()

    def clear(self):
        self.counters = [PROBABILITY_INIT] * COUNTERS
        self.range = RANGE_INIT
        self.low = 0
        self.cache = 0
        self.pending = 1
        self.output = bytearray()

    def clone(self):
        other = StreamEncoder.__new__(StreamEncoder)
        other.pending_limit = self.pending_limit
        other.overflow = self.overflow
        other.runs = list(self.runs)
        other.trace = None
        other.counters = self.counters[:]
        other.range = self.range
        other.low = self.low
        other.cache = self.cache
        other.pending = self.pending
        other.output = bytearray(self.output)
        return other

    def shift_low(self):
        if self.low < 0xFF000000 or self.low >= CARRY_LIMIT:
            carry = self.low >> 32
            assert self.cache + carry <= 0xFF
            self.output.append(self.cache + carry)
            self.output.extend(bytes([(0xFF + carry) & 0xFF]) * (self.pending - 1))
            self.runs.append((self.pending - 1, bool(carry)))
            self.cache = (self.low >> 24) & 0xFF
            self.pending = 0
        self.pending += 1
        if self.pending > self.pending_limit:
            self.overflow = True
        self.low = (self.low & 0x00FFFFFF) << 8

    def encode_bit(self, offset, bit):
        probability = self.counters[offset]
        bound = (self.range >> PROBABILITY_BITS) * probability
        if self.trace is not None:
            self.trace.append((offset, bit, probability, self.range, self.low))

        if bit:
            self.low += bound
            self.range -= bound
            self.counters[offset] = probability - (probability >> MOVE_BITS)
        else:
            self.range = bound
            self.counters[offset] = probability + ((PROBABILITY_ONE - probability) >> MOVE_BITS)

        if self.range < RANGE_TOP:
            self.range <<= 8
            self.shift_low()

    def encode_literal(self, literal, context=0, matched=False, match=0):
        base = context * CONTEXT_SIZE
        for index, bit in literal_bits(literal, matched, match):
            self.encode_bit(base + index, bit)

    def finish(self):
        """Flush low, return the chunk's bytes and restart the stream."""
        for _ in range(FLUSH_SHIFTS):
            self.shift_low()
        chunk = bytes(self.output)
        self.clear()
        return chunk


# ============================================================================
# Block model
# ============================================================================


class BlockModel:
    """Streams behind the token intake, with enables, drops and FLUSH requests.

    error holds the token bits of the ERROR register (bit s: a token to
    stream s was dropped or poisoned).
    """

    def __init__(self, streams=STREAMS, pending_bits=PENDING_BITS, version=VERSION_BASE, present=None):
        if version not in (VERSION_BASE, VERSION_POISON):
            raise ValueError(f"unknown hardware version {version:04X}")
        self.version = version
        self.present = streams if present is None else present
        self.encoders = [StreamEncoder(pending_bits) for _ in range(streams)]
        self.open = [False] * streams
        self.dropping = [False] * streams
        self.enable = [True] * streams
        self.error = 0

    def poisoned(self, token):
        return token.poison and self.version >= VERSION_POISON

    def offer(self, token):
        stream = token.stream
        poisoned = self.poisoned(token)
        ends = token.last or poisoned

        # The enable is taken by the first token of a chunk
        if not self.open[stream]:
            self.dropping[stream] = stream >= self.present or not self.enable[stream]
        self.open[stream] = not ends

        # A poisoned token sets the same ERROR bit as a drop and codes nothing
        if self.dropping[stream] or poisoned:
            self.error |= 1 << stream
        if self.dropping[stream]:
            return None
        encoder = self.encoders[stream]
        if not token.no_literal and not poisoned:
            encoder.encode_literal(token.literal, token.context, token.matched, token.match)
        if ends:
            return encoder.finish()
        return None

    def flush(self, stream):
        # A FLUSH with no open chunk, or of a chunk being dropped, codes nothing.
        if not self.open[stream] or self.dropping[stream]:
            return None
        self.open[stream] = False
        return self.encoders[stream].finish()


def encode_tokens(tokens, flushes=(), block=None, version=VERSION_BASE):
    """Code tokens in offer order into per-stream lists of chunk bytes.

    flushes holds (token position, stream mask) pairs. A FLUSH at position
    i is applied after the first i tokens have been accepted.
    """
    if block is None:
        block = BlockModel(version=version)
    streams = len(block.encoders)
    chunks = {stream: [] for stream in range(streams)}
    pending_flushes = sorted(flushes)

    def apply_flushes(position):
        while pending_flushes and pending_flushes[0][0] == position:
            _, mask = pending_flushes.pop(0)
            for stream in range(streams):
                if mask >> stream & 1:
                    chunk = block.flush(stream)
                    if chunk is not None:
                        chunks[stream].append(chunk)

    for position, token in enumerate(tokens):
        apply_flushes(position)
        chunk = block.offer(token)
        if chunk is not None:
            chunks[token.stream].append(chunk)
    apply_flushes(len(tokens))

    if pending_flushes:
        raise ValueError(f"FLUSH positions past the token list: {pending_flushes}")
    return chunks


def encode_chunk(literals, context=0, matched=False, match=0):
    encoder = StreamEncoder()
    for literal in literals:
        encoder.encode_literal(literal, context, matched, match)
    return encoder.finish()


# ============================================================================
# Command line
# ============================================================================


def print_trace(trace):
    print(f"{'bit':>5} {'index':>6} {'macro':>5} {'word':>4} {'slot':>4} "
          f"{'value':>5} {'range':>8} {'low':>9} {'b':>2}")
    for number, (offset, bit, probability, range_value, low) in enumerate(trace):
        context, index = divmod(offset, CONTEXT_SIZE)
        macro, word, slot = counter_location(context, index)
        print(f"{number:>5} {index:>#6x} {macro:>5} {word:>4} {slot:>4} "
              f"{probability:>5} {range_value:08X} {low:09X} {bit:>2}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Code literals into one chunk.")
    parser.add_argument("literals", nargs="*", help="literal bytes in hex")
    parser.add_argument("--text", help="literals as ASCII text instead")
    parser.add_argument("--context", default="0",
                        help="context of every literal, or auto for the previous byte >> 5")
    parser.add_argument("--match", help="match byte in hex, codes matched literals")
    parser.add_argument("--trace", action="store_true",
                        help="print every bit with its counter location")
    options = parser.parse_args(argv)

    if options.text is not None:
        literals = list(options.text.encode("latin-1"))
    else:
        literals = [int(value, 16) for value in options.literals]
    matched = options.match is not None
    match = int(options.match, 16) if matched else 0

    encoder = StreamEncoder()
    encoder.trace = []
    previous = 0
    for literal in literals:
        context = previous >> 5 if options.context == "auto" else int(options.context)
        encoder.encode_literal(literal, context, matched, match)
        previous = literal
    chunk = encoder.finish()

    if options.trace:
        print_trace(encoder.trace)
    print(" ".join(f"{value:02X}" for value in chunk))
    return 0


if __name__ == "__main__":
    sys.exit(main())
