"""Iteration engine: correlation, peak fit, residual, Gram, factor and update."""

import frontend

SAMPLES = 512
TERMS = 16
LAGS = 32
CORR_SAMPLES = 496
SUM_FIRST = 16
SUM_LAST = 495
STORE_SHIFT = 9
DAMPING_SHIFT = 12
PIVOT_FLOOR = 1 << 14
Z_FRACTION = 8
STEP_FRACTION = 24
GRAM_ENTRIES = 136
GRADIENT_BASE = 136
CORR_BASE = 224


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def store(value):
    """Accumulator to the 32-bit components of a gram-store word."""
    half = 1 << (STORE_SHIFT - 1)
    return tuple(sat((part + half) >> STORE_SHIFT, 32) for part in value)


def entry_pairs():
    """Gram entries in store order: (i, j) with i <= j, row by row."""
    return [(i, j) for i in range(TERMS) for j in range(i, TERMS)]


def entry_index(i, j):
    return i * TERMS - i * (i - 1) // 2 + (j - i)


def correlate(obs, ref):
    corr = []
    for lag in range(LAGS):
        total = (0, 0)
        for n in range(CORR_SAMPLES):
            p = cmul(obs[n], conj(ref[2 * n + lag]))
            total = (total[0] + p[0], total[1] + p[1])
        corr.append(total)
    return corr


def magnitude(value):
    big = max(abs(value[0]), abs(value[1]))
    small = min(abs(value[0]), abs(value[1]))
    return big + (small >> 1)


def peak_fit(stored):
    """Largest magnitude over lags 1..30 and a parabola through its neighbours."""
    mags = [magnitude(v) for v in stored]
    best = 1
    for lag in range(2, LAGS - 1):
        if mags[lag] > mags[best]:
            best = lag
    a, b, c = mags[best - 1], mags[best], mags[best + 1]
    num = c - a
    den = 2 * b - a - c
    size = abs(num)
    if size == 0:
        q = 0
    elif size >= den:
        q = 128
    else:
        q = (256 * size + den) // (2 * den)
    frac = q if num > 0 else -q
    position = 256 * best + frac
    return best, frac, position >> 8, position & 255


def coefficient_shift(weights):
    parts = [p for w in weights for p in w]
    if all(-(1 << 15) <= p < (1 << 15) for p in parts):
        return 0
    if all(-(1 << 16) <= p < (1 << 16) for p in parts):
        return 1
    return 2


def residual(terms, target, weights):
    """Target minus the basis times the 16-bit coefficients, in place of the target."""
    shift = coefficient_shift(weights)
    short = [(w[0] >> shift, w[1] >> shift) for w in weights]
    out = list(target)
    sums = {}
    for n in range(SUM_FIRST, SUM_LAST + 1):
        total = (0, 0)
        for i in range(TERMS):
            p = cmul(terms[i][n], short[i])
            total = (total[0] + p[0], total[1] + p[1])
        sums[n] = total
        out[n] = tuple(sat(((target[n][part] << 15) - (total[part] << shift) + (1 << 14)) >> 15, 16)
                       for part in (0, 1))
    return out, shift, sums


def gram(terms, e):
    entries = []
    for i, j in entry_pairs():
        total = (0, 0)
        for n in range(SUM_FIRST, SUM_LAST + 1):
            p = cmul(conj(terms[i][n]), terms[j][n])
            total = (total[0] + p[0], total[1] + p[1])
        entries.append(total)
    gradient = []
    for i in range(TERMS):
        total = (0, 0)
        for n in range(SUM_FIRST, SUM_LAST + 1):
            p = cmul(conj(terms[i][n]), e[n])
            total = (total[0] + p[0], total[1] + p[1])
        gradient.append(total)
    return entries, gradient


