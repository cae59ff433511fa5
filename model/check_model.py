#!/usr/bin/env python3
# ==============================================================================
# check_model.py
# Self-checks of the Busia-ANC reference model
# ==============================================================================

import argparse
import random
import sys
import time

import busia_model
from busia_model import (ADAPT_C, ADAPT_S, ADAPT_W, CHANNELS, GAIN_LIMIT, LFSR_SEEDS,
                         PATH_DELAY, PROBE_EN, REGISTERS, BusiaModel, path_location,
                         signed, window_address)
from make_cases import (COEFFICIENT_ONE, FULL_SCALE, Acoustics, identification_paths,
                        misalignment, noise, preload_writes, setting_writes)

FAULTS = {
    "sign":       "DR-1 loads the bank model with the opposite sign of the true path",
    "delay":      "the path banks pair tap k with frame n-k, as before DR-2",
    "saturation": "sat wraps around instead of clamping",
    "rounding":   "rnd truncates instead of rounding half up",
    "lfsr":       "the probe LFSR taps bit 26 instead of bit 27",
    "gain_limit": "GAIN_LIMIT compares the gain with G_MAX before the G_MIN floor",
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------


def insert_fault(fault):
    if fault == "saturation":
        busia_model.sat = lambda value, bits: signed(value, bits)
    elif fault == "rounding":
        busia_model.rnd = lambda value, bits: value >> bits
    elif fault == "lfsr":
        busia_model.lfsr_step = lambda state: (
            ((state << 1) | (((state >> 30) ^ (state >> 26)) & 1)) & ((1 << 31) - 1))
    elif fault == "gain_limit":
        busia_model.limit_gain = lambda gain, gain_min, gain_max: (
            min(max(gain, gain_min), gain_max), gain > gain_max)
    elif fault == "delay":
        probe = BusiaModel._probe
        BusiaModel._probe = lambda model, s, j: probe(model, s, j + PATH_DELAY)


def configured_model(writes):
    model = BusiaModel()
    for address, data in writes:
        if not model.write_register(address, data):
            raise ValueError("write %02X <- %06X refused" % (address, data))
    return model


# ------------------------------------------------------------------------------
# Unit checks
# ------------------------------------------------------------------------------

def check_saturation():
    sat = busia_model.sat
    cases = [
        (sat(1 << 23, 24),          (1 << 23) - 1),
        (sat(-(1 << 23) - 1, 24),   -(1 << 23)),
        (sat(-1234, 24),            -1234),
        (sat(3 << 39, 40),          (1 << 39) - 1),
        (sat(-70000, 16),           -32768),
    ]
    failed = [index for index, (result, expected) in enumerate(cases) if result != expected]
    return not failed, "%d of %d values wrong" % (len(failed), len(cases))


def check_rounding():
    rnd = busia_model.rnd
    cases = [
        (rnd(3, 1),                 2),
        (rnd(-3, 1),                -1),
        (rnd(6, 2),                 2),
        (rnd(-6, 2),                -1),
        (rnd(-5, 2),                -1),
        (rnd(-1, 15),               0),
        (rnd((1 << 39) - 1, 20),    1 << 19),
        (rnd(-(1 << 39), 20),       -(1 << 19)),
    ]
    failed = [index for index, (result, expected) in enumerate(cases) if result != expected]
    return not failed, "%d of %d values wrong" % (len(failed), len(cases))


def reference_lfsr(seed, steps):
    """Bit list of the register, bit i of the state at index i."""
    bits = [(seed >> i) & 1 for i in range(31)]
    for _ in range(steps):
        bits = [bits[30] ^ bits[27]] + bits[:30]
    return sum(bit << i for i, bit in enumerate(bits))


def lfsr_power(columns, exponent):
    def apply(matrix, vector):
        result = 0
        for i, column in enumerate(matrix):
            if vector >> i & 1:
                result ^= column
        return result

    result = [1 << i for i in range(31)]
    while exponent:
        if exponent & 1:
            result = [apply(columns, column) for column in result]
        columns = [apply(columns, column) for column in columns]
        exponent >>= 1
    return result


def check_lfsr():
    # 16 steps per frame against a plain bit list
    mismatches = 0
    for seed in LFSR_SEEDS:
        state = seed
        for frame in range(1, 65):
            for _ in range(16):
                state = busia_model.lfsr_step(state)
            mismatches += state != reference_lfsr(seed, 16 * frame)

    # probe samples at the outputs of an idle model
    model = configured_model(setting_writes(("G_MIN", 0x7FFF), ("G_MAX", 0x7FFF), ("CTRL", PROBE_EN)))
    for frame in range(1, 21):
        outputs = model.step([0] * CHANNELS, [0] * CHANNELS)
        if frame == 1:
            continue
        for s in range(CHANNELS):
            raw = signed(reference_lfsr(LFSR_SEEDS[s], 16 * frame), 16)
            mismatches += outputs[s] != (raw * 0x7FFF) >> 15

    # 2^31 - 1 is prime, so a register that returns after that many steps
    # and not after one has the full period.
    columns = [busia_model.lfsr_step(1 << i) for i in range(31)]
    identity = [1 << i for i in range(31)]
    full_period = lfsr_power(columns, (1 << 31) - 1) == identity and columns != identity

    passed = mismatches == 0 and full_period
    return passed, "%d mismatches, %s period" % (mismatches, "full" if full_period else "short")


# ------------------------------------------------------------------------------
# Design review cases
# ------------------------------------------------------------------------------

def planted_single_path(model_sign, frames, window):
    writes = []
    for bank in ("PM", "XU"):
        writes += preload_writes(path_location(bank, 0, 0, 0), model_sign * COEFFICIENT_ONE)
    writes += setting_writes(("MU_W", 0x0C0000), ("CTRL", ADAPT_W))
    model = configured_model(writes)
    acoustics = Acoustics({(0, 0): {2: 1.0}})

    generator = random.Random(11)
    references = []
    powers = []
    total = 0.0
    for n in range(frames):
        references.append(noise(generator, 1))
        primary = references[n - 2] >> 1 if n >= 2 else 0
        errors = acoustics.errors([primary, 0, 0, 0])
        acoustics.record(model.step([references[n], 0, 0, 0], errors))
        total += (errors[0] / FULL_SCALE) ** 2
        if n % window == window - 1:
            powers.append(total / window)
            total = 0.0
    return powers


def check_control_sign(fault):
    sign = -1 if fault == "sign" else 1
    falling = planted_single_path(sign, 300, 50)
    rising = planted_single_path(-sign, 300, 50)

    converges = all(later < earlier for earlier, later in zip(falling, falling[1:]))
    converges = converges and falling[-1] < 0.2 * falling[0]
    diverges = rising[-1] > 4 * rising[0]
    detail = "error power by 50 frames %s, with the opposite sign %s" % (
        " ".join("%.2e" % power for power in falling),
        " ".join("%.2e" % power for power in rising))
    return converges and diverges, detail


def check_identification():
    paths = identification_paths()
    model = configured_model(setting_writes(
        ("MU_C",  0x060000),
        ("MU_X",  0x2000),
        ("G_MIN", 0x4000),
        ("G_MAX", 0x4000),
        ("CTRL",  ADAPT_C | ADAPT_S | PROBE_EN),
    ))
    acoustics = Acoustics(paths)
    for _ in range(1000):
        acoustics.record(model.step([0] * CHANNELS, acoustics.errors([0] * CHANNELS)))

    worst_planted = 0.0
    worst_early = 0.0
    for bank in ("XU", "PM"):
        for (s, m), taps in paths.items():
            onset = min(taps)
            for k in range(64):
                memory, address, half = path_location(bank, s, m, k)
                value = busia_model.read_half(model.memory[memory][address], half) / COEFFICIENT_ONE
                delay = k + PATH_DELAY
                if delay in taps:
                    worst_planted = max(worst_planted, abs(value - taps[delay]))
                elif delay < onset:
                    worst_early = max(worst_early, abs(value))

    fit = {bank: misalignment(model, bank, paths) for bank in ("XU", "PM")}
    passed = worst_planted < 0.03 and worst_early < 0.03 and max(fit.values()) < 0.1
    detail = ("misalignment C %.4f S %.4f, worst planted tap error %.4f, "
              "worst tap before the first delay %.4f" % (fit["XU"], fit["PM"], worst_planted, worst_early))
    return passed, detail


def check_difference_saturation():
    extreme = busia_model.sat(0x7FFFFF - (-0x800000), 24) == 0x7FFFFF

    writes = preload_writes(path_location("XU", 0, 0, 5), 0x7FFFFF)
    writes += preload_writes(path_location("PM", 0, 0, 5), -0x800000)
    writes += setting_writes(("MU_X", 0x4000), ("CTRL", ADAPT_S))
    model = configured_model(writes)
    model.step([0] * CHANNELS, [0] * CHANNELS)
    memory, address, half = path_location("PM", 0, 0, 5)
    model.write_register(REGISTERS["WIN_ADDR"][0], window_address(memory, address, half))
    updated = model.read_register(REGISTERS["WIN_DATA"][0])

    passed = extreme and updated == 0xC00000
    return passed, "sat_24(C - S) %s, S after one step %06X (0xC00000 expected)" % (
        "0x7FFFFF" if extreme else "wrong", updated)


def gain_update(model, gain, raising, gain_min, gain_max, gain_step):
    """One statistics update from the given gains. Returns GAIN_LIMIT and the new gains."""
    model.gain = list(gain)
    model.power_error = [0] * CHANNELS
    model.power_residual = [0] * CHANNELS
    model.registers["FLAGS"] = 0
    errors = [0 if rises else 0x4000 for rises in raising]
    settings = {"lambda": 0, "gain_min": gain_min, "gain_max": gain_max, "gain_step": gain_step}
    model._update_statistics(errors, [0] * CHANNELS, settings)
    return model.registers["FLAGS"] & GAIN_LIMIT, model.gain


def check_gain_limit():
    flags = REGISTERS["FLAGS"][0]
    failed = []

    # zero inputs give Pe = Pf = 0, so every update raises
    model = configured_model(setting_writes(("G_MIN", 0x1000), ("G_MAX", 0x1800), ("G_STEP", 0x0800)))
    seen = []
    for _ in range(3):
        model.step([0] * CHANNELS, [0] * CHANNELS)
        seen.append(model.read_register(flags))
    if seen != [0, 0, GAIN_LIMIT] or model.gain != [0x1800] * CHANNELS:
        failed.append("raising from reset")
    model.write_register(flags, 0xFFFFEF)
    kept = model.read_register(flags)
    model.write_register(flags, GAIN_LIMIT)
    if kept != GAIN_LIMIT or model.read_register(flags) != 0:
        failed.append("write 1 to clear")

    # one speaker over G_MAX at a time
    up = [True] * CHANNELS
    down = [False] * CHANNELS
    for s in range(CHANNELS):
        gain = [0x2000] * CHANNELS
        gain[s] = 0x2E00
        expected = [0x2400] * CHANNELS
        expected[s] = 0x3000
        if gain_update(model, gain, up, 0x1000, 0x3000, 0x0400) != (GAIN_LIMIT, expected):
            failed.append("speaker %d held" % s)
    if gain_update(model, [0x2000] * CHANNELS, up, 0x1000, 0x3000, 0x0400)[0]:
        failed.append("unlimited raise")
    if gain_update(model, [0x1200] * CHANNELS, down, 0x1000, 0x3000, 0x0400) != (0, [0x1000] * CHANNELS):
        failed.append("held at G_MIN")

    # G_MIN above G_MAX, lowering and raising alike
    for raising in (down, up):
        if gain_update(model, [0x3000] * CHANNELS, raising, 0x4000, 0x3000, 0x0400) != (GAIN_LIMIT, [0x3000] * CHANNELS):
            failed.append("G_MIN above G_MAX, %s" % ("raising" if raising[0] else "lowering"))

    return not failed, "wrong: " + ", ".join(failed) if failed else "held at G_MAX on each speaker, never at G_MIN"


CHECKS = [
    ("sat",   lambda fault: check_saturation()),
    ("rnd",   lambda fault: check_rounding()),
    ("lfsr",  lambda fault: check_lfsr()),
    ("DR-1",  check_control_sign),
    ("DR-2",  lambda fault: check_identification()),
    ("DR-3",  lambda fault: check_difference_saturation()),
    ("R12-6", lambda fault: check_gain_limit()),
]

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Run the reference model's own checks.")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="insert a known fault, which must make a check fail: "
                        + "; ".join("%s: %s" % item for item in sorted(FAULTS.items())))
    parser.add_argument("--only", nargs="+", choices=[name for name, _ in CHECKS],
                        help="run only these checks")
    arguments = parser.parse_args()
    insert_fault(arguments.fault)

    failures = 0
    for name, check in CHECKS:
        if arguments.only and name not in arguments.only:
            continue
        start = time.time()
        passed, detail = check(arguments.fault)
        failures += not passed
        print("%s %-5s %6.1f s  %s" % ("PASS" if passed else "FAIL", name, time.time() - start, detail))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
