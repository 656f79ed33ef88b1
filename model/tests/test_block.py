import numpy as np
import pytest

from lorikeet.block import (Block, pack_samples, report_fields, unpack_samples, AVG_CTRL, CTRL,
                            ENERGY_RATIO, FRAMES_BAD, FRAMES_DONE, FRAMES_LOST, ID, PRE_THRESH,
                            REF_SEL, REPORTS_DROPPED, STATUS, TABLE)
from lorikeet.correlator import frame_scores
from lorikeet.fft import bitrev10, fft_frame
from lorikeet.power import PowerChain, subchannel_of_bin

MASKED = 0x8888_8888_8888_8888


def noise(rng, sets, chains=4, scale=2000):
    return [tuple((int(i), int(q)) for i, q in row)
            for row in rng.integers(-scale, scale, (sets, chains, 2))]


def enabled_block(lanes=2):
    block = Block(lanes)
    block.write_reg(CTRL, 1)
    return block


def training_spectrum(rng, subchannel, amplitude=1500.0):
    """Codes of a random +-1, +-j spectrum in one subchannel and the time signal that carries it."""
    bins = np.zeros(1024, dtype=complex)
    codes = [0x8] * 1024
    for k in range(1024):
        if subchannel_of_bin(k) == subchannel:
            rotation, sign = int(rng.integers(0, 4)), int(rng.integers(0, 2))
            bins[k] = amplitude * (-1.0) ** sign * 1j ** rotation
            codes[k] = sign << 2 | rotation
    signal = np.fft.ifft(bins) * 1024
    return codes, np.round(signal.real).astype(int), np.round(signal.imag).astype(int)


def table_with(spectrum, codes):
    return [MASKED & ~(0xF << (4 * spectrum)) | code << (4 * spectrum) for code in codes]


def load_table(block, table):
    for k, word in enumerate(table):
        block.write_reg(TABLE + 2 * k, word & 0xFFFF_FFFF)
        block.write_reg(TABLE + 2 * k + 1, word >> 32)


# REGISTERS

def test_register_reset_values():
    block = Block()
    assert block.read_reg(ID) == 0x4C4B_0102
    assert Block(1).read_reg(ID) == 0x4C4B_0101
    assert Block(revision=0).read_reg(ID) == 0x4C4B_0002
    assert Block(1, revision=0).read_reg(ID) == 0x4C4B_0001
    assert Block(revision=0).read_reg(STATUS) == 0
    assert block.read_reg(CTRL) == 0
    assert block.read_reg(STATUS) == 0
    assert block.read_reg(AVG_CTRL) == 0x0006_0102
    assert block.read_reg(ENERGY_RATIO) == 0x20
    assert block.read_reg(PRE_THRESH) == 0x0001_0000
    assert all(block.read_reg(REF_SEL + j) == 0x3210 for j in range(16))
    assert all(block.read_reg(a) == 0 for a in (FRAMES_DONE, FRAMES_LOST, FRAMES_BAD, REPORTS_DROPPED))


def test_register_write_and_read_back():
    block = Block()
    block.write_reg(AVG_CTRL, 0xFFFF_FFFF)
    block.write_reg(ENERGY_RATIO, 0x1234)
    block.write_reg(PRE_THRESH, 0xDEAD_BEEF)
    block.write_reg(REF_SEL + 5, 0x1_7654)
    block.write_reg(0x006, 0x55)
    block.write_reg(ID, 0)
    assert block.read_reg(AVG_CTRL) == 0x000F_0F0F
    assert block.read_reg(ENERGY_RATIO) == 0x34
    assert block.read_reg(PRE_THRESH) == 0xDEAD_BEEF
    assert block.read_reg(REF_SEL + 5) == 0x7654
    assert block.read_reg(0x006) == 0
    assert block.read_reg(ID) == 0x4C4B_0102


def test_id_revision():
    for revision in (0, 1):
        for lanes in (1, 2):
            value = Block(lanes, revision).read_reg(ID)
            assert value >> 16 == 0x4C4B
            assert value >> 8 & 0xF == revision
            assert value & 0xF == lanes
            assert value & 0xF0F0 == 0
    assert Block().revision == 1
    with pytest.raises(ValueError):
        Block(revision=2)


