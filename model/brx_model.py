import math
from dataclasses import dataclass, field

# ARITHMETIC

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1


def sat16(value):
    return max(-32768, min(32767, value))


def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def ones_magnitude(value):
    return value if value >= 0 else -1 - value


def away(value, shift):
    return value >> shift if value < 0 else -((-value) >> shift)


def level(value):
    top = value.bit_length() - 1
    return 8 * top + (((value << 3) >> top) & 7)


def saturate_count(value):
    return min(value + 1, 255)


# TABLES

SINE = [math.floor(8191 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5) for k in range(256)]
WR = [math.floor(32767 * math.cos(2 * math.pi * k / 512) + 0.5) for k in range(256)]
WI = [-math.floor(32767 * math.sin(2 * math.pi * k / 512) + 0.5) for k in range(256)]


def sine(index):
    quadrant, k = divmod(index & 1023, 256)
    if quadrant == 0:
        return SINE[k]
    if quadrant == 1:
        return SINE[255 - k]
    if quadrant == 2:
        return -SINE[k]
    return -SINE[255 - k]


def cosine(index):
    return sine((index + 256) % 1024)


NCO = [(cosine(m), sine(m)) for m in range(1024)]


def nco(phase):
    return NCO[phase >> 14]


def bit_reverse9(value):
    return int(format(value, "09b")[::-1], 2)


# CONFIGURATION

PACKET_LENGTHS = {0x01: 4, 0x02: 1, 0x03: 1, 0x04: 1, 0x05: 1, 0x06: 1}


@dataclass
class Config:
    slots: int
    detection_threshold: int = 0xFFFFFFFF
    strong_threshold: int = 0xFFFFFFFF
    confirm_count: int = 3
    loss_count: int = 8
    doppler_interval: int = 16
    lock_threshold: int = 0
    release_level: int = 4
    kp: int = 2
    ki: int = 15
    mu: int = 6
    kt: int = 4
    slot_enables: int = 0
    rate: int = 7311

    def __post_init__(self):
        self.slot_enables = (1 << self.slots) - 1

    def load(self, kind, payload):
        if kind == 0x01:
            self.detection_threshold = payload[0]
            self.strong_threshold = payload[1]
            self.confirm_count = payload[2] & 0xF
            self.loss_count = (payload[2] >> 8) & 0xFF
            self.doppler_interval = (payload[2] >> 16) & 0xFF
            self.release_level = (payload[2] >> 24) & 0xFF
            self.lock_threshold = wrap_signed(payload[3], 32)
        elif kind == 0x02:
            self.kp = payload[0] & 0xF
            self.ki = (payload[0] >> 8) & 0xF
            self.mu = (payload[0] >> 16) & 0xF
            self.kt = (payload[0] >> 24) & 0xF
        elif kind == 0x03:
            self.slot_enables = payload[0] & ((1 << self.slots) - 1)
        elif kind == 0x06:
            self.rate = payload[0] & 0x7FFFFF


# STREAM DECODER

class StreamDecoder:
    """Splits accepted beats into sample words, packets and discards."""

    def __init__(self):
        self.state = "discard"
        self.kind = None
        self.payload = []

    def accept(self, tdata, tlast):
        if self.state == "discard":
            if tlast:
                self.state = "idle"
                return ("dropped",)
            return None

        if self.state == "idle":
            if tlast:
                return ("sample", wrap_signed(tdata >> 16, 12), wrap_signed(tdata, 12))
            kind = tdata >> 24
            if kind not in PACKET_LENGTHS:
                self.state = "discard"
                return None
            self.state, self.kind, self.payload = "packet", kind, []
            return None

        self.payload.append(tdata)
        complete = len(self.payload) == PACKET_LENGTHS[self.kind]
        if tlast and complete:
            self.state = "idle"
            return ("packet", self.kind, self.payload)
        if tlast:
            self.state = "idle"
            return ("dropped",)
        if complete:
            self.state = "discard"
        return None


# CARRIER CANCELLER

