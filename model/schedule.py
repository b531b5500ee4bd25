#!/usr/bin/env python3
"""Places the operation list on the lanes and units of one slot and writes the schedule package."""

import argparse
import pathlib
import random
import sys
from collections import Counter, defaultdict

import oplist
import rows as rowlib
from vbr_format import SOURCES

CHAIN_BIT = {"E": 0, "R": 1}
ANGLE_CODES = dict(zip(oplist.ANGLE_SUFFIXES, range(25, 31)))
SAT_CODES = dict(zip(oplist.SAT_SUFFIXES, range(31, 35)))
LATENCY = {"st_rd": 2, "pm_rd": 2, "ang": 3, "sat": 3, "rcp": 3, "out": 1, "push": 0, "st_wr": 0, "carry": 0}


class ScheduleError(Exception):
    pass


class Entry:
    __slots__ = ("reg", "t_vis", "values", "last_read", "chain")

    def __init__(self, reg, t_vis, values, chain):
        self.reg = reg
        self.t_vis = t_vis
        self.values = values
        self.last_read = -1
        self.chain = chain


class Node:
    """One operation of the slot, with its ordering constraints."""

    def __init__(self, index, op):
        self.index = index
        self.op = op
        self.after = []
        self.time = None
        self.lane = None
        self.height = 0


