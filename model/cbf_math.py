"""Lane math stage: bit-exact model and cycle schedule."""

from math import isqrt

# CORDIC constants
ITERATIONS = 17
GUARD = 2
ANGLE_PI = 1 << 17
KINV = 39797
ATAN = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]

# Word sizes
MANTISSA_BITS = 17
C_BITS = 16
OUT_BITS = 13
DEGENERATE_BITS = 5
ZERO_TONE_ENTRY = 1024
UNIT = 1 << 14
ROOT_SUBSTITUTE = 1 << 17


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


def conj(z):
    return (z[0], -z[1])


def scale_c(z, k):
    return (z[0] * k, z[1] * k)


def normalize(value, bits=MANTISSA_BITS):
    """Real value rounded to a mantissa below 2^bits: (mantissa, exponent)."""
    shift = max(bitlen(value) - bits, 0)
    return round_shift(value, shift), shift


def normalize_c(z, bits=MANTISSA_BITS):
    shift = max(bitlen(size(z)) - bits, 0)
    return round_shift_c(z, shift), shift


def root(value):
    """Square root rounded half up, with an even pre-shift to at most 36 bits."""
    if value == 0:
        return 0, 0
    half_shift = max((bitlen(value) - 35) // 2, 0)
    radicand = round_shift(value, 2 * half_shift)
    return (isqrt(4 * radicand) + 1) >> 1, half_shift


def unit_range(value):
    """Positive value shifted either way to [2^16, 2^17]: (mantissa, exponent)."""
    shift = bitlen(value) - MANTISSA_BITS
    return round_shift(value, shift), shift


def reciprocal(value):
    """2^33 / value rounded half up for a value normalized to [2^16, 2^17)."""
    return ((1 << 34) + value) // (2 * value)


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
    """Columns of A = H^H, with the zero-tone substitute."""
    nonzero = any(h[c][k][0] or h[c][k][1] for c in range(2) for k in range(8))
    entries = [[tuple(h[c][k]) for k in range(8)] for c in range(2)]
    if not nonzero:
        entries[0][0] = (ZERO_TONE_ENTRY, 0)
        entries[1][1] = (ZERO_TONE_ENTRY, 0)
    columns = [[conj(entries[c][k]) for k in range(8)] for c in range(2)]
    return columns, nonzero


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


def _rows(a, c_hat, coefficient_a, coefficient_c):
    """Rows of one V column before the output shift: Ka a(k) 2^(ea) + Kc c(k) 2^(ec)."""
    (ka, ea), (kc, ec) = coefficient_a, coefficient_c
    # Leave a term that is exactly zero out of the common exponent
    a_zero = ka == (0, 0)
    c_zero = kc == (0, 0) or all(value == (0, 0) for value in c_hat)
    if a_zero and not c_zero:
        base = ec
    elif c_zero and not a_zero:
        base = ea
    else:
        base = min(ea, ec)
    rows = []
    for k in range(8):
        term_a = (0, 0) if a_zero else scale_c(cmul(ka, a[k]), 1 << (ea - base))
        term_c = (0, 0) if c_zero else scale_c(cmul(kc, c_hat[k]), 1 << (ec - base))
        rows.append(cadd(term_a, term_c))
    return rows


def _phase(rows, phase_row, negate):
    """Phase reference of a column: its phase-row entry scaled to [2^14, 2^15]."""
    p = rows[phase_row]
    if p == (0, 0):
        return (UNIT, 0)
    p_hat = round_shift_c(p, bitlen(size(p)) - 15)
    return (-p_hat[0], -p_hat[1]) if negate else p_hat


def _turn(coefficient, p_hat):
    """Coefficient times conj(p_hat), renormalized to 17 bits."""
    value, exponent = coefficient
    mantissa, shift = normalize_c(cmulc(value, p_hat))
    return mantissa, exponent + shift


def lane_math_trace(h, nt, nc):
    """Every intermediate value of one tone, for the documents and the tests."""
    columns, nonzero = _matrix(h)
    last = (nt - 1) & 7

    # Norms and inner product of A's columns
    n0 = sum(x[0] ** 2 + x[1] ** 2 for x in columns[0])
    n1 = sum(x[0] ** 2 + x[1] ** 2 for x in columns[1])
    g = (0, 0)
    for k in range(8):
        g = cadd(g, cmulc(columns[1][k], columns[0][k]))
    trace_t = n0 + n1

    # Pivot: the reflector H1 is built on the stronger column a
    swap = n1 > n0
    a = columns[1] if swap else columns[0]
    b = columns[0] if swap else columns[1]
    n, m = (n1, n0) if swap else (n0, n1)
    gamma = conj(g) if swap else g
    det = n * m - gamma[0] ** 2 - gamma[1] ** 2

    # Column 1 after H1 in exact form: c = n b - gamma a, orthogonal to a
    c = [cadd(scale_c(b[k], n), scale_c(cmul(gamma, a[k]), -1)) for k in range(8)]
    big_c = max(size(x) for x in c)
    c_shift = max(bitlen(big_c) - C_BITS, 0)
    c_hat = [round_shift_c(x, c_shift) for x in c]

    # |gamma| by CORDIC
    g_zero = gamma == (0, 0)
    g_shift = bitlen(size(gamma)) - 15
    g_hat = round_shift_c(gamma, g_shift)
    m_gain, _, _ = cordic_vector(abs(g_hat[0]), g_hat[1], 0)
    m_hat = round_shift(m_gain * KINV, 16)
    if g_zero:
        m_use, g_use, g_shift = UNIT, (UNIT, 0), 0
    else:
        m_use, g_use = m_hat, g_hat

    # sigma1 sigma2 = sqrt(det), the norm of H1's reflected column over |r00|
    rank_one = det == 0
    s_root, s_shift = root(det)
    if rank_one:
        s_root, s_shift = ROOT_SUBSTITUTE, 0

    # Jacobi step on alpha R = [[n, |gamma|], [0, sqrt(det)]]
    top = max(bitlen(n), bitlen(m_hat) + g_shift if not g_zero else 0,
              bitlen(s_root) + s_shift if not rank_one else 0)
    joint = top - MANTISSA_BITS
    r_a = round_shift(n, joint)
    r_b = 0 if g_zero else round_shift(m_hat, joint - g_shift)
    r_d = 0 if rank_one else round_shift(s_root, joint - s_shift)
    x_j = r_a * r_a + r_b * r_b - r_d * r_d
    y_j = 2 * r_b * r_d
    vector_shift = bitlen(max(abs(x_j), y_j)) - 15
    x_n = round_shift(x_j, vector_shift)
    y_n = round_shift(y_j, vector_shift)
    if x_n < 0:
        delta_gain, _, two_theta = cordic_vector(-x_n, -y_n, ANGLE_PI)
    else:
        delta_gain, _, two_theta = cordic_vector(x_n, y_n, 0)
    theta = (two_theta + 1) >> 1
    cos_t, sin_t = cordic_rotate(theta)

    # Singular values: Delta = sigma1^2 - sigma2^2 from the vectoring
    n_hat, n_exp = unit_range(n)
    delta_j = round_shift(delta_gain * KINV, 16)
    delta = round_shift(delta_j * reciprocal(n_hat), 33 + n_exp - vector_shift - 2 * joint)
    lambda1 = min((trace_t + delta + 1) >> 1, (1 << 32) - 1) if nonzero else 0
    lambda2 = 0
    if lambda1 and det:
        l_hat, l_exp = unit_range(lambda1)
        d_hat, d_exp = normalize(det)
        lambda2 = min(round_shift(d_hat * reciprocal(l_hat), 33 + l_exp - d_exp), lambda1)

    # Coefficients of Q e0 (on a) and Q e1 (on c) for each column of V
    cos_m = round_shift(cos_t * m_use, 15)
    sin_m = round_shift(sin_t * m_use, 15)
    cos_g = round_shift_c(scale_c(conj(g_use), cos_t), 15)
    sin_g = round_shift_c(scale_c(conj(g_use), sin_t), 15)
    root_exp = s_shift - c_shift
    coefficients = []
    for weight_a, weight_c in ((cos_m, sin_g), (-sin_m, cos_g)):
        ka, ka_shift = normalize(weight_a * s_root)
        coefficients.append((((ka, 0), ka_shift + root_exp), (weight_c, 0)))

    # Column 0
    rows0 = _rows(a, c_hat, *coefficients[0])
    p0 = _phase(rows0, last, False)
    turned0 = [_turn(x, p0) for x in coefficients[0]]
    x0 = _rows(a, c_hat, *turned0)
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
    rows1 = _rows(a, c_hat, *coefficients[1])
    p1 = _phase(rows1, phase_row, degenerate)
    turned1 = [_turn(x, p1) for x in coefficients[1]]
    x1 = _rows(a, c_hat, *turned1)
    big1 = max(size(x) for x in x1)
    shift1 = bitlen(big1) - OUT_BITS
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

    trace = dict(
        n0=n0, n1=n1, g=g, t=trace_t, swap=swap, n=n, m=m, gamma=gamma, det=det,
        c_shift=c_shift, g_shift=g_shift, g_hat=g_hat, m_hat=m_hat, s_root=s_root,
        s_shift=s_shift, joint=joint, r=(r_a, r_b, r_d), x_n=x_n, y_n=y_n,
        two_theta=two_theta, cos=cos_t, sin=sin_t, delta=delta, coefficients=coefficients,
        turned=(turned0, turned1), p=(p0, p1), degenerate=degenerate, rank_one=rank_one,
        shift0=shift0, shift1=shift1, big0=big0, big1=big1, nonzero=nonzero,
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
# the step constants of the RTL sequencer. A MAC issue at step s is in the
# accumulator at s + 5, its bit length at s + 6 and the rounded value at s + 7.
LOAD_CYCLES = 4
STEPS = dict(
    norm_capture=12, pivot=13, n_reciprocal=15, product_nm=16, gamma_capture=20,
    product_gamma=21, gamma_shift=22, vector_gamma=23, pass1_c=24, det_capture=28,
    det_shift=30, root_det=31, m_gain=56, c_shift=62, joint_length=63, joint_shift=64,
    jacobi_issue=65, pass2_c=67, vector_shift=72, vector_jacobi=74, theta=93, rotate=94,
    delta_gain=99, delta_issue=106, lambda1=113, l_reciprocal=115, weight_issue=112,
    root_weight=122, p0_issue=130, p1_issue=132, lambda2_issue=136, turn0_issue=139,
    turn1_issue=142, pass1_col0=148, pass2_col0=164, degenerate=171, pass1_col1=180,
    pair_issue=196, pass2_col1=198, release=213, last=220,
)
_S = STEPS

# Work per cycle range: (first, last, unit, work, waits for)
SCHEDULE = [
    (0, 7, "mac", "Issue |H(0,k)|^2 and |H(1,k)|^2 for n0 and n1", "load"),
    (8, 15, "mac", "Issue H(0,k) conj(H(1,k)) for g", "load"),
    (_S["norm_capture"], _S["pivot"], "scalar", "Form t = n0 + n1, pivot, select n and m", "mac"),
    (_S["n_reciprocal"], _S["n_reciprocal"] + 17, "divider", "Reciprocal of n, normalized", "pivot"),
    (_S["product_nm"], _S["product_nm"] + 3, "mac", "Issue n m, four partial products", "pivot"),
    (_S["gamma_capture"], _S["gamma_shift"], "length, shift", "Capture gamma, form g_hat", "mac"),
    (_S["product_gamma"], _S["product_gamma"] + 2, "mac", "Issue -|gamma|^2, three partial products", "gamma"),
    (_S["vector_gamma"], _S["vector_gamma"] + ITERATIONS, "cordic", "Vector g_hat for K |gamma|", "g_hat"),
    (_S["pass1_c"], _S["pass1_c"] + 31, "mac", "Pass 1 of c = n b - gamma a, four issues a row", "gamma"),
    (_S["det_capture"], _S["det_shift"], "length, shift", "Capture det, shift the radicand", "mac"),
    (_S["root_det"], _S["root_det"] + 18, "root", "Square root of det, one bit a step", "det"),
    (_S["m_gain"], _S["m_gain"], "mac", "Issue K |gamma| x 1/K", "cordic"),
    (_S["c_shift"], _S["c_shift"], "length", "Largest part of c, shift of c", "mac"),
    (_S["joint_length"], _S["joint_shift"], "length, shift", "Bring r_a, r_b, r_d to one scale", "m_hat, root"),
    (_S["jacobi_issue"], _S["jacobi_issue"] + 1, "mac", "Issue X = r_a^2 + r_b^2 - r_d^2 and Y = 2 r_b r_d", "r"),
    (_S["pass2_c"], _S["pass2_c"] + 31, "mac", "Pass 2 of c, ch(k) written into the V column 1 slots at 76 + 4k", "c shift"),
    (_S["vector_shift"], _S["vector_shift"] + 1, "length, shift", "Bring X and Y to one scale", "mac"),
    (_S["vector_jacobi"], _S["vector_jacobi"] + ITERATIONS, "cordic", "Vector (X, Y) for K Delta and 2 theta", "X, Y"),
    (_S["theta"], _S["theta"], "scalar", "Round theta = (2 theta + 1) >> 1", "cordic"),
    (_S["rotate"], _S["rotate"] + ITERATIONS, "cordic", "Rotate (1/K, 0) by theta for cos and sin", "theta"),
    (_S["delta_gain"], _S["delta_gain"], "mac", "Issue K Delta x 1/K", "cordic"),
    (_S["delta_issue"], _S["delta_issue"], "mac", "Issue Delta x 2^33 / n", "Delta, divider"),
    (_S["lambda1"], _S["lambda1"] + 1, "scalar", "Form lambda1 = (t + Delta + 1) >> 1", "mac"),
    (_S["l_reciprocal"], _S["l_reciprocal"] + 17, "divider", "Reciprocal of lambda1, normalized", "lambda1"),
    (_S["weight_issue"], _S["weight_issue"] + 2, "mac", "Issue cos m, sin m, sin conj(g), cos conj(g)", "cos, sin"),
    (_S["root_weight"], _S["root_weight"], "mac", "Issue Ka = (cos m or -sin m) sqrt(det)", "weights"),
    (_S["p0_issue"], _S["p0_issue"] + 1, "mac", "Issue row r of column 0", "Ka, Kc"),
    (_S["p1_issue"], _S["p1_issue"] + 3, "mac", "Issue rows r and 0 of column 1", "Ka, Kc"),
    (_S["lambda2_issue"], _S["lambda2_issue"], "mac", "Issue det x 2^33 / lambda1", "divider"),
    (_S["lambda2_issue"] + 6, _S["lambda2_issue"] + 7, "shift", "Round lambda2, then take the minimum with lambda1", "mac"),
    (_S["turn0_issue"], _S["turn0_issue"] + 1, "mac", "Issue Ka conj(p0) and Kc conj(p0)", "p0"),
    (_S["turn1_issue"], _S["turn1_issue"] + 3, "mac", "Issue Ka conj(p1) and Kc conj(p1) for both phase rows", "p1"),
    (_S["pass1_col0"], _S["pass1_col0"] + 15, "mac", "Pass 1 of column 0, two issues a row", "turned coefficients"),
    (_S["pass2_col0"], _S["pass2_col0"] + 15, "mac", "Pass 2 of column 0, V(k, 0) written at 172 + 2k", "column 0 shift"),
    (_S["degenerate"], _S["degenerate"], "scalar", "Degenerate test, choose the phase row of column 1", "pass 1 lengths"),
    (_S["pass1_col1"], _S["pass1_col1"] + 15, "mac", "Pass 1 of column 1", "degenerate test"),
    (_S["pair_issue"], _S["pair_issue"] + 1, "mac", "Issue |v|^2 and -a v of the rank-one row pair", "V(k, 0)"),
    (_S["pass2_col1"], _S["pass2_col1"] + 15, "mac", "Pass 2 of column 1, V(k, 1) written at 206 + 2k", "column 1 shift"),
    (_S["release"] + 1, _S["last"], "load", "Raise load_ready, the next tone may load", "last read of the tone"),
    (_S["last"] + 1, _S["last"] + 1, "control", "Raise v_valid", "last write"),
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
