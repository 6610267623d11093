#!/usr/bin/env python3
"""Reflector QR trials for the math stage."""

import argparse
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "math"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "angle"))

import cbf_math as cm  # noqa: E402
import accuracy  # noqa: E402

# Unit widths of the present datapath, as mantissa bits (a value may round up to 2^bits)
PRESENT = dict(root=18, scalar=17, recip=17, t=18)

# Widths that a result rounds to whatever the attempt
NARROW = 17
T2_BITS = 18


class TrialError(Exception):
    pass


def fit(value, bits):
    """Real value rounded to at most bits of magnitude: (mantissa, exponent)."""
    shift = max(cm.bitlen(value) - bits, 0)
    return cm.round_shift(value, shift), shift


def fit_c(z, bits):
    shift = max(cm.bitlen(cm.size(z)) - bits, 0)
    return cm.round_shift_c(z, shift), shift


def shifted(value, shift):
    """Exact left shift by a non-negative amount."""
    if shift < 0:
        raise TrialError("negative exact shift %d" % shift)
    return value << shift


def wide_root(value, bits):
    """sqrt(value) 2^k rounded half up, on a radicand of 2 bits: (root, k)."""
    k = (2 * bits - cm.bitlen(value)) // 2
    if k < 0:
        raise TrialError("radicand of %d bits does not fit a %d-bit root" % (cm.bitlen(value), bits))
    radicand = value << (2 * k)
    return (math.isqrt(4 * radicand) + 1) >> 1, k


def inverse(value, scalar_bits, recip_bits):
    """1 / value as (mantissa, exponent).

    Up to 17 bits this is the present divider on the value's top 17 bits. Wider
    results take one Newton step r1 = r0 (2 - y r0) on the MAC, with y rounded
    to scalar_bits and the correction and the result rounded to recip_bits."""
    if recip_bits <= NARROW:
        unit, exponent = cm.unit_range(value)
        return cm.reciprocal(unit), -33 - exponent
    shift = cm.bitlen(value) - scalar_bits
    mantissa = cm.round_shift(value, shift)
    seed = cm.reciprocal(cm.round_shift(mantissa, scalar_bits - NARROW))
    scale = 16 + scalar_bits
    correction, correction_shift = fit((2 << scale) - mantissa * seed, recip_bits)
    result, result_shift = fit(seed * correction, recip_bits)
    return result, result_shift + correction_shift - 2 * scale - shift


def block(rows, bits=cm.C_BITS):
    """Rows rounded to one block exponent, the largest part in [2^(bits-1), 2^bits]."""
    big = max(cm.size(x) for x in rows)
    shift = max(cm.bitlen(big) - bits, 0)
    return [cm.round_shift_c(x, shift) for x in rows], shift


def column_terms(terms):
    """Sum of complex terms (value, exponent) exactly: (sum, exponent)."""
    base = min(e for _, e in terms)
    total = (0, 0)
    for value, exponent in terms:
        total = cm.cadd(total, cm.scale_c(value, 1 << (exponent - base)))
    return total, base