class Scheduler:
    # Ops are placed cycle by cycle in order of their latest start. Every sum is copied into a free
    # register-file word in the cycle it appears and held there until its last reader is placed, so
    # no later write-back can take a value that is still needed. State and parameter values are read
    # again when needed rather than held.
    def __init__(self, lanes, slot_cycles, window, net_target=36, carry_target=None, seed=0):
        self.random = random.Random(seed)
        self.jitter = 0 if seed == 0 else 6
        self.give_up = 30
        self.net_target = net_target
        self.carry_target = slot_cycles - 3 if carry_target is None else carry_target
        self.lanes = lanes
        self.slot = slot_cycles
        self.window = window
        self.memory_limit = slot_cycles - 5 - window
        self.win_rows = []
        self.carried_words = {name: 31 - i for i, name in enumerate(oplist.CARRIED)}
        self.free_words = [w for w in range(32) if w not in self.carried_words.values()]
        self.free_words += sorted(self.carried_words.values())
        self.regs = defaultdict(list)
        self.locations = defaultdict(list)
        self.lane_busy = [dict() for _ in range(lanes)]
        self.units = {}
        self.rf_writes = defaultdict(list)
        self.rf_reads = defaultdict(dict)
        self.pending = Counter()
        self.undo = []
        self.fields = []
        self.current_inputs = set()
        self._build_nodes()
        self.lazy = {}
        self.state_writes = {}
        for node in self.nodes:
            node.reads = []
            if node.op.kind in ("st_rd", "pm_rd"):
                for value in node.op.outputs():
                    self.lazy[value] = node
            if node.op.kind == "st_wr":
                self.state_writes[(node.op.chain, node.op.word)] = node
        for node in self.nodes:
            if node.op.kind != "st_rd" or (node.op.chain, node.op.word) not in self.state_writes:
                continue
            write = self.state_writes[(node.op.chain, node.op.word)]
            for other in self.nodes:
                if other is not write and (set(other.op.inputs()) & set(node.op.outputs())):
                    write.after.append((other, -1))

    # operation graph
    def _build_nodes(self):
        ops = [op for op in oplist.ELECTRICAL] + [op for op in oplist.REFACTOR]
        for name, source in oplist.carried_sources().items():
            ops.append(oplist.Op("carry", "R", value=source, word=self.carried_words[name], name=name))
        self.nodes = [Node(i, op) for i, op in enumerate(ops)]
        producer = {}
        for node in self.nodes:
            for value in node.op.inputs():
                if value in producer:
                    node.after.append((producer[value], None))
            for value in node.op.outputs():
                producer[value] = node
        for node in self.nodes:
            for value in node.op.inputs():
                self.pending[value] += 1

        # memory order inside a chain, and the output staging order
        last_read = {}
        beat_writes = []
        last_push = {}
        for node in self.nodes:
            op = node.op
            if op.kind == "st_rd":
                last_read[(op.chain, op.word)] = node
            elif op.kind == "st_wr" and (op.chain, op.word) in last_read:
                node.after.append((last_read[(op.chain, op.word)], 1))
            elif op.kind == "out":
                if op.slot < 3 and "net" in last_push:
                    node.after.append((last_push["net"], 0))
                if op.slot >= 3 and "shaft" in last_push:
                    node.after.append((last_push["shaft"], 0))
                beat_writes.append(node)
            elif op.kind == "push":
                for writer in beat_writes:
                    if (writer.op.slot < 3) == (op.stream == "net"):
                        node.after.append((writer, 1))
                if op.stream in last_push:
                    node.after.append((last_push[op.stream], 1))
                beat_writes = [w for w in beat_writes if (w.op.slot < 3) != (op.stream == "net")]
                last_push[op.stream] = node
        for node in self.nodes:
            if node.op.kind == "carry":
                for other in self.nodes:
                    if "carry." + node.op.name in other.op.inputs():
                        node.after.append((other, 0))
        self.consumers = defaultdict(list)
        for node in self.nodes:
            for before, _ in node.after:
                self.consumers[before.index].append(node)

        # latest start times: the last network beat has a target cycle, the rest the slot end
        producer_of = {}
        for node in self.nodes:
            for value in node.op.outputs():
                producer_of[value] = node
        last_net = [n for n in self.nodes if n.op.kind == "push" and n.op.stream == "net"][-1]
        for node in self.nodes:
            if node is last_net:
                node.latest = self.net_target
            elif node.op.kind == "carry":
                node.latest = self.carry_target
            else:
                node.latest = self.memory_limit
        for node in reversed(self.nodes):
            for consumer in self.consumers[node.index]:
                for before, distance in consumer.after:
                    if before is not node:
                        continue
                    if distance is None:
                        offset = 0
                        if consumer.op.kind == "acc":
                            for j, (a, b, _) in enumerate(consumer.op.terms):
                                if a in node.op.outputs() or b in node.op.outputs():
                                    offset = j
                                    break
                        limit = consumer.latest + offset - self._latency(node.op)
                    else:
                        limit = consumer.latest - distance
                    node.latest = min(node.latest, limit)
        for node in self.nodes:
            node.height = -node.latest - self.random.randint(0, self.jitter)
            if node.op.kind == "st_wr":
                node.height += 200

    @staticmethod
    def _latency(op):
        if op.kind == "acc":
            return len(op.terms) + 4
        return LATENCY[op.kind]

    # undo log
    def _do(self, action, revert):
        action()
        self.undo.append(revert)

    def _rollback(self, mark):
        while len(self.undo) > mark:
            self.undo.pop()()

    # register timelines
    def _end(self, entry):
        timeline = self.regs[entry.reg]
        position = timeline.index(entry)
        if position + 1 < len(timeline):
            return timeline[position + 1].t_vis - 1
        return self.slot - 1

    def _touch(self, entry, t):
        if t > entry.last_read:
            old = entry.last_read
            self._do(lambda: setattr(entry, "last_read", t), lambda: setattr(entry, "last_read", old))

    def _live(self, value):
        return self.pending[value] - (1 if value in self.current_inputs else 0) > 0

    def _insert(self, reg, t_vis, values, chain, hold=False):
        """Adds a register write visible from t_vis. With hold, the previous values must all be dead."""
        timeline = self.regs[reg]
        position = 0
        while position < len(timeline) and timeline[position].t_vis < t_vis:
            position += 1
        if position < len(timeline) and timeline[position].t_vis == t_vis:
            return None
        if position > 0:
            previous = timeline[position - 1]
            if previous.last_read >= t_vis:
                return None
            if hold and position == len(timeline) and any(self._live(v) for v in previous.values):
                return None
        entry = Entry(reg, t_vis, values, chain)

        def add():
            timeline.insert(position, entry)
            for value in values:
                self.locations[value].append(entry)

        def remove():
            timeline.remove(entry)
            for value in values:
                self.locations[value].remove(entry)

        self._do(add, remove)
        return entry

    def _code(self, entry, value, t):
        reg = entry.reg
        if reg.startswith("RES"):
            return SOURCES["RES0"] + int(reg[3:])
        if reg.startswith("REM"):
            return SOURCES["REM0"] + int(reg[3:])
        if reg == "ST":
            return SOURCES["ST_LO"] + entry.values.index(value)
        if reg == "PM":
            return SOURCES["PM_LO"] + entry.values.index(value)
        if reg == "ANG":
            return ANGLE_CODES["." + value.rsplit(".", 1)[1]]
        if reg == "SAT":
            return SAT_CODES["." + value.rsplit(".", 1)[1]]
        if reg == "SEED":
            return SOURCES["SEED"]
        return self._rf_port(int(reg[2:]), t)

    def _rf_port(self, word, t):
        ports = self.rf_reads[t]
        if word in ports:
            return SOURCES["RF0"] + ports[word]
        if len(ports) >= 4:
            return None
        port = len(ports)

        def add():
            ports[word] = port

        def remove():
            del ports[word]

        self._do(add, remove)
        return SOURCES["RF0"] + port

    def _word_free(self, word, t_vis, until):
        """True if word can take a write visible at t_vis and keep it through until."""
        timeline = self.regs[f"RF{word}"]
        position = 0
        while position < len(timeline) and timeline[position].t_vis < t_vis:
            position += 1
        if position < len(timeline) and timeline[position].t_vis <= until + 1:
            return False
        if position > 0:
            previous = timeline[position - 1]
            if previous.last_read >= t_vis or any(self._live(v) for v in previous.values):
                return False
        return True

    def _copy(self, value, source, cycle, word, chain):
        """Register-file write of value in cycle from source into word; returns the new entry."""
        if len(self.rf_writes[cycle]) >= 2:
            return None
        if not (source.t_vis <= cycle <= self._end(source)):
            return None
        code = self._code(source, value, cycle)
        if code is None:
            return None
        self._touch(source, cycle)
        entry = self._insert(f"RF{word}", cycle + 1, (value,), chain)
        if entry is None:
            return None
        record = (word, code, chain, value)
        writes = self.rf_writes[cycle]
        self._do(lambda: writes.append(record), lambda: writes.remove(record))
        return entry

    def _keep(self, value, source, chain):
        """Copies a computed value into a free word in its first visible cycle, held until its last use."""
        if self.pending[value] == 0:
            return True
        cycle = source.t_vis
        if cycle > self.slot - 2:
            return False
        for word in self.free_words:
            if self._word_free(word, cycle + 1, self.slot):
                return self._copy(value, source, cycle, word, chain) is not None
        return False

    def _value_chain(self, value):
        return "R" if value.startswith("r.") else "E"

    def read(self, value, t):
        """Source code that shows value in cycle t; None if impossible."""
        if value in oplist.CONSTANT_NAMES or value in oplist.INPUT_NAMES:
            return SOURCES[value]
        rf_candidates = []
        for entry in self.locations[value]:
            if entry.t_vis <= t <= self._end(entry):
                if entry.reg.startswith("RF"):
                    rf_candidates.append(entry)
                    continue
                self._touch(entry, t)
                return self._code(entry, value, t)
        for entry in rf_candidates:
            code = self._rf_port(int(entry.reg[2:]), t)
            if code is not None:
                self._touch(entry, t)
                return code
        if value not in self.lazy:
            return None

        # copy from a capture that showed the value earlier
        for entry in list(self.locations[value]):
            if entry.reg.startswith("RF"):
                continue
            for cycle in range(entry.t_vis, min(self._end(entry), t - 1) + 1):
                if len(self.rf_writes[cycle]) >= 2:
                    continue
                for word in self.free_words:
                    if not self._word_free(word, cycle + 1, t):
                        continue
                    mark = len(self.undo)
                    copy = self._copy(value, entry, cycle, word, self._value_chain(value))
                    if copy is not None:
                        code = self._rf_port(word, t)
                        if code is not None:
                            self._touch(copy, t)
                            return code
                    self._rollback(mark)
                    break

        mark = len(self.undo)
        entry = self._place_read(self.lazy[value], t, t)
        if entry is not None:
            self._touch(entry, t)
            return self._code(entry, value, t)
        self._rollback(mark)

        # read earlier and hold the value in a word until t
        for cycle in range(min(t - 3, self.memory_limit), -1, -1):
            mark = len(self.undo)
            entry = self._place_read(self.lazy[value], cycle + 2, cycle + 2, exact=True)
            if entry is not None:
                for word in self.free_words:
                    if self._word_free(word, cycle + 3, t):
                        copy = self._copy(value, entry, cycle + 2, word, self._value_chain(value))
                        if copy is not None:
                            code = self._rf_port(word, t)
                            if code is not None:
                                self._touch(copy, t)
                                return code
                        break
            self._rollback(mark)
        return None

    def _place_read(self, node, t, until, exact=False):
        """Places a state or parameter read whose capture shows in cycle t and stays through until.

        Memory values are read again when needed instead of being held in the register file.
        """
        op = node.op
        port = "st" if op.kind == "st_rd" else "pm"
        reg = "ST" if op.kind == "st_rd" else "PM"
        latest = min(t - 2, self.memory_limit)
        write = self.state_writes.get((op.chain, op.word)) if op.kind == "st_rd" else None
        if write is not None and write.time is not None:
            latest = min(latest, write.time - 1)
        lowest = latest if exact else max(0, latest - 6)
        for cycle in range(latest, lowest - 1, -1):
            if cycle < 0 or not self._unit_free(port, cycle):
                continue
            mark = len(self.undo)
            entry = self._insert(reg, cycle + 2, (op.lo, op.hi), op.chain)
            if entry is None or self._end(entry) < until:
                self._rollback(mark)
                continue
            self._take(port, cycle, node.index)
            record = (cycle, "scalar", None, {op.kind: 1, f"{op.kind}_chain": CHAIN_BIT[op.chain],
                                              f"{op.kind}_word": op.word})
            self._do(lambda: self.fields.append(record), lambda: self.fields.remove(record))
            self._do(lambda: node.reads.append(cycle), lambda: node.reads.remove(cycle))
            return entry
        return None

    def ready_time(self, value):
        if value in oplist.CONSTANT_NAMES or value in oplist.INPUT_NAMES:
            return 0
        if not self.locations[value] and value in self.lazy:
            return 2
        if not self.locations[value]:
            return None
        return min(e.t_vis for e in self.locations[value])

    # placement of one operation
    def _unit_free(self, unit, t):
        return (unit, t) not in self.units

    def _take(self, unit, t, info):
        key = (unit, t)
        self._do(lambda: self.units.__setitem__(key, info), lambda: self.units.pop(key))

    def _earliest(self, node):
        t = 0
        for value in node.op.inputs():
            ready = self.ready_time(value)
            if ready is None:
                return self.slot
            t = max(t, ready)
        for before, distance in node.after:
            if distance is not None and before.time is not None:
                t = max(t, before.time + distance)
            if node.op.kind == "st_wr" and before.op.kind == "st_rd" and before.reads:
                t = max(t, max(before.reads) + 1)
        if node.op.kind == "acc":
            for j, (a, b, _) in enumerate(node.op.terms):
                for value in (a, b):
                    t = max(t, self.ready_time(value) - j)
        return t

    def _unit_result(self, reg, t_vis, values, chain):
        # A unit's capture is shared by both chains and is never copied, so a new lookup waits until
        # every value of the last one has been read.
        return self._insert(reg, t_vis, values, chain, hold=True)

    def _try(self, node, t, lane):
        """Places node at t (first issue for an accumulation). Returns the row fields or None."""
        op = node.op
        chain = CHAIN_BIT[op.chain]
        fields = []
        memory = op.kind in ("st_wr", "ang", "sat")
        if memory and t > self.memory_limit:
            return None
        if op.kind == "acc":
            count = len(op.terms)
            if t + count - 1 > self.slot - 5:
                return None
            busy = self.lane_busy[lane]
            if any((t + j) in busy for j in range(count)):
                return None
            preload = self.read(op.preload, t)
            if preload is None:
                return None
            for j, (a, b, neg) in enumerate(op.terms):
                code_a = self.read(a, t + j)
                if code_a is None:
                    return None
                code_b = self.read(b, t + j)
                if code_b is None:
                    return None
                lane_fields = {"iss": 1, "first": int(j == 0), "last": int(j == count - 1), "neg": int(neg),
                               "sel_a": code_a, "sel_b": code_b, "sel_p": preload if j == 0 else 0,
                               "chain": chain}
                fields.append((t + j, "lane", lane, lane_fields))
            t_vis = t + count + 4
            result = self._insert(f"RES{lane}", t_vis, (op.dest,), op.chain)
            if result is None:
                return None
            remainder = self._insert(f"REM{lane}", t_vis, (op.dest + ".rem",), op.chain)
            if remainder is None:
                return None
            for j in range(count):
                cycle = t + j
                self._do(lambda c=cycle: busy.__setitem__(c, node.index), lambda c=cycle: busy.pop(c))
            if not self._keep(op.dest, result, op.chain) or not self._keep(op.dest + ".rem", remainder, op.chain):
                return None
            return fields
        if op.kind == "st_wr":
            if not self._unit_free("st", t):
                return None
            lo = self.read(op.lo, t)
            hi = self.read(op.hi, t) if lo is not None else None
            if hi is None:
                return None
            self._take("st", t, node.index)
            return [(t, "scalar", None, {"st_wr": 1, "st_wr_chain": chain, "st_wr_word": op.word,
                                         "st_wlo": lo, "st_whi": hi})]
        if op.kind == "ang":
            if not self._unit_free("ang", t):
                return None
            x = self.read(op.x, t)
            if x is None:
                return None
            values = tuple(op.prefix + s for s in oplist.ANGLE_SUFFIXES)
            if self._unit_result("ANG", t + 3, values, op.chain) is None:
                return None
            self._take("ang", t, node.index)
            return [(t, "scalar", None, {"ang_go": 1, "ang_chain": chain, "ang_src": x})]
        if op.kind == "sat":
            if not self._unit_free("sat", t):
                return None
            psi_d = self.read(op.psi_d, t)
            psi_q = self.read(op.psi_q, t) if psi_d is not None else None
            if psi_q is None:
                return None
            values = tuple(op.prefix + s for s in oplist.SAT_SUFFIXES)
            if self._unit_result("SAT", t + 3, values, op.chain) is None:
                return None
            self._take("sat", t, node.index)
            return [(t, "scalar", None, {"sat_go": 1, "sat_chain": chain, "satd_src": psi_d, "satq_src": psi_q})]
        if op.kind == "rcp":
            if not self._unit_free("rcp", t):
                return None
            d = self.read(op.d, t)
            if d is None:
                return None
            if self._unit_result("SEED", t + 3, (op.dest,), op.chain) is None:
                return None
            self._take("rcp", t, node.index)
            return [(t, "scalar", None, {"rcp_go": 1, "rcp_chain": chain, "rcp_src": d})]
        if op.kind == "out":
            if not self._unit_free("out", t):
                return None
            source = self.read(op.value, t)
            if source is None:
                return None
            self._take("out", t, node.index)
            return [(t, "scalar", None, {"out_wr": 1, "out_slot": op.slot, "out_src": source})]
        if op.kind == "push":
            key = "net_push" if op.stream == "net" else "shaft_push"
            if not self._unit_free(key, t):
                return None
            self._take(key, t, node.index)
            return [(t, "scalar", None, {key: 1})]
        if op.kind == "carry":
            return self._try_carry(node, t)
        raise ScheduleError(f"unknown operation {op}")

    def _try_carry(self, node, t):
        op = node.op
        if not self._word_free(op.word, t + 1, self.slot):
            return None
        for entry in self.locations[op.value]:
            if entry.t_vis <= t <= self._end(entry):
                copy = self._copy(op.value, entry, t, op.word, "R")
                if copy is None:
                    return None
                self._touch(copy, self.slot)
                return []
        return None

    def place_at(self, node, t):
        """Places node in cycle t on the best lane; False if it does not fit there."""
        self.current_inputs = set(node.op.inputs())
        lanes = range(self.lanes) if node.op.kind == "acc" else [None]
        best = None
        for lane in lanes:
            mark = len(self.undo)
            fields = self._try(node, t, lane)
            cost = len(self.undo) - mark
            self._rollback(mark)
            if fields is not None and (best is None or cost < best[1]):
                best = (lane, cost)
        if best is None:
            self.current_inputs = set()
            return False
        fields = self._try(node, t, best[0])
        node.time = t
        node.lane = best[0]
        self.fields += fields
        for value in set(node.op.inputs()):
            self.pending[value] -= 1
        self.undo.clear()
        self.current_inputs = set()
        return True

    def run(self):
        # words carried in from the previous slot
        for name, word in self.carried_words.items():
            entry = Entry(f"RF{word}", 0, ("carry." + name,), "E")
            self.regs[entry.reg].append(entry)
            self.locations["carry." + name].append(entry)
        waiting = [n for n in self.nodes if n.op.kind not in ("st_rd", "pm_rd")]
        for cycle in range(self.slot):
            progress = True
            while progress:
                progress = False
                ready = [n for n in waiting
                         if all(b.time is not None or b.op.kind in ("st_rd", "pm_rd") for b, _ in n.after)
                         and self._earliest(n) <= cycle]
                ready.sort(key=lambda n: (-n.height, n.index))
                for node in ready:
                    if self.place_at(node, cycle):
                        waiting.remove(node)
                        progress = True
                        break
            if not waiting:
                break
            if any(n.latest + self.give_up < cycle for n in waiting):
                break
        if waiting:
            raise ScheduleError(f"unplaced: {[n.op for n in waiting[:3]]}")
        return self.emit()

    # rows
    def emit(self):
        table = [rowlib.empty_row() for _ in range(self.slot)]
        for cycle, kind, lane, values in self.fields:
            row = table[cycle]
            for name, value in values.items():
                if kind == "lane":
                    row[name][lane] = value
                else:
                    row[name] = value
        for cycle, writes in self.rf_writes.items():
            for port, (word, code, chain, _) in enumerate(writes):
                row = table[cycle]
                row["we"][port] = 1
                row["wa"][port] = word
                row["wsrc"][port] = code
                row["wchain"][port] = CHAIN_BIT[chain]
        for cycle, ports in self.rf_reads.items():
            for word, port in ports.items():
                table[cycle]["ra"][port] = word
        # the window runs from the first row clear of every memory access to two rows before the end
        first = 0
        for cycle, row in enumerate(table):
            if row["st_rd"] or row["st_wr"] or row["pm_rd"]:
                first = max(first, cycle + 1)
            if row["ang_go"] or row["sat_go"]:
                first = max(first, cycle + 2)
        self.win_rows = list(range(first, self.slot - 2))
        for cycle in self.win_rows:
            table[cycle]["win"] = 1
        return table

    def report(self):
        table = self.emit()
        net = [c for c, row in enumerate(table) if row["net_push"]]
        shaft = [c for c, row in enumerate(table) if row["shaft_push"]]
        memory = [c for c, row in enumerate(table)
                  if row["st_rd"] or row["st_wr"] or row["pm_rd"] or row["ang_go"] or row["sat_go"]]
        state_writes = [c for c, row in enumerate(table) if row["st_wr"]]
        lane_cycles = sum(len(b) for b in self.lane_busy)
        refactor_end = max(n.time for n in self.nodes if n.op.kind == "carry")
        last_issue = max(c for c, row in enumerate(table) if any(row["iss"]))
        return {
            "lanes": self.lanes, "slot": self.slot, "net_pushes": net, "shaft_push": shaft,
            "lane_utilisation": round(lane_cycles / (self.lanes * self.slot), 3),
            "lane_cycles": lane_cycles, "last_issue": last_issue,
            "state_reads": sum(r["st_rd"] for r in table), "param_reads": sum(r["pm_rd"] for r in table),
            "last_state_write": max(state_writes), "last_memory_access": max(memory),
            "win_rows": (self.win_rows[0], self.win_rows[-1], len(self.win_rows)),
            "refactor_done": refactor_end, "copies": sum(len(w) for w in self.rf_writes.values()),
        }


