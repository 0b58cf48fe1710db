import math
import pathlib
import subprocess
import sys

import numpy as np
import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import cdm_model as cdm  # noqa: E402
import gen_cases  # noqa: E402

CHIRPS = np.arange(cdm.POINTS)


def zero_config(passes=0, thresholds=(0, 0, 0, 0)):
    return cdm.Config([[0] * 4 for _ in range(cdm.LANES)], passes, list(thresholds))


def words(bits):
    return [sum(int(bits[32 * word + i]) << i for i in range(32)) for word in range(4)]


def orthogonal_codes(rng):
    """Random-looking codes whose pairwise products sum to exactly zero over 128 chirps."""
    scrambling = rng.integers(0, 2, cdm.POINTS)
    groups = rng.permutation(cdm.POINTS) // 32
    hadamard = np.array([[0, 0, 0, 0], [0, 1, 0, 1], [0, 0, 1, 1], [0, 1, 1, 0]])
    return [words(scrambling ^ hadamard[lane][groups]) for lane in range(cdm.LANES)]


# FFT
def test_fft_matches_numpy_within_rounding_bound():
    rng = np.random.default_rng(1)
    real = rng.integers(-2000, 2001, (64, cdm.POINTS))
    imag = rng.integers(-2000, 2001, (64, cdm.POINTS))
    model = cdm.Model(zero_config())
    spectrum_real, spectrum_imag = model.fft(real, imag)
    error = np.abs((spectrum_real + 1j * spectrum_imag) - np.fft.fft(real + 1j * imag, axis=-1) / cdm.POINTS)

    # An error made at stage s grows at most 2^(7-s) times before the final division by 128.
    # Rotation rounding is at most half an LSB a part, twiddle error at most epsilon times |a-b|,
    # and |a-b| at stage s is at most 2^s times the largest input magnitude.
    twiddle = (cdm.COSINE - 1j * cdm.SINE) / 16384 - np.exp(-2j * np.pi * CHIRPS / cdm.POINTS)
    epsilon = np.abs(twiddle).max()
    largest = np.abs(real + 1j * imag).max()
    growth = (1 + epsilon) ** 7
    bound = math.sqrt(0.5) + growth * (127 / 128 * math.sqrt(0.5) + 7 * epsilon * largest)
    assert bound < 2.5
    assert error.max() <= bound
    assert model.saturations["rotation"] == 0 and model.saturations["spectrum"] == 0


@pytest.mark.parametrize("bin_", [0, 1, 37, 64, 101, 127])
def test_pure_tone_peaks_at_its_bin(bin_):
    amplitude = 6000 * np.exp(0.7j)
    tone = amplitude * np.exp(2j * np.pi * bin_ * CHIRPS / cdm.POINTS)
    real = np.floor(tone.real + 0.5).astype(np.int64)
    imag = np.floor(tone.imag + 0.5).astype(np.int64)
    spectrum_real, spectrum_imag = cdm.Model(zero_config()).fft(real, imag)
    spectrum = spectrum_real + 1j * spectrum_imag
    assert int(np.argmax(np.abs(spectrum))) == bin_
    assert abs(spectrum[bin_] - amplitude) <= 2
    assert np.abs(np.delete(spectrum, bin_)).max() <= 2

    # through the whole gate, every lane sees the tone
    gate_real = np.tile(real, (cdm.CHANNELS, 1))
    gate_imag = np.tile(imag, (cdm.CHANNELS, 1))
    model = cdm.Model(zero_config(thresholds=(1000000, 0, 0, 0)))
    amp, runs, _, _ = model.process_gate(gate_real, gate_imag, 5)
    assert runs[0].bins == [bin_]
    assert len(amp) == 16 and amp[-1].last and amp[0].bin == bin_
    for item in range(cdm.LANES):
        sample = amp[0].data >> (32 * item)
        value = cdm.to_signed(sample, 16) + 1j * cdm.to_signed(sample >> 16, 16)
        assert abs(value - amplitude) <= 2


