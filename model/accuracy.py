#!/usr/bin/env python3
"""Bit-exact model against the same operation list in double precision, for one machine on a stiff bus."""

import argparse
import sys

import machines as host
import oplist
import vbr_model
from vbr_format import quantize, real, ONE_RAW

# Largest allowed difference between the model and the double run, in the units of each output
TOLERANCE = {
    "conductance": 1e-7,
    "history": 5e-4,
    "torque": 5e-4,
    "speed": 5e-7,
    "angle": 2e-7,
    "psi_fd": 5e-7,
}


class NoRemainder(vbr_model.FixedArithmetic):
    """Plain round-to-nearest write-back, the remainder dropped."""

    def accumulate(self, preload, terms):
        result, _ = super().accumulate(preload, terms)
        return result, 0


class SingleMachine:
    """One machine alone: every slot runs its electrical chain and then its own refactor chain."""

    def __init__(self, arith, machine, operating, field_scale=1.0, torque_offset=0.0):
        self.engine = vbr_model.Engine(lanes=4, arith=arith)
        self.engine.machines = 1
        self.arith = arith
        field, state, torque, _ = host.steady_state(machine, operating)
        params = host.parameters(machine, field * field_scale)
        writes = host.table_writes()
        writes += host.memory_writes("PARAM", 0, host.word_pairs(oplist.PARAM_WORDS, params))
        writes += host.memory_writes("STATE", 0, host.word_pairs(oplist.STATE_WORDS, state))
        writes += host.memory_writes("SATD", 0, host.saturation_words(machine))
        writes += host.memory_writes("SATQ", 0, host.saturation_words(machine))
        for address, data in writes:
            self.engine.reg_write(address, data)
        self.machine = machine
        self.operating = operating
        self.load = torque + torque_offset
        self.engine.prologue()

    def step(self, step, sag=1.0, load=None):
        voltages = host.stator_voltage(self.operating, self.machine.base_hz, step, sag)
        torque = self.load if load is None else load
        beat = [quantize(v) for v in voltages] + [quantize(torque)]
        pushes = self.engine.slot(0, beat)
        to_real = (lambda v: real(v)) if self.arith.exact else (lambda v: v)
        net = [[to_real(v) for v in beat] for stream, beat in pushes if stream == "net"]
        shaft = [to_real(v) for v in [b for s, b in pushes if s == "shaft"][0]]
        state = self.engine.memories["STATE"]
        psi_fd = state[8]
        psi_fd = real(vbr_model.split64(psi_fd)[0]) if self.arith.exact else psi_fd[0]
        return {"conductance": net[0] + net[1], "history": net[2], "torque": [shaft[0]],
                "speed": [shaft[1] / host.SPEED_SCALE], "angle": [shaft[2]], "psi_fd": [psi_fd]}


def angle_difference(a, b):
    d = (a - b) % 1.0
    return min(d, 1.0 - d)


def compare(steps, events, machine, operating, field_scale=1.0, torque_offset=0.0, report_every=0, fixed=None):
    fixed = SingleMachine(fixed or vbr_model.FixedArithmetic(), machine, operating, field_scale, torque_offset)
    double = SingleMachine(vbr_model.DoubleArithmetic(), machine, operating, field_scale, torque_offset)
    worst = {key: 0.0 for key in TOLERANCE}
    trace = []
    for step in range(steps):
        sag, load = events(step)
        a = fixed.step(step, sag, load)
        b = double.step(step, sag, load)
        for key in worst:
            if key == "angle":
                error = angle_difference(a[key][0], b[key][0])
            else:
                error = max(abs(x - y) for x, y in zip(a[key], b[key]))
            worst[key] = max(worst[key], error)
        if report_every and step % report_every == 0:
            trace.append((step, a, b))
    return worst, trace, fixed, double


def imbalance_run(steps):
    """Field voltage raised by 2% on a machine with an 8 s open-circuit field time constant."""
    machine = host.Machine(r_fd=(1.7 + 0.2) / (2 * 3.141592653589793 * 60.0 * 8.0))
    operating = host.Operating(power=0.0, power_factor=1.0)
    events = lambda step: (1.0, None)
    results = {}
    for label, arith in (("fixed", vbr_model.FixedArithmetic()), ("fixed, no remainder", NoRemainder()),
                         ("double", vbr_model.DoubleArithmetic())):
        run = SingleMachine(arith, machine, operating, field_scale=1.02, torque_offset=1e-4)
        first = run.step(0)
        last = first
        for step in range(1, steps):
            last = run.step(step)
        results[label] = (first["psi_fd"][0], last["psi_fd"][0], first["speed"][0], last["speed"][0])
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", type=int, default=20000)
    parser.add_argument("--imbalance-steps", type=int, default=0)
    parser.add_argument("--no-remainder", action="store_true",
                        help="drops the integrator remainders in the fixed run, to show the check failing")
    args = parser.parse_args()

    machine = host.Machine()
    operating = host.Operating(power=0.8, power_factor=0.9, phase=0.2)

    def events(step):
        sag = 0.5 if 2000 <= step < 7000 else 1.0
        load = None if step < 10000 else -0.4
        return sag, load

    fixed = NoRemainder() if args.no_remainder else vbr_model.FixedArithmetic()
    worst, _, _, _ = compare(args.steps, events, machine, operating, fixed=fixed)

    failed = False
    print(f"{'output':<12} {'max error':>12} {'tolerance':>12}")
    for key, error in worst.items():
        flag = "" if error <= TOLERANCE[key] else "  exceeds"
        failed |= error > TOLERANCE[key]
        print(f"{key:<12} {error:12.3e} {TOLERANCE[key]:12.3e}{flag}")

    if args.imbalance_steps:
        print(f"\nSmall imbalance over {args.imbalance_steps} steps (psi_fd and speed deviation, first and last step):")
        for label, (psi_first, psi_last, speed_first, speed_last) in imbalance_run(args.imbalance_steps).items():
            print(f"{label:<20} psi_fd {psi_first:.9f} -> {psi_last:.9f} (moved {psi_last - psi_first:+.3e}), "
                  f"speed {speed_first:+.3e} -> {speed_last:+.3e}")

    if failed:
        print("ACCURACY FAIL")
        sys.exit(1)
    print("ACCURACY PASS")


if __name__ == "__main__":
    main()