def reflector_trace(h, nt, nc, widths):
    """One tone through two Householder reflectors with rounded scalars."""
    root_bits = widths["root"]
    scalar_bits = widths["scalar"]
    recip_bits = widths["recip"]
    t_bits = widths["t"]
    columns, nonzero = cm._matrix(h)
    last = (nt - 1) & 7

    # Norms, inner product and pivot as in the present stage
    n0 = sum(x[0] ** 2 + x[1] ** 2 for x in columns[0])
    n1 = sum(x[0] ** 2 + x[1] ** 2 for x in columns[1])
    g = (0, 0)
    for k in range(8):
        g = cm.cadd(g, cm.cmulc(columns[1][k], columns[0][k]))
    trace_t = n0 + n1
    swap = n1 > n0
    a = columns[1] if swap else columns[0]
    b = columns[0] if swap else columns[1]
    n, m = (n1, n0) if swap else (n0, n1)
    gamma = cm.conj(g) if swap else g
    det = n * m - gamma[0] ** 2 - gamma[1] ** 2
    rank_one = det == 0

    # First reflector: beta = -sign(Re a0) sqrt(n) at 2^-k, d = beta - a0
    beta, k = wide_root(n, root_bits)
    eb = -k
    sign = -1 if a[0][0] >= 0 else 1
    d_exact = (sign * beta - shifted(a[0][0], k), -shifted(a[0][1], k))
    d, d_exp = fit_c(d_exact, scalar_bits)
    d_narrow, d_narrow_exp = fit_c(d_exact, NARROW)

    # 1 / (|beta| Dr) with Dr = |d|^2
    dr, dr_exp = fit(d[0] ** 2 + d[1] ** 2, scalar_bits)
    recip, recip_exp = inverse(beta * dr, scalar_bits, recip_bits)
    inv_exp = recip_exp - 3 * eb - dr_exp - 2 * d_exp

    # t = (gamma - beta b0) conj(d) / (beta Dr)
    first = (shifted(gamma[0], k) - sign * beta * b[0][0],
             shifted(gamma[1], k) - sign * beta * b[0][1])
    first, first_exp = fit_c(first, scalar_bits)
    numerator, numerator_exp = fit_c(cm.cmulc(first, d), scalar_bits)
    t, t_exp = fit_c(cm.scale_c(numerator, sign * recip), t_bits)
    t_exp += numerator_exp + first_exp + d_exp + 2 * eb + inv_exp

    # Reflected column: r12 = b0 + t d, z = rows 1 to 7 of b - t a
    r12, r12_exp = column_terms([(b[0], 0), (cm.cmul(t, d_narrow), t_exp + d_narrow_exp + eb)])
    r12, r12_shift = fit_c(r12, NARROW)
    r12_exp += r12_shift
    if rank_one:
        z_hat, z_exp = [(0, 0)] * 7, 0
    else:
        z_rows = []
        for row in range(1, 8):
            value, z_exp = column_terms([(b[row], 0), (cm.scale_c(cm.cmul(t, a[row]), -1), t_exp)])
            z_rows.append(value)
        z_hat, z_shift = block(z_rows)
        z_exp += z_shift

    # beta2 = |z| by the present root
    if rank_one:
        beta2, beta2_exp = cm.ROOT_SUBSTITUTE, 0
    else:
        beta2, beta2_half = cm.root(sum(x[0] ** 2 + x[1] ** 2 for x in z_hat))
        beta2_exp = beta2_half + z_exp

    # Q e1 = H1 [0; z] / beta2: w = [0; z] - t2 v with t2 = u d / (beta Dr), u = a^H [0; z]
    if rank_one:
        w_hat, w_exp = [(0, 0)] * 8, 0
    else:
        u = (0, 0)
        for row in range(1, 8):
            u = cm.cadd(u, cm.cmulc(z_hat[row - 1], a[row]))
        u, u_exp = fit_c(u, NARROW)
        ud, ud_exp = fit_c(cm.cmul(u, d_narrow), NARROW)
        recip_narrow, recip_narrow_exp = fit(recip, NARROW)
        t2, t2_exp = fit_c(cm.scale_c(ud, sign * recip_narrow), T2_BITS)
        t2_exp += ud_exp + u_exp + z_exp + d_narrow_exp + eb + recip_narrow_exp + inv_exp
        w_rows = []
        terms = [[(cm.cmul(t2, d_narrow), t2_exp + d_narrow_exp + eb)]]
        for row in range(1, 8):
            terms.append([(z_hat[row - 1], z_exp), (cm.scale_c(cm.cmul(t2, a[row]), -1), t2_exp)])
        w_base = min(e for row_terms in terms for _, e in row_terms)
        for row_terms in terms:
            value = (0, 0)
            for part, exponent in row_terms:
                value = cm.cadd(value, cm.scale_c(part, 1 << (exponent - w_base)))
            w_rows.append(value)
        w_hat, w_shift = block(w_rows)
        w_exp = w_base + w_shift

    # |r12| by CORDIC
    g_zero = r12 == (0, 0)
    g_shift = cm.bitlen(cm.size(r12)) - 15
    g_hat = cm.round_shift_c(r12, g_shift)
    m_gain, _, _ = cm.cordic_vector(abs(g_hat[0]), g_hat[1], 0)
    m_hat = cm.round_shift(m_gain * cm.KINV, 16)
    if g_zero:
        m_use, g_use, g_shift = cm.UNIT, (cm.UNIT, 0), 0
    else:
        m_use, g_use = m_hat, g_hat
    m_exp = g_shift + r12_exp

    # Jacobi step on the real R = [[|beta|, |r12|], [0, |beta2|]]
    lengths = [cm.bitlen(beta) + eb]
    if not g_zero:
        lengths.append(cm.bitlen(m_hat) + m_exp)
    if not rank_one:
        lengths.append(cm.bitlen(beta2) + beta2_exp)
    joint = max(lengths) - cm.MANTISSA_BITS
    r_a = cm.round_shift(beta, joint - eb)
    r_b = 0 if g_zero else cm.round_shift(m_hat, joint - m_exp)
    r_d = 0 if rank_one else cm.round_shift(beta2, joint - beta2_exp)
    x_j = r_a * r_a + r_b * r_b - r_d * r_d
    y_j = 2 * r_b * r_d
    vector_shift = cm.bitlen(max(abs(x_j), y_j)) - 15
    x_n = cm.round_shift(x_j, vector_shift)
    y_n = cm.round_shift(y_j, vector_shift)
    if x_n < 0:
        delta_gain, _, two_theta = cm.cordic_vector(-x_n, -y_n, cm.ANGLE_PI)
    else:
        delta_gain, _, two_theta = cm.cordic_vector(x_n, y_n, 0)
    theta = (two_theta + 1) >> 1
    cos_t, sin_t = cm.cordic_rotate(theta)

    # Singular values: R's vectoring gives sigma1^2 - sigma2^2 without a division
    delta_j = cm.round_shift(delta_gain * cm.KINV, 16)
    delta = cm.round_shift(delta_j, -(vector_shift + 2 * joint))
    lambda1 = min((trace_t + delta + 1) >> 1, (1 << 32) - 1) if nonzero else 0
    lambda2 = 0
    if lambda1 and det:
        l_hat, l_exp = cm.unit_range(lambda1)
        d_hat, d_hat_exp = cm.normalize(det)
        lambda2 = min(cm.round_shift(d_hat * cm.reciprocal(l_hat), 33 + l_exp - d_hat_exp), lambda1)

    # Coefficients of a (cos |r12| |beta2| sign) and of w (sin |beta| conj(r12))
    cos_m = cm.round_shift(cos_t * m_use, 15)
    sin_m = cm.round_shift(sin_t * m_use, 15)
    cos_g = cm.round_shift_c(cm.scale_c(cm.conj(g_use), cos_t), 15)
    sin_g = cm.round_shift_c(cm.scale_c(cm.conj(g_use), sin_t), 15)
    coefficients = []
    for weight_a, weight_c in ((cos_m, sin_g), (-sin_m, cos_g)):
        ka, ka_shift = cm.normalize(sign * weight_a * beta2)
        kc, kc_shift = cm.normalize_c(cm.scale_c(weight_c, beta))
        coefficients.append((((ka, 0), ka_shift + beta2_exp), (kc, kc_shift + eb + w_exp)))

    v = output_columns(a, w_hat, coefficients, last, nc, rank_one)
    trace = dict(beta=(sign * beta, eb), d=(d, d_exp), recip=(recip, inv_exp), t=(t, t_exp),
                 r12=(r12, r12_exp), z=(z_hat, z_exp), beta2=(beta2, beta2_exp),
                 w=(w_hat, w_exp), theta=theta, joint=joint, det=det)
    return dict(v=v, lambda1=lambda1, lambda2=lambda2, trace=trace)