def test_despread_negates_with_saturation():
    model = cdm.Model(cdm.Config([[0xFFFFFFFF] * 4, [0] * 4, [0] * 4, [0] * 4], 0, [0] * 4))
    real = np.full((cdm.CHANNELS, cdm.POINTS), -32768, dtype=np.int64)
    imag = np.full((cdm.CHANNELS, cdm.POINTS), 1234, dtype=np.int64)
    lane_real, lane_imag = model.despread(real, imag)
    assert np.all(lane_real[0] == 32767) and np.all(lane_imag[0] == -1234)
    assert np.all(lane_real[1] == -32768) and np.all(lane_imag[1] == 1234)
    assert model.saturations["despread"] == cdm.CHANNELS * cdm.POINTS


def test_rotation_saturates_at_stage_width():
    # a - b = (65535, 65535) rotated by W[16] is about 92680 in the real part, beyond 17 bits
    real = np.zeros(cdm.POINTS, dtype=np.int64)
    imag = np.zeros(cdm.POINTS, dtype=np.int64)
    real[16], imag[16] = 32767, 32767
    real[80], imag[80] = -32768, -32768
    model = cdm.Model(zero_config())
    model.fft(real, imag)
    assert model.saturations["rotation_stage1"] == 1


# CANCELLATION
def test_single_noiseless_target_cancelled_in_one_pass():
    rng = np.random.default_rng(7)
    codes = orthogonal_codes(rng)
    code_signs = np.array([1 - 2 * cdm.code_bits(lane) for lane in codes])
    assert np.array_equal(code_signs @ code_signs.T, 128 * np.eye(4, dtype=np.int64))

    bin_ = 37
    gains = 2500 * np.exp(2j * np.pi * np.array([0.1, 0.35, 0.6, 0.85])) * np.array([1.0, 0.8, 0.7, 0.9])
    steering = np.exp(1j * np.pi * 0.3 * np.arange(cdm.CHANNELS))
    tone = np.exp(2j * np.pi * bin_ * CHIRPS / cdm.POINTS)
    signal = sum(gains[lane] * steering[:, None] * (code_signs[lane] * tone)[None, :] for lane in range(4))
    real = np.floor(signal.real + 0.5).astype(np.int64)
    imag = np.floor(signal.imag + 0.5).astype(np.int64)

    model = cdm.Model(cdm.Config(codes, 1, [1000000, 0, 0, 0]))
    amp, runs, residual_real, residual_imag = model.process_gate(real, imag, 0)
    assert runs[0].bins == [bin_]
    assert np.abs(real).max() > 5000
    assert np.abs(residual_real).max() <= 3 and np.abs(residual_imag).max() <= 3
    assert all((int(runs[1].totals[v]) >> 6) < 16 for v in range(cdm.POINTS))


