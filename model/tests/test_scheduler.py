import pytest

from lorikeet.scheduler import FFT_LATENCY, FLUSH_IDLE, latency, simulate, write_cycles_for

GAP_AFTER = 512 * 4 + 1024


def run(count, gaps=None, ratio=4.5):
    writes = write_cycles_for(count, ratio, gaps)
    schedule = simulate(writes)
    return writes, schedule, schedule.frames()


def test_continuous_input():
    writes, schedule, frames = run(512 * 12)
    sets = list(frames)
    assert not any(e.underrun or e.lost for e in frames.values())
    starts = [frames[s].start for s in sets]
    assert all(b - a == 1152 for a, b in zip(starts, starts[1:]))
    for frame_set in sets[:-1]:
        assert abs(latency(frames[frame_set], writes) - 1451) <= 8

    # read reaches the last sample about 160 cycles after its write
    event = frames[(3, 1)]
    assert 155 <= event.start + 1023 - writes[event.last_sample] <= 170

    # first bin with the last sample, last bin 1023 advances later
    assert event.first_bin == event.start + 1023 + FFT_LATENCY
    assert event.last_bin == frames[(4, 0)].start + 1022 + FFT_LATENCY

    # the last frame set waits for the flush
    dummies = schedule.dummies()
    assert [(d.length, d.cut) for d in dummies] == [(1024, False)]
    assert abs(latency(frames[sets[-1]], writes) - 1647) <= 16


def test_frame_gap_never_flushes():
    # the 128-cycle gap of continuous input and the longer gap of a sample clock 16% slow
    for ratio in (3.94, 4.5, 5.2):
        writes, schedule, frames = run(512 * 12, ratio=ratio)
        assert len(schedule.dummies()) == 1
        assert not any(e.underrun or e.lost for e in frames.values())


@pytest.mark.parametrize("gap", [71, 187, 297])
def test_gap_after_a_frame(gap):
    writes, schedule, frames = run(512 * 12, {GAP_AFTER: gap})
    before, after = frames[(4, 0)], frames[(4, 1)]
    dummy = schedule.dummies()[0]
    assert not any(e.underrun or e.lost for e in frames.values())

    # the frame before the gap is flushed out
    assert dummy.start == before.start + 1023 + FLUSH_IDLE + 1
    assert abs(latency(before, writes) - 1647) <= 16

    ready = writes[after.first + 831] + 1 + 4
    if gap == 71:
        assert (dummy.length, dummy.cut) == (512, True)
        assert after.start == dummy.start + 512
    elif gap == 187:
        assert (dummy.length, dummy.cut) == (1024, False)
        assert dummy.start + 512 < ready < dummy.start + 1024
        assert after.start == dummy.start + 1024
    else:
        assert (dummy.length, dummy.cut) == (1024, False)
        assert after.start == ready
        assert abs(latency(after, writes) - 1451) <= 8
    assert after.start - ready <= 512
    assert all(latency(e, writes) <= 1960 for e in frames.values())


def test_ready_during_dummy_waits_for_the_cut():
    for gap in range(43, 157, 3):
        writes, schedule, frames = run(512 * 12, {GAP_AFTER: gap})
        after = frames[(4, 1)]
        ready = writes[after.first + 831] + 1 + 4
        dummy = schedule.dummies()[0]
        if dummy.start <= ready <= dummy.start + 512:
            assert dummy.cut and after.start == dummy.start + 512
        assert latency(after, writes) <= 1960


def test_gap_in_the_read_makes_the_frame_bad():
    writes, _, frames = run(512 * 12, {512 * 4 + 1000: 100})
    assert frames[(4, 0)].underrun
    assert not frames[(4, 1)].underrun
    assert not frames[(3, 1)].underrun


def test_gap_before_ready_is_not_bad():
    writes, _, frames = run(512 * 12, {512 * 4 + 552: 150})
    assert not any(e.underrun for e in frames.values())


def test_fast_samples_lose_frame_sets():
    writes, schedule, frames = run(512 * 40, ratio=3.6)
    lost = [e for e in frames.values() if e.lost]
    assert lost
    for event in lost:
        assert event.start is None and event.report is None
        assert event.lost_cycle == writes[event.first + 1536]


def test_underrun_boundary():
    # word of samples 1022 and 1023 is read in the decision cycle of sample 1022
    outcomes = set()
    for gap in range(30, 45):
        writes, _, frames = run(512 * 8, {512 * 2 + 1023: gap})
        event = frames[(2, 0)]
        read = event.start - 4 + 1022
        assert event.underrun == (writes[event.last_sample] >= read)
        outcomes.add(event.underrun)
    assert outcomes == {False, True}


def test_cut_then_stream_stops():
    # a frame set ready just after a dummy frame starts waits for the cut and then for the flush
    worst = 0
    for gap in range(30, 130):
        writes, schedule, frames = run(512 * 4 + 256 + 1024, {GAP_AFTER: gap})
        after = frames[(4, 1)]
        ready = writes[after.first + 831] + 1 + 4
        dummies = schedule.dummies()
        if dummies[0].start < ready <= dummies[0].start + 16:
            assert [(d.length, d.cut) for d in dummies] == [(512, True), (1024, False)]
            worst = max(worst, latency(after, writes))
    assert 2100 < worst <= 2200
