"""Angle engine reference model of chebec_cbf."""

# Datapath widths
DATA_BITS = 18
ANGLE_BITS = 18
ITERATIONS = 12

# Operands enter at 2^15 per unit and are kept at 2^16 per unit
INPUT_SHIFT = 1

# A rotating vectoring shifts its operand left until the larger part reaches
# bit 14, so that the shifts of the micro-rotations round at full precision.
# The shift is taken from the parts as read, a negative part by its inverse
# (its magnitude less one), so the larger part ends at or below 2^15, and a
# vector of length 2^15 x sqrt(2) grows to 76,300 in the loop, which fits.
# None leaves the operand at its register scale.
OPERAND_MSB = 14

# Angle unit is 2 pi / 2^18, so a quadrant is 2^16
QUADRANT = 1 << (ANGLE_BITS - 2)

# atan(2^-i) in angle units, rounded to nearest
ATAN_TABLE = (32768, 19344, 10221, 5188, 2604, 1303,
              652, 326, 163, 81, 41, 20)

# Codebook field to (phi bits, psi bits)
CODEBOOK_BITS = {0: (4, 2), 1: (6, 4), 2: (7, 5), 3: (9, 7)}

# Slot schedule
SLOT_CYCLES = 15
SLOTS = 15
LOAD_CYCLE = 0
LAST_ITERATION_CYCLE = ITERATIONS
QUANTIZE_CYCLE = ITERATIONS + 1
WRITE_CYCLE = ITERATIONS + 2


def _wrap(value, bits=DATA_BITS):
    """Two's complement wrap to the register width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def gain_correct(value):
    """Multiply by 1/K with the two-stage shift-add of the RTL.

    The sum 1/2 + 1/8 - 1/64 - 1/512 - 1/4096 + 1/16384 is 0.6072388, which is
    2.3e-5 below 1/K for 12 iterations, so corrected values never grow.
    """
    high = _wrap((value >> 1) + (value >> 3) - (value >> 6))
    low = _wrap((value >> 14) - (value >> 9) - (value >> 12))
    return _wrap(high + low)


def quadrant_of(x, y):
    """Quadrant q that puts (x, y) at an angle in [q pi/2, (q+1) pi/2)."""
    if x > 0 and y >= 0:
        return 0
    if x <= 0 and y > 0:
        return 1
    if x < 0 and y <= 0:
        return 2
    return 3


def quadrant_rotate(x, y, quadrant):
    """Rotate (x, y) by -quadrant * pi/2 exactly."""
    if quadrant == 0:
        return x, y
    if quadrant == 1:
        return y, _wrap(-x)
    if quadrant == 2:
        return _wrap(-x), _wrap(-y)
    return _wrap(-y), x


def operand_shift(x, y):
    """Left shift of the operand (x, y) as read, before the pre-rotation."""
    if OPERAND_MSB is None:
        return 0
    either = (x if x >= 0 else ~x) | (y if y >= 0 else ~y)
    return max(0, OPERAND_MSB + 1 - either.bit_length())


def scale_back(value, shift):
    """value / 2^shift, rounded to nearest with halves up."""
    if shift == 0:
        return value
    return _wrap((value + (1 << (shift - 1))) >> shift)


def vector(x, y, followers=()):
    """One vectoring of the loop with its follower pairs.

    Returns dict(quadrant, residual, angle, x, followers, shift, held).
    angle is the 18-bit angle in [0, 2 pi) before quantization. A pair with
    y = 0 after the quadrant pre-rotation (this includes the zero vector)
    is held: no micro-rotation, no gain correction. A rotating vectoring
    runs on the operand shifted left by operand_shift and scales its
    magnitude back after the gain correction; the followers keep their scale.
    """
    if x == 0 and y == 0:
        return dict(quadrant=0, residual=0, angle=0, x=0,
                    followers=list(followers), shift=0, held=True)

    shift = operand_shift(x, y)
    quadrant = quadrant_of(x, y)
    x, y = quadrant_rotate(x, y, quadrant)
    pairs = [quadrant_rotate(a, b, quadrant) for a, b in followers]

    if y == 0:
        angle = quadrant * QUADRANT
        return dict(quadrant=quadrant, residual=0, angle=angle, x=x,
                    followers=pairs, shift=0, held=True)

    x, y = x << shift, y << shift
    residual = 0
    for i in range(ITERATIONS):
        clockwise = y >= 0
        if clockwise:
            x, y = _wrap(x + (y >> i)), _wrap(y - (x >> i))
            residual = _wrap(residual + ATAN_TABLE[i], ANGLE_BITS)
            pairs = [(_wrap(a + (b >> i)), _wrap(b - (a >> i)))
                     for a, b in pairs]
        else:
            x, y = _wrap(x - (y >> i)), _wrap(y + (x >> i))
            residual = _wrap(residual - ATAN_TABLE[i], ANGLE_BITS)
            pairs = [(_wrap(a - (b >> i)), _wrap(b + (a >> i)))
                     for a, b in pairs]

    residual = min(max(residual, 0), QUADRANT - 1)
    angle = quadrant * QUADRANT + residual
    return dict(quadrant=quadrant, residual=residual, angle=angle,
                x=scale_back(gain_correct(x), shift),
                followers=[(gain_correct(a), gain_correct(b))
                           for a, b in pairs],
                shift=shift, held=False)


def phi_index(result, bits):
    """phi index, floor(phi / (2 pi / 2^b)) modulo 2^b."""
    return (result["angle"] >> (ANGLE_BITS - bits)) & ((1 << bits) - 1)


def psi_index(result, bits):
    """psi index, floor(psi / (pi / 2^(b+1))) saturated to 0 .. 2^b - 1."""
    if result["quadrant"] == 0:
        return result["residual"] >> (ANGLE_BITS - 2 - bits)
    if result["quadrant"] == 1:
        return (1 << bits) - 1
    return 0


def _geometry(cfg):
    nt = min(max(cfg["nt"], 2), 8)
    two_columns = cfg["nc"] == 2
    return nt, two_columns


def slot_operations(slot):
    """Operations of one slot: (phi, psi), each None or (column, row, diag).

    Rows and columns are 0-based. A phi operation vectors V(row, column); a
    psi operation vectors (V(diag, column), V(row, column)).
    """
    phi = None
    psi = None
    if slot <= 6:
        phi = (0, slot, None)
    elif slot <= 12:
        phi = (1, slot - 6, None)
    if 2 <= slot <= 8:
        psi = (0, slot - 1, 0)
    elif slot >= 9:
        psi = (1, slot - 7, 1)
    return phi, psi


SCHEDULE = [slot_operations(slot) for slot in range(SLOTS)]


def cycles_per_tone():
    """Cycles of the angle stage's schedule for any tone."""
    return SLOTS * SLOT_CYCLES


