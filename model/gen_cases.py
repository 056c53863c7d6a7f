#!/usr/bin/env python3
# usage: python3 model/gen_cases.py [--out tests/cases] [--check]

import argparse
import filecmp
import math
import random
import sys
import tempfile
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

import rsmp_model as model
from rsmp_model import Segment, delay_field, rate_field

HEADER = "// written by model/gen_cases.py from the reference model; do not edit"

# plan.hex layout, shared with tb/rsmp_tb.sv
PLAN_WORDS = 256
EPOCH_BASE = 16
EPOCH_WORDS = 16
MAX_EPOCHS = (PLAN_WORDS - EPOCH_BASE) // EPOCH_WORDS

# epoch flags
EPOCH_NO_UNDERRUN = 1 << 0      # UNDERRUN must stay clear
EPOCH_KEEP_CONFIG = 1 << 1      # no register writes at the start: the core keeps or reloads what it has
EPOCH_OVERRUN = 1 << 2          # error case: compare only windows below OVERRUN_LIMIT, expect OVERRUN
EPOCH_NO_OVERRUN = 1 << 3       # OVERRUN and FIFO_OVF must stay clear

# segment control flags
CONTROL_CONFIG = 1 << 0         # wait for the queue to drain, write the Doppler words, wait for CFG_BUSY low
CONTROL_LATE = 1 << 1           # wait for the queue to drain and a few cycles more
CONTROL_STOPPED = 1 << 2        # the config writes happen while core_clk is stopped
CONTROL_DOUBLE = 1 << 3         # write another value first, then the final one
CONTROL_FILL = 1 << 4           # with the queue drained, send an exact number of beats, then words that must be lost

OVERRUN_LIMIT = 4096
LAG_MAX = 4072
FIFO_WORDS = 8
RESET_SWEEP = 8
# IDLE_CYCLES of each withdrawn-stop epoch of the stops run, and its length in egress beats
WITHDRAWN_SWEEPS = [(13, 1900), (16, 2600), (24, 4800)]
DEFAULT_CONFIG = {"DOPPLER_OFFSET": 0, "DOPPLER_RATIO": 0, "RESUME_LAG": 64, "IDLE_CYCLES": 16}

# 25 GHz carrier at 320 MS/s, in units of 2^-24
RATIO_LEO = round(78.125 * 2**24)


@dataclass
class Epoch:
    samples: list
    segments: list
    controls: list = None
    config: dict = field(default_factory=dict)
    flags: int = 0
    ingest_delay: int = 0
    cut_beat: int = 0
    beats: list = None
    lost: list = field(default_factory=list)     # upstream samples after the epoch's input that the FIFO drops
    trim: bool = True


def signal(count, seed, amplitude=1800, saturate_every=0):
    """A noisy complex tone with a slow sweep; optional full-scale bursts."""
    generator = random.Random(seed)
    frequency = generator.uniform(0.002, 0.05)
    sweep = generator.uniform(-2e-7, 2e-7)
    phase = generator.uniform(0, 2 * math.pi)
    samples = []
    for i in range(count):
        angle = phase + 2 * math.pi * (frequency * i + sweep * i * i)
        noise_i = generator.gauss(0, 40)
        noise_q = generator.gauss(0, 40)
        value_i = round(amplitude * math.cos(angle) + noise_i)
        value_q = round(amplitude * math.sin(angle) + noise_q)
        block = i // 64
        if saturate_every and block % saturate_every == 0:
            # full-scale bursts: a clipped tone, or a tone at half the sample rate
            if block % (2 * saturate_every) == 0:
                value_i = 2047 if value_i >= 0 else -2048
                value_q = 2047 if value_q >= 0 else -2048
            else:
                value_i = 2047 if i % 2 else -2048
                value_q = -2048 if i % 3 else 2047
        samples.append(model.pack_sample(model.sat12(value_i), model.sat12(value_q)))
    return samples


