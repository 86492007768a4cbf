# ============================================================================
# test_model.py : self-checks of the Weevil-CSRE reference model
# ============================================================================

import math
import random
import sys

import numpy

import weevil_model as model


def check_rounding():
    cases = [
        ((1, 1, 16), 1),
        ((-1, 1, 16), 0),
        ((3, 1, 16), 2),
        ((-3, 1, 16), -1),
        ((0x2000, 14, 16), 1),
        ((-0x2000, 14, 16), 0),
        ((-0x2001, 14, 16), -1),
        ((5, 0, 16), 5),
        ((40000 << 15, 15, 16), 32767),
        ((-40000 << 15, 15, 16), -32768),
        ((3000 << 14, 14, 12), 2047),
        ((-(1 << 31), 3, 32), -(1 << 28)),
        (((1 << 31) - 1, 1, 32), 1 << 30),
    ]
    errors = []
    for (value, shift, bits), expected in cases:
        got = model.write_back(value, shift, bits)
        if got != expected:
            errors.append(f"wb({value}, {shift}, {bits}) = {got}, expected {expected}")
    return errors


def check_tone_average():
    errors = []
    samples = [(1, -1), (2, -2), (2, -2), (2, -2)]
    if model.tone_average(samples, 2) != (2, -2):
        errors.append(f"average {model.tone_average(samples, 2)}, expected (2, -2)")
    samples = [(2047, -2048)] * 4
    if model.tone_average(samples, 2) != (2047, -2048):
        errors.append("full-scale average does not hold")
    if model.tone_average([(-3, 5)], 0) != (-3, 5):
        errors.append("TONE_LOG2 = 0 is not the sample itself")
    return errors


def check_phasors():
    errors = []
    expected = {0: (16384, 0), 256: (0, 16384), 512: (-16384, 0), 768: (0, -16384)}
    for phase, value in expected.items():
        if model.phasor(phase) != value:
            errors.append(f"E({phase}) = {model.phasor(phase)}, expected {value}")
    for phase in range(1024):
        angle = 2 * math.pi * phase / 1024
        re, im = model.phasor(phase)
        if abs(re - 16384 * math.cos(angle)) > 0.5 or abs(im - 16384 * math.sin(angle)) > 0.5:
            errors.append(f"E({phase}) = {(re, im)} is off the unit circle")
            break
    return errors


def check_ifft():
    generator = numpy.random.default_rng(7)
    errors = []
    all_errors = []
    for _ in range(20):
        frame = [(int(generator.integers(-1000, 1001)), int(generator.integers(-1000, 1001)))
                 for _ in range(model.BINS)]
        status = model.Status()
        output = model.ifft(frame, status)
        reference = numpy.fft.ifft(numpy.array([complex(*value) for value in frame]))
        for value, ideal in zip(output, reference):
            all_errors.append(value[0] - ideal.real)
            all_errors.append(value[1] - ideal.imag)
    worst = max(abs(error) for error in all_errors)
    bias = sum(all_errors) / len(all_errors)
    if worst > 3.0:
        errors.append(f"IFFT differs from numpy by {worst:.2f} LSB")
    if abs(bias) > 0.25:
        errors.append(f"IFFT mean error {bias:.3f} LSB")
    return errors


