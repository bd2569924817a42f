#!/usr/bin/env python3
"""Kalman engine model

Bit-exact model of cmcu_kalman. It executes the same microprogram as the
RTL sequencer, with the same multiply, addend, accumulate, shift, round and
saturate semantics, so every word written to u_kram_a and u_kram_b and every
kf_* output agrees with the RTL bit for bit.

Use:

    engine = KalmanEngine(channels=4)
    engine.load_params(words)        # optional, CHANNELS*8 KPARAM words
    outputs = engine.run_epoch(meas_phase, meas_ok, enable)

run_epoch() takes one list entry per channel and returns a list of dicts with
the keys phase, freq, var, valid, jump and seeded (the kf_* outputs after the
epoch). engine.writes lists every engine write of that epoch as tuples
(ram, address, data), ram being "a" or "b", in the order the RTL makes them.
engine.ram_a and engine.ram_b are the RAM images.

For one channel alone, kalman_epoch(state, z, z_ok, params) returns
(state, outputs), where state is a ChannelState and params the eight KPARAM
words of the channel.

ram_init(channels) gives the reset contents of both RAMs. The microprogram is
PROGRAM, and "python3 model/kalman.py rom" writes the RTL ROM
(rtl/cmcu_kalman_rom.sv) from it. "python3 model/kalman.py selftest" runs the
convergence checks. "python3 model/kalman.py gaps 1 2 18" prints
carried_gap() and clamp_gap() for 1, 2 and 18 updates since seeding.
"""

import copy
import sys

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# u_kram_a word offsets within a channel block of 32 words
PHASE = 0
PHASE_FRACTION = 1
FREQ = 2
DRIFT = 3
P00 = 4
P01 = 5
P02 = 6
P11 = 7
P12 = 8
P22 = 9
INNOVATION = 10
VARIANCE = 11
NORM0 = 12
NORM1 = 13
NORM2 = 14
T00 = 15
T01 = 16
T02 = 17
T11 = 18
T12 = 19
T22 = 20

# u_kram_b word offsets within a channel block of 16 words
Q_PHASE = 0
Q_FREQ = 1
Q_DRIFT = 2
R_MEAS = 3
GATE = 4
REINF_PHASE = 5
REINF_FREQ = 6
REINF_DRIFT = 7
GAIN0 = 8
GAIN1 = 9
GAIN2 = 10

KPARAM_NAMES = ["Q_PHASE", "Q_FREQ", "Q_DRIFT", "R_MEAS", "GATE",
                "REINF_PHASE", "REINF_FREQ", "REINF_DRIFT"]

# KPARAM reset values (also the staging reset values)
KPARAM_DEFAULTS = [
    0x00000100,  # Q_PHASE      1/16 LSB^2
    0x00000010,  # Q_FREQ       1/256 (LSB/epoch)^2
    0x00000000,  # Q_DRIFT      0
    0x00004000,  # R_MEAS       4 LSB^2
    0x00040000,  # GATE         64
    0x01000000,  # REINF_PHASE  2^12 LSB^2
    0x40000000,  # REINF_FREQ   2^18 (LSB/epoch)^2
    0x00000100,  # REINF_DRIFT  1/16 (LSB/epoch^2)^2
]

RECIP_MAX = (1 << 23) - 1

# Normalizing operations hold their addend at this limit, so that (ADDEND_LIMIT << 16) plus the largest rounding
# constant 2^25 stays below 2^47 and the 48-bit accumulator cannot wrap
ADDEND_LIMIT = (1 << 31) - (1 << 9) - 1

# Micro-instruction field codes
CONTROL = {"op": 0, "drain": 1, "waitdiv": 2, "branch_nomeas": 3, "branch_nojump": 4, "end": 5}
A_SELECT = {None: 0, "ra": 1, "rb": 2}
A_MODE = {"lo24": 0, "hi24": 1, "u23": 2}
B_SELECT = {"one": 0, "ra_lo24": 1, "ra_hi24": 2, "recip": 3}
ADD_SELECT = {None: 0, "ra": 1, "rb": 2, "meas": 3}
ADD_SHIFT = {0: 0, 1: 1, 2: 2, 8: 3, 16: 4}
PRODUCT_SHIFT = {0: 0, 6: 1, 14: 2}
LZ_MODE = {None: 0, "add": 1, "sub": 2}
SATURATION = {"sat32": 0, "nonneg": 1, "sat24": 2, "wrap": 3, "low16": 4}
OUTPUT = {None: 0, "phase": 1, "freq": 2, "var": 3}

