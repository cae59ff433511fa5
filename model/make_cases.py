#!/usr/bin/env python3
# ==============================================================================
# make_cases.py
# Testbench cases generated with the reference model
# ==============================================================================

import argparse
import random
import sys
import time
from pathlib import Path

from busia_model import (ADAPT_C, ADAPT_S, ADAPT_W, CHANNELS, PROBE_EN, REGISTERS,
                         BusiaModel, path_location, read_half, rnd, sat, signed,
                         unsigned, window_address)

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

END_OF_WRITES   = 0xFFFFFFFF
FULL_SCALE      = 1 << 15
COEFFICIENT_ONE = 1 << 20

# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------


def noise(generator, shift=0):
    return signed(generator.getrandbits(16), 16) >> shift


def noise_frame(generator, shift=0):
    return [noise(generator, shift) for _ in range(CHANNELS)]


def setting_writes(*settings):
    return [(REGISTERS[name][0], value) for name, value in settings]


def preload_writes(location, value):
    memory, address, half = location
    return [(REGISTERS["WIN_ADDR"][0], window_address(memory, address, half)),
            (REGISTERS["WIN_DATA"][0], unsigned(value, 24))]


class Acoustics:
    """Planted speaker-to-microphone paths, with delays counted in frames."""

    def __init__(self, paths):
        self.paths = {pair: {delay: round(gain * FULL_SCALE) for delay, gain in taps.items()}
                      for pair, taps in paths.items()}
        self.sent = []

    def errors(self, primary):
        n = len(self.sent)
        errors = []
        for m in range(CHANNELS):
            total = 0
            for (s, microphone), taps in self.paths.items():
                if microphone != m:
                    continue
                for delay, gain in taps.items():
                    if n - delay >= 0:
                        total += gain * self.sent[n - delay][s]
            errors.append(sat(primary[m] + rnd(total, 15), 16))
        return errors

    def record(self, outputs):
        self.sent.append(outputs)


def identification_paths():
    """Three taps on every pair from a first delay of 2 to 6, and a late tap where s = m."""
    paths = {}
    for s in range(CHANNELS):
        for m in range(CHANNELS):
            onset = 2 + (s + 2 * m) % 5
            gain = 0.4 if s == m else 0.2
            paths[(s, m)] = {onset: gain, onset + 1: -gain / 2, onset + 4: gain / 4}
        paths[(s, s)][65 - s] = 0.2
    return paths


def misalignment(model, bank, paths, offset=0):
    """Error power of a path bank against the planted taps, over their power."""
    error = 0.0
    power = 0.0
    for (s, m), taps in paths.items():
        for k in range(64):
            memory, address, half = path_location(bank, s, m, k)
            value = read_half(model.memory[memory][address], half) / COEFFICIENT_ONE
            truth = taps.get(k + 2 + offset, 0.0)
            error += (value - truth) ** 2
            power += truth ** 2
    return error / power


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

class Case:

    def __init__(self, name, writes):
        self.name = name
        self.writes = writes
        self.model = BusiaModel()
        for address, data in writes:
            if not self.model.write_register(address, data):
                raise ValueError("%s: write %02X <- %06X refused" % (name, address, data))
        self.inputs = []
        self.outputs = []
        self.summary = ""

    def step(self, references, errors):
        outputs = self.model.step(references, errors)
        self.inputs.append(list(references) + list(errors))
        self.outputs.append(outputs)
        return outputs

    def run_closed_loop(self, references, primary, acoustics):
        for frame_references, frame_primary in zip(references, primary):
            errors = acoustics.errors(frame_primary)
            acoustics.record(self.step(frame_references, errors))

    def error_power(self, m, first, last):
        samples = [frame[CHANNELS + m] for frame in self.inputs[first:last]]
        return sum(sample * sample for sample in samples) / len(samples) / FULL_SCALE ** 2

    def expected_registers(self):
        names = (["PE%d" % m for m in range(CHANNELS)] + ["PF%d" % m for m in range(CHANNELS)]
                 + ["GAIN%d" % s for s in range(CHANNELS)] + ["FRAMES", "FLAGS"])
        return [self.model.registers[name] for name in names]

    def files(self):
        config = ["%08X" % len(self.inputs)]
        config += ["%08X" % ((address << 24) | data) for address, data in self.writes]
        config += ["%08X" % END_OF_WRITES]
        return {
            self.name + ".cfg.hex":  config,
            self.name + ".in.hex":   ["%04X" % unsigned(word, 16) for frame in self.inputs for word in frame],
            self.name + ".out.hex":  ["%04X" % unsigned(word, 16) for frame in self.outputs for word in frame],
            self.name + ".regs.hex": ["%06X" % value for value in self.expected_registers()],
        }


