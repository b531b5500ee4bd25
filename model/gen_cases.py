#!/usr/bin/env python3
"""Writes the test cases in tests/cases/ from the bit-exact model."""

import argparse
import copy
import math
import pathlib
import random
import shutil

import check_schedule
import machines as host
import oplist
import rows
import vbr_model
from vbr_format import quantize, to_signed32, sat48, term, ONE_RAW

ROOT = pathlib.Path(__file__).resolve().parent.parent


class RecordingArithmetic(vbr_model.FixedArithmetic):
    """Fixed-point arithmetic that notes every table word the units read."""

    def __init__(self):
        self.used = {"SINA": set(), "SINB": set(), "SATD": set(), "SATQ": set()}
        self.clamps = 0

    def accumulate(self, preload, terms):
        partial = None
        for a, b, neg in terms:
            exact = (preload << 13) + term(a, b, neg) if partial is None else partial + term(a, b, neg)
            partial = sat48(exact)
            self.clamps += partial != exact
        return super().accumulate(preload, terms)

    def angle(self, x, memories):
        index = (x & ((1 << 27) - 1)) >> 19
        self.used["SINA"].add(index)
        self.used["SINB"].add((index + 64) & 0xFF)
        return super().angle(x, memories)

    def saturation(self, psi_d, psi_q, memories, machine):
        for psi, name in ((psi_d, "SATD"), (psi_q, "SATQ")):
            magnitude = 0x7FFF_FFFF if psi == -(1 << 31) else abs(psi)
            self.used[name].add(machine * 32 + min(magnitude >> 24, 31))
        return super().saturation(psi_d, psi_q, memories, machine)


class Plant:
    """One machine of a case: data, operating point, and the events of its drive."""

    def __init__(self, machine=None, operating=None, state_edit=None, param_edit=None):
        self.machine = machine or host.Machine()
        self.operating = operating or host.Operating()
        self.field, self.state, self.torque, _ = host.steady_state(self.machine, self.operating)
        if state_edit:
            state_edit(self.state)
        self.params = host.parameters(self.machine, self.field * self.machine.field_gain)
        if param_edit:
            param_edit(self.params)
        self.sag = {}
        self.jump = {}
        self.torque_step = {}
        self.unbalance = {}
        self.nudge = {}

    def drive(self, step):
        sag = 1.0
        jump = 0.0
        torque = self.torque
        for start, value in self.sag.items():
            if step >= start:
                sag = value
        for start, value in self.jump.items():
            if step >= start:
                jump = value
        for start, value in self.torque_step.items():
            if step >= start:
                torque = value
        voltages = host.stator_voltage(self.operating, self.machine.base_hz, step, sag, jump)
        for start, phase in self.unbalance.items():
            if step >= start:
                voltages[phase] *= 0.2
        beat = [quantize(v) for v in voltages]
        for phase, offset in enumerate(self.nudge.get(step, (0, 0, 0))):
            beat[phase] += offset
        return beat + [quantize(torque)]

    def writes(self, number, tables):
        writes = host.memory_writes("PARAM", number * 16, host.word_pairs(oplist.PARAM_WORDS, self.params))
        writes += host.memory_writes("STATE", number * 16, host.word_pairs(oplist.STATE_WORDS, self.state))
        sat = host.saturation_words(self.machine)
        for name in ("SATD", "SATQ"):
            for segment in range(32):
                address = number * 32 + segment
                if tables is None or address in tables[name]:
                    writes += host.memory_writes(name, address, [sat[segment]])
        return writes


def table_writes(tables):
    words = host.sine_words()
    writes = []
    for name in ("SINA", "SINB"):
        for index in range(256):
            if tables is None or index in tables[name]:
                writes += host.memory_writes(name, index, [words[index]])
    return writes


