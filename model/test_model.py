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


def hold_samples(generator, paths, first_channel, level, tone_log2=0, steps=range(model.STEPS)):
    samples = []
    for step in steps:
        for path in paths:
            value = (level + generator.randint(-9, 9), generator.randint(-9, 9))
            channel = 2 + (first_channel + step) % 21
            samples += [model.Sample(*value, tone=1, ant=path, step=step, chan=channel)] * (1 << tone_log2)
    return samples


def tone_state(engine):
    memory = [list(bank) for bank in engine.tone_memory]
    return memory, list(engine.channels), list(engine.increments)


def flags(engine):
    return engine.status.tone_drop, engine.status.short_tone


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
    current = hold_samples(generator, range(2), 0, 1200)
    following = hold_samples(generator, range(4), 11, -900)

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
    if engine.hold_from != len(current) - 1:
        errors.append(f"hold from sample {engine.hold_from}, expected {len(current) - 1}")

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

    # step-71 tones of an earlier procedure
    engine = model.Engine(config, peers, tone_memory=engine.tone_memory).run_samples(following[:1])
    if engine.local_tone(0, 0) != (following[0].i, following[0].q):
        errors.append("a procedure's first tone is held by the step-71 tones of the one before")
    return errors


# A tone judged between the step-71 tones of two paths is written, the one
# right after the last is dropped.
def check_hold_order():
    generator = random.Random(17)
    errors = []
    config = model.Config(npaths=2, tone_log2=0)
    peers = [[(500, 200)] * model.STEPS for _ in range(4)]
    current = hold_samples(generator, range(2), 3, 1000)
    early = model.Sample(-333, 222, tone=1, ant=0, step=5, chan=9)
    late = model.Sample(-444, 111, tone=1, ant=0, step=6, chan=9)

    engine = model.Engine(config, peers).run_samples(current[:-1] + [early, current[-1], late])
    if engine.local_tone(0, 5) != (-333, 222):
        errors.append("a tone judged before the last step-71 tone is not written")
    if engine.local_tone(0, 6) == (-444, 111) or not engine.status.tone_drop:
        errors.append("the tone judged right after the last step-71 tone is not dropped")
    if engine.hold_from != len(current):
        errors.append(f"hold from sample {engine.hold_from}, expected {len(current)}")
    return errors


# With NPATHS = 2 the step-71 tones of antennas 2 and 3 come after the hold
# has begun. They and later tones of those antennas are dropped silently.
def check_hold_paths():
    generator = random.Random(19)
    errors = []
    config = model.Config(npaths=2, tone_log2=0)
    peers = [[(400, -100)] * model.STEPS for _ in range(4)]
    current = hold_samples(generator, range(4), 0, 800)
    following = hold_samples(generator, (2, 3), 7, -600, steps=range(12))

    engine = model.Engine(config, peers).run_samples(current)
    if engine.status.tone_drop:
        errors.append("the step-71 tones of antennas 2 and 3 set TONE_DROP with NPATHS = 2")
    for path in (2, 3):
        memory, address = model.tone_address(path, 71)
        if engine.tone_memory[memory][address] is not None:
            errors.append(f"the step-71 tone of antenna {path} is written during the hold")
        memory, address = model.tone_address(path, 70)
        if engine.tone_memory[memory][address] is None:
            errors.append(f"the step-70 tone of antenna {path} is not written before the hold")
    before = tone_state(engine)
    engine.run_samples(following)
    if engine.status.tone_drop or tone_state(engine) != before:
        errors.append("tones of antennas 2 and 3 during the hold are written or set TONE_DROP")
    return errors


# Step-71 tones in path order 3, 2, 2, 0, 1 with NPATHS = 3. Path 2 is
# processed first into half 0, its second step-71 tone queues nothing, and
# antenna 3 never joins the queue.
def check_path_order():
    generator = random.Random(23)
    errors = []
    config = model.Config(npaths=3, tone_log2=0)
    peers = [[(300 + 50 * path, -200) for _ in range(model.STEPS)] for path in range(4)]
    samples = hold_samples(generator, range(4), 2, 700, steps=range(model.STEPS - 1))
    last = hold_samples(generator, (3, 2, 2, 0, 1), 5, -900, steps=[model.STEPS - 1])

    engine = model.Engine(config, peers).run_samples(samples + last)
    if engine.order != [2, 0, 1]:
        errors.append(f"paths processed in order {engine.order}, expected [2, 0, 1]")
    halves = [(result["path"], result["half"]) for result in engine.paths]
    if halves != [(2, 0), (0, 1), (1, 0)]:
        errors.append(f"paths and halves {halves}, expected [(2, 0), (0, 1), (1, 0)]")
    if engine.beats()[:model.ENTRIES] != engine.paths[0]["beats"][:model.ENTRIES]:
        errors.append("the stream does not begin with the first path processed")
    return errors


