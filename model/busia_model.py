# ==============================================================================
# busia_model.py
# Bit-exact frame model of the Busia-ANC core
# ==============================================================================

from collections import Counter

# ------------------------------------------------------------------------------
# Number formats
# ------------------------------------------------------------------------------

SAMPLE_BITS      = 16
COEFFICIENT_BITS = 24
ACCUMULATOR_BITS = 40

CHANNELS      = 4
CONTROL_TAPS  = 128
PATH_TAPS     = 64
PATH_DELAY    = 2
LFSR_STEPS    = 16


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def signed(word, bits):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        return word - (1 << bits)
    return word


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ------------------------------------------------------------------------------
# Probe generators
# ------------------------------------------------------------------------------

LFSR_BITS  = 31
LFSR_SEEDS = (0x12345678, 0x2468ACE1, 0x3C3C3C3D, 0x5A5A5A5B)


def lfsr_step(state):
    feedback = ((state >> 30) ^ (state >> 27)) & 1
    return ((state << 1) | feedback) & ((1 << LFSR_BITS) - 1)


# ------------------------------------------------------------------------------
# Probe gain
# ------------------------------------------------------------------------------


def limit_gain(gain, gain_min, gain_max):
    """Floor to G_MIN, then hold at G_MAX. Returns the gain and whether it was held."""
    gain = max(gain, gain_min)
    if gain > gain_max:
        return gain_max, True
    return gain, False


# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

MEMORY_DEPTHS = {
    "REF": 512,
    "CF0": 512,
    "CF1": 512,
    "FX0": 512,
    "FX1": 512,
    "FX2": 512,
    "FX3": 512,
    "PM":  512,
    "XU":  512,
    "PH":  256,
}

REFERENCE_DEPTH = 128
PROBE_DEPTH     = 64
UPPER_SHIFT     = 24


