import math
from dataclasses import dataclass, field

HOP = 512
ODD_OFFSET = 256
POINTS = 1024
READY_SAMPLE = 832
OVERWRITE_SAMPLE = 1536
READ_LATENCY = 4
FLUSH_IDLE = 320
CUT_LENGTH = 512

PORT_TO_WRITE = 8
LAST_BIN_TO_SCORES = 80
SCORES_TO_REPORT = 12
FFT_LATENCY = 40

NEVER = math.inf


@dataclass
class FrameEvent:
    frame_set: tuple
    first: int
    start: int = None
    underrun: bool = False
    lost: bool = False
    lost_cycle: int = None
    first_bin: int = None
    last_bin: int = None

    @property
    def last_sample(self):
        return self.first + POINTS - 1

    @property
    def report(self):
        """Cycle of the report's first beat."""
        if self.last_bin is None:
            return None
        return self.last_bin + LAST_BIN_TO_SCORES + SCORES_TO_REPORT


@dataclass
class DummyEvent:
    start: int
    length: int = 0
    cut: bool = False


@dataclass
class Schedule:
    events: list = field(default_factory=list)
    advances: list = field(default_factory=list)

    def frames(self):
        return {e.frame_set: e for e in self.events if isinstance(e, FrameEvent)}

    def dummies(self):
        return [e for e in self.events if isinstance(e, DummyEvent)]


def frame_set_order(sample_count):
    """(k, parity, first sample) of every frame set that can become ready."""
    k = 0
    while HOP * k + READY_SAMPLE <= sample_count:
        for parity in (0, 1):
            first = HOP * k + ODD_OFFSET * parity
            if first + READY_SAMPLE <= sample_count:
                yield (k, parity), first
        k += 1


def simulate(write_cycles, fft_latency=FFT_LATENCY):
    """Scheduler events for the given buffer write cycles, as a Schedule.

    Schedule.events holds a FrameEvent for every frame set that became ready
    (started or lost) and a DummyEvent for every dummy frame, in the order in
    which they started or were lost. Schedule.advances holds the cycle of every
    FFT input. Times are core cycles, and the model rests on these assumptions:

    * Sample n is written into the input buffer in cycle write_cycles[n], and
      the scheduler can act on that write from the next cycle on.
    * The scheduler decides in cycle c what enters the FFT in cycle c + 4, the
      read latency of the input buffer. A real frame reads the word of samples
      2m and 2m+1 in the decision cycle of sample 2m. Dummy samples come from
      rd_zero through the same path, so they are shifted by 4 cycles as well.
    * A word is readable in cycle c when its upper sample was written before c.
      Reading an unwritten word is an underrun, which marks the frame bad while
      the read goes on.
    * A frame set is ready once sample first + 831 is written, and it is lost
      when sample first + 1536 is written before it has started.
    * A dummy frame starts after 320 consecutive decision cycles without an FFT
      input, provided the newest frame that entered is real. It is cut after
      512 samples when a frame set is ready at that point, and otherwise it
      runs to 1024 samples.
    * Output position q of a frame leaves the FFT fft_latency cycles after the
      FFT input that comes q + 1023 inputs after the frame's first, counting
      every real and dummy sample. The first bin therefore leaves with the
      frame's own last sample, and the last bin 1023 inputs later.
    * The first report beat follows the last bin by 80 cycles (power unit,
      correlator and 64 scores) and 12 cycles (decision and report FIFO). The
      sample FIFO and the buffer write take 8 cycles from the port.
    """

    def written(n):
        return write_cycles[n] if n < len(write_cycles) else NEVER

    schedule = Schedule()
    waiting = [FrameEvent(frame_set, first) for frame_set, first in frame_set_order(len(write_cycles))]
    owners = []
    current = None
    position = 0
    idle = 0
    undrained = False
    cycle = 0
    while waiting or current is not None or undrained:

        # frame sets overwritten before they started
        while waiting and written(waiting[0].first + OVERWRITE_SAMPLE) <= cycle:
            lost = waiting.pop(0)
            lost.lost = True
            lost.lost_cycle = written(lost.first + OVERWRITE_SAMPLE)
            schedule.events.append(lost)

        ready = bool(waiting) and written(waiting[0].first + READY_SAMPLE - 1) < cycle

        # cut or end of a dummy frame
        if isinstance(current, DummyEvent):
            if position == CUT_LENGTH and ready:
                current.cut = True
                current = None
            elif position == POINTS:
                current = None
        elif current is not None and position == POINTS:
            current = None

        # start a frame set, or a dummy frame to flush the last one
        if current is None:
            if ready:
                current = waiting.pop(0)
                current.start = cycle + READ_LATENCY
                schedule.events.append(current)
                position = 0
            elif undrained and idle >= FLUSH_IDLE:
                current = DummyEvent(cycle + READ_LATENCY)
                schedule.events.append(current)
                position = 0
                undrained = False
            elif not waiting and not undrained:
                break

        # one FFT input
        if current is None:
            idle += 1
        else:
            idle = 0
            if isinstance(current, FrameEvent):
                undrained = True
                if position % 2 == 0 and written(current.first + position + 1) >= cycle:
                    current.underrun = True
            else:
                current.length += 1
            schedule.advances.append(cycle + READ_LATENCY)
            owners.append(current)
            position += 1
        cycle += 1

    bin_cycles(schedule, owners, fft_latency)
    return schedule


def bin_cycles(schedule, owners, fft_latency):
    entry = {}
    for index, owner in enumerate(owners):
        entry.setdefault(id(owner), index)
    for event in schedule.events:
        if isinstance(event, FrameEvent) and not event.lost:
            first = entry[id(event)]
            if first + POINTS - 1 < len(schedule.advances):
                event.first_bin = schedule.advances[first + POINTS - 1] + fft_latency
            if first + 2 * POINTS - 2 < len(schedule.advances):
                event.last_bin = schedule.advances[first + 2 * POINTS - 2] + fft_latency


def write_cycles_for(count, ratio=4.5, gaps=None):
    """Buffer write cycles for samples at one per ratio core cycles.

    gaps maps a sample number n to the sample periods missing just before n.
    """
    gaps = gaps or {}
    cycles = []
    missing = 0
    for n in range(count):
        missing += gaps.get(n, 0)
        cycles.append(math.floor(ratio * (n + missing)) + PORT_TO_WRITE)
    return cycles


def latency(event, write_cycles):
    """Cycles from the frame's last sample at the port to its report."""
    return event.report - (write_cycles[event.last_sample] - PORT_TO_WRITE)