def test_status_write_one_to_clear():
    block = Block()
    block.detect_overflow()
    assert block.read_reg(STATUS) == 1
    block.write_reg(STATUS, 0xFFFF_FFFE)
    assert block.read_reg(STATUS) == 1
    block.write_reg(STATUS, 1)
    assert block.read_reg(STATUS) == 0
    block.write_reg(STATUS, 1)
    assert block.read_reg(STATUS) == 0

    # later overflows set it again
    block.detect_overflow()
    assert block.read_reg(STATUS) == 1
    block.write_reg(STATUS, 0xFFFF_FFFF)
    assert block.read_reg(STATUS) == 0

    # other registers leave it alone
    block.detect_overflow()
    block.write_reg(CTRL, 1)
    block.write_reg(PRE_THRESH, 1)
    assert block.read_reg(STATUS) == 1
    block.reset()
    assert block.read_reg(STATUS) == 0


def test_status_read_only_in_revision_0():
    block = Block(revision=0)
    block.write_reg(STATUS, 1)
    assert block.read_reg(STATUS) == 0
    block.detect_overflow()
    for data in (1, 0xFFFF_FFFF, 0xFFFF_FFFE, 0):
        block.write_reg(STATUS, data)
        assert block.read_reg(STATUS) == 1
    block.write_reg(STATUS, 0, overflow=True)
    assert block.read_reg(STATUS) == 1
    block.reset()
    assert block.read_reg(STATUS) == 0
    block.write_reg(STATUS, 1, overflow=True)
    assert block.read_reg(STATUS) == 1
    block.reset()
    assert block.read_reg(STATUS) == 0


def test_status_clear_meets_overflow():
    block = Block()
    block.write_reg(STATUS, 1, overflow=True)
    assert block.read_reg(STATUS) == 1
    block.detect_overflow()
    block.write_reg(STATUS, 1, overflow=True)
    assert block.read_reg(STATUS) == 1
    block.write_reg(STATUS, 1)
    assert block.read_reg(STATUS) == 0
    block.write_reg(STATUS, 0, overflow=True)
    assert block.read_reg(STATUS) == 1
    block.write_reg(AVG_CTRL, 0x0003_0201, overflow=True)
    assert block.read_reg(STATUS) == 1
    assert block.read_reg(AVG_CTRL) == 0x0003_0201


def test_status_clear_after_a_core_reset():
    block = Block()
    block.detect_overflow()
    block.reset()
    assert block.read_reg(STATUS) == 0

    # the waiting write is performed after the reset and clears what came before it
    block.detect_overflow()
    block.write_reg(STATUS, 1)
    assert block.read_reg(STATUS) == 0


def test_reference_table_staging_and_clear():
    block = Block()
    block.write_reg(TABLE + 6, 0x1111_2222)
    block.write_reg(TABLE + 7, 0x3333_4444)
    assert block.read_reg(TABLE + 6) == 0x1111_2222
    assert block.read_reg(TABLE + 7) == 0x3333_4444
    block.write_reg(TABLE + 9, 0x5555_6666)
    assert block.table[4] == 0x5555_6666_1111_2222
    block.write_reg(CTRL, 2)
    assert block.read_reg(CTRL) == 0
    assert block.table == [MASKED] * 1024


def test_pack_samples():
    data = pack_samples(((1, -1), (-32768, 32767), (0, 2), (-2, 0)))
    assert data == 0x0000_FFFE_0002_0000_7FFF_8000_FFFF_0001
    assert unpack_samples(data, 4) == ((1, -1), (-32768, 32767), (0, 2), (-2, 0))


# FRAMING

def test_disabled_block_makes_no_report():
    rng = np.random.default_rng(0)
    assert Block().process(noise(rng, 2048)) == []


def test_frame_sets_in_completion_order():
    rng = np.random.default_rng(1)
    block = enabled_block()
    reports = block.process(noise(rng, 512 * 4 + 256))
    headers = [(f["frame"], f["parity"], f["marker"], f["bad"])
               for f in map(report_fields, reports)]
    assert headers == [(0, 0, 0xA, 0), (0, 1, 0xA, 0), (1, 0, 0xA, 0), (1, 1, 0xA, 0),
                       (2, 0, 0xA, 0), (2, 1, 0xA, 0)]
    assert all(len(r) == 17 for r in reports)
    assert block.read_reg(FRAMES_DONE) == 6


