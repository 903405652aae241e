# ============================================================================
# lzma_decoder.py : standard LZMA range decoder for literal chunks
# ============================================================================

LC                 = 3
LITERAL_CODER_SIZE = 0x300
BIT_MODEL_TOTAL    = 1 << 11
MOVE_BITS          = 5
TOP_VALUE          = 1 << 24
INIT_BYTES         = 5


class DecodeError(Exception):
    pass


class RangeDecoder:
    def __init__(self, data):
        self.data = bytes(data)
        self.position = 0
        self.range = 0xFFFFFFFF
        self.code = 0

        if len(self.data) < INIT_BYTES:
            raise DecodeError(f"chunk of {len(self.data)} bytes is shorter than the coder start")
        if self.data[0] != 0:
            raise DecodeError(f"first byte is {self.data[0]:02X}, not 00")
        for _ in range(INIT_BYTES):
            self.code = ((self.code << 8) | self._next_byte()) & 0xFFFFFFFF
        if self.code == self.range:
            raise DecodeError("initial code equals range")

    def _next_byte(self):
        if self.position >= len(self.data):
            raise DecodeError(f"read past the end of a {len(self.data)}-byte chunk")
        value = self.data[self.position]
        self.position += 1
        return value

    def normalize(self):
        if self.range < TOP_VALUE:
            self.range = (self.range << 8) & 0xFFFFFFFF
            self.code = ((self.code << 8) | self._next_byte()) & 0xFFFFFFFF

    def decode_bit(self, probs, index):
        self.normalize()
        prob = probs[index]
        bound = (self.range >> 11) * prob
        if self.code < bound:
            self.range = bound
            probs[index] = prob + ((BIT_MODEL_TOTAL - prob) >> MOVE_BITS)
            return 0
        self.range -= bound
        self.code -= bound
        probs[index] = prob - (prob >> MOVE_BITS)
        return 1

    def finish(self):
        # The encoder flushes all of low, so a clean chunk leaves code at zero
        # with every byte consumed (the end check of LZMA2 chunk decoders).
        self.normalize()
        if self.position != len(self.data):
            raise DecodeError(f"{len(self.data) - self.position} bytes left after the last literal")
        if self.code != 0:
            raise DecodeError(f"code is {self.code:08X} at the end, not 0")


def decode_literal(decoder, probs, context, matched, match_byte):
    base = context * LITERAL_CODER_SIZE

    # Plain tree
    if not matched:
        symbol = 1
        while symbol < 0x100:
            symbol = (symbol << 1) | decoder.decode_bit(probs, base + symbol)
        return symbol - 0x100

    # Matched tree, as LzmaDec's literal decoder after a match
    symbol = 1
    offset = 0x100
    while symbol < 0x100:
        match_byte <<= 1
        match_bit = match_byte & offset
        bit = decoder.decode_bit(probs, base + offset + match_bit + symbol)
        symbol = (symbol << 1) | bit
        if bit:
            offset &= match_bit
        else:
            offset &= ~match_bit
    return symbol - 0x100


def decode_chunk(data, side_info):
    """Literals of one chunk.

    side_info holds one (context, matched, match byte) triple per literal.
    Raises DecodeError when the bytes do not form a clean chunk.
    """
    probs = [BIT_MODEL_TOTAL >> 1] * (LITERAL_CODER_SIZE << LC)
    decoder = RangeDecoder(data)
    literals = [decode_literal(decoder, probs, context, matched, match_byte)
                for context, matched, match_byte in side_info]
    decoder.finish()
    return literals


def chunk_is_valid(data, side_info, literals):
    try:
        return decode_chunk(data, side_info) == list(literals)
    except DecodeError:
        return False
