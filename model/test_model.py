# ============================================================================
# test_model.py : self-tests of the encoder model and case files
# ============================================================================

import lzma
import random
from pathlib import Path

import pytest

import gen_cases
import lzma_decoder
from rce_model import (CONTEXT_SIZE, STREAMS, VERSION_BASE, VERSION_POISON, BlockModel, StreamEncoder, Token,
                       counter_location, encode_chunk, encode_tokens, literal_bits, main)

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = [builder.__name__.removesuffix("_case") for builder in gen_cases.CASE_BUILDERS]
CASE_VERSIONS = {"poison": VERSION_POISON}

HELLO          = b"hello"
HELLO_CONTEXTS = [0, 3, 3, 3, 3]
HELLO_BYTES    = bytes.fromhex("00 68 65 6B 1A 74 DC AA B5")


def text_tokens(stream, text, contexts):
    tokens = [Token(stream, literal, context=context) for literal, context in zip(text, contexts)]
    tokens[-1] = Token(stream, text[-1], context=contexts[-1], last=True)
    return tokens


def hex_bytes(data):
    return " ".join(f"{value:02X}" for value in data)


# ============================================================================
# Known answers
# ============================================================================


def test_hello_known_answer_twice_on_one_stream():
    tokens = text_tokens(0, HELLO, HELLO_CONTEXTS) * 2
    chunks = encode_tokens(tokens)
    assert [hex_bytes(chunk) for chunk in chunks[0]] == [hex_bytes(HELLO_BYTES)] * 2


def test_single_literal_known_answer():
    assert hex_bytes(encode_chunk([0x01])) == "00 00 FF FC 00"


def test_empty_chunk_known_answer():
    chunks = encode_tokens([Token(3, no_literal=True, last=True)])
    assert chunks[3] == [bytes(5)]


def test_command_line(capsys):
    main(["--context", "auto", "68", "65", "6c", "6c", "6f"])
    assert capsys.readouterr().out.strip() == hex_bytes(HELLO_BYTES)
    main(["--trace", "41"])
    lines = capsys.readouterr().out.splitlines()
    assert lines[8].split()[1:5] == ["0xa0", "P", "20", "0"]
    assert lines[-1] == "00 40 FF FC 00"


def test_hello_in_context_zero():
    # With context 0 on every literal the chunk differs from the known answer,
    # which holds for the contexts of the text itself.
    chunk = encode_chunk(HELLO)
    assert chunk != HELLO_BYTES
    assert lzma_decoder.decode_chunk(chunk, [(0, False, 0)] * 5) == list(HELLO)
    assert not lzma_decoder.chunk_is_valid(HELLO_BYTES, [(0, False, 0)] * 5, HELLO)


def test_counters_kept_across_chunks_give_other_bytes():
    encoder = StreamEncoder()
    for literal, context in zip(HELLO, HELLO_CONTEXTS):
        encoder.encode_literal(literal, context)
    kept = encoder.counters[:]
    assert encoder.finish() == HELLO_BYTES

    encoder.counters = kept
    assert kept[1] == 1056
    for literal, context in zip(HELLO, HELLO_CONTEXTS):
        encoder.encode_literal(literal, context)
    assert hex_bytes(encoder.finish()) == "00 6A 33 A3 D5 46 23 AF 6C"


def test_stale_word_after_clear_gives_other_bytes():
    encoder = StreamEncoder()
    encoder.encode_literal(0x01)
    assert encoder.counters[0x80] == 992

    encoder = StreamEncoder()
    encoder.counters[0x80] = 992
    encoder.encode_literal(0x01)
    assert hex_bytes(encoder.finish()) == "00 00 F7 FC 20"


# ============================================================================
# Counter indices and memory layout
# ============================================================================


def test_matched_indices_follow_lzma_encoder():
    for literal in range(256):
        for match in range(256):
            offset = 0x100
            symbol = literal | 0x100
            match_byte = match
            reference = []
            while symbol < 0x10000:
                match_byte <<= 1
                reference.append((offset + (match_byte & offset) + (symbol >> 8), (symbol >> 7) & 1))
                symbol <<= 1
                offset &= ~(match_byte ^ symbol)
            assert literal_bits(literal, True, match) == reference


