# ============================================================================
# fdg_codes.py
# Delay code set, word packing and stream encoder
# ============================================================================

WORD_BITS = 64
LAST_START = 58
DELAY_MASK = 0x1FFF

# ----------------------------------------------------------------------------
# Code set
# ----------------------------------------------------------------------------

# Prefixes in stream order, as (bit string, code length).
PREFIX_DELTA_ZERO = ("0", 1)
PREFIX_DELTA_ONE = ("10", 3)
PREFIX_DELTA_FOUR = ("110", 7)
PREFIX_RUN = ("1110", 12)
PREFIX_HEADER = ("11110", 33)
PREFIX_END_OF_LINE = ("111110", 6)
PREFIX_END_OF_WORD = ("111111", 6)

HEADER_WORD_MASK = 0x1F
HEADER_WORD_VALUE = 0x0F

RUN_MAX = 255


def is_header_word(word):
    return (word & HEADER_WORD_MASK) == HEADER_WORD_VALUE


def _field(value, width):
    return [(value >> bit) & 1 for bit in range(width)]


def _prefix_bits(prefix):
    return [int(character) for character in prefix[0]]


class Code:
    """One code as a list of bits in stream order."""

    def __init__(self, kind, bits, value=None):
        self.kind = kind
        self.bits = bits
        self.value = value

    def __len__(self):
        return len(self.bits)

    def __repr__(self):
        return f"Code({self.kind}, {self.value})"


def delta_code(delta):
    if delta == 0:
        return Code("delta", _prefix_bits(PREFIX_DELTA_ZERO), 0)
    if delta in (1, -1):
        return Code("delta", _prefix_bits(PREFIX_DELTA_ONE) + [1 if delta < 0 else 0], delta)
    if -8 <= delta <= 7:
        return Code("delta", _prefix_bits(PREFIX_DELTA_FOUR) + _field(delta & 0xF, 4), delta)
    raise ValueError(f"delta {delta} outside -8 to +7")


def run_code(run):
    if not 0 <= run <= RUN_MAX:
        raise ValueError(f"run {run} outside 0 to {RUN_MAX}")
    return Code("run", _prefix_bits(PREFIX_RUN) + _field(run, 8), run)


def header_code(tag, delay, steer):
    bits = _prefix_bits(PREFIX_HEADER) + _field(tag & 3, 2) + _field(delay & DELAY_MASK, 13)
    bits += _field(steer & DELAY_MASK, 13)
    return Code("header", bits, (tag & 3, delay & DELAY_MASK, steer & DELAY_MASK))


def end_of_line_code():
    return Code("end_of_line", _prefix_bits(PREFIX_END_OF_LINE))


def end_of_word_code():
    return Code("end_of_word", _prefix_bits(PREFIX_END_OF_WORD))


# ----------------------------------------------------------------------------
# Decoder of one code at a bit offset
# ----------------------------------------------------------------------------

def bits_at(word, offset, width):
    # Bits above the word read as ones, the encoder's fill value.
    value = 0
    for bit in range(width):
        position = offset + bit
        value |= (((word >> position) & 1) if position < WORD_BITS else 1) << bit
    return value


def decode_code(word, offset):
    """Return (kind, value, length) of the code at offset."""
    ones = 0
    while ones < 6 and bits_at(word, offset + ones, 1) == 1:
        ones += 1
    if ones == 0:
        return ("delta", 0, 1)
    if ones == 1:
        sign = bits_at(word, offset + 2, 1)
        return ("delta", -1 if sign else 1, 3)
    if ones == 2:
        raw = bits_at(word, offset + 3, 4)
        return ("delta", raw - 16 if raw & 8 else raw, 7)
    if ones == 3:
        return ("run", bits_at(word, offset + 4, 8), 12)
    if ones == 4 and offset > 0:
        # A header prefix away from bit 0 is read as six bits of delta 0
        return ("delta", 0, 6)
    if ones == 4:
        tag = bits_at(word, offset + 5, 2)
        delay = bits_at(word, offset + 7, 13)
        steer = bits_at(word, offset + 20, 13)
        return ("header", (tag, delay, steer), 33)
    if ones == 5:
        return ("end_of_line", None, 6)
    return ("end_of_word", None, 6)


def signed13(value):
    value &= DELAY_MASK
    return value - 8192 if value & 0x1000 else value


# ----------------------------------------------------------------------------
# Word packer
# ----------------------------------------------------------------------------

class WordPacker:
    """Packs codes into 64-bit words by the placement rules of the code set."""

    def __init__(self):
        self.words = []
        self.bits = []

    def _close(self):
        word = 0
        for position in range(WORD_BITS):
            bit = self.bits[position] if position < len(self.bits) else 1
            word |= bit << position
        self.words.append(word)
        self.bits = []

    def put(self, code):
        if code.kind == "header" and self.bits:
            self.put(end_of_word_code())
        if self.bits and len(self.bits) + len(code) > WORD_BITS:
            self.bits += end_of_word_code().bits
            self._close()
        self.bits += code.bits
        ends_word = code.kind in ("end_of_line", "end_of_word")
        if ends_word or len(self.bits) > LAST_START:
            self._close()

    def flush(self):
        if self.bits:
            self.put(end_of_word_code())
        return self.words


# ----------------------------------------------------------------------------
# Line group encoder
# ----------------------------------------------------------------------------

def line_group_codes(tag, delays, steer):
    """Codes of one stream for one line of len(delays) samples."""
    codes = [header_code(tag, delays[0], steer)]
    zeros = 0

    def flush_zeros(count):
        while count > 0:
            if count <= 12:
                codes.extend(delta_code(0) for _ in range(count))
                return
            chunk = min(count, RUN_MAX + 1)
            codes.append(run_code(chunk - 1))
            count -= chunk

    for sample in range(1, len(delays)):
        delta = signed13(delays[sample] - delays[sample - 1])
        if delta == 0:
            zeros += 1
            continue
        flush_zeros(zeros)
        zeros = 0
        codes.append(delta_code(delta))
    flush_zeros(zeros)
    codes.append(end_of_line_code())
    return codes


def pack_codes(codes):
    packer = WordPacker()
    for code in codes:
        packer.put(code)
    return packer.flush()


def encode_line_group(tag, delays, steer):
    return pack_codes(line_group_codes(tag, delays, steer))


# ----------------------------------------------------------------------------
# Group timing
# ----------------------------------------------------------------------------

# A word of ones behind an end-of-line code, sent only to complete a beat
PAD_WORD = pack_codes([end_of_line_code()])[0]


def word_due_samples(words):
    """Sample of a line in which each word's first code is due, or None."""
    due = [None] * len(words)
    sample = 0
    run = 0
    index = 0
    offset = 0
    while index < len(words):
        if run > 0:
            run -= 1
            sample += 1
            continue
        word = words[index]
        if offset == 0:
            due[index] = sample
        kind, value, length = decode_code(word, offset)
        if kind == "run":
            run = value
        offset += length
        ends = kind in ("end_of_line", "end_of_word") or offset > LAST_START
        if not ends:
            ends = bits_at(word, offset, 6) == 0x3F
        if ends:
            index += 1
            offset = 0
        if kind == "end_of_line":
            break
        sample += 1
    return due
