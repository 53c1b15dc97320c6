# Karaka-ENC parity encoder

from gf2 import BLOCK, BLOCK_MASK, parity, rotate
from ldpc_code import BLOCK_COLUMNS, BLOCK_ROWS, GAP_ROWS, PAYLOAD_COLUMNS, T_ROWS

BEAT_MASK = (1 << 64) - 1
PAYLOAD_BEATS = 2 * PAYLOAD_COLUMNS
CODEWORD_BEATS = 2 * BLOCK_COLUMNS


def blocks_from_beats(beats):
    return [beats[2 * block] | (beats[2 * block + 1] << 64) for block in range(len(beats) // 2)]


def beats_from_blocks(blocks):
    beats = []
    for block in blocks:
        beats.append(block & BEAT_MASK)
        beats.append(block >> 64)
    return beats


def accumulate(code, payload):
    """Return A s and C s as sixteen blocks, and the gap vector g = C s + E y."""
    if len(payload) != PAYLOAD_BEATS:
        raise ValueError(f"payload has {len(payload)} beats, expected {PAYLOAD_BEATS}")
    columns = blocks_from_beats(payload)

    # accumulate A s and C s
    accumulator = [0] * BLOCK_ROWS
    for column, pairs in enumerate(code.columns):
        for row, shift in pairs:
            accumulator[row] ^= rotate(columns[column], shift)

    # pass 1 and the gap vector
    y = accumulator[0]
    for row in range(1, T_ROWS):
        y = accumulator[row] ^ rotate(y, code.t[row])
    gap = 0
    for row in range(GAP_ROWS):
        value = accumulator[T_ROWS + row]
        if code.e[row] is not None:
            value ^= rotate(y, code.e[row])
        gap |= value << (BLOCK * row)
    return accumulator, gap


def encode_parity(code, payload):
    """Return p1 (two blocks) and p2 (fourteen blocks) for 256 payload beats."""
    accumulator, gap = accumulate(code, payload)

    # gap multiply
    p1 = 0
    for row, phi_row in enumerate(code.phi_inv):
        p1 |= parity(phi_row & gap) << row
    p1_blocks = [p1 & BLOCK_MASK, p1 >> BLOCK]

    # pass 2
    p2_blocks = []
    for row in range(T_ROWS):
        value = accumulator[row]
        if code.b0[row] is not None:
            value ^= rotate(p1_blocks[0], code.b0[row])
        if row == T_ROWS - 1 and code.b1 is not None:
            value ^= rotate(p1_blocks[1], code.b1)
        if row > 0:
            value ^= rotate(p2_blocks[-1], code.t[row])
        p2_blocks.append(value)

    return p1_blocks, p2_blocks


def encode(code, payload):
    """Return the 288 beats of the codeword on the wire."""
    p1_blocks, p2_blocks = encode_parity(code, payload)
    return list(payload) + beats_from_blocks(p1_blocks + p2_blocks)


def syndrome(entries, codeword):
    """H c per block row, from the full list of circulants of H."""
    if len(codeword) != CODEWORD_BEATS:
        raise ValueError(f"codeword has {len(codeword)} beats, expected {CODEWORD_BEATS}")
    blocks = blocks_from_beats(codeword)
    rows = [0] * BLOCK_ROWS
    for row, column, shift in entries:
        rows[row] ^= rotate(blocks[column], shift)
    return rows


def is_codeword(entries, codeword):
    return not any(syndrome(entries, codeword))