def test_plain_indices_are_tree_nodes():
    for literal in range(256):
        steps = literal_bits(literal)
        assert [index for index, _ in steps] == [(literal | 0x100) >> (8 - k) for k in range(8)]
        assert sum(bit << (7 - k) for k, (_, bit) in enumerate(steps)) == literal


def test_memory_layout():
    assert counter_location(0, 0x01) == ("P", 0, 1)
    assert counter_location(0, 0x07) == ("P", 0, 7)
    assert counter_location(0, 0xA0) == ("P", 20, 0)
    assert counter_location(0, 0x80) == ("P", 16, 0)
    assert counter_location(5, 0x1FF) == ("M0", 5 * 32 + 31, 7)
    assert counter_location(7, 0x2A3) == ("M1", 7 * 32 + 20, 3)

    words = {counter_location(0, node)[1] for node in range(1, 8)}
    assert words == {0}
    for node in range(1, 128):
        assert counter_location(0, 2 * node)[1] == counter_location(0, 2 * node + 1)[1]

    last_words = [counter_location(0, index)[1] for index, _ in literal_bits(0x41)]
    assert last_words[-1] == 20


# ============================================================================
# Coder properties
# ============================================================================


def test_counter_limits_and_single_shift():
    encoder = StreamEncoder()
    encoder.trace = []
    for _ in range(200):
        encoder.encode_literal(0x00, 7)
    for _ in range(200):
        encoder.encode_literal(0xFF, 6)
    assert encoder.counters[7 * CONTEXT_SIZE + 1] == 2017
    assert encoder.counters[6 * CONTEXT_SIZE + 1] == 31
    assert min(range_value for _, _, _, range_value, _ in encoder.trace) >= 1 << 24


def test_pending_overflow_sets_flag():
    rng = random.Random(3)
    tokens = gen_cases.carry_chunk(0, rng, [(20, True)])

    narrow = BlockModel(pending_bits=4)
    wide = BlockModel()
    for token in tokens:
        narrow.offer(token)
        wide.offer(token)
    assert narrow.encoders[0].overflow
    assert not wide.encoders[0].overflow


def test_flush_equals_appended_no_literal_token():
    tokens = text_tokens(2, b"abcabd", [0, 3, 3, 3, 3, 3])
    open_tokens = tokens[:-1] + [Token(2, ord("d"), context=3)]

    flushed = encode_tokens(open_tokens, flushes=[(len(open_tokens), 1 << 2)])
    appended = encode_tokens(open_tokens + [Token(2, no_literal=True, last=True)])
    assert flushed[2] == appended[2]
    assert len(flushed[2]) == 1

    block = BlockModel()
    for token in tokens:
        block.offer(token)
    assert block.flush(2) is None
    assert block.flush(5) is None


def test_no_literal_token_without_tlast_codes_nothing():
    # It opens the chunk and codes nothing, so the chunk equals one without it.
    plain = BlockModel()
    padded = BlockModel()
    literals = [Token(3, literal=value, context=value >> 5) for value in b"abc"]
    for token in literals:
        plain.offer(token)
    padded.offer(Token(3, no_literal=True))
    for token in literals:
        padded.offer(token)
        padded.offer(Token(3, no_literal=True))
    assert padded.open[3]
    assert padded.flush(3) == plain.flush(3)


def test_token_word_round_trip():
    rng = random.Random(7)
    for _ in range(2000):
        no_literal = rng.random() < 0.1
        token = Token(rng.randrange(8), rng.randrange(256), rng.randrange(256),
                      rng.random() < 0.5, rng.randrange(8), no_literal,
                      no_literal or rng.random() < 0.2, rng.random() < 0.1)
        assert Token.from_word(token.to_word()) == token
    assert Token(5, poison=True).to_word() == 1 << 25 | 5 << 22
    with pytest.raises(ValueError):
        Token.from_word(1 << 26)


