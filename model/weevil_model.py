# ============================================================================
# weevil_model.py : bit-exact reference model of Weevil-CSRE
# ============================================================================

import math

STEPS = 72
BINS = 128
COPY_BINS = 75
OFFSETS = 8
ENTRIES = 72
BEATS_PER_PATH = 136


# ---- number formats ---------------------------------------------------------

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def write_back(value, shift, bits):
    return saturate(round_shift(value, shift), bits)


def write_back_complex(acc, shift, bits):
    return (write_back(acc[0], shift, bits), write_back(acc[1], shift, bits))


def pack_complex(word):
    return ((word[0] & 0xFFFF) << 16) | (word[1] & 0xFFFF)


def unpack_complex(value):
    return (wrap(value >> 16, 16), wrap(value, 16))


def pack_wide(word):
    return ((word[0] & 0xFFFFFFFF) << 32) | (word[1] & 0xFFFFFFFF)


def unpack_wide(value):
    return (wrap(value >> 32, 32), wrap(value, 32))


def pack_tone(word):
    return ((word[0] & 0xFFF) << 12) | (word[1] & 0xFFF)


def unpack_tone(value):
    return (wrap(value >> 12, 12), wrap(value, 12))


def bit_reverse(value, bits=7):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ---- status ---------------------------------------------------------------------

# Clipped counts write-backs that saturate. It is for diagnosis only, since
# OVERFLOW follows the accumulator alone.
class Status:
    def __init__(self):
        self.overflow = 0
        self.short_tone = 0
        self.tone_drop = 0
        self.clipped = 0


# ---- lane arithmetic ------------------------------------------------------------

# Products and conjugates are exact, so conj(-32768) is +32768.
def conjugate(word):
    return (word[0], -word[1])


def complex_product(a, b, conj_a=False, conj_b=False):
    if conj_a:
        a = conjugate(a)
    if conj_b:
        b = conjugate(b)
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# Operand A doubled: each part shifted left by one bit, kept to 16 bits
def double(word):
    return (wrap(2 * word[0], 16), wrap(2 * word[1], 16))


class Accumulator:
    def __init__(self, status):
        self.status = status
        self.value = (0, 0)

    def _saturate(self, re, im):
        result = (saturate(re, 32), saturate(im, 32))
        if result != (re, im):
            self.status.overflow = 1
        self.value = result

    def clear(self, product):
        self._saturate(product[0], product[1])

    def add(self, product):
        self._saturate(self.value[0] + product[0], self.value[1] + product[1])

    def subtract(self, product):
        self._saturate(self.value[0] - product[0], self.value[1] - product[1])

    def write_back(self, shift, bits):
        result = write_back_complex(self.value, shift, bits)
        rounded = (round_shift(self.value[0], shift), round_shift(self.value[1], shift))
        self.status.clipped += (result[0] != rounded[0]) + (result[1] != rounded[1])
        return result


# ---- tone averaging ---------------------------------------------------------------

def tone_average(samples, tone_log2):
    sums = [sum(sample[part] for sample in samples) for part in (0, 1)]
    return (round_shift(sums[0], tone_log2), round_shift(sums[1], tone_log2))


def tone_address(path, step):
    return (path >> 1, ((path & 1) << 7) | step)


# ---- tone hold --------------------------------------------------------------------

# Tones and short runs are judged in sample order: a tone at its 2^k-th
# sample, a short run at the sample that ends it. The hold covers every one
# judged after each path below NPATHS has had its step-71 tone judged since
# START, until BUSY falls.
def tones_held(npaths, last_tone_judged, busy):
    return busy and all(last_tone_judged[:npaths])


# ---- drift estimate ----------------------------------------------------------------

CORDIC_ANGLES = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
                 for i in range(16)]


def drift_product(tone_a, tone_b):
    return complex_product(tone_b, tone_a, conj_b=True)


