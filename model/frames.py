# Karaka-ENC ingest frames

from gf2 import parity
from ldpc_code import BLOCK_ROWS, GAP_BITS, GAP_ROWS, PAYLOAD_COLUMNS, T_ROWS, Code

MARKER = 0xC5A3
KIND_CODEWORD = 0x1
KIND_CONFIGURATION = 0x2

TARGET_COLUMN = 0
TARGET_GAP = 1
TARGET_SHIFT = 2
TARGET_COMMIT = 3
TARGET_END = {TARGET_COLUMN: 127, TARGET_GAP: 1023, TARGET_SHIFT: 15, TARGET_COMMIT: 0}

CODEWORD_COUNT = 256
RESERVED_MASK = (1 << 42) | (((1 << 17) - 1) << 1)
SHIFT_MASK = 0x7F
BEAT_MASK = (1 << 64) - 1


def header(kind, channel=0, target=0, address=0, count=0):
    word = MARKER << 48
    word |= (kind & 0xF) << 44
    word |= (channel & 1) << 43
    word |= (target & 0x3) << 40
    word |= (address & 0x3FF) << 30
    word |= (count & 0xFFF) << 18
    return word | parity(word >> 1)


def header_fields(word):
    return {
        "marker": word >> 48,
        "kind": (word >> 44) & 0xF,
        "channel": (word >> 43) & 1,
        "target": (word >> 40) & 0x3,
        "address": (word >> 30) & 0x3FF,
        "count": (word >> 18) & 0xFFF,
    }


def header_error(word, last_on_header=False):
    """Reason the decoder rejects this header, or None when it passes."""
    fields = header_fields(word)
    if fields["marker"] != MARKER:
        return "marker"
    if parity(word):
        return "parity"
    if fields["kind"] not in (KIND_CODEWORD, KIND_CONFIGURATION):
        return "kind"
    if word & RESERVED_MASK:
        return "reserved"
    if last_on_header:
        return "no body"

    target = fields["target"]
    address = fields["address"]
    count = fields["count"]
    if fields["kind"] == KIND_CODEWORD:
        if count != CODEWORD_COUNT or target != 0 or address != 0:
            return "codeword fields"
        return None

    if count < 1 or address + count - 1 > TARGET_END[target]:
        return "range"
    if target == TARGET_COMMIT and (address != 0 or count != 1):
        return "commit fields"
    if target == TARGET_GAP and (address % 4 or count % 4):
        return "gap alignment"
    return None


def frame(kind, body, channel=0, target=0, address=0):
    return [header(kind, channel, target, address, len(body))] + list(body)


def codeword_frame(payload, channel=0):
    return frame(KIND_CODEWORD, payload, channel)


def configuration_frame(target, address, body):
    return frame(KIND_CONFIGURATION, body, target=target, address=address)


def commit_frame(count):
    return configuration_frame(TARGET_COMMIT, 0, [count & 0xFFFF])


# table words

def column_word(pairs):
    word = 0
    for slot, (row, shift) in enumerate(sorted(pairs)):
        word |= (0x8000 | (row << 8) | shift) << (16 * slot)
    return word


def shift_words(code):
    words = []
    for row in range(BLOCK_ROWS):
        word = 0
        if row < T_ROWS:
            if row > 0:
                word |= code.t[row]
            if code.b0[row] is not None:
                word |= (1 << 15) | (code.b0[row] << 16)
            if row == T_ROWS - 1 and code.b1 is not None:
                word |= (1 << 31) | (code.b1 << 32)
        elif code.e[row - T_ROWS] is not None:
            word |= (1 << 15) | (code.e[row - T_ROWS] << 16)
        words.append(word)
    return words


def gap_words(code):
    words = []
    for row in code.phi_inv:
        for quarter in range(4):
            words.append((row >> (64 * quarter)) & BEAT_MASK)
    return words


def code_configuration(code):
    column = configuration_frame(TARGET_COLUMN, 0, [column_word(pairs) for pairs in code.columns])
    gap = configuration_frame(TARGET_GAP, 0, gap_words(code))
    shift = configuration_frame(TARGET_SHIFT, 0, shift_words(code))
    count = len(column) + len(gap) + len(shift) - 3
    return column + gap + shift + commit_frame(count)


# frame reader

def split_frames(words):
    """Cut a frame file into (header, body) pairs by the header counts."""
    frames = []
    position = 0
    while position < len(words):
        word = words[position]
        error = header_error(word)
        if error:
            raise ValueError(f"word {position}: bad header ({error})")
        count = header_fields(word)["count"]
        body = words[position + 1:position + 1 + count]
        if len(body) != count:
            raise ValueError(f"word {position}: frame needs {count} beats, file has {len(body)}")
        frames.append((word, body))
        position += 1 + count
    return frames


class TableState:
    """Tables as a partition holds them after applying configuration frames."""

    def __init__(self):
        self.column = [0] * PAYLOAD_COLUMNS
        self.gap = [0] * (GAP_BITS * 4)
        self.shift = [0] * BLOCK_ROWS
        self.written = 0
        self.config_valid = False
        self.discard = False

    def apply(self, words):
        for word, body in split_frames(words):
            fields = header_fields(word)
            if fields["kind"] != KIND_CONFIGURATION:
                raise ValueError("codeword frame in a configuration file")
            target = fields["target"]
            if target == TARGET_COMMIT:
                matched = (body[0] & 0xFFFF) == self.written
                self.config_valid = matched
                self.discard |= not matched
                self.written = 0
                continue
            table = {TARGET_COLUMN: self.column, TARGET_GAP: self.gap, TARGET_SHIFT: self.shift}[target]
            for index, data in enumerate(body):
                table[fields["address"] + index] = data
            self.config_valid = False
            self.written += len(body)

    def code(self):
        """Decode the table words into a Code; D is not held, so it stays empty."""
        columns = []
        for word in self.column:
            pairs = []
            for slot in range(4):
                entry = (word >> (16 * slot)) & 0xFFFF
                if entry & 0x8000:
                    pairs.append(((entry >> 8) & 0xF, entry & SHIFT_MASK))
            columns.append(pairs)

        def optional(word, valid_bit, low_bit):
            return (word >> low_bit) & SHIFT_MASK if (word >> valid_bit) & 1 else None

        t = [0] + [self.shift[row] & SHIFT_MASK for row in range(1, T_ROWS)]
        b0 = [optional(self.shift[row], 15, 16) for row in range(T_ROWS)]
        b1 = optional(self.shift[T_ROWS - 1], 31, 32)
        e = [optional(self.shift[T_ROWS + row], 15, 16) for row in range(GAP_ROWS)]
        phi_inv = []
        for row in range(GAP_BITS):
            value = 0
            for quarter in range(4):
                value |= self.gap[4 * row + quarter] << (64 * quarter)
            phi_inv.append(value)
        return Code(columns, t, b0, b1, e, [[None, None], [None, None]], phi_inv)