# ============================================================================
# Poisoned tokens
# ============================================================================


POISON_KINDS = {
    "plain":      dict(literal=0x5A, context=2),
    "matched":    dict(literal=0x5A, context=2, matched=True, match=0xA5),
    "no-literal": dict(literal=0x5A, no_literal=True),
}


def poisoned_token(stream, kind, last):
    return Token(stream, last=last, poison=True, **POISON_KINDS[kind])


@pytest.mark.parametrize("last", [False, True])
@pytest.mark.parametrize("kind", list(POISON_KINDS))
def test_poison_ends_chunk_as_no_literal_tlast(kind, last):
    literals = text_tokens(1, b"abcabd", [0, 3, 3, 3, 3, 3])
    literals[-1] = Token(1, ord("d"), context=3)
    after = text_tokens(1, b"xy", [0, 3])

    block = BlockModel(version=VERSION_POISON)
    poisoned = encode_tokens(literals + [poisoned_token(1, kind, last)] + after, block=block)
    ended = encode_tokens(literals + [Token(1, no_literal=True, last=True)] + after)
    assert poisoned[1] == ended[1]
    assert len(poisoned[1]) == 2
    assert lzma_decoder.decode_chunk(poisoned[1][0], [(0, False, 0)] + [(3, False, 0)] * 5) == list(b"abcabd")
    assert block.error == 1 << 1
    assert not block.open[1]


@pytest.mark.parametrize("last", [False, True])
@pytest.mark.parametrize("kind", list(POISON_KINDS))
def test_poisoned_first_token_gives_empty_chunk(kind, last):
    block = BlockModel(version=VERSION_POISON)
    chunks = encode_tokens([poisoned_token(6, kind, last), poisoned_token(6, kind, last)], block=block)
    assert chunks[6] == [bytes(5), bytes(5)]
    assert block.error == 1 << 6


@pytest.mark.parametrize("last", [False, True])
@pytest.mark.parametrize("kind", list(POISON_KINDS))
def test_bit_63_changes_nothing_in_version_0100(kind, last):
    rng = random.Random(17)
    tokens = [Token(2, rng.randrange(256), context=rng.randrange(8)) for _ in range(40)]
    tokens.append(Token(2, last=last, **POISON_KINDS[kind]))
    tokens.append(Token(2, no_literal=True, last=True))
    marked = [Token.from_word(token.to_word() | 1 << 25) for token in tokens]

    clear_block = BlockModel(version=VERSION_BASE)
    marked_block = BlockModel(version=VERSION_BASE)
    assert encode_tokens(marked, block=marked_block) == encode_tokens(tokens, block=clear_block)
    assert marked_block.error == clear_block.error == 0
    assert encode_tokens(marked, version=VERSION_POISON) != encode_tokens(tokens, version=VERSION_POISON)


def test_poison_on_disabled_chunk_ends_it():
    block = BlockModel(version=VERSION_POISON)
    block.enable[3] = False
    for token in text_tokens(3, b"abc", [0, 3, 3])[:-1]:
        assert block.offer(token) is None
    assert block.open[3] and block.dropping[3]
    assert block.flush(3) is None
    assert block.offer(poisoned_token(3, "plain", False)) is None
    assert not block.open[3]
    assert block.error == 1 << 3

    # The next chunk takes the enable in force at its first token
    block.enable[3] = True
    chunk = None
    for token in text_tokens(3, b"hello", [0, 3, 3, 3, 3]):
        chunk = block.offer(token)
    assert chunk == bytes.fromhex("00 68 65 6B 1A 74 DC AA B5")

    # In version 0x0100 the same tokens leave the disabled chunk open, so the
    # next chunk is dropped with it.
    base = BlockModel(version=VERSION_BASE)
    base.enable[3] = False
    for token in text_tokens(3, b"abc", [0, 3, 3])[:-1] + [poisoned_token(3, "plain", False)]:
        base.offer(token)
    base.enable[3] = True
    assert base.open[3]
    assert [base.offer(token) for token in text_tokens(3, b"hello", [0, 3, 3, 3, 3])] == [None] * 5