@dataclass
class Tracker:
    active: bool = False
    phase: int = 0
    frequency: int = 0
    amplitude_i: int = 0
    amplitude_q: int = 0
    age: int = 0

    def start(self, bin_index):
        self.active = True
        self.phase = 0
        self.frequency = bin_index * 32768
        self.amplitude_i = self.amplitude_q = 0
        self.age = 0


class Canceller:
    def __init__(self):
        self.trackers = [Tracker(), Tracker()]

    def process(self, sample_i, sample_q, mu):
        x_i, x_q = sample_i * 16, sample_q * 16

        # estimates
        tables = []
        e_i = e_q = 0
        for tracker in self.trackers:
            if not tracker.active:
                tables.append(None)
                continue
            c, s = nco(tracker.phase)
            tables.append((c, s))
            a_i, a_q = tracker.amplitude_i, tracker.amplitude_q
            e_i += rhe(a_i * c, 13) - rhe(a_q * s, 13)
            e_q += rhe(a_i * s, 13) + rhe(a_q * c, 13)
        y_i, y_q = sat16(x_i - e_i), sat16(x_q - e_q)

        # amplitude update
        for tracker, table in zip(self.trackers, tables):
            if table is None:
                continue
            c, s = table
            d_i = rhe(y_i * c, 13) + rhe(y_q * s, 13)
            d_q = rhe(y_q * c, 13) - rhe(y_i * s, 13)
            tracker.amplitude_i = sat16(tracker.amplitude_i + away(d_i, mu))
            tracker.amplitude_q = sat16(tracker.amplitude_q + away(d_q, mu))
            tracker.phase = (tracker.phase + tracker.frequency) & MASK24
        return y_i, y_q

    def end_block(self, release_level=4):
        released = []
        for index, tracker in enumerate(self.trackers):
            if not tracker.active:
                continue
            tracker.age = min(tracker.age + 1, 7)
            if tracker.age >= 4 and max(abs(tracker.amplitude_i), abs(tracker.amplitude_q)) < 16 * release_level:
                tracker.active = False
                released.append(index)
        return released


# DETECTION TRANSFORM

def transform(samples):
    """Returns the 512 bins (XI, XQ) of one block of 128 canceller outputs."""
    memory = [(0, 0)] * 512
    for i, value in enumerate(samples):
        memory[bit_reverse9(i)] = value

    for stage in range(9):
        half = 1 << stage
        step = 1 << (8 - stage)
        for group in range(0, 512, 2 * half):
            for j in range(half):
                a, b = group + j, group + j + half
                memory[a], memory[b] = butterfly(memory[a], memory[b], j * step)
    return memory


def butterfly(top, bottom, k):
    a_i, a_q = top
    b_i, b_q = bottom
    p_i = b_i * WR[k] - b_q * WI[k]
    p_q = b_i * WI[k] + b_q * WR[k]
    new_top = (sat16(rhe(a_i * 32768 + p_i, 16)), sat16(rhe(a_q * 32768 + p_q, 16)))
    new_bottom = (sat16(rhe(a_i * 32768 - p_i, 16)), sat16(rhe(a_q * 32768 - p_q, 16)))
    return new_top, new_bottom


def powers(bins):
    return [x_i * x_i + x_q * x_q for x_i, x_q in bins]


# HIT MAP

class HitMap:
    def __init__(self):
        self.count = [0] * 512
        self.last_frame = [0] * 512

    def age(self, entry, frame):
        if self.last_frame[entry] not in (frame, (frame - 1) % 4096):
            self.count[entry] = 0

    def update(self, entry, frame):
        last = self.last_frame[entry]
        if last == (frame - 1) % 4096:
            self.count[entry] = min(self.count[entry] + 1, 15)
        elif last != frame:
            self.count[entry] = 1
        self.last_frame[entry] = frame

    def frame_pass(self, over, frame):
        """Ages one entry and applies every update of a frame in order.

        Returns the access sequence as (entry, kind) pairs, the ageing access first.
        """
        accesses = [(frame % 512, "age")]
        self.age(frame % 512, frame)
        for k in range(512):
            if not over[k]:
                continue
            for entry in ((k - 1) % 512, k, (k + 1) % 512):
                self.update(entry, frame)
                accesses.append((entry, "update"))
        return accesses