def require(condition, message):
    if not condition:
        raise RuntimeError(message)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def case_normal():
    case = Case("normal", setting_writes(
        ("MU_W",   0x100000),
        ("MU_C",   0x100000),
        ("MU_X",   0x1000),
        ("G_MIN",  0x1000),
        ("G_MAX",  0x3000),
        ("G_STEP", 0x0400),
        ("LAMBDA", 2),
        ("CTRL",   ADAPT_W | ADAPT_C | ADAPT_S | PROBE_EN),
    ))
    generator = random.Random(1)
    for _ in range(16):
        case.step(noise_frame(generator, 2), noise_frame(generator, 2))
    require(all(0x1000 <= gain <= 0x3000 for gain in case.model.gain), "normal: gain outside its bounds")
    return case


def case_workload():
    case = Case("workload", setting_writes(
        ("MU_W",   0x7FFFFF),
        ("MU_C",   0x7FFFFF),
        ("MU_X",   0x7FFF),
        ("G_MIN",  0x7FFF),
        ("G_MAX",  0x7FFF),
        ("G_STEP", 0x0100),
        ("CTRL",   ADAPT_W | ADAPT_C | ADAPT_S | PROBE_EN),
    ))
    generator = random.Random(2)
    for _ in range(12):
        case.step(noise_frame(generator), noise_frame(generator))
    return case


def case_steady():
    # The workload past the 128 frames that fill every history and filter,
    # for the power of a steady-state step; the bench's own runs stay short.
    case = Case("steady", setting_writes(
        ("MU_W",   0x7FFFFF),
        ("MU_C",   0x7FFFFF),
        ("MU_X",   0x7FFF),
        ("G_MIN",  0x7FFF),
        ("G_MAX",  0x7FFF),
        ("G_STEP", 0x0100),
        ("CTRL",   ADAPT_W | ADAPT_C | ADAPT_S | PROBE_EN),
    ))
    generator = random.Random(7)
    for _ in range(140):
        case.step(noise_frame(generator), noise_frame(generator))
    return case


def case_planted():
    # The bank model is loaded with the true path, so only W has to learn.
    writes = []
    for bank in ("PM", "XU"):
        writes += preload_writes(path_location(bank, 0, 0, 0), COEFFICIENT_ONE)
    writes += setting_writes(("MU_W", 0x600000), ("CTRL", ADAPT_W))
    case = Case("planted", writes)

    generator = random.Random(3)
    frames = 30
    references = [[noise(generator, 1), 0, 0, 0] for _ in range(frames)]
    primary = [[references[n - 2][0] >> 1 if n >= 2 else 0, 0, 0, 0] for n in range(frames)]
    case.run_closed_loop(references, primary, Acoustics({(0, 0): {2: 1.0}}))

    powers = [case.error_power(0, first, first + 9) for first in (2, 11, 20)]
    require(powers[0] > powers[1] > powers[2] and powers[2] < 0.5 * powers[0],
            "planted: residual error power does not fall: %s" % powers)
    case.summary = "error power %.5f, %.5f, %.5f in frames 2-10, 11-19, 20-28" % tuple(powers)
    return case


