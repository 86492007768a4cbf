# ============================================================================
# gen_cases.py : writes the bench's test cases from the model
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import weevil_model as model

CHANNELS = list(range(2, 23)) + list(range(26, 77))
IRQ_ENABLE = 0x08C
NONE = 0xFFFFFFFF
LEAD_IDLE = 8


# ---- random numbers ------------------------------------------------------------

# Draw everything from random.random(), whose sequence is fixed across Python
# releases, so that regenerated cases stay identical.
class Noise:

    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self):
        return self.source.random()

    def gauss(self, sigma):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.uniform()))
        return sigma * radius * math.cos(2 * math.pi * self.uniform())

    def complex_gauss(self, sigma):
        return complex(self.gauss(sigma), self.gauss(sigma))

    def index(self, count):
        return int(self.uniform() * count)

    def shuffle(self, items):
        items = list(items)
        for last in range(len(items) - 1, 0, -1):
            other = self.index(last + 1)
            items[last], items[other] = items[other], items[last]
        return items

    def bits(self, count):
        return [1 if self.uniform() < 0.5 else 0 for _ in range(count)]


def to_sample(value):
    return (min(max(int(math.floor(value.real + 0.5)), -2048), 2047),
            min(max(int(math.floor(value.imag + 0.5)), -2048), 2047))


# ---- channel orders --------------------------------------------------------------

# 71 channels, the one of step 0 repeated at step 71
def order_with_repeat(noise):
    order = noise.shuffle(CHANNELS)
    repeat = order[0]
    return order[:71] + [repeat]


def order_all(noise):
    return noise.shuffle(CHANNELS)


# ---- tone stimuli ------------------------------------------------------------------

# peer values and local tones of one antenna path
class Path:

    def __init__(self, noise, order, rays, amplitude=1400.0, drift=0.0,
                 sample_noise=20.0, peer_noise=6.0):
        self.order = order
        self.rays = rays
        lo_phase = {channel: 2 * math.pi * noise.uniform() for channel in CHANNELS}
        self.local = []
        self.peer = []
        self.sample_noise = sample_noise
        gain = sum(abs(ray[0]) for ray in rays)
        for step, channel in enumerate(order):
            response = self.response(channel - 2)
            rotation = cmath.exp(1j * (lo_phase[channel] + 2 * math.pi * drift * step))
            self.local.append(amplitude * rotation)
            peer = amplitude * response / gain * cmath.exp(-1j * lo_phase[channel])
            self.peer.append(to_sample(peer + noise.complex_gauss(peer_noise)))

    def response(self, bin_index):
        return sum(gain * cmath.exp(-2j * math.pi * bin_index * delay / model.BINS)
                   for gain, delay in self.rays)

    def tone_samples(self, noise, step, count):
        return [to_sample(self.local[step] + noise.complex_gauss(self.sample_noise))
                for _ in range(count)]


def tone_run(path_index, step, channel, values):
    return [model.Sample(i, q, tone=1, ant=path_index, step=step, chan=channel)
            for i, q in values]


# paths interleaved within each step, in the given path order
def tone_sequence(noise, paths, tone_log2, steps=range(model.STEPS), order=None):
    if order is None:
        order = range(len(paths))
    samples = []
    for step in steps:
        for index in order:
            path = paths[index]
            values = path.tone_samples(noise, step, 1 << tone_log2)
            samples += tone_run(index, step, path.order[step], values)
    return samples


# ---- sounding sequences ---------------------------------------------------------------

# Gaussian-filtered NRZ, one value per sample interval
def gaussian_frequency(bits, samples_per_bit, bandwidth_time, timing):
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bandwidth_time) * samples_per_bit
    total = len(bits) * samples_per_bit
    frequency = []
    for n in range(total):
        centre = n - 0.5
        value = 0.0
        for j, bit in enumerate(bits):
            start = j * samples_per_bit + timing
            end = start + samples_per_bit
            if centre < start - 5 * sigma or centre > end + 5 * sigma:
                continue
            level = 0.5 * (math.erf((centre - start) / (sigma * math.sqrt(2)))
                           - math.erf((centre - end) / (sigma * math.sqrt(2))))
            value += level * (1 if bit else -1)
        frequency.append(value)
    return frequency


def phase_samples(noise, increments, amplitude, sigma):
    phase = 2 * math.pi * noise.uniform()
    samples = []
    for step in increments:
        phase += step
        value = amplitude * cmath.exp(1j * phase) + noise.complex_gauss(sigma)
        samples.append(to_sample(value))
    return samples


def gfsk_sounding(noise, bits, amplitude, sigma, timing):
    deviation = math.pi / 16
    frequency = gaussian_frequency(bits, 8, 0.5, timing)
    return phase_samples(noise, [deviation * value for value in frequency], amplitude, sigma)


