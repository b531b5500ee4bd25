"""Bit-exact reference model of the engine, and the same operation list in double precision."""

import math

import oplist
from vbr_format import (CONSTANTS, ONE_RAW, accumulate, write_back, write_back_saturates, seed, angle_lookup,
                        saturation_lookup, to_signed32, real)

MEMORY_BASE = {"SATD": 0x1000, "SATQ": 0x1200, "SINA": 0x1400, "SINB": 0x1600, "PARAM": 0x1800, "STATE": 0x1900}
MEMORY_WORDS = {"SATD": 256, "SATQ": 256, "SINA": 256, "SINB": 256, "PARAM": 128, "STATE": 128}
STATUS_ADDRESS = 0x0001
STAGING_ADDRESS = 0x0003
STATUS_SATURATED = 1 << 2


def split64(word):
    return to_signed32(word), to_signed32(word >> 32)


def join64(lo, hi):
    return ((hi & 0xFFFF_FFFF) << 32) | (lo & 0xFFFF_FFFF)


class FixedArithmetic:
    """Lane and unit arithmetic exactly as the hardware does it."""

    exact = True
    saturations = 0

    def constant(self, name):
        return to_signed32(CONSTANTS[name])

    def accumulate(self, preload, terms):
        acc = accumulate(preload, terms)
        if write_back_saturates(acc):
            self.saturations += 1
        return write_back(acc)

    def angle(self, x, memories):
        return angle_lookup(x, memories["SINA"], memories["SINB"])

    def saturation(self, psi_d, psi_q, memories, machine):
        d_slope, d_offset = saturation_lookup(psi_d, memories["SATD"], machine)
        q_slope, q_offset = saturation_lookup(psi_q, memories["SATQ"], machine)
        return d_slope, d_offset, q_slope, q_offset

    def reciprocal_seed(self, d):
        return seed(d)

    def word(self, raw):
        return raw

    def store(self, lo, hi):
        return join64(lo, hi)

    def load(self, word):
        return split64(word)


class DoubleArithmetic:
    """The same operations in float64: exact products, no rounding or saturation, exact reciprocals.

    Table contents and parameters are the quantized words, read as real numbers.
    """

    exact = False
    saturations = 0

    def constant(self, name):
        return real(to_signed32(CONSTANTS[name]))

    def accumulate(self, preload, terms):
        total = preload
        for a, b, neg in terms:
            total = total - a * b if neg else total + a * b
        return total, 0.0

    def angle(self, x, memories):
        phi = x - math.floor(x)
        position = phi * 256.0
        index = min(int(position), 255)
        frac = position - index
        sin_val, sin_slope = (real(v) for v in split64(memories["SINA"][index]))
        cos_val, cos_slope = (real(v) for v in split64(memories["SINB"][(index + 64) & 0xFF]))
        return sin_val, sin_slope, cos_val, cos_slope, frac, phi

    def saturation(self, psi_d, psi_q, memories, machine):
        result = []
        for psi, table in ((psi_d, memories["SATD"]), (psi_q, memories["SATQ"])):
            segment = min(int(abs(psi) * 8.0), 31)
            slope, offset = (real(v) for v in split64(table[machine * 32 + segment]))
            result += [slope, offset if psi >= 0 else -offset]
        return tuple(result)

    def reciprocal_seed(self, d):
        if d < 1.0 / 16.0:
            return real(0x7FFF_FFFF)
        return 1.0 / d

    def word(self, raw):
        return real(raw)

    def store(self, lo, hi):
        return (lo, hi)

    def load(self, word):
        return word


def run_chain(ops, arith, memories, machine, values):
    """Executes one chain for one machine. values holds inputs and carried words on entry."""
    param = memories["PARAM"]
    state = memories["STATE"]
    outputs = {}
    pushes = []

    def get(name):
        if name in oplist.CONSTANT_NAMES:
            return arith.constant(name)
        return values[name]

    for op in ops:
        if op.kind == "acc":
            terms = [(get(a), get(b), neg) for a, b, neg in op.terms]
            result, remainder = arith.accumulate(get(op.preload), terms)
            values[op.dest] = result
            values[op.dest + ".rem"] = remainder
        elif op.kind == "st_rd":
            values[op.lo], values[op.hi] = arith.load(state[machine * 16 + op.word])
        elif op.kind == "pm_rd":
            values[op.lo], values[op.hi] = arith.load(param[machine * 16 + op.word])
        elif op.kind == "st_wr":
            state[machine * 16 + op.word] = arith.store(get(op.lo), get(op.hi))
        elif op.kind == "ang":
            for suffix, result in zip(oplist.ANGLE_SUFFIXES, arith.angle(get(op.x), memories)):
                values[op.prefix + suffix] = result
        elif op.kind == "sat":
            results = arith.saturation(get(op.psi_d), get(op.psi_q), memories, machine)
            for suffix, result in zip(oplist.SAT_SUFFIXES, results):
                values[op.prefix + suffix] = result
        elif op.kind == "rcp":
            values[op.dest] = arith.reciprocal_seed(get(op.d))
        elif op.kind == "out":
            outputs[op.slot] = get(op.value)
        elif op.kind == "push":
            if op.stream == "net":
                pushes.append(("net", (outputs[0], outputs[1], outputs[2])))
            else:
                pushes.append(("shaft", (outputs[3], outputs[4], outputs[5])))
    return pushes