def operation_active(operation, nt, two_columns, is_phi):
    column, row, _ = operation
    if column == 1 and not two_columns:
        return False
    if is_phi:
        return row <= nt - 2
    return row <= nt - 1


def standard_order(nt, two_columns):
    """Keys ('phi' or 'psi', column, row) in the standard order, 0-based."""
    keys = [("phi", 0, k) for k in range(nt - 1)]
    keys += [("psi", 0, k) for k in range(1, nt)]
    if two_columns:
        keys += [("phi", 1, k) for k in range(1, nt - 1)]
        keys += [("psi", 1, k) for k in range(2, nt)]
    return keys


def tone_angles(v, cfg):
    """Quantized angles of one tone in the standard order.

    v: 8 rows of [(re, im) column 0, (re, im) column 1] at 2^15 per unit.
    cfg: dict with nt, nc and codebook. Returns dict(phi, psi, bits, nbits)
    and, for analysis, raw (angle before quantization per key) and vectorings
    (operands and results of every active vectoring).
    """
    nt, two_columns = _geometry(cfg)
    phi_bits, psi_bits = CODEBOOK_BITS[cfg["codebook"] & 3]

    # Scale to the internal format
    work = [[[_wrap(part << INPUT_SHIFT) for part in v[row][column]]
             for column in range(2)] for row in range(8)]

    indices = {}
    raw = {}
    vectorings = []
    for slot in range(SLOTS):
        phi_op, psi_op = SCHEDULE[slot]
        writes = []

        # Phi loop
        if phi_op and operation_active(phi_op, nt, two_columns, True):
            column, row, _ = phi_op
            re, im = work[row][column]
            followers = [tuple(work[row][1])] if column == 0 else []
            result = vector(re, im, followers)
            writes.append((row, column, 0, result["x"]))
            if column == 0:
                a, b = result["followers"][0]
                writes.append((row, 1, 0, a))
                writes.append((row, 1, 1, b))
            key = ("phi", column, row)
            indices[key] = phi_index(result, phi_bits)
            raw[key] = result["angle"]
            vectorings.append((key, re, im, result))

        # Psi loop
        if psi_op and operation_active(psi_op, nt, two_columns, False):
            column, row, diag = psi_op
            x = work[diag][column][0]
            y = work[row][column][0]
            followers = []
            if column == 0:
                followers = [(work[0][1][0], work[row][1][0]),
                             (work[0][1][1], work[row][1][1])]
            result = vector(x, y, followers)
            writes.append((diag, column, 0, result["x"]))
            if column == 0:
                (re_top, re_row), (im_top, im_row) = result["followers"]
                writes += [(0, 1, 0, re_top), (0, 1, 1, im_top),
                           (row, 1, 0, re_row), (row, 1, 1, im_row)]
            key = ("psi", column, row)
            indices[key] = psi_index(result, psi_bits)
            raw[key] = result["angle"]
            vectorings.append((key, x, y, result))

        # Write back at the end of the slot
        for row, column, part, value in writes:
            work[row][column][part] = value

    # Pack in the standard order, first index at bit 0
    order = standard_order(nt, two_columns)
    bits = 0
    nbits = 0
    phis = []
    psis = []
    for key in order:
        width = phi_bits if key[0] == "phi" else psi_bits
        bits |= indices[key] << nbits
        nbits += width
        (phis if key[0] == "phi" else psis).append(indices[key])

    return dict(phi=phis, psi=psis, bits=bits, nbits=nbits,
                raw=raw, vectorings=vectorings)