# FSK with a chosen count of wrong bits per offset
def directed_sounding(noise, reference, length, errors, amplitude):
    wrong = []
    for offset in range(model.OFFSETS):
        positions = noise.shuffle(range(1 if offset == 0 else 0, length))
        wrong.append(set(positions[:errors[offset]]))
    increments = []
    for n in range(model.OFFSETS * length):
        offset, bit_index = n % model.OFFSETS, n // model.OFFSETS
        bit = (reference >> bit_index) & 1
        if bit_index in wrong[offset]:
            bit ^= 1
        increments.append((1 if bit else -1) * math.pi / 16)
    return phase_samples(noise, increments, amplitude, 0.0)


def sounding_run(values, sync=1):
    return [model.Sample(i, q, tone=0, sync=sync) for i, q in values]


def bits_value(bits):
    return sum(bit << index for index, bit in enumerate(bits))


def ideal_deviation(amplitude):
    return int(round(amplitude * amplitude * math.sin(math.pi / 16) / 256))


# ---- case assembly ------------------------------------------------------------------

class Case:
    def __init__(self, name, config, paths, samples, expect_peak=None, tone_memory=None):
        self.name = name
        self.config = config
        self.paths = paths
        self.samples = samples
        self.expect_peak = expect_peak
        self.following = None
        self.tone_file = False
        samples[0].idle = max(samples[0].idle, LEAD_IDLE)

        peers = [[(0, 0)] * model.STEPS for _ in range(4)]
        for index, path in enumerate(paths):
            peers[index] = list(path.peer)
        self.peers = peers
        self.engine = model.Engine(config, peers, tone_memory).run_samples(samples)

    def peak_bin(self):
        mags = self.engine.paths[0]["mags"]
        return max(range(model.BINS), key=lambda k: (mags[k], -k))

    def meta(self):
        engine = self.engine
        peak = NONE
        if self.expect_peak is not None:
            peak = self.peak_bin()
            if peak != self.expect_peak:
                raise SystemExit(f"{self.name}: peak at bin {peak}, designed {self.expect_peak}")
        return [
            self.config.npaths,
            len(engine.beats()),
            len(self.samples),
            engine.status.overflow,
            engine.status.short_tone,
            engine.halves,
            peak,
            self.config.combine_shift,
            engine.status.tone_drop,
            NONE if engine.hold_from is None else engine.hold_from,
        ]

    def procedures(self):
        case = self
        while case is not None:
            yield case
            case = case.following


def window_words(window):
    if window is None:
        return [0] * 16 + [0, 0, NONE, 0]
    flags = window["crossed"] << 2 | window["no_cross"] << 1 | window["closed"]
    sample = NONE if window["cross_sample"] is None else window["cross_sample"]
    return (window["scores"] + window["metrics"]
            + [flags, window["cross_offset"], sample, window["crossings"]])


# ---- the cases ------------------------------------------------------------------------

def different_order(noise, order, name):
    for _ in range(100):
        next_order = order_with_repeat(noise)
        if all(mine != other for mine, other in zip(next_order, order)):
            return next_order
    raise SystemExit(f"{name}: no channel order differs from the first at every step")


# Four paths at TONE_LOG2 = 0 put the last tones of all paths in four
# adjacent slots, so path 3 waits for the whole processing of paths 0 to 2.
def workload():
    noise = Noise(101)
    order = order_with_repeat(noise)
    rays = [[(1.0, 12.0), (0.45, 19.5)], [(1.0, 7.5), (0.6, 16.0)], [(1.0, 21.0), (0.35, 26.5)],
            [(1.0, 3.5), (0.5, 10.0)]]
    drifts = [0.0011, -0.0017, 0.0023, -0.0006]
    paths = [Path(noise, order, ray, drift=rate) for ray, rate in zip(rays, drifts)]
    tone_log2 = 0
    samples = tone_sequence(noise, paths, tone_log2)
    samples[-1].sync = 1

    amplitude = 1500.0
    for _ in range(200):
        bits = noise.bits(128)
        sounding = gfsk_sounding(noise, bits, amplitude, 95.0, -0.5)
        reference = bits_value(bits)
        correlator = model.Correlator(model.Config(seq_len=128, threshold=0, ref=reference))
        correlator.arm()
        for index, value in enumerate(sounding):
            correlator.sample(value, index)
        scores = correlator.window["scores"]
        best = max(scores)
        if scores.count(best) == 1 and best >= 100:
            break
    else:
        raise SystemExit("workload: no sounding with a single best offset")

    config = model.Config(npaths=len(paths), tone_log2=tone_log2, drift_a=0, drift_b=71,
                          recip=round(65536 / 71), combine_shift=11, cov_shift=0,
                          mag_shift=0, seq_len=128, threshold=best,
                          fdev=ideal_deviation(amplitude), ref=reference)
    case = Case("workload", config, paths, samples + sounding_run(sounding))
    if case.engine.correlator.windows[0]["crossings"] != 1:
        raise SystemExit("workload: the sounding window does not cross once")
    return case


