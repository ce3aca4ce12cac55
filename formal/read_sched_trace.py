#!/usr/bin/env python3
"""Replay a counterexample of read_sched.m cycle by cycle and print it as a table.

The replay follows the rules of the model, and every state of the trace is compared with the
replayed one, so a table is printed only when both agree.
"""

import argparse
import re
import sys

LENGTHS = {0: 8, 1: 1, 2: 3, 3: 2}
KIND_NAMES = {None: "", "CURRENT": "cur", "START_FIRST": "s1", "START_SECOND": "s2", "OTHER": "oth"}


def read_constants(model):
    constants = {}
    for line in open(model):
        match = re.match(r"\s+([A-Z_]+):\s*([^;]+);", line)
        if match:
            constants[match.group(1)] = match.group(2).strip()
    return constants


class Gearbox:
    def __init__(self):
        self.picked = 0
        self.slot = 0
        self.slot_reads = None
        self.slot_start = None
        self.starting = False
        self.start_count = None
        self.header_wait = None
        self.cur = 0
        self.cur_reads = None
        self.sent = None
        self.flight = [False, False, False]

    def held(self):
        n = 0
        if self.cur > 0 and self.sent // 4 < self.cur:
            n = self.cur_reads - self.sent // 4
        if self.slot > 0:
            n += self.slot_reads
        return n

    def words_in_hand(self):
        word = 0
        if self.cur > 0 and self.sent < 4 * self.cur:
            word = self.sent % 4
        return 4 * self.held() - word

    def kind(self):
        if self.held() >= 4:
            return None
        if self.cur > 0 and self.cur_reads < self.cur:
            return "CURRENT"
        if self.slot > 0 and self.slot_reads < self.slot and (self.cur == 0 or self.cur_reads == self.cur):
            if self.slot_reads == 0 and self.held() == 0:
                return "START_FIRST"
            if self.slot_reads == 1 and self.slot_start:
                return "START_SECOND"
            return "OTHER"
        return None

    def bank(self):
        if self.cur > 0 and self.cur_reads < self.cur:
            return self.cur_reads % 2
        if self.slot > 0:
            return self.slot_reads % 2
        return 0

    def header_ready(self):
        return (self.cur == 0 and self.slot > 0 and self.header_wait == 0
                and self.slot_reads >= (1 if self.slot == 1 else 2))


class Model:
    def __init__(self, constants, pointers):
        self.n = int(constants["GEARBOXES"])
        self.release = int(constants["RELEASE"])
        self.first_due = int(constants["FIRST_DUE"])
        self.second_due = int(constants["SECOND_DUE"])
        self.current_first = constants["CURRENT_FIRST_AT_TIE"] == "true"
        self.measured_index = self.n - 1
        self.gb = [Gearbox() for _ in range(self.n)]
        self.pointer = list(pointers)
        self.cycle = 0
        self.rows = []
        self.pending_picks = []
        self.measure_pick = False
        self.measuring = False
        self.first_request = None

    def rank(self, g, kind):
        box = self.gb[g]
        if kind == "CURRENT":
            return 2 * box.words_in_hand(), box.words_in_hand() - 4
        if self.release == 12:
            return 16, 4
        count = box.start_count if box.starting else 0
        due = (self.first_due if kind == "START_FIRST" else self.second_due) - count
        due = max(due, 0)
        return 2 * (due + 4) + (1 if self.current_first else 0), due

    def pick(self, g, length_index, measure):
        self.gb[g].picked = LENGTHS[length_index]
        self.pending_picks.append((g, LENGTHS[length_index], measure))
        if measure:
            self.measure_pick = True

    def step(self, stall_bits):
        n = self.n
        kinds = [box.kind() for box in self.gb]
        banks = [box.bank() for box in self.gb]
        hands = [box.words_in_hand() for box in self.gb]
        ranks = [self.rank(g, kinds[g]) if kinds[g] in ("CURRENT", "START_FIRST", "START_SECOND") else None
                 for g in range(n)]
        granted = [False] * n
        winners = [None, None]
        for b in (0, 1):
            best = min([ranks[g][0] for g in range(n) if ranks[g] is not None and banks[g] == b], default=None)
            for i in range(n):
                h = (self.pointer[b] + i) % n
                if kinds[h] is None or banks[h] != b:
                    continue
                if best is not None and ranks[h] is not None and ranks[h][0] == best:
                    winners[b] = h
                    break
                if best is None and kinds[h] == "OTHER":
                    winners[b] = h
                    break
            if winners[b] is not None:
                granted[winners[b]] = True
                self.pointer[b] = (winners[b] + 1) % n

        sends = [False] * n
        headers = [False] * n
        pauses = [False] * n
        for g, box in enumerate(self.gb):
            ready = not (stall_bits >> g) & 1
            flying = sum(box.flight)
            if box.cur > 0:
                available = box.sent >= 4 * box.cur or box.held() > flying
                if ready:
                    if not available:
                        pauses[g] = True
                    sends[g] = True
            elif ready and box.header_ready():
                headers[g] = True

        row = {"cycle": self.cycle, "kinds": kinds, "banks": banks, "hands": hands, "ranks": ranks,
               "winners": winners, "headers": headers, "pauses": pauses, "stall": stall_bits,
               "picks": list(self.pending_picks), "measuring": self.measuring}
        if self.measuring and self.first_request is None and kinds[self.measured_index] == "START_FIRST":
            self.first_request = self.cycle
        row["first_request"] = self.first_request
        self.rows.append(row)

        for g, box in enumerate(self.gb):
            if box.slot > 0 and box.header_wait > 0:
                box.header_wait -= 1
            stop = False
            if granted[g]:
                if kinds[g] == "CURRENT":
                    box.cur_reads += 1
                else:
                    box.slot_reads += 1
                    if box.slot_reads == 1:
                        box.slot_start = kinds[g] == "START_FIRST"
                        box.header_wait = 4
                    elif box.slot_reads == 2 and box.header_wait < 2:
                        box.header_wait = 2
                    stop = kinds[g] == "START_SECOND" or (kinds[g] == "START_FIRST" and box.slot == 1)
            if kinds[g] in ("START_FIRST", "START_SECOND"):
                if stop:
                    box.starting = False
                    box.start_count = None
                elif box.starting:
                    box.start_count = min(box.start_count + 1, 7)
                else:
                    box.starting = True
                    box.start_count = 1
        for g, box in enumerate(self.gb):
            if sends[g]:
                box.sent += 1
                total = 8 if box.cur == 1 else 4 * box.cur
                if box.sent == total:
                    box.cur, box.cur_reads, box.sent = 0, None, None
            if headers[g]:
                box.cur, box.cur_reads, box.sent = box.slot, box.slot_reads, 0
                box.slot, box.slot_reads, box.slot_start, box.header_wait = 0, None, None, None
        for g, box in enumerate(self.gb):
            box.flight = [granted[g], box.flight[0], box.flight[1]]
        if self.measuring and headers[self.measured_index]:
            self.measuring = False
        for g, length, measure in self.pending_picks:
            box = self.gb[g]
            box.slot, box.slot_reads, box.slot_start, box.header_wait, box.picked = length, 0, False, 0, 0
        self.pending_picks = []
        if self.measure_pick:
            self.measure_pick = False
            self.measuring = True
            self.first_request = None
        self.cycle += 1

    def check(self, state):
        for g, box in enumerate(self.gb):
            for field in ("slot", "cur", "slot_reads", "cur_reads", "sent", "header_wait", "start_count"):
                key = "gb[%d].%s" % (g, field)
                if key not in state:
                    continue
                value = state[key]
                mine = getattr(box, field)
                expected = None if value == "Undefined" else int(value)
                if mine != expected:
                    sys.exit("replay differs from the trace at cycle %d: %s is %s, trace %s"
                             % (self.cycle, key, mine, value))


