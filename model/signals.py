import math
import random
from dataclasses import dataclass, field

MODULATION_INDEX = 1.1       # rad


def bit_clock_halves(bits, rate, phase=0.0):
    """Yields (bit value, second half) for every sample of a bit sequence, as a slot's bit clock sees it.

    `phase` is the part of the first bit, in bits, that has gone by at the first sample.
    """
    accumulator = round(phase * (1 << 24)) & 0xFFFFFF
    index = 0
    while index < len(bits):
        second_half = accumulator >> 23
        yield bits[index], second_half
        total = accumulator + rate
        accumulator = total & 0xFFFFFF
        if second_half and total >> 24:
            index += 1


@dataclass
class Carrier:
    """A tone at a fractional bin, with biphase-L data from `data_start` on when `bits` is given.

    The phase is zero at `reference` (the data start when there are data), so that a slot that starts
    there with phase 0 finds the carrier in phase. The transmitter's bit clock steps by `rate`, which may
    differ from the receiver's, and is `bit_phase` bits into the first bit at the data start.
    """
    bin: float
    amplitude: float                 # in input LSBs
    on: int = 0
    off: int = 1 << 30
    drift: float = 0.0               # bins per sample
    phase: float = 0.0               # cycles at the reference sample
    reference: int = 0
    bits: list = field(default_factory=list)
    rate: int = 0
    data_start: int = -1
    bit_phase: float = 0.0

    def __post_init__(self):
        self.modulation = {}
        if self.bits:
            self.reference = self.data_start
            n = self.data_start
            for bit, second_half in bit_clock_halves(self.bits, self.rate, self.bit_phase):
                sign = 1 if bit else -1
                self.modulation[n] = sign if not second_half else -sign
                n += 1
            self.off = min(self.off, n)

    def value(self, n):
        if not self.on <= n < self.off:
            return 0j
        t = n - self.reference
        cycles = self.phase + self.bin / 512 * t + 0.5 * self.drift / 512 * t * t
        angle = 2 * math.pi * cycles + MODULATION_INDEX * self.modulation.get(n, 0)
        return self.amplitude * complex(math.cos(angle), math.sin(angle))


@dataclass
class Burst:
    """Band-limited noise over a sample range, made of random tones between two bins."""
    low_bin: int
    high_bin: int
    amplitude: float
    on: int
    off: int
    seed: int = 1

    def __post_init__(self):
        generator = random.Random(self.seed)
        self.tones = [(k, generator.random()) for k in range(self.low_bin, self.high_bin + 1)]
        self.scale = self.amplitude / math.sqrt(len(self.tones))

    def value(self, n):
        if not self.on <= n < self.off:
            return 0j
        total = 0j
        for k, phase in self.tones:
            angle = 2 * math.pi * (k * n / 512 + phase)
            total += complex(math.cos(angle), math.sin(angle))
        return self.scale * total


def synthesize(sources, count, noise=0.0, seed=1):
    """Returns `count` samples (I, Q) as 12-bit integers."""
    generator = random.Random(seed)
    samples = []
    for n in range(count):
        total = sum((source.value(n) for source in sources), 0j)
        total += complex(generator.gauss(0, noise), generator.gauss(0, noise))
        i = max(-2048, min(2047, round(total.real)))
        q = max(-2048, min(2047, round(total.imag)))
        samples.append((i, q))
    return samples


def sample_word(i, q):
    return ((i & 0xFFF) << 16) | (q & 0xFFF)


def random_bits(count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(count)]