def output_columns(a, w_hat, coefficients, last, nc, rank_one):
    """Phase step, output rounding and degenerate rules of the present stage."""
    rows0 = cm._rows(a, w_hat, *coefficients[0])
    p0 = cm._phase(rows0, last, False)
    turned0 = [cm._turn(x, p0) for x in coefficients[0]]
    x0 = cm._rows(a, w_hat, *turned0)
    big0 = max(cm.size(x) for x in x0)
    shift0 = cm.bitlen(big0) - cm.OUT_BITS
    degenerate = cm._degenerate(x0, last, big0)
    v0 = []
    for k in range(8):
        value = cm.round_shift_c(x0[k], shift0)
        if degenerate and k < last:
            value = (0, 0)
        if k == last:
            value = (value[0], 0)
        v0.append(value)

    # Row pair for a rank-one column 1
    best_row, best_value, best_size = 0, (0, 0), 0
    for k in range(last):
        if cm.maxabs(v0[k]) > best_size:
            best_row, best_value, best_size = k, v0[k], cm.maxabs(v0[k])
    last_value = v0[last][0]
    sub_row = cm.cmul(best_value, (-last_value, 0))
    sub_last = cm.cmulc(best_value, best_value)
    sub_shift = max(cm.bitlen(best_size) + cm.bitlen(last_value),
                    2 * cm.bitlen(best_size) + 1) - cm.OUT_BITS
    sub_row = cm.round_shift_c(sub_row, sub_shift)
    sub_last = cm.round_shift_c(sub_last, sub_shift)

    phase_row = 0 if degenerate else last
    rows1 = cm._rows(a, w_hat, *coefficients[1])
    p1 = cm._phase(rows1, phase_row, degenerate)
    turned1 = [cm._turn(x, p1) for x in coefficients[1]]
    x1 = cm._rows(a, w_hat, *turned1)
    big1 = max(cm.size(x) for x in x1)
    shift1 = cm.bitlen(big1) - cm.OUT_BITS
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
            value = cm.round_shift_c(x1[k], shift1)
            if k == phase_row:
                value = (value[0], 0)
        v1.append(value)
    return [[v0[k], v1[k]] for k in range(8)]


# Accuracy against a floating-point SVD, by the method of the accuracy run

METRICS = ("column", "phased", "psi", "phi", "subspace", "lambda2", "small", "growth")
NEAR_LABEL = "near rank 1"


def draw_tones(count, seed):
    """The accuracy run's tones, in its order: [(label, ratio, [(nt, nc, h)])]."""
    rng = np.random.default_rng(seed)
    tones = []
    for label, ratio in accuracy.RATIOS:
        drawn = []
        for _ in range(count):
            nt, nc = accuracy.SHAPES[rng.integers(len(accuracy.SHAPES))]
            _, h = accuracy.draw_tone(rng, nt, ratio)
            drawn.append((nt, nc, h))
        tones.append((label, ratio, drawn))
    return tones


def draw_near_rank_one(count, seed):
    """Chain 1 an exact multiple of chain 0 but for one entry off by one LSB.

    Such integer tones reach sigma2 / sigma1 far below what the drawn ratios
    give after the 12-bit rounding of the input."""
    rng = np.random.default_rng(seed + 1000)
    drawn = []
    for _ in range(count):
        nt, nc = accuracy.SHAPES[rng.integers(len(accuracy.SHAPES))]
        top = int(rng.integers(64, 512))
        base = [(int(rng.integers(-top, top + 1)), int(rng.integers(-top, top + 1))) for _ in range(nt)]
        factor = (int(rng.integers(-3, 4)), int(rng.integers(-3, 4)))
        if factor == (0, 0):
            factor = (3, 1)
        chain0 = [cm.cmul(value, (4, 0)) for value in base]
        chain1 = [cm.cmul(value, factor) for value in base]
        k = int(rng.integers(nt))
        part = int(rng.integers(2))
        chain1[k] = (chain1[k][0] + 1 - part, chain1[k][1] + part)
        h = [[x for x in chain0] + [(0, 0)] * (8 - nt), [x for x in chain1] + [(0, 0)] * (8 - nt)]
        peak = max(max(abs(p) for x in chain for p in x) for chain in h)
        if peak > 2047:
            continue
        _, h = accuracy.cbf_ingest.normalize(h, nt)
        drawn.append((nt, nc, h))
    return (NEAR_LABEL, 1e-9, drawn)


