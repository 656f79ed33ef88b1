import math

import numpy as np

POINTS = 1024
STAGES = 10

INT16_MIN = -32768
INT16_MAX = 32767


def bitrev10(q):
    """Bin number held at output position q (and the reverse)."""
    return int(f"{q & 0x3FF:010b}"[::-1], 2)


def bit(q, i):
    return (q >> i) & 1


def saturate16(values):
    return np.clip(values, INT16_MIN, INT16_MAX)


def wrap16(values):
    return ((values + 32768) & 0xFFFF) - 32768


def coefficient(angle):
    return min(INT16_MAX, math.floor(angle * 32768 + 0.5))


def twiddle_exponent(stage, q):
    """Twiddle W_L^e after a stage as (L, e), with L = 1 after the last stage."""
    k1 = bit(q, 9) + 2 * bit(q, 8) + 4 * bit(q, 7) + 8 * bit(q, 6)
    k2 = bit(q, 5) + 2 * bit(q, 4) + 4 * bit(q, 3) + 8 * bit(q, 2)
    if stage == 1:
        return 4, bit(q, 9) * bit(q, 8)
    if stage == 2:
        return 8, bit(q, 7) * (bit(q, 9) + 2 * bit(q, 8))
    if stage == 3:
        return 16, bit(q, 6) * (bit(q, 9) + 2 * bit(q, 8) + 4 * bit(q, 7))
    if stage == 4:
        return 1024, k1 * (q & 0x3F)
    if stage == 5:
        return 4, bit(q, 5) * bit(q, 4)
    if stage == 6:
        return 8, bit(q, 3) * (bit(q, 5) + 2 * bit(q, 4))
    if stage == 7:
        return 16, bit(q, 2) * (bit(q, 5) + 2 * bit(q, 4) + 4 * bit(q, 3))
    if stage == 8:
        return 64, k2 * (q & 0x3)
    if stage == 9:
        return 4, bit(q, 1) * bit(q, 0)
    return 1, 0


def twiddle_coefficients(length, exponent):
    """Q15 pair (c, s) of a general twiddle, or None for an exact quarter turn."""
    if (4 * exponent) % length == 0:
        return None
    angle = 2 * math.pi * exponent / length
    return coefficient(math.cos(angle)), coefficient(math.sin(angle))


class StageTwiddles:
    """Per-position twiddle tables of one stage."""

    def __init__(self, stage):
        self.quarter = np.zeros(POINTS, dtype=np.int64)
        self.general = np.zeros(POINTS, dtype=bool)
        self.cos = np.zeros(POINTS, dtype=np.int64)
        self.sin = np.zeros(POINTS, dtype=np.int64)
        for q in range(POINTS):
            length, exponent = twiddle_exponent(stage, q)
            pair = twiddle_coefficients(length, exponent)
            if pair is None:
                self.quarter[q] = (4 * exponent // length) % 4
            else:
                self.general[q] = True
                self.cos[q], self.sin[q] = pair

    def apply(self, re, im):
        out_re = re.copy()
        out_im = im.copy()

        # quarter turns by -j, with saturating negation
        for turns in (1, 2, 3):
            sel = self.quarter == turns
            if not sel.any():
                continue
            r, i = re[..., sel], im[..., sel]
            if turns == 1:
                r, i = i, saturate16(-r)
            elif turns == 2:
                r, i = saturate16(-r), saturate16(-i)
            else:
                r, i = saturate16(-i), r
            out_re[..., sel] = r
            out_im[..., sel] = i

        # general multiplier
        sel = self.general
        c, s = self.cos[sel], self.sin[sel]
        r, i = re[..., sel], im[..., sel]
        out_re[..., sel] = saturate16((r * c + i * s + 16384) >> 15)
        out_im[..., sel] = saturate16((i * c - r * s + 16384) >> 15)
        return out_re, out_im


TWIDDLES = [StageTwiddles(stage) for stage in range(1, STAGES)]


def butterfly(values, delay):
    """One SDF stage on whole frames: pair position u with u + delay in every block."""
    shape = values.shape
    blocks = values.reshape(shape[:-1] + (POINTS // (2 * delay), 2, delay))
    stored = blocks[..., 0, :]
    incoming = blocks[..., 1, :]
    out = np.empty_like(blocks)
    out[..., 0, :] = (stored + incoming + 1) >> 1
    out[..., 1, :] = wrap16((stored - incoming + 1) >> 1)
    return out.reshape(shape)


def fft_arrays(re, im):
    """FFT of int64 frames along the last axis, returned in output-position order."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for stage in range(1, STAGES + 1):
        delay = 1 << (STAGES - stage)
        re = butterfly(re, delay)
        im = butterfly(im, delay)
        if stage < STAGES:
            re, im = TWIDDLES[stage - 1].apply(re, im)
    return re, im


def fft_frame(re, im):
    """FFT of one frame of 1024 samples, with bin bitrev10(q) at output position q."""
    if len(re) != POINTS or len(im) != POINTS:
        raise ValueError("a frame has 1024 samples")
    out_re, out_im = fft_arrays(re, im)
    return [int(v) for v in out_re], [int(v) for v in out_im]