# Field layout of the ROM word, least significant first (name, width)
FIELDS = [
    ("control", 3), ("target", 7), ("ra_enable", 1), ("ra_address", 5),
    ("rb_enable", 1), ("rb_address", 4), ("a_select", 2), ("a_mode", 2),
    ("b_select", 2), ("add_select", 2), ("add_shift", 3), ("add_negate", 1),
    ("product_shift", 2), ("product_negate", 1), ("load", 1), ("round", 1),
    ("shift", 6), ("lz_mode", 2), ("saturation", 3), ("write", 1),
    ("write_ram", 1), ("write_address", 5), ("div_start", 1), ("test", 1),
    ("output", 2), ("clamp", 1),
]
WORD_BITS = sum(width for _, width in FIELDS)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def op(ra=None, rb=None, a=None, a_mode="lo24", b="one", add=None, add_shift=0,
       add_negate=False, product_shift=0, product_negate=False, load=False,
       round=False, shift=0, lz=None, sat="sat32", write=None, div_start=False,
       test=False, out=None, clamp=False, note=""):
    return dict(control="op", ra=ra, rb=rb, a=a, a_mode=a_mode, b=b, add=add,
                add_shift=add_shift, add_negate=add_negate, clamp=clamp,
                product_shift=product_shift, product_negate=product_negate,
                load=load, round=round, shift=shift, lz=lz, sat=sat,
                write=write, div_start=div_start, test=test, out=out, note=note)


def control(kind, target=None, note=""):
    return dict(control=kind, target=target, note=note)


def label(name):
    return dict(control="label", name=name)


def _covariance_sum(target, terms, qparam=None, sat="sat32", out=None):
    """One predicted covariance word: the sum of shifted old words plus Q."""
    program = []
    for index, (word, shift) in enumerate(terms):
        last = index == len(terms) - 1
        first = index == 0
        program.append(op(
            ra=word, add="ra", add_shift=shift, load=first,
            rb=qparam if first and qparam is not None else None,
            a="rb" if first and qparam is not None else None,
            a_mode="u23",
            sat=sat, write=("a", target) if last else None,
            out=out if last else None))
    return program


# Normalized column 0: P_i0 * 2^(lz-10), rounded, 24 bits
def _normalize(source, target):
    return op(ra=source, add="ra", add_shift=16, clamp=True, load=True, round=True,
              shift=26, lz="sub", sat="sat24", write=("a", target))


# Gain: norm * recip / 2^22, Q1.22
def _gain(source, target):
    return op(ra=source, a="ra", b="recip", load=True, round=True, shift=22,
              sat="sat24", write=("b", target))


# Correction: gain * norm / 2^(12+lz), covariance format
def _correction(gain, norm, target):
    return op(rb=gain, a="rb", ra=norm, b="ra_lo24", load=True, round=True,
              shift=12, lz="add", write=("a", target))


def _covariance_update(word, correction, sat):
    return [op(ra=word, add="ra", load=True),
            op(ra=correction, add="ra", add_negate=True, sat=sat, write=("a", word),
               out="var" if word == P00 else None)]


