#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench token and expected byte files
# ============================================================================

import argparse
import random
import sys
import textwrap
from dataclasses import dataclass, field, replace
from pathlib import Path

import lzma_decoder
from rce_model import (CARRY_LIMIT, STREAMS, VERSION_BASE, VERSION_POISON, BlockModel, StreamEncoder, Token,
                       encode_tokens)

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
SENTINEL    = 0xFFFFFFFF
SIZE_LIMIT  = 3 * 1024 * 1024

# ============================================================================
# Text source
# ============================================================================

VOCABULARY = """
the a an of to in on for with from by at as is are was be has have not and
or but if then when each every all some this that these those its their
data block stream chunk literal match byte word range coder counter context
lane macro buffer clock reset token flush carry cache pending shift window
table entry value state bit node tree probability model decoder encoder
storage disk sector page file record index header footer volume archive
read write fetch store load copy move clear check count update return start
stop open close send accept drop hold wait run keep fill drain pack split
fast slow small large long short full empty new old next last first same
other early late high low upper lower inner outer local remote stable busy
system server client host device driver queue request response
engineer team design review test bench trace report figure result margin
café naïve größe déjà vu straße façade µs °C ±5% → — €
""".split()

PHRASES = [
    "the quick brown fox jumps over the lazy dog",
    "as shown in the table below",
    "for every chunk of the stream",
    "see section 4.2 for the details",
    "error: counter overflow at word 0x1F",
    "the decoder reads five bytes before the first literal",
    "each lane codes one bit per cycle",
    "a naïve café owner paid 12 € per µs —",
]


