import math

import numpy as np
import pytest

from lorikeet.fft import bitrev10, fft_frame, twiddle_coefficients, twiddle_exponent

ORDER = [bitrev10(q) for q in range(1024)]


def reference(re, im):
    spectrum = np.fft.fft(np.asarray(re) + 1j * np.asarray(im)) / 1024
    return spectrum[ORDER]


def max_error(re, im):
    out_re, out_im = fft_frame(list(re), list(im))
    expected = reference(re, im)
    return max(np.abs(np.array(out_re) - expected.real).max(),
               np.abs(np.array(out_im) - expected.imag).max())


def sat16(value):
    return max(-32768, min(32767, value))


def rotate(re, im, length, exponent):
    """Scalar twiddle, written straight from the arithmetic rules."""
    pair = twiddle_coefficients(length, exponent)
    if pair is None:
        for _ in range((4 * exponent // length) % 4):
            re, im = im, sat16(-re)
        return re, im
    c, s = pair
    return sat16((re * c + im * s + 16384) >> 15), sat16((im * c - re * s + 16384) >> 15)


def streaming_fft(frames):
    """Sample-by-sample SDF pipeline with real delay lines, fed frames back to back."""
    stream = [(re, im) for frame in frames for re, im in zip(*frame)]
    for stage in range(1, 11):
        delay = 1 << (10 - stage)
        line = [(0, 0)] * delay
        out = []
        for position, (b_re, b_im) in enumerate(stream + [(0, 0)] * delay):
            u = position % (2 * delay)
            a_re, a_im = line[u % delay]
            if u < delay:
                out.append((a_re, a_im))
                line[u] = (b_re, b_im)
            else:
                out.append(((a_re + b_re + 1) >> 1, (a_im + b_im + 1) >> 1))
                diff = (((a_re - b_re + 1) >> 1), ((a_im - b_im + 1) >> 1))
                line[u - delay] = tuple(((v + 32768) & 0xFFFF) - 32768 for v in diff)
        out = out[delay:]
        if stage < 10:
            out = [rotate(re, im, *twiddle_exponent(stage, q % 1024))
                   for q, (re, im) in enumerate(out)]
        stream = out
    return [([v[0] for v in stream[f * 1024:(f + 1) * 1024]],
             [v[1] for v in stream[f * 1024:(f + 1) * 1024]]) for f in range(len(frames))]


def test_bitrev10():
    assert bitrev10(1) == 512
    assert bitrev10(512) == 1
    assert bitrev10(0x3FF) == 0x3FF
    assert all(bitrev10(bitrev10(q)) == q for q in range(1024))


def test_coefficients():
    assert twiddle_coefficients(4, 1) is None
    assert twiddle_coefficients(1024, 256) is None
    assert twiddle_coefficients(8, 1) == (23170, 23170)
    assert twiddle_coefficients(1024, 1) == (32767, 201)
    for exponent in range(1, 1024):
        pair = twiddle_coefficients(1024, exponent)
        if pair is not None:
            angle = 2 * math.pi * exponent / 1024
            assert abs(pair[0] - 32768 * math.cos(angle)) <= 0.5
            assert abs(pair[1] - 32768 * math.sin(angle)) <= 0.5


def test_matches_streaming_pipeline():
    rng = np.random.default_rng(7)
    frames = [(list(rng.integers(-32768, 32768, 1024)), list(rng.integers(-32768, 32768, 1024)))
              for _ in range(2)]
    frames.append(([32767] * 512 + [-32768] * 512, [-32768] * 1024))
    streamed = streaming_fft(frames)
    for frame, expected in zip(frames, streamed):
        assert fft_frame(*frame) == expected


def test_random_inputs():
    rng = np.random.default_rng(1)
    for _ in range(50):
        re = rng.integers(-16384, 16384, 1024)
        im = rng.integers(-16384, 16384, 1024)
        assert max_error(re, im) <= 4


@pytest.mark.parametrize("tone", [0, 1, 5, 100, 333, 511, 512, 700, 1023])
def test_tones(tone):
    n = np.arange(1024)
    signal = np.round(32000 * np.exp(2j * np.pi * tone * n / 1024))
    re, im = signal.real.astype(int), signal.imag.astype(int)
    assert max_error(re, im) <= 3
    out_re, out_im = fft_frame(list(re), list(im))
    assert abs(out_re[bitrev10(tone)] - 32000) <= 2


def test_full_scale_saturates():
    out_re, out_im = fft_frame([-32768] * 1024, [-32768] * 1024)
    assert (out_re[0], out_im[0]) == (-32768, -32768)
    assert all(v == 0 for v in out_re[1:] + out_im[1:])


def test_frame_length():
    with pytest.raises(ValueError):
        fft_frame([0] * 1023, [0] * 1023)
