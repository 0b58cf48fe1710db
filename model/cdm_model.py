import collections
import dataclasses
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gen_twiddle import table  # noqa: E402

POINTS = 128
CHANNELS = 16
LANES = 4
MAX_TARGETS = 8
GATE_BEATS = 512

COSINE = np.array(table()[0], dtype=np.int64)
SINE = np.array(table()[1], dtype=np.int64)
BITREV = np.array([int(f"{i:07b}"[::-1], 2) for i in range(POINTS)], dtype=np.int64)

# REGISTER ADDRESSES
PASSES_ADDRESS = 0x008
THRESHOLD_ADDRESS = 0x010
LANE_WINDOW_ADDRESS = 0x400
LANE_WINDOW_STRIDE = 0x80


def saturate(values, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    clipped = np.clip(values, low, high)
    return clipped, int(np.count_nonzero(clipped != values))


def to_unsigned(value, width):
    return int(value) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def code_bits(words):
    return np.array([(words[n // 32] >> (n % 32)) & 1 for n in range(POINTS)], dtype=np.int64)


@dataclasses.dataclass
class Config:
    codes: list = dataclasses.field(default_factory=lambda: [[0] * 4 for _ in range(LANES)])
    passes: int = 0
    thresholds: list = dataclasses.field(default_factory=lambda: [0xFFFFFFFF] * 4)

    def writes(self):
        result = []
        for lane in range(LANES):
            for word in range(4):
                address = LANE_WINDOW_ADDRESS + LANE_WINDOW_STRIDE * lane + 4 * word
                result.append((address, self.codes[lane][word] & 0xFFFFFFFF))
        result.append((PASSES_ADDRESS, self.passes & 3))
        for run in range(4):
            result.append((THRESHOLD_ADDRESS + 4 * run, self.thresholds[run] & 0xFFFFFFFF))
        return result

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        for address, data in writes:
            address &= 0xFFC
            if address == PASSES_ADDRESS:
                config.passes = data & 3
            elif THRESHOLD_ADDRESS <= address < THRESHOLD_ADDRESS + 16:
                config.thresholds[(address - THRESHOLD_ADDRESS) // 4] = data & 0xFFFFFFFF
            elif LANE_WINDOW_ADDRESS <= address < LANE_WINDOW_ADDRESS + LANES * LANE_WINDOW_STRIDE:
                lane = (address - LANE_WINDOW_ADDRESS) // LANE_WINDOW_STRIDE
                word = (address - LANE_WINDOW_ADDRESS) % LANE_WINDOW_STRIDE // 4
                if word < 4:
                    config.codes[lane][word] = data & 0xFFFFFFFF
        return config


@dataclasses.dataclass
class CubeBeat:
    data: int
    last: bool
    gate: int

    def word(self):
        return (int(self.last) << 138) | ((self.gate & 0x3FF) << 128) | self.data


@dataclasses.dataclass
class AmpBeat:
    count: int
    rank: int
    bin: int
    run: int
    gate: int
    last: bool
    data: int

    def word(self):
        return ((self.count << 151) | (self.rank << 148) | (self.bin << 141) | (self.run << 139)
                | (self.gate << 129) | (int(self.last) << 128) | self.data)


@dataclasses.dataclass
class Run:
    gate: int
    run: int
    totals: np.ndarray
    ranked: list
    bins: list

    @property
    def count(self):
        return len(self.bins)

    def word(self):
        return (self.gate << 16) | (self.run << 8) | self.count


@dataclasses.dataclass
class Result:
    amp: list
    runs: list
    frame_error: bool
    gates: list
    saturations: collections.Counter


# CUBE PACKING
def pack_sample(real, imag):
    return to_unsigned(real, 16) | (to_unsigned(imag, 16) << 16)


def pack_gate(real, imag, gate):
    beats = []
    for beat in range(GATE_BEATS):
        channel = beat // 32
        data = 0
        for item in range(4):
            chirp = 4 * (beat % 32) + item
            data |= pack_sample(real[channel, chirp], imag[channel, chirp]) << (32 * item)
        beats.append(CubeBeat(data, beat == GATE_BEATS - 1, gate))
    return beats


def unpack_gate(beats):
    real = np.zeros((CHANNELS, POINTS), dtype=np.int64)
    imag = np.zeros((CHANNELS, POINTS), dtype=np.int64)
    for beat, cube in enumerate(beats):
        channel = beat // 32
        for item in range(4):
            chirp = 4 * (beat % 32) + item
            sample = cube.data >> (32 * item)
            real[channel, chirp] = to_signed(sample, 16)
            imag[channel, chirp] = to_signed(sample >> 16, 16)
    return real, imag


# FRAMING
def frame(beats):
    """Split the accepted beats into whole gates; returns (gates, frame_error)."""
    gates = []
    frame_error = False
    current = []
    discarding = False
    for beat in beats:
        if discarding:
            discarding = not beat.last
            continue
        current.append(beat)
        position = len(current) - 1
        if position < GATE_BEATS - 1:
            if beat.last:
                frame_error = True
                current = []
        elif beat.last:
            gates.append((current[0].gate, current))
            current = []
        else:
            frame_error = True
            discarding = True
            current = []
    return gates, frame_error


class Model:
    def __init__(self, config):
        self.config = config
        self.bits = np.array([code_bits(words) for words in config.codes])
        self.signs = 1 - 2 * self.bits
        self.saturations = collections.Counter()

    # DESPREAD
    def despread(self, real, imag):
        flip = self.bits[:, None, :].astype(bool)
        negated_real, _ = saturate(-real, 16)
        negated_imag, _ = saturate(-imag, 16)
        self.saturations["despread"] += int(np.count_nonzero(flip & (real[None] == -32768)))
        self.saturations["despread"] += int(np.count_nonzero(flip & (imag[None] == -32768)))
        return np.where(flip, negated_real[None], real[None]), np.where(flip, negated_imag[None], imag[None])

    # FFT
    def fft(self, real, imag):
        """Bit-exact 128-point DIF FFT over the last axis; returns the spectrum in bin order."""
        shape = real.shape[:-1]
        y_real = real.astype(np.int64)
        y_imag = imag.astype(np.int64)
        for stage in range(1, 8):
            span = 1 << (7 - stage)
            width = 16 + stage
            blocks = shape + (POINTS // (2 * span), 2, span)
            block_real = y_real.reshape(blocks)
            block_imag = y_imag.reshape(blocks)
            sum_real = block_real[..., 0, :] + block_real[..., 1, :]
            sum_imag = block_imag[..., 0, :] + block_imag[..., 1, :]
            diff_real = block_real[..., 0, :] - block_real[..., 1, :]
            diff_imag = block_imag[..., 0, :] - block_imag[..., 1, :]

            # W[t] = (C[t], -S[t])
            index = np.arange(span) << (stage - 1)
            cosine = COSINE[index]
            sine = -SINE[index]
            rotated_real, count_real = saturate((diff_real * cosine - diff_imag * sine + 8192) >> 14, width)
            rotated_imag, count_imag = saturate((diff_real * sine + diff_imag * cosine + 8192) >> 14, width)
            self.saturations["rotation"] += count_real + count_imag
            self.saturations[f"rotation_stage{stage}"] += count_real + count_imag

            y_real = np.stack([sum_real, rotated_real], axis=-2).reshape(shape + (POINTS,))
            y_imag = np.stack([sum_imag, rotated_imag], axis=-2).reshape(shape + (POINTS,))
            limit = 1 << (width - 1)
            assert np.all(np.abs(y_real) <= limit) and np.all(np.abs(y_imag) <= limit)

        out_real, count_real = saturate((y_real + 64) >> 7, 16)
        out_imag, count_imag = saturate((y_imag + 64) >> 7, 16)
        self.saturations["spectrum"] += count_real + count_imag
        return out_real[..., BITREV], out_imag[..., BITREV]

    # POWER AND DETECTION
    @staticmethod
    def totals(spectrum_real, spectrum_imag):
        power = spectrum_real * spectrum_real + spectrum_imag * spectrum_imag
        lane_sums = power.sum(axis=1)
        assert np.all(lane_sums < (1 << 36))
        totals = lane_sums.sum(axis=0)
        assert np.all(totals < (1 << 38))
        return totals

    @staticmethod
    def rank(totals, threshold):
        candidates = [v for v in range(POINTS) if (int(totals[v]) >> 6) > threshold]
        return sorted(candidates, key=lambda v: (-int(totals[v]), v))

    # CANCELLATION
    def cancel(self, real, imag, bins, amp_real, amp_imag):
        """amp_real and amp_imag are indexed [target, lane, channel]."""
        spread_real = np.einsum("ln,klr->krn", self.signs, amp_real)
        spread_imag = np.einsum("ln,klr->krn", self.signs, amp_imag)
        index = (np.array(bins, dtype=np.int64)[:, None] * np.arange(POINTS)[None, :]) % POINTS
        cosine = COSINE[index][:, None, :]
        sine = SINE[index][:, None, :]
        part_real = (spread_real * cosine - spread_imag * sine + 8192) >> 14
        part_imag = (spread_real * sine + spread_imag * cosine + 8192) >> 14
        new_real, count_real = saturate(real - part_real.sum(axis=0), 16)
        new_imag, count_imag = saturate(imag - part_imag.sum(axis=0), 16)
        self.saturations["subtraction"] += count_real + count_imag
        return new_real, new_imag

    # GATE
    def process_gate(self, real, imag, gate):
        amp = []
        runs = []
        for run in range(self.config.passes + 1):
            lane_real, lane_imag = self.despread(real, imag)
            spectrum_real, spectrum_imag = self.fft(lane_real, lane_imag)
            totals = self.totals(spectrum_real, spectrum_imag)
            ranked = self.rank(totals, self.config.thresholds[run])
            bins = ranked[:MAX_TARGETS]
            runs.append(Run(gate, run, totals, ranked, bins))
            if not bins:
                break

            # gather, [target, lane, channel]
            amp_real = np.moveaxis(spectrum_real[:, :, bins], 2, 0)
            amp_imag = np.moveaxis(spectrum_imag[:, :, bins], 2, 0)
            for rank, bin_ in enumerate(bins):
                for channel in range(CHANNELS):
                    data = 0
                    for lane in range(LANES):
                        sample = pack_sample(amp_real[rank, lane, channel], amp_imag[rank, lane, channel])
                        data |= sample << (32 * lane)
                    amp.append(AmpBeat(len(bins), rank, bin_, run, gate, channel == CHANNELS - 1, data))

            if run == self.config.passes:
                break
            real, imag = self.cancel(real, imag, bins, amp_real, amp_imag)
        return amp, runs, real, imag

    def process(self, beats):
        gates, frame_error = frame(beats)
        amp = []
        runs = []
        for gate, gate_beats in gates:
            real, imag = unpack_gate(gate_beats)
            gate_amp, gate_runs, _, _ = self.process_gate(real, imag, gate)
            amp += gate_amp
            runs += gate_runs
        return Result(amp, runs, frame_error, [gate for gate, _ in gates], self.saturations)


def run_model(config, beats):
    return Model(config).process(beats)
