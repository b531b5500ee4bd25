#!/usr/bin/env python3
"""Checks the schedule package: row rules, then a cycle-by-cycle run against the interpreter."""

import argparse
import pathlib
import random
import sys
from collections import defaultdict

import oplist
import rows
import vbr_model
from vbr_format import (CONSTANTS, SOURCES, term, sat48, write_back, write_back_saturates, seed, angle_lookup,
                        saturation_lookup, to_signed32)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONSTANT_CODES = {SOURCES[name]: to_signed32(value) for name, value in CONSTANTS.items()}


class CycleEngine:
    """The datapath as the rows drive it."""

    def __init__(self, table, lanes, memories, rng):
        self.table = table
        self.lanes = lanes
        self.machines = 2 * lanes
        self.memories = memories
        self.rng = rng
        self.rf = [0] * 32
        self.events = defaultdict(list)
        self.cycle = 0
        self.saturated_writebacks = []

    # Registers that may not carry anything into a slot get random words at its start, so a row that
    # reads one before writing it shows as a mismatch.
    def _poison(self):
        word = lambda: to_signed32(self.rng.getrandbits(32))
        self.res = [word() for _ in range(4)]
        self.rem = [word() for _ in range(4)]
        self.acc = [self.rng.getrandbits(47) for _ in range(4)]
        self.st = [word(), word()]
        self.pm = [word(), word()]
        self.ang = [word() for _ in range(6)]
        self.sat = [word() for _ in range(4)]
        self.seed = word()
        self.staging = [word() for _ in range(6)]
        self.inputs = [word() for _ in range(4)]

    def source(self, code, row):
        if code in CONSTANT_CODES:
            return CONSTANT_CODES[code]
        if 9 <= code <= 12:
            return self.rf[row["ra"][code - 9]]
        if 13 <= code <= 16:
            return self.res[code - 13] if code - 13 < self.lanes else 0
        if 17 <= code <= 20:
            return self.rem[code - 17] if code - 17 < self.lanes else 0
        if code in (21, 22):
            return self.st[code - 21]
        if code in (23, 24):
            return self.pm[code - 23]
        if 25 <= code <= 30:
            return self.ang[code - 25]
        if 31 <= code <= 34:
            return self.sat[code - 31]
        if code == 35:
            return self.seed
        if 36 <= code <= 39:
            return self.inputs[code - 36]
        return 0

    def run_slot(self, machine, drive, prologue):
        """One slot: machine is the electrical machine (ignored in the prologue). Returns the pushes."""
        self._poison()
        self.saturated_writebacks = []
        carried = {31 - i for i in range(len(oplist.CARRIED))}
        for word in range(32):
            if prologue or word not in carried:
                self.rf[word] = to_signed32(self.rng.getrandbits(32))
        if drive is not None:
            self.inputs = list(drive)
        refactor_machine = 0 if prologue else (machine + 1) % self.machines
        pushes = []
        state = self.memories["STATE"]
        param = self.memories["PARAM"]

        def owner(chain):
            return refactor_machine if chain else machine

        for row_index, row in enumerate(self.table):
            c = self.cycle
            enabled = lambda chain: chain == 1 or not prologue
            src = lambda code: self.source(code, row)

            # reads of this cycle, before any register changes at its end
            lane_terms = []
            for lane in range(self.lanes):
                if row["iss"][lane] and enabled(row["chain"][lane]):
                    t = term(src(row["sel_a"][lane]), src(row["sel_b"][lane]), row["neg"][lane])
                    preload = src(row["sel_p"][lane]) if row["first"][lane] else None
                    lane_terms.append((lane, t, preload, row["last"][lane]))
            rf_writes = [(row["wa"][p], src(row["wsrc"][p])) for p in range(2)
                         if row["we"][p] and enabled(row["wchain"][p])]
            if row["net_push"] and not prologue:
                pushes.append(("net", tuple(self.staging[0:3])))
            if row["shaft_push"] and not prologue:
                pushes.append(("shaft", tuple(self.staging[3:6])))
            out_write = (row["out_slot"], src(row["out_src"])) if row["out_wr"] and not prologue else None

            if row["st_rd"] and enabled(row["st_rd_chain"]):
                word = state[owner(row["st_rd_chain"]) * 16 + row["st_rd_word"]]
                self.events[c + 1].append(("st", [to_signed32(word), to_signed32(word >> 32)]))
            if row["pm_rd"] and enabled(row["pm_rd_chain"]):
                word = param[owner(row["pm_rd_chain"]) * 16 + row["pm_rd_word"]]
                self.events[c + 1].append(("pm", [to_signed32(word), to_signed32(word >> 32)]))
            if row["st_wr"] and enabled(row["st_wr_chain"]):
                address = owner(row["st_wr_chain"]) * 16 + row["st_wr_word"]
                state[address] = vbr_model.join64(src(row["st_wlo"]), src(row["st_whi"]))
            if row["ang_go"] and enabled(row["ang_chain"]):
                result = angle_lookup(src(row["ang_src"]), self.memories["SINA"], self.memories["SINB"])
                self.events[c + 2].append(("ang", list(result)))
            if row["sat_go"] and enabled(row["sat_chain"]):
                m = owner(row["sat_chain"])
                d = saturation_lookup(src(row["satd_src"]), self.memories["SATD"], m)
                q = saturation_lookup(src(row["satq_src"]), self.memories["SATQ"], m)
                self.events[c + 2].append(("sat", [d[0], d[1], q[0], q[1]]))
            if row["rcp_go"] and enabled(row["rcp_chain"]):
                self.events[c + 2].append(("seed", seed(src(row["rcp_src"]))))
            for lane, t, preload, last in lane_terms:
                self.events[c + 3].append(("acc", lane, t, preload, last))

            # end of cycle c
            for word, value in rf_writes:
                self.rf[word] = value
            if out_write:
                self.staging[out_write[0]] = out_write[1]
            for event in self.events.pop(c, []):
                kind = event[0]
                if kind == "st":
                    self.st = event[1]
                elif kind == "pm":
                    self.pm = event[1]
                elif kind == "ang":
                    self.ang = event[1]
                elif kind == "sat":
                    self.sat = event[1]
                elif kind == "seed":
                    self.seed = event[1]
                elif kind == "acc":
                    _, lane, t, preload, last = event
                    self.acc[lane] = sat48((preload << 13) + t) if preload is not None else sat48(self.acc[lane] + t)
                    if last:
                        self.events[c + 1].append(("wb", lane, self.acc[lane]))
                elif kind == "wb":
                    _, lane, value = event
                    self.res[lane], self.rem[lane] = write_back(value)
                    if write_back_saturates(value):
                        self.saturated_writebacks.append((row_index, lane))
            self.cycle += 1
        if self.events:
            raise AssertionError(f"effects left over at the slot end: {dict(self.events)}")
        return pushes