def corr():
    noise = Noise(202)
    order = order_with_repeat(noise)
    path = Path(noise, order, [(1.0, 6.0)], drift=-0.0007)
    tone_log2 = 1
    length = 32
    threshold = 28
    amplitude = 1500.0
    reference = bits_value(noise.bits(length))

    first = tone_sequence(noise, [path], tone_log2, range(36))
    first[-1].sync = 1
    errors = [12, 8, 3, 0, 1, 2, 4, 10]
    window0 = sounding_run(directed_sounding(noise, reference, length, errors, amplitude))

    second = tone_sequence(noise, [path], tone_log2, range(36, model.STEPS))
    second[-1].sync = 1
    window1 = sounding_run(gfsk_sounding(noise, noise.bits(length), amplitude, 40.0, 0.0))

    config = model.Config(npaths=1, tone_log2=tone_log2, drift_a=0, drift_b=71,
                          recip=round(65536 / 71), combine_shift=11, cov_shift=3,
                          mag_shift=3, seq_len=length, threshold=threshold,
                          fdev=ideal_deviation(amplitude), ref=reference)
    case = Case("corr", config, [path], first + window0 + second + window1)

    windows = case.engine.correlator.windows
    if len(windows) != 2:
        raise SystemExit("corr: expected two windows")
    crossing = [score >= threshold for score in windows[0]["scores"]]
    if crossing != [False, False, True, True, True, True, True, False]:
        raise SystemExit(f"corr: first window scores {windows[0]['scores']}")
    if windows[1]["crossings"] or not windows[1]["no_cross"]:
        raise SystemExit(f"corr: second window scores {windows[1]['scores']}")
    return case


def single_path(name, seed, tone_log2, combine_shift, cov_shift, mag_shift, rays, drift):
    noise = Noise(seed)
    order = order_with_repeat(noise)
    path = Path(noise, order, rays, drift=drift)
    config = model.Config(npaths=1, tone_log2=tone_log2, drift_a=0, drift_b=71,
                          recip=round(65536 / 71), combine_shift=combine_shift,
                          cov_shift=cov_shift, mag_shift=mag_shift)
    return Case(name, config, [path], tone_sequence(noise, [path], tone_log2))


def axi():
    return single_path("axi", 303, 1, 10, 6, 4, [(1.0, 20.0), (0.3, 31.0)], 0.0009)


def resets():
    return single_path("resets", 505, 1, 10, 5, 0, [(1.0, 4.0), (0.6, 7.5)], -0.0012)


# A drift of about two phasor-table steps per tone step makes the combine
# read table entries 115 to 141, which no other case reaches.
def bist():
    return single_path("bist", 808, 2, 10, 1, 1, [(1.0, 15.0)], 0.002)


def backpressure():
    noise = Noise(404)
    order = order_with_repeat(noise)
    rays = [[(1.0, 8.0), (0.4, 13.0)], [(1.0, 9.5)], [(1.0, 11.0), (0.5, 25.0)], [(1.0, 14.0)]]
    paths = [Path(noise, order, ray, drift=0.0013) for ray in rays]
    tone_log2 = 1
    config = model.Config(npaths=4, tone_log2=tone_log2, fw_hold_en=1, drift_a=0,
                          drift_b=71, recip=round(65536 / 71), combine_shift=10,
                          cov_shift=3, mag_shift=2)
    return Case("backpressure", config, paths, tone_sequence(noise, paths, tone_log2))


# The antennas of every step come in path order 3, 2, 1, 0, so path 3 is
# processed first and path 0 last. TONE_LOG2 = 6 is the largest whose
# samples fit the bench's sample memory.
def reverse():
    noise = Noise(909)
    order = order_with_repeat(noise)
    rays = [[(1.0, 5.0)], [(1.0, 10.0), (0.5, 17.0)], [(1.0, 16.5)], [(1.0, 23.0), (0.3, 6.0)]]
    drifts = [0.0008, -0.0006, 0.0012, 0.0]
    paths = [Path(noise, order, ray, drift=rate) for ray, rate in zip(rays, drifts)]
    tone_log2 = 6
    config = model.Config(npaths=4, tone_log2=tone_log2, drift_a=0, drift_b=71,
                          recip=round(65536 / 71), combine_shift=10, cov_shift=4, mag_shift=3)
    case = Case("reverse", config, paths, tone_sequence(noise, paths, tone_log2, order=[3, 2, 1, 0]))
    if case.engine.order != [3, 2, 1, 0]:
        raise SystemExit(f"reverse: paths processed in order {case.engine.order}")
    return case


