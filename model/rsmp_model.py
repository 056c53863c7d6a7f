# the model works in sample index: holds, clock stops and ingest gaps change when a beat
# leaves, never what it carries, so nothing here depends on time

from dataclasses import dataclass, field

COEF_W = 10
LANES = 4
INDEX_W = 14
POS_W = 40
POS_FRAC_W = 26
POS_LOW_W = 30
STEP_W = 58
STEP_FRAC_W = 56
BEAT_COUNT_W = 12
LENGTH_W = 32
PHASE_W = 32
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048

CORDIC_MARGIN = 6
CORDIC_GAIN = 2608131496
ATAN32 = [536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838,
          5340245, 2670163, 1335087, 667544, 333772, 166886, 83443]


def sx(value, bits):
    """Read the low bits of value as two's complement."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_sample(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_sample(sample):
    return sx(sample >> 12, 12), sx(sample, 12)


def sat12(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


@dataclass
class Segment:
    """One trajectory segment, in the raw field units of the trajectory port."""
    length: int                 # LEN, egress beats, 0 means 2^32
    ddr: int                    # D'', signed, 2^-56 per beat
    dr: int                     # D', signed, 2^-56
    dly: int                    # D, unsigned, 2^-26 samples, taken modulo 2^40
    config: dict = field(default_factory=dict)   # register values that take effect with this segment

    def beats(self):
        """The three 64-bit beats of the trajectory port."""
        beat0 = ((self.length % 2**LENGTH_W) << 32) | (self.ddr % 2**32)
        beat1 = self.dr % 2**48
        beat2 = self.dly % 2**POS_W
        return [beat0, beat1, beat2]

    def beat_count(self):
        return self.length % 2**LENGTH_W or 2**LENGTH_W


def segment_from_beats(beats):
    beat0, beat1, beat2 = beats
    return Segment(length=beat0 >> 32,
                   ddr=sx(beat0, 32),
                   dr=sx(beat1, 48),
                   dly=beat2 % 2**POS_W)


def delay_field(samples):
    """D in samples (a float or a Fraction) to the DLY field, rounded to 2^-26."""
    return round(samples * 2**POS_FRAC_W) % 2**POS_W


def rate_field(rate):
    """D' or D'' (a float or a Fraction) to its field, rounded to 2^-56."""
    return round(rate * 2**STEP_FRAC_W)


def farrow(xm1, x0, x1, x2, mu, coef_w=COEF_W):
    """Twice the interpolated value at mu / 2^coef_w between x0 and x1."""
    c2 = xm1 - x0 - x1 + x2
    c1 = 3 * x1 - xm1 - x0 - x2
    t1 = (c2 * mu) >> coef_w
    t2 = ((t1 + c1) * mu) >> coef_w
    return t2 + 2 * x0


def cordic(theta, coef_w=COEF_W):
    """(COS, SIN) of theta (unit 2^-32 turn) in coef_w-bit two's complement."""
    quadrant = ((theta + 2**29) >> 30) % 4
    z = sx((theta - quadrant * 2**30) % 2**32, 32)
    z = z >> (28 - coef_w)
    x = (CORDIC_GAIN * (2**(coef_w - 1) - CORDIC_MARGIN)) >> 32
    y = 0
    for i in range(coef_w):
        step = (ATAN32[i] + 2**(27 - coef_w)) >> (28 - coef_w)
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    return [(x, y), (-y, x), (-x, -y), (y, -x)][quadrant]


def rotate(y2_i, y2_q, cos, sin, coef_w=COEF_W):
    """Rotate the doubled sample by (cos, sin) and scale back to 12 bits."""
    r_i = y2_i * cos - y2_q * sin
    r_q = y2_i * sin + y2_q * cos
    half = 2**(coef_w - 1)
    return sat12((r_i + half) >> coef_w), sat12((r_q + half) >> coef_w)


def frequency_word(step, doppler_offset, doppler_ratio):
    """F of a beat, 2^-32 turn per sample, from its step S."""
    deviation = sx((step - 2**STEP_FRAC_W) >> 16, 32)
    return (doppler_offset + ((sx(doppler_ratio, 32) * deviation) >> 32)) % 2**PHASE_W


