"""SNR codes, averages and delta SNR of the report path."""

# 64 log2(1 + (m + 0.5) / 32), rounded half up, m = 0..31
LOG_TABLE = (
    1, 4, 7, 10, 12, 15, 17, 19,
    22, 24, 26, 28, 30, 32, 35, 36,
    38, 40, 42, 44, 46, 47, 49, 51,
    52, 54, 56, 57, 59, 60, 62, 63,
)

CODE_MIN = -128
CODE_MAX = 127
CODE_OFFSET = 88        # 22 dB in quarter dB


def clamp(value, low, high):
    return max(low, min(high, value))


def log_code(value):
    """Return 64 log2(value) through the table, for value >= 1."""
    lead = value.bit_length() - 1
    if lead >= 5:
        mantissa = (value >> (lead - 5)) & 31
    else:
        mantissa = (value << (5 - lead)) & 31
    return 64 * lead + LOG_TABLE[mantissa]


def stream_snr(value, exp, noise):
    if value <= 0:
        return CODE_MIN
    x = log_code(value) - 128 * exp - noise
    qdb = (771 * x + 2048) >> 12
    return clamp(qdb - CODE_OFFSET, CODE_MIN, CODE_MAX)


def tone_snr(lambda1, lambda2, exp, cfg):
    """Per-stream SNR codes of one tone (both streams, whatever nc is)."""
    noise = cfg["noise"]
    return (stream_snr(lambda1, exp, noise), stream_snr(lambda2, exp, noise))


def average(codes):
    """Average of a stream's codes, rounded half up and clamped to 8 bits."""
    count = len(codes)
    if count == 0:
        return 0
    total = sum(codes)
    return clamp((2 * total + count) // (2 * count), CODE_MIN, CODE_MAX)


def delta(code, avg):
    return clamp((code - avg + 2) // 4, -8, 7)