class Case:
    def __init__(self, name, plants, steps, full_tables=False):
        self.name = name
        self.plants = plants
        self.steps = steps
        self.full_tables = full_tables
        self.restart_steps = 0
        self.update = []
        self.midrun = []
        # (step, machine, sum) that must end exactly on a rounding tie that rounds up
        self.ties = []
        # the prologue must clamp a sum at 2^47 and still leave STATUS.SATURATED clear
        self.prologue_clamps = False
        # machine: (fewest, most) saturated write-backs in each of its slots, None for no upper bound
        self.slot_saturations = {}

    def init_writes(self, tables):
        writes = table_writes(tables)
        for number, plant in enumerate(self.plants):
            writes += plant.writes(number, tables)
        return writes

    def simulate(self, lanes, tables):
        arith = RecordingArithmetic()
        engine = vbr_model.Engine(lanes=lanes, arith=arith)
        for address, data in self.init_writes(tables):
            engine.reg_write(address, data)
        if self.prologue_clamps:
            trial = copy.deepcopy(engine)
            trial.prologue()
            if trial.arith.clamps == 0 or trial.saturated:
                raise RuntimeError(f"{self.name}: the prologue does not clamp a sum without a saturated write-back")
        drives = []

        def drive(step, machine):
            beat = self.plants[machine].drive(step)
            drives.append(beat)
            return beat

        remainders = {}
        flags = []
        counted = [0]
        slot_counts = []

        # Saturations are counted from the previous slot, so machine 0's count takes in a prologue
        def note(step, machine, slot_engine):
            for tie_step, tie_machine, name in self.ties:
                if (step, machine) == (tie_step, tie_machine):
                    values = slot_engine.last_values
                    remainders[name] = (values[name] & 1, values[name + ".rem"])
            saturations = slot_engine.arith.saturations - counted[0]
            counted[0] = slot_engine.arith.saturations
            fewest, most = self.slot_saturations.get(machine, (0, None))
            if saturations < fewest or (most is not None and saturations > most):
                raise RuntimeError(f"{self.name}: {saturations} saturated write-backs in step {step} machine {machine}")
            slot_counts.append(saturations)
            if machine == slot_engine.machines - 1:
                flags.append(slot_engine.saturated)

        net, shaft = engine.run(self.steps, drive, midrun=self.midrun, on_slot=note)
        if self.restart_steps:
            for address, data in self.update:
                engine.reg_write(address, data)
            more_net, more_shaft = engine.run(self.restart_steps, drive, first_step=self.steps, on_slot=note)
            net += more_net
            shaft += more_shaft
        for _, _, name in self.ties:
            if remainders.get(name) != (0, -0x1000):
                raise RuntimeError(f"{self.name}: {name} does not end on a tie that rounds up")
        state = engine.memories["STATE"][:16 * len(self.plants)]
        writebacks = self.saturated_writebacks(lanes, tables, drives, slot_counts)
        return arith.used, drives, net, shaft, state, flags, writebacks

    def saturated_writebacks(self, lanes, tables, drives, slot_counts):
        """(machine step, row, lane) of every saturated write-back in a slot, from the schedule rows."""
        table = rows.parse_package((ROOT / "rtl" / "vbr_schedule_pkg.sv").read_text())[f"row_l{lanes}"]
        port = vbr_model.Engine(lanes=lanes)
        for address, data in self.init_writes(tables):
            port.reg_write(address, data)
        datapath = check_schedule.CycleEngine(table, lanes, port.memories, random.Random(0))
        machines = datapath.machines
        pending = sorted(self.midrun, key=lambda w: w[0] * machines + w[1])
        found = []
        index = 0

        # Midrun writes from slot + 2 and the update before the restart, in the model's order
        for first, steps in ((0, self.steps), (self.steps, self.restart_steps)):
            if first > 0:
                for _, _, address, data in pending:
                    port.reg_write(address, data)
                pending = []
                for address, data in self.update:
                    port.reg_write(address, data)
            if steps == 0:
                continue
            datapath.run_slot(0, None, prologue=True)
            from_prologue = len(datapath.saturated_writebacks)
            for _ in range(steps * machines):
                while pending and pending[0][0] * machines + pending[0][1] + 2 <= index:
                    _, _, address, data = pending.pop(0)
                    port.reg_write(address, data)
                datapath.run_slot(index % machines, drives[index], prologue=False)
                found += [(index, row, lane) for row, lane in datapath.saturated_writebacks]
                if from_prologue + len(datapath.saturated_writebacks) != slot_counts[index]:
                    raise RuntimeError(f"{self.name}: the schedule rows and the model disagree on the saturated "
                                       f"write-backs of step {index // machines} machine {index % machines}")
                from_prologue = 0
                index += 1
        return found

    def write(self, directory, lanes):
        machines = 2 * lanes
        if len(self.plants) != machines:
            self.plants = (self.plants * machines)[:machines]
        if self.full_tables:
            tables = None
        else:
            used = self.simulate(lanes, None)[0]
            tables = used
        used, drives, net, shaft, state, flags, writebacks = self.simulate(lanes, tables)
        if tables is not None and any(not used[name] <= tables[name] for name in used):
            raise RuntimeError(f"{self.name}: table words used without being loaded")
        init = self.init_writes(tables)

        path = directory / self.name
        if path.exists():
            shutil.rmtree(path)
        path.mkdir(parents=True)
        meta = [self.steps, machines, self.restart_steps, len(init), len(self.update), len(self.midrun),
                len(state), len(writebacks)] + [0] * 8
        _write(path / "meta.hex", [f"{word:08x}" for word in meta])
        _write(path / "init.hex", [f"{(address << 32) | data:012x}" for address, data in init])
        _write(path / "update.hex", [f"{(address << 32) | data:012x}" for address, data in self.update])
        _write(path / "midrun.hex", [f"{step:04x}{slot:04x}{address:04x}{data:08x}"
                                     for step, slot, address, data in self.midrun])
        _write(path / "drive.hex", [_hex_words(beat[::-1]) for beat in drives])
        _write(path / "net.hex", [_hex_words(beat[::-1]) for beat in net])
        _write(path / "shaft.hex", [_hex_words(beat[::-1]) for beat in shaft])
        _write(path / "state.hex", [f"{word:016x}" for word in state])
        _write(path / "status.hex", ["// Generated by model/gen_cases.py; STATUS.SATURATED at the end of each step"]
               + [f"{int(flag)}" for flag in flags])
        _write(path / "saturations.hex", ["// Generated by model/gen_cases.py; saturated write-backs of the slots as "
                                          "{machine step, schedule row, lane}"]
               + [f"{index:04x}{row:02x}{lane:02x}" for index, row, lane in writebacks])
        return len(init), len(drives), len(net), len(shaft), flags