def bin_distance(u, v):
    return min((u - v) % 512, (v - u) % 512)


# SIDELOBE MASKING

CANDIDATE_LIMIT = 16


def candidate_list(candidates, power):
    """Returns the strongest candidates of a pass in pass order, and those that left the list or found it full."""
    listed, left = [], []
    for k in candidates:
        if len(listed) < CANDIDATE_LIMIT:
            listed.append(k)
            continue
        levels = [level(power[j]) for j in listed]
        weakest = max(place for place, value in enumerate(levels) if value == min(levels))
        if level(power[k]) > levels[weakest]:
            left.append(listed.pop(weakest))
            listed.append(k)
        else:
            left.append(k)
    return listed, left


def masked_candidates(candidates, power):
    """Returns a flag for every listed candidate that lies under a stronger candidate's sidelobe envelope."""
    levels = [level(power[k]) for k in candidates]
    flags = []
    for c, (bin_c, level_c) in enumerate(zip(candidates, levels)):
        flags.append(any(
            j != c and level_j + 16 >= level_c + 2 * level(bin_distance(bin_j, bin_c))
            and (level_j > level_c or (level_j == level_c and j < c))
            for j, (bin_j, level_j) in enumerate(zip(candidates, levels))))
    return flags


# DEMODULATOR LANES

@dataclass
class Slot:
    number: int
    bin: int = 0
    busy: bool = False
    running: bool = False
    pending_start: bool = False
    ended_block: int = -1
    phase: int = 0
    frequency: int = 0
    accumulator: int = 0
    data_sum: int = 0
    lock_sum: int = 0
    timing_sum: int = 0
    centre_sum: int = 0
    timing: str = "none"             # none, advance, retard or slip
    miss_count: int = 0              # 0 to 8
    bit_count: int = 0
    pending_bits: int = 0
    unlocked_run: int = 0
    start_tag: int = 0
    words: list = field(default_factory=list)
    doppler: list = field(default_factory=list)
    bits: list = field(default_factory=list)
    lock_sums: list = field(default_factory=list)
    timings: list = field(default_factory=list)

    def start(self, tag):
        self.running = True
        self.pending_start = False
        self.phase = 0
        self.frequency = self.bin * 32768
        self.accumulator = 0
        self.data_sum = self.lock_sum = self.timing_sum = self.centre_sum = 0
        self.timing = "none"
        self.miss_count = 0
        self.bit_count = self.pending_bits = self.unlocked_run = 0
        self.start_tag = tag
        self.words, self.doppler, self.bits, self.lock_sums, self.timings = [], [], [], [], []

    def process(self, y_i, y_q, config):
        """Runs one sample. Returns the end kind ("loss" or "full") or None."""
        c, s = nco(self.phase)

        # mixer
        z_i = sat16(rhe(y_i * c, 13) + rhe(y_q * s, 13))
        z_q = sat16(rhe(y_q * c, 13) - rhe(y_i * s, 13))

        # phase loop
        error = z_q * 256
        self.frequency = (self.frequency + (error >> config.ki)) & MASK24
        self.phase = (self.phase + self.frequency + (error >> config.kp)) & MASK24

        # half-bit sums
        second_half = self.accumulator >> 23
        eighth = self.accumulator >> 21
        v = z_q >> 6
        self.data_sum = wrap_signed(self.data_sum + (-z_q if second_half else z_q), 28)
        self.lock_sum = wrap_signed(self.lock_sum + z_i, 28)
        if eighth in (4, 5):
            self.timing_sum = wrap_signed(self.timing_sum - v, 21)
        elif eighth in (6, 7):
            self.timing_sum = wrap_signed(self.timing_sum + v, 21)
        if eighth in (5, 6):
            self.centre_sum = wrap_signed(self.centre_sum + v, 20)

        # bit clock
        step = config.rate
        if not config.kt:
            pass
        elif self.timing == "slip":
            step = config.rate + (1 << 23)
            self.timing = "none"
        elif not second_half and self.timing == "advance":
            step = config.rate + (config.rate >> config.kt)
        elif not second_half and self.timing == "retard":
            step = config.rate - (config.rate >> config.kt)
        total = self.accumulator + step
        self.accumulator = total & MASK24
        if not (second_half and total >> 24):
            return None

        # bit decision
        bit = 1 if self.data_sum >= 0 else 0
        self.bits.append(bit)
        self.lock_sums.append(self.lock_sum)
        self.bit_count += 1
        self.pending_bits = ((self.pending_bits << 1) | bit) & 0xFFFF
        locked = self.lock_sum >= config.lock_threshold
        self.unlocked_run = 0 if locked else self.unlocked_run + 1

        # bit timing
        if config.kt:
            error = self.timing_sum if self.data_sum >= 0 else -self.timing_sum
            self.timing = "advance" if error > 0 else "retard" if error < 0 else "none"
            level = ones_magnitude(self.data_sum)
            against = -1 - self.centre_sum if self.data_sum >= 0 else self.centre_sum
            if against <= level >> 9 and ones_magnitude(self.timing_sum) <= level >> 9:
                if self.miss_count:
                    self.miss_count = 0
                    self.timing = "slip"
                else:
                    self.miss_count = 8
            elif against >= level >> 7 and self.miss_count:
                self.miss_count -= 1
        else:
            self.timing = "none"
            self.miss_count = 0
        self.timings.append((self.timing, self.miss_count))
        self.data_sum = self.lock_sum = self.timing_sum = self.centre_sum = 0

        # stores
        if self.bit_count % 16 == 0:
            self.words.append(self.pending_bits)
        interval = config.doppler_interval
        if interval and self.bit_count % interval == 0 and len(self.doppler) < 32:
            self.doppler.append((self.bit_count, wrap_signed(self.frequency >> 8, 16)))

        # message end
        lost = config.loss_count != 0 and self.unlocked_run == config.loss_count
        if self.bit_count < 512 and not lost:
            return None
        partial = self.bit_count % 16
        if partial:
            low_bits = self.pending_bits & ((1 << partial) - 1)
            self.words.append(low_bits << (16 - partial))
        self.running = False
        return "full" if self.bit_count == 512 else "loss"


