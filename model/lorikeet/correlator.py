import numpy as np

from .fft import POINTS, bitrev10
from .power import SUBCHANNEL, SUBCHANNELS

CANDIDATES = 4
SUM_BITS = 28
SCORE_MAX = (1 << 32) - 1

# odd bins (positions 512 to 1023) and the even bin below each
ODD_POSITIONS = np.arange(POINTS // 2, POINTS)
EVEN_POSITIONS = ODD_POSITIONS - POINTS // 2
ODD_BINS = np.array([bitrev10(q) for q in ODD_POSITIONS], dtype=np.int64)
ODD_SUBCHANNELS = SUBCHANNEL[ODD_POSITIONS]


def code_matrix(table):
    """Codes of the reference table as an array [bin, spectrum]."""
    words = np.array([int(word) for word in table], dtype=np.uint64)
    shifts = np.arange(16, dtype=np.uint64) * np.uint64(4)
    return ((words[:, None] >> shifts[None, :]) & np.uint64(0xF)).astype(np.int64)


def wrap(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def differential_products(out_re, out_im):
    """D' = (X_k * conj(X_(k-1))) >>> 10 for every odd bin, in position order."""
    re = np.asarray(out_re, dtype=np.int64)
    im = np.asarray(out_im, dtype=np.int64)
    k_re, k_im = re[ODD_POSITIONS], im[ODD_POSITIONS]
    p_re, p_im = re[EVEN_POSITIONS], im[EVEN_POSITIONS]
    product_re = k_re * p_re + k_im * p_im
    product_im = k_im * p_re - k_re * p_im
    return product_re >> 10, product_im >> 10


def rotate_quarter(re, im, turns):
    """Multiply by j^turns, per element."""
    out_re = np.select([turns == 0, turns == 1, turns == 2], [re, -im, -re], im)
    out_im = np.select([turns == 0, turns == 1, turns == 2], [im, re, -im], -re)
    return out_re, out_im


def frame_scores(out_re, out_im, table, ref_sel):
    """64 (score, spectrum) pairs in order 4j + r for one frame in output-position order."""
    codes = table if isinstance(table, np.ndarray) else code_matrix(table)
    d_re, d_im = differential_products(out_re, out_im)
    scores = []
    for j_r in range(SUBCHANNELS * CANDIDATES):
        j, r = divmod(j_r, CANDIDATES)
        spectrum = (ref_sel[j] >> (4 * r)) & 0xF
        sel = ODD_SUBCHANNELS == j
        bins = ODD_BINS[sel]
        code_k = codes[bins, spectrum]
        code_p = codes[bins - 1, spectrum]

        # term per bin
        used = ((code_k | code_p) & 0x8) == 0
        turns = ((code_p & 3) - (code_k & 3)) % 4
        negate = ((code_k ^ code_p) >> 2) & 1 == 1
        term_re, term_im = rotate_quarter(d_re[sel], d_im[sel], turns)
        term_re = np.where(negate, -term_re, term_re) * used
        term_im = np.where(negate, -term_im, term_im) * used

        # sum and score
        sum_re = int(wrap(int(term_re.sum()), SUM_BITS))
        sum_im = int(wrap(int(term_im.sum()), SUM_BITS))
        score = min(SCORE_MAX, (sum_re * sum_re + sum_im * sum_im) >> 20)
        scores.append((score, spectrum))
    return scores