def channels():
    noise = Noise(606)
    order = order_all(noise)
    delay = 9
    path = Path(noise, order, [(1.0, float(delay))], amplitude=1800.0)
    tone_log2 = 2
    count = 1 << tone_log2
    samples = []
    for step in range(model.STEPS):
        channel = order[step]
        if step == 10:
            samples += tone_run(0, step, channel, path.tone_samples(noise, step, count - 1))
            continue
        if step == 40:
            samples += tone_run(0, 120, channel, path.tone_samples(noise, 0, count))
        if step == 71:
            samples += tone_run(0, 10, order[10], path.tone_samples(noise, 10, count))
        samples += tone_run(0, step, channel, path.tone_samples(noise, step, count))

    config = model.Config(npaths=1, tone_log2=tone_log2, drift_a=0, drift_b=71, recip=0,
                          combine_shift=8, cov_shift=12, mag_shift=8)
    return Case("channels", config, [path], samples, expect_peak=delay)


def fullscale():
    noise = Noise(707)
    order = order_all(noise)
    tone_log2 = 1
    config = model.Config(npaths=1, tone_log2=tone_log2, drift_a=0, drift_b=71, recip=0,
                          combine_shift=6, cov_shift=0, mag_shift=0)

    for _ in range(50):
        path = Path(noise, order, [(1.0, 0.0)])
        path.peer = []
        locals_ = []
        for step, channel in enumerate(order):
            if step == 37:
                locals_.append((-2048, -2048))
                path.peer.append((-2048, 0))
                continue
            if channel - 2 in (0, 64, 20, 24):
                target = (-1, -1)
            else:
                target = (1 if noise.uniform() < 0.5 else -1, 1 if noise.uniform() < 0.5 else -1)
            flip = 1 if noise.uniform() < 0.5 else -1
            locals_.append((2047 * flip * target[0], 2047 * flip * target[1]))
            path.peer.append((2047 * flip, 0))
        path.local = [complex(*value) for value in locals_]
        path.sample_noise = 0.0

        case = Case("fullscale", config, [path], tone_sequence(noise, [path], tone_log2))
        frame = case.engine.paths[0]["frame"]
        status = model.Status()
        model.ifft(frame, status)
        if status.clipped >= 8:
            break
    else:
        raise SystemExit("fullscale: too few IFFT write-backs saturate")

    if any(max(abs(part) for part in frame[b]) < 32767 for b in range(75)):
        raise SystemExit("fullscale: IFFT input is not full scale")
    if frame[0] != (-32768, -32768) or frame[64] != (-32768, -32768):
        raise SystemExit("fullscale: the first butterfly does not reach -2^30")
    return case


# T_A of every path close to the origin and RECIP large, so that every bit of
# a path's first drift tone moves that path's bins.  Path 3 drifts by more
# than a quarter turn between the two tones, so its CORDIC starts in the left
# half-plane.
def drift():
    noise = Noise(909)
    order = noise.shuffle(CHANNELS)
    order[2] = order[0]
    rays = [[(1.0, 5.0), (0.5, 17.0)], [(1.0, 10.5)], [(1.0, 3.0), (0.7, 22.0)], [(1.0, 27.5)]]
    drifts = [0.0021, -0.0013, 0.0034, -0.1720]
    paths = [Path(noise, order, ray, amplitude=900.0, drift=rate) for ray, rate in zip(rays, drifts)]
    for path in paths:
        path.local[0] *= 0.25
    tone_log2 = 0
    config = model.Config(npaths=4, tone_log2=tone_log2, drift_a=0, drift_b=2, recip=32768,
                          combine_shift=9, cov_shift=3, mag_shift=2)
    case = Case("drift", config, paths, tone_sequence(noise, paths, tone_log2))

    engine = case.engine
    for index in range(4):
        locals_ = [engine.local_tone(index, step) for step in range(model.STEPS)]
        tone_a = locals_[config.drift_a]
        tone_b = locals_[config.drift_b]
        frame = engine.paths[index]["frame"]
        for bit in range(24):
            part = bit // 12
            value = list(tone_a)
            value[part] = model.wrap(value[part] ^ (1 << (bit % 12)), 12)
            increment = model.drift_increment(tuple(value), tone_b, config.recip)
            changed = model.combine(locals_, case.peers[index], engine.channels, increment,
                                    config.combine_shift, model.Status())[0]
            if changed == frame:
                raise SystemExit(f"drift: bit {bit} of T_A of path {index} changes no bin")
    tone_a = engine.local_tone(3, config.drift_a)
    tone_b = engine.local_tone(3, config.drift_b)
    if model.drift_product(tone_a, tone_b)[0] >= 0:
        raise SystemExit("drift: path 3's drift product is not in the left half-plane")
    return case


