import numpy as np

from .correlator import CANDIDATES, code_matrix, frame_scores
from .fft import POINTS, fft_arrays
from .power import SUBCHANNELS, PowerChain

HOP = 512
ODD_OFFSET = 256
REPORT_BEATS = 17
MASKED_WORD = 0x8888_8888_8888_8888
WORD_MASK = 0xFFFF_FFFF

# REGISTER MAP
ID = 0x000
CTRL = 0x001
STATUS = 0x002
AVG_CTRL = 0x003
ENERGY_RATIO = 0x004
PRE_THRESH = 0x005
REF_SEL = 0x010
FRAMES_DONE = 0x020
FRAMES_LOST = 0x021
FRAMES_BAD = 0x022
REPORTS_DROPPED = 0x023
TABLE = 0x800

ID_VALUE = 0x4C4B_0000
REVISION = 1
RESET_VALUES = {AVG_CTRL: 0x0006_0102, ENERGY_RATIO: 0x20, PRE_THRESH: 0x0001_0000}
FIELD_MASKS = {AVG_CTRL: 0x000F_0F0F, ENERGY_RATIO: 0xFF, PRE_THRESH: WORD_MASK}
REF_SEL_RESET = 0x3210
REF_SEL_MASK = 0xFFFF
SHADOWED = {AVG_CTRL, ENERGY_RATIO, PRE_THRESH, *range(REF_SEL, REF_SEL + SUBCHANNELS)}


def to_signed16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def pack_samples(sample_set):
    """smp_data of one sample set: chain c in bits 32c+31:32c, I low, Q high."""
    data = 0
    for chain, (i, q) in enumerate(sample_set):
        data |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * chain)
    return data


def unpack_samples(data, chains):
    return tuple((to_signed16(data >> (32 * c)), to_signed16(data >> (32 * c + 16)))
                 for c in range(chains))


def report_fields(report):
    """Decoded header and subchannel beats of one report."""
    header = report[0]
    fields = {
        "marker": header >> 60 & 0xF,
        "bad": header >> 59 & 1,
        "parity": header >> 58 & 1,
        "reserved": header >> 48 & 0x3FF,
        "frame": header >> 32 & 0xFFFF,
        "preamble": header >> 16 & 0xFFFF,
        "energy": header & 0xFFFF,
        "subchannels": [],
    }
    for beat in report[1:]:
        fields["subchannels"].append({
            "spectrum": beat >> 60 & 0xF,
            "chain_flags": beat >> 56 & 0xF,
            "power": beat >> 32 & 0xFF_FFFF,
            "score": beat & WORD_MASK,
        })
    return fields


def frame_sets(sample_count):
    """(k, parity) of every frame set inside sample_count samples, in completion order."""
    k = 0
    while HOP * k + POINTS <= sample_count:
        yield k, 0
        if HOP * k + ODD_OFFSET + POINTS <= sample_count:
            yield k, 1
        k += 1


class ChainResult:
    """Newest good result of one chain."""

    def __init__(self):
        self.flags = 0
        self.sums = [0] * SUBCHANNELS
        self.scores = [0] * (SUBCHANNELS * CANDIDATES)