def test_matches_units_composed_by_hand():
    rng = np.random.default_rng(2)
    block = enabled_block()
    block.write_reg(AVG_CTRL, 0x0003_0201)
    block.write_reg(ENERGY_RATIO, 20)
    table = [int(rng.integers(0, 2**32)) << 32 | int(rng.integers(0, 2**32)) for _ in range(1024)]
    load_table(block, table)
    ref_sel = [int(v) for v in rng.integers(0, 2**16, 16)]
    for j, value in enumerate(ref_sel):
        block.write_reg(REF_SEL + j, value)
    samples = noise(rng, 512 * 3 + 256, scale=30000)
    reports = block.process(samples)

    chains = [PowerChain() for _ in range(4)]
    latest = [(0, [0] * 16, [0] * 64) for _ in range(4)]
    order = [(0, 0), (0, 1), (1, 0), (1, 1)]
    for (k, parity), report in zip(order, reports, strict=True):
        for chain in (parity, parity + 2):
            start = 512 * k + 256 * parity
            frame = samples[start:start + 1024]
            out = fft_frame([s[chain][0] for s in frame], [s[chain][1] for s in frame])
            flags, sums, _ = chains[chain].frame(*out, 1, 2, 3, 20, k == 0, False)
            scores = [score for score, _ in frame_scores(*out, table, ref_sel)]
            latest[chain] = (flags, sums, scores)
        fields = report_fields(report)
        for j, beat in enumerate(fields["subchannels"]):
            totals = [sum(latest[c][2][4 * j + r] for c in range(4)) for r in range(4)]
            best = totals.index(max(totals))
            assert beat["spectrum"] == ref_sel[j] >> (4 * best) & 0xF
            assert beat["score"] == min(2**32 - 1, totals[best])
            assert beat["power"] == min(2**24 - 1, sum(latest[c][1][j] for c in range(4)) >> 16)
            assert beat["chain_flags"] == sum((latest[c][0] >> j & 1) << c for c in range(4))
            assert (fields["preamble"] >> j & 1) == (totals[best] > 0x1_0000)
        assert fields["energy"] == latest[0][0] | latest[1][0] | latest[2][0] | latest[3][0]


# ENERGY AND PREAMBLE

def test_energy_burst_on_one_chain():
    rng = np.random.default_rng(3)
    block = enabled_block()
    quiet = noise(rng, 512 * 6, scale=300)
    block.process(quiet)

    # tone in bin 700 (subchannel 2) on chain 2 only
    n = np.arange(1024)
    tone = 12000 * np.exp(2j * np.pi * 700 * n / 1024)
    burst = noise(rng, 1024, scale=300)
    for index, row in enumerate(burst):
        row = list(row)
        row[2] = (row[2][0] + int(tone[index].real), row[2][1] + int(tone[index].imag))
        burst[index] = tuple(row)
    fields = report_fields(block.process(burst)[0])
    assert subchannel_of_bin(700) == 2
    assert fields["energy"] == 1 << 2
    assert fields["subchannels"][2]["chain_flags"] == 1 << 2
    assert fields["subchannels"][3]["chain_flags"] == 0


def test_preamble_detected_with_its_spectrum():
    rng = np.random.default_rng(4)
    codes, re, im = training_spectrum(rng, 5)
    block = enabled_block()
    load_table(block, table_with(6, codes))
    for j in range(16):
        block.write_reg(REF_SEL + j, 0x2610)
    block.write_reg(PRE_THRESH, 10_000)
    samples = [tuple((int(re[n % 1024]), int(im[n % 1024])) for _ in range(4)) for n in range(2048)]
    fields = report_fields(block.process(samples)[1])
    assert fields["preamble"] == 1 << 5
    assert fields["subchannels"][5]["spectrum"] == 6
    assert fields["subchannels"][5]["score"] > 4 * 4000
    assert all(beat["score"] < 100 for j, beat in enumerate(fields["subchannels"]) if j != 5)

    block.write_reg(REF_SEL + 5, 0x2310)
    fields = report_fields(block.process(samples)[1])
    assert fields["preamble"] == 0
    assert fields["subchannels"][5]["spectrum"] == 0


def test_tie_picks_lowest_r():
    block = enabled_block()
    for j in range(16):
        block.write_reg(REF_SEL + j, 0x4444)
    fields = report_fields(block.process([((5, 5),) * 4] * 1024)[0])
    assert all(beat["spectrum"] == 4 and beat["score"] == 0 for beat in fields["subchannels"])


# BAD, LOST AND RESETS

def test_bad_frame_set_keeps_results_and_state():
    rng = np.random.default_rng(5)
    samples = noise(rng, 512 * 4, scale=20000)
    block = enabled_block()
    good = block.process(samples)
    block_bad = enabled_block()
    marked = block_bad.process(samples, bad_sets=[(1, 0)])
    assert marked[:2] == good[:2]
    assert report_fields(marked[2])["bad"] == 1
    assert marked[2][1:] == marked[1][1:]
    assert marked[3][1:] != good[3][1:]
    assert block_bad.read_reg(FRAMES_BAD) == 1
    assert block_bad.read_reg(FRAMES_DONE) == 5
    assert block_bad.power[1].state_word(9) == block.power[1].state_word(9)
    assert block_bad.power[0].state_word(9) != block.power[0].state_word(9)


