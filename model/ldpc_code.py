# Karaka-ENC code builder

from dataclasses import dataclass

from gf2 import BLOCK, Generator, invert, multiply, rotate

BLOCK_ROWS = 16
BLOCK_COLUMNS = 144
PAYLOAD_COLUMNS = 128
P1_COLUMN = 128
P2_COLUMN = 130
T_ROWS = 14
GAP_ROWS = 2
GAP_BITS = GAP_ROWS * BLOCK
MAX_COLUMN_WEIGHT = 4
SEED_ATTEMPTS = 1000


@dataclass
class Code:
    columns: list
    t: list
    b0: list
    b1: object
    e: list
    d: list
    phi_inv: list
    seed: int = 0

    def entries(self):
        """Every nonzero circulant of H as (block row, block column, shift)."""
        found = []
        for column, pairs in enumerate(self.columns):
            for row, shift in pairs:
                found.append((row, column, shift))
        for row in range(T_ROWS):
            if self.b0[row] is not None:
                found.append((row, P1_COLUMN, self.b0[row]))
        if self.b1 is not None:
            found.append((T_ROWS - 1, P1_COLUMN + 1, self.b1))
        for row in range(T_ROWS):
            found.append((row, P2_COLUMN + row, 0))
            if row > 0:
                found.append((row, P2_COLUMN + row - 1, self.t[row]))
        for gap in range(GAP_ROWS):
            for block in range(2):
                if self.d[gap][block] is not None:
                    found.append((T_ROWS + gap, P1_COLUMN + block, self.d[gap][block]))
            if self.e[gap] is not None:
                found.append((T_ROWS + gap, BLOCK_COLUMNS - 1, self.e[gap]))
        return sorted(found)


