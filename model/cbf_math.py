"""Lane math stage: bit-exact model and cycle schedule."""

# CORDIC constants
ITERATIONS = 17
GUARD = 2
ANGLE_PI = 1 << 17
KINV = 39797
ATAN = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]

# Output scaling
OUT_BITS = 13
DEGENERATE_BITS = 5
RANK_ONE_BITS = 12
ENERGY_DROP = 14
DIVISOR_BITS = 15
ZERO_TONE_ENTRY = 1024
UNIT = 1 << 14


def bitlen(value):
    return abs(value).bit_length()


def maxabs(z):
    return max(abs(z[0]), abs(z[1]))


def size(z):
    """Ones' complement magnitude of the larger part, which sets the shifts."""
    return max(part if part >= 0 else -part - 1 for part in z)


def round_shift(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def round_shift_c(z, shift):
    return (round_shift(z[0], shift), round_shift(z[1], shift))


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cmulc(x, y):
    return (x[0] * y[0] + x[1] * y[1], x[1] * y[0] - x[0] * y[1])


def cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


def cordic_vector(x, y, z):
    if x == 0 and y == 0:
        return x, y, z
    x <<= GUARD
    y <<= GUARD
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return (x + 2) >> GUARD, (y + 2) >> GUARD, z


def cordic_rotate(z):
    x = KINV << GUARD
    y = 0
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return (x + 2) >> GUARD, (y + 2) >> GUARD


def _matrix(h):
    """A = H^H as rows a[k] = (A(k,0), A(k,1)), with the zero-tone substitute."""
    nonzero = any(h[c][k][0] or h[c][k][1] for c in range(2) for k in range(8))
    entries = [[tuple(h[c][k]) for k in range(8)] for c in range(2)]
    if not nonzero:
        entries[0][0] = (ZERO_TONE_ENTRY, 0)
        entries[1][1] = (ZERO_TONE_ENTRY, 0)
    rows = [((entries[0][k][0], -entries[0][k][1]), (entries[1][k][0], -entries[1][k][1]))
            for k in range(8)]
    return rows, entries, nonzero


def _row_product(row, w):
    return cadd(cmul(row[0], w[0]), cmul(row[1], w[1]))


def _phase_column(rows, w, phase_row, negate):
    """Rows of A u' for one column, u' being its coefficients after the phase step."""
    p = _row_product(rows[phase_row], w)
    if p == (0, 0):
        p_hat = (UNIT, 0)
    else:
        p_hat = round_shift_c(p, bitlen(size(p)) - 15)
        if negate:
            p_hat = (-p_hat[0], -p_hat[1])
    raw = [cmulc(w[0], p_hat), cmulc(w[1], p_hat)]
    shift = bitlen(max(size(raw[0]), size(raw[1]))) - 16
    w_phase = [round_shift_c(raw[0], shift), round_shift_c(raw[1], shift)]
    column = [_row_product(rows[k], w_phase) for k in range(8)]
    return column, w_phase


def _degenerate(x0, last, big0):
    """Energy test of column 0's upper rows, from their bit lengths in pass 1.

    Each upper row counts as 4^len at the column's output scale. Only rows at the
    largest upper length and one below are counted, and the rows are zeroed when
    the count stays within (2^5)^2."""
    lengths = [bitlen(size(x0[k])) for k in range(last)]
    upper = max(lengths, default=0)
    top = sum(1 for n in lengths if n and n == upper)
    below = sum(1 for n in lengths if n and n == upper - 1)
    margin = bitlen(big0) - (OUT_BITS - DEGENERATE_BITS) - upper
    if margin < 0:
        return False
    return margin >= 2 or 4 * top + below <= 4 ** (margin + 1)


def _second_lambda(column, shift, w_phase, lambda1):
    """lambda2 as the energy of column 1 over the squared norm of its coefficients."""
    energy = 1 << (ENERGY_DROP - 1)
    for x in column:
        re, im = round_shift_c(x, shift)
        energy += re * re + im * im
    norm = sum(part * part for z in w_phase for part in z)
    norm_length = bitlen(norm)
    divisor = round_shift(norm, norm_length - DIVISOR_BITS)
    reciprocal = ((1 << 31) + divisor) // (2 * divisor)
    lambda_shift = norm_length + 1 - 2 * shift
    value = round_shift((energy >> ENERGY_DROP) * reciprocal, lambda_shift)
    return min(value, lambda1), dict(energy=energy, norm=norm, divisor=divisor,
                                     reciprocal=reciprocal, lambda_shift=lambda_shift)


def lane_math_trace(h, nt, nc):
    """Every intermediate value of one tone, for the documents and the tests."""
    rows, entries, nonzero = _matrix(h)
    last = (nt - 1) & 7
    trace = {}

    # Gram matrix
    g00 = sum(entries[0][k][0] ** 2 + entries[0][k][1] ** 2 for k in range(8))
    g11 = sum(entries[1][k][0] ** 2 + entries[1][k][1] ** 2 for k in range(8))
    g01 = (0, 0)
    for k in range(8):
        g01 = cadd(g01, cmulc(entries[0][k], entries[1][k]))
    trace_t = g00 + g11
    trace_d = g00 - g11

    # Off-diagonal magnitude
    g_zero = g01 == (0, 0)
    g_shift = bitlen(size(g01)) - 15
    g_hat = round_shift_c(g01, g_shift)
    m_gain, _, _ = cordic_vector(abs(g_hat[0]), g_hat[1], 0)
    m_hat = round_shift(m_gain * KINV, 16)

    # Jacobi angle
    e_d = bitlen(trace_d)
    e_m = 0 if g_zero else bitlen(m_hat) + g_shift + 1
    joint_shift = max(e_d, e_m) - 15
    d_n = round_shift(trace_d, joint_shift)
    m_n = 0 if g_zero else round_shift(m_hat, joint_shift - g_shift - 1)
    if d_n < 0:
        rho_gain, _, two_theta = cordic_vector(-d_n, -m_n, ANGLE_PI)
    else:
        rho_gain, _, two_theta = cordic_vector(d_n, m_n, 0)
    cos_t, sin_t = cordic_rotate((two_theta + 1) >> 1)

    # Singular values
    rho = round_shift(rho_gain * KINV, 16 - joint_shift)
    lambda1 = min((trace_t + rho + 1) >> 1, (1 << 32) - 1) if nonzero else 0

    # Right singular vectors of H as coefficients of A's columns
    if g_zero:
        m_use, g_use = UNIT, (UNIT, 0)
    else:
        m_use, g_use = m_hat, g_hat
    w0 = [round_shift_c(cmul((cos_t, 0), (m_use, 0)), 15),
          round_shift_c(cmulc((sin_t, 0), g_use), 15)]
    w = [w0, [(-w0[1][0], w0[1][1]), (w0[0][0], -w0[0][1])]]

    # Column 0
    x0, _ = _phase_column(rows, w[0], last, False)
    big0 = max(size(x) for x in x0)
    shift0 = bitlen(big0) - OUT_BITS
    degenerate = _degenerate(x0, last, big0)
    v0 = []
    for k in range(8):
        value = round_shift_c(x0[k], shift0)
        if degenerate and k < last:
            value = (0, 0)
        if k == last:
            value = (value[0], 0)
        v0.append(value)

    # Row pair for a rank-one column 1
    best_row, best_value, best_size = 0, (0, 0), 0
    for k in range(last):
        if maxabs(v0[k]) > best_size:
            best_row, best_value, best_size = k, v0[k], maxabs(v0[k])
    last_value = v0[last][0]
    sub_row = cmul(best_value, (-last_value, 0))
    sub_last = cmulc(best_value, best_value)
    sub_shift = max(bitlen(best_size) + bitlen(last_value), 2 * bitlen(best_size) + 1) - OUT_BITS
    sub_row = round_shift_c(sub_row, sub_shift)
    sub_last = round_shift_c(sub_last, sub_shift)

    # Column 1
    phase_row = 0 if degenerate else last
    x1, w1_phase = _phase_column(rows, w[1], phase_row, degenerate)
    big1 = max(size(x) for x in x1)
    shift1 = bitlen(big1) - OUT_BITS
    rank_one = bitlen(big1) + RANK_ONE_BITS <= bitlen(big0)
    lambda2, lambda2_trace = _second_lambda(x1, shift1, w1_phase, lambda1)
    v1 = []
    for k in range(8):
        if nc != 2:
            value = (0, 0)
        elif rank_one:
            if best_size == 0:
                value = (-(1 << 12), 0) if k == 0 else (0, 0)
            elif k == best_row:
                value = sub_row
            elif k == last:
                value = sub_last
            else:
                value = (0, 0)
        else:
            value = round_shift_c(x1[k], shift1)
            if k == phase_row:
                value = (value[0], 0)
        v1.append(value)

    trace.update(
        g00=g00, g11=g11, g01=g01, t=trace_t, d=trace_d, g_shift=g_shift, g_hat=g_hat,
        m_hat=m_hat, joint_shift=joint_shift, d_n=d_n, m_n=m_n, two_theta=two_theta,
        cos=cos_t, sin=sin_t, rho=rho, w=w, degenerate=degenerate, rank_one=rank_one,
        shift0=shift0, shift1=shift1, big0=big0, big1=big1, nonzero=nonzero,
        **lambda2_trace,
    )
    v = [[v0[k], v1[k]] for k in range(8)]
    return dict(v=v, lambda1=lambda1, lambda2=lambda2, trace=trace)


def lane_math(h, exp, cfg):
    result = lane_math_trace(h, cfg["nt"], cfg["nc"])
    return dict(v=result["v"], lambda1=result["lambda1"], lambda2=result["lambda2"])


def pack_v(v):
    data = 0
    for k in range(8):
        for c in range(2):
            re, im = v[k][c]
            field = ((im & 0x3FFFF) << 18) | (re & 0x3FFFF)
            data |= field << (36 * (2 * k + c))
    return data


# Schedule steps, counted from the cycle after the meta beat. The names match
# the step constants of the RTL sequencer.
LOAD_CYCLES = 4
STEPS = dict(
    gram_capture=12, diff_length=13, g_shift=22, vector_g=23, m_gain=41,
    m_capture=47, joint_length=48, joint_shift=49, vector_joint=50,
    rho_gain=68, rotate=69, rho_capture=74, lambda_=75, w_issue=87,
    w0_capture=93, p0_issue=94, w1_capture=95, p0_capture=103,
    phase0_issue=104, raw0_size=111, wp_col0=114, pass1_col0=116,
    pass2_col0=132, p1_issue=148, pair_issue=153, p1_capture=156, phase1_issue=157,
    pair_last=159, pair_row=161, raw1_size=164, wp_col1=167, pass1_col1=169,
    norm_issue=185, pass2_col1=189, norm_capture=193, divisor=196, divide=197,
    release=204, lambda2_issue=215, lambda2=221, last=222,
)
_S = STEPS

# Work per cycle range: (first, last, unit, work, waits for)
SCHEDULE = [
    (0, 7, "mac", "issue |H(0,k)|^2 and |H(1,k)|^2 for k = 0..7", "load"),
    (8, 15, "mac", "issue H(0,k) conj(H(1,k)) for k = 0..7", "load"),
    (_S["gram_capture"], _S["gram_capture"], "scalar", "t = g00 + g11, d = g00 - g11", "mac"),
    (_S["diff_length"], _S["diff_length"], "length", "bit length of |d|", "t, d"),
    (_S["g_shift"] - 2, _S["g_shift"], "length, shift", "g_hat", "mac"),
    (_S["vector_g"], _S["vector_g"] + ITERATIONS, "cordic", "vector (|Re g_hat|, Im g_hat): K m", "g_hat"),
    (_S["m_gain"], _S["m_gain"] + 1, "mac", "issue K m x 1/K, two halves", "cordic"),
    (_S["m_capture"], _S["m_capture"], "shift", "m_hat", "mac"),
    (_S["joint_length"], _S["joint_length"], "length", "joint shift of (d, 2m)", "m_hat"),
    (_S["joint_shift"], _S["joint_shift"], "shift", "d_n and m_n", "joint shift"),
    (_S["vector_joint"], _S["vector_joint"] + ITERATIONS, "cordic", "vector (d_n, m_n): K rho, 2 theta", "d_n, m_n"),
    (_S["rho_gain"], _S["rho_gain"] + 1, "mac", "issue K rho x 1/K, two halves; theta = (2 theta + 1) >> 1", "cordic"),
    (_S["rotate"], _S["rotate"] + ITERATIONS, "cordic", "rotate (1/K, 0) by theta: cos, sin", "theta"),
    (_S["rho_capture"], _S["lambda_"] + 1, "shift", "rho, then lambda1 over two steps", "mac"),
    (_S["w_issue"], _S["w_issue"] + 3, "mac", "issue c m_hat and s conj(g_hat), two halves each", "cos, sin"),
    (_S["w0_capture"], _S["w1_capture"], "shift", "w = product >> 15", "mac"),
    (_S["p0_issue"], _S["p0_issue"] + 2, "mac", "issue p0 = A(nt-1, :) w, two issues", "w"),
    (_S["p0_capture"] - 2, _S["p0_capture"], "length, shift", "p0_hat", "mac"),
    (_S["phase0_issue"], _S["phase0_issue"] + 7, "mac", "issue w conj(p0_hat) twice, two halves each", "p0_hat"),
    (_S["raw0_size"], _S["wp_col0"] + 2, "length, shift", "w' normalized to 16 bits", "mac"),
    (_S["pass1_col0"], _S["pass1_col0"] + 15, "mac", "pass 1, column 0: rows of A w'", "w'"),
    (_S["pass1_col0"] + 7, _S["pass1_col0"] + 21, "length", "row maxima and upper-row counts, column 0", "mac"),
    (_S["pass2_col0"], _S["pass2_col0"] + 15, "mac", "pass 2, column 0: rows of A w'", "w'"),
    (_S["pass2_col0"] + 6, _S["pass2_col0"] + 21, "shift", "degenerate test, write V(k, 0) a step later", "row maxima"),
    (_S["p1_issue"], _S["p1_issue"] + 1, "mac", "issue p1 = A(nt-1 or 0, :) w2", "degenerate test"),
    (_S["pair_issue"], _S["pair_issue"] + 3, "mac", "issue |v|^2 and -a v of the rank-one row pair, two halves each", "V(k, 0)"),
    (_S["p1_capture"] - 2, _S["p1_capture"], "length, shift", "p1_hat", "mac"),
    (_S["phase1_issue"], _S["phase1_issue"] + 7, "mac", "issue w2 conj(p1_hat) twice, two halves each", "p1_hat"),
    (_S["pair_last"], _S["pair_row"], "shift", "row pair, rounded", "mac"),
    (_S["raw1_size"], _S["wp_col1"] + 2, "length, shift", "w2' normalized to 16 bits", "mac"),
    (_S["pass1_col1"], _S["pass1_col1"] + 15, "mac", "pass 1, column 1: rows of A w2'", "w2'"),
    (_S["pass1_col1"] + 7, _S["pass1_col1"] + 21, "length", "row maxima, column 1, rank-one test", "mac"),
    (_S["norm_issue"], _S["norm_issue"] + 3, "mac", "issue |w2'|^2, two halves per entry", "w2'"),
    (_S["pass2_col1"], _S["pass2_col1"] + 15, "mac", "pass 2, column 1: rows of A w2'", "w2'"),
    (_S["norm_capture"], _S["divisor"], "length, shift", "divisor = |w2'|^2 normalized to 15 bits", "mac"),
    (_S["divide"], _S["divide"] + 16, "divider", "reciprocal 2^30 / divisor rounded half up, one bit per step", "divisor"),
    (_S["pass2_col1"] + 6, _S["pass2_col1"] + 21, "shift", "write V(k, 1) or the row pair a step later", "output shift"),
    (_S["pass2_col1"] + 7, _S["lambda2_issue"] - 1, "squarer", "energy of the rounded V(k, 1)", "V(k, 1)"),
    (_S["release"] + 1, _S["last"], "load", "load_ready: the next tone may load", "last pass issue"),
    (_S["lambda2_issue"], _S["lambda2_issue"] + 1, "mac", "issue energy x reciprocal, two halves", "energy, reciprocal"),
    (_S["lambda2"], _S["last"], "shift", "lambda2, then the clamp to lambda1", "mac"),
    (_S["last"] + 1, _S["last"] + 1, "control", "v_valid", "last write"),
]


def cycles_per_tone():
    """Cycles from load beat 0 to v_valid at Nt = 8, Nc = 2, for back-to-back beats."""
    return LOAD_CYCLES + STEPS["last"] + 1


def tone_interval():
    """Cycles between tone starts when the next tone loads during the last steps."""
    return STEPS["last"] + 2


def busy_cycles(unit):
    """Cycles in which a unit is busy, from the schedule."""
    cycles = set()
    for first, last, name, _, _ in SCHEDULE:
        if unit in name.split(", "):
            cycles.update(range(first, last + 1))
    return len(cycles)