PROGRAM = [
    # Seed from the first valid measurement
    label("seed"),
    op(add="meas", load=True, sat="wrap", write=("a", PHASE), out="phase"),
    op(load=True, sat="low16", write=("a", PHASE_FRACTION)),
    op(write=("a", FREQ), out="freq"),
    op(write=("a", DRIFT)),
    op(rb=REINF_PHASE, add="rb", load=True, sat="nonneg", write=("a", P00), out="var"),
    op(rb=REINF_FREQ, add="rb", load=True, sat="nonneg", write=("a", P11)),
    op(rb=REINF_DRIFT, add="rb", load=True, sat="nonneg", write=("a", P22)),
    op(load=True, write=("a", P01)),
    op(write=("a", P02)),
    op(write=("a", P12)),
    control("end"),

    # Predict phase: p + f + a, 48 bits with 16 fraction bits, modular
    label("predict"),
    op(ra=PHASE, add="ra", add_shift=16, load=True),
    op(ra=PHASE_FRACTION, add="ra"),
    op(ra=FREQ, add="ra"),
    op(ra=DRIFT, a="ra", a_mode="hi24", b="one", sat="wrap", shift=16,
       write=("a", PHASE), out="phase"),
    op(sat="low16", write=("a", PHASE_FRACTION)),

    # Predict frequency: f + 2a, 24 fraction bits
    op(ra=FREQ, add="ra", add_shift=8, load=True, round=True, shift=8),
    op(ra=DRIFT, add="ra", add_shift=1, shift=8, write=("a", FREQ), out="freq"),

    # Predict covariance: F P F^T + Q
    *_covariance_sum(P00, [(P00, 0), (P01, 1), (P02, 1), (P11, 0), (P12, 1), (P22, 0)],
                     qparam=Q_PHASE, sat="nonneg", out="var"),
    *_covariance_sum(P01, [(P01, 0), (P02, 1), (P11, 0), (P12, 1), (P12, 0), (P22, 1)]),
    *_covariance_sum(P02, [(P02, 0), (P12, 0), (P22, 0)]),
    *_covariance_sum(P11, [(P11, 0), (P12, 2), (P22, 2)], qparam=Q_FREQ, sat="nonneg"),
    *_covariance_sum(P12, [(P12, 0), (P22, 1)]),
    *_covariance_sum(P22, [(P22, 0)], qparam=Q_DRIFT, sat="nonneg"),
    control("branch_nomeas", "done"),

    # Innovation y = z - p, 8 fraction bits, 24 bits
    op(add="meas", add_shift=16, load=True, round=True, shift=8),
    op(ra=PHASE, add="ra", add_shift=16, add_negate=True, shift=8),
    op(ra=PHASE_FRACTION, add="ra", add_negate=True, shift=8, sat="sat24",
       write=("a", INNOVATION)),

    # Innovation variance S = P00 + R, start the reciprocal
    op(ra=P00, add="ra", rb=R_MEAS, a="rb", a_mode="u23", load=True, sat="nonneg",
       write=("a", VARIANCE), div_start=True),
    control("drain"),

    # Innovation test: y^2 - GATE * S > 0
    op(ra=INNOVATION, a="ra", b="ra_lo24", load=True),
    op(ra=VARIANCE, b="ra_hi24", rb=GATE, a="rb", a_mode="u23", product_negate=True,
       test=True),
    control("drain"),
    control("branch_nojump", "gain"),

    # Reinflate the covariance and restart the reciprocal
    op(rb=REINF_PHASE, add="rb", load=True, sat="nonneg", write=("a", P00)),
    op(rb=REINF_FREQ, add="rb", load=True, sat="nonneg", write=("a", P11)),
    op(rb=REINF_DRIFT, add="rb", load=True, sat="nonneg", write=("a", P22)),
    op(load=True, write=("a", P01)),
    op(write=("a", P02)),
    op(write=("a", P12)),
    control("drain"),
    op(ra=P00, add="ra", rb=R_MEAS, a="rb", a_mode="u23", load=True, sat="nonneg",
       write=("a", VARIANCE), div_start=True),

    # Restart the drift at 0 as a seed does. The op issues while the divider works, so it costs no cycle.
    op(load=True, write=("a", DRIFT)),

    # Gains K = P[:,0] / S
    label("gain"),
    control("waitdiv"),
    _normalize(P00, NORM0),
    _normalize(P01, NORM1),
    _normalize(P02, NORM2),
    control("drain"),
    _gain(NORM0, GAIN0),
    _gain(NORM1, GAIN1),
    _gain(NORM2, GAIN2),
    control("drain"),

    # Covariance corrections K_i * P_0j
    _correction(GAIN0, NORM0, T00),
    _correction(GAIN0, NORM1, T01),
    _correction(GAIN0, NORM2, T02),
    _correction(GAIN1, NORM1, T11),
    _correction(GAIN1, NORM2, T12),
    _correction(GAIN2, NORM2, T22),

    # State update x + K y
    op(rb=GAIN0, a="rb", ra=INNOVATION, b="ra_lo24", product_shift=14, load=True),
    op(ra=PHASE, add="ra", add_shift=16),
    op(ra=PHASE_FRACTION, add="ra", sat="wrap", shift=16, write=("a", PHASE), out="phase"),
    op(sat="low16", write=("a", PHASE_FRACTION)),
    op(rb=GAIN1, a="rb", ra=INNOVATION, b="ra_lo24", product_shift=14, load=True),
    op(ra=FREQ, add="ra", write=("a", FREQ), out="freq"),
    op(rb=GAIN2, a="rb", ra=INNOVATION, b="ra_lo24", product_shift=6, load=True),
    op(ra=DRIFT, add="ra", write=("a", DRIFT)),

    # Covariance update P - K P[0,:]
    *_covariance_update(P00, T00, "nonneg"),
    *_covariance_update(P01, T01, "sat32"),
    *_covariance_update(P02, T02, "sat32"),
    *_covariance_update(P11, T11, "nonneg"),
    *_covariance_update(P12, T12, "sat32"),
    *_covariance_update(P22, T22, "nonneg"),

    label("done"),
    control("end"),
]