def test_poison_on_absent_stream_is_dropped():
    block = BlockModel(version=VERSION_POISON, present=6)
    chunks = encode_tokens([Token(6, 0x41), poisoned_token(6, "plain", False), poisoned_token(7, "no-literal", True),
                            Token(0, 0x41, last=True)], block=block)
    assert chunks[6] == chunks[7] == []
    assert chunks[0] == [encode_chunk([0x41])]
    assert block.error == 0xC0


def test_poisoned_chunks_decode_to_the_literals_before_the_poison():
    rng = random.Random(19)
    for _ in range(300):
        stream = rng.randrange(STREAMS)
        literals = []
        side_info = []
        tokens = []
        for _ in range(rng.randrange(0, 60)):
            literal, context, matched, match = (rng.randrange(256), rng.randrange(8), rng.random() < 0.3,
                                                rng.randrange(256))
            tokens.append(Token(stream, literal, match, matched, context))
            literals.append(literal)
            side_info.append((context, matched, match))
        tokens.append(poisoned_token(stream, rng.choice(list(POISON_KINDS)), rng.random() < 0.5))
        chunks = encode_tokens(tokens, version=VERSION_POISON)
        assert len(chunks[stream]) == 1
        assert lzma_decoder.decode_chunk(chunks[stream][0], side_info) == literals


# ============================================================================
# Decoder
# ============================================================================


def test_random_chunks_decode():
    rng = random.Random(11)
    for _ in range(400):
        side_info = []
        literals = []
        for _ in range(rng.randrange(0, 80)):
            literals.append(rng.randrange(256))
            side_info.append((rng.randrange(8), rng.random() < 0.4, rng.randrange(256)))
        encoder = StreamEncoder()
        for literal, (context, matched, match) in zip(literals, side_info):
            encoder.encode_literal(literal, context, matched, match)
        assert lzma_decoder.decode_chunk(encoder.finish(), side_info) == literals


def test_corrupted_byte_fails_the_check():
    side_info = [(context, False, 0) for context in HELLO_CONTEXTS]
    assert lzma_decoder.chunk_is_valid(HELLO_BYTES, side_info, HELLO)
    for position in range(len(HELLO_BYTES)):
        for flip in (0x01, 0x80):
            corrupted = bytearray(HELLO_BYTES)
            corrupted[position] ^= flip
            assert not lzma_decoder.chunk_is_valid(bytes(corrupted), side_info, HELLO), position

    assert not lzma_decoder.chunk_is_valid(HELLO_BYTES[:-1], side_info, HELLO)
    assert not lzma_decoder.chunk_is_valid(HELLO_BYTES + b"\x00", side_info, HELLO)


# ============================================================================
# Cross-check with liblzma
# ============================================================================


def lzma_alone_stream(operations):
    """.lzma file (lc=3, lp=0, pb=0) of literals and short repeats.

    An operation is a literal byte, or None for a short repeat of the
    previous byte. The literal after a short repeat is coded matched.
    """
    encoder = StreamEncoder()
    base = len(encoder.counters)
    encoder.counters += [1024] * 48
    is_match, is_rep, is_rep_g0, is_rep0_long = (base + 12 * kind for kind in range(4))
    next_state = [0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 4, 5]

    state = 0
    data = bytearray()
    for operation in operations:
        previous = data[-1] if data else 0
        if operation is None:
            encoder.encode_bit(is_match + state, 1)
            encoder.encode_bit(is_rep + state, 1)
            encoder.encode_bit(is_rep_g0 + state, 0)
            encoder.encode_bit(is_rep0_long + state, 0)
            data.append(previous)
            state = 9 if state < 7 else 11
            continue
        encoder.encode_bit(is_match + state, 0)
        encoder.encode_literal(operation, previous >> 5, state >= 7, previous)
        data.append(operation)
        state = next_state[state]

    header = bytes([3]) + (1 << 16).to_bytes(4, "little") + len(data).to_bytes(8, "little")
    return header + encoder.finish(), bytes(data)