@dataclass
class PointerState:
    p: int = 0
    pl: int = 0
    c: int = 0
    s: int = 0
    a: int = 0
    n: int = 0
    count: int = 0
    phi: int = 0

    def load(self, segment):
        self.p = (self.n * 2**(POS_FRAC_W + 2) - segment.dly) % 2**POS_W
        self.pl = 0
        self.c = 0
        self.s = (2**STEP_FRAC_W - segment.dr) % 2**STEP_W
        self.a = -segment.ddr
        self.count = segment.length % 2**LENGTH_W

    def advance(self, f):
        low = self.pl + (4 * self.s) % 2**POS_LOW_W
        carry_in = self.c
        self.c = low >> POS_LOW_W
        self.pl = low % 2**POS_LOW_W
        self.p = (self.p + ((4 * self.s) >> POS_LOW_W) + carry_in) % 2**POS_W
        self.s = (self.s + self.a) % 2**STEP_W
        self.n = (self.n + 1) % 2**BEAT_COUNT_W
        self.count = (self.count - 1) % 2**LENGTH_W
        self.phi = (self.phi + 4 * f) % 2**PHASE_W


@dataclass
class Beat:
    tdata: int
    tuser: int
    window: int                 # unwrapped input index of the beat's first window sample, I0 - 1
    positions: list             # unwrapped lane positions, 2^-26 samples
    frequency: int
    phases: list


def lane_positions(state):
    """Lane positions X_k (mod 2^40) of the beat that the state stands for."""
    shifted_step = state.s >> (STEP_FRAC_W - POS_FRAC_W)
    return [(state.p + k * shifted_step) % 2**POS_W for k in range(LANES)]


def unwrap_index(index, reference):
    """The integer equal to index modulo 2^14 that lies nearest reference."""
    return reference + sx(index - reference, INDEX_W)


def lane_sample(samples, index):
    return unpack_sample(samples[index]) if 0 <= index < len(samples) else None


def egress(samples, segments, config=None, coef_w=COEF_W):
    """Egress beats after a restart, one per issued beat of the segment list.

    samples are 24-bit input samples in arrival order from input sample 0.
    config holds DOPPLER_OFFSET and DOPPLER_RATIO; a segment's own config
    replaces them from its first beat on.
    """
    settings = {"DOPPLER_OFFSET": 0, "DOPPLER_RATIO": 0}
    settings.update(config or {})
    state = PointerState()
    reference = 0
    beats = []
    for segment in segments:
        settings.update(segment.config)
        state.load(segment)
        for _ in range(segment.beat_count()):
            beats.append(issue(state, samples, settings, reference, coef_w))
            reference = beats[-1].window + 1
            f = beats[-1].frequency
            state.advance(f)
    return beats


def issue(state, samples, settings, reference, coef_w):
    positions = lane_positions(state)
    integers = [x >> POS_FRAC_W for x in positions]
    # the hardware flags a sample from W and FILL; since holds keep every window behind W and the
    # overrun rule keeps it within 2^14 of W, that equals the unwrapped tap M_k - 1 lying before
    # input sample 0, with the pointer unwrapped along its path from the restart
    base = unwrap_index(integers[0], reference)
    f = frequency_word(state.s, settings["DOPPLER_OFFSET"], settings["DOPPLER_RATIO"])
    tdata = 0
    tuser = 0
    phases = []
    unwrapped = []
    for k in range(LANES):
        m = base + (integers[k] - integers[0]) % 2**INDEX_W
        mu = (positions[k] >> (POS_FRAC_W - coef_w)) % 2**coef_w
        theta = (state.phi + k * f) % 2**PHASE_W
        phases.append(theta)
        unwrapped.append(m * 2**POS_FRAC_W + positions[k] % 2**POS_FRAC_W)
        if m - 1 < 0:
            continue
        window = [lane_sample(samples, m + j) for j in (-1, 0, 1, 2)]
        if None in window:
            raise ValueError(f"input sample {m + 2} is needed but not given")
        y2_i = farrow(*[w[0] for w in window], mu, coef_w)
        y2_q = farrow(*[w[1] for w in window], mu, coef_w)
        cos, sin = cordic(theta, coef_w)
        out_i, out_q = rotate(y2_i, y2_q, cos, sin, coef_w)
        tdata |= pack_sample(out_i, out_q) << (24 * k)
        tuser |= 1 << k
    return Beat(tdata=tdata, tuser=tuser, window=base - 1, positions=unwrapped,
                frequency=f, phases=phases)


def last_sample_needed(beats):
    """Highest input index that any window of the beats reads."""
    return max(beat.window + 7 for beat in beats)
