import argparse
import filecmp
import pathlib
import sys
import tempfile

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cdm_model as cdm  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
NEVER = 0xFFFFFFFF
CHIRPS = np.arange(cdm.POINTS)


def code_words(bits):
    return [sum(int(bits[32 * word + i]) << i for i in range(32)) for word in range(4)]


def random_codes(rng):
    return [code_words(rng.integers(0, 2, cdm.POINTS)) for _ in range(cdm.LANES)]


def walsh_codes(rng):
    """A common random scrambling times Walsh rows 0 to 3, so the code products are periodic."""
    scrambling = rng.integers(0, 2, cdm.POINTS)
    rows = [0 * CHIRPS, CHIRPS & 1, (CHIRPS >> 1) & 1, (CHIRPS & 1) ^ ((CHIRPS >> 1) & 1)]
    return [code_words(scrambling ^ row) for row in rows]


def signs(codes):
    return np.array([1 - 2 * cdm.code_bits(words) for words in codes])


# SCENE SYNTHESIS
def scene(rng, codes, targets, noise):
    """targets: (Doppler bin, amplitude, angle in radians); one complex gain a transmitter each."""
    code_signs = signs(codes)
    elements = 16 * np.arange(cdm.LANES)[:, None] + np.arange(cdm.CHANNELS)[None, :]
    signal = noise * (rng.standard_normal((cdm.CHANNELS, cdm.POINTS))
                      + 1j * rng.standard_normal((cdm.CHANNELS, cdm.POINTS)))
    for doppler, amplitude, angle in targets:
        gains = amplitude * rng.uniform(0.6, 1.0, cdm.LANES) * np.exp(2j * np.pi * rng.uniform(0, 1, cdm.LANES))
        steering = np.exp(1j * np.pi * np.sin(angle) * elements)
        tone = np.exp(2j * np.pi * doppler * CHIRPS / cdm.POINTS)
        for lane in range(cdm.LANES):
            signal += gains[lane] * steering[lane][:, None] * (code_signs[lane] * tone)[None, :]
    return quantize(signal)


def quantize(signal):
    real = np.clip(np.floor(signal.real + 0.5), -32768, 32767).astype(np.int64)
    imag = np.clip(np.floor(signal.imag + 0.5), -32768, 32767).astype(np.int64)
    return real, imag


def random_targets(rng, count, amplitudes, bins=None):
    if bins is None:
        bins = rng.choice(cdm.POINTS, count, replace=False)
    return [(int(bins[k]), rng.uniform(*amplitudes), rng.uniform(-1.0, 1.0)) for k in range(count)]


def run_gate(config, real, imag, gate=0):
    model = cdm.Model(config)
    amp, runs, _, _ = model.process_gate(real, imag, gate)
    return runs, model.saturations


def counts(runs):
    return [run.count for run in runs]


# CASES
def case_smoke():
    rng = np.random.default_rng(101)
    config = cdm.Config(random_codes(rng), 1, [600000, 100000, NEVER, NEVER])
    real, imag = scene(rng, config.codes, random_targets(rng, 3, (1500, 2500)), 30)
    runs, _ = run_gate(config, real, imag)
    assert counts(runs)[0] == 3
    return config, cdm.pack_gate(real, imag, 0x2A5)


def case_workload():
    rng = np.random.default_rng(202)
    config = cdm.Config(random_codes(rng), 3, [0, 0, 0, 0])
    beats = []
    for gate in (0x1FE, 0x1FF, 0x200):
        targets = random_targets(rng, 6, (300, 2000))
        targets[0] = (targets[0][0] + 0.37, targets[0][1], targets[0][2])
        real, imag = scene(rng, config.codes, targets, 60)
        runs, _ = run_gate(config, real, imag)
        assert counts(runs) == [8, 8, 8, 8], counts(runs)
        beats += cdm.pack_gate(real, imag, gate)
    return config, beats


def case_targets_k():
    rng = np.random.default_rng(303)
    config = cdm.Config(random_codes(rng), 1, [600000, 100000, NEVER, NEVER])
    beats = []
    for count in range(1, 9):
        for attempt in range(200):
            targets = random_targets(rng, count, (1500, 2200))
            targets.append((int(rng.integers(0, cdm.POINTS)), 500, rng.uniform(-1.0, 1.0)))
            real, imag = scene(rng, config.codes, targets, 40)
            runs, _ = run_gate(config, real, imag)
            if counts(runs)[0] == count:
                break
        else:
            raise AssertionError(f"no scene found with K = {count}")
        beats += cdm.pack_gate(real, imag, 0x040 + count)
    return config, beats