def test_liblzma_decodes_plain_literals():
    stream, data = lzma_alone_stream(list(b"hello, range coder, hello"))
    assert lzma.decompress(stream, format=lzma.FORMAT_ALONE) == data


def test_liblzma_decodes_matched_literals():
    rng = random.Random(13)
    for _ in range(50):
        operations = [rng.randrange(256)]
        for _ in range(rng.randrange(1, 300)):
            operations.append(None if rng.random() < 0.3 else rng.randrange(256))
        stream, data = lzma_alone_stream(operations)
        assert lzma.decompress(stream, format=lzma.FORMAT_ALONE) == data


# ============================================================================
# Case files
# ============================================================================


def read_words(path):
    if not path.exists():
        pytest.fail(f"{path} is missing")
    words = [int(line, 16) for line in path.read_text().split()]
    assert words and words[-1] == 0xFFFFFFFF, f"{path.name} lacks the sentinel"
    assert 0xFFFFFFFF not in words[:-1]
    return words[:-1]


def load_case(name):
    tokens = [Token.from_word(word) for word in read_words(CASE_FOLDER / f"{name}.tok")]
    byte_words = read_words(CASE_FOLDER / f"{name}.exp")
    command_path = CASE_FOLDER / f"{name}.cmd"
    flushes = []
    if command_path.exists():
        for word in read_words(command_path):
            assert word >> 24 == 0
            flushes.append((word & 0xFFFF, (word >> 16) & 0xFF))

    chunks = {stream: [] for stream in range(STREAMS)}
    current = bytearray()
    previous_stream = 0
    for word in byte_words:
        assert word >> 12 == 0
        stream = (word >> 9) & 7
        assert stream >= previous_stream, "streams are not grouped in order"
        assert not current or stream == previous_stream, "chunk crosses streams"
        previous_stream = stream
        current.append(word & 0xFF)
        if word >> 8 & 1:
            chunks[stream].append(bytes(current))
            current = bytearray()
    assert not current, "last chunk lacks its last-byte flag"
    return tokens, flushes, chunks


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_round_trip(name):
    version = CASE_VERSIONS.get(name, VERSION_BASE)
    tokens, flushes, chunks = load_case(name)
    assert encode_tokens(tokens, flushes, version=version) == chunks

    expected = gen_cases.split_chunks(tokens, flushes, version)
    for stream in range(STREAMS):
        assert len(expected[stream]) == len(chunks[stream])
        for data, (literals, side_info) in zip(chunks[stream], expected[stream]):
            assert lzma_decoder.decode_chunk(data, side_info) == literals


def test_case_files_are_current():
    files = gen_cases.generate()
    on_disk = {path.name for path in CASE_FOLDER.iterdir()}
    assert on_disk == set(files)
    for name, text in files.items():
        assert (CASE_FOLDER / name).read_text() == text, f"{name} is out of date"
    assert sum((CASE_FOLDER / name).stat().st_size for name in files) < 3 * 1024 * 1024


def literal_counts(tokens, stream):
    chunks = gen_cases.split_chunks(tokens, [])
    return [len(literals) for literals, _ in chunks[stream]]


def test_workload_window():
    tokens, _, _ = load_case("workload")
    for stream in range(STREAMS):
        counts = literal_counts(tokens, stream)
        assert len(counts) == 1 and counts[0] >= 640
    literal_tokens = [token for token in tokens if not token.no_literal]
    head = literal_tokens[:640 * STREAMS]
    assert [token.stream for token in head] == list(range(STREAMS)) * 640
    assert not any(token.last for token in head)


