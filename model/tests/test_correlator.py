import numpy as np

from lorikeet.correlator import frame_scores
from lorikeet.fft import bitrev10
from lorikeet.power import subchannel_of_bin

MASKED = 0x8888_8888_8888_8888


def scalar_scores(out_re, out_im, table, ref_sel):
    sums = [[0, 0] for _ in range(64)]
    for q in range(512, 1024):
        k = bitrev10(q)
        a = complex(out_re[q], out_im[q])
        b = complex(out_re[q - 512], out_im[q - 512])
        d_re = (out_re[q] * out_re[q - 512] + out_im[q] * out_im[q - 512]) >> 10
        d_im = (out_im[q] * out_re[q - 512] - out_re[q] * out_im[q - 512]) >> 10
        assert abs(complex(d_re, d_im) - a * b.conjugate() / 1024) < 2
        j = subchannel_of_bin(k)
        for r in range(4):
            m = (ref_sel[j] >> (4 * r)) & 0xF
            ck = (table[k] >> (4 * m)) & 0xF
            cp = (table[k - 1] >> (4 * m)) & 0xF
            if (ck | cp) & 8:
                continue
            value_k = (-1) ** (ck >> 2 & 1) * 1j ** (ck & 3)
            value_p = (-1) ** (cp >> 2 & 1) * 1j ** (cp & 3)
            term = complex(d_re, d_im) * value_k.conjugate() * value_p
            sums[4 * j + r][0] += round(term.real)
            sums[4 * j + r][1] += round(term.imag)
    return [(min(2**32 - 1, (re * re + im * im) >> 20), (ref_sel[i // 4] >> (4 * (i % 4))) & 0xF)
            for i, (re, im) in enumerate(sums)]


def random_table(rng):
    return [int(rng.integers(0, 2**32)) << 32 | int(rng.integers(0, 2**32)) for _ in range(1024)]


def test_matches_scalar_rules():
    rng = np.random.default_rng(11)
    table = random_table(rng)
    ref_sel = [int(v) for v in rng.integers(0, 2**16, 16)]
    for _ in range(3):
        re = [int(v) for v in rng.integers(-32768, 32768, 1024)]
        im = [int(v) for v in rng.integers(-32768, 32768, 1024)]
        assert frame_scores(re, im, table, ref_sel) == scalar_scores(re, im, table, ref_sel)


def test_masked_table_scores_zero():
    rng = np.random.default_rng(2)
    re = [int(v) for v in rng.integers(-32768, 32768, 1024)]
    im = [int(v) for v in rng.integers(-32768, 32768, 1024)]
    scores = frame_scores(re, im, [MASKED] * 1024, [0x3210] * 16)
    assert scores == [(0, r) for _ in range(16) for r in range(4)]


def test_matched_spectrum_scores_high():
    # bins 20000 j^rot(k) against spectrum 5 with the same rotations
    rotation = [(k * k) % 4 for k in range(1024)]
    table = [MASKED & ~(0xF << 20) | rotation[k] << 20 for k in range(1024)]
    re = [0] * 1024
    im = [0] * 1024
    for q in range(1024):
        value = 20000 * 1j ** rotation[bitrev10(q)]
        re[q], im[q] = int(value.real), int(value.imag)
    scores = frame_scores(re, im, table, [0x8885] * 16)
    for j in range(16):
        # 32 terms of 20000^2 >> 10 = 390625, squared and shifted
        assert scores[4 * j] == ((32 * 390625) ** 2 >> 20, 5)
        assert scores[4 * j + 1] == (0, 8)
