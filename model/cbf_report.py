"""Report bit string and beats."""

from cbf_snr import average, delta

BEAT_BITS = 256


def is_mu(codebook):
    return (codebook >> 1) & 1 == 1


def report_bits(cfg, tones):
    """Return (value, length) of the report bit string, bit 0 first."""
    nc = cfg["nc"]
    codes0 = [tone["snr"][0] for tone in tones]
    codes1 = [tone["snr"][1] for tone in tones]
    avg0 = average(codes0)
    avg1 = average(codes1) if nc == 2 else 0

    value = (avg0 & 0xFF) | ((avg1 & 0xFF) << 8)
    length = 16

    # angles tone by tone
    for tone in tones:
        nbits = tone["nbits"]
        value |= (tone["bits"] & ((1 << nbits) - 1)) << length
        length += nbits

    # delta SNR, stream 0 first
    if is_mu(cfg["codebook"]):
        for tone in tones:
            value |= (delta(tone["snr"][0], avg0) & 0xF) << length
            length += 4
            if nc == 2:
                value |= (delta(tone["snr"][1], avg1) & 0xF) << length
                length += 4
    return value, length


def report_beats(cfg, tones):
    """Split the report into 256-bit beats, last one flagged."""
    value, length = report_bits(cfg, tones)
    count = (length + BEAT_BITS - 1) // BEAT_BITS
    mask = (1 << BEAT_BITS) - 1
    return [((value >> (BEAT_BITS * i)) & mask, i == count - 1)
            for i in range(count)]
