#!/usr/bin/env python3
"""Angle model accuracy against floating point."""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import cbf_angles

UNIT = 2 * math.pi / (1 << cbf_angles.ANGLE_BITS)
SCALE = 1 << (15 + cbf_angles.INPUT_SHIFT)

# Stated accuracy of one vectoring against atan2 of its own operands, in rad:
# the CORDIC residual atan(2^-11), the rounding of the atan table, and a
# datapath rounding term of 17 LSB over the magnitude m of the operand as the
# loop runs it, after its operand shift (LSB at 2^16)
TABLE_ERROR = sum(abs(entry - math.atan(2.0 ** -i) / UNIT)
                  for i, entry in enumerate(cbf_angles.ATAN_TABLE)) * UNIT
RESIDUAL = math.atan(2.0 ** -(cbf_angles.ITERATIONS - 1))
ROUNDING = 17.0


def bound(magnitude):
    return RESIDUAL + TABLE_ERROR + ROUNDING / magnitude


def random_tone(rng, nt, nc):
    """Random unitary columns in the math stage's output format (last row real)."""
    z = rng.normal(size=(nt, nt)) + 1j * rng.normal(size=(nt, nt))
    q, _ = np.linalg.qr(z)
    q = q[:, :nc]
    v = [[(0, 0), (0, 0)] for _ in range(8)]
    for c in range(nc):
        q[:, c] *= np.exp(-1j * np.angle(q[nt - 1, c]))
        largest = max(np.abs(q[:, c].real).max(), np.abs(q[:, c].imag).max())
        scale = min(1.0, 0.4999 / largest) * 32768
        for k in range(nt):
            re = int(round(q[k, c].real * scale))
            im = int(round(q[k, c].imag * scale))
            if k == nt - 1:
                re, im = max(re, 0), 0
            v[k][c] = (re, im)
    return v


def to_matrix(v, nt, nc):
    m = np.zeros((nt, nc), dtype=complex)
    for k in range(nt):
        for c in range(nc):
            m[k, c] = complex(*v[k][c])
    return m


def float_angles(m):
    """802.11 angles of m by floating-point Givens rotations."""
    m = m.copy()
    nt, nc = m.shape
    phi = {}
    psi = {}
    size = {}
    for i in range(min(nc, nt - 1)):
        for k in range(i, nt - 1):
            angle = math.atan2(m[k, i].imag, m[k, i].real) % (2 * math.pi)
            if m[k, i] == 0:
                angle = 0.0
            phi[(i, k)] = angle
            size[(i, k)] = abs(m[k, i])
            m[k, :] *= np.exp(-1j * angle)
        for l in range(i + 1, nt):
            x = m[i, i].real
            y = m[l, i].real
            angle = math.atan2(y, x) if (x, y) != (0, 0) else 0.0
            psi[(i, l)] = angle
            c, s = math.cos(angle), math.sin(angle)
            top = c * m[i, :] + s * m[l, :]
            row = -s * m[i, :] + c * m[l, :]
            m[i, :], m[l, :] = top, row
    return phi, psi, size


def quantize_phi(angle, bits):
    return int(math.floor(angle / (2 * math.pi / (1 << bits)))) % (1 << bits)


def quantize_psi(angle, bits):
    index = int(math.floor(angle / (math.pi / (1 << (bits + 1)))))
    return min(max(index, 0), (1 << bits) - 1)


def reconstruct(phi, psi, nt, nc, phi_bits, psi_bits):
    """V = prod_i [D_i prod_l G_li^T] I_(Nt x Nc) from codeword indices."""
    v = np.eye(nt, dtype=complex)
    for i in range(min(nc, nt - 1)):
        d = np.ones(nt, dtype=complex)
        for k in range(i, nt - 1):
            d[k] = np.exp(1j * (phi[(i, k)] + 0.5) * 2 * math.pi / (1 << phi_bits))
        v = v @ np.diag(d)
        for l in range(i + 1, nt):
            angle = (psi[(i, l)] + 0.5) * math.pi / (1 << (psi_bits + 1))
            g = np.eye(nt, dtype=complex)
            g[i, i] = g[l, l] = math.cos(angle)
            g[i, l] = -math.sin(angle)
            g[l, i] = math.sin(angle)
            v = v @ g
    return v[:, :nc]


def chordal(a, b):
    a = a / np.linalg.norm(a, axis=0)
    b = b / np.linalg.norm(b, axis=0)
    value = a.shape[1] - np.linalg.norm(a.conj().T @ b) ** 2
    return math.sqrt(max(value, 0.0))