def check_cordic():
    generator = random.Random(11)
    errors = []
    worst = 0.0
    for _ in range(2000):
        tone_a = (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
        tone_b = (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
        product = model.drift_product(tone_a, tone_b)
        if abs(product[0]) + abs(product[1]) < 1000:
            continue
        theta = model.cordic_angle(product)
        ideal = math.atan2(product[1], product[0]) * 65536 / (2 * math.pi)
        error = (theta - ideal + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    if worst > 4:
        errors.append(f"CORDIC differs from atan2 by {worst:.2f} LSB")
    return errors


def check_covariance():
    generator = random.Random(3)
    errors = []
    for _ in range(3):
        copy = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
                for _ in range(model.COPY_BINS)] + [(0, 0)] * (model.BINS - model.COPY_BINS)
        status = model.Status()
        sums = model.covariance_sums(copy, status)
        for (i, j), value in zip(model.covariance_pairs(), sums):
            direct = model.covariance_direct(copy, i, j, status)
            if value != direct:
                errors.append(f"R[{i}][{j}] recurrence {value} != direct {direct}")
                break
        if status.overflow:
            errors.append("covariance saturated on 12-bit data")
    worst = [(-2048, -2048)] * model.COPY_BINS + [(0, 0)] * (model.BINS - model.COPY_BINS)
    status = model.Status()
    model.covariance_sums(worst, status)
    if status.overflow:
        errors.append("covariance saturated on the largest copy")
    return errors


def check_overflow():
    errors = []
    status = model.Status()
    mags = model.magnitudes([(-32768, -32768), (-32768, 32767)], 0, status)
    if mags != [(1 << 31) - 1, 32768 * 32768 + 32767 * 32767]:
        errors.append(f"magnitudes {mags}")
    if not status.overflow:
        errors.append("magnitude of (-32768, -32768) does not set OVERFLOW")
    status = model.Status()
    model.magnitudes([(-32768, 32767)], 0, status)
    if status.overflow:
        errors.append("magnitude of (-32768, 32767) sets OVERFLOW")
    return errors


def check_combine():
    errors = []
    status = model.Status()
    x, copy = model.combine_step((1000, 500), (-700, 300), 0, 0, 6, status)
    product = (1000 * -700 - 500 * 300, 1000 * 300 + 500 * -700)
    expected = (model.write_back(product[0], 6, 16), model.write_back(product[1], 6, 16))
    if x != expected or copy != (max(min(expected[0], 2047), -2048), max(min(expected[1], 2047), -2048)):
        errors.append(f"combine step {x} {copy}, expected {expected}")
    gap = model.interpolate_gap((1000, -1000), (2000, 3), 16, status)
    if gap != [(1250, -749), (1500, -498), (1750, -248)]:
        errors.append(f"gap bins {gap}")
    return errors


def check_words():
    errors = []
    sample = model.Sample(-1, 5, tone=1, ant=2, step=71, chan=76, sync=1, idle=200)
    expected = (200 << 48) | (1 << 47) | (1 << 46) | (2 << 44) | (71 << 37) | (76 << 30) \
        | (0xFFF << 12) | 5
    if sample.word() != expected:
        errors.append(f"sample word {sample.word():016x}, expected {expected:016x}")
    if model.pack_wide((-2, 3)) != 0xFFFFFFFE00000003:
        errors.append("wide word does not put the real part in bits 63:32")
    if model.pack_complex((-32768, 1)) != 0x80000001:
        errors.append("complex word does not put I in bits 31:16")
    beats = model.stream_beats([(1, 2)] * model.ENTRIES, list(range(model.BINS)))
    if beats[72] != (1 << 32) | 0 or beats[135] != (127 << 32) | 126:
        errors.append("magnitude beats are not {M[2n+1], M[2n]}")
    return errors


def check_pipeline():
    generator = random.Random(5)
    errors = []
    delay = 17
    config = model.Config(npaths=1, tone_log2=1, recip=0, combine_shift=10)
    peers = [[(0, 0)] * model.STEPS for _ in range(4)]
    samples = []
    channels = list(range(2, 23)) + list(range(26, 77))
    for step, channel in enumerate(channels):
        angle = -2 * math.pi * (channel - 2) * delay / model.BINS
        peers[0][step] = (round(1500 * math.cos(angle)), round(1500 * math.sin(angle)))
        value = (1500 + generator.randint(-3, 3), generator.randint(-3, 3))
        samples += [model.Sample(*value, tone=1, step=step, chan=channel)] * 2
    engine = model.Engine(config, peers).run_samples(samples)
    path = engine.paths[0]

    reference = numpy.fft.ifft(numpy.array([complex(*value) for value in path["frame"]]))
    worst = max(abs(math.sqrt(mag) - abs(ideal)) for mag, ideal in zip(path["mags"], reference))
    if worst > 4:
        errors.append(f"magnitudes differ from numpy by {worst:.1f}")
    if max(range(model.BINS), key=lambda k: path["mags"][k]) != delay:
        errors.append("the peak is not at the delay")

    x = numpy.array([complex(*value) for value in path["copy"][:model.COPY_BINS]])
    for (i, j), entry in zip(model.covariance_pairs(), path["entries"]):
        ideal = sum(x[k + i] * numpy.conj(x[k + j]) + numpy.conj(x[k + 15 - i]) * x[k + 15 - j]
                    for k in range(60))
        if entry != (int(ideal.real), int(ideal.imag)):
            errors.append(f"R[{i}][{j}] = {entry}, numpy {ideal}")
            break
    if len(engine.beats()) != model.BEATS_PER_PATH or engine.halves != 1:
        errors.append("stream or halves do not match one path")
    return errors


def hold_samples(generator, npaths, first_channel, level):
    samples = []
    for step in range(model.STEPS):
        for path in range(npaths):
            value = (level + generator.randint(-9, 9), generator.randint(-9, 9))
            channel = 2 + (first_channel + step) % 21
            samples.append(model.Sample(*value, tone=1, ant=path, step=step, chan=channel))
    return samples


def tone_state(engine):
    memory = [list(bank) for bank in engine.tone_memory]
    return memory, list(engine.channels), list(engine.increments)


# Tones of the next procedure arriving while BUSY change nothing and set
# TONE_DROP. The same tones after BUSY falls are written.
def check_tone_hold():
    generator = random.Random(13)
    errors = []
    table = [
        ((4, [True] * 4, True), True),
        ((4, [True, True, True, False], True), False),
        ((4, [True] * 4, False), False),
        ((2, [True, True, False, False], True), True),
        ((1, [False, True, True, True], True), False),
    ]
    for arguments, expected in table:
        if model.tones_held(*arguments) != expected:
            errors.append(f"tones_held{arguments} is {not expected}, expected {expected}")

    config = model.Config(npaths=2, tone_log2=0, drift_a=3, drift_b=50, recip=1337)
    peers = [[(700, -300)] * model.STEPS for _ in range(4)]
    current = hold_samples(generator, 2, 0, 1200)
    following = hold_samples(generator, 4, 11, -900)

    engine = model.Engine(config, peers).run_samples(current)
    before = tone_state(engine)
    beats = engine.beats()
    engine.run_samples(following)
    if not engine.status.tone_drop:
        errors.append("tones after the last step-71 tone while BUSY do not set TONE_DROP")
    if tone_state(engine) != before:
        errors.append("tones after the last step-71 tone while BUSY change the tones, channels or drift")
    if engine.beats() != beats:
        errors.append("tones after the last step-71 tone while BUSY change the results")

    engine = model.Engine(config, peers).run_samples(current[:-1])
    engine.run_samples(following[:8])
    if engine.status.tone_drop:
        errors.append("TONE_DROP set while path 1 still waits for its step-71 tone")

    engine = model.Engine(config, peers).run_samples(current)
    engine.busy_falls()
    engine.run_samples(following)
    if engine.status.tone_drop:
        errors.append("TONE_DROP set by tones after BUSY fell")
    if engine.local_tone(3, 71) != (following[-1].i, following[-1].q) \
            or engine.channels[71] != following[-1].chan:
        errors.append("tones after BUSY fell are not written")
    return errors


CHECKS = [
    check_words,
    check_rounding,
    check_tone_average,
    check_phasors,
    check_ifft,
    check_cordic,
    check_covariance,
    check_overflow,
    check_combine,
    check_pipeline,
    check_tone_hold,
]


def truncating_shift(value, shift):
    return value >> shift


def never_held(npaths, last_tone_stored, busy):
    return False


def main():
    if "--wrong-rounding" in sys.argv[1:]:
        model.round_shift = truncating_shift
        print("model rounding replaced by truncation")
    if "--no-tone-hold" in sys.argv[1:]:
        model.tones_held = never_held
        print("model tone hold removed")

    failed = 0
    for check in CHECKS:
        errors = check()
        print(f"{'PASS' if not errors else 'FAIL'} {check.__name__}")
        for error in errors:
            print(f"     {error}")
        failed += bool(errors)
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
