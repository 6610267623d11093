"""Ingest reference model of chebec_cbf."""

# Bandwidth codes and tone counts
BW_MHZ = (20, 40, 80, 160, 320)
TONES = {20: 242, 40: 484, 80: 996, 160: 1992, 320: 3984}
NG_VALUES = (4, 16)

ENTRY_BITS = 12

# Bits that carry configuration fields
FIELD_MASK = 0x0FFF377F
MAX_SHIFT = 11


def _bw_mhz(bw):
    """Accept a bandwidth in MHz or as its field code 0 to 4."""
    if bw in TONES:
        return bw
    if 0 <= bw < len(BW_MHZ):
        return BW_MHZ[bw]
    raise ValueError("bandwidth %r is neither MHz nor a code" % (bw,))


def _bw_code(bw):
    return BW_MHZ.index(_bw_mhz(bw))


def _ng_value(ng):
    """Accept Ng as 4 or 16, or as its field bit 0 or 1."""
    if ng in NG_VALUES:
        return ng
    if ng in (0, 1):
        return NG_VALUES[ng]
    raise ValueError("grouping %r is neither 4, 16 nor a field bit" % (ng,))


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def encode_config(nt, nc, ng_bit, bw_code, codebook, noise, reserved=0):
    """Configuration beat from raw field codes, out-of-range values allowed."""
    data = nt & 0xF
    data |= (nc & 0x3) << 4
    data |= (ng_bit & 0x1) << 6
    data |= (bw_code & 0x7) << 8
    data |= (codebook & 0x3) << 12
    data |= (noise & 0xFFF) << 16
    data |= reserved & ~FIELD_MASK & ((1 << 192) - 1)
    return data


def config_beat(nt, nc, ng, bw, codebook, noise):
    """Configuration beat (192-bit data) with Ng as 4 or 16 and bw in MHz."""
    ng_bit = NG_VALUES.index(_ng_value(ng))
    return encode_config(nt, nc, ng_bit, _bw_code(bw), codebook, noise)


def chain_beat(entries):
    """Channel beat from eight (i, q) pairs, antenna k at bits 24k+23:24k."""
    if len(entries) != 8:
        raise ValueError("a chain beat carries eight entries")
    data = 0
    for k, (i, q) in enumerate(entries):
        word = (i & 0xFFF) | ((q & 0xFFF) << 12)
        data |= word << (24 * k)
    return data


def decode_config(data):
    """Fields of a configuration beat, or None when it is discarded."""
    nt = data & 0xF
    nc = (data >> 4) & 0x3
    ng_bit = (data >> 6) & 0x1
    bw_code = (data >> 8) & 0x7
    codebook = (data >> 12) & 0x3
    noise = (data >> 16) & 0xFFF
    if nt < 2 or nt > 8 or nc < 1 or nc > 2 or bw_code >= len(BW_MHZ):
        return None
    return dict(nt=nt, nc=nc, ng=NG_VALUES[ng_bit], bw=BW_MHZ[bw_code],
                codebook=codebook, noise=noise)


def decode_chain(data):
    entries = []
    for k in range(8):
        word = (data >> (24 * k)) & 0xFFFFFF
        entries.append((_signed(word, 12), _signed(word >> 12, 12)))
    return entries


def grouped_tones(bw, ng):
    """Tone numbers that ingest keeps: multiples of Ng, and N-1."""
    count = TONES[_bw_mhz(bw)]
    step = _ng_value(ng)
    kept = list(range(0, count, step))
    if kept[-1] != count - 1:
        kept.append(count - 1)
    return kept


def _max_shift(value):
    """Largest left shift (0 to 11) that keeps value in 12-bit range."""
    shift = 0
    while shift < MAX_SHIFT:
        shifted = value << (shift + 1)
        if shifted < -(1 << (ENTRY_BITS - 1)) or shifted >= (1 << (ENTRY_BITS - 1)):
            break
        shift += 1
    return shift


def normalize(h, nt):
    """Zero antennas >= nt, then shift every value left by the shared exponent."""
    masked = [[(i, q) if k < nt else (0, 0) for k, (i, q) in enumerate(chain)]
              for chain in h]
    values = [v for chain in masked for pair in chain for v in pair]
    if all(v == 0 for v in values):
        exp = 0
    else:
        exp = min(_max_shift(v) for v in values)
    shifted = [[(i << exp, q << exp) for (i, q) in chain] for chain in masked]
    return exp, shifted


def parse_stream(beats):
    """Soundings of a beat stream, each with its configuration and grouped tones.

    beats is a list of (ch_type, data). A sounding without a complete grouped
    tone gives no report and is left out of the result.
    """
    soundings = []
    current = None
    tone = 0
    chain0 = None
    keep = set()
    last_tone = 0

    def close():
        if current is not None and current["tones"]:
            soundings.append(current)

    for ch_type, data in beats:
        if ch_type:
            close()
            cfg = decode_config(data)
            chain0 = None
            tone = 0
            if cfg is None:
                current = None
                continue
            current = dict(cfg=cfg, tones=[])
            keep = set(grouped_tones(cfg["bw"], cfg["ng"]))
            last_tone = TONES[cfg["bw"]] - 1
            continue

        if current is None:
            continue
        if chain0 is None:
            chain0 = decode_chain(data)
            continue
        chain1 = decode_chain(data)
        if tone in keep:
            exp, h = normalize([chain0, chain1], current["cfg"]["nt"])
            current["tones"].append(dict(exp=exp, h=h, tone=tone))
        chain0 = None
        if tone == last_tone:
            close()
            current = None
        tone += 1

    close()
    return soundings


def tone_words(tone):
    """The three 128-bit words of a normalized tone, word 0 first."""
    concat = 0
    for c in range(2):
        for k in range(8):
            i, q = tone["h"][c][k]
            entry = (i & 0xFFF) | ((q & 0xFFF) << 12)
            concat |= entry << (24 * (8 * c + k))
    mask = (1 << 128) - 1
    return [(concat >> (128 * w)) & mask for w in range(3)]


def meta_word(cfg, exp, first, last):
    """The 32-bit meta word that travels with a tone."""
    word = exp & 0xFF
    word |= (cfg["nt"] & 0xF) << 8
    word |= (cfg["nc"] & 0x3) << 12
    word |= (cfg["codebook"] & 0x3) << 14
    word |= (cfg["noise"] & 0xFFF) << 16
    word |= int(bool(first)) << 28
    word |= int(bool(last)) << 29
    return word


def load_beats(soundings):
    """Every tone's four load beats (three words and the meta word), in order."""
    tones = []
    for sounding in soundings:
        count = len(sounding["tones"])
        for index, tone in enumerate(sounding["tones"]):
            meta = meta_word(sounding["cfg"], tone["exp"], index == 0,
                             index == count - 1)
            tones.append(tone_words(tone) + [meta])
    return tones


if __name__ == "__main__":
    for mhz in BW_MHZ:
        print("%3d MHz: %4d tones, %3d grouped at Ng 4, %3d at Ng 16"
              % (mhz, TONES[mhz], len(grouped_tones(mhz, 4)),
                 len(grouped_tones(mhz, 16))))