# The next procedure's tones arrive while the stream holds this one, before
# path 3 is combined and while it waits, on other channels at every step.
# The bench then repeats the next procedure after BUSY falls.
def overrun():
    noise = Noise(1010)
    order = noise.shuffle(CHANNELS)
    order[30] = order[4]
    rays = [[(1.0, 7.0), (0.5, 21.0)], [(1.0, 12.5)], [(1.0, 4.0), (0.6, 16.0)], [(1.0, 30.5)]]
    drifts = [0.0017, -0.0021, 0.0009, -0.0030]
    paths = [Path(noise, order, ray, drift=rate) for ray, rate in zip(rays, drifts)]
    config = model.Config(npaths=4, tone_log2=0, drift_a=4, drift_b=30, recip=round(65536 / 26),
                          combine_shift=10, cov_shift=3, mag_shift=2)
    case = Case("overrun", config, paths, tone_sequence(noise, paths, 0))

    next_order = different_order(noise, order, "overrun")
    next_rays = [[(1.0, 18.0)], [(1.0, 2.5), (0.4, 9.0)], [(1.0, 25.0)], [(1.0, 11.0), (0.7, 14.5)]]
    next_drifts = [-0.0012, 0.0025, -0.0007, 0.0015]
    next_paths = [Path(noise, next_order, ray, amplitude=1100.0, drift=rate)
                  for ray, rate in zip(next_rays, next_drifts)]
    next_config = model.Config(npaths=4, tone_log2=0, drift_a=0, drift_b=71, recip=round(65536 / 71),
                               combine_shift=9, cov_shift=2, mag_shift=3)
    next_samples = tone_sequence(noise, next_paths, 0)
    case.following = Case("overrun/next", next_config, next_paths, next_samples,
                          tone_memory=case.engine.tone_memory)
    case.tone_file = case.following.tone_file = True

    # The same tones after BUSY falls must land, so that the hold is what
    # keeps them out.
    held = case.engine
    stored = [held.local_tone(3, step) for step in range(model.STEPS)]
    held.run_samples(next_samples)
    if not held.status.tone_drop or [held.local_tone(3, step) for step in range(model.STEPS)] != stored:
        raise SystemExit("overrun: the next procedure's tones are not held")
    probe = model.Engine(config, case.peers).run_samples(case.samples)
    probe.busy_falls()
    probe.run_samples(next_samples)
    if any(probe.local_tone(3, step) == stored[step] for step in range(model.STEPS)):
        raise SystemExit("overrun: a tone of the next procedure equals the one it would replace")

    # Path 3 waits while the next procedure's tones of DRIFT_A and DRIFT_B
    # arrive. Either of them taken by the drift unit would move its bins.
    increment = held.increments[3]
    dropped = {step: probe.local_tone(3, step) for step in (config.drift_a, config.drift_b)}
    for tone_a in (stored[config.drift_a], dropped[config.drift_a]):
        slipped = model.drift_increment(tone_a, dropped[config.drift_b], config.recip)
        result = model.process_path(stored, case.peers[3], held.channels, slipped, config,
                                    model.Status())
        if slipped == increment or result["beats"] == held.paths[3]["beats"]:
            raise SystemExit("overrun: a dropped drift tone would leave path 3's results as they are")
    return case


# ---- tone hold edges -------------------------------------------------------------------

def tones_in_hold(case):
    return [sample for sample in case.samples[case.engine.hold_from + 1:] if sample.tone]


def end_of_runs():
    return model.Sample(0, 0, tone=0)


# Short runs alone arrive during the hold of a four-path procedure at
# TONE_LOG2 = 1. Each is a dropped tone, so TONE_DROP rises and SHORT_TONE
# does not.
def hold_short(noise):
    order = order_with_repeat(noise)
    rays = [[(1.0, 6.0), (0.5, 15.0)], [(1.0, 10.0)], [(1.0, 2.5), (0.6, 28.0)], [(1.0, 19.0)]]
    drifts = [0.0012, -0.0016, 0.0021, -0.0009]
    paths = [Path(noise, order, ray, drift=rate) for ray, rate in zip(rays, drifts)]
    config = model.Config(npaths=4, tone_log2=1, drift_a=0, drift_b=71, recip=round(65536 / 71),
                          combine_shift=10, cov_shift=3, mag_shift=2)
    runs = [(0, 12), (1, 12), (2, 30), (3, 30), (1, 47), (0, 65)]
    tail = [model.Sample(*paths[path].tone_samples(noise, step, 1)[0], tone=1, ant=path, step=step,
                         chan=order[step]) for path, step in runs]
    samples = tone_sequence(noise, paths, 1)
    case = Case("hold/short", config, paths, samples + tail + [end_of_runs()])

    status = case.engine.status
    if (status.tone_drop, status.short_tone) != (1, 0) or len(tones_in_hold(case)) != len(runs):
        raise SystemExit("hold/short: the short runs are not all in the hold")
    if model.Engine(config, case.peers).run_samples(samples).status.tone_drop:
        raise SystemExit("hold/short: TONE_DROP is set without the short runs")
    return case


