import math
import random
from fractions import Fraction

import pytest

import rsmp_model as model
from rsmp_model import Segment, delay_field, rate_field

UNIT = 2**model.POS_FRAC_W
FINE = 2**model.STEP_FRAC_W


def ramp(count, seed=1):
    generator = random.Random(seed)
    return [model.pack_sample(generator.randint(-1500, 1500), generator.randint(-1500, 1500))
            for _ in range(count)]


def exact_position(start, segment, beat, lane):
    """Closed form of the lane position (samples) `beat` beats into a segment started at beat `start`."""
    d = Fraction(segment.dly, UNIT)
    step = 1 - Fraction(segment.dr, FINE)
    change = -Fraction(segment.ddr, FINE)
    advanced = 4 * (beat * step + change * beat * (beat - 1) / 2)
    return 4 * start - d + advanced + lane * (step + beat * change)


def test_farrow_mu_zero_returns_x0():
    generator = random.Random(2)
    for _ in range(2000):
        taps = [generator.randint(-2048, 2047) for _ in range(4)]
        for coef_w in range(10, 15):
            assert model.farrow(*taps, 0, coef_w) == 2 * taps[1]


def test_farrow_linear_ramp_is_exact():
    for slope in (-700, -3, 0, 5, 650):
        taps = [slope * j for j in (-1, 0, 1, 2)]
        for mu in range(0, 2**12, 37):
            assert model.farrow(*taps, mu, 12) == (2 * slope * mu) >> 12


def test_farrow_parabola_midpoint():
    # alpha = 1/2 gives c2 = 500 and c1 = -500 for these taps, so y(1/2) = 125 - 250
    assert model.farrow(0, 0, 0, 1000, 2**11, 12) == -250


def test_farrow_against_real_arithmetic():
    generator = random.Random(3)
    for _ in range(5000):
        xm1, x0, x1, x2 = [generator.randint(-2048, 2047) for _ in range(4)]
        mu = generator.randrange(2**12)
        fraction = mu / 2**12
        c2 = (xm1 - x0 - x1 + x2) / 2
        c1 = (3 * x1 - xm1 - x0 - x2) / 2
        ideal = (c2 * fraction + c1) * fraction + x0
        # two floors of at most one unit each in the doubled result
        assert abs(model.farrow(xm1, x0, x1, x2, mu, 12) / 2 - ideal) <= 1