def test_lz_mixed_shape():
    tokens, _, _ = load_case("lz_mixed")
    counts = [count for stream in range(STREAMS) for count in literal_counts(tokens, stream)]
    assert all(len(literal_counts(tokens, stream)) >= 3 for stream in range(STREAMS))
    assert 0 in counts
    assert max(counts) <= 300
    nonempty = [count for count in counts if count]
    assert min(nonempty) == 1
    assert sum(token.no_literal for token in tokens) >= counts.count(0) + 5
    assert sum(token.matched for token in tokens) > 0
    streams = [token.stream for token in tokens[:64]]
    assert streams != sorted(streams)


def test_back_to_back_chunks():
    tokens, _, chunks = load_case("back_to_back")
    for stream in (0, 1):
        assert chunks[stream][0] == HELLO_BYTES
        assert chunks[stream][1] == HELLO_BYTES
        assert hex_bytes(chunks[stream][2]) == "00 00 FF FC 00"
        assert chunks[stream][3] == chunks[stream][2]
        assert chunks[stream][4] == chunks[stream][5]


def test_carry_runs():
    tokens, _, _ = load_case("carry")
    block = BlockModel()
    for token in tokens:
        block.offer(token)
    runs = [run for encoder in block.encoders for run in encoder.runs]
    assert max(length for length, carried in runs if carried) >= 4
    assert max(length for length, carried in runs if not carried) >= 4

    _, _, chunks = load_case("carry")
    coded = b"".join(data for stream_chunks in chunks.values() for data in stream_chunks)
    assert b"\xff" * 4 in coded
    assert b"\x00" * 4 in coded


def test_all_streams_end_shape():
    tokens, _, _ = load_case("all_streams_end")
    first_end = next(index for index, token in enumerate(tokens) if token.last)
    assert tokens[first_end].stream == 0
    assert 0.25 < first_end / len(tokens) < 0.42
    assert len(literal_counts(tokens, 0)) == 2
    for stream in range(1, STREAMS):
        assert len(literal_counts(tokens, stream)) == 1


def test_flush_case_shape():
    tokens, flushes, chunks = load_case("flush")
    assert len(flushes) == 2
    first, second = flushes
    assert first[1] == second[1] == 0xFF
    assert second[0] == len(tokens)
    assert not any(token.last for token in tokens[:first[0]])
    assert {token.stream for token in tokens[:first[0]]} == set(range(STREAMS))
    assert all(tokens[index].last for index in [max(i for i, token in enumerate(tokens)
                                                    if token.stream == stream)
                                                for stream in range(STREAMS)])
    assert all(len(chunks[stream]) == 2 for stream in range(STREAMS))


def test_short_mixed_shape():
    tokens, _, _ = load_case("short_mixed")
    for stream in range(STREAMS):
        counts = literal_counts(tokens, stream)
        assert 2 <= len(counts) <= 3
        assert all(5 <= count <= 40 for count in counts)


def test_cases_cover_every_context():
    contexts = set()
    for name in CASE_NAMES:
        tokens, _, _ = load_case(name)
        contexts |= {token.context for token in tokens if not token.no_literal}
    assert contexts == set(range(8))


def test_poison_case_shape():
    tokens, _, chunks = load_case("poison")
    poisoned = [index for index, token in enumerate(tokens) if token.poison]
    kinds = {(token.no_literal, token.matched, token.last) for token in tokens if token.poison}
    assert {(no_literal, matched, last) for no_literal, matched in ((False, False), (False, True), (True, False))
            for last in (False, True)} <= kinds
    assert {tokens[index].stream for index in poisoned} == set(range(STREAMS))

    # Back-to-back pairs on one stream and on two streams
    pairs = [(tokens[index - 1].stream, tokens[index].stream) for index in poisoned if index - 1 in poisoned]
    assert any(first == second for first, second in pairs)
    assert any(first != second for first, second in pairs)

    # A poisoned token right after a chunk end gives five zero bytes
    empty = [stream for stream in range(STREAMS) for data in chunks[stream] if data == bytes(5)]
    assert len(empty) == 10
    assert encode_tokens(tokens, version=VERSION_BASE) != chunks
