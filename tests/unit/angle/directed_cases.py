"""Directed angle engine cases with codewords worked out by hand."""

# Every expected index below follows from the quantization rule of the
# specification alone: phi index = floor(phi / (2 pi / 2^b)) mod 2^b, psi index
# = floor(psi / (pi / 2^(b+1))) saturated to 0 .. 2^b - 1, a vectoring of (0, 0)
# gives angle 0 and leaves column 2 unrotated, and the angles come from the
# IEEE 802.11 decomposition of V. Entries are (re, im) at 2^15 per unit. Bins
# are 2 pi / 2^b for phi and pi / 2^(b+1) for psi, so for MU 9/7 both bins are
# 0.703125 degrees, and for SU 4/2 they are 22.5 degrees.
#
# An expected entry that is a tuple lists the codewords allowed for an angle
# that lies exactly on a bin edge.


import math

# Codebook fields
SU_4_2 = 0
SU_6_4 = 1
MU_7_5 = 2
MU_9_7 = 3

PHI_BITS = {SU_4_2: 4, SU_6_4: 6, MU_7_5: 7, MU_9_7: 9}
PSI_BITS = {SU_4_2: 2, SU_6_4: 4, MU_7_5: 5, MU_9_7: 7}


def empty():
    return [[(0, 0), (0, 0)] for _ in range(8)]


def tone(rows, nt, nc, codebook):
    v = empty()
    for (row, column), value in rows.items():
        v[row][column] = value
    return v, dict(nt=nt, nc=nc, codebook=codebook)


CASES = []


def case(name, rows, nt, nc, codebook, phi, psi):
    v, cfg = tone(rows, nt, nc, codebook)
    CASES.append(dict(name=name, v=v, cfg=cfg, phi=phi, psi=psi))


# psi = pi/2, Nt 2, Nc 1, first antenna unheard. V = [0; 0.5]. phi(1,1) is
# the angle of a zero entry, so 0. psi(2,1) = atan2(0.5, 0) = pi/2 exactly,
# which is index 2^b and saturates to the top index 2^b - 1 (3 for SU 4/2,
# never 0).
for codebook in (SU_4_2, SU_6_4, MU_7_5, MU_9_7):
    case("psi_half_pi_cb%d" % codebook, {(1, 0): (16384 - 1, 0)},
         2, 1, codebook, [0], [(1 << PSI_BITS[codebook]) - 1])

# psi = 0, Nt 2, Nc 1, second antenna unheard. V = [0.49; 0]. phi(1,1) is the
# angle of a positive real, exactly 0, so index 0. psi(2,1) = atan2(0, 0.49)
# = 0, index 0.
for codebook in (SU_4_2, SU_6_4, MU_7_5, MU_9_7):
    case("psi_zero_cb%d" % codebook, {(0, 0): (16000, 0)},
         2, 1, codebook, [0], [0])

# phi just above 0. V(1,1) = 16000 + 1j gives phi = 6.25e-5 rad, V(1,1) =
# 16000 + 40j gives phi = 2.5e-3 rad = 0.20 of a 9-bit bin, both in bin 0.
# V(2,1) = 9000 gives psi(2,1) = atan2(9000, 16000) = 29.357 degrees, which
# is 41.75 bins of 0.703125 degrees (index 41) and 1.30 bins of 22.5 degrees
# (index 1).
for im in (1, 40):
    case("phi_above_zero_%d_cb0" % im, {(0, 0): (16000, im), (1, 0): (9000, 0)},
         2, 1, SU_4_2, [0], [1])
    case("phi_above_zero_%d_cb3" % im, {(0, 0): (16000, im), (1, 0): (9000, 0)},
         2, 1, MU_9_7, [0], [41])

# phi just below 2 pi. V(1,1) = 16000 - 1j and 16000 - 40j give phi = 2 pi -
# 6.25e-5 and 2 pi - 2.5e-3, which are 511.99 and 511.8 bins of 9 bits (index
# 511) and 15.99 bins of 4 bits (index 15). psi(2,1) as above.
for im in (1, 40):
    case("phi_below_two_pi_%d_cb0" % im,
         {(0, 0): (16000, -im), (1, 0): (9000, 0)},
         2, 1, SU_4_2, [15], [1])
    case("phi_below_two_pi_%d_cb3" % im,
         {(0, 0): (16000, -im), (1, 0): (9000, 0)},
         2, 1, MU_9_7, [511], [41])

# Zero pair, Nt 4, MU 9/7. Stream 1 only on antenna 3 with V(3,1) = 0.49j,
# stream 2 only on antenna 1 with V(1,2) = 0.37, last rows zero.
#   phi(1,1), phi(2,1): zero entries, angle 0. phi(3,1) = pi/2 = 128 bins.
#   psi(2,1): (0, 0), so index 0 and V(1,2), V(2,2) stay as they are.
#   psi(3,1): atan2(0.49, 0) = pi/2, top index 127. The rotation by pi/2
#     moves V(1,2) = 0.37 into row 3 as V(3,2) = -0.37 and clears V(1,2).
#   psi(4,1): atan2(0, 0.49) = 0.
#   phi(2,2): V(2,2) = 0, angle 0. phi(3,2): angle of -0.37 is pi, 256 bins.
#   psi(3,2): atan2(0.37, |V(2,2)| = 0) = pi/2, index 127.
#   psi(4,2): atan2(0, 0.37) = 0.
# A psi(2,1) that rotated column 2 by any angle would move part of V(1,2)
# into row 2 and make phi(2,2) and psi(3,2) differ.
case("zero_pair_nt4", {(2, 0): (0, 16000), (0, 1): (12000, 0)},
     4, 2, MU_9_7, [0, 0, 128, 0, 256], [0, 127, 0, 127, 0])