def assemble(program=PROGRAM):
    """Resolve labels; return (instructions, labels)."""
    instructions = []
    labels = {}
    for entry in program:
        if entry["control"] == "label":
            labels[entry["name"]] = len(instructions)
        else:
            instructions.append(entry)
    return instructions, labels


INSTRUCTIONS, LABELS = assemble()


def encode(instruction, labels=LABELS):
    """Pack one instruction into the ROM word."""
    values = dict((name, 0) for name, _ in FIELDS)
    values["control"] = CONTROL[instruction["control"]]
    if instruction["control"] != "op":
        if instruction.get("target") is not None:
            values["target"] = labels[instruction["target"]]
    else:
        values["ra_enable"] = int(instruction["ra"] is not None)
        values["ra_address"] = instruction["ra"] or 0
        values["rb_enable"] = int(instruction["rb"] is not None)
        values["rb_address"] = instruction["rb"] or 0
        values["a_select"] = A_SELECT[instruction["a"]]
        values["a_mode"] = A_MODE[instruction["a_mode"]]
        values["b_select"] = B_SELECT[instruction["b"]]
        values["add_select"] = ADD_SELECT[instruction["add"]]
        values["add_shift"] = ADD_SHIFT[instruction["add_shift"]]
        values["add_negate"] = int(instruction["add_negate"])
        values["clamp"] = int(instruction["clamp"])
        values["product_shift"] = PRODUCT_SHIFT[instruction["product_shift"]]
        values["product_negate"] = int(instruction["product_negate"])
        # The MAC has one carry-in for negation
        assert not (instruction["product_negate"] and instruction["add_negate"])
        values["load"] = int(instruction["load"])
        values["round"] = int(instruction["round"])
        values["shift"] = instruction["shift"]
        values["lz_mode"] = LZ_MODE[instruction["lz"]]
        values["saturation"] = SATURATION[instruction["sat"]]
        if instruction["write"] is not None:
            values["write"] = 1
            values["write_ram"] = int(instruction["write"][0] == "b")
            values["write_address"] = instruction["write"][1]
        values["div_start"] = int(instruction["div_start"])
        values["test"] = int(instruction["test"])
        values["output"] = OUTPUT[instruction["out"]]
    word = 0
    position = 0
    for name, width in FIELDS:
        assert 0 <= values[name] < (1 << width), (name, values[name])
        word |= values[name] << position
        position += width
    return word