def trajectory(start_delay, pieces):
    """Segments along a continuous delay; a piece is (length, rate, change, step).

    rate is D', change is D'' per beat, step a delay jump in samples at the start of the piece.
    """
    segments = []
    delay = Fraction(start_delay)
    for length, rate, change, step in pieces:
        delay += Fraction(step)
        segment = Segment(length=length, ddr=rate_field(Fraction(change)), dr=rate_field(Fraction(rate)),
                          dly=delay_field(delay))
        segments.append(segment)
        exact_delay = Fraction(segment.dly, 2**model.POS_FRAC_W)
        exact_rate = Fraction(segment.dr, 2**model.STEP_FRAC_W)
        exact_change = Fraction(segment.ddr, 2**model.STEP_FRAC_W)
        delay = exact_delay + 4 * (exact_rate * length + exact_change * length * (length - 1) / 2)
    return segments


def input_length(beats, extra_words=2):
    """Input samples that cover every window, in whole FIFO words."""
    needed = max(0, model.last_sample_needed(beats) + 1)
    return (needed + 7) // 8 * 8 + 8 * extra_words


def finish(epoch, source_seed, saturate_every=0):
    """Computes the epoch's beats and trims its input to the whole words that the windows need."""
    if epoch.controls is None:
        epoch.controls = [0] * len(epoch.segments)
    total = sum(segment.beat_count() for segment in epoch.segments)
    if epoch.samples is None:
        epoch.samples = signal(4 * total + 8192, source_seed, saturate_every=saturate_every)
    beats = model.egress(epoch.samples, epoch.segments, epoch.config)
    length = input_length(beats)
    if len(epoch.samples) < length:
        raise ValueError("epoch input too short")
    if epoch.trim:
        epoch.samples = epoch.samples[:length]
    epoch.beats = model.egress(epoch.samples, epoch.segments, epoch.config)
    return epoch


def window_overrun_prefix(epoch):
    return sum(1 for beat in epoch.beats if beat.window + 7 < OVERRUN_LIMIT)


# runs

def run_workload():
    config = {"DOPPLER_OFFSET": 0x00A3D70A, "DOPPLER_RATIO": RATIO_LEO, "RESUME_LAG": 64, "IDLE_CYCLES": 16}
    pieces = [(1500, 38e-6, 0, 0), (1200, 35e-6, -1e-9, 0), (1800, 20e-6, -2e-9, 0),
              (1000, -10e-6, 0, 0), (1500, -30e-6, 1e-9, 0), (1000, -39e-6, 0, 0)]
    epoch = Epoch(samples=None, segments=trajectory(2000, pieces), config=config,
                  flags=EPOCH_NO_UNDERRUN | EPOCH_NO_OVERRUN, ingest_delay=2)
    return [finish(epoch, 11, saturate_every=7)]


def run_segments():
    config = {"DOPPLER_OFFSET": 0xFF5C28F6, "DOPPLER_RATIO": (-RATIO_LEO) % 2**32, "RESUME_LAG": 64,
              "IDLE_CYCLES": 16}
    pieces = [(500, 1 / 1000, 0, 0), (400, -1 / 1000, 0, 0), (300, 40e-6, 0, 100.25),
              (300, -40e-6, 0, -250.5), (1, 0, 0, 3.5), (2, 1e-4, 0, -1.75), (3, -1e-4, 0, 0.125),
              (1, 0, 0, 0), (250, 1 / 600, 0, 7), (3000, 40e-6, -2.8e-8, 0), (200, 0, 0, 0), (300, 0, 0, 0),
              (300, -20e-6, 0, 0), (400, 10e-6, 0, 0)]
    segments = trajectory(1800, pieces)

    # re-centring: the upstream skips 8 samples for the 12th segment on (its D grows by 8) and
    # repeats 8 for the 13th on (its D shrinks by 8 again)
    source = signal(4 * 8000, 21, saturate_every=6)
    starts = [0]
    for segment in segments:
        starts.append(starts[-1] + segment.beat_count())
    moved = [Segment(s.length, s.ddr, s.dr, s.dly) for s in segments]
    skip_beat, repeat_beat = starts[11], starts[12]
    skip_at = (4 * skip_beat * 2**26 - segments[11].dly) >> 26
    for segment in moved[11:12]:
        segment.dly += 8 * 2**model.POS_FRAC_W
    stream = source[:skip_at] + source[skip_at + 8:]
    repeat_at = ((4 * repeat_beat * 2**26 - segments[12].dly) >> 26) - 3
    stream = stream[:repeat_at] + stream[repeat_at - 8:]
    assert_continuous(segments, source, moved, stream, config, skip_beat, repeat_beat)

    controls = [0] * len(moved)
    controls[13] = (CONTROL_CONFIG | CONTROL_DOUBLE, 0x01000000, RATIO_LEO)
    moved[13].config = {"DOPPLER_OFFSET": 0x01000000, "DOPPLER_RATIO": RATIO_LEO}
    epoch = Epoch(samples=stream, segments=moved, controls=controls, config=config,
                  flags=EPOCH_NO_OVERRUN, ingest_delay=2)
    return [finish(epoch, 0)]