def control_location(s, r, k):
    """Memory, address and half of W[s][r][k] (half 1 is bits 47:24)."""
    return "CF%d" % (s // 2), r * CONTROL_TAPS + k, 1 - s % 2


def path_location(bank, s, m, k):
    """Memory, address and half of S[s][m][k] (bank PM) or C[s][m][k] (XU)."""
    return bank, s * 2 * PATH_TAPS + 2 * k + m // 2, 1 - m % 2


def read_half(word, half):
    return signed(word >> (UPPER_SHIFT * half), COEFFICIENT_BITS)


def write_half(word, half, value):
    shift = UPPER_SHIFT * half
    word &= ~(((1 << COEFFICIENT_BITS) - 1) << shift)
    return word | (unsigned(value, COEFFICIENT_BITS) << shift)


def pack_pair(upper, lower):
    return write_half(write_half(0, 1, upper), 0, lower)


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

ADAPT_W  = 1 << 0
ADAPT_C  = 1 << 1
ADAPT_S  = 1 << 2
PROBE_EN = 1 << 3

BIST_DONE  = 1 << 3
GAIN_LIMIT = 1 << 4

# name          address  bits  access   reset
REGISTERS = {
    "ID":       (0x00,    24,  "R",     0xA4C002),
    "CTRL":     (0x01,     4,  "RW",    0),
    "STATUS":   (0x02,     4,  "R",     0x1),
    "FLAGS":    (0x03,     5,  "W1C",   0),
    "IRQ_EN":   (0x04,     5,  "RW",    0),
    "MU_W":     (0x05,    24,  "RW",    0),
    "MU_C":     (0x06,    24,  "RW",    0),
    "MU_X":     (0x07,    16,  "RW",    0),
    "G_MIN":    (0x08,    15,  "RW",    0),
    "G_MAX":    (0x09,    15,  "RW",    0),
    "G_STEP":   (0x0A,    15,  "RW",    0),
    "LAMBDA":   (0x0B,     3,  "RW",    4),
    "BIST":     (0x0C,    10,  "START", 0),
    "FRAMES":   (0x0D,    24,  "R",     0),
    "STEP_MAX": (0x0E,    24,  "CLEAR", 0),
    "PE0":      (0x10,    16,  "R",     0),
    "PE1":      (0x11,    16,  "R",     0),
    "PE2":      (0x12,    16,  "R",     0),
    "PE3":      (0x13,    16,  "R",     0),
    "PF0":      (0x14,    16,  "R",     0),
    "PF1":      (0x15,    16,  "R",     0),
    "PF2":      (0x16,    16,  "R",     0),
    "PF3":      (0x17,    16,  "R",     0),
    "GAIN0":    (0x18,    15,  "R",     0),
    "GAIN1":    (0x19,    15,  "R",     0),
    "GAIN2":    (0x1A,    15,  "R",     0),
    "GAIN3":    (0x1B,    15,  "R",     0),
    "WIN_ADDR": (0x20,    12,  "RW",    0),
    "WIN_DATA": (0x21,    24,  "WINDOW", 0),
}

REGISTER_NAMES = {fields[0]: name for name, fields in REGISTERS.items()}

WINDOW_MEMORIES = ("CF0", "CF1", "PM", "XU")


def window_address(memory, address, half):
    return address | (half << 9) | (WINDOW_MEMORIES.index(memory) << 10)


# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

class BusiaModel:

    def __init__(self):
        self.restart()

    def restart(self, keep_registers=False):
        """Return to frame 0, as after a core reset or, with keep_registers, after BIST."""
        if not keep_registers:
            self.registers = {name: fields[3] for name, fields in REGISTERS.items()}
        self.memory = {name: [0] * depth for name, depth in MEMORY_DEPTHS.items()}
        self.lfsr = list(LFSR_SEEDS)
        self.recent_probe = [[0] * (PATH_DELAY + 1) for _ in range(CHANNELS)]
        self.probe_error = [0] * CHANNELS
        self.power_error = [0] * CHANNELS
        self.power_residual = [0] * CHANNELS
        self.gain = [0] * CHANNELS
        self.frame = 0
        self.saturations = Counter()
        self._publish_statistics()

    # --------------------------------------------------------------------------
    # Register ring
    # --------------------------------------------------------------------------

    def write_register(self, address, data):
        """Apply one ring write. Returns False where the ring answers ERR."""
        name = REGISTER_NAMES.get(address)
        if name is None:
            return False
        bits, access = REGISTERS[name][1:3]
        data = unsigned(data, bits)

        if access == "R":
            return False
        if access == "W1C":
            self.registers[name] &= ~data
        elif access == "CLEAR":
            self.registers[name] = 0
        elif access == "START":
            if data & 1:
                self.run_bist()
        elif access == "WINDOW":
            return self._write_window(data)
        else:
            self.registers[name] = data
        return True

    def read_register(self, address):
        """Return the read data, or None where the ring answers ERR."""
        name = REGISTER_NAMES.get(address)
        if name is None:
            return None
        if name == "WIN_DATA":
            memory, address, half = self._window_location()
            return unsigned(read_half(self.memory[memory][address], half), 24)
        return self.registers[name]

    def run_bist(self):
        # Every macro passes in the model, so the failure mask stays 0.
        self.restart(keep_registers=True)
        self.registers["FLAGS"] |= BIST_DONE

    def _window_location(self):
        select = self.registers["WIN_ADDR"]
        memory = WINDOW_MEMORIES[(select >> 10) & 3]
        return memory, select & 0x1FF, (select >> 9) & 1

    def _write_window(self, data):
        control = self.registers["CTRL"]
        memory, address, half = self._window_location()
        if memory in ("CF0", "CF1") and control & ADAPT_W:
            return False
        if memory in ("PM", "XU") and control & (ADAPT_C | ADAPT_S):
            return False
        words = self.memory[memory]
        words[address] = write_half(words[address], half, signed(data, 24))
        return True

    # --------------------------------------------------------------------------
    # Helpers
    # --------------------------------------------------------------------------

    def _saturate(self, kind, value, bits):
        result = sat(value, bits)
        if result != value:
            self.saturations[kind] += 1
        return result

    def _accumulate(self, name, total, product):
        return self._saturate("accumulator " + name, total + product, ACCUMULATOR_BITS)

    def _reference(self, r, j):
        word = self.memory["REF"][r * REFERENCE_DEPTH + j % REFERENCE_DEPTH]
        return signed(word, SAMPLE_BITS)

    def _probe(self, s, j):
        age = self.frame - j
        if age <= PATH_DELAY:
            return self.recent_probe[s][age]
        return signed(self.memory["PH"][s * PROBE_DEPTH + j % PROBE_DEPTH], SAMPLE_BITS)

    def _filtered(self, r, s, j):
        word = self.memory["FX%d" % s][r * REFERENCE_DEPTH + j % REFERENCE_DEPTH]
        return [signed(word >> (SAMPLE_BITS * m), SAMPLE_BITS) for m in range(CHANNELS)]

    def _read_path_bank(self, bank, s, k):
        words = self.memory[bank]
        base = s * 2 * PATH_TAPS + 2 * k
        coefficients = []
        for p in range(2):
            coefficients += [read_half(words[base + p], 1), read_half(words[base + p], 0)]
        return coefficients

    def _write_path_bank(self, bank, s, k, coefficients):
        words = self.memory[bank]
        base = s * 2 * PATH_TAPS + 2 * k
        for p in range(2):
            words[base + p] = pack_pair(coefficients[2 * p], coefficients[2 * p + 1])

    def _read_control(self, r, k):
        address = r * CONTROL_TAPS + k
        upper = self.memory["CF0"][address]
        lower = self.memory["CF1"][address]
        return [read_half(upper, 1), read_half(upper, 0), read_half(lower, 1), read_half(lower, 0)]

    def _write_control(self, r, k, coefficients):
        address = r * CONTROL_TAPS + k
        self.memory["CF0"][address] = pack_pair(coefficients[0], coefficients[1])
        self.memory["CF1"][address] = pack_pair(coefficients[2], coefficients[3])

    def _publish_statistics(self):
        for channel in range(CHANNELS):
            self.registers["PE%d" % channel] = self.power_error[channel]
            self.registers["PF%d" % channel] = self.power_residual[channel]
            self.registers["GAIN%d" % channel] = self.gain[channel]

    # --------------------------------------------------------------------------
    # Frame step
    # --------------------------------------------------------------------------

    def step(self, references, errors):
        """Run the step of one accepted frame and return a[0..3]."""
        for sample in list(references) + list(errors):
            if sat(sample, SAMPLE_BITS) != sample:
                raise ValueError("input sample %d is not a 16-bit value" % sample)
        n = self.frame

        # registers at step start
        control = self.registers["CTRL"]
        settings = {
            "adapt_w":     bool(control & ADAPT_W),
            "adapt_c":     bool(control & ADAPT_C),
            "adapt_s":     bool(control & ADAPT_S),
            "probe_en":    bool(control & PROBE_EN),
            "mu_w":        signed(self.registers["MU_W"], 24),
            "mu_c":        signed(self.registers["MU_C"], 24),
            "mu_x":        signed(self.registers["MU_X"], 16),
            "gain_min":    self.registers["G_MIN"],
            "gain_max":    self.registers["G_MAX"],
            "gain_step":   self.registers["G_STEP"],
            "lambda":      self.registers["LAMBDA"],
        }

        # probe samples
        for s in range(CHANNELS):
            for _ in range(LFSR_STEPS):
                self.lfsr[s] = lfsr_step(self.lfsr[s])
            raw = signed(self.lfsr[s], SAMPLE_BITS)
            probe = (raw * self.gain[s]) >> 15 if settings["probe_en"] else 0
            self.recent_probe[s] = [probe] + self.recent_probe[s][:PATH_DELAY]

        # scaled errors
        scaled_w = [self._saturate("scaled error", rnd(settings["mu_w"] * errors[m], 15), 24)
                    for m in range(CHANNELS)]
        scaled_c = [self._saturate("scaled error", rnd(settings["mu_c"] * self.probe_error[m], 15), 24)
                    for m in range(CHANNELS)]

        # new references
        for r in range(CHANNELS):
            address = r * REFERENCE_DEPTH + n % REFERENCE_DEPTH
            self.memory["REF"][address] = unsigned(references[r], SAMPLE_BITS)

        residual = self._path_pass(errors, scaled_c, settings)
        outputs = self._control_pass(scaled_w, settings)
        self._update_statistics(errors, residual, settings)

        self.frame += 1
        self.registers["FRAMES"] = unsigned(self.registers["FRAMES"] + 1, 24)
        return outputs

    def _path_pass(self, errors, scaled_c, settings):
        n = self.frame
        mu_x = settings["mu_x"]
        sum_c = [0] * CHANNELS
        sum_s = [0] * CHANNELS

        for s in range(CHANNELS):
            filtered = [[0] * CHANNELS for _ in range(CHANNELS)]
            for k in range(PATH_TAPS):
                probe = self._probe(s, n - PATH_DELAY - k)
                older_probe = self._probe(s, n - PATH_DELAY - 1 - k)
                taps = [self._reference(r, n - PATH_DELAY - k) for r in range(CHANNELS)]
                cross = self._read_path_bank("XU", s, k)
                path_model = self._read_path_bank("PM", s, k)
                new_cross = list(cross)
                new_path_model = list(path_model)

                for m in range(CHANNELS):
                    sum_c[m] = self._accumulate("dC", sum_c[m], cross[m] * probe)
                    sum_s[m] = self._accumulate("dS", sum_s[m], path_model[m] * probe)
                    for r in range(CHANNELS):
                        filtered[r][m] = self._accumulate("xf", filtered[r][m], path_model[m] * taps[r])

                    if settings["adapt_c"]:
                        change = rnd(scaled_c[m] * older_probe, 18)
                        new_cross[m] = self._saturate("coefficient", cross[m] + change, 24)
                    if settings["adapt_s"]:
                        difference = self._saturate("coefficient difference", cross[m] - path_model[m], 24)
                        change = rnd(difference * mu_x, 15)
                        new_path_model[m] = self._saturate("coefficient", path_model[m] + change, 24)

                self._write_path_bank("XU", s, k, new_cross)
                self._write_path_bank("PM", s, k, new_path_model)

            # filtered references of frame n
            for r in range(CHANNELS):
                word = 0
                for m in range(CHANNELS):
                    value = self._saturate("sample", rnd(filtered[r][m], 20), 16)
                    word |= unsigned(value, SAMPLE_BITS) << (SAMPLE_BITS * m)
                self.memory["FX%d" % s][r * REFERENCE_DEPTH + n % REFERENCE_DEPTH] = word

        # probe errors
        residual = [0] * CHANNELS
        for m in range(CHANNELS):
            estimate_c = self._saturate("sample", rnd(sum_c[m], 20), 16)
            estimate_s = self._saturate("sample", rnd(sum_s[m], 20), 16)
            self.probe_error[m] = self._saturate("error difference", errors[m] - estimate_c, 16)
            residual[m] = self._saturate("error difference", errors[m] - estimate_s, 16)

        # probe history
        for s in range(CHANNELS):
            address = s * PROBE_DEPTH + (n - PATH_DELAY) % PROBE_DEPTH
            self.memory["PH"][address] = unsigned(self.recent_probe[s][PATH_DELAY], SAMPLE_BITS)

        return residual

    def _control_pass(self, scaled_w, settings):
        n = self.frame
        sum_y = [0] * CHANNELS

        for r in range(CHANNELS):
            for k in range(CONTROL_TAPS):
                tap = self._reference(r, n - k)
                control = self._read_control(r, k)
                filtered = [self._filtered(r, s, n - k) for s in range(CHANNELS)]

                for s in range(CHANNELS):
                    sum_y[s] = self._accumulate("y", sum_y[s], control[s] * tap)
                    update = 0
                    for m in range(CHANNELS):
                        update = self._accumulate("u", update, scaled_w[m] * filtered[s][m])
                    if settings["adapt_w"]:
                        control[s] = self._saturate("coefficient", control[s] - rnd(update, 18), 24)

                self._write_control(r, k, control)

        outputs = []
        for s in range(CHANNELS):
            value = rnd(sum_y[s], 20) + self.recent_probe[s][0]
            outputs.append(self._saturate("output", value, 16))
        return outputs

    def _update_statistics(self, errors, residual, settings):
        smoothing = settings["lambda"]
        for m in range(CHANNELS):
            power = (errors[m] * errors[m]) >> 15
            self.power_error[m] += (power - self.power_error[m]) >> smoothing
            power = (residual[m] * residual[m]) >> 15
            self.power_residual[m] += (power - self.power_residual[m]) >> smoothing

        for s in range(CHANNELS):
            if 2 * self.power_residual[s] >= self.power_error[s]:
                gain = self.gain[s] + settings["gain_step"]
            else:
                gain = self.gain[s] - settings["gain_step"]
            self.gain[s], held = limit_gain(gain, settings["gain_min"], settings["gain_max"])
            if held:
                self.registers["FLAGS"] |= GAIN_LIMIT

        self._publish_statistics()