def describe(instruction, rounded=None):
    """Short text of one instruction for the ROM listing and the documentation."""
    if rounded is None:
        rounded = instruction.get("round")
    kind = instruction["control"]
    if kind != "op":
        text = kind
        if instruction.get("target"):
            text += " " + instruction["target"]
        return text
    names_a = {PHASE: "p", PHASE_FRACTION: "p_frac", FREQ: "f", DRIFT: "a",
               P00: "P00", P01: "P01", P02: "P02", P11: "P11", P12: "P12",
               P22: "P22", INNOVATION: "y", VARIANCE: "S", NORM0: "n0",
               NORM1: "n1", NORM2: "n2", T00: "t00", T01: "t01", T02: "t02",
               T11: "t11", T12: "t12", T22: "t22"}
    names_b = dict(enumerate(KPARAM_NAMES))
    names_b.update({GAIN0: "K0", GAIN1: "K1", GAIN2: "K2"})

    def field(source, mode):
        word = names_a[instruction["ra"]] if source == "ra" else names_b[instruction["rb"]]
        return {"lo24": word, "hi24": word + ".hi24", "u23": word + ".u23"}[mode]

    terms = []
    if instruction["a"] is not None:
        left = field(instruction["a"], instruction["a_mode"])
        right = {"one": None, "ra_lo24": field("ra", "lo24"),
                 "ra_hi24": field("ra", "hi24"), "recip": "recip"}[instruction["b"]]
        product = left if right is None else left + "*" + right
        if instruction["product_shift"]:
            product = "(%s)>>%d" % (product, instruction["product_shift"])
        terms.append(("-" if instruction["product_negate"] else "+") + product)
    if instruction["add"] is not None:
        word = {"ra": names_a.get(instruction["ra"]), "rb": names_b.get(instruction["rb"]),
                "meas": "z"}[instruction["add"]]
        if instruction["clamp"]:
            word += ".lim"
        if instruction["add_shift"]:
            word = "%s<<%d" % (word, instruction["add_shift"])
        terms.append(("-" if instruction["add_negate"] else "+") + word)
    body = " ".join(terms) if terms else "+0"
    text = ("acc = " if instruction["load"] else "acc += ") + body
    if instruction["write"] is not None:
        ram, address = instruction["write"]
        target = names_a[address] if ram == "a" else names_b[address]
        shift = str(instruction["shift"])
        if instruction["lz"] == "add":
            shift += "+lz"
        elif instruction["lz"] == "sub":
            shift += "-lz"
        text += "; %s = %s(acc>>%s%s)" % (target, instruction["sat"], shift,
                                         ", rounded" if rounded else "")
    if instruction["div_start"]:
        text += "; start divider"
    if instruction["test"]:
        text += "; jump = acc > 0"
    return text