def assert_continuous(segments, source, moved, stream, config, skip_beat, repeat_beat):
    """The re-centred run equals the plain one but for windows that read both sides of the skip."""
    plain = model.egress(source, segments, config)
    recentred_beats = model.egress(stream, moved, config)
    differing = [t for t in range(len(plain))
                 if (plain[t].tdata, plain[t].tuser) != (recentred_beats[t].tdata, recentred_beats[t].tuser)]
    assert differing and all(skip_beat - 3 <= t < skip_beat + 3 for t in differing), differing
    assert not [t for t in differing if t >= repeat_beat - 3]


def run_warmup():
    small = Epoch(samples=None, config=dict(DEFAULT_CONFIG),
                  segments=trajectory(3, [(250, 0, 0, 0), (600, 1e-4, 0, 897)]))
    large = Epoch(samples=None, config={**DEFAULT_CONFIG, "DOPPLER_OFFSET": 0x02000000},
                  segments=trajectory(4000, [(1600, -1e-4, 0, 0)]), flags=EPOCH_NO_OVERRUN, ingest_delay=1)
    late = Epoch(samples=None, config={**DEFAULT_CONFIG, "RESUME_LAG": 200},
                 segments=trajectory(1000, [(900, 0, 0, 0)]), ingest_delay=600)
    return [finish(small, 31), finish(large, 32), finish(late, 33)]


def run_maxdelay():
    flags = EPOCH_NO_OVERRUN | EPOCH_NO_UNDERRUN
    at_limit = Epoch(samples=None, config=dict(DEFAULT_CONFIG),
                     segments=trajectory(4060, [(2000, 0, 0, 0), (1200, 0, 0, 0)]), flags=flags, ingest_delay=0)
    beyond = Epoch(samples=None, config=dict(DEFAULT_CONFIG),
                   segments=trajectory(4300, [(2600, 0, 0, 0)]), flags=EPOCH_OVERRUN, ingest_delay=0)
    after = Epoch(samples=None, config=dict(DEFAULT_CONFIG),
                  segments=trajectory(4060, [(2000, 1e-4, 0, 0)]), flags=flags, ingest_delay=0)
    return [finish(at_limit, 41, saturate_every=5), finish(beyond, 42), finish(after, 43), overrun_boundary()]