def case_zero():
    rng = np.random.default_rng(404)
    config = cdm.Config(random_codes(rng), 1, [NEVER, NEVER, NEVER, NEVER])
    beats = []

    # one target whose strongest bin lands exactly on the threshold, so run 0 finds nothing
    first = scene(rng, config.codes, random_targets(rng, 1, (1100, 1100)), 40)
    runs, _ = run_gate(config, *first)
    threshold = int(runs[0].totals.max()) >> 6
    config.thresholds[:2] = [threshold, threshold]
    runs, _ = run_gate(config, *first)
    assert counts(runs) == [0]
    beats += cdm.pack_gate(*first, 0x300)

    # targets in run 0, none left in run 1
    while True:
        real, imag = scene(rng, config.codes, random_targets(rng, 2, (1500, 2200)), 40)
        runs, _ = run_gate(config, real, imag)
        if counts(runs) == [2, 0]:
            break
    beats += cdm.pack_gate(real, imag, 0x301)

    # more targets than one run takes
    while True:
        real, imag = scene(rng, config.codes, random_targets(rng, 10, (1500, 2200)), 40)
        runs, _ = run_gate(config, real, imag)
        if counts(runs)[0] == 8 and counts(runs)[1] > 0:
            break
    beats += cdm.pack_gate(real, imag, 0x302)
    return config, beats


def ties(run):
    """Returns (a tie inside the list, a tie between rank 7 and the ninth candidate)."""
    totals = [int(run.totals[v]) for v in run.ranked]
    inside = any(totals[i] == totals[i + 1] for i in range(min(len(totals), 8) - 1))
    boundary = len(totals) > 8 and totals[7] == totals[8]
    return inside, boundary


def case_ties():
    rng = np.random.default_rng(505)
    config = cdm.Config(walsh_codes(rng), 1, [0, 0, NEVER, NEVER])
    beats = []

    # two targets over a low noise floor; the Walsh structure ties bins v and v + 64
    for attempt in range(500):
        real, imag = scene(rng, config.codes, random_targets(rng, 2, (60, 120)), 8)
        runs, _ = run_gate(config, real, imag)
        if ties(runs[0]) == (True, True):
            break
    else:
        raise AssertionError("no seed with both ties")
    beats += cdm.pack_gate(real, imag, 0x155)

    # impulses on every 32nd chirp take only trivial twiddles, so T depends on the bin mod 4 alone
    real = np.zeros((cdm.CHANNELS, cdm.POINTS), dtype=np.int64)
    imag = np.zeros((cdm.CHANNELS, cdm.POINTS), dtype=np.int64)
    real[:, ::32] = rng.integers(-3000, 3001, (cdm.CHANNELS, 4))
    imag[:, ::32] = rng.integers(-3000, 3001, (cdm.CHANNELS, 4))
    runs, _ = run_gate(config, real, imag)
    first = runs[0]
    assert ties(first) == (True, True)
    assert len({int(first.totals[v]) for v in first.ranked[:9]}) == 1
    assert first.bins == list(range(first.bins[0], first.bins[0] + 32, 4))
    beats += cdm.pack_gate(real, imag, 0x2AA)
    return config, beats


def case_saturation():
    rng = np.random.default_rng(606)
    config = cdm.Config(random_codes(rng), 1, [0, 0, NEVER, NEVER])
    code_sign = signs(config.codes)[0]
    beats = []

    # full-scale square tone on transmitter 0, values 32767 and -32768
    phase = 2 * np.pi * 9 * CHIRPS / cdm.POINTS
    square_real = np.where(np.cos(phase) * code_sign >= 0, 32767, -32768)
    square_imag = np.where(np.sin(phase) * code_sign >= 0, 32767, -32768)
    real = np.tile(square_real, (cdm.CHANNELS, 1)).astype(np.int64)
    imag = np.tile(square_imag, (cdm.CHANNELS, 1)).astype(np.int64)
    runs, saturations = run_gate(config, real, imag)
    assert saturations["despread"] > 0 and saturations["spectrum"] > 0, saturations
    beats += cdm.pack_gate(real, imag, 0x3FF)

    # random full-scale values
    real = np.where(rng.integers(0, 2, (cdm.CHANNELS, cdm.POINTS)) == 1, 32767, -32768)
    imag = np.where(rng.integers(0, 2, (cdm.CHANNELS, cdm.POINTS)) == 1, 32767, -32768)
    runs, saturations = run_gate(config, real, imag)
    assert saturations["rotation"] > 0 and saturations["subtraction"] > 0, saturations
    beats += cdm.pack_gate(real, imag, 0x000)
    return config, beats