def short_run(path, step):
    return model.Sample(5, -5, tone=1, ant=path, step=step, chan=30)


# Short runs during the hold set no SHORT_TONE; one of a path below NPATHS
# sets TONE_DROP.
def check_hold_short_runs():
    generator = random.Random(23)
    errors = []
    config = model.Config(npaths=2, tone_log2=1)
    peers = [[(300, 300)] * model.STEPS for _ in range(4)]
    current = hold_samples(generator, range(2), 5, 900, tone_log2=1)
    end = model.Sample(0, 0, tone=0)

    engine = model.Engine(config, peers).run_samples(current[:2] + [short_run(1, 60)] + current[2:])
    if flags(engine) != (0, 1):
        errors.append(f"a short run before the hold gives TONE_DROP and SHORT_TONE {flags(engine)}, expected (0, 1)")

    engine = model.Engine(config, peers).run_samples(current + [short_run(2, 4), short_run(3, 4), end])
    if flags(engine) != (0, 0):
        errors.append(f"short runs of antennas 2 and 3 during the hold give {flags(engine)}, expected (0, 0)")
    engine.run_samples([short_run(1, 9), end])
    if flags(engine) != (1, 0):
        errors.append(f"a short run of path 1 during the hold gives {flags(engine)}, expected (1, 0)")
    return errors


# Dropped tones of the drift steps leave the increment of the waiting path.
def check_hold_drift():
    generator = random.Random(29)
    errors = []
    config = model.Config(npaths=2, tone_log2=0, drift_a=3, drift_b=50, recip=1337)
    peers = [[(600, 100)] * model.STEPS for _ in range(4)]
    current = hold_samples(generator, range(2), 0, 1100)
    following = hold_samples(generator, range(2), 4, -700, steps=(3, 50))
    following[1].i, following[3].i = 300, -1500

    engine = model.Engine(config, peers).run_samples(current)
    increment = engine.increments[1]
    engine.run_samples(following)
    if engine.increments[1] != increment:
        errors.append("dropped tones of DRIFT_A and DRIFT_B change the increment of path 1")
    tone_a = (following[1].i, following[1].q)
    tone_b = (following[3].i, following[3].q)
    if model.drift_increment(engine.local_tone(1, 3), tone_b, config.recip) == increment \
            or model.drift_increment(tone_a, tone_b, config.recip) == increment:
        errors.append("the dropped drift tones of the check would give path 1's increment")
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
    check_hold_order,
    check_hold_paths,
    check_hold_short_runs,
    check_hold_drift,
    check_path_order,
]


def truncating_shift(value, shift):
    return value >> shift


def never_held(npaths, last_tone_judged, busy):
    return False


# The first text of the rule: every dropped tone sets TONE_DROP, and a short
# run sets SHORT_TONE also during the hold.
def first_text_judge(engine, path, step, channel, value):
    if value is None:
        engine.status.short_tone = 1
        return
    if model.tones_held(engine.config.npaths, engine.last_tone_judged, engine.busy):
        engine.status.tone_drop = 1
        return
    if step == model.STEPS - 1:
        engine.last_tone_judged[path] = True
    engine._write_tone(path, step, channel, value)


def index_order_queue(engine, path):
    while len(engine.order) < engine.config.npaths and engine.last_tone_judged[len(engine.order)]:
        engine.order.append(len(engine.order))
        engine._process(engine.order[-1])


def main():
    if "--index-order" in sys.argv[1:]:
        model.Engine._queue = index_order_queue
        print("model paths processed in index order")
    if "--wrong-rounding" in sys.argv[1:]:
        model.round_shift = truncating_shift
        print("model rounding replaced by truncation")
    if "--no-tone-hold" in sys.argv[1:]:
        model.tones_held = never_held
        print("model tone hold removed")
    if "--first-hold-text" in sys.argv[1:]:
        model.Engine._judge = first_text_judge
        print("model tone hold as first written")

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