SLOTS = {4: 112, 3: 148}
SEARCH_SEEDS = 6


def best_schedule(lanes, seeds=SEARCH_SEEDS):
    """Tries a set of priority settings and keeps the schedule with the earliest last network beat."""
    slot = SLOTS[lanes]
    best = None
    for window in (6, 4):
        for seed in range(seeds):
            for net_target in (30, 40):
                for carry_target in range(slot - 40, slot - 2, 8):
                    scheduler = Scheduler(lanes, slot, window, net_target, carry_target, seed)
                    try:
                        table = scheduler.run()
                    except ScheduleError:
                        continue
                    report = scheduler.report()
                    key = (report["net_pushes"][-1], -window, report["shaft_push"][0], report["refactor_done"])
                    if best is None or key < best[0]:
                        best = (key, scheduler, table)
        if best is not None:
            break
    if best is None:
        raise ScheduleError(f"no schedule for {lanes} lanes")
    return best[1], best[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "rtl" / "vbr_schedule_pkg.sv"))
    parser.add_argument("--report", action="store_true")
    args = parser.parse_args()
    tables = []
    for lanes, function, localparam in ((4, "row_l4", "SLOT_CYCLES_L4"), (3, "row_l3", "SLOT_CYCLES_L3")):
        scheduler, table = best_schedule(lanes)
        tables.append((function, localparam, table))
        if args.report:
            print(f"LANES {lanes}: {scheduler.report()}", file=sys.stderr)
    pathlib.Path(args.out).write_text(rowlib.package_text("model/schedule.py", tables))


if __name__ == "__main__":
    main()