def parse_trace(log):
    steps = []
    state = {}
    start = None
    for line in open(log):
        line = line.strip()
        match = re.match(r"Startstate \d+, (.*) fired\.", line)
        if match:
            start = dict(item.split(": ") for item in match.group(1).split(", "))
            continue
        match = re.match(r'Rule "(\w+)", (.*) fired\.', line)
        if match:
            steps.append((match.group(1), dict(item.split(": ") for item in match.group(2).split(", ")), None))
            continue
        match = re.match(r"([a-z_\[\]\.0-9]+):(\S+)$", line)
        if match and steps:
            name, args, snapshot = steps[-1]
            if snapshot is None:
                snapshot = {}
                steps[-1] = (name, args, snapshot)
            snapshot[match.group(1)] = match.group(2)
    return start, steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("log")
    args = parser.parse_args()

    constants = read_constants(args.model)
    start, steps = parse_trace(args.log)
    if start is None:
        sys.exit("no counterexample in %s" % args.log)
    model = Model(constants, (int(start["p0"]), int(start["p1"])))
    state = {}
    for name, rule_args, snapshot in steps:
        if name == "pick":
            model.pick(int(rule_args["g"]), int(rule_args["l"]), rule_args["measure"] == "true")
        else:
            model.step(int(rule_args["stall"]))
        if snapshot:
            state.update(snapshot)
            if name == "cycle":
                model.check(state)

    n = model.n
    print("cycle  picks (gearbox:beats)  " + "  ".join("gb%d" % g + " " * 12 for g in range(n)) + "  grant b0 b1")
    for row in model.rows:
        picks = " ".join("%d:%d%s" % (g, length, "m" if measure else "") for g, length, measure in row["picks"])
        cells = []
        for g in range(n):
            text = ""
            kind = row["kinds"][g]
            if kind is not None:
                text = "%s b%d" % (KIND_NAMES[kind], row["banks"][g])
                if row["ranks"][g] is not None:
                    text += " d%+d" % row["ranks"][g][1]
                if g in row["winners"]:
                    text += "*"
            text += " W%d" % row["hands"][g]
            if row["headers"][g]:
                text += " H"
            if row["pauses"][g]:
                text += " P"
            if (row["stall"] >> g) & 1:
                text += " r0"
            cells.append("%-16s" % text)
        winners = " ".join("-" if w is None else str(w) for w in row["winners"])
        print("%5d  %-21s  %s  %s" % (row["cycle"], picks, "  ".join(cells), winners))


if __name__ == "__main__":
    main()