def phi_rows(code):
    """phi = D + E T^-1 B as 256 rows, bit k of row r being entry (r, k)."""
    columns = []
    for position in range(GAP_BITS):
        p1 = [0, 0]
        p1[position // BLOCK] = 1 << (position % BLOCK)

        # back-substitute T^-1 B p1 down to row 13
        value = 0
        for row in range(T_ROWS):
            term = rotate(p1[0], code.b0[row]) if code.b0[row] is not None else 0
            if row == T_ROWS - 1 and code.b1 is not None:
                term ^= rotate(p1[1], code.b1)
            if row > 0:
                term ^= rotate(value, code.t[row])
            value = term

        # fold in E and D
        gap = [0, 0]
        for row in range(GAP_ROWS):
            if code.e[row] is not None:
                gap[row] ^= rotate(value, code.e[row])
            for block in range(2):
                if code.d[row][block] is not None:
                    gap[row] ^= rotate(p1[block], code.d[row][block])
        columns.append(gap[0] | (gap[1] << BLOCK))

    rows = []
    for row in range(GAP_BITS):
        rows.append(sum(((columns[position] >> row) & 1) << position for position in range(GAP_BITS)))
    return rows


def check_inverse(code):
    product = multiply(phi_rows(code), code.phi_inv)
    return all(product[row] == 1 << row for row in range(GAP_BITS))


def structure_violations(entries):
    """List every rule of the base-matrix structure that the entries break."""
    problems = []
    seen = set()
    payload_rows = {}
    for row, column, shift in entries:
        if not (0 <= row < BLOCK_ROWS and 0 <= column < BLOCK_COLUMNS and 0 <= shift < BLOCK):
            problems.append(f"entry ({row}, {column}, {shift}) out of range")
            continue
        if (row, column) in seen:
            problems.append(f"block ({row}, {column}) given twice")
        seen.add((row, column))
        if column < PAYLOAD_COLUMNS:
            payload_rows.setdefault(column, []).append(row)
        elif column == P1_COLUMN + 1 and row < T_ROWS - 1:
            problems.append(f"B column 1 used in row {row}")
        elif column >= P2_COLUMN:
            block = column - P2_COLUMN
            if row < T_ROWS:
                if block == row and shift != 0:
                    problems.append(f"T diagonal row {row} is not the identity")
                elif block != row and block != row - 1:
                    problems.append(f"T has a block off the bidiagonal at ({row}, {column})")
            elif block != T_ROWS - 1:
                problems.append(f"E used outside p2 column 13 at ({row}, {column})")

    # check the T bidiagonal is complete
    for row in range(T_ROWS):
        if (row, P2_COLUMN + row) not in seen:
            problems.append(f"T diagonal missing in row {row}")
        if row > 0 and (row, P2_COLUMN + row - 1) not in seen:
            problems.append(f"T subdiagonal missing in row {row}")

    # check payload column weight and row coverage
    used_rows = set()
    for column in range(PAYLOAD_COLUMNS):
        rows = payload_rows.get(column, [])
        if len(rows) > MAX_COLUMN_WEIGHT:
            problems.append(f"payload column {column} has {len(rows)} circulants")
        used_rows.update(rows)
    for row in range(BLOCK_ROWS):
        if row not in used_rows:
            problems.append(f"block row {row} has no payload circulant")
    return problems


def payload_four_cycles(code):
    """Count pairs of payload columns that close a 4-cycle in A and C."""
    differences = {}
    cycles = 0
    for pairs in code.columns:
        for first in range(len(pairs)):
            for second in range(first + 1, len(pairs)):
                (row_a, shift_a), (row_b, shift_b) = sorted((pairs[first], pairs[second]))
                key = (row_a, row_b, (shift_a - shift_b) % BLOCK)
                cycles += differences.get(key, 0)
                differences[key] = differences.get(key, 0) + 1
    return cycles


def _draw_columns(generator, weights):
    degree = [0] * BLOCK_ROWS
    differences = set()
    columns = []
    for column in range(PAYLOAD_COLUMNS):
        # pick the least-used rows so that every row is covered
        order = sorted(range(BLOCK_ROWS), key=lambda row: (degree[row], generator.bits(16)))
        rows = sorted(order[:weights[column]])
        for row in rows:
            degree[row] += 1

        # draw shifts until no row pair repeats a shift difference
        while True:
            shifts = [generator.below(BLOCK) for _ in rows]
            keys = set()
            for first in range(len(rows)):
                for second in range(first + 1, len(rows)):
                    keys.add((rows[first], rows[second], (shifts[first] - shifts[second]) % BLOCK))
            if len(keys) == len(rows) * (len(rows) - 1) // 2 and not keys & differences:
                break
        differences |= keys
        columns.append(list(zip(rows, shifts)))
    return columns


def _optional_shift(generator, numerator, denominator):
    return generator.below(BLOCK) if generator.chance(numerator, denominator) else None


def build_code(seed, variant="A"):
    """Draw a code from the seed, moving to the next seed while phi is singular."""
    for attempt in range(SEED_ATTEMPTS):
        generator = Generator(seed + attempt)
        if variant == "A":
            weights = [MAX_COLUMN_WEIGHT] * PAYLOAD_COLUMNS
        else:
            weights = [3 + generator.below(2) for _ in range(PAYLOAD_COLUMNS)]
        columns = _draw_columns(generator, weights)
        t = [0] + [1 + generator.below(BLOCK - 1) for _ in range(1, T_ROWS)]
        if variant == "A":
            b0 = [generator.below(BLOCK) for _ in range(T_ROWS)]
            b1 = generator.below(BLOCK)
            e = [generator.below(BLOCK) for _ in range(GAP_ROWS)]
            d = [[_optional_shift(generator, 1, 2) for _ in range(2)] for _ in range(GAP_ROWS)]
        else:
            b0 = [_optional_shift(generator, 3, 4) for _ in range(T_ROWS)]
            b1 = _optional_shift(generator, 3, 4)
            e = [_optional_shift(generator, 3, 4) for _ in range(GAP_ROWS)]
            d = [[_optional_shift(generator, 1, 2) for _ in range(2)] for _ in range(GAP_ROWS)]

        code = Code(columns, t, b0, b1, e, d, [], seed + attempt)
        phi_inv = invert(phi_rows(code))
        if phi_inv is not None:
            code.phi_inv = phi_inv
            return code
    raise RuntimeError(f"no invertible phi from seed {seed} in {SEED_ATTEMPTS} attempts")


def describe(code):
    lines = [f"seed {code.seed}"]
    lines.append("t(1..13) " + " ".join(str(value) for value in code.t[1:]))
    lines.append("b0(0..13) " + " ".join("-" if value is None else str(value) for value in code.b0))
    lines.append(f"b1 {'-' if code.b1 is None else code.b1}")
    lines.append("e(0,1) " + " ".join("-" if value is None else str(value) for value in code.e))
    lines.append("D " + " ".join("-" if value is None else str(value) for row in code.d for value in row))
    weights = [len(pairs) for pairs in code.columns]
    lines.append(f"payload circulants {sum(weights)}, column weights {min(weights)}..{max(weights)}")
    return lines