def block_shift(diagonal_max):
    """Even shift that puts the largest diagonal in [2^26, 2^28)."""
    if diagonal_max <= 0:
        return -16
    top = diagonal_max.bit_length() - 1
    return max(-16, 2 * ((top - 26) // 2))


def apply_shift(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def rsqrt_table(index):
    """Seed for 2^22 / sqrt(m), indexed by m >> 9 (32 to 127)."""
    from math import isqrt
    root = isqrt((1 << 40) // (2 * index + 1))
    return min(32767, (root + 2) >> 2)


def rsqrt(d):
    """Pivot to (rho, q) with 1/sqrt(d) close to rho * 2^-(22+q)."""
    d = max(d, PIVOT_FLOOR)
    q = (d.bit_length() - 15) // 2
    m = d >> (2 * q)
    y0 = rsqrt_table(m >> 9)
    p1 = (y0 * y0) >> 15
    p2 = (m >> 1) * p1
    t = (3 * (1 << 28) - p2) >> 15
    rho = min(32767, (y0 * t) >> 14)
    return rho, q


def normalize(v):
    """Smallest shift h that leaves both parts in 15 bits, and the shifted parts."""
    h = 0
    while not all(-(1 << 14) <= (part >> h) < (1 << 14) for part in v):
        h += 1
    return (v[0] >> h, v[1] >> h), h


def scale(v, rho, q, bits):
    """v * rho * 2^-(22+q) through a 15-bit mantissa, rounded and saturated."""
    sigma, h = normalize(v)
    exponent = h - 22 - q
    out = []
    for part in sigma:
        p = part * rho
        if exponent >= 0:
            r = p << exponent
        else:
            r = (p + (1 << (-exponent - 1))) >> -exponent
        out.append(sat(r, bits))
    return tuple(out)


def split(value):
    """31-bit value as high part times 2^15 plus a 15-bit low part."""
    return value >> 15, value & 0x7FFF


def solve(stored_entries, stored_gradient, damping):
    """Damped Cholesky solve in block floating point; returns the step in units of 2^-24."""
    diagonal_max = max(stored_entries[entry_index(i, i)][0] for i in range(TERMS))
    s = block_shift(diagonal_max)

    def a_entry(i, j):
        if i <= j:
            v = stored_entries[entry_index(i, j)]
        else:
            v = conj(stored_entries[entry_index(j, i)])
        return (apply_shift(v[0], s), apply_shift(v[1], s))

    g = [tuple(sat(apply_shift(part, s), 34) for part in v) for v in stored_gradient]
    lam = damping << DAMPING_SHIFT

    # factor
    low = [[(0, 0)] * TERMS for _ in range(TERMS)]
    rho = [0] * TERMS
    qexp = [0] * TERMS
    for j in range(TERMS):
        acc = 0
        for k in range(j):
            acc += cmul(low[j][k], conj(low[j][k]))[0]
        d = a_entry(j, j)[0] + lam - acc
        rho[j], qexp[j] = rsqrt(d)
        for i in range(j + 1, TERMS):
            acc = (0, 0)
            for k in range(j):
                p = cmul(low[i][k], conj(low[j][k]))
                acc = (acc[0] + p[0], acc[1] + p[1])
            base = a_entry(i, j)
            v = (base[0] - acc[0], base[1] - acc[1])
            low[i][j] = scale(v, rho[j], qexp[j], 16)

    # forward substitution, z in units of 2^-8
    z = [(0, 0)] * TERMS
    for i in range(TERMS):
        hi = (0, 0)
        lo = (0, 0)
        for k in range(i):
            zh = (split(z[k][0])[0], split(z[k][1])[0])
            zl = (split(z[k][0])[1], split(z[k][1])[1])
            p = cmul(zh, low[i][k])
            hi = (hi[0] + p[0], hi[1] + p[1])
            p = cmul(zl, low[i][k])
            lo = (lo[0] + p[0], lo[1] + p[1])
        v = tuple((g[i][part] << Z_FRACTION) - (hi[part] << 15) - lo[part] for part in (0, 1))
        z[i] = scale(v, rho[i], qexp[i], 31)

    # back substitution, step in units of 2^-24
    step = [(0, 0)] * TERMS
    for i in reversed(range(TERMS)):
        hi = (0, 0)
        lo = (0, 0)
        for k in range(i + 1, TERMS):
            dh = (split(step[k][0])[0], split(step[k][1])[0])
            dl = (split(step[k][0])[1], split(step[k][1])[1])
            p = cmul(dh, conj(low[k][i]))
            hi = (hi[0] + p[0], hi[1] + p[1])
            p = cmul(dl, conj(low[k][i]))
            lo = (lo[0] + p[0], lo[1] + p[1])
        v = tuple((z[i][part] << (STEP_FRACTION - Z_FRACTION)) - (hi[part] << 15) - lo[part]
                  for part in (0, 1))
        step[i] = scale(v, rho[i], qexp[i], 31)

    return {"shift": s, "low": low, "rho": rho, "q": qexp, "z": z, "step": step}


def update(weights, step):
    out = []
    for w, d in zip(weights, step):
        out.append(tuple(sat(w[part] + ((d[part] + 256) >> 9), 18) for part in (0, 1)))
    return out


def iterate(obs, ref, w_present, damping, taps, lanes=6):
    """One iteration of one path, as the engine computes it."""
    assert len(obs) == SAMPLES and len(ref) == 2 * SAMPLES and len(w_present) == TERMS
    assert 6 <= lanes <= 8
    corr = correlate(obs, ref)
    corr_stored = [store(v) for v in corr]
    lag, frac, delay_int, delay_frac = peak_fit(corr_stored)
    terms, target = frontend.build(ref, obs, delay_int, delay_frac, taps)
    e, shift, _ = residual(terms, target, w_present)
    entries, gradient = gram(terms, e)
    stored_entries = [store(v) for v in entries]
    stored_gradient = [store(v) for v in gradient]
    result = solve(stored_entries, stored_gradient, damping)
    candidate = update(w_present, result["step"])
    return {
        "corr": corr,
        "corr_stored": corr_stored,
        "peak_lag": lag,
        "peak_offset": frac,
        "delay_int": delay_int,
        "delay_frac": delay_frac,
        "terms": terms,
        "target": target,
        "coef_shift": shift,
        "residual": e,
        "gram": entries,
        "gradient": gradient,
        "gram_stored": stored_entries,
        "gradient_stored": stored_gradient,
        "block_shift": result["shift"],
        "factor": result["low"],
        "rho": result["rho"],
        "q": result["q"],
        "z": result["z"],
        "step": result["step"],
        "w_candidate": candidate,
        "cycles": None,
    }


def coefficient_word(w):
    return ((w[0] & 0x3FFFF) << 18) | (w[1] & 0x3FFFF)