def run_model(name, widths, h, nt, nc):
    if name == "present":
        return cm.lane_math(h, 0, dict(nt=nt, nc=nc))
    return reflector_trace(h, nt, nc, widths)


def tone_errors(result, h, nt, nc, ratio, svd):
    """Worst figures of one tone, as run_ratio of the accuracy run forms them."""
    sigma, reference = svd
    worst = dict.fromkeys(METRICS, 0.0)
    if sigma[1] > 0:
        lam2 = sigma[1] ** 2
        if lam2 >= 1024:
            worst["lambda2"] = abs(result["lambda2"] - lam2) / lam2
        else:
            worst["small"] = abs(result["lambda2"] - lam2)
    model = np.array([[complex(*result["v"][k][c]) for c in range(2)] for k in range(nt)])
    if ratio == 1.0:
        if nc == 2:
            worst["subspace"] = accuracy.subspace_angle(model, reference)
        return worst
    checked = nc if ratio > 0.0 or nt == 2 else 1
    part = accuracy.phase_normalized(model[:, :checked], nt)
    column, phased, psi, phi = accuracy.angle_errors(part, reference[:, :checked], nt, checked)
    worst.update(column=column, phased=phased, psi=psi, phi=phi)
    if sigma[1] > 0:
        worst["growth"] = column * sigma[1] / sigma[0]
    if nc == 2 and (ratio > 0.0 or nt == 2):
        full = accuracy.phase_normalized(model, nt)
        worst["subspace"] = accuracy.subspace_angle(full, reference)
    return worst


def evaluate_chunk(job):
    """Worst figures of every model over a chunk of tones of one ratio."""
    ratio, tones, models = job
    worst = {name: dict.fromkeys(METRICS, 0.0) for name, _ in models}
    actual = []
    for nt, nc, h in tones:
        hm = np.array([[complex(*h[c][k]) for k in range(nt)] for c in range(2)])
        _, sigma, vh = np.linalg.svd(hm)
        reference = accuracy.phase_normalized(vh.conj().T[:, :2], nt)
        if sigma[1] > 0:
            actual.append(sigma[1] / sigma[0])
        for name, widths in models:
            result = run_model(name, widths, h, nt, nc)
            errors = tone_errors(result, h, nt, nc, ratio, (sigma, reference))
            for key, value in errors.items():
                worst[name][key] = max(worst[name][key], value)
    return worst, actual