def _hex_words(words):
    return "".join(f"{word & 0xFFFF_FFFF:08x}" for word in words)


def _write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# machine sets
def fleet():
    """Eight different machines at different operating points, all in steady state."""
    data = [
        (host.Machine(), host.Operating(power=0.8, power_factor=0.9, phase=0.00)),
        (host.Machine(x_ls=0.12, x_mq=1.2, x_md=1.9, x_lkq=0.10, inertia=1.5), host.Operating(power=0.5, power_factor=0.95, phase=0.13)),
        (host.Machine(x_ls=0.18, x_lfd=0.25, r_fd=0.0015, inertia=5.0), host.Operating(power=-0.6, power_factor=0.85, phase=0.41)),
        (host.Machine(x_mq=1.0, x_md=1.1, x_lkd=0.10, r_kd=0.02), host.Operating(voltage=1.05, power=0.9, power_factor=0.9, phase=0.77)),
        (host.Machine(inertia=0.8, knee=1.0), host.Operating(power=0.3, power_factor=1.0, phase=0.29)),
        (host.Machine(x_ls=0.10, x_lkq=0.08, r_kq=0.03), host.Operating(voltage=0.95, power=-0.9, power_factor=0.9, phase=0.58)),
        (host.Machine(base_hz=50.0, x_0=0.08), host.Operating(power=0.7, power_factor=0.8, phase=0.91)),
        (host.Machine(r_s=0.005, inertia=2.2), host.Operating(power=0.1, power_factor=0.9, phase=0.05)),
    ]
    return [Plant(machine, operating) for machine, operating in data]


def workload():
    plants = fleet()
    plants[3].sag = {6: 0.6, 12: 1.0}
    plants[5].torque_step = {4: -0.5}
    plants[6].unbalance = {8: 1}
    plants[1].jump = {10: 0.3}
    return Case("workload", plants, 16, full_tables=True)


def latency():
    return Case("latency", fleet(), 3)


def reset():
    plants = fleet()
    plants[2].torque_step = {3: 0.2}
    return Case("reset", plants, 8)


def restart(machines):
    case = Case("restart", fleet(), 6)
    case.restart_steps = 6

    # machine 0 takes new parameters too, so a restart without its prologue shows in the first slot
    for number in (0, 1, 4, machines - 1):
        plant = case.plants[number]
        changed = dict(plant.params)
        changed["f_fc"] *= 1.5
        changed["speed_gain"] *= 0.5
        changed["xq_base"] += 0.05
        changed["xd_base"] += 0.03
        changed["x0_third"] *= 1.2
        for word, (lo, hi) in enumerate(oplist.PARAM_WORDS):
            if changed[lo] != plant.params[lo] or changed[hi] != plant.params[hi]:
                words = host.word_pairs([(lo, hi)], changed)
                case.update += host.memory_writes("PARAM", number * 16 + word, words)
    return case


