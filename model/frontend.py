"""Interpolator and basis unit, bit-exact model."""

SAMPLES = 512
REFERENCE_SAMPLES = 1024
TERMS = 16
ORDERS = 4
MEMORY_TAPS = 4
DIVIDE_BY_SIX = 174763


def sat16(value):
    return max(-32768, min(32767, value))


def pack_sample(sample):
    i, q = sample
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_sample(word):
    return (signed16(word >> 16), signed16(word))


def reference_words(ref):
    """256 words of 128 bits, the earliest sample in the top bits."""
    words = []
    for a in range(len(ref) // 4):
        word = 0
        for k in range(4):
            word = (word << 32) | pack_sample(ref[4 * a + k])
        words.append(word)
    return words


def observation_words(obs):
    """256 words of 64 bits, sample 2a in bits 63 to 32."""
    return [(pack_sample(obs[2 * a]) << 32) | pack_sample(obs[2 * a + 1])
            for a in range(len(obs) // 2)]


def unpack_observation_words(words):
    samples = []
    for word in words:
        samples.append(unpack_sample(word >> 32))
        samples.append(unpack_sample(word))
    return samples


def basis_words(terms):
    """Eight macros of 256 words, macro 2j holding terms 4j, 4j+1."""
    macros = []
    for macro in range(8):
        first = terms[2 * macro]
        second = terms[2 * macro + 1]
        words = []
        for a in range(SAMPLES // 2):
            word = pack_sample(first[2 * a])
            word = (word << 32) | pack_sample(first[2 * a + 1])
            word = (word << 32) | pack_sample(second[2 * a])
            word = (word << 32) | pack_sample(second[2 * a + 1])
            words.append(word)
        macros.append(words)
    return macros


def unpack_basis_words(macros):
    terms = [[None] * SAMPLES for _ in range(TERMS)]
    for macro, words in enumerate(macros):
        for a, word in enumerate(words):
            terms[2 * macro][2 * a] = unpack_sample(word >> 96)
            terms[2 * macro][2 * a + 1] = unpack_sample(word >> 64)
            terms[2 * macro + 1][2 * a] = unpack_sample(word >> 32)
            terms[2 * macro + 1][2 * a + 1] = unpack_sample(word)
    return terms


def farrow(rm, r0, r1, r2, frac):
    """One part of one interpolated sample."""
    a3 = (r2 - rm) + 3 * (r0 - r1)
    a2 = 3 * (rm + r1 - 2 * r0)
    a1 = 6 * r1 - 3 * r0 - 2 * rm - r2
    h2 = a2 + ((a3 * frac + 128) >> 8)
    h1 = a1 + ((h2 * frac + 128) >> 8)
    h0 = (h1 * frac + 128) >> 8
    q = (h0 * DIVIDE_BY_SIX + (1 << 19)) >> 20
    return sat16(r0 + q)


def interp(ref, delay_int, delay_frac):
    """512 interpolated samples (I, Q) of the reference."""
    assert len(ref) == REFERENCE_SAMPLES
    assert 0 <= delay_int <= 31 and 0 <= delay_frac <= 255

    def at(index):
        if 0 <= index < REFERENCE_SAMPLES:
            return ref[index]
        return (0, 0)

    out = []
    for n in range(SAMPLES):
        base = 2 * n + delay_int
        window = [at(base + k) for k in (-1, 0, 1, 2)]
        out.append(tuple(farrow(*[s[part] for s in window], delay_frac)
                         for part in (0, 1)))
    return out


def power_weights(sample):
    """w_0 to w_3 of one sample."""
    i, q = sample
    power = i * i + q * q
    u = min((power + (1 << 11)) >> 12, 65535)
    u2 = (u * u + (1 << 15)) >> 16
    u3 = (u2 * u + (1 << 15)) >> 16
    return (65536, u, u2, u3)


def base_terms(x):
    """b_0 to b_3 for a list of samples."""
    terms = [[] for _ in range(ORDERS)]
    for sample in x:
        weights = power_weights(sample)
        for j in range(ORDERS):
            terms[j].append(tuple((part * weights[j] + (1 << 15)) >> 16
                                  for part in sample))
    return terms


def fir(stream, taps):
    """Eight symmetric taps, h_k = h_(7-k), rounded to Q1.15."""
    assert len(taps) == 4
    out = []
    for n in range(len(stream)):
        def at(index):
            return stream[index] if index >= 0 else (0, 0)
        result = []
        for part in (0, 1):
            total = 0
            for k in range(4):
                total += taps[k] * (at(n - k)[part] + at(n - 7 + k)[part])
            result.append(sat16((total + (1 << 14)) >> 15))
        out.append(tuple(result))
    return out


def build(ref, obs, delay_int, delay_frac, taps):
    """16 terms of 512 samples and the 512-sample target."""
    assert len(obs) == SAMPLES
    x = interp(ref, delay_int, delay_frac)
    filtered = [fir(b, taps) for b in base_terms(x)]
    terms = []
    for j in range(ORDERS):
        for m in range(MEMORY_TAPS):
            terms.append([(0, 0)] * m + filtered[j][:SAMPLES - m])
    target = fir(obs, taps)
    return terms, target