def rule_problems(table):
    """Row rules that the cycle simulation can't see."""
    problems = []
    slot = len(table)
    win = [c for c, row in enumerate(table) if row["win"]]
    state_writes = [c for c, row in enumerate(table) if row["st_wr"]]
    if len(win) < 3 or win != list(range(win[0], win[0] + len(win))):
        problems.append("fewer than 3 consecutive window rows")
    elif state_writes and win[0] <= max(state_writes):
        problems.append("window before the last state write")
    for c, row in enumerate(table):
        memory = row["st_rd"] or row["st_wr"] or row["pm_rd"]
        tables = row["ang_go"] or row["sat_go"]
        if row["win"] and (memory or tables):
            problems.append(f"memory access in window row {c}")
        if tables and c + 1 < slot and table[c + 1]["win"]:
            problems.append(f"table read of row {c} lands in a window row")
        if row["st_rd"] and row["st_wr"]:
            problems.append(f"state read and write in row {c}")
        if any(row["iss"]) and c > slot - 5:
            problems.append(f"lane issue in row {c} ends after the slot")
        if any(row["last"]) and c > slot - 6:
            problems.append(f"last term in row {c} sets STATUS.SATURATED after the step count")
        if row["we"][0] and row["we"][1] and row["wa"][0] == row["wa"][1]:
            problems.append(f"both write ports on one word in row {c}")
    return problems