def evaluate(tones, models, processes):
    """Worst figures per model and ratio: {name: {label: figures}}, spreads."""
    jobs = []
    for index, (label, ratio, drawn) in enumerate(tones):
        step = max(1, len(drawn) // processes)
        for first in range(0, len(drawn), step):
            jobs.append((index, (ratio, drawn[first:first + step], models)))
    with Pool(processes) as pool:
        results = pool.map(evaluate_chunk, [job for _, job in jobs])
    table = {name: {label: dict.fromkeys(METRICS, 0.0) for label, _, _ in tones}
             for name, _ in models}
    spreads = {label: [] for label, _, _ in tones}
    for (index, _), (worst, actual) in zip(jobs, results):
        label = tones[index][0]
        spreads[label].extend(actual)
        for name in worst:
            for key, value in worst[name].items():
                if not math.isfinite(value):
                    raise TrialError("%s at %s gave a non-finite %s" % (name, label, key))
                table[name][label][key] = max(table[name][label][key], value)
    return table, spreads


def passes(figures):
    """Column and subspace within the accuracy run's bound at its ratios.

    psi is reported but not searched on: its worst tones are small entries
    whose output rounding alone exceeds its bound (see the run record)."""
    return all(f["column"] <= accuracy.BOUND and f["subspace"] <= accuracy.BOUND
               for label, f in figures.items() if label != NEAR_LABEL)


def worst_column(figures):
    return max(f["column"] for label, f in figures.items() if label not in ("1", NEAR_LABEL))


def print_table(title, figures, spreads):
    print(title)
    print("  %-12s %-17s %9s %9s %9s %9s %9s %9s %9s %9s" % (
        "sigma2/s1", "measured ratio", "column", "phased", "psi", "phi*size", "subspace",
        "lambda2", "lambda2<", "col*ratio"))
    for label, values in figures.items():
        spread = spreads[label]
        text = "%.2g to %.2g" % (min(spread), max(spread)) if spread else "0"
        f = values
        print("  %-12s %-17s %9.2e %9.2e %9.2e %9.2e %9.2e %9.2e %9.2f %9.2e" % (
            label, text, f["column"], f["phased"], f["psi"], f["phi"], f["subspace"],
            f["lambda2"], f["small"], f["growth"]))
    psi_ok = all(f["psi"] <= accuracy.PSI_BOUND for label, f in figures.items()
                 if label != NEAR_LABEL)
    print("  column and subspace %s against %.1e, psi %s against %.1e (near rank 1 not bounded)"
          % ("pass" if passes(figures) else "FAIL", accuracy.BOUND,
             "pass" if psi_ok else "FAIL", accuracy.PSI_BOUND), flush=True)


def widths_text(widths):
    return "root %(root)d, scalars %(scalar)d, reciprocal %(recip)d, t %(t)d" % widths


# List schedule

MAC_X = 20
MAC_Y = 19
SLICE = 17


def pieces(bits, port):
    """Issues that a signed operand of a bits mantissa takes on a port.

    A mantissa that reaches 2^bits needs bits + 2 signed bits. Wider operands
    are cut into 17-bit unsigned slices below a signed top slice."""
    width = bits + 2
    if width <= port:
        return 1
    return 1 + -(-(width - port) // SLICE)


def square_issues(bits):
    count = pieces(bits, MAC_X)
    return count * (count + 1) // 2


class Op:
    def __init__(self, name, unit, length, deps, parallel=False):
        self.name = name
        self.unit = unit
        self.length = length
        self.deps = deps
        self.parallel = parallel


def reflector_ops(widths, two_bit):
    """Attempt 2's operations: (name, unit, issues or busy steps, [(dependency, lag)]).

    Lags count from the dependency's last issue or last busy step: a MAC value is
    in the accumulator 5 steps after its issue, its length and a fixed-shift
    rounding are usable after 7, and a value normalized by its own length after 8."""
    root_bits = widths["root"]
    scalar_bits = widths["scalar"]
    recip_bits = widths["recip"]
    t_bits = widths["t"]

    def root_steps(bits):
        return -(-(bits + 1) // 2) if two_bit else bits + 1

    divider = 1 + (9 if two_bit else 17)
    x_scalar = pieces(scalar_bits, MAC_X)
    y_scalar = pieces(scalar_bits, MAC_Y)
    ops = [
        # Norms, inner product, pivot and det as in the present stage
        Op("norms", "mac", 8, []),
        Op("inner", "mac", 8, []),
        Op("pivot", "scalar", 1, [("norms", 6)]),
        Op("product_nm", "mac", 4, [("pivot", 1)]),
        Op("gamma_capture", "scalar", 1, [("inner", 5)]),
        Op("product_gamma", "mac", 3, [("gamma_capture", 1)]),
        Op("det_capture", "scalar", 1, [("product_nm", 5), ("product_gamma", 5)]),

        # First reflector
        Op("root_beta", "root", root_steps(root_bits), [("pivot", 3)]),
        Op("form_d", "scalar", 2, [("root_beta", 1)]),
        Op("product_dr", "mac", square_issues(scalar_bits), [("form_d", 1)]),
        Op("product_first", "mac", pieces(28, MAC_X) + pieces(root_bits, MAC_X),
           [("root_beta", 1), ("inner", 7), ("pivot", 1)]),
        Op("product_p", "mac", pieces(root_bits, MAC_X) * y_scalar,
           [("product_dr", 8), ("root_beta", 1)]),
        Op("reciprocal_p", "divider", divider, [("product_p", 8)]),
        Op("product_numerator", "mac", x_scalar * y_scalar, [("product_first", 8), ("form_d", 1)]),
    ]
    recip_name = "reciprocal_p"
    if recip_bits > NARROW:
        ops += [
            Op("newton_error", "mac", x_scalar, [("reciprocal_p", 1), ("product_p", 8)]),
            Op("newton_product", "mac", pieces(recip_bits, MAC_X), [("newton_error", 7)]),
        ]
        recip_name = "newton_product"
    z_row = 1 + pieces(t_bits, MAC_X)
    ops += [
        Op("product_t", "mac", x_scalar * pieces(recip_bits, MAC_Y),
           [("product_numerator", 8), (recip_name, 8 if recip_name != "reciprocal_p" else 1)]),
        Op("row_r12", "mac", 1 + pieces(t_bits, MAC_X), [("product_t", 8)]),
        Op("pass1_z", "mac", 7 * z_row, [("product_t", 8)], True),
        Op("pass2_z", "mac", 7 * z_row, [("pass1_z", 1)], True),
        Op("norm_z", "mac", 7, [("pass2_z", 7)], True),
        Op("root_beta2", "root", root_steps(18), [("norm_z", 8)]),
        Op("product_u", "mac", 7, [("pass2_z", 7)]),
        Op("product_ud", "mac", 1, [("product_u", 8)]),
        Op("product_t2", "mac", 1, [("product_ud", 8), (recip_name, 8 if recip_name != "reciprocal_p" else 1)]),
        Op("pass1_w", "mac", 15, [("product_t2", 8), ("pass2_z", 7)], True),
        Op("pass2_w", "mac", 15, [("pass1_w", 1)], True),

        # Jacobi step on R
        Op("vector_r12", "cordic", 18, [("row_r12", 8)]),
        Op("m_gain", "mac", 1, [("vector_r12", 1)]),
        Op("joint", "scalar", 2, [("m_gain", 7), ("root_beta2", 1), ("root_beta", 1)]),
        Op("jacobi_issue", "mac", 2, [("joint", 1)]),
        Op("vector_shift", "scalar", 2, [("jacobi_issue", 6)]),
        Op("vector_jacobi", "cordic", 18, [("vector_shift", 1)]),
        Op("theta", "scalar", 1, [("vector_jacobi", 2)]),
        Op("rotate", "cordic", 18, [("theta", 1)]),
        Op("delta_gain", "mac", 1, [("vector_jacobi", 1)]),
        Op("lambda1", "scalar", 1, [("delta_gain", 7)]),
        Op("reciprocal_lambda1", "divider", divider, [("lambda1", 2)]),
        Op("lambda2_issue", "mac", 1, [("reciprocal_lambda1", 1), ("det_capture", 3)]),
        Op("lambda2_round", "scalar", 2, [("lambda2_issue", 6)]),

        # Weights, phase step and output passes as in the present stage
        Op("weight_issue", "mac", 3, [("rotate", 1), ("m_gain", 7)]),
        Op("coefficient_issue", "mac", 2, [("weight_issue", 7), ("root_beta2", 1)]),
        Op("p0_issue", "mac", 2, [("coefficient_issue", 8), ("pass2_w", 7)]),
        Op("p1_issue", "mac", 4, [("coefficient_issue", 8), ("pass2_w", 7)]),
        Op("turn0_issue", "mac", 2, [("p0_issue", 8)]),
        Op("turn1_issue", "mac", 4, [("p1_issue", 8)]),
        Op("pass1_col0", "mac", 16, [("turn0_issue", 8)], True),
        Op("pass2_col0", "mac", 16, [("pass1_col0", 1)], True),
        Op("degenerate", "scalar", 1, [("pass1_col0", 8)]),
        Op("pass1_col1", "mac", 16, [("degenerate", 1), ("turn1_issue", 8)], True),
        Op("pair_issue", "mac", 2, [("pass2_col0", 7)]),
        Op("pass2_col1", "mac", 16, [("pass1_col1", 1), ("pair_issue", 1)], True),
        Op("v_valid", "scalar", 1, [("pass2_col0", 8), ("pass2_col1", 8), ("lambda2_round", 2)]),
    ]
    return ops


def present_ops(two_bit=False):
    """The present stage's operations, to check the scheduler against its table."""
    divider = 1 + (9 if two_bit else 17)
    return [
        Op("norms", "mac", 8, []),
        Op("inner", "mac", 8, []),
        Op("pivot", "scalar", 1, [("norms", 6)]),
        Op("reciprocal_n", "divider", divider, [("pivot", 2)]),
        Op("product_nm", "mac", 4, [("pivot", 1)]),
        Op("gamma_capture", "scalar", 1, [("inner", 5)]),
        Op("gamma_shift", "scalar", 2, [("gamma_capture", 1)]),
        Op("product_gamma", "mac", 3, [("gamma_capture", 1)]),
        Op("vector_gamma", "cordic", 18, [("gamma_shift", 1)]),
        Op("pass1_c", "mac", 32, [("gamma_capture", 2), ("pivot", 1)], True),
        Op("det_capture", "scalar", 1, [("product_nm", 5), ("product_gamma", 5)]),
        Op("root_det", "root", 10 if two_bit else 19, [("det_capture", 3)]),
        Op("m_gain", "mac", 1, [("vector_gamma", 1)]),
        Op("c_shift", "scalar", 1, [("pass1_c", 7)]),
        Op("joint", "scalar", 2, [("m_gain", 7), ("root_det", 1)]),
        Op("jacobi_issue", "mac", 2, [("joint", 1)]),
        Op("pass2_c", "mac", 32, [("c_shift", 1)], True),
        Op("vector_shift", "scalar", 2, [("jacobi_issue", 6)]),
        Op("vector_jacobi", "cordic", 18, [("vector_shift", 1)]),
        Op("theta", "scalar", 1, [("vector_jacobi", 2)]),
        Op("rotate", "cordic", 18, [("theta", 1)]),
        Op("delta_gain", "mac", 1, [("vector_jacobi", 1)]),
        Op("delta_issue", "mac", 1, [("delta_gain", 7), ("reciprocal_n", 1)]),
        Op("lambda1", "scalar", 1, [("delta_issue", 7)]),
        Op("reciprocal_lambda1", "divider", divider, [("lambda1", 2)]),
        Op("weight_issue", "mac", 3, [("rotate", 1), ("m_gain", 7)]),
        Op("root_weight", "mac", 1, [("weight_issue", 7), ("root_det", 1)]),
        Op("p0_issue", "mac", 2, [("root_weight", 8), ("pass2_c", 7)]),
        Op("p1_issue", "mac", 4, [("root_weight", 8), ("pass2_c", 7)]),
        Op("lambda2_issue", "mac", 1, [("reciprocal_lambda1", 1), ("det_capture", 3)]),
        Op("lambda2_round", "scalar", 2, [("lambda2_issue", 6)]),
        Op("turn0_issue", "mac", 2, [("p0_issue", 8)]),
        Op("turn1_issue", "mac", 4, [("p1_issue", 8)]),
        Op("pass1_col0", "mac", 16, [("turn0_issue", 8)], True),
        Op("pass2_col0", "mac", 16, [("pass1_col0", 1)], True),
        Op("degenerate", "scalar", 1, [("pass1_col0", 8)]),
        Op("pass1_col1", "mac", 16, [("degenerate", 1), ("turn1_issue", 8)], True),
        Op("pair_issue", "mac", 2, [("pass2_col0", 7)]),
        Op("pass2_col1", "mac", 16, [("pass1_col1", 1), ("pair_issue", 1)], True),
        Op("v_valid", "scalar", 1, [("pass2_col0", 8), ("pass2_col1", 8), ("lambda2_round", 2)]),
    ]


def check_graph(ops):
    names = [op.name for op in ops]
    if len(set(names)) != len(names):
        raise TrialError("duplicate operation names")
    known = set(names)
    for op in ops:
        for dep, lag in op.deps:
            if dep not in known:
                raise TrialError("%s waits for unknown %s" % (op.name, dep))
            if lag < 1:
                raise TrialError("%s has a lag below 1 on %s" % (op.name, dep))
    order = []
    state = {}

    def visit(name, by_name):
        if state.get(name) == 1:
            raise TrialError("dependency loop through %s" % name)
        if state.get(name) == 2:
            return
        state[name] = 1
        for dep, _ in by_name[name].deps:
            visit(dep, by_name)
        state[name] = 2
        order.append(name)

    by_name = {op.name: op for op in ops}
    for op in ops:
        visit(op.name, by_name)
    return by_name, order


def duration(op, macs):
    if op.unit == "mac" and op.parallel:
        return -(-op.length // macs)
    return op.length


def longest_paths(ops, macs):
    """Dependency bound with unlimited units, and each operation's distance to the end."""
    by_name, order = check_graph(ops)
    earliest = {}
    binding = {}
    for name in order:
        op = by_name[name]
        start = 0
        binding[name] = None
        for dep, lag in op.deps:
            ready = earliest[dep] + duration(by_name[dep], macs) - 1 + lag
            if ready > start:
                start, binding[name] = ready, dep
        earliest[name] = start
    tail = {}
    successors = {name: [] for name in order}
    for op in ops:
        for dep, lag in op.deps:
            successors[dep].append((op.name, lag))
    for name in reversed(order):
        op = by_name[name]
        length = duration(op, macs)
        tail[name] = length + max([lag - 1 + tail[s] for s, lag in successors[name]], default=0)
    return earliest, binding, tail


def list_schedule(ops, macs, priority=None):
    """Step-by-step list schedule: (first step, last step) of every operation.

    The MAC takes one issue a step per unit, chosen by the longest distance to
    the end, and interleaves the issues of different operations. The root, the
    divider and the CORDIC are held from start to end. Scalar steps have no limit."""
    by_name, _ = check_graph(ops)
    if priority is None:
        _, _, priority = longest_paths(ops, macs)
    tail = priority
    left = {op.name: op.length for op in ops}
    first = {}
    last = {}
    busy_until = dict(root=-1, divider=-1, cordic=-1)
    step = 0
    while len(last) < len(ops):
        if step > 5000:
            raise TrialError("schedule did not finish by step 5000")

        def ready(op):
            return all(dep in last and step >= last[dep] + lag for dep, lag in op.deps)

        waiting = sorted((op for op in ops if op.name not in last and ready(op)),
                         key=lambda op: -tail[op.name])
        slots = macs
        for op in waiting:
            if op.unit == "scalar" and op.name not in first:
                first[op.name] = step
                last[op.name] = step + op.length - 1
            elif op.unit in busy_until and op.name not in first and busy_until[op.unit] < step:
                first[op.name] = step
                last[op.name] = step + op.length - 1
                busy_until[op.unit] = last[op.name]
            elif op.unit == "mac" and slots:
                take = min(slots, left[op.name]) if op.parallel else 1
                first.setdefault(op.name, step)
                left[op.name] -= take
                slots -= take
                if left[op.name] == 0:
                    last[op.name] = step
        step += 1
    return first, last


def critical_chain(ops, first, last):
    """Walk back from v_valid along the dependency or unit that set each start."""
    by_name = {op.name: op for op in ops}
    chain = []
    name = "v_valid"
    while name:
        op = by_name[name]
        binding, ready = None, 0
        for dep, lag in op.deps:
            if last[dep] + lag > ready:
                binding, ready = dep, last[dep] + lag
        stall = first[name] - ready
        chain.append((name, op.unit, first[name], last[name], stall))
        name = binding
    return list(reversed(chain))


def report_schedule(title, ops, macs, trials=0):
    """Schedule by distance to the end, then by randomly perturbed distances, keep the best."""
    first, last = list_schedule(ops, macs)
    greedy = first["v_valid"]
    earliest, binding, tail = longest_paths(ops, macs)
    rng = np.random.default_rng(1)
    for _ in range(trials):
        priority = {name: value + rng.uniform(0.0, 40.0) for name, value in tail.items()}
        trial_first, trial_last = list_schedule(ops, macs, priority)
        if trial_first["v_valid"] < first["v_valid"]:
            first, last = trial_first, trial_last
    issues = sum(op.length for op in ops if op.unit == "mac")
    print("%s: v_valid at step %d (%d by distance to the end alone, best of %d perturbed "
          "priorities), %d MAC issues on %d MAC%s, dependency bound %d"
          % (title, first["v_valid"], greedy, trials, issues, macs, "s" if macs > 1 else "",
             earliest["v_valid"]), flush=True)
    return first, last, issues, earliest, binding


def print_chain(ops, first, last):
    print("  critical path (first step, last step, steps lost waiting for the unit):")
    for name, unit, start, end, stall in critical_chain(ops, first, last):
        print("    %-20s %-8s %4d %4d %s" % (name, unit, start, end,
                                            "+%d" % stall if stall else ""))


def print_dependency_path(binding, earliest):
    names = []
    name = "v_valid"
    while name:
        names.append("%s@%d" % (name, earliest[name]))
        name = binding[name]
    print("  dependency path: " + " <- ".join(names))


def print_mac_use(ops, first, last):
    rows = sorted((first[op.name], last[op.name], op.name, op.length) for op in ops if op.unit == "mac")
    print("  MAC operations (first, last, issues): " + ", ".join(
        "%s %d-%d/%d" % (name, start, end, length) for start, end, name, length in rows))


# Width search

def search_widths(tones, processes, low, high):
    """Least uniform width, then the least of each width with the others held."""
    uniform = [("w%d" % width, dict(root=width, scalar=width, recip=width, t=width))
               for width in range(low, high + 1)]
    print("width search: uniform widths %d to %d on %d tones" % (
        low, high, sum(len(d) for _, _, d in tones)), flush=True)
    table, _ = evaluate(tones, uniform, processes)
    print("  %-6s %s" % ("width", " ".join("%9s" % label for label, _, _ in tones)))
    print("  (worst column error in rad; the subspace angle at ratio 1)")
    least = None
    for name, widths in uniform:
        figures = table[name]
        ok = passes(figures)
        print("  %-6d %s %s" % (widths["root"], " ".join(
            "%9.2e" % (figures[label]["column"] if label != "1" else figures[label]["subspace"])
            for label, _, _ in tones), "pass" if ok else "fail"), flush=True)
        if ok and least is None:
            least = widths["root"]
    if least is None:
        raise TrialError("no uniform width up to %d passes" % high)
    # Hold the uniform widths above the least passing one, since a pass can be chance
    held = min(w["root"] for _, w in uniform if all(
        passes(table[n]) for n, v in uniform if v["root"] >= w["root"]))
    print("least uniform width %d, passing from %d up" % (least, held), flush=True)

    singles = []
    for key in ("root", "scalar", "recip", "t"):
        for width in range(max(held - 8, 14), held):
            widths = dict(root=held, scalar=held, recip=held, t=held)
            widths[key] = width
            singles.append(("%s%d" % (key, width), widths))
    print("width search: one width below %d at a time" % held, flush=True)
    table, _ = evaluate(tones, singles, processes)
    least_each = {}
    for key in ("root", "scalar", "recip", "t"):
        line = []
        best = held
        for width in range(held - 1, max(held - 8, 14) - 1, -1):
            figures = table["%s%d" % (key, width)]
            line.append("%d:%.2e" % (width, worst_column(figures)))
            if passes(figures):
                best = width
            else:
                break
        least_each[key] = best
        print("  %-7s %s -> %d" % (key, " ".join(line), best), flush=True)
    return held, least_each


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=2000, help="tones per ratio")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--attempt2", default="",
                        help="widths root,scalar,recip,t for attempt 2 (default from the search)")
    parser.add_argument("--search", action="store_true", help="search attempt 2's least widths")
    parser.add_argument("--low", type=int, default=20)
    parser.add_argument("--high", type=int, default=36)
    parser.add_argument("--schedule-only", action="store_true")
    args = parser.parse_args()
    if not 1 <= args.processes <= 4:
        raise TrialError("use 1 to 4 processes")

    # Check the scheduler on the present stage first
    print("schedule check on the present stage (table: v_valid at step 221, 175 MAC issues)",
          flush=True)
    first, last, issues, earliest, binding = report_schedule("  present", present_ops(), 1, 200)
    if issues != 175:
        raise TrialError("present operations give %d MAC issues, not 175" % issues)

    widths2 = None
    if args.attempt2:
        values = [int(x) for x in args.attempt2.split(",")]
        if len(values) != 4:
            raise TrialError("--attempt2 takes four widths")
        widths2 = dict(zip(("root", "scalar", "recip", "t"), values))

    if not args.schedule_only:
        print("drawing %d tones a ratio, seed %d" % (args.count, args.seed), flush=True)
        tones = draw_tones(args.count, args.seed)
        near = draw_near_rank_one(args.count, args.seed)
        if not near[2]:
            raise TrialError("no near rank one tones drawn")
        if args.search:
            held, least_each = search_widths(tones + [near], args.processes, args.low, args.high)
            combined = dict(least_each)
            print("combined least widths: %s" % widths_text(combined), flush=True)
            while True:
                table, _ = evaluate(tones + [near], [("combined", combined)], args.processes)
                if passes(table["combined"]):
                    break
                combined = {key: value + 1 for key, value in combined.items()}
                if combined["root"] > args.high + 4:
                    raise TrialError("combined widths never pass")
                print("  fails together, raised to %s" % widths_text(combined), flush=True)
            if widths2 is None:
                widths2 = combined
        if widths2 is None:
            raise TrialError("attempt 2 needs --attempt2 or --search")

        models = [("present", None), ("attempt1", PRESENT), ("attempt2", widths2)]
        print("accuracy run: present stage, attempt 1 (%s), attempt 2 (%s)"
              % (widths_text(PRESENT), widths_text(widths2)), flush=True)
        table, spreads = evaluate(tones + [near], models, args.processes)
        print_table("present stage (closed form)", table["present"], spreads)
        print_table("attempt 1, reflectors on the present widths", table["attempt1"], spreads)
        print_table("attempt 2, reflectors with wide scalars", table["attempt2"], spreads)
    elif widths2 is None:
        raise TrialError("--schedule-only needs --attempt2")

    print("schedule of attempt 2 (%s)" % widths_text(widths2), flush=True)
    cases = [("(a) present units", False, 1), ("(b) root and reciprocal two bits a step", True, 1),
             ("(c) as (b) with a second MAC", True, 2)]
    for title, two_bit, macs in cases:
        ops = reflector_ops(widths2, two_bit)
        first, last, issues, earliest, binding = report_schedule(title, ops, macs, 300)
        print("  tone interval about %d cycles (present 222), %d cycles from beat 0"
              % (first["v_valid"] + 1, first["v_valid"] + 4))
        print_dependency_path(binding, earliest)
        print_chain(ops, first, last)
        print_mac_use(ops, first, last)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TrialError as error:
        print("ERROR: %s" % error, flush=True)
        sys.exit(2)