def midrun(machines):
    case = Case("midrun", fleet(), 10)
    slots = 10 * machines
    plan = [(1, 3), (2, 0), (2, 5), (3, 7), (4, 2), (5, 6), (6, 1), (6, 4), (7, 0), (7, 3)]
    for step, slot in plan:
        if step * machines + slot + 2 >= slots:
            continue
        target = (slot + 3 + (step % 3)) % machines
        while target in {slot % machines, (slot + 1) % machines, (slot + 2) % machines}:
            target = (target + 1) % machines
        if step % 2:
            word = 8
            value = case.plants[target].params["f_fc"] * (1.0 + 0.02 * (step + 1))
            pair = host.word_pairs([oplist.PARAM_WORDS[word]], {"f_fc": value, "e_fd": case.plants[target].params["e_fd"]})
            writes = host.memory_writes("PARAM", target * 16 + word, pair)
        else:
            word = 13
            value = case.plants[target].state["hist_c"]
            pair = host.word_pairs([oplist.STATE_WORDS[word]], {"hist_c": value + 0.01, "theta_step": case.plants[target].state["theta_step"]})
            writes = host.memory_writes("STATE", target * 16 + word, pair)
        for address, data in writes:
            case.midrun.append((step, slot % machines, address, data))
    return case


def edges(machines):
    plants = fleet()

    # the order of terms decides a saturated sum: +100, +100, -120 gives 8.0, not 80
    def order(params):
        params.update(f_fc=0.0, f_ff=12.5, f_fk=12.5, f_fs=0.0, f_fi=-15.0)

    def order_state(state):
        state.update(psi_fd=8.0, psi_kd=8.0, i_d=8.0)

    plants[0] = Plant(param_edit=order, state_edit=order_state)

    # tiny first pivot, then a zero one
    def tiny(params):
        params.update(xq_base=0.02, xd_base=0.02, kx_q=0.0, kx_d=0.0, x0_third=0.01)

    def zero(params):
        params.update(xq_base=0.0, xd_base=0.0, kx_q=0.0, kx_d=0.0, x0_third=0.0, minus_two_rho=0.0)

    # the tiny pivot also takes the mirrored order, -100, -100, +120, which saturates at -128
    def tiny_mirrored(params):
        tiny(params)
        order(params)

    def mirrored_state(state):
        state.update(psi_fd=-8.0, psi_kd=-8.0, i_d=-8.0)

    plants[1] = Plant(param_edit=tiny_mirrored, state_edit=mirrored_state)
    plants[2] = Plant(param_edit=zero)

    # angle wrap forwards and backwards across one turn, with the speed held at each limit of its word
    # by a load torque that keeps pushing it, so that every speed write-back saturates
    def wrap_forward(state):
        state.update(theta=1.0 - 2e-5, speed=16.0 - 1e-5)

    def wrap_backward(state):
        state.update(theta=1e-5, speed=-16.0 + 1e-5, theta_step=0.0)

    plants[3] = Plant(state_edit=wrap_forward)
    plants[3].torque_step = {0: -10.0}
    plants[4] = Plant(state_edit=wrap_backward, param_edit=lambda p: p.update(angle_step=0.0))
    plants[4].torque_step = {0: 10.0}

    # saturation: clamp at segment 31, the most negative word, negative fluxes
    def saturated(state):
        state.update(psi_md=-5.0, psi_mq=-16.0)

    plants[5] = Plant(machine=host.Machine(knee=0.5, saturation=0.9), state_edit=saturated)
    plants[6] = Plant(machine=host.Machine(knee=0.5), operating=host.Operating(voltage=1.3, power=-0.8),
                      state_edit=lambda s: s.update(psi_md=-1.4, psi_mq=-0.9))
    # terminal short circuit, on the last machine of the step
    plants[machines - 1].sag = {2: 0.0}
    case = Case("edges", plants, 5, full_tables=False)

    # The first voltage beat of machine 3 is moved by a few LSBs so that its phase b current sum ends
    # exactly on a rounding tie, which rounds up to the even result. A carry out of the dropped product
    # bits that comes one unit (2^-40) too low then rounds it down and changes the current and the torque.
    plants[3].nudge = {0: (0, -53, 169)}
    case.ties.append((0, 3, "i_b"))

    # Machine 0's refactor sums pass 2^47 and come back, so the prologue alone leaves STATUS.SATURATED at 0
    case.prologue_clamps = True

    # The testbench runs these slots alone: a speed held at a limit is the only saturated write-back of its
    # slot, and every slot of the last machine saturates at least one
    case.slot_saturations = {3: (1, 1), 4: (1, 1), machines - 1: (1, None)}
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=3, choices=(3, 4))
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    out = pathlib.Path(args.out) if args.out else ROOT / "tests" / "cases"
    machines = 2 * args.lanes
    for case in (workload(), latency(), restart(machines), midrun(machines), edges(machines), reset()):
        sizes = case.write(out, args.lanes)
        flag = f"STATUS.SATURATED set in step {sizes[4].index(True) + 1}" if any(sizes[4]) else "no saturation"
        print(f"{case.name}: {sizes[0]} init writes, {sizes[1]} drive beats, {sizes[2]} net beats, {sizes[3]} shaft beats, "
              f"{flag}")


if __name__ == "__main__":
    main()