def model_indices(result, nt, nc):
    phi = {}
    psi = {}
    order = cbf_angles.standard_order(nt, nc == 2)
    phis = iter(result["phi"])
    psis = iter(result["psi"])
    for kind, column, row in order:
        if kind == "phi":
            phi[(column, row)] = next(phis)
        else:
            psi[(column, row)] = next(psis)
    return phi, psi


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tones", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--break-gain", action="store_true",
                        help="leave out the gain correction, which must fail")
    args = parser.parse_args()
    if args.break_gain:
        print("gain correction left out on purpose")
        cbf_angles.gain_correct = lambda value: value
    rng = np.random.default_rng(args.seed)
    phi_bits, psi_bits = cbf_angles.CODEBOOK_BITS[3]

    print("stated accuracy: %.3e rad + %.0f / m rad (m in LSB at 2^16 after the operand shift)"
          % (RESIDUAL + TABLE_ERROR, ROUNDING))
    loop_failures = 0
    edge_failures = 0
    edge_misses = 0
    vectorings = 0
    worst_ratio = 0.0
    chain_errors = {"phi": [], "psi": []}
    chain_errors_large = {"phi": [], "psi": []}
    chordal_model = []
    chordal_float = []
    index_differences = 0
    indices_total = 0

    for number in range(args.tones):
        if number % 2 == 0:
            nt, nc = 8, 2
        else:
            nt, nc = 2 + number % 7, 1
        v = random_tone(rng, nt, nc)
        cfg = dict(nt=nt, nc=nc, codebook=3)
        result = cbf_angles.tone_angles(v, cfg)

        # Each vectoring against atan2 of its own operands
        for key, x, y, outcome in result["vectorings"]:
            if x == 0 and y == 0:
                continue
            vectorings += 1
            exact = math.atan2(y, x)
            got = outcome["angle"] * UNIT
            error = abs((got - exact + math.pi) % (2 * math.pi) - math.pi)
            magnitude = math.hypot(x, y) * (1 << outcome["shift"])
            limit = bound(magnitude)
            worst_ratio = max(worst_ratio, (error - RESIDUAL - TABLE_ERROR) * magnitude)
            if error > limit + UNIT:
                loop_failures += 1
            bits = phi_bits if key[0] == "phi" else psi_bits
            if key[0] == "phi":
                ideal = quantize_phi(exact % (2 * math.pi), bits)
                index = cbf_angles.phi_index(outcome, bits)
                step = 2 * math.pi / (1 << bits)
                position = (exact % (2 * math.pi)) / step
            else:
                ideal = quantize_psi(exact, bits)
                index = cbf_angles.psi_index(outcome, bits)
                step = math.pi / (1 << (bits + 1))
                position = exact / step
            if index != ideal:
                edge_misses += 1
                distance = abs(position - round(position)) * step
                if distance > limit + UNIT:
                    edge_failures += 1

        # Whole tone against the floating-point decomposition
        matrix = to_matrix(v, nt, nc)
        phi_float, psi_float, phi_size = float_angles(matrix)
        phi_model, psi_model = model_indices(result, nt, nc)
        for (kind, column, row) in cbf_angles.standard_order(nt, nc == 2):
            raw = result["raw"][(kind, column, row)] * UNIT
            reference = (phi_float if kind == "phi" else psi_float)[(column, row)]
            if kind == "psi" and reference < 0:
                reference = 0.0
            if kind == "psi":
                quadrant = result["raw"][(kind, column, row)] >> 16
                raw = raw if quadrant < 2 else raw - 2 * math.pi
            error = abs((raw - reference + math.pi) % (2 * math.pi) - math.pi)
            chain_errors[kind].append(error)
            if kind == "psi" or phi_size[(column, row)] >= 0.125 * 32768:
                chain_errors_large[kind].append(error)
            bits = phi_bits if kind == "phi" else psi_bits
            float_index = (quantize_phi(reference, bits) if kind == "phi"
                           else quantize_psi(reference, bits))
            model_index = (phi_model if kind == "phi" else psi_model)[(column, row)]
            indices_total += 1
            if float_index != model_index:
                index_differences += 1
        phi_quantized = {key: (quantize_phi(value, phi_bits)) for key, value in phi_float.items()}
        psi_quantized = {key: (quantize_psi(value, psi_bits)) for key, value in psi_float.items()}
        v_model = reconstruct(phi_model, psi_model, nt, nc, phi_bits, psi_bits)
        v_float = reconstruct(phi_quantized, psi_quantized, nt, nc, phi_bits, psi_bits)
        chordal_model.append(chordal(matrix, v_model))
        chordal_float.append(chordal(matrix, v_float))
        if (number + 1) % 500 == 0:
            print("  %d tones done" % (number + 1))

    print("tones %d (8x2 and nt 2..8 with nc 1, MU 9/7), vectorings %d"
          % (args.tones, vectorings))
    print("loop against atan2 of its operands: %d outside the stated accuracy, "
          "worst rounding term %.2f / m" % (loop_failures, worst_ratio))
    print("loop index differs from ideal quantization of its operands: %d, "
          "of which %d farther than the stated accuracy from a bin edge"
          % (edge_misses, edge_failures))
    for kind in ("phi", "psi"):
        errors = np.array(chain_errors[kind])
        large = np.array(chain_errors_large[kind])
        print("%s before quantization vs float chain: worst %.2e rad, median %.2e rad, "
              "99th percentile %.2e rad" % (kind, errors.max(), np.median(errors),
                                            np.percentile(errors, 99)))
        if kind == "phi" and len(large):
            print("phi of operands with |V| >= 0.125 at their vectoring: worst %.2e rad" % large.max())
    print("indices differing from quantized float chain: %d of %d (%.2f%%)"
          % (index_differences, indices_total, 100.0 * index_differences / indices_total))
    chordal_model = np.array(chordal_model)
    chordal_float = np.array(chordal_float)
    print("chordal error, model indices: worst %.4f median %.4f"
          % (chordal_model.max(), np.median(chordal_model)))
    print("chordal error, float-quantized indices: worst %.4f median %.4f"
          % (chordal_float.max(), np.median(chordal_float)))

    # Pass when every vectoring keeps the stated accuracy and the model adds
    # little to the codebook's own quantization error
    good = loop_failures == 0 and edge_failures == 0
    good = good and np.median(chordal_model) <= 1.05 * np.median(chordal_float)
    good = good and chordal_model.max() <= 1.25 * chordal_float.max()
    print("PASS" if good else "FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