def overrun_boundary():
    """The pointer holds at window I0 - 1 = 403 while the upstream fills history and FIFO.

    Pops are allowed while W - 403 <= LAG_MAX, so the last one writes at W = 4,472 and W stops at
    4,480 with OVERRUN set; the FIFO then takes 8 words more. The next word is lost with FIFO_OVF.
    The second segment then reads on through the 8 words that the FIFO kept, up to sample 4,526.
    """
    hold_window = 403
    stopped_at = (LAG_MAX + hold_window) // 8 * 8 + 8
    filled = stopped_at + 8 * FIFO_WORDS
    # the last window stops two words short of the input end, as input_length asks
    through_fifo_beats = (filled - 8 - 2 * 8 - hold_window) // 4 + 1
    segments = trajectory(4 * 600 - hold_window - 1, [(600, 0, 0, 0), (through_fifo_beats, 0, 0, 0)])
    epoch = Epoch(samples=signal(filled, 44), segments=segments, trim=False, ingest_delay=2,
                  controls=[0, (CONTROL_FILL, filled // 4, 2)], lost=signal(8, 45))
    finish(epoch, 44)
    assert epoch.beats[600].window == hold_window
    assert epoch.beats[-1].window > stopped_at
    return epoch


def run_late():
    pieces = [(400, 10e-6, 0, 0), (300, 0, 0, 0), (350, -5e-6, 0, 30), (300, 0, 0, 0), (400, 20e-6, 0, 0),
              (250, 0, 0, 0), (300, 0, 0, 0)]
    segments = trajectory(1500, pieces)
    controls = [0] * len(segments)
    controls[0] = (CONTROL_LATE, 0, 0, 50)
    controls[2] = (CONTROL_LATE, 0, 0, 0)
    controls[4] = (CONTROL_LATE, 0, 0, 7)
    controls[5] = (CONTROL_LATE, 0, 0, 40)
    epoch = Epoch(samples=None, segments=segments, controls=controls,
                  config={**DEFAULT_CONFIG, "DOPPLER_RATIO": RATIO_LEO, "DOPPLER_OFFSET": 0x00400000},
                  flags=EPOCH_NO_OVERRUN, ingest_delay=2)
    return [finish(epoch, 51)]


def run_stops():
    config = {"DOPPLER_OFFSET": 0x00123456, "DOPPLER_RATIO": RATIO_LEO, "RESUME_LAG": 64, "IDLE_CYCLES": 16}
    main = Epoch(samples=None, config=config, ingest_delay=2,
                 segments=trajectory(3900, [(2500, 30e-6, 0, 0), (2500, -1e-5, 0, 0), (2500, 1 / 700, 0, 0),
                                            (2500, 0, 1e-9, 0)]))
    # the last two keep the Doppler settings; IDLE_CYCLES is written during an ingest reset, then
    # reloaded after the next one, and must differ from the default and from the previous value
    short = [Epoch(samples=None, config={**config, "IDLE_CYCLES": 13}, ingest_delay=2,
                   segments=trajectory(2500, [(700, 1e-5, 0, 0), (500, 0, 0, 0)]))]
    short += [Epoch(samples=None, config={**config, "IDLE_CYCLES": 40}, ingest_delay=2, flags=EPOCH_KEEP_CONFIG,
                    segments=trajectory(2500, [(700, 1e-5, 0, 0), (500, 0, 0, 0)])) for _ in range(2)]
    # withdrawn ingest stops, one epoch for each IDLE_CYCLES value; the upstream is paused for most
    # of the sweep, so each epoch's input only needs to outlast it
    swept = [Epoch(samples=None, config={**config, "IDLE_CYCLES": idle}, ingest_delay=2, flags=EPOCH_NO_OVERRUN,
                   segments=trajectory(400, [(beats, 1e-5, 0, 0)])) for idle, beats in WITHDRAWN_SWEEPS]
    epochs = [main] + short + swept
    return [finish(epoch, 61 + i) for i, epoch in enumerate(epochs)]


def run_resets():
    config = {"DOPPLER_OFFSET": 0x00800000, "DOPPLER_RATIO": RATIO_LEO, "RESUME_LAG": 64, "IDLE_CYCLES": 16}
    pieces = [(600, 20e-6, 0, 0), (600, -20e-6, 0, 0)]
    first = Epoch(samples=None, config=config, segments=trajectory(1500, pieces), cut_beat=700, ingest_delay=2)
    after_core = Epoch(samples=None, config=config, segments=trajectory(1200, pieces), cut_beat=650,
                       flags=EPOCH_KEEP_CONFIG, ingest_delay=2)
    after_ing = Epoch(samples=None, config=config, segments=trajectory(2000, pieces + [(500, 0, 0, 0)]),
                      cut_beat=1500, flags=EPOCH_KEEP_CONFIG, ingest_delay=2)
    new_config = {"DOPPLER_OFFSET": 0xFFF00000, "DOPPLER_RATIO": (-2 * RATIO_LEO) % 2**32, "RESUME_LAG": 100,
                  "IDLE_CYCLES": 14}
    after_all = Epoch(samples=None, config=new_config, segments=trajectory(1000, pieces), cut_beat=900,
                      ingest_delay=2)
    after_pair = Epoch(samples=None, config=new_config, segments=trajectory(800, pieces),
                       flags=EPOCH_KEEP_CONFIG, ingest_delay=2)
    epochs = [first, after_core, after_ing, after_all, after_pair]
    # a core reset in each cfg_clk cycle of a Doppler copy: the reload brings the newest value
    for step in range(RESET_SWEEP):
        swept = {**new_config, "DOPPLER_OFFSET": 0x01000000 * (step + 1),
                 "DOPPLER_RATIO": (RATIO_LEO * (step - 3)) % 2**32}
        epochs.append(Epoch(samples=None, config=swept, segments=trajectory(300, [(160, 5e-5, 0, 0)]),
                            flags=EPOCH_KEEP_CONFIG, ingest_delay=2))
    return [finish(epoch, 71 + i) for i, epoch in enumerate(epochs)]


def run_regs():
    config = {"DOPPLER_OFFSET": 0x00200000, "DOPPLER_RATIO": RATIO_LEO, "RESUME_LAG": 80, "IDLE_CYCLES": 15}
    segments = trajectory(1500, [(500, 20e-6, 0, 0), (400, 20e-6, 0, 0), (400, 20e-6, 0, 0), (400, 0, 0, 0),
                                 (400, 0, 0, 0)])
    controls = [0] * len(segments)
    changes = [(1, CONTROL_CONFIG, 0x00300000, (3 * RATIO_LEO) % 2**32),
               (2, CONTROL_CONFIG | CONTROL_DOUBLE, 0xFFD00000, (-RATIO_LEO) % 2**32),
               (3, CONTROL_CONFIG | CONTROL_STOPPED, 0x7FFFFFFF, 0x80000000),
               (4, CONTROL_CONFIG | CONTROL_STOPPED | CONTROL_DOUBLE, 0x00000001, 0x7FFFFFFF)]
    for index, flags, offset, ratio in changes:
        controls[index] = (flags, offset, ratio)
        segments[index].config = {"DOPPLER_OFFSET": offset, "DOPPLER_RATIO": ratio}
    first = Epoch(samples=None, segments=segments, controls=controls, config=config, ingest_delay=2,
                  flags=EPOCH_NO_OVERRUN)
    written_in_reset = {"DOPPLER_OFFSET": 0x0A000000, "DOPPLER_RATIO": (5 * RATIO_LEO) % 2**32,
                        "RESUME_LAG": 64, "IDLE_CYCLES": 16}
    second = Epoch(samples=None, segments=trajectory(1200, [(800, -30e-6, 0, 0)]), config=written_in_reset,
                   flags=EPOCH_KEEP_CONFIG | EPOCH_NO_OVERRUN, ingest_delay=2)
    return [finish(first, 81), finish(second, 82)]


def run_restart():
    config = {"DOPPLER_OFFSET": 0x00654321, "DOPPLER_RATIO": RATIO_LEO, "RESUME_LAG": 64, "IDLE_CYCLES": 16}
    first = Epoch(samples=None, config=config, segments=trajectory(1000, [(1200, 1e-5, 0, 0)]),
                  cut_beat=601, ingest_delay=2)
    second = Epoch(samples=None, config=config, segments=trajectory(700, [(1000, -1e-5, 0, 0)]),
                   cut_beat=503, flags=EPOCH_KEEP_CONFIG, ingest_delay=2)
    third = Epoch(samples=None, config={**config, "DOPPLER_OFFSET": 0}, ingest_delay=2,
                  segments=trajectory(1300, [(700, 0, 0, 0)]), flags=EPOCH_NO_OVERRUN)
    return [finish(first, 91), finish(second, 92), finish(third, 93)]


def run_errors():
    config = {"DOPPLER_OFFSET": 0x00111111, "DOPPLER_RATIO": RATIO_LEO, "RESUME_LAG": 1000, "IDLE_CYCLES": 16}
    starve = Epoch(samples=None, config=config, ingest_delay=2,
                   segments=trajectory(1200, [(1500, 0, 0, 0), (1500, 1e-5, 0, 0), (800, 0, 0, 0)]), cut_beat=3300)
    overflow = Epoch(samples=None, config={**config, "RESUME_LAG": 64}, ingest_delay=2,
                     segments=trajectory(1500, [(1500, 0, 0, 0)]), cut_beat=600)
    after = Epoch(samples=None, config={**config, "RESUME_LAG": 64}, ingest_delay=2,
                  segments=trajectory(1500, [(800, 0, 0, 0)]), flags=EPOCH_NO_OVERRUN | EPOCH_NO_UNDERRUN)
    return [finish(starve, 101), finish(overflow, 102), finish(after, 103)]


RUNS = {
    "workload": run_workload,
    "segments": run_segments,
    "warmup": run_warmup,
    "maxdelay": run_maxdelay,
    "late": run_late,
    "stops": run_stops,
    "resets": run_resets,
    "regs": run_regs,
    "restart": run_restart,
    "errors": run_errors,
}


# files

def control_words(control):
    if not control:
        return [0, 0, 0, 0]
    words = list(control) + [0] * (4 - len(control))
    return [word % 2**32 for word in words]


def write_hex(path, width, values):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            handle.write(f"{value % 2**width:0{digits}x}\n")


def write_run(folder, epochs):
    folder.mkdir(parents=True, exist_ok=True)
    plan = [0] * PLAN_WORDS
    assert len(epochs) <= MAX_EPOCHS
    plan[0] = len(epochs)
    inputs, segment_beats, controls, expected, windows = [], [], [], [], []
    segment_count = 0
    for index, epoch in enumerate(epochs):
        config = {**DEFAULT_CONFIG, **epoch.config}
        beats = epoch.beats
        samples = epoch.samples
        assert len(samples) % 8 == 0
        first_valid = next(t for t, beat in enumerate(beats) if beat.tuser)
        first_full = next(t for t, beat in enumerate(beats) if beat.tuser == 0xF)
        cut = epoch.cut_beat or len(beats)
        upstream = samples + epoch.lost
        words = [len(inputs), len(upstream) // 4, segment_count, len(epoch.segments), len(expected), len(beats),
                 config["DOPPLER_OFFSET"], config["DOPPLER_RATIO"], config["RESUME_LAG"], config["IDLE_CYCLES"],
                 epoch.flags, epoch.ingest_delay, cut, first_valid, first_full,
                 window_overrun_prefix(epoch) if epoch.flags & EPOCH_OVERRUN else len(beats)]
        base = EPOCH_BASE + EPOCH_WORDS * index
        plan[base:base + EPOCH_WORDS] = [word % 2**32 for word in words]
        for b in range(0, len(upstream), 4):
            inputs.append(sum(upstream[b + k] << (24 * k) for k in range(4)))
        for segment, control in zip(epoch.segments, epoch.controls):
            segment_beats.extend(segment.beats())
            controls.extend(control_words(control))
        segment_count += len(epoch.segments)
        for beat in beats:
            expected.append((beat.tuser << 96) | beat.tdata)
            windows.append(beat.window)
    write_hex(folder / "plan.hex", 32, plan)
    write_hex(folder / "input.hex", 96, inputs)
    write_hex(folder / "segments.hex", 64, segment_beats)
    write_hex(folder / "control.hex", 32, controls)
    write_hex(folder / "expected.hex", 100, expected)
    write_hex(folder / "window.hex", 32, windows)


def generate(out):
    for name, builder in RUNS.items():
        write_run(out / name, builder())


def main():
    parser = argparse.ArgumentParser(description="write the bench vectors from the reference model")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--check", action="store_true", help="compare a fresh generation with the files in --out")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if not arguments.check:
        generate(out)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        different = []
        for name in RUNS:
            sub = filecmp.dircmp(Path(scratch) / name, out / name)
            different += [f"{name}/{item}" for item in sub.diff_files + sub.left_only + sub.right_only]
        if different:
            print("stale vectors: " + " ".join(different))
            return 1
    print("vectors up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