# Zero tone, Nt 8, Nc 2, MU 9/7: every vectoring is (0, 0), so all 26 angles
# are index 0 and the string is 208 zero bits.
case("zero_tone", {}, 8, 2, MU_9_7, [0] * 13, [0] * 13)

# Last antennas, Nt 8, Nc 2, MU 7/5. V = [e8 e7] at 0.45.
#   phi(1..7,1): zero entries, 0. psi(2..7,1): (0, 0), 0, column 2 stays.
#   psi(8,1): atan2(0.45, 0) = pi/2, top index 31. Rows 1 and 8 of column 2
#     are both zero, so column 2 is still e7.
#   phi(2..6,2): zero entries, 0. phi(7,2): positive real, 0.
#   psi(3..6,2): (0, 0), 0. psi(7,2): atan2(0.45, 0) = pi/2, 31.
#   psi(8,2): atan2(0, 0.45) = 0.
case("last_antennas", {(7, 0): (14745, 0), (6, 1): (14745, 0)},
     8, 2, MU_7_5, [0] * 7 + [0] * 6, [0] * 6 + [31] + [0] * 4 + [31, 0])

# Equal magnitudes, Nt 3, Nc 1, MU 9/7. |V(k,1)| = 0.4 with phases 24.5 and
# 171.5 bins (0.3007 and 2.1046 rad), last row real.
#   phi(1,1) = index 24, phi(2,1) = index 171.
#   psi(2,1) = atan2(0.4, 0.4) = 45 degrees = 64 bins exactly, a bin edge, so
#     63 or 64.
#   psi(3,1) = atan2(0.4, 0.4 sqrt 2) = 35.264 degrees = 50.15 bins, index 50.
#     Without the gain correction the accumulated magnitude would be K times
#     too large and psi(3,1) would be 23.2 degrees (index 33).
_magnitude = 13107
_bin = 2 * math.pi / 512
_first = 24.5 * _bin
_second = 171.5 * _bin
case("equal_magnitudes",
     {(0, 0): (round(_magnitude * math.cos(_first)),
               round(_magnitude * math.sin(_first))),
      (1, 0): (round(_magnitude * math.cos(_second)),
               round(_magnitude * math.sin(_second))),
      (2, 0): (_magnitude, 0)},
     3, 1, MU_9_7, [24, 171], [(63, 64), 50])


# Degenerate column 1, Nt 4, MU 9/7. Column 1 is only on antenna 4 (0.45),
# and the math stage has turned column 2 so that -V(1,2) is a positive real:
# V(1,2) = -0.19491, V(2,2) = 0.3 at 100.5 bins, V(3,2) = 0.19786 at 300.5
# bins, V(4,2) = 0.
#   phi(1..3,1): zero entries, 0. psi(2,1), psi(3,1): (0, 0), 0.
#   psi(4,1): atan2(0.45, 0) = pi/2, index 127. The rotation by pi/2 moves
#     -V(1,2) = 0.19491 into row 4 and clears row 1.
#   phi(2,2) = 100.5 bins, index 100. phi(3,2) = 300.5 bins, index 300.
#   psi(3,2) = atan2(0.19786, 0.3) = 33.398 degrees = 47.5 bins, index 47.
#   psi(4,2) = atan2(0.19491, 0.35938) = 28.477 degrees = 40.5 bins, index 40.
_second_row = 100.5 * _bin
_third_row = 300.5 * _bin
case("degenerate_column",
     {(3, 0): (14746, 0),
      (0, 1): (-6387, 0),
      (1, 1): (round(9830.4 * math.cos(_second_row)),
               round(9830.4 * math.sin(_second_row))),
      (2, 1): (round(6483.5 * math.cos(_third_row)),
               round(6483.5 * math.sin(_third_row)))},
     4, 2, MU_9_7, [0, 0, 0, 100, 300], [0, 0, 127, 47, 40])


def allowed(expected, value):
    if isinstance(expected, tuple):
        return value in expected
    return value == expected


def pack(phi, psi, nt, nc, codebook):
    """Pack indices in the standard order, first index at bit 0."""
    phi_first, psi_first, phi_second, psi_second = standard_lists(phi, psi, nt, nc)
    fields = [(index, PHI_BITS[codebook]) for index in phi_first]
    fields += [(index, PSI_BITS[codebook]) for index in psi_first]
    fields += [(index, PHI_BITS[codebook]) for index in phi_second]
    fields += [(index, PSI_BITS[codebook]) for index in psi_second]
    bits = 0
    count = 0
    for index, width in fields:
        bits |= index << count
        count += width
    return bits, count


def standard_lists(phi, psi, nt, nc):
    """Split hand lists into the standard order of column 1, then column 2."""
    phi_first = phi[:nt - 1]
    psi_first = psi[:nt - 1]
    if nc == 2:
        return phi_first, psi_first, phi[nt - 1:], psi[nt - 1:]
    return phi_first, psi_first, [], []