def random_memories(rng, machines):
    """Machine data near a real operating point with random spread, so products stay in range."""
    import machines as host
    memories = {name: [0] * words for name, words in vbr_model.MEMORY_WORDS.items()}
    engine = vbr_model.Engine(lanes=machines // 2)
    engine.memories = memories
    for address, data in host.table_writes():
        engine.reg_write(address, data)
    for number in range(machines):
        machine = host.Machine(x_ls=rng.uniform(0.1, 0.2), x_mq=rng.uniform(1.0, 2.0), x_md=rng.uniform(1.0, 2.0),
                               x_lkq=rng.uniform(0.08, 0.2), x_lfd=rng.uniform(0.1, 0.3), x_lkd=rng.uniform(0.08, 0.2),
                               knee=rng.choice([0.5, 0.9, 1.25]), inertia=rng.uniform(0.5, 5.0))
        point = host.Operating(voltage=rng.uniform(0.8, 1.1), power=rng.uniform(-1.0, 1.0),
                               power_factor=rng.uniform(0.8, 1.0), phase=rng.random())
        field, state, torque, _ = host.steady_state(machine, point)
        for key in state:
            if not key.endswith("_rem") and key != "theta_step":
                state[key] += rng.uniform(-0.05, 0.05)
        for key in ("psi_kq_rem", "psi_fd_rem", "psi_kd_rem", "speed_rem", "theta_rem"):
            state[key] = rng.randint(-4096, 4096)
        state["speed"] = rng.uniform(-1.0, 1.0)
        for address, data in host.machine_writes(number, machine, field, state):
            engine.reg_write(address, data)
    return memories


def check(lanes, table, steps, seed_value):
    rng = random.Random(seed_value)
    machines = 2 * lanes
    memories = random_memories(rng, machines)
    reference = vbr_model.Engine(lanes=lanes)
    reference.memories = {name: list(words) for name, words in memories.items()}
    drives = {(s, m): [to_signed32(rng.getrandbits(28)) - (1 << 27) for _ in range(4)]
              for s in range(steps) for m in range(machines)}
    expected_net, expected_shaft = reference.run(steps, lambda s, m: drives[(s, m)])

    hardware = CycleEngine(table, lanes, {name: list(words) for name, words in memories.items()}, rng)
    hardware.run_slot(0, None, prologue=True)
    net, shaft = [], []
    for s in range(steps):
        for m in range(machines):
            for stream, beat in hardware.run_slot(m, drives[(s, m)], prologue=False):
                (net if stream == "net" else shaft).append(beat)
    problems = []
    if net != expected_net:
        index = next(i for i, (a, b) in enumerate(zip(net, expected_net)) if a != b) if len(net) == len(expected_net) else -1
        problems.append(f"net beats differ (count {len(net)} vs {len(expected_net)}, first at {index})")
    if shaft != expected_shaft:
        problems.append("shaft beats differ")
    if hardware.memories["STATE"] != reference.memories["STATE"]:
        problems.append("state memory differs")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", type=int, default=3)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--package", default=str(ROOT / "rtl" / "vbr_schedule_pkg.sv"))
    args = parser.parse_args()
    failed = False
    tables = rows.parse_package(pathlib.Path(args.package).read_text())
    for lanes, function in ((4, "row_l4"), (3, "row_l3")):
        table = tables[function]
        rules = rule_problems(table)
        print(f"LANES {lanes} rules: {'ok' if not rules else '; '.join(rules)}")
        failed |= bool(rules)
        for seed_value in range(args.seeds):
            problems = check(lanes, table, args.steps, seed_value)
            status = "ok" if not problems else "; ".join(problems)
            print(f"LANES {lanes} seed {seed_value}: {status}")
            failed |= bool(problems)
    if failed:
        print("CHECK FAIL")
        sys.exit(1)
    print("CHECK PASS")


if __name__ == "__main__":
    main()
