import numpy as np

from lorikeet.fft import bitrev10
from lorikeet.power import PowerChain, subchannel_of_bin


def scalar_update(average, floor, power, a, d, u):
    average = average + ((power - average) >> a)
    if average < floor:
        floor = floor - ((floor - average) >> d)
    else:
        floor = floor + ((average - floor) >> u)
    return average, floor


def test_subchannel_of_bin():
    assert subchannel_of_bin(512) == 0
    assert subchannel_of_bin(1023) == 7
    assert subchannel_of_bin(0) == 8
    assert subchannel_of_bin(511) == 15


def test_initial_frame_takes_power():
    chain = PowerChain()
    re = [3] * 1024
    im = [-4] * 1024
    flags, sa, sf = chain.frame(re, im, 2, 1, 6, 32, init=True, bad=False)
    assert sa == [64 * 25] * 16 and sf == sa
    assert flags == 0
    assert chain.state_word(5) == 25 << 32 | 25


def test_update_matches_scalar_rules():
    rng = np.random.default_rng(3)
    chain = PowerChain()
    average = [0] * 1024
    floor = [0] * 1024
    for number in range(6):
        re = rng.integers(-32768, 32768, 1024)
        im = rng.integers(-32768, 32768, 1024)
        a, d, u = (int(v) for v in rng.integers(0, 16, 3))
        init = number == 0
        flags, sa, sf = chain.frame(list(re), list(im), a, d, u, 32, init, bad=False)
        expected_sa = [0] * 16
        expected_sf = [0] * 16
        for q in range(1024):
            power = int(re[q]) ** 2 + int(im[q]) ** 2
            if init:
                average[q] = floor[q] = power
            else:
                average[q], floor[q] = scalar_update(average[q], floor[q], power, a, d, u)
            j = subchannel_of_bin(bitrev10(q))
            expected_sa[j] += average[q]
            expected_sf[j] += floor[q]
        assert sa == expected_sa and sf == expected_sf
        assert flags == sum(1 << j for j in range(16) if 16 * sa[j] > 32 * sf[j])
        assert all(chain.state_word(q) == floor[q] << 32 | average[q] for q in range(1024))


def test_bad_frame_keeps_state():
    chain = PowerChain()
    chain.frame([100] * 1024, [0] * 1024, 2, 1, 6, 32, init=True, bad=False)
    before = [chain.state_word(q) for q in range(1024)]
    flags, sa, _ = chain.frame([1000] * 1024, [0] * 1024, 2, 1, 6, 32, init=False, bad=True)
    assert [chain.state_word(q) for q in range(1024)] == before
    assert sa[0] == 64 * (10000 + ((1000000 - 10000) >> 2))


def test_energy_flag_on_a_burst():
    chain = PowerChain()
    quiet = [10] * 1024
    chain.frame(quiet, [0] * 1024, 2, 1, 6, 32, init=True, bad=False)
    loud = [10] * 1024
    for q in range(1024):
        if subchannel_of_bin(bitrev10(q)) == 3:
            loud[q] = 1000
    flags, _, _ = chain.frame(loud, [0] * 1024, 2, 1, 6, 32, init=False, bad=False)
    assert flags == 1 << 3


def test_flag_needs_strictly_greater():
    chain = PowerChain()
    flags, sa, sf = chain.frame([7] * 1024, [1] * 1024, 2, 1, 6, 16, init=True, bad=False)
    assert sa == sf and flags == 0
    flags, _, _ = chain.frame([7] * 1024, [1] * 1024, 2, 1, 6, 15, init=True, bad=False)
    assert flags == 0xFFFF