class TextModel:
    """Word-level Markov chain over a small typed-in vocabulary."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.successors = {}
        for word in VOCABULARY:
            count = self.random.randint(3, 9)
            choices = self.random.sample(VOCABULARY, count)
            weights = [1.0 / (rank + 1) for rank in range(count)]
            self.successors[word] = (choices, weights)

    def sentence(self):
        rng = self.random
        words = [rng.choice(VOCABULARY)]
        length = rng.randint(4, 16)
        while len(words) < length:
            if rng.random() < 0.10:
                words.extend(rng.choice(PHRASES).split())
            elif rng.random() < 0.04:
                words.append(str(rng.randrange(2, 5000)))
            else:
                choices, weights = self.successors.get(words[-1], (VOCABULARY, None))
                words.append(rng.choices(choices, weights)[0])
            if rng.random() < 0.07:
                words[-1] += ","
        words[0] = words[0][:1].upper() + words[0][1:]
        return " ".join(words) + rng.choice(".....?!")

    def text(self, size):
        parts = []
        length = 0
        while length < size:
            paragraph = " ".join(self.sentence() for _ in range(self.random.randint(2, 6)))
            parts.append(paragraph + "\n")
            length += len(parts[-1].encode("utf-8"))
        return "".join(parts).encode("utf-8")


# ============================================================================
# Greedy LZ77 parse
# ============================================================================


@dataclass(frozen=True)
class Literal:
    literal: int
    context: int
    matched: bool
    match: int


@dataclass(frozen=True)
class Match:
    length: int
    distance: int


def lz_parse(data, window=4096, min_match=3, max_match=273, chain=24):
    heads = {}
    items = []
    position = 0
    distance = 0
    after_match = False

    def insert(at):
        if at + 3 <= len(data):
            heads.setdefault(data[at:at + 3], []).append(at)

    while position < len(data):
        best_length = 0
        best_distance = 0
        limit = min(max_match, len(data) - position)
        if limit >= min_match:
            for candidate in reversed(heads.get(data[position:position + 3], [])[-chain:]):
                if position - candidate > window:
                    break
                length = 0
                while length < limit and data[candidate + length] == data[position + length]:
                    length += 1
                if length > best_length:
                    best_length = length
                    best_distance = position - candidate

        if best_length >= min_match:
            items.append(Match(best_length, best_distance))
            for at in range(position, position + best_length):
                insert(at)
            position += best_length
            distance = best_distance
            after_match = True
            continue

        # Only the first literal after a match is coded matched, against the
        # byte at the last match distance (LZMA's rep0).
        previous = data[position - 1] if position else 0
        match_byte = data[position - distance] if after_match else 0
        items.append(Literal(data[position], previous >> 5, after_match, match_byte))
        insert(position)
        position += 1
        after_match = False

    return items


class LiteralSource:
    """Chunks of LZ-parsed text, taken in order."""

    def __init__(self, seed, literals):
        # Text grows with the same seed, so a longer text keeps the same start.
        size = 12 * literals
        while True:
            self.items = lz_parse(TextModel(seed).text(size))
            if sum(isinstance(item, Literal) for item in self.items) > literals + 200:
                break
            size += size // 2
        self.cursor = 0

    def chunk(self, stream, literal_count, match_end=True, last=True):
        """Tokens of the next chunk of literal_count literals.

        When the next item is a match the chunk ends on it with a no-literal
        token, unless match_end is False.
        """
        tokens = []
        while len(tokens) < literal_count:
            item = self._take()
            if isinstance(item, Literal):
                tokens.append(Token(stream, item.literal, item.match, item.matched, item.context))

        if not last:
            return tokens
        if not tokens or match_end and self._next_is_match():
            if self._next_is_match():
                self._take()
            tokens.append(Token(stream, no_literal=True, last=True))
        else:
            tokens[-1] = _with_last(tokens[-1])
        return tokens

    def _next_is_match(self):
        return isinstance(self._peek(), Match)

    def _peek(self):
        if self.cursor >= len(self.items):
            raise RuntimeError("text source ran out of items")
        return self.items[self.cursor]

    def _take(self):
        item = self._peek()
        self.cursor += 1
        return item


def _with_last(token):
    return replace(token, last=True)


# ============================================================================
# Offer order
# ============================================================================


def round_robin(per_stream):
    queues = [list(tokens) for tokens in per_stream]
    order = []
    while any(queues):
        for queue in queues:
            if queue:
                order.append(queue.pop(0))
    return order


def shuffled_merge(rng, per_stream):
    queues = [list(tokens) for tokens in per_stream if tokens]
    order = []
    while queues:
        weights = [len(queue) for queue in queues]
        queue = rng.choices(queues, weights)[0]
        order.append(queue.pop(0))
        if not queue:
            queues.remove(queue)
    return order


# ============================================================================
# Directed search for carries
# ============================================================================


def straddles(encoder):
    return encoder.low < CARRY_LIMIT < encoder.low + encoder.range


def pick_literal(encoder, rng, spec, accept):
    """First literal, in a seeded random order, whose coding satisfies accept."""
    context, matched, match = spec
    literals = list(range(256))
    rng.shuffle(literals)
    for literal in literals:
        trial = encoder.clone()
        trial.encode_literal(literal, context, matched, match)
        if accept(trial):
            return literal
    return None


def carry_run(encoder, rng, target, carried, matched, previous):
    """Literals that build a pending 0xFF run of at least target bytes.

    While the coding interval holds 2^32, every shift sees 0xFF at the top
    of low, so the run grows. Moving the interval wholly above 2^32 forces
    a carry into the run, wholly below resolves it without one.
    """
    chosen = []

    def step(accept, fallback=False):
        context = (chosen[-1][0] if chosen else previous) >> 5
        spec = (context, matched, rng.randrange(256) if matched else 0)
        literal = pick_literal(encoder, rng, spec, accept)
        if literal is None:
            if not fallback:
                raise RuntimeError("carry search found no literal")
            literal = rng.randrange(256)
        encoder.encode_literal(literal, *spec)
        chosen.append((literal,) + spec)

    def keeps_point(trial):
        return len(trial.runs) == len(encoder.runs) and straddles(trial)

    def decides(trial):
        resolved = trial.runs[len(encoder.runs):]
        if resolved:
            return resolved[0][0] >= target and resolved[0][1] == carried
        if carried:
            return trial.low >= CARRY_LIMIT
        return trial.low + trial.range <= CARRY_LIMIT

    # Enter, grow and decide the run
    for _ in range(64):
        if straddles(encoder):
            break
        step(straddles, fallback=True)
    else:
        raise RuntimeError("carry search never reached 2^32")

    while encoder.pending - 1 < target:
        step(keeps_point)

    step(decides)
    return chosen


def filler(encoder, rng, count, matched, previous):
    chosen = []
    for _ in range(count):
        literal = rng.choice(b"etaoin shrdlu\n")
        spec = (previous >> 5, matched and rng.random() < 0.3, rng.randrange(256))
        encoder.encode_literal(literal, *spec)
        chosen.append((literal,) + spec)
        previous = literal
    return chosen


def carry_chunk(stream, rng, runs, matched=False, tail=True):
    encoder = StreamEncoder()
    literals = filler(encoder, rng, rng.randint(2, 12), matched, 0)
    for target, carried in runs:
        literals += carry_run(encoder, rng, target, carried, matched, literals[-1][0])
        if tail:
            literals += filler(encoder, rng, rng.randint(3, 10), matched, literals[-1][0])
    tokens = [Token(stream, literal, match, is_matched, context)
              for literal, context, is_matched, match in literals]
    tokens[-1] = _with_last(tokens[-1])
    return tokens


# ============================================================================
# Cases
# ============================================================================


@dataclass
class Case:
    name: str
    purpose: str
    tokens: list
    flushes: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    version: int = VERSION_BASE


def workload_case():
    per_stream = []
    rng = random.Random(100)
    for stream in range(STREAMS):
        source = LiteralSource(100 + stream, 1100)
        per_stream.append(source.chunk(stream, rng.randint(1000, 1100)))
    return Case("workload",
                "sustained throughput window, one long chunk per stream, round robin",
                round_robin(per_stream))


def lz_mixed_case():
    rng = random.Random(200)
    per_stream = []
    for stream in range(STREAMS):
        source = LiteralSource(200 + stream, 2700)
        tokens = []
        for number in range(rng.randint(6, 9)):
            if (stream + number) % 7 == 3:
                tokens.append(Token(stream, no_literal=True, last=True))
                continue
            draw = rng.random()
            if draw < 0.25:
                count = rng.randint(1, 8)
            elif draw < 0.65:
                count = rng.randint(9, 100)
            else:
                count = rng.randint(101, 300)
            tokens += source.chunk(stream, count, rng.random() < 0.75)
        per_stream.append(tokens)
    return Case("lz_mixed",
                "varied chunk lengths, match ends, empty chunks, random stream order",
                shuffled_merge(rng, per_stream))


def hello(stream):
    previous = 0
    tokens = []
    for literal in b"hello":
        tokens.append(Token(stream, literal, context=previous >> 5))
        previous = literal
    tokens[-1] = _with_last(tokens[-1])
    return tokens


def back_to_back_case():
    per_stream = []
    for stream in (0, 1):
        tokens = hello(stream) + hello(stream)
        for literal in (0x01, 0x01, 0x41, 0x41):
            tokens.append(Token(stream, literal, last=True))
        tokens += [Token(stream, literal) for literal in b"hell"] + [Token(stream, ord("o"), last=True)]
        per_stream.append(tokens)
    return Case("back_to_back",
                "chunks directly after each other on both slots of lane 0",
                round_robin(per_stream),
                notes=["Literal 0x41 codes its last bit with node 0xA0, which is word 20 of P in "
                       "context 0, and literal 0x01 ends in word 16.",
                       "The first two chunks of each stream code 68 65 6C 6C 6F with the contexts "
                       "of the text (0, 3, 3, 3, 3), the last one with context 0 throughout."])


def repeat_case():
    rng = random.Random(400)
    per_stream = [[] for _ in range(STREAMS)]

    def chunk(stream, specs):
        tokens = [Token(stream, literal, match, matched, context)
                  for literal, context, matched, match in specs]
        tokens[-1] = _with_last(tokens[-1])
        per_stream[stream] += tokens

    chunk(0, [(0x61, 3, False, 0)] * 320)
    chunk(1, [(0x61 + (index & 1), 3, False, 0) for index in range(320)])
    chunk(2, [(0x61, 3, True, 0x61)] * 320)
    chunk(3, [(0x61, 3, True, 0xE1 if index & 1 else 0x60) for index in range(320)])
    chunk(4, [(0x5A, 2, bool(index & 1), 0x5A) for index in range(320)])
    chunk(5, [(0x00, 7, False, 0)] * 160 + [(0xFF, 7, False, 0)] * 160)
    chunk(6, [((0x41, 0xC3, 0xA9)[index % 3], 5, index % 4 == 0, 0xA9) for index in range(300)])
    for _ in range(6):
        chunk(7, [(0x20, 1, False, 0)] * rng.randint(30, 60))
    return Case("repeat",
                "same byte or two alternating bytes in one context, plain and matched",
                round_robin(per_stream),
                notes=["The long runs drive counters to their limits of 31 and 2017."])


def carry_case():
    rng = random.Random(500)
    plans = {
        0: [([(4, True), (4, False)], False), ([(6, True)], False)],
        1: [([(8, True)], False)],
        2: [([(6, False), (16, True)], False)],
        3: [([(40, True)], False)],
        4: [([(10, True), (5, False)], True)],
        5: [([(5, False), (5, True), (5, True)], False)],
        6: [([(24, False)], False), ([(8, False)], False)],
        7: [([(64, True)], False), ([(12, True)], False)],
    }
    per_stream = []
    for stream in range(STREAMS):
        tokens = []
        for number, (runs, matched) in enumerate(plans[stream]):
            tail = not (stream in (6, 7) and number == 1)
            tokens += carry_chunk(stream, rng, runs, matched, tail)
        per_stream.append(tokens)
    return Case("carry",
                "long pending 0xFF runs resolved with and without a carry",
                round_robin(per_stream),
                notes=["The second chunks of streams 6 and 7 end right after the run is decided, "
                       "so the flush shifts resolve it."])


def all_streams_end_case():
    rng = random.Random(600)
    per_stream = []
    for stream in range(STREAMS):
        source = LiteralSource(600 + stream, 1100)
        total = rng.randint(1000, 1100)
        if stream == 0:
            first = total // 3
            tokens = source.chunk(stream, first) + source.chunk(stream, total - first)
        else:
            tokens = source.chunk(stream, total)
        per_stream.append(tokens)
    return Case("all_streams_end",
                "stream 0 ends a chunk a third of the way in while the others code",
                round_robin(per_stream))


def flush_case():
    rng = random.Random(700)
    open_chunks = []
    closed_chunks = []
    for stream in range(STREAMS):
        source = LiteralSource(700 + stream, 260)
        count = 1 if stream == 0 else rng.randint(2, 200)
        open_chunks.append(source.chunk(stream, count, last=False))
        closed_chunks.append(source.chunk(stream, rng.randint(1, 60)))
    first = shuffled_merge(rng, open_chunks)
    second = shuffled_merge(rng, closed_chunks)
    return Case("flush",
                "chunks ended by FLUSH, and a FLUSH with no open chunk",
                first + second,
                flushes=[(len(first), 0xFF), (len(first) + len(second), 0xFF)])


def short_mixed_case():
    rng = random.Random(800)
    per_stream = []
    for stream in range(STREAMS):
        source = LiteralSource(800 + stream, 120)
        tokens = []
        for _ in range(rng.randint(2, 3)):
            tokens += source.chunk(stream, rng.randint(5, 40), rng.random() < 0.75)
        per_stream.append(tokens)
    return Case("short_mixed",
                "short run for resets and backpressure",
                shuffled_merge(rng, per_stream))


def poisoned(rng, stream, kind, last):
    """Poisoned token whose other fields look like a plain or matched literal or a no-literal token."""
    return Token(stream, rng.randrange(256), rng.randrange(256), kind == "matched", rng.randrange(8),
                 kind == "no-literal", last, poison=True)


def poison_case():
    rng = random.Random(900)
    sources = [LiteralSource(900 + stream, 600) for stream in range(STREAMS)]
    kinds = ("plain", "matched", "no-literal")

    # Back to back on one stream, then on two streams of one lane and of two
    # lanes. They come first and follow short open chunks, so that no token
    # FIFO is full and the intake takes one token per cycle.
    back_to_back = sources[4].chunk(4, 6, last=False)
    back_to_back += [poisoned(rng, 4, kinds[number], number == 1) for number in range(3)]
    for pair in ((0, 1), (2, 5)):
        for stream in pair:
            back_to_back += sources[stream].chunk(stream, rng.randint(3, 8), last=False)
        back_to_back += [poisoned(rng, stream, kinds[number], number == 0) for number, stream in enumerate(pair)]

    # Poison on each kind of token, with and without tlast, ending an open chunk
    per_stream = []
    for stream in range(6):
        tokens = sources[stream].chunk(stream, rng.randint(20, 60), last=False)
        per_stream.append(tokens + [poisoned(rng, stream, kinds[stream // 2], stream % 2 == 0)])
    kind_ends = shuffled_merge(rng, per_stream)

    # Poison as the first token of a chunk, then a chunk of plain tokens
    per_stream = []
    for stream in range(6):
        tokens = [poisoned(rng, stream, kinds[stream % 3], stream < 3)]
        per_stream.append(tokens + sources[stream].chunk(stream, rng.randint(5, 30)))
    first_tokens = shuffled_merge(rng, per_stream)

    # Streams 6 and 7, absent with three lanes
    absent = []
    for stream in (6, 7):
        absent += sources[stream].chunk(stream, rng.randint(4, 12), last=False)
        absent.append(poisoned(rng, stream, "plain", stream == 6))
        absent.append(poisoned(rng, stream, "no-literal", stream == 7))

    # Every stream codes on after its poisoned tokens
    per_stream = [sources[stream].chunk(stream, rng.randint(10, 40)) for stream in range(STREAMS)]
    after = shuffled_merge(rng, per_stream)

    return Case("poison",
                "poisoned tokens of every kind, first in a chunk and back to back",
                back_to_back + kind_ends + first_tokens + absent + after,
                notes=["Coded for version 0x0101. The chunk ends at each poisoned token, and a "
                       "poisoned first token gives an empty chunk of five zero bytes."],
                version=VERSION_POISON)


CASE_BUILDERS = [
    workload_case,
    lz_mixed_case,
    back_to_back_case,
    repeat_case,
    carry_case,
    all_streams_end_case,
    flush_case,
    short_mixed_case,
    poison_case,
]

# ============================================================================
# Checking and file text
# ============================================================================


def split_chunks(tokens, flushes, version=VERSION_BASE):
    """Per-stream chunks as (literals, side info), from token and FLUSH order.

    From version 0x0101 a poisoned token ends its chunk and adds no literal.
    """
    chunks = {stream: [] for stream in range(STREAMS)}
    current = {stream: None for stream in range(STREAMS)}
    requests = {}
    for position, mask in flushes:
        requests[position] = requests.get(position, 0) | mask

    def close(stream):
        chunks[stream].append(current[stream])
        current[stream] = None

    for position in range(len(tokens) + 1):
        mask = requests.get(position, 0)
        for stream in range(STREAMS):
            if mask >> stream & 1 and current[stream] is not None:
                close(stream)
        if position == len(tokens):
            break
        token = tokens[position]
        poisoned = token.poison and version >= VERSION_POISON
        if current[token.stream] is None:
            current[token.stream] = ([], [])
        if not token.no_literal and not poisoned:
            current[token.stream][0].append(token.literal)
            current[token.stream][1].append((token.context, token.matched, token.match))
        if token.last or poisoned:
            close(token.stream)

    left_open = [stream for stream in range(STREAMS) if current[stream] is not None]
    if left_open:
        raise ValueError(f"streams {left_open} end with an open chunk")
    return chunks


@dataclass
class CaseResult:
    case: Case
    chunks: dict
    runs: list
    files: dict
    literal_chunks: dict


def build(case):
    block = BlockModel(version=case.version)
    coded = encode_tokens(case.tokens, case.flushes, block=block)
    expected = split_chunks(case.tokens, case.flushes, case.version)

    for stream in range(STREAMS):
        if len(coded[stream]) != len(expected[stream]):
            raise AssertionError(f"{case.name}: stream {stream} chunk count differs")
        for number, (data, (literals, side_info)) in enumerate(zip(coded[stream], expected[stream])):
            decoded = lzma_decoder.decode_chunk(data, side_info)
            if decoded != literals:
                raise AssertionError(f"{case.name}: stream {stream} chunk {number} decodes wrong")
        if block.encoders[stream].overflow:
            raise AssertionError(f"{case.name}: stream {stream} pending count overflow")

    token_lines = [f"{token.to_word():08X}" for token in case.tokens]
    byte_lines = []
    for stream in range(STREAMS):
        for data in coded[stream]:
            for index, value in enumerate(data):
                last = index == len(data) - 1
                byte_lines.append(f"{value | int(last) << 8 | stream << 9:08X}")
    files = {
        f"{case.name}.tok": "\n".join(token_lines + [f"{SENTINEL:08X}"]) + "\n",
        f"{case.name}.exp": "\n".join(byte_lines + [f"{SENTINEL:08X}"]) + "\n",
    }
    if case.flushes:
        command_lines = [f"{position | mask << 16:08X}" for position, mask in case.flushes]
        files[f"{case.name}.cmd"] = "\n".join(command_lines + [f"{SENTINEL:08X}"]) + "\n"

    runs = [run for encoder in block.encoders for run in encoder.runs]
    return CaseResult(case, coded, runs, files, expected)


# ============================================================================
# README
# ============================================================================


def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def prose(text):
    return textwrap.fill(" ".join(text.split()), 76, break_on_hyphens=False)


def heading(text, underline):
    return f"{text}\n{underline * len(text)}"


def run_text(run):
    length, carried = run
    if length == 0:
        return "none"
    return f"{length}, {'carry' if carried else 'no carry'}"


def end_counts(case):
    """Match ends and poisoned tokens that took effect, by a walk over the tokens."""
    requests = {}
    for position, mask in case.flushes:
        requests[position] = requests.get(position, 0) | mask
    literal_count = [0] * STREAMS
    match_ends = 0
    poisoned = 0
    for position, token in enumerate(case.tokens):
        for stream in range(STREAMS):
            if requests.get(position, 0) >> stream & 1:
                literal_count[stream] = 0
        stream = token.stream
        if token.poison and case.version >= VERSION_POISON:
            poisoned += 1
            literal_count[stream] = 0
            continue
        literal_count[stream] += not token.no_literal
        if token.last:
            match_ends += token.no_literal and literal_count[stream] > 0
            literal_count[stream] = 0
    return match_ends, poisoned


def readme(results):
    case_rows = []
    detail_rows = []
    for result in results:
        case = result.case
        streams = sorted({token.stream for token in case.tokens})
        chunk_count = sum(len(chunks) for chunks in result.chunks.values())
        byte_count = sum(len(data) for chunks in result.chunks.values() for data in chunks)
        side_info = [info for chunks in result.literal_chunks.values() for _, chunk_info in chunks
                     for info in chunk_info]
        matched = sum(is_matched for _, is_matched, _ in side_info)
        empty = sum(1 for chunks in result.literal_chunks.values() for literals, _ in chunks
                    if not literals)
        match_ends, poisoned = end_counts(case)
        longest = max(result.runs, default=(0, False))
        stream_text = "0-7" if streams == list(range(STREAMS)) else ", ".join(map(str, streams))
        case_rows.append((case.name, stream_text, chunk_count, len(case.tokens), byte_count,
                          case.purpose))
        detail_rows.append((case.name, len(side_info), matched, match_ends, empty, poisoned,
                            run_text(longest)))

    carry = next(result for result in results if result.case.name == "carry")
    long_runs = sorted(run for run in carry.runs if run[0] >= 4)
    carried = [str(length) for length, was_carried in long_runs if was_carried]
    uncarried = [str(length) for length, was_carried in long_runs if not was_carried]
    longest_length, longest_carried = max(long_runs)
    workload = next(result for result in results if result.case.name == "workload")
    workload_min = min(sum(1 for token in workload.case.tokens
                           if token.stream == stream and not token.no_literal)
                       for stream in range(STREAMS))

    token_rows = [("[20:0]", "token tdata[20:0]"), ("[21]", "tlast"),
                  ("[24:22]", "tdest (stream)"), ("[25]", "tdata[63], poison"),
                  ("[31:26]", "zero")]
    byte_rows = [("[7:0]", "coded byte"), ("[8]", "last byte of its chunk"),
                 ("[11:9]", "stream"), ("[31:12]", "zero")]
    command_rows = [("[15:0]", "token line (from 0) before which the request is made"),
                    ("[23:16]", "FLUSH stream mask"), ("[31:24]", "zero")]
    notes = [textwrap.fill(f"* ``{result.case.name}``: {note}", 76, subsequent_indent="  ",
                           break_on_hyphens=False)
             for result in results for note in result.case.notes]

    blocks = [
        heading("Testbench cases", "="),
        prose("""The files in this folder are generated by ``python3 model/gen_cases.py``
            and must not be edited by hand. The generator codes every case with the model in
            ``model/rce_model.py`` and decodes every chunk back to its literals with the
            independent decoder in ``model/lzma_decoder.py`` before it writes anything."""),
        heading("1. Cases", "-"),
        prose("""Each case has a token file (``.tok``) and an expected byte file (``.exp``).
            The cases are listed in the table below."""),
        simple_table(("Case", "Streams", "Chunks", "Tokens", "Bytes", "Exercises"), case_rows),
        prose("""The literal statistics of the cases are listed below. A match end is a
            chunk that ends with a no-literal TLAST token after its literals. Poisoned counts
            the tokens with tdata[63] set in a case for version 0x0101, and the pending run is the
            longest run of 0xFF bytes held back by the carry resolver, with the way it was
            resolved."""),
        simple_table(("Case", "Literals", "Matched", "Match ends", "Empty chunks", "Poisoned",
                      "Longest pending run"), detail_rows),
        heading("2. Sources", "-"),
        prose("""The text-like cases code a word-level Markov text over a small built-in
            vocabulary with repeated phrases and a few UTF-8 words, so all eight contexts
            occur. A greedy LZ77 parse (3-byte hash, 4 KB window, minimum match 3) turns it
            into tokens. The context of a literal is the previous text byte shifted right by
            5. Only the first literal after a match is matched, against the byte at the
            distance of that match, as in LZMA. A chunk whose last item is a match ends with a
            no-literal TLAST token."""),
        prose(f"""In ``workload`` every stream codes one chunk of at least {workload_min}
            literals, and the tokens are offered round robin over streams 0 to 7."""),
        prose(f"""The ``carry`` case is built by a directed search over the encoder, which
            picks each literal so that the coding interval keeps 2^32 inside it. Its longest
            pending run is {longest_length} bytes of 0xFF, which
            {'carried' if longest_carried else 'resolved without a carry'}. Runs of four
            bytes or more ended with a carry at lengths {", ".join(carried)} and without one
            at lengths {", ".join(uncarried)}."""),
        prose("""The ``poison`` case is coded for hardware version 0x0101, in which a token with
            tdata[63] set ends its chunk and codes nothing (LEINE-RCE Interface, section 3.5).
            Its expected bytes hold for that version only, so the testbench offers it only when
            it tests version 0x0101. It poisons plain literals, matched literals and no-literal
            tokens, each with and without tlast, first tokens of chunks, three tokens back to
            back on stream 4, and pairs back to back on streams 0 and 1 (one lane) and 2 and 5
            (two lanes). The back-to-back tokens come first, behind short open chunks, so that
            no token FIFO is full and the intake takes one token per cycle. Streams 6 and 7 end
            open chunks with poisoned tokens as well. With ``LANES`` = 3 those streams are
            absent, so the testbench drops their expected bytes and expects their ERROR
            bits."""),
        heading("3. File formats", "-"),
        prose("""Every file holds one 32-bit word per line in 8 hex digits, read with
            ``$readmemh``, and ends with the sentinel FFFFFFFF. The token word is given
            below."""),
        simple_table(("Bits", "Field"), token_rows),
        prose("""Tokens are offered in file order. For version 0x0101 the testbench drives
            tdata[63] from bit 25 and leaves tdata[62:21] random. For version 0x0100 it leaves
            tdata[63:21] random outside the items that set bit 63 on purpose. The expected byte
            word is given below."""),
        simple_table(("Bits", "Field"), byte_rows),
        prose("""The bytes of each stream are in order, and the streams follow one another
            from stream 0 to stream 7."""),
        prose("""A case that needs FLUSH requests also has a command file (``.cmd``), whose
            word is given below."""),
        simple_table(("Bits", "Field"), command_rows),
        prose("""Before it offers that token line (or after the last line, when the position
            equals the token count), the testbench waits until every earlier token has been
            accepted, writes the mask to FLUSH, and waits until the busy bits clear. The
            expected bytes of a flushed chunk are those of the same chunk ended by a
            no-literal TLAST token. A FLUSH for a stream with no open chunk codes nothing, not
            an empty chunk. In ``flush`` the first request ends a chunk on every stream, and
            the second finds no open chunk."""),
        heading("4. Notes", "-"),
        "\n".join(notes),
    ]
    return "\n\n".join(blocks) + "\n"


# ============================================================================
# Main
# ============================================================================


def generate():
    results = [build(builder()) for builder in CASE_BUILDERS]
    files = {}
    for result in results:
        files.update(result.files)
    files["README.rst"] = readme(results)
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", type=Path, default=CASE_FOLDER)
    options = parser.parse_args(argv)

    files = generate()
    total = sum(len(text) for text in files.values())
    if total > SIZE_LIMIT:
        raise SystemExit(f"cases take {total} bytes, over the {SIZE_LIMIT}-byte limit")

    options.output.mkdir(parents=True, exist_ok=True)
    for stale in options.output.glob("*"):
        if stale.suffix in (".tok", ".exp", ".cmd") and stale.name not in files:
            stale.unlink()
    for name, text in sorted(files.items()):
        (options.output / name).write_text(text)
        print(f"{name:24} {len(text):>8} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