@pytest.mark.parametrize("coef_w", range(10, 15))
def test_cordic_against_math(coef_w):
    # each of the coef_w iterations floors its shifted terms, up to one lsb of bias each
    tolerance = coef_w - 2
    magnitude = ((model.CORDIC_GAIN * (2**(coef_w - 1) - model.CORDIC_MARGIN)) >> 32) * 1.6467602581210654
    generator = random.Random(coef_w)
    angles = list(range(0, 2**32, 2**32 // 4096)) + [generator.randrange(2**32) for _ in range(4000)]
    for theta in angles:
        cos, sin = model.cordic(theta, coef_w)
        angle = 2 * math.pi * theta / 2**32
        assert abs(cos - magnitude * math.cos(angle)) <= tolerance
        assert abs(sin - magnitude * math.sin(angle)) <= tolerance


@pytest.mark.parametrize("coef_w", range(10, 15))
def test_cordic_fits_coefficient_width(coef_w):
    # every reduced angle in every quadrant: COS and SIN are coef_w-bit two's complement
    limit_high = 2**(coef_w - 1) - 1
    limit_low = -2**(coef_w - 1)
    shift = 28 - coef_w
    for quadrant in range(4):
        for z0 in range(-2**(coef_w + 1), 2**(coef_w + 1)):
            theta = (quadrant * 2**30 + z0 * 2**shift) % 2**32
            for value in model.cordic(theta, coef_w):
                assert limit_low <= value <= limit_high


def test_cordic_quadrant_axes():
    cos, sin = model.cordic(0, 12)
    assert (cos, sin) == (2042, 3)
    assert model.cordic(2**30, 12)[0] == -model.cordic(0, 12)[1]
    assert model.cordic(2**31, 12) == (-model.cordic(0, 12)[0], -model.cordic(0, 12)[1])


def test_rotation_saturates():
    cos, sin = model.cordic(2**29)
    out_i, out_q = model.rotate(2 * 2047, -2 * 2047, cos, sin)
    assert out_i == 2047
    out_i, out_q = model.rotate(-2 * 2048, 2 * 2047, cos, sin)
    assert out_i == -2048


def test_rotation_by_zero_keeps_sample():
    cos, sin = model.cordic(0, 12)
    for value in (-2048, -1000, -1, 0, 1, 999, 2047):
        out_i, out_q = model.rotate(2 * value, -2 * value, cos, sin, 12)
        # cordic(0, 12) is (2042, 3): a gain of 0.9971 and a small cross term
        assert abs(out_i - value) <= 1 + abs(value) * 0.0045
        assert abs(out_q + value) <= 1 + abs(value) * 0.0045


def test_segment_beats_round_trip():
    segment = Segment(length=0, ddr=-5, dr=-(2**47 - 1), dly=delay_field(4060.5))
    back = model.segment_from_beats(segment.beats())
    assert (back.length, back.ddr, back.dr, back.dly) == (0, -5, -(2**47 - 1), 4060 * UNIT + UNIT // 2)
    assert back.beat_count() == 2**32


@pytest.mark.parametrize("delay,rate,start", [
    (Fraction(1000), Fraction(0), 0),
    (Fraction(2049, 7), Fraction(40, 10**6), 50),
    (Fraction(3999, 3), Fraction(-37, 10**6), 1234),
    (Fraction(12), Fraction(1, 600), 3000),
])
def test_delay_closed_form(delay, rate, start):
    """With constant D' and D'' = 0, sample n reads n - D - D'(n - 4N0)."""
    samples = ramp(4 * (start + 600) + 64)
    lead = Segment(length=start, ddr=0, dr=0, dly=delay_field(3)) if start else None
    segment = Segment(length=600, ddr=0, dr=rate_field(rate), dly=delay_field(delay))
    beats = model.egress(samples, ([lead] if lead else []) + [segment])
    d = Fraction(segment.dly, UNIT)
    d_rate = Fraction(segment.dr, FINE)
    for t in range(start, start + 600):
        for k in range(4):
            n = 4 * t + k
            exact = n - d - d_rate * (n - 4 * start)
            error = Fraction(beats[t].positions[k], UNIT) - exact
            assert -Fraction(k + 2, UNIT) < error <= 0


def test_delay_closed_form_with_acceleration():
    segment = Segment(length=3000, ddr=rate_field(Fraction(3, 10**9)), dr=rate_field(Fraction(-30, 10**6)),
                      dly=delay_field(Fraction(2500, 3)))
    beats = model.egress(ramp(12100), [segment])
    for t in range(3000):
        for k in range(4):
            error = Fraction(beats[t].positions[k], UNIT) - exact_position(0, segment, t, k)
            assert -Fraction(k + 2, UNIT) < error <= 0


def test_segment_load_reads_4n_minus_d():
    first = Segment(length=5000, ddr=0, dr=rate_field(Fraction(1, 2000)), dly=delay_field(100))
    second = Segment(length=10, ddr=0, dr=0, dly=delay_field(Fraction(8000 + 16384 * 3, 1)))
    beats = model.egress(ramp(20100), [first, second])
    # N is 5000 mod 4096 and D is carried mod 2^14, but the position is continuous: 20000 - 8000
    assert beats[5000].positions[0] == (4 * 5000 - 8000) * UNIT
    assert beats[5000].window == 4 * 5000 - 8000 - 1


def test_pl_carry_has_no_drift():
    """Over a long segment the position keeps the full resolution of S."""
    length = 200_000
    segment = Segment(length=length, ddr=-12345, dr=rate_field(Fraction(39, 10**6)) + 77, dly=delay_field(2000))
    state = model.PointerState()
    state.load(segment)
    start_p = state.p
    naive = state.p
    for beat in range(length):
        exact = start_p * 2**30 + 4 * (beat * state_step(segment) + (-segment.ddr) * beat * (beat - 1) // 2)
        assert (state.p + state.c) * 2**30 + state.pl == exact % 2**70
        naive = (naive + ((4 * state.s) >> 30)) % 2**40
        state.advance(0)
    exact = start_p * 2**30 + 4 * (length * state_step(segment) + (-segment.ddr) * length * (length - 1) // 2)
    drift = (exact >> 30) - naive
    # a pointer without PL and C loses about half a unit of 2^-26 per beat
    assert drift > 1000


def state_step(segment):
    return 2**model.STEP_FRAC_W - segment.dr


def test_warmup_flag_small_and_large_delay():
    for delay in (0, 1, 3, 100, 4060):
        beats = model.egress(ramp(4 * 1100 + 64), [Segment(length=1100, ddr=0, dr=0, dly=delay_field(delay))])
        flags = [(beat.tuser >> k) & 1 for beat in beats for k in range(4)]
        invalid = flags.index(1)
        # sample n reads position n - D, and is valid once its first tap n - D - 1 exists
        assert invalid == delay + 1
        assert all(flags[invalid:])
        for beat in beats:
            for k in range(4):
                if not (beat.tuser >> k) & 1:
                    assert (beat.tdata >> (24 * k)) & 0xFFFFFF == 0


def test_warmup_flag_fractional_delay():
    beats = model.egress(ramp(600), [Segment(length=100, ddr=0, dr=0, dly=delay_field(Fraction(21, 2)))])
    flags = [(beat.tuser >> k) & 1 for beat in beats for k in range(4)]
    # position n - 10.5: floor is n - 11, whose first tap n - 12 exists from n = 12
    assert flags.index(1) == 12


def test_warmup_again_after_delay_step_back():
    segments = [Segment(length=100, ddr=0, dr=0, dly=delay_field(50)),
                Segment(length=300, ddr=0, dr=0, dly=delay_field(1000))]
    beats = model.egress(ramp(2000), segments)
    flags = [(beat.tuser >> k) & 1 for beat in beats for k in range(4)]
    assert flags[399] == 1
    assert flags[400] == 0
    assert flags.index(1, 400) == 1001


def test_frequency_word_and_phase():
    segment = Segment(length=400, ddr=rate_field(Fraction(1, 10**8)), dr=rate_field(Fraction(-20, 10**6)),
                      dly=delay_field(500))
    config = {"DOPPLER_OFFSET": 0x01234567, "DOPPLER_RATIO": (-78 * 2**24) % 2**32}
    beats = model.egress(ramp(2200), [segment], config)
    state = model.PointerState()
    state.load(segment)
    for t, beat in enumerate(beats):
        step = Fraction(state.s, FINE)
        ideal = 0x01234567 - 78 * (step - 1) * 2**32
        assert abs(beat.frequency - ideal % 2**32) <= 2
        for k in range(4):
            assert beat.phases[k] == (beat.phases[0] + k * beat.frequency) % 2**32
        if t + 1 < len(beats):
            # the sample after the beat's last one is one frequency word further on
            assert beats[t + 1].phases[0] == (beat.phases[3] + beat.frequency) % 2**32
        state.advance(beat.frequency)


def test_segment_config_takes_effect_at_its_first_beat():
    segments = [Segment(length=10, ddr=0, dr=0, dly=delay_field(20)),
                Segment(length=10, ddr=0, dr=0, dly=delay_field(20), config={"DOPPLER_OFFSET": 2**28})]
    beats = model.egress(ramp(200), segments)
    assert beats[9].frequency == 0
    assert beats[10].frequency == 2**28
    assert beats[10].phases[0] == 0
    assert beats[11].phases[0] == 2**30


def test_egress_at_zero_phase_and_integer_delay_repeats_input():
    samples = ramp(800, seed=5)
    beats = model.egress(samples, [Segment(length=150, ddr=0, dr=0, dly=delay_field(7))], coef_w=12)
    for t in range(3, 150):
        for k in range(4):
            out_i, out_q = model.unpack_sample(beats[t].tdata >> (24 * k))
            in_i, in_q = model.unpack_sample(samples[4 * t + k - 7])
            # cordic(0, 12) is (2042, 3): a gain loss of 0.003 and a cross term of 0.0015
            assert abs(out_i - in_i) <= 1 + abs(in_i) * 0.003 + abs(in_q) * 0.0015
            assert abs(out_q - in_q) <= 1 + abs(in_q) * 0.003 + abs(in_i) * 0.0015


def test_missing_input_is_an_error():
    with pytest.raises(ValueError):
        model.egress(ramp(40), [Segment(length=20, ddr=0, dr=0, dly=delay_field(2))])


def test_committed_vectors_are_current(tmp_path):
    import filecmp
    from pathlib import Path
    import gen_cases
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    gen_cases.generate(tmp_path)
    for name in gen_cases.RUNS:
        compare = filecmp.dircmp(tmp_path / name, cases / name)
        assert not (compare.diff_files or compare.left_only or compare.right_only), name