# DETECTION
def test_ranking_and_tie_rule():
    totals = np.full(cdm.POINTS, 64 * 5, dtype=np.int64)  # (T >> 6) = 5, not above a threshold of 5
    levels = {
        90: 9000, 3: 9000,                # tie inside the list
        50: 8000,
        20: 7000,
        7: 6000, 8: 6000,
        100: 5000,
        60: 4000, 30: 4000, 127: 4000,    # rank 7 ties with the ninth and tenth candidates
        2: 64 * 6 - 1,                     # (T >> 6) = 5, not a candidate
        1: 64 * 6,                         # (T >> 6) = 6, the weakest candidate
    }
    for bin_, level in levels.items():
        totals[bin_] = level
    ranked = cdm.Model.rank(totals, 5)
    assert ranked == [3, 90, 50, 20, 7, 8, 100, 30, 60, 127, 1]
    assert ranked[:8] == [3, 90, 50, 20, 7, 8, 100, 30]
    assert cdm.Model.rank(totals, 0xFFFFFFFF) == []
    assert cdm.Model.rank(totals, 6000 // 64 - 1) == [3, 90, 50, 20, 7, 8]


# FRAMING
def gate_beats(gate, length=cdm.GATE_BEATS, last=True, rest_gate=None):
    beats = [cdm.CubeBeat(beat, False, gate if beat == 0 or rest_gate is None else rest_gate)
             for beat in range(length)]
    beats[-1].last = last
    return beats


def test_framing_rules():
    good = gate_beats(0x011, rest_gate=0x3FF)
    gates, error = cdm.frame(good)
    assert [gate for gate, _ in gates] == [0x011] and not error
    assert [beat.data for beat in gates[0][1]] == list(range(512))

    # early cube_last on beat 510 and on beat 0, each the resynchronisation point
    gates, error = cdm.frame(gate_beats(0x0E0, 511) + gate_beats(0x0E1, 1) + gate_beats(0x012))
    assert [gate for gate, _ in gates] == [0x012] and error

    # missing cube_last, then everything up to the next cube_last is discarded
    discarded = gate_beats(0x0E3, 40)
    gates, error = cdm.frame(gate_beats(0x010) + gate_beats(0x0E2, last=False) + discarded + gate_beats(0x013))
    assert [gate for gate, _ in gates] == [0x010, 0x013] and error

    # a missing cube_last swallows the whole of a following gate
    gates, error = cdm.frame(gate_beats(0x0E2, last=False) + gate_beats(0x014) + gate_beats(0x015))
    assert [gate for gate, _ in gates] == [0x015] and error

    # a partial gate at the end of the stream gives nothing and no error yet
    gates, error = cdm.frame(gate_beats(0x016) + gate_beats(0x017, 300, last=False))
    assert [gate for gate, _ in gates] == [0x016] and not error


# PACKING
def test_beat_layouts():
    real = np.arange(cdm.CHANNELS * cdm.POINTS, dtype=np.int64).reshape(cdm.CHANNELS, cdm.POINTS) - 1024
    imag = -real - 1
    beats = cdm.pack_gate(real, imag, 0x2A5)
    beat = beats[32 * 3 + 5]
    assert beat.data & 0xFFFF == (real[3, 20] & 0xFFFF)
    assert (beat.data >> 16) & 0xFFFF == (imag[3, 20] & 0xFFFF)
    assert (beat.data >> 96) & 0xFFFF == (real[3, 23] & 0xFFFF)
    assert beats[-1].word() >> 128 == (1 << 10) | 0x2A5
    assert beats[0].word() >> 128 == 0x2A5
    unpacked = cdm.unpack_gate(beats)
    assert np.array_equal(unpacked[0], real) and np.array_equal(unpacked[1], imag)

    word = cdm.AmpBeat(8, 7, 127, 3, 0x3FF, True, (1 << 128) - 1).word()
    assert word == (8 << 151) | ((1 << 151) - 1)
    assert cdm.AmpBeat(5, 2, 9, 1, 0x155, False, 0).word() == (5 << 151) | (2 << 148) | (9 << 141) | (1 << 139) | (0x155 << 129)


def test_register_writes():
    config = cdm.Config([[4 * lane + word + 0x1000 for word in range(4)] for lane in range(4)], 3,
                        [10, 20, 30, 40])
    writes = config.writes()
    assert (0x400 + 0x80 * 2 + 4 * 3, 0x100B) in writes
    assert (0x008, 3) in writes and (0x01C, 40) in writes
    assert cdm.Config.from_writes(writes) == config


def test_committed_cases_match_generator():
    result = subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--check"], capture_output=True,
                            text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


# Every case that gen_cases.py writes. tests/cases/outline holds the outline
# comparison's hand-made DEFs and is no model case.
@pytest.mark.parametrize("case", sorted(gen_cases.CASES))
def test_case_files_replay(case):
    folder = HERE.parent / "tests" / "cases" / case
    sizes = read_hex(folder / "sizes.hex")
    writes = [(line >> 32, line & 0xFFFFFFFF) for line in read_hex(folder / "config.hex")]
    beats = [cdm.CubeBeat(line & ((1 << 128) - 1), bool(line >> 138 & 1), line >> 128 & 0x3FF)
             for line in read_hex(folder / "cube.hex")]
    assert all(line >> 139 == 0 for line in read_hex(folder / "cube.hex"))
    expected = read_hex(folder / "amp.hex")
    assert sizes == [len(writes), len(beats), len(expected), sizes[3]]

    result = cdm.Model(cdm.Config.from_writes(writes)).process(beats)
    assert [beat.word() for beat in result.amp] == expected
    assert [run.word() for run in result.runs] == read_hex(folder / "runs.hex")
    assert sizes[3] == int(result.frame_error)
    assert sum(16 * run.count for run in result.runs) == len(expected)