def stage2_steps(config, real, imag):
    """Stage-2 rotations whose real part lies exactly one below a rounding step, over lanes and channels."""
    y_real, y_imag = cdm.Model(config).despread(real, imag)
    for stage in (1, 2):
        span = 1 << (7 - stage)
        blocks = y_real.shape[:-1] + (cdm.POINTS // (2 * span), 2, span)
        block_real = y_real.reshape(blocks)
        block_imag = y_imag.reshape(blocks)
        diff_real = block_real[..., 0, :] - block_real[..., 1, :]
        diff_imag = block_imag[..., 0, :] - block_imag[..., 1, :]
        index = np.arange(span) << (stage - 1)
        if stage == 2:
            numerator = diff_real * cdm.COSINE[index] + diff_imag * cdm.SINE[index] + 8192
            return int(np.count_nonzero(numerator % 16384 == 16383))
        rotated_real = (diff_real * cdm.COSINE[index] + diff_imag * cdm.SINE[index] + 8192) >> 14
        rotated_imag = (diff_imag * cdm.COSINE[index] - diff_real * cdm.SINE[index] + 8192) >> 14
        y_real = np.stack([block_real[..., 0, :] + block_real[..., 1, :], rotated_real], axis=-2).reshape(y_real.shape)
        y_imag = np.stack([block_imag[..., 0, :] + block_imag[..., 1, :], rotated_imag], axis=-2).reshape(y_imag.shape)
    return 0


def case_boundary():
    rng = np.random.default_rng(370)
    config = cdm.Config(random_codes(rng), 2, [NEVER, NEVER, NEVER, NEVER])
    real, imag = scene(rng, config.codes, random_targets(rng, 3, (1500, 2500)), 30)

    # the fourth strongest bin lies exactly on the run-0 threshold, so it is left out
    runs, _ = run_gate(config, real, imag)
    totals = runs[0].totals
    ranked = sorted(range(cdm.POINTS), key=lambda v: (-int(totals[v]), v))
    config.thresholds[:3] = [int(totals[ranked[3]]) >> 6, 0, 0]
    runs, _ = run_gate(config, real, imag)
    assert counts(runs) == [3, 8, 8], counts(runs)

    # the residual of run 1 has a stage-2 rotation one below a rounding step
    first_pass = cdm.Config(config.codes, 1, config.thresholds)
    _, _, residual_real, residual_imag = cdm.Model(first_pass).process_gate(real, imag, 0)
    assert stage2_steps(config, residual_real, residual_imag) > 0
    return config, cdm.pack_gate(real, imag, 0x0B5)


def case_framing():
    rng = np.random.default_rng(707)
    config = cdm.Config(random_codes(rng), 1, [600000, 100000, NEVER, NEVER])

    def gate_beats(gate):
        real, imag = scene(rng, config.codes, random_targets(rng, 3, (1500, 2500)), 30)
        beats = cdm.pack_gate(real, imag, gate)
        # cube_gate counts on beat 0 only
        for beat in beats[1:]:
            beat.gate = int(rng.integers(0, 1024))
        return beats

    def early(gate, length):
        beats = gate_beats(gate)[:length]
        beats[-1].last = True
        return beats

    def missing(gate):
        beats = gate_beats(gate)
        beats[-1].last = False
        return beats

    # the whole gate after a missing cube_last is discarded
    beats = (gate_beats(0x011) + early(0x0E0, 511) + early(0x0E1, 1) + gate_beats(0x012)
             + missing(0x0E2) + gate_beats(0x0E3) + gate_beats(0x013))
    gates, frame_error = cdm.frame(beats)
    assert frame_error and [gate for gate, _ in gates] == [0x011, 0x012, 0x013]
    return config, beats


CASES = {
    "smoke": case_smoke,
    "workload": case_workload,
    "targets_k": case_targets_k,
    "zero": case_zero,
    "ties": case_ties,
    "saturation": case_saturation,
    "framing": case_framing,
    "boundary": case_boundary,
}


# OUTPUT
def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, name):
    config, beats = CASES[name]()
    result = cdm.Model(cdm.Config.from_writes(config.writes())).process(beats)
    writes = config.writes()

    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    write_lines(case / "config.hex", [(address << 32) | data for address, data in writes], 11)
    write_lines(case / "cube.hex", [beat.word() for beat in beats], 35)
    write_lines(case / "amp.hex", [beat.word() for beat in result.amp], 40)
    write_lines(case / "runs.hex", [run.word() for run in result.runs], 8)
    write_lines(case / "sizes.hex", [len(writes), len(beats), len(result.amp), int(result.frame_error)], 8)
    return result, len(beats)


def summary(name, result, cube_beats):
    per_gate = {}
    for run in result.runs:
        per_gate.setdefault(run.gate, []).append(str(run.count))
    gates = " ".join(f"{gate:03x}:{'/'.join(found)}" for gate, found in per_gate.items())
    return f"{name:12s} in {cube_beats:5d}  out {len(result.amp):5d}  error {int(result.frame_error)}  K {gates}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="compare a fresh set with the committed one")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            folder = pathlib.Path(scratch)
            for name in arguments.cases:
                write_case(folder, name)
                for file in sorted((folder / name).iterdir()):
                    committed = arguments.out / name / file.name
                    if not committed.exists() or not filecmp.cmp(file, committed, shallow=False):
                        print(f"DIFFERS {committed}")
                        sys.exit(1)
                print(f"same {name}")
        return

    for name in arguments.cases:
        result, cube_beats = write_case(arguments.out, name)
        print(summary(name, result, cube_beats))


if __name__ == "__main__":
    main()