# The next procedure's first tone is at the pins in the slot after the last
# step-71 tone, which is also DRIFT_B, while path 0 loads its tones from the
# same SRAM. Step 0 has a channel of its own, so that the first held tone,
# written, would empty a bin of path 1.
def hold_step71(noise, before):
    order = noise.shuffle(CHANNELS)
    order[71] = order[5]
    rays = [[(1.0, 13.0), (0.4, 24.0)], [(1.0, 5.5), (0.5, 9.0)]]
    drifts = [-0.0019, 0.0014]
    paths = [Path(noise, order, ray, drift=rate) for ray, rate in zip(rays, drifts)]
    config = model.Config(npaths=2, tone_log2=0, drift_a=5, drift_b=71, recip=round(65536 / 66),
                          combine_shift=10, cov_shift=2, mag_shift=1)

    next_order = different_order(noise, order, "hold/step71")
    next_paths = [Path(noise, next_order, [(1.0, 20.0)], amplitude=1000.0, drift=0.0023),
                  Path(noise, next_order, [(1.0, 3.0)], amplitude=1000.0, drift=-0.0011)]
    samples = tone_sequence(noise, paths, 0)
    tail = tone_sequence(noise, next_paths, 0)
    case = Case("hold/step71", config, paths, samples + tail, tone_memory=before.engine.tone_memory)

    engine = case.engine
    first = tail[0]
    if engine.hold_from != len(samples) - 1 or first.idle or (first.ant, first.step) != (0, 0):
        raise SystemExit("hold/step71: the next procedure's first tone is not in the next slot")
    if engine.local_tone(0, 0) == (first.i, first.q):
        raise SystemExit("hold/step71: the first held tone equals the one it would replace")
    channels = list(engine.channels)
    channels[first.step] = first.chan
    locals_ = [engine.local_tone(1, step) for step in range(model.STEPS)]
    slipped = model.process_path(locals_, case.peers[1], channels, engine.increments[1], config,
                                 model.Status())
    if slipped["beats"] == engine.paths[1]["beats"]:
        raise SystemExit("hold/step71: the first held tone written would leave path 1's results")
    return case


# NPATHS = 2 while the radio sends four antennas in each step. The step-71
# tones of antennas 2 and 3 come after the hold has begun, and so do the
# next procedure's first tones and short runs of those antennas. All are
# dropped and none sets TONE_DROP.
def hold_antennas(noise, before):
    order = order_with_repeat(noise)
    rays = [[(1.0, 8.5), (0.6, 12.0)], [(1.0, 17.0)], [(1.0, 4.0)], [(1.0, 26.0)]]
    drifts = [0.0008, -0.0024, 0.0017, 0.0005]
    paths = [Path(noise, order, ray, drift=rate) for ray, rate in zip(rays, drifts)]
    config = model.Config(npaths=2, tone_log2=1, drift_a=0, drift_b=71, recip=round(65536 / 71),
                          combine_shift=11, cov_shift=4, mag_shift=0)

    next_order = different_order(noise, order, "hold/antennas")
    next_paths = [Path(noise, next_order, [(1.0, ray)], amplitude=1000.0) for ray in (7.0, 22.0)]
    samples = tone_sequence(noise, paths, 1)
    tail = tone_sequence(noise, next_paths, 1, range(8))
    for sample in tail:
        sample.ant += 2
    tail += [model.Sample(*next_paths[path - 2].tone_samples(noise, 8, 1)[0], tone=1, ant=path,
                          step=8, chan=next_order[8]) for path in (2, 3)]
    case = Case("hold/antennas", config, paths, samples + tail + [end_of_runs()],
                tone_memory=before.engine.tone_memory)

    engine = case.engine
    status = engine.status
    held = len(tail) + 2 * (1 << config.tone_log2)
    if (status.tone_drop, status.short_tone) != (0, 0) or len(tones_in_hold(case)) != held:
        raise SystemExit("hold/antennas: the tones of antennas 2 and 3 are not all in the hold")
    dropped = samples[engine.hold_from + 1:] + tail[:-2]
    for first in range(0, len(dropped), 1 << config.tone_log2):
        run = dropped[first:first + (1 << config.tone_log2)]
        value = model.tone_average([(sample.i, sample.q) for sample in run], config.tone_log2)
        if value == engine.local_tone(run[0].ant, run[0].step):
            raise SystemExit(f"hold/antennas: a dropped tone of antenna {run[0].ant} equals its word")
    return case