# DOPPLER FIT

def doppler_fit(entries, last_frequency):
    """Returns (frequency, drift, skipped)."""
    n = len(entries)
    if n < 2:
        return wrap_signed(last_frequency >> 8, 16), 0, True
    first = entries[0][1]
    offsets = [(t, wrap_signed(f - first, 16)) for t, f in entries]
    st = sum(t for t, _ in offsets)
    stt = sum(t * t for t, _ in offsets)
    sd = sum(d for _, d in offsets)
    std = sum(t * d for t, d in offsets)
    den = n * stt - st * st
    drift = trunc_div((n * std - st * sd) * 256, den)
    frequency = wrap_signed(first + trunc_div(sd * stt - st * std, den), 16)
    return frequency, drift, False


# REPORTS

def counter_word(counters):
    samples, packets, detections = counters
    return (samples << 24) | (packets << 16) | (detections << 8)


def message_report(slot, end_kind, counters):
    frequency, drift, skipped = doppler_fit(slot.doppler, slot.frequency)
    count = slot.bit_count
    number = ((slot.number & 0xF) << 20) | ((slot.number >> 4) << 16)
    header = (0xA1 << 24) | number | (skipped << 19) | ((end_kind == "loss") << 17) | count
    words = [header, slot.start_tag, frequency & MASK32, drift & MASK32,
             counter_word(counters) | len(slot.doppler)]
    halves = slot.words + [0]
    for i in range((count + 31) // 32):
        words.append((halves[2 * i] << 16) | halves[2 * i + 1])
    return words


def time_sync_report(time_plus_offset, packet_time, counters):
    return [0xA2 << 24, time_plus_offset, packet_time, counter_word(counters), 0]


@dataclass
class Report:
    kind: str            # "message" or "time_sync"
    words: list
    position: int        # samples processed when the report's counters were taken
    epoch: int = 0       # core resets before the report
    slot: int = -1
    bits: list = field(default_factory=list)
    end_kind: str = ""
    timings: list = field(default_factory=list)


# RECEIVER

class Receiver:
    """The whole core, driven beat by beat in stream order.

    Samples are processed when they are accepted. The generator keeps every case free of the timing
    choices that this hides, and `conflicts` lists any that remain.
    """

    def __init__(self, lanes=1):
        self.lanes = lanes
        self.reports = []
        self.counter_events = []
        self.epoch = -1
        self.core_reset()

    def core_reset(self):
        self.epoch += 1
        slots = 8 * self.lanes
        self.config = Config(slots)
        self.decoder = StreamDecoder()
        self.canceller = Canceller()
        self.hitmap = HitMap()
        self.slots = [Slot(number) for number in range(slots)]
        self.tracker_busy = [False, False]
        self.tracker_bin = [0, 0]
        self.time = 0
        self.sample_index = 0
        self.block = []
        self.pending_claims = []
        self.counters = [0, 0, 0]
        self.accepted_samples = 0

        # logs
        self.claims = []
        self.drops = []
        self.ignored = []
        self.masked = []
        self.unlisted = []
        self.releases = []
        self.frames = []
        self.starts = []
        self.config_positions = []
        self.mismatch_positions = []
        self.double_ends = []

    # INPUT

    def accept(self, tdata, tlast):
        event = self.decoder.accept(tdata, tlast)
        if event is None:
            return
        if event[0] == "dropped":
            self.count_event(1, self.accepted_samples, self.accepted_samples)
        elif event[0] == "sample":
            tag = self.time
            self.time = (self.time + 1) & MASK32
            self.accepted_samples += 1
            self.process_sample(event[1], event[2], tag)
        else:
            self.take_packet(event[1], event[2])

    def take_packet(self, kind, payload):
        if kind == 0x04:
            self.time = payload[0]
        elif kind == 0x05:
            expected = (self.time + 1) & MASK32
            if payload[0] != expected:
                words = time_sync_report(expected, payload[0], self.counters)
                self.reports.append(Report("time_sync", words, self.accepted_samples, self.epoch))
                self.mismatch_positions.append(self.accepted_samples)
                self.time = (payload[0] - 1) & MASK32
        else:
            self.config.load(kind, payload)
            self.config_positions.append(self.accepted_samples)

    def count_event(self, which, low, high):
        self.counters[which] = saturate_count(self.counters[which])
        self.counter_events.append((self.epoch, which, low, high))

    # SAMPLE PROCESSING

    def process_sample(self, sample_i, sample_q, tag):
        n = self.sample_index
        block_number = n // 128
        if n % 128 == 0:
            self.start_claims(block_number, tag)

        y_i, y_q = self.canceller.process(sample_i, sample_q, self.config.mu)
        self.block.append((y_i, y_q))

        ended = []
        for slot in self.slots:
            if slot.running:
                end_kind = slot.process(y_i, y_q, self.config)
                if end_kind:
                    if slot.bit_count == 512 and slot.unlocked_run == self.config.loss_count:
                        self.double_ends.append((n, slot.number))
                    slot.ended_block = block_number
                    ended.append((slot, end_kind))
        ended.sort(key=lambda item: (item[0].number % 8, item[0].number // 8))
        for slot, end_kind in ended:
            words = message_report(slot, end_kind, self.counters)
            self.reports.append(Report("message", words, n + 1, self.epoch, slot.number,
                                       list(slot.bits), end_kind, list(slot.timings)))

        self.sample_index += 1
        if self.sample_index % 128 == 0:
            self.end_block(block_number)

    def start_claims(self, block_number, tag):
        due = [claim for claim in self.pending_claims if claim[0] == block_number]
        self.pending_claims = [claim for claim in self.pending_claims if claim[0] != block_number]
        for _, kind, index, bin_index in due:
            if kind == "drop":
                self.count_event(2, 128 * (block_number - 1), 128 * block_number)
            elif kind == "tracker":
                self.canceller.trackers[index].start(bin_index)
                self.starts.append((kind, index, bin_index, self.sample_index, tag))
            else:
                self.slots[index].start(tag)
                self.starts.append((kind, index, bin_index, self.sample_index, tag))

    # BLOCK END

    def end_block(self, block_number):
        frame = (block_number + 1) % 4096

        # table changes
        for index in self.canceller.end_block(self.config.release_level):
            self.tracker_busy[index] = False
            self.releases.append((block_number, index))
        for slot in self.slots:
            if slot.running:
                slot.bin = ((slot.frequency + 16384) >> 15) % 512
        for slot in self.slots:
            if slot.busy and not slot.running and not slot.pending_start and slot.ended_block < block_number:
                slot.busy = False

        # transform and threshold pass
        bins = transform(self.block)
        self.block = []
        power = powers(bins)
        over = [p > self.config.detection_threshold for p in power]
        accesses = self.hitmap.frame_pass(over, frame)
        counts = list(self.hitmap.count)
        self.frames.append({"block": block_number, "frame": frame, "power": power, "over": over,
                            "accesses": accesses, "counts": counts})

        # candidates
        found = [k for k in list(range(1, 512)) + [0]
                 if over[k] and counts[k] >= self.config.confirm_count
                 and power[k] >= power[(k + 1) % 512] and power[k] > power[(k - 1) % 512]]
        kept, left = candidate_list(found, power)
        for k in left:
            self.unlisted.append((block_number, k))
            self.pending_claims.append((block_number + 2, "drop", 0, k))
        listed = [(k, power[k] > self.config.strong_threshold) for k in kept]

        # masking and allocation
        masked = masked_candidates([k for k, _ in listed], power)
        self.frames[-1]["candidates"] = [k for k, _ in listed]
        self.frames[-1]["masked"] = [k for (k, _), flag in zip(listed, masked) if flag]
        for (k, strong), flag in zip(listed, masked):
            if flag:
                self.masked.append((block_number, k))
            else:
                self.allocate(k, strong, block_number)

    def busy_bins(self):
        bins = [slot.bin for slot in self.slots if slot.busy]
        bins += [self.tracker_bin[t] for t in range(2) if self.tracker_busy[t]]
        return bins

    def allocate(self, k, strong, block_number):
        if any(bin_distance(k, other) <= 4 for other in self.busy_bins()):
            self.ignored.append((block_number, k))
            return
        effect = block_number + 2
        if strong:
            free = [t for t in range(2) if not self.tracker_busy[t]]
            if not free:
                self.drops.append((block_number, k, "tracker"))
                self.pending_claims.append((effect, "drop", 0, k))
                return
            self.tracker_busy[free[0]] = True
            self.tracker_bin[free[0]] = k
            self.pending_claims.append((effect, "tracker", free[0], k))
            self.claims.append((block_number, k, "tracker", free[0]))
            return
        free = [slot for slot in self.slots
                if not slot.busy and self.config.slot_enables >> slot.number & 1]
        if not free:
            self.drops.append((block_number, k, "slot"))
            self.pending_claims.append((effect, "drop", 0, k))
            return
        slot = free[0]
        slot.busy = True
        slot.pending_start = True
        slot.bin = k
        self.pending_claims.append((effect, "slot", slot.number, k))
        self.claims.append((block_number, k, "slot", slot.number))

    # CHECKS

    def conflicts(self, margin_before=3, margin_after=6):
        """Counter events that fall too close to a report's counter snapshot."""
        found = []
        for report in self.reports:
            for epoch, which, low, high in self.counter_events:
                if epoch == report.epoch and low - margin_before <= report.position <= high + margin_after:
                    found.append((report.kind, report.position, which, low, high))
        return found