def rom_text():
    """SystemVerilog source of the microcode ROM."""
    lines = [
        "// Kalman engine microcode ROM",
        "// Generated by model/kalman.py (python3 model/kalman.py rom); do not edit.",
        "",
        "module cmcu_kalman_rom (",
        "  input  logic [6:0]  address,",
        "  output logic [%d:0] word," % (WORD_BITS - 1),
        "  output logic [6:0]  seed_entry,",
        "  output logic [6:0]  predict_entry",
        ");",
        "",
        "  assign seed_entry = 7'd%d;" % LABELS["seed"],
        "  assign predict_entry = 7'd%d;" % LABELS["predict"],
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for index, instruction in enumerate(INSTRUCTIONS):
        lines.append("      7'd%d: word = %d'h%0*x;  // %s" % (
            index, WORD_BITS, (WORD_BITS + 3) // 4, encode(instruction), describe(instruction)))
    lines += [
        "      default: word = %d'h%0*x;" % (WORD_BITS, (WORD_BITS + 3) // 4,
                                            encode(control("end"))),
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def reciprocal(variance):
    """Divider: (recip, lz) for the innovation variance word."""
    if variance < 64:
        return RECIP_MAX, 25
    leading = 32 - variance.bit_length()
    normalized = variance << leading
    return min((1 << 54) // normalized, RECIP_MAX), leading


def result_word(accumulator, shift, saturation):
    """Output stage: arithmetic shift of the 48-bit accumulator and saturation."""
    if saturation == "low16":
        return accumulator & 0xFFFF
    value = accumulator >> shift
    if saturation == "wrap":
        return value & MASK32
    if saturation == "sat32":
        value = max(-(1 << 31), min((1 << 31) - 1, value))
    elif saturation == "nonneg":
        value = max(0, min((1 << 31) - 1, value))
    elif saturation == "sat24":
        value = max(-(1 << 23), min((1 << 23) - 1, value))
    else:
        raise ValueError(saturation)
    return value & MASK32


def ram_init(channels):
    """Reset contents (ram_a, ram_b) written after rst_n."""
    ram_a = [0] * 256
    ram_b = [0] * 256
    for channel in range(channels):
        for index, value in enumerate(KPARAM_DEFAULTS):
            ram_b[channel * 16 + index] = value
    return ram_a, ram_b


class KalmanEngine:
    """The whole engine: both RAM images, flags, outputs and the MAC state."""

    def __init__(self, channels=4):
        assert 3 <= channels <= 5
        self.channels = channels
        self.ram_a, self.ram_b = ram_init(channels)
        self.seeded = [0] * channels
        self.reacquire = [0] * channels
        self.outputs = [dict(phase=0, freq=0, var=0, valid=0, jump=0, seeded=0)
                        for _ in range(channels)]
        self.accumulator = 0
        self.recip = 0
        self.lz = 0
        self.jump = 0
        self.writes = []

    def load_params(self, words):
        """Parameter load: words[c*8+k] -> u_kram_b[c*16+k]."""
        assert len(words) == self.channels * 8
        for index, value in enumerate(words):
            self.ram_b[(index // 8) * 16 + index % 8] = value & MASK32

    def _execute(self, instruction, channel, measurement, staged):
        base_a = channel * 32
        base_b = channel * 16
        ra = self.ram_a[base_a + instruction["ra"]] if instruction["ra"] is not None else None
        rb = self.ram_b[base_b + instruction["rb"]] if instruction["rb"] is not None else None

        def field(word, mode):
            assert word is not None
            if mode == "lo24":
                return signed(word, 24)
            if mode == "hi24":
                return signed(word >> 8, 24)
            return word & 0x7FFFFF

        if instruction["a"] is None:
            product = 0
        else:
            left = field(ra if instruction["a"] == "ra" else rb, instruction["a_mode"])
            right = {"one": lambda: 1,
                     "ra_lo24": lambda: field(ra, "lo24"),
                     "ra_hi24": lambda: field(ra, "hi24"),
                     "recip": lambda: self.recip}[instruction["b"]]()
            product = left * right
        product >>= instruction["product_shift"]
        if instruction["product_negate"]:
            product = -product

        addend = {None: 0, "ra": ra, "rb": rb, "meas": measurement}[instruction["add"]]
        assert addend is not None
        addend = signed(addend, 32)
        if instruction["clamp"]:
            addend = min(addend, ADDEND_LIMIT)
        addend <<= instruction["add_shift"]
        if instruction["add_negate"]:
            addend = -addend

        shift = instruction["shift"]
        if instruction["lz"] == "add":
            shift += self.lz
        elif instruction["lz"] == "sub":
            shift -= self.lz
        assert 0 <= shift < 48

        total = product + addend
        if instruction["load"]:
            if instruction["round"] and shift > 0:
                total += 1 << (shift - 1)
            self.accumulator = signed(total, 48)
        else:
            self.accumulator = signed(self.accumulator + total, 48)

        result = result_word(self.accumulator, shift, instruction["sat"])
        if instruction["write"] is not None:
            ram, address = instruction["write"]
            if ram == "a":
                self.ram_a[base_a + address] = result
                self.writes.append(("a", base_a + address, result))
            else:
                self.ram_b[base_b + address] = result
                self.writes.append(("b", base_b + address, result))
        if instruction["div_start"]:
            self.recip, self.lz = reciprocal(result)
        if instruction["test"]:
            self.jump = int(self.accumulator > 0)
        if instruction["out"] is not None:
            staged[instruction["out"]] = result

    def _run_channel(self, channel, measurement, measurement_ok):
        seeding = measurement_ok and not self.seeded[channel]
        pc = LABELS["seed"] if seeding else LABELS["predict"]
        self.jump = 0
        staged = {}
        while True:
            instruction = INSTRUCTIONS[pc]
            kind = instruction["control"]
            pc += 1
            if kind == "op":
                self._execute(instruction, channel, measurement, staged)
            elif kind == "branch_nomeas" and not measurement_ok:
                pc = LABELS[instruction["target"]]
            elif kind == "branch_nojump" and not (self.jump and not self.reacquire[channel]):
                pc = LABELS[instruction["target"]]
            elif kind == "end":
                break
        # The next epoch updates with the covariance that a seed or reinflation left, even when flagged
        self.reacquire[channel] = int(seeding or (self.jump and not self.reacquire[channel]))
        self.seeded[channel] = 1
        self.outputs[channel] = dict(phase=staged["phase"], freq=staged["freq"],
                                     var=staged["var"], valid=1, jump=self.jump, seeded=1)

    def run_epoch(self, meas_phase, meas_ok, enable):
        """One engine run over all channels; returns the kf_* outputs per channel."""
        self.writes = []
        for channel in range(self.channels):
            output = self.outputs[channel]
            if not enable[channel]:
                self.seeded[channel] = 0
                self.outputs[channel] = dict(output, valid=0, jump=0, seeded=0)
            elif not meas_ok[channel] and not self.seeded[channel]:
                self.outputs[channel] = dict(output, valid=0, jump=0, seeded=0)
            else:
                self._run_channel(channel, meas_phase[channel] & MASK32, bool(meas_ok[channel]))
        return [dict(output) for output in self.outputs]


class ChannelState:
    """State of one channel for kalman_epoch(): its RAM words, seeded and re-acquisition flags."""

    def __init__(self):
        self.words_a = [0] * 32
        self.words_b = [0] * 16
        self.seeded = 0
        self.reacquire = 0
        self.output = dict(phase=0, freq=0, var=0, valid=0, jump=0, seeded=0)


def kalman_epoch(state, z, z_ok, params):
    """One enabled channel for one epoch; returns (state, outputs)."""
    engine = KalmanEngine(channels=3)
    engine.ram_a[0:32] = state.words_a
    engine.ram_b[0:16] = state.words_b
    engine.ram_b[0:8] = list(params)
    engine.seeded[0] = state.seeded
    engine.reacquire[0] = state.reacquire
    engine.outputs[0] = dict(state.output)
    outputs = engine.run_epoch([z, 0, 0], [z_ok, 0, 0], [1, 0, 0])[0]
    state.words_a = engine.ram_a[0:32]
    state.words_b = engine.ram_b[0:16]
    state.seeded = engine.seeded[0]
    state.reacquire = engine.reacquire[0]
    state.output = dict(outputs)
    return state, outputs


def _seeded_state(updates, params):
    state = ChannelState()
    for epoch in range(updates + 1):
        state, _ = kalman_epoch(state, 0, 1, params)
    return state


def clamp_gap(updates, params=KPARAM_DEFAULTS):
    """Shortest gap, in epochs without a valid measurement, that takes P00 to its clamp when it begins after
    the given number of updates since seeding. The covariance does not depend on the measured phases."""
    state = _seeded_state(updates, params)
    for prediction in range(1, 1 << 16):
        state, _ = kalman_epoch(state, 0, 0, params)
        if state.words_a[P00] >= (1 << 31) - 1:
            return prediction - 1
    return None


def carried_gap(updates, params=KPARAM_DEFAULTS, settle=400):
    """Longest gap that the covariance carries: shorter than clamp_gap(), and after it the drift gain K2 does
    not settle below zero within the given number of updates. A negative K2 drives a away and ends in a jump."""
    limit = clamp_gap(updates, params)
    state = _seeded_state(updates, params)
    for gap in range(limit):
        trial = copy.deepcopy(state)
        for epoch in range(settle):
            trial, _ = kalman_epoch(trial, 0, 1, params)
        if signed(trial.words_b[GAIN2], 32) < 0:
            return gap - 1
        state, _ = kalman_epoch(state, 0, 0, params)
    return limit - 1


def _selftest():
    """Convergence on clean and noisy inputs, wrap crossing, jump response."""
    import random
    failures = 0

    # Check a clean linear phase with the default parameters
    for frequency in (4096.0, -3000.5, 100.25, 2.0):
        state = ChannelState()
        state.words_b[0:8] = KPARAM_DEFAULTS
        for epoch in range(31):
            z = int(round(0x12345678 + frequency * epoch)) & MASK32
            state, outputs = kalman_epoch(state, z, 1, KPARAM_DEFAULTS)
        estimate = signed(outputs["freq"], 32) / 65536.0
        error = abs(estimate - frequency) / abs(frequency)
        status = "ok" if error < 0.03 and not outputs["jump"] else "FAIL"
        failures += status != "ok"
        print("clean f=%9.2f: estimate after 30 epochs %10.4f (error %.2e) %s"
              % (frequency, estimate, error, status))

    # Check a noisy input with drift over 400 epochs
    generator = random.Random(7)
    state = ChannelState()
    jumps = 0
    for epoch in range(400):
        truth = 1000.0 * epoch + 0.01 * epoch * epoch
        z = int(round(truth + generator.gauss(0.0, 2.0))) & MASK32
        state, outputs = kalman_epoch(state, z, 1, KPARAM_DEFAULTS)
        jumps += outputs["jump"]
    estimate = signed(outputs["freq"], 32) / 65536.0
    truth = 1000.0 + 0.02 * 399
    status = "ok" if abs(estimate - truth) < 0.5 and jumps == 0 else "FAIL"
    failures += status != "ok"
    print("noisy drift: f %.3f (true %.3f), var %.3f LSB^2, jumps %d %s"
          % (estimate, truth, outputs["var"] / 4096.0, jumps, status))

    # Check the wrap at 2^31 and a phase jump
    state = ChannelState()
    jump_epochs = []
    for epoch in range(60):
        z = (0x7FFF0000 + 1500 * epoch + (5000 if epoch >= 40 else 0)) & MASK32
        state, outputs = kalman_epoch(state, z, 1, KPARAM_DEFAULTS)
        if outputs["jump"]:
            jump_epochs.append(epoch)
    status = "ok" if jump_epochs == [40] else "FAIL"
    failures += status != "ok"
    print("wrap and jump: jump flagged at epochs %s %s" % (jump_epochs, status))

    # Check re-acquisition after a step over four epochs and after seeding far off
    for name, frequency, steps in (("split step", 1464.7, [-164, -4094, -4132, -170]),
                                   ("split step", 1464.7, [164, 4094, 4132, 170]),
                                   ("offset", 8000.0, []),
                                   ("offset", -30000.0, [])):
        state = ChannelState()
        offset = 0
        jump_epochs = []
        for epoch in range(60):
            if 17 <= epoch < 17 + len(steps):
                offset += steps[epoch - 17]
            z = int(round(0x12345678 + frequency * epoch + offset)) & MASK32
            state, outputs = kalman_epoch(state, z, 1, KPARAM_DEFAULTS)
            if outputs["jump"]:
                jump_epochs.append(epoch)
        estimate = signed(outputs["freq"], 32) / 65536.0
        status = "ok" if jump_epochs and jump_epochs[-1] < 25 and abs(estimate - frequency) < 0.5 else "FAIL"
        failures += status != "ok"
        print("%s %s: jump flagged at epochs %s, f after 60 epochs %.2f %s"
              % (name, steps or frequency, jump_epochs, estimate, status))
    return failures


def main(arguments):
    if arguments[:1] == ["rom"]:
        sys.stdout.write(rom_text())
        return 0
    if arguments[:1] == ["selftest"]:
        return 1 if _selftest() else 0
    if arguments[:1] == ["gaps"] and len(arguments) > 1:
        for updates in (int(word) for word in arguments[1:]):
            print("%2d updates since seeding: gaps up to %d epochs carried, P00 clamped from %d epochs"
                  % (updates, carried_gap(updates), clamp_gap(updates)), flush=True)
        return 0
    if arguments[:1] == ["listing"]:
        # Mark a write rounded when the load that began its sum added the rounding bit
        rounding = False
        for index, instruction in enumerate(INSTRUCTIONS):
            if instruction.get("load"):
                rounding = bool(instruction["round"])
            print("%3d  %s" % (index, describe(instruction, rounding)))
        return 0
    sys.stderr.write("usage: kalman.py rom | selftest | listing | gaps UPDATES...\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