def test_bad_first_frame_keeps_initial_pending():
    rng = np.random.default_rng(6)
    samples = noise(rng, 512 * 3)
    block = enabled_block()
    block.process(samples, bad_sets=[(0, 0)])
    reference = enabled_block()
    reference.process(samples[512:])
    assert block.power[0].state_word(17) == reference.power[0].state_word(17)


def test_lost_frame_set_makes_no_report():
    rng = np.random.default_rng(7)
    block = enabled_block()
    reports = block.process(noise(rng, 512 * 3), lost_sets=[(0, 1)])
    assert [(f["frame"], f["parity"]) for f in map(report_fields, reports)] == [(0, 0), (1, 0)]
    assert block.read_reg(FRAMES_LOST) == 1
    assert block.read_reg(FRAMES_DONE) == 2


def test_sample_side_reset_keeps_state():
    rng = np.random.default_rng(8)
    first = noise(rng, 512 * 3)
    second = noise(rng, 2048)
    block = enabled_block()
    block.process(first)
    state = block.power[1].state_word(100)
    again = block.process(second)
    assert report_fields(again[0])["frame"] == 0
    assert block.power[1].state_word(100) != state
    assert block.read_reg(FRAMES_DONE) == 5 + 3


def test_core_reset():
    rng = np.random.default_rng(9)
    block = enabled_block()
    block.write_reg(PRE_THRESH, 5)
    block.write_reg(TABLE + 1, 0x1234)
    block.process(noise(rng, 2048))
    state = block.power[0].state_word(3)
    block.reset()
    assert block.read_reg(CTRL) == 0 and block.read_reg(PRE_THRESH) == 0x1_0000
    assert block.read_reg(FRAMES_DONE) == 0
    assert block.read_reg(TABLE + 1) == 0x1234
    assert block.power[0].state_word(3) == state
    assert block.process(noise(rng, 2048)) == []

    # first frame after enable is initial again
    block.write_reg(CTRL, 1)
    samples = noise(rng, 1024)
    block.process(samples)
    fresh = enabled_block()
    fresh.process(samples)
    assert block.power[0].state_word(3) == fresh.power[0].state_word(3)


def test_single_lane():
    rng = np.random.default_rng(10)
    block = enabled_block(lanes=1)
    reports = block.process(noise(rng, 2048, chains=2, scale=20000))
    assert len(reports) == 5
    for fields in map(report_fields, reports):
        assert all(beat["chain_flags"] & 0xC == 0 for beat in fields["subchannels"])
    with pytest.raises(ValueError):
        block.process(noise(rng, 2048, chains=4))


def test_bad_frame_after_a_core_reset_is_not_the_first():
    rng = np.random.default_rng(11)
    block = enabled_block()
    block.process(noise(rng, 2048))
    block.reset()
    block.write_reg(CTRL, 1)
    samples = noise(rng, 512 * 4)
    block.process(samples, bad_sets=[(0, 0), (0, 1)])
    reference = enabled_block()
    reference.process(samples[512:])
    assert block.power[0].state_word(40) == reference.power[0].state_word(40)
    assert block.power[3].state_word(40) == reference.power[3].state_word(40)


# SHADOWED SETTINGS

def test_settings_written_after_a_first_bin_wait_for_the_next_frame_set():
    rng = np.random.default_rng(12)
    samples = noise(rng, 512 * 4, scale=20000)
    sets = [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0)]
    block = enabled_block()
    load_table(block, [int(rng.integers(0, 2**63)) & 0x7777_7777_7777_7777 for _ in range(1024)])
    block.write_reg(PRE_THRESH, 0)
    for j in range(16):
        block.write_reg(REF_SEL + j, 0x4444)

    # written after the first bin of set (1, 0), before its first score
    late = [(PRE_THRESH, 0xFFFF_FFFF)] + [(REF_SEL + j, 0x5555) for j in range(16)]
    reports = [report_fields(r) for r in block.process(samples, writes={(1, 1): late})]
    for (k, parity), fields in zip(sets, reports, strict=True):
        switched = (k, parity) >= (1, 1)
        assert (fields["preamble"] == 0) == switched
        assert all(beat["spectrum"] == (5 if switched else 4) for beat in fields["subchannels"])

    # only shadowed registers
    with pytest.raises(ValueError):
        enabled_block().process(samples, writes={(1, 1): [(TABLE, 0)]})


# STAGING REGISTER

def test_staging_register_survives_a_core_reset():
    block = Block()
    block.write_reg(TABLE + 2 * 9, 0x1357_9BDF)
    block.reset()
    block.write_reg(TABLE + 2 * 9 + 1, 0x2468_ACE0)
    assert block.table[9] == 0x2468_ACE0_1357_9BDF