def case_saturate():
    # The bank model has the opposite sign of the true path. From every speaker
    # to microphone 0, taps 1 to 3 of C start at 0x7FFFFF and tap 1 of S at
    # 0x800000.
    writes = []
    for s in range(CHANNELS):
        for bank in ("PM", "XU"):
            writes += preload_writes(path_location(bank, s, s, 0), COEFFICIENT_ONE)
        for k in range(1, 4):
            writes += preload_writes(path_location("XU", s, 0, k), 0x7FFFFF)
        writes += preload_writes(path_location("PM", s, 0, 1), -0x800000)
    writes += setting_writes(
        ("MU_W",   0x7FFFFF),
        ("MU_C",   0x7FFFFF),
        ("MU_X",   0x4000),
        ("G_MIN",  0x7FFF),
        ("G_MAX",  0x7FFF),
        ("CTRL",   ADAPT_W | ADAPT_C | ADAPT_S | PROBE_EN),
    )
    case = Case("saturate", writes)

    generator = random.Random(4)
    frames = 10
    references = [noise_frame(generator) for _ in range(frames)]
    primary = [noise_frame(generator) for _ in range(frames)]
    paths = {(s, s): {2: -1.0} for s in range(CHANNELS)}
    case.run_closed_loop(references, primary, Acoustics(paths))

    counts = case.model.saturations
    accumulators = sum(count for kind, count in counts.items() if kind.startswith("accumulator"))
    require(accumulators > 0, "saturate: no accumulator saturates")
    for kind in ("error difference", "coefficient difference"):
        require(counts[kind] > 0, "saturate: no %s saturates" % kind)
    case.summary = ", ".join("%s %d" % (kind, counts[kind]) for kind in sorted(counts))
    return case


def case_identify():
    case = Case("identify", setting_writes(
        ("MU_C",   0x200000),
        ("MU_X",   0x2000),
        ("G_MIN",  0x4000),
        ("G_MAX",  0x4000),
        ("CTRL",   ADAPT_C | ADAPT_S | PROBE_EN),
    ))
    generator = random.Random(5)
    frames = 30
    references = [noise_frame(generator, 2) for _ in range(frames)]
    primary = [[references[n - 3][m] >> 3 if n >= 3 else 0 for m in range(CHANNELS)]
               for n in range(frames)]
    paths = identification_paths()
    case.run_closed_loop(references, primary, Acoustics(paths))

    aligned = misalignment(case.model, "XU", paths)
    early = misalignment(case.model, "XU", paths, -1)
    late = misalignment(case.model, "XU", paths, 1)
    require(aligned < 0.8 and aligned < early and aligned < late,
            "identify: C does not move toward the planted taps (%.3f, %.3f, %.3f)"
            % (aligned, early, late))
    case.summary = "C misalignment %.3f (%.3f and %.3f one tap off), S %.3f" % (
        aligned, early, late, misalignment(case.model, "PM", paths))
    return case


CASES = {
    "normal":   case_normal,
    "workload": case_workload,
    "steady":   case_steady,
    "planted":  case_planted,
    "saturate": case_saturate,
    "identify": case_identify,
}

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help="cases to make (default: all of %s)" % ", ".join(CASES))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("--directory", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASES:
            parser.error("unknown case %s" % name)

    stale = 0
    arguments.directory.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases or CASES:
        start = time.time()
        case = CASES[name]()
        seconds = time.time() - start
        for file_name, lines in case.files().items():
            path = arguments.directory / file_name
            text = "\n".join(lines) + "\n"
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    print("%s differs from the model" % path)
                    stale += 1
            else:
                path.write_text(text)
        print("%-9s %3d frames %6.2f s %5.1f ms/frame  %s" % (
            name, len(case.inputs), seconds, 1000 * seconds / len(case.inputs),
            case.summary))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