def cordic_angle(product):
    if product[0] < 0:
        x, y, z = -product[0], -product[1], 0x8000
    else:
        x, y, z = product[0], product[1], 0

    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x = wrap(x, 28)
        y = wrap(y, 28)
        z &= 0xFFFF

    return wrap(z, 16)


def drift_increment(tone_a, tone_b, recip):
    theta = cordic_angle(drift_product(tone_a, tone_b))
    return wrap((theta * recip) >> 8, 24)


# ---- phasor table ----------------------------------------------------------------

SINE_TABLE = [math.floor(16384 * math.sin(2 * math.pi * i / 1024) + 0.5)
              for i in range(257)]


def phasor(phase):
    quadrant = (phase >> 8) & 3
    index = phase & 0xFF
    if quadrant == 0:
        return (SINE_TABLE[256 - index], SINE_TABLE[index])
    if quadrant == 1:
        return (-SINE_TABLE[index], SINE_TABLE[256 - index])
    if quadrant == 2:
        return (-SINE_TABLE[256 - index], -SINE_TABLE[index])
    return (SINE_TABLE[index], -SINE_TABLE[256 - index])


def drift_phase(step, increment):
    phi = (step * increment) % (1 << 24)
    return ((phi + (1 << 13)) >> 14) % 1024


# ---- combine ---------------------------------------------------------------------

def channel_bin(channel):
    if 2 <= channel <= 22 or 26 <= channel <= 76:
        return channel - 2
    return None


def combine_step(local, peer, step, increment, combine_shift, status):
    acc = Accumulator(status)
    acc.clear(complex_product(local, peer))
    y = acc.write_back(combine_shift, 16)

    acc.clear(complex_product(y, phasor(drift_phase(step, increment)), conj_b=True))
    return acc.write_back(14, 16), acc.write_back(14, 12)


def interpolate_gap(bin20, bin24, bits, status):
    acc = Accumulator(status)
    result = []
    for weight in (12288, 8192, 4096):
        acc.clear(complex_product(bin20, (weight, 0)))
        acc.add(complex_product(bin24, (16384 - weight, 0)))
        result.append(acc.write_back(14, bits))
    return result


# IFFT frame and covariance copy, both in bin order
def combine(local_tones, peer_tones, channels, increment, combine_shift, status):
    frame = [(0, 0)] * BINS
    copy = [(0, 0)] * BINS

    for step in range(STEPS):
        bin_index = channel_bin(channels[step])
        x, x_copy = combine_step(local_tones[step], peer_tones[step], step, increment,
                                 combine_shift, status)
        if bin_index is not None:
            frame[bin_index] = x
            copy[bin_index] = x_copy

    frame[21:24] = interpolate_gap(frame[20], frame[24], 16, status)
    copy[21:24] = interpolate_gap(frame[20], frame[24], 12, status)
    return frame, copy


# u_ifft_ping words 0 to 127 after the combine
def ping_image(frame, copy):
    words = []
    for position in range(0, BINS, 2):
        even = frame[bit_reverse(position)]
        odd = frame[bit_reverse(position + 1)]
        words.append((pack_complex(odd) << 32) | pack_complex(even))
    for position in range(0, BINS, 2):
        words.append((pack_complex(copy[position + 1]) << 32) | pack_complex(copy[position]))
    return words


# ---- inverse FFT ---------------------------------------------------------------------