class Engine:
    """The engine as seen at its ports: memories, staging register, slots, prologue, stop, restart and resets."""

    def __init__(self, lanes=4, arith=None):
        self.lanes = lanes
        self.machines = 2 * lanes
        self.arith = arith or FixedArithmetic()
        self.memories = {name: [0] * words for name, words in MEMORY_WORDS.items()}
        if not self.arith.exact:
            self.memories["PARAM"] = [(0.0, 0.0)] * 128
            self.memories["STATE"] = [(0.0, 0.0)] * 128
        # STAGING has no reset, so it is unknown until the first write
        self.staging = None
        self.carried = None
        self.steps = 0
        self.saturated = False

    # register port
    def reg_write(self, address, data):
        data &= 0xFFFF_FFFF
        if address == STATUS_ADDRESS and data & STATUS_SATURATED:
            self.saturated = False
            return
        if address == STAGING_ADDRESS:
            self.staging = data
            return
        for name, base in MEMORY_BASE.items():
            if base <= address < base + 2 * MEMORY_WORDS[name]:
                if address & 1:
                    if self.staging is None:
                        raise ValueError(f"high-half write to {address:#06x} before STAGING was written")
                    word = (data << 32) | self.staging
                    index = (address - base) >> 1
                    if self.arith.exact or name not in ("PARAM", "STATE"):
                        self.memories[name][index] = word
                    else:
                        lo, hi = split64(word)
                        self.memories[name][index] = (real(lo), real(hi))
                else:
                    self.staging = data
                return

    # resets: both keep the memories and STAGING, and the configuration reset keeps STATUS too
    def core_reset(self):
        self.carried = None
        self.steps = 0
        self.saturated = False

    def cfg_reset(self):
        pass

    # slots
    def prologue(self):
        self.carried = self._refactor(0)

    # A saturating write-back sets the sticky flag
    def _chain(self, ops, machine, values):
        count = self.arith.saturations
        pushes = run_chain(ops, self.arith, self.memories, machine, values)
        if self.arith.saturations != count:
            self.saturated = True
        return pushes

    def _refactor(self, machine):
        values = {}
        self._chain(oplist.REFACTOR, machine, values)
        return {name: values[source] for name, source in oplist.carried_sources().items()}

    def slot(self, machine, drive):
        """drive: (v_a, v_b, v_c, t_load) as raw words. Returns the pushes of the slot."""
        values = {"VA": self.arith.word(drive[0]), "VB": self.arith.word(drive[1]),
                  "VC": self.arith.word(drive[2]), "TLOAD": self.arith.word(drive[3])}
        for name, value in self.carried.items():
            values["carry." + name] = value
        pushes = self._chain(oplist.ELECTRICAL, machine, values)
        self.carried = self._refactor((machine + 1) % self.machines)
        self.last_values = values
        return pushes

    def run(self, steps, drive, first_step=0, midrun=(), on_slot=None):
        """Runs whole steps after a start. drive(step, machine) gives the slot's beat.

        midrun: (step, slot, address, data) writes, applied at the start of slot + 2.
        """
        pending = sorted(midrun, key=lambda w: (w[0] * self.machines + w[1]))
        net = []
        shaft = []
        self.prologue()
        for step in range(first_step, first_step + steps):
            for machine in range(self.machines):
                index = step * self.machines + machine
                while pending and pending[0][0] * self.machines + pending[0][1] + 2 <= index:
                    _, _, address, data = pending.pop(0)
                    self.reg_write(address, data)
                for stream, beat in self.slot(machine, drive(step, machine)):
                    (net if stream == "net" else shaft).append(beat)
                if on_slot:
                    on_slot(step, machine, self)
            self.steps += 1
        for _, _, address, data in pending:
            self.reg_write(address, data)
        return net, shaft
