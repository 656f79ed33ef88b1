import numpy as np

from .fft import POINTS, bitrev10

SUBCHANNELS = 16
BINS_PER_SUBCHANNEL = POINTS // SUBCHANNELS
SUM_MASK = (1 << 38) - 1


def subchannel_of_bin(k):
    return ((k + 512) % POINTS) >> 6


# subchannel of every output position
SUBCHANNEL = np.array([subchannel_of_bin(bitrev10(q)) for q in range(POINTS)], dtype=np.int64)


def subchannel_sums(values):
    sums = np.zeros(SUBCHANNELS, dtype=np.int64)
    np.add.at(sums, SUBCHANNEL, values)
    return [int(v) & SUM_MASK for v in sums]


class PowerChain:
    """State words (A, F) of one chain, indexed by output position q."""

    def __init__(self):
        self.average = np.zeros(POINTS, dtype=np.int64)
        self.floor = np.zeros(POINTS, dtype=np.int64)

    def state_word(self, q):
        """64-bit state word of output position q: A in bits 31:0, F in 63:32."""
        return int(self.floor[q]) << 32 | int(self.average[q])

    def frame(self, out_re, out_im, a, d, u, ratio, init, bad):
        """(flags16, SA, SF) of one frame given in output-position order."""
        re = np.asarray(out_re, dtype=np.int64)
        im = np.asarray(out_im, dtype=np.int64)
        power = re * re + im * im

        # average and floor
        if init:
            average = power
            floor = power.copy()
        else:
            average = self.average + ((power - self.average) >> a)
            falling = average < self.floor
            floor = np.where(falling,
                             self.floor - ((self.floor - average) >> d),
                             self.floor + ((average - self.floor) >> u))

        if not bad:
            self.average = average
            self.floor = floor

        # subchannel sums and flags
        sa = subchannel_sums(average)
        sf = subchannel_sums(floor)
        flags = 0
        for j in range(SUBCHANNELS):
            if 16 * sa[j] > ratio * sf[j]:
                flags |= 1 << j
        return flags, sa, sf