def hold():
    noise = Noise(1111)
    case = hold_short(noise)
    case.following = hold_step71(noise, case)
    case.following.following = hold_antennas(noise, case.following)
    for procedure in case.procedures():
        procedure.tone_file = True
    return case


CASES = [workload, corr, axi, backpressure, resets, channels, fullscale, bist, drift, overrun, hold, reverse]


# ---- phasor table reads ----------------------------------------------------------------

# Each phase reads the quarter-wave table at its low byte and at 256 minus it.
def table_reads(phase):
    index = phase & 0xFF
    return {index, 256 - index}


def twiddle_reads():
    reads = set()
    for stage in range(7):
        half = 1 << stage
        for k in range(half):
            reads |= table_reads(k * 512 // half)
    return reads


def combine_reads(case):
    reads = set()
    for path in (path for procedure in case.procedures() for path in procedure.engine.paths):
        for step in range(model.STEPS):
            reads |= table_reads(model.drift_phase(step, path["increment"]))
    return reads


def check_table_reads(cases):
    reads = twiddle_reads()
    for case in cases:
        reads |= combine_reads(case)
    unread = sorted(set(range(257)) - reads)
    if unread:
        raise SystemExit(f"phasor table entries {unread} are read by no case")


# ---- files ------------------------------------------------------------------------------

def write_hex(directory, name, words, digits):
    with open(os.path.join(directory, name), "w") as handle:
        for word in words:
            handle.write(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def write_case(root, case):
    directory = os.path.join(root, case.name)
    os.makedirs(directory, exist_ok=True)
    engine = case.engine

    config = [(address << 32) | data for address, data in case.config.registers()]
    config += [(IRQ_ENABLE << 32) | 0xF, (1 << 48) - 1]
    write_hex(directory, "config.hex", config, 12)

    peers = [model.pack_tone(case.peers[path][step]) for path in range(4)
             for step in range(model.STEPS)]
    write_hex(directory, "peer.hex", peers, 6)

    samples = [sample.word() for sample in case.samples] + [(1 << 64) - 1]
    write_hex(directory, "samples.hex", samples, 16)

    write_hex(directory, "stream.hex", engine.beats(), 16)
    write_hex(directory, "order.hex", engine.order, 8)
    write_hex(directory, "mag.hex", engine.mag_memory, 8)
    write_hex(directory, "cov.hex", engine.cov_memory, 16)

    windows = engine.correlator.windows
    write_hex(directory, "corr.hex", window_words(windows[-1] if windows else None), 8)
    if case.name == "corr":
        for index, window in enumerate(windows):
            write_hex(directory, f"corr{index}.hex", window_words(window), 8)

    write_hex(directory, "meta.hex", case.meta(), 8)

    if case.tone_file:
        tones = []
        for path in range(4):
            for step in range(model.STEPS):
                memory, address = model.tone_address(path, step)
                if engine.tone_memory[memory][address] is None:
                    raise SystemExit(f"{case.name}: tone word of path {path} step {step} never written")
                tones.append(model.pack_tone(engine.tone_memory[memory][address]))
        write_hex(directory, "tone.hex", tones, 6)
    if case.following is not None:
        write_case(root, case.following)


README = """\
.. ============================================================================
.. README.rst : generated test cases of the Weevil-CSRE bench
.. ============================================================================

Test cases
==========

Every file in this folder is generated by ``model/gen_cases.py`` from the
reference model ``model/weevil_model.py``. Do not edit them by hand. After a
change of the model or the generator, regenerate them from the repository
root with ``python3 model/gen_cases.py`` and commit them with the generator.
``scripts/check_cases.sh`` regenerates them into a scratch folder and fails
if they differ.

Each case has one folder and is one bench run, selected by ``+test=<case>``.
The files are for ``$readmemh``, one hexadecimal word a line.

=============  ===========================================================
File           Contents
=============  ===========================================================
config.hex     AXI writes before START, {addr[15:0], data[31:0]}, ended
               by 0xFFFF_FFFF_FFFF
peer.hex       288 peer tones {I[11:0], Q[11:0]}, index path x 72 + step
samples.hex    IQ samples in time order, ended by 0xFFFF_FFFF_FFFF_FFFF
stream.hex     expected result beats, 136 a path, in the order of
               ``order.hex``
order.hex      the paths in the order of their step-71 stores, which is the
               order of processing, of the stream and of the result halves
               (the n-th path in half n[0])
mag.hex        expected ``u_mag`` contents, 256 words
cov.hex        expected ``u_cov`` contents, 256 words
corr.hex       correlator outcome of the last sounding window
corr0.hex      ``corr`` case only, outcome of the first window
corr1.hex      ``corr`` case only, outcome of the second window
meta.hex       paths, beats, samples, OVERFLOW, SHORT_TONE, meaningful
               halves, peak bin of path 0, COMBINE_SHIFT, TONE_DROP, the
               line of ``samples.hex`` whose tone begins the hold
               (0xFFFF_FFFF if none)
tone.hex       ``overrun`` and ``hold`` cases only, 288 local tones
               {I[11:0], Q[11:0]} as the tone SRAMs hold them after the
               procedure, index path x 72 + step
=============  ===========================================================

A sample word holds the idle slots before the sample in bits 55:48, then
``iq_sync``, ``iq_tone``, ``iq_ant``, ``iq_step`` and ``iq_chan`` from bit 47
down to bit 30, and I and Q in bits 23:0. The first sample of every case has
eight idle slots before it.

A correlator word list holds the final scores of offsets 0 to 7, the attack
metrics of offsets 0 to 7, the flags {crossed, no_cross, window_closed}, the
crossing offset, the line of ``samples.hex`` whose sample completes the
crossing offset (0xFFFF_FFFF if none) and the number of offsets that reach
THRESHOLD. A case without a sounding window has all scores, metrics and flags
at 0.

Cases
=====

=============  ======  =====  ====================================================
Case           Paths   k      Stimulus
=============  ======  =====  ====================================================
workload       4       0      tones interleaved by path, a two-ray channel and
                              drift from steps 0 and 71 on each path, then a
                              128-bit GFSK sounding window with one crossing
corr           1       1      tones in two halves, each followed by a 32-bit
                              window; offsets 2 to 6 reach THRESHOLD in the
                              first, nothing crosses in the second
axi            1       1      two-ray channel with drift
backpressure   4       1      tones interleaved by path, results held for the
                              stream and for firmware
resets         1       1      two-ray channel with drift
channels       1       2      all 72 channels shuffled, one ray at delay 9, no
                              drift, a short tone and a tone on step 120
fullscale      1       1      tones of magnitude 2047 and 2048, combined to
                              IFFT inputs at full scale
bist           1       2      one ray with drift
drift          4       0      tones interleaved by path, a drift tone pair two
                              steps apart with a different drift on each path
overrun        4       0      tones interleaved by path, drift from steps 4 and
                              30; the tones of the procedure in ``next`` arrive
                              while the results are held
hold           2 or 4  0 or 1 three procedures, each followed during its hold by
                              tones that the hold drops
reverse        4       6      the antennas of every step in path order 3, 2, 1,
                              0, so path 3 is processed and sent first
=============  ======  =====  ====================================================

The ``overrun`` folder holds a second procedure in ``overrun/next``, with
the same files. Its samples are delivered twice, first while the results
of ``overrun`` are held, where the model drops every tone and sets
``TONE_DROP``, and again after ``BUSY`` falls and a new ``START``. Its
channel differs from that of ``overrun`` at every step.

The ``hold`` run has no files of its own. Its three procedures run in the
order below, and each one's ``samples.hex`` goes on after the line that
begins the hold, so those samples arrive while the procedure still
processes.

=============  ======  =====  ====================================================
Procedure      Paths   k      Samples after the hold begins
=============  ======  =====  ====================================================
hold/short     4       1      six short runs of all four paths, no whole tone
hold/step71    2       0      the next procedure's tones from the slot after the
                              last step-71 tone, which is also DRIFT_B
hold/antennas  2       1      the step-71 tones of antennas 2 and 3, then whole
                              tones and short runs of those antennas alone
=============  ======  =====  ====================================================

The sounding windows arm on the last sample of a tone, so the first
correlator sample is the first sample with ``iq_tone`` at 0 after it.
"""


def main():
    parser = argparse.ArgumentParser()
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default)
    root = parser.parse_args().out

    cases = [build() for build in CASES]
    check_table_reads(cases)

    os.makedirs(root, exist_ok=True)
    for case in cases:
        write_case(root, case)
        for written in case.procedures():
            meta = written.meta()
            print(f"{written.name:13s} paths {meta[0]}  beats {meta[1]:4d}  samples {meta[2]:5d}  "
                  f"overflow {meta[3]}  short {meta[4]}  tone drop {meta[8]}")
    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write(README)


if __name__ == "__main__":
    main()