def ifft_stage(data, stage, status):
    half = 1 << stage
    acc = Accumulator(status)
    result = list(data)
    for group in range(0, BINS, 2 * half):
        for k in range(half):
            a = data[group + k]
            b = data[group + k + half]
            product = complex_product(b, phasor(k * 512 // half))

            acc.clear(complex_product(a, (16384, 0)))
            acc.add(product)
            result[group + k] = acc.write_back(15, 16)

            acc.clear(complex_product(a, (16384, 0)))
            acc.subtract(product)
            result[group + k + half] = acc.write_back(15, 16)
    return result


# bit-reversed buffer in, natural order out
def ifft_buffer(buffer, status):
    data = list(buffer)
    for stage in range(7):
        data = ifft_stage(data, stage, status)
    return data


# frame in bin order
def ifft(frame, status):
    return ifft_buffer([frame[bit_reverse(i)] for i in range(BINS)], status)


# ---- magnitudes ----------------------------------------------------------------------

def magnitudes(spectrum, mag_shift, status):
    acc = Accumulator(status)
    result = []
    for value in spectrum:
        acc.clear(complex_product(value, value, conj_b=True))
        result.append(write_back(acc.value[0], mag_shift, 32))
    return result


# ---- covariance ----------------------------------------------------------------------

def covariance_pairs():
    return [(i, j) for i in range(8) for j in range(i, 16 - i)]


def covariance_direct(copy, i, j, status):
    acc = Accumulator(status)
    acc.clear((0, 0))
    for k in range(60):
        acc.add(complex_product(copy[k + i], copy[k + j], conj_b=True))
        acc.add(complex_product(copy[k + 15 - i], copy[k + 15 - j], conj_a=True))
    return acc.value


# First-row entry of lag d in schedule order. A product that both sums hold
# is accumulated once with operand A doubled.
def covariance_first_row(copy, d, status):
    acc = Accumulator(status)
    for n in range(d, 75):
        twice = (n <= d + 59) and (n >= 15)
        a = double(copy[n - d]) if twice else copy[n - d]
        product = complex_product(a, copy[n], conj_b=True)
        if n == d:
            acc.clear(product)
        else:
            acc.add(product)
    return acc.value


# full-width sums in entry order
def covariance_sums(copy, status):
    sums = {}
    acc = Accumulator(status)
    for j in range(16):
        sums[(0, j)] = covariance_first_row(copy, j, status)
    for i in range(7):
        for j in range(i, 15 - i):
            if j + 1 > 15 - (i + 1):
                continue
            acc.value = sums[(i, j)]
            acc.add(complex_product(copy[60 + i], copy[60 + j], conj_b=True))
            acc.subtract(complex_product(copy[i], copy[j], conj_b=True))
            acc.add(complex_product(copy[14 - i], copy[14 - j], conj_a=True))
            acc.subtract(complex_product(copy[74 - i], copy[74 - j], conj_a=True))
            sums[(i + 1, j + 1)] = acc.value
    return [sums[pair] for pair in covariance_pairs()]


def covariance(copy, cov_shift, status):
    return [write_back_complex(value, cov_shift, 32)
            for value in covariance_sums(copy, status)]


# ---- result stream ------------------------------------------------------------------

def stream_beats(entries, mags):
    beats = [pack_wide(entry) for entry in entries]
    for n in range(64):
        beats.append(((mags[2 * n + 1] & 0xFFFFFFFF) << 32) | (mags[2 * n] & 0xFFFFFFFF))
    return beats


# ---- path processing ------------------------------------------------------------------

def process_path(local_tones, peer_tones, channels, increment, config, status):
    frame, copy = combine(local_tones, peer_tones, channels, increment,
                          config.combine_shift, status)
    spectrum = ifft(frame, status)
    mags = magnitudes(spectrum, config.mag_shift, status)
    entries = covariance(copy, config.cov_shift, status)
    return {
        "frame": frame,
        "copy": copy,
        "spectrum": spectrum,
        "mags": mags,
        "entries": entries,
        "beats": stream_beats(entries, mags),
    }


# ---- correlator and attack detector ---------------------------------------------------

def discriminator(previous, current):
    return previous[0] * current[1] - previous[1] * current[0]


class Correlator:
    def __init__(self, config):
        self.config = config
        self.armed = False
        self.windows = []

    def arm(self):
        self.armed = True
        self.count = 0
        self.previous = (0, 0)
        self.registers = [0] * OFFSETS
        self.window = {
            "scores": [0] * OFFSETS,
            "metrics": [0] * OFFSETS,
            "crossed": 0,
            "no_cross": 0,
            "closed": 0,
            "cross_offset": 0,
            "cross_sample": None,
            "crossings": 0,
        }
        self.windows.append(self.window)

    def sample(self, value, index):
        config = self.config
        length = config.seq_len
        n = self.count
        offset = n % OFFSETS
        bit_index = n // OFFSETS
        self.count += 1

        d = discriminator(self.previous, value)
        self.previous = value
        bit = 1 if d > 0 else 0
        self.registers[offset] |= bit << bit_index

        reference = (config.ref >> bit_index) & 1
        ideal = config.fdev if reference else -config.fdev
        metrics = self.window["metrics"]
        metrics[offset] = min(metrics[offset] + abs((d >> 8) - ideal), (1 << 24) - 1)

        if bit_index == length - 1:
            mask = (1 << length) - 1
            agree = ~(self.registers[offset] ^ config.ref) & mask
            score = bin(agree).count("1")
            self.window["scores"][offset] = score
            if score >= config.threshold:
                self.window["crossings"] += 1
                if not self.window["crossed"]:
                    self.window["crossed"] = 1
                    self.window["cross_offset"] = offset
                    self.window["cross_sample"] = index
            if offset == OFFSETS - 1:
                self.window["closed"] = 1
                self.window["no_cross"] = 0 if self.window["crossed"] else 1
                self.armed = False


# ---- configuration -------------------------------------------------------------------

class Config:
    def __init__(self, **fields):
        self.npaths = 1
        self.tone_log2 = 2
        self.stream_en = 1
        self.fw_hold_en = 0
        self.drift_a = 0
        self.drift_b = 71
        self.recip = 923
        self.combine_shift = 11
        self.cov_shift = 0
        self.mag_shift = 0
        self.seq_len = 128
        self.threshold = 120
        self.fdev = 256
        self.ref = 0
        for name, value in fields.items():
            if not hasattr(self, name):
                raise AttributeError(name)
            setattr(self, name, value)

    # (byte address, data) in write order
    def registers(self):
        proc = ((self.npaths - 1) | (self.tone_log2 << 2) | (self.stream_en << 8)
                | (self.fw_hold_en << 9))
        drift = self.drift_a | (self.drift_b << 8) | (self.recip << 16)
        shift = self.combine_shift | (self.cov_shift << 8) | (self.mag_shift << 16)
        corr = (self.seq_len - 1) | (self.threshold << 8) | (self.fdev << 16)
        writes = [(0x004, proc), (0x008, drift), (0x00C, shift), (0x010, corr)]
        for word in range(4):
            writes.append((0x020 + 4 * word, (self.ref >> (32 * word)) & 0xFFFFFFFF))
        return writes


# ---- samples -------------------------------------------------------------------------

class Sample:
    def __init__(self, i, q, tone=0, ant=0, step=0, chan=0, sync=0, idle=0):
        self.i = i
        self.q = q
        self.tone = tone
        self.ant = ant
        self.step = step
        self.chan = chan
        self.sync = sync
        self.idle = idle

    def word(self):
        return ((self.idle << 48) | (self.sync << 47) | (self.tone << 46)
                | (self.ant << 44) | (self.step << 37) | (self.chan << 30)
                | ((self.i & 0xFFF) << 12) | (self.q & 0xFFF))


# ---- procedure ------------------------------------------------------------------------

# One START, then the samples in time order. BUSY falls when the hardware
# has sent the last path, which the model cannot time, so the caller says
# when with busy_falls(). The tone SRAMs keep their words over START, so a
# procedure may begin with the memory that an earlier one left.
class Engine:

    def __init__(self, config, peers, tone_memory=None):
        self.config = config
        self.peers = peers
        self.status = Status()
        if tone_memory is None:
            tone_memory = [[None] * 256, [None] * 256]
        self.tone_memory = [list(bank) for bank in tone_memory]
        self.channels = [0] * STEPS
        self.increments = [0] * 4
        self.last_tone_judged = [False] * 4
        self.hold_from = None           # sample whose tone completed the set
        self.paths = []
        self.order = []                 # paths in the order of their step-71 stores
        self.mag_memory = [0] * 256
        self.cov_memory = [0] * 256
        self.halves = 0
        self.correlator = Correlator(config)
        self.sync = 0
        self.run = None
        self.busy = True

    def busy_falls(self):
        self.busy = False

    def local_tone(self, path, step):
        memory, address = tone_address(path, step)
        value = self.tone_memory[memory][address]
        return (0, 0) if value is None else value

    # A short run is judged at the sample that ends it, before that sample
    # joins a run of its own.
    def _end_run(self):
        run = self.run
        self.run = None
        if run is not None and len(run["samples"]) < (1 << self.config.tone_log2):
            self._judge(run["ant"], run["step"], None, None)

    def _tone_sample(self, sample, index):
        run = self.run
        if run is not None and (run["ant"], run["step"]) != (sample.ant, sample.step):
            self._end_run()
            run = None
        if run is None:
            run = {"ant": sample.ant, "step": sample.step, "samples": []}
            self.run = run

        length = 1 << self.config.tone_log2
        if len(run["samples"]) >= length:
            return
        run["samples"].append((sample.i, sample.q))
        if len(run["samples"]) == length:
            self._judge(sample.ant, sample.step, sample.chan,
                        tone_average(run["samples"], self.config.tone_log2))
            if self.hold_from is None and all(self.last_tone_judged[:self.config.npaths]):
                self.hold_from = index

    # A value of None is a short run, which the hold drops like a tone. Only
    # a whole step-71 tone counts towards the hold.
    def _judge(self, path, step, channel, value):
        if tones_held(self.config.npaths, self.last_tone_judged, self.busy):
            if path < self.config.npaths:
                self.status.tone_drop = 1
            return
        if value is None:
            self.status.short_tone = 1
            return
        if step == STEPS - 1:
            self.last_tone_judged[path] = True
        self._write_tone(path, step, channel, value)

    def _write_tone(self, path, step, channel, value):
        memory, address = tone_address(path, step)
        self.tone_memory[memory][address] = value
        self.channels[step] = channel

        if step == self.config.drift_b:
            self.increments[path] = drift_increment(
                self.local_tone(path, self.config.drift_a), value, self.config.recip)

        if step == STEPS - 1:
            self._queue(path)

    def _queue(self, path):
        if path < self.config.npaths and path not in self.order:
            self.order.append(path)
            self._process(path)

    # Paths are processed in the order of their step-71 stores, and the n-th
    # one uses result half n[0]. Processing reads the tone memory as it
    # stands after the last tone.
    def _process(self, path):
        local_tones = [self.local_tone(path, step) for step in range(STEPS)]
        result = process_path(local_tones, self.peers[path], list(self.channels),
                              self.increments[path], self.config, self.status)
        result["path"] = path
        result["increment"] = self.increments[path]
        result["ping"] = ping_image(result["frame"], result["copy"])

        half = len(self.paths) & 1
        result["half"] = half
        base = 128 * half
        for k in range(BINS):
            self.mag_memory[base + k] = result["mags"][k] & 0xFFFFFFFF
        for entry in range(ENTRIES):
            self.cov_memory[base + entry] = pack_wide(result["entries"][entry])
        self.halves |= 1 << half
        self.paths.append(result)

    # A sample that raises iq_sync is correlator sample 0 if its iq_tone is 0.
    def feed(self, sample, index):
        if sample.sync and not self.sync:
            self.correlator.arm()
        self.sync = sample.sync

        if sample.tone:
            if sample.step >= STEPS:
                return
            self._tone_sample(sample, index)
        else:
            self._end_run()
            if self.correlator.armed:
                self.correlator.sample((sample.i, sample.q), index)

    def run_samples(self, samples):
        for index, sample in enumerate(samples):
            self.feed(sample, index)
        return self

    def beats(self):
        if not self.config.stream_en:
            return []
        return [beat for path in self.paths for beat in path["beats"]]