class Block:
    """Lorikeet-CCA as seen at its sample, report and register ports."""

    def __init__(self, lanes=2, revision=REVISION):
        if lanes not in (1, 2):
            raise ValueError("lanes must be 1 or 2")
        if revision not in (0, 1):
            raise ValueError("revision must be 0 (releases 1.0 and 1.1) or 1 (release 1.2)")
        self.lanes = lanes
        self.revision = revision
        self.chains = 2 * lanes
        self.power = [PowerChain() for _ in range(self.chains)]
        self.table = [MASKED_WORD] * POINTS
        self.staging = 0
        self.reset()

    def reset(self):
        """Core reset: registers, counters and results cleared, SRAM contents kept.

        The next frame of each chain after CTRL.enable rises again is an
        initial one. The reference table holds its old words (masked codes
        in a fresh model, unknown contents in the RTL until it is cleared).
        The staging register keeps its lower half, so an upper-half write
        held across the reset commits the word that was staged before it.
        """
        self.enable = 0
        self.fifo_overflow = 0
        self.registers = dict(RESET_VALUES)
        self.ref_sel = [REF_SEL_RESET] * SUBCHANNELS
        self.counters = {FRAMES_DONE: 0, FRAMES_LOST: 0, FRAMES_BAD: 0, REPORTS_DROPPED: 0}
        self.results = [ChainResult() for _ in range(self.chains)]
        self.initial = [True] * self.chains

    # REGISTERS

    def write_reg(self, addr, data, overflow=False):
        """Register write performed by the core in one cycle.

        overflow tells that the core detects a sample FIFO overflow in that
        same cycle. It sets STATUS.fifo_overflow after the write, so a clear
        of STATUS in that cycle leaves the bit set. Revision 0 has a read-only
        STATUS, which only a core reset clears.
        """
        addr &= 0xFFF
        data &= WORD_MASK
        if addr >= TABLE:
            self.write_table(addr - TABLE, data)
        elif addr == STATUS:
            if self.revision > 0 and data & 1:
                self.fifo_overflow = 0
        elif addr == CTRL:
            if data & 1 and not self.enable:
                self.initial = [True] * self.chains
            self.enable = data & 1
            if data & 2:
                self.table = [MASKED_WORD] * POINTS
        elif addr in FIELD_MASKS:
            self.registers[addr] = data & FIELD_MASKS[addr]
        elif REF_SEL <= addr < REF_SEL + SUBCHANNELS:
            self.ref_sel[addr - REF_SEL] = data & REF_SEL_MASK
        if overflow:
            self.detect_overflow()

    def write_table(self, offset, data):
        k, half = divmod(offset, 2)
        if half == 0:
            self.staging = data
        else:
            self.table[k] = data << 32 | self.staging

    def read_reg(self, addr):
        """Register read. A clear is done at once, so CTRL bit 1 reads 0."""
        addr &= 0xFFF
        if addr >= TABLE:
            k, half = divmod(addr - TABLE, 2)
            return self.table[k] >> (32 * half) & WORD_MASK
        if addr == ID:
            return ID_VALUE | self.revision << 8 | self.lanes
        if addr == CTRL:
            return self.enable
        if addr == STATUS:
            return self.fifo_overflow
        if addr in self.registers:
            return self.registers[addr]
        if REF_SEL <= addr < REF_SEL + SUBCHANNELS:
            return self.ref_sel[addr - REF_SEL]
        if addr in self.counters:
            return self.counters[addr]
        return 0

    def detect_overflow(self):
        """The core detects that the sample FIFO dropped a sample."""
        self.fifo_overflow = 1

    def count(self, counter):
        self.counters[counter] = (self.counters[counter] + 1) & WORD_MASK

    # SHADOW VALUES

    def shadow(self):
        avg_ctrl = self.registers[AVG_CTRL]
        return {
            "a": avg_ctrl & 0xF,
            "d": avg_ctrl >> 8 & 0xF,
            "u": avg_ctrl >> 16 & 0xF,
            "ratio": self.registers[ENERGY_RATIO],
            "ref_sel": list(self.ref_sel),
            "threshold": self.registers[PRE_THRESH],
        }

    # FRAMES

    def process(self, samples, bad_sets=(), lost_sets=(), writes=None):
        """Reports of every frame set inside samples, which start at sample 0 of a framing.

        writes maps a frame set (k, parity) to writes (address, data) of
        shadowed registers that are performed after the previous frame set's
        first bin and up to this one's. A frame set uses the values in force
        at its first bin for its power update, its scores and its decision,
        whatever is written later. While CTRL.enable is 0 the samples are
        discarded and no report is made.
        """
        if not self.enable:
            return []
        data = np.asarray(samples, dtype=np.int64)
        if data.ndim != 3 or data.shape[1:] != (self.chains, 2):
            raise ValueError(f"each sample set holds {self.chains} (I, Q) pairs")
        bad_sets = set(bad_sets)
        lost_sets = set(lost_sets)
        writes = writes or {}
        codes = code_matrix(self.table)
        reports = []
        for k, parity in frame_sets(len(data)):
            for addr, value in writes.get((k, parity), ()):
                if addr not in SHADOWED:
                    raise ValueError(f"register 0x{addr:03x} is not shadowed")
                self.write_reg(addr, value)
            shadow = self.shadow()
            if (k, parity) in lost_sets:
                self.count(FRAMES_LOST)
                continue
            bad = (k, parity) in bad_sets
            reports.append(self.frame_set(data, k, parity, bad, shadow, codes))
        return reports

    def frame_set(self, data, k, parity, bad, shadow, codes):
        data = np.asarray(data, dtype=np.int64)
        start = HOP * k + ODD_OFFSET * parity
        chains = list(range(parity, self.chains, 2))
        frame = data[start:start + POINTS, chains, :]
        out_re, out_im = fft_arrays(frame[:, :, 0].T, frame[:, :, 1].T)

        # power unit and correlator of each chain
        for index, chain in enumerate(chains):
            flags, sums, _ = self.power[chain].frame(
                out_re[index], out_im[index], shadow["a"], shadow["d"], shadow["u"],
                shadow["ratio"], self.initial[chain], bad)
            scored = frame_scores(out_re[index], out_im[index], codes, shadow["ref_sel"])
            if not bad:
                self.initial[chain] = False
                result = self.results[chain]
                result.flags = flags
                result.sums = sums
                result.scores = [score for score, _ in scored]

        self.count(FRAMES_DONE)
        if bad:
            self.count(FRAMES_BAD)
        return self.report(k, parity, bad, shadow)

    # DECISION

    def report(self, k, parity, bad, shadow):
        """One report from the newest good result of every chain.

        The spectrum of each subchannel beat is the entry of REF_SEL[j] that
        the reported frame set itself used for the best r, also when the
        frame set is bad.
        """
        energy = 0
        preamble = 0
        beats = []
        for j in range(SUBCHANNELS):
            chain_flags = 0
            power = 0
            for chain, result in enumerate(self.results):
                chain_flags |= (result.flags >> j & 1) << chain
                power += result.sums[j]
            sums = [sum(result.scores[CANDIDATES * j + r] for result in self.results)
                    for r in range(CANDIDATES)]
            best = max(range(CANDIDATES), key=lambda r: (sums[r], -r))
            spectrum = shadow["ref_sel"][j] >> (4 * best) & 0xF
            if chain_flags:
                energy |= 1 << j
            if sums[best] > shadow["threshold"]:
                preamble |= 1 << j
            beats.append(spectrum << 60 | chain_flags << 56
                         | min(0xFF_FFFF, power >> 16) << 32 | min(WORD_MASK, sums[best]))
        header = (0xA << 60 | int(bad) << 59 | parity << 58 | (k & 0xFFFF) << 32
                  | preamble << 16 | energy)
        return [header] + beats
