#!/usr/bin/env python3
"""Cycle-level replay of the colonia-qrd pixel schedule.

Exits non-zero when a resource conflict, a late operand, a register-file overflow or a bank ordering fault is found.
"""

import argparse
import heapq
import sys
from collections import defaultdict

from qrd_model import bank_address, recip_address

TILES = 8
BANK_PRIORITY = {"recip_write": 0, "recip_read": 1, "write_back": 2, "row_read": 3}
ROW_KINDS = ("R", "R'", "R''")


class Schedule:
    def __init__(self, bands, slot=960, step=45, contexts=3, lane=18, multiplier=4, bank_read=5, hop=2,
                 direction=15, result_register=1, reduce_tail=30, next_column_first=True):
        self.bands = bands
        self.slot = slot
        self.step = step
        self.contexts = contexts
        self.lane = lane
        self.multiplier = multiplier
        self.bank_read = bank_read
        self.hop = hop
        self.direction = direction
        self.result_register = result_register
        self.reduce_tail = reduce_tail
        self.next_column_first = next_column_first

        self.violations = []
        self.ready = {}
        self.slack = defaultdict(lambda: None)
        self.waits = defaultdict(int)
        self.next_column_wait = 0
        self.fixed = defaultdict(list)
        self.queues = defaultdict(list)
        self.pending = defaultdict(list)
        self.sequence = 0
        self.broadcasts = {}
        self.bank_log = defaultdict(list)
        self.row_writes = {}
        self.row_reads = defaultdict(int)
        self.busy = defaultdict(int)
        self.pixels = []

    # helpers

    def columns(self, tile, first):
        return [j for j in range(tile, self.bands, TILES) if j >= first]

    def step_start(self, pixel, s):
        return self.pixels[pixel]["start"] + (s + 1) * self.step

    def violation(self, text):
        self.violations.append(text)

    def produce(self, key, cycle, tile=None):
        self.ready[key] = cycle
        if key[0] in ROW_KINDS:
            self.row_writes[key + (tile,)] = cycle

    def consume(self, key, cycle, label, tile=None):
        if key not in self.ready:
            self.violation("cycle %d: %s uses %s, which is never produced" % (cycle, label, key))
            return
        margin = cycle - self.ready[key]
        if margin < 0:
            self.violation("cycle %d: %s uses %s %d cycles early" % (cycle, label, key, -margin))
        if self.slack[label] is None or margin < self.slack[label]:
            self.slack[label] = margin
        if key[0] in ROW_KINDS:
            entry = key + (tile,)
            self.row_reads[entry] = max(self.row_reads[entry], cycle)

    def schedule_fixed(self, resource, tile, cycle, operation):
        self.fixed[(resource, tile, cycle)].append(operation)

    def enqueue(self, resource, tile, earliest, operation, priority=0):
        self.sequence += 1
        self.pending[earliest].append(((resource, tile), (priority, earliest, self.sequence, operation)))

    def broadcast(self, cycle, name):
        if cycle in self.broadcasts:
            self.violation("cycle %d: broadcasts %s and %s meet" % (cycle, self.broadcasts[cycle], name))
        self.broadcasts[cycle] = name
        return cycle + self.hop + 1

    # pixels

    def add_pixel(self, start):
        q = len(self.pixels)
        slot_index = start // self.slot
        self.pixels.append(dict(start=start, context=slot_index % self.contexts, last=start))
        n = self.bands
        load_ready = start + self.step
        for j in range(n):
            for name in ("x", "y", "b", "c"):
                self.produce((name, q, j, -1), load_ready)
        for tile in range(TILES):
            for sel in range(3):
                self.produce(("acc", q, tile, sel), start)

        for s in range(-1, n - 1):
            for tile in range(TILES):
                for j in self.columns(tile, s + 1):
                    self.enqueue("bank", tile, self.step_start(q, s), ("row_read", q, s + 1, j),
                                 BANK_PRIORITY["row_read"])
        for k in range(n):
            tile = k % TILES
            self.schedule_fixed("lane", tile, self.step_start(q, k), ("circ_vec", q, k, k))
            self.schedule_fixed("lane", tile, self.step_start(q, k + 1) + 1, ("hyp_vec", q, k, k))
            self.schedule_fixed("lane", tile, self.step_start(q, k + 1) + 19, ("recip", q, k, k))
            self.schedule_fixed("mult", tile, self.step_start(q, k + 2) + 4, ("z", q, k, k))
            self.schedule_fixed("mult", tile, self.step_start(q, k + 2) + 5, ("w", q, k, k))

    # operations

    def issue(self, cycle, resource, tile, operation):
        kind, q, k, j = operation
        self.busy[(resource, tile)] += 1
        pixel = self.pixels[q]
        if kind == "circ_vec":
            self.consume(("R", q, k, k), cycle, "circ_vec R", tile)
            self.consume(("x", q, k, k - 1), cycle, "update x" if k else "load x")
            self.produce(("R'", q, k, k), cycle + self.lane, tile)
            arrival = self.broadcast(cycle + self.direction, "circular %d of pixel %d" % (k, q))
            self.produce(("circ", q, k, None), arrival)
            self.fan_out("lane", "circ_rot", q, k, arrival)
        elif kind == "circ_rot":
            self.consume(("circ", q, k, None), cycle, "circ_rot directions")
            self.consume(("R", q, k, j), cycle, "circ_rot R", tile)
            self.consume(("x", q, j, k - 1), cycle, "circ_rot x")
            self.produce(("R'", q, k, j), cycle + self.lane, tile)
            self.produce(("x", q, j, k), cycle + self.lane)
        elif kind == "hyp_vec":
            self.consume(("R'", q, k, k), cycle, "hyp_vec R'", tile)
            self.consume(("y", q, k, k - 1), cycle, "downdate y" if k else "load y")
            self.produce(("R''", q, k, k), cycle + self.lane, tile)
            self.enqueue("bank", tile, cycle + self.lane, ("write_back", q, k, k), BANK_PRIORITY["write_back"])
            arrival = self.broadcast(cycle + self.direction, "hyperbolic %d of pixel %d" % (k, q))
            self.produce(("hyp", q, k, None), arrival)
            self.fan_out("lane", "hyp_rot", q, k, arrival)
        elif kind == "hyp_rot":
            self.consume(("hyp", q, k, None), cycle, "hyp_rot directions")
            self.consume(("R'", q, k, j), cycle, "hyp_rot R'", tile)
            self.consume(("y", q, j, k - 1), cycle, "hyp_rot y")
            self.produce(("R''", q, k, j), cycle + self.lane, tile)
            self.produce(("y", q, j, k), cycle + self.lane)
            self.enqueue("bank", tile, cycle + self.lane, ("write_back", q, k, j), BANK_PRIORITY["write_back"])
        elif kind == "recip":
            self.consume(("R''", q, k, k), cycle, "recip R''", tile)
            self.enqueue("bank", tile, cycle + self.lane, ("recip_write", q, k, k), BANK_PRIORITY["recip_write"])
        elif kind == "recip_write":
            self.log_bank(tile, recip_address(k), cycle, q, "w")
            self.enqueue("bank", tile, cycle + 1, ("recip_read", q, k, k), BANK_PRIORITY["recip_read"])
        elif kind == "recip_read":
            self.log_bank(tile, recip_address(k), cycle, q, "r")
            self.produce(("recip", q, k, None), cycle + self.bank_read - 1)
        elif kind == "write_back":
            self.consume(("R''", q, k, j), cycle, "write_back R''", tile)
            self.log_bank(tile, bank_address(k, j), cycle, q, "w")
        elif kind == "row_read":
            self.log_bank(tile, bank_address(k, j), cycle, q, "r")
            self.produce(("R", q, k, j), cycle + self.bank_read - 1, tile)
        elif kind in ("z", "w"):
            source = "b" if kind == "z" else "c"
            self.consume((source, q, k, k - 1), cycle, "forward %s" % source if k else "load %s" % source)
            self.consume(("recip", q, k, None), cycle, "reciprocal read-back")
            self.produce((kind, q, k, None), cycle + self.multiplier)
            if kind == "w":
                sent = cycle + self.multiplier + self.result_register
                self.consume(("z", q, k, None), sent, "z into broadcast")
                self.consume(("w", q, k, None), sent, "w into broadcast")
                arrival = self.broadcast(sent, "z and w %d of pixel %d" % (k, q))
                self.produce(("zw", q, k, None), arrival)
                self.fan_out("mult", "forward", q, k, arrival)
        elif kind in ("forward_b", "forward_c"):
            source = kind[-1]
            self.consume(("zw", q, k, None), cycle, "forward z and w")
            self.consume(("R''", q, k, j), cycle, "forward R''", tile)
            self.consume((source, q, j, k - 1), cycle, "forward %s column" % source)
            self.produce((source, q, j, k), cycle + self.multiplier)
        elif kind == "accumulate":
            self.consume(("zw", q, k, None), cycle, "accumulate z and w")
            self.consume(("acc", q, tile, j), cycle, "accumulator")
            self.produce(("acc", q, tile, j), cycle + self.multiplier)
            pixel["last_accumulate"] = cycle + self.multiplier
        else:
            raise ValueError(kind)
        finish = {"lane": self.lane, "mult": self.multiplier}.get(resource, 0)
        if kind == "row_read" or kind == "recip_read":
            finish = self.bank_read - 1
        pixel["last"] = max(pixel["last"], cycle + finish)

    def fan_out(self, resource, kind, q, k, arrival):
        for tile in range(TILES):
            for j in self.columns(tile, k + 1):
                priority = 0 if (self.next_column_first and j == k + 1) else 1
                if kind == "forward":
                    self.enqueue(resource, tile, arrival, ("forward_b", q, k, j), priority)
                    self.enqueue(resource, tile, arrival, ("forward_c", q, k, j), priority)
                else:
                    self.enqueue(resource, tile, arrival, (kind, q, k, j), priority)
            if kind == "forward" and tile == k % TILES:
                for sel in range(3):
                    self.enqueue(resource, tile, arrival, ("accumulate", q, k, sel), 1)

    def log_bank(self, tile, address, cycle, q, access):
        self.bank_log[(tile, address)].append((cycle, q, access))

    # cycle loop

    def run(self, starts):
        for start in starts:
            self.add_pixel(start)
        end = max(p["start"] for p in self.pixels) + 3 * self.slot + 4 * self.step
        for cycle in range(end + 1):
            for key, entry in self.pending.pop(cycle, []):
                heapq.heappush(self.queues[key], entry)
            for tile in range(TILES):
                for resource in ("lane", "mult", "bank"):
                    self.cycle(cycle, resource, tile)
        left = sum(len(entries) for entries in self.pending.values())
        if left:
            self.violation("%d operations never became ready" % left)
        for key, queue in self.queues.items():
            if queue:
                self.violation("%s of tile %d still holds %d operations at the end" % (key[0], key[1], len(queue)))
        self.check_pixels()
        self.check_rows()
        self.check_banks()
        return self

    def cycle(self, cycle, resource, tile):
        fixed = self.fixed.pop((resource, tile, cycle), [])
        if len(fixed) > 1:
            self.violation("cycle %d: fixed operations %s meet on the %s of tile %d" % (cycle, fixed, resource, tile))
        if fixed:
            for operation in fixed:
                self.issue(cycle, resource, tile, operation)
            return
        queue = self.queues.get((resource, tile))
        if not queue:
            return
        priority, earliest, _, operation = heapq.heappop(queue)
        wait = cycle - earliest
        name = resource if resource != "bank" else "bank " + operation[0]
        self.waits[name] = max(self.waits[name], wait)
        if resource != "bank" and priority == 0:
            # the c step of the next column follows its b step on the one multiplier
            wait -= operation[0] == "forward_c"
            self.next_column_wait = max(self.next_column_wait, wait)
        self.issue(cycle, resource, tile, operation)

    # checks after the run

    def check_pixels(self):
        n = self.bands
        self.latency = (n + 4) * self.step + self.reduce_tail
        self.reduce_margin = None
        for q, pixel in enumerate(self.pixels):
            reduce_start = self.step_start(q, n + 2)
            margin = reduce_start - max(pixel["last_accumulate"], pixel["last"])
            if margin < 0:
                self.violation("pixel %d: work runs %d cycles into REDUCE" % (q, -margin))
            if self.reduce_margin is None or margin < self.reduce_margin:
                self.reduce_margin = margin
            for later in self.pixels[q + 1:]:
                if later["context"] == pixel["context"] and later["start"] < pixel["start"] + self.latency:
                    self.violation("pixel %d reuses context %d before pixel %d has finished"
                                   % (self.pixels.index(later), pixel["context"], q))
        if self.latency >= self.contexts * self.slot:
            self.violation("latency %d is not below %d" % (self.latency, self.contexts * self.slot))
        finish = [p["start"] + self.latency for p in self.pixels]
        self.cycles_per_pixel = (finish[-1] - finish[0]) / (len(finish) - 1)

    def check_rows(self):
        # live rows of each buffer, per context and tile
        spans = {}
        for (kind, q, k, j, tile), written in self.row_writes.items():
            read = self.row_reads.get((kind, q, k, j, tile))
            if read is None:
                self.violation("%s[%d][%d] of pixel %d is never used" % (kind, k, j, q))
                continue
            key = (kind, q, k, tile)
            first, last = spans.get(key, (written, read))
            spans[key] = (min(first, written), max(last, read))
        self.rows_in_flight = {}
        events = defaultdict(list)
        for (kind, q, k, tile), (first, last) in spans.items():
            context = self.pixels[q]["context"]
            events[(kind, context, tile)].append((first, 1))
            events[(kind, context, tile)].append((last + 1, -1))
        for (kind, context, tile), changes in events.items():
            live = 0
            peak = 0
            for _, change in sorted(changes):
                live += change
                peak = max(peak, live)
            name = (kind, context)
            self.rows_in_flight[name] = max(self.rows_in_flight.get(name, 0), peak)
            if peak > 2:
                self.violation("%d rows of %s live at once in context %d, tile %d" % (peak, kind, context, tile))

        # an entry of row k + 2 shares its register with row k
        self.buffer_margin = None
        for (kind, q, k, j, tile), written in self.row_writes.items():
            older = (kind, q, k - 2, j, tile)
            if older in self.row_reads:
                margin = written - self.row_reads[older]
                if margin <= 0:
                    self.violation("%s[%d][%d] of pixel %d overwrites row %d before its last use"
                                   % (kind, k, j, q, k - 2))
                if self.buffer_margin is None or margin < self.buffer_margin:
                    self.buffer_margin = margin

    def check_banks(self):
        self.row_hazard = None
        self.recip_hazard = None
        for (tile, address), accesses in self.bank_log.items():
            accesses.sort()
            cycles = [cycle for cycle, _, _ in accesses]
            if len(set(cycles)) != len(cycles):
                self.violation("bank %d address %d: two accesses in one cycle" % (tile, address))
            order = [q for _, q, _ in accesses]
            if order != sorted(order):
                self.violation("bank %d address %d: pixels access it out of order %s" % (tile, address, order))
            reciprocal = address in {recip_address(j) for j in self.columns(tile, 0)}
            by_pixel = defaultdict(list)
            for cycle, q, access in accesses:
                by_pixel[q].append((cycle, access))
            for q, own in by_pixel.items():
                sequence = "".join(access for _, access in own)
                if sequence != ("wr" if reciprocal else "rw"):
                    self.violation("bank %d address %d: pixel %d accesses it as %s" % (tile, address, q, sequence))
                following = by_pixel.get(q + 1)
                if not following:
                    continue
                margin = following[0][0] - own[-1][0]
                if reciprocal:
                    self.recip_hazard = margin if self.recip_hazard is None else min(self.recip_hazard, margin)
                else:
                    self.row_hazard = margin if self.row_hazard is None else min(self.row_hazard, margin)

    # report

    def summary(self):
        slack = self.slack
        return dict(
            bands=self.bands,
            latency=self.latency,
            cycles_per_pixel=self.cycles_per_pixel,
            lane_wait=self.waits.get("lane", 0),
            mult_wait=self.waits.get("mult", 0),
            bank_wait=max([v for k, v in self.waits.items() if k.startswith("bank")] or [0]),
            next_column_wait=self.next_column_wait,
            update=slack["update x"],
            downdate=slack["downdate y"],
            recip=slack["recip R''"],
            readback=slack["reciprocal read-back"],
            forward=slack["forward b"],
            row_read=min(slack["circ_vec R"], slack["circ_rot R"]),
            column_x=slack["circ_rot x"],
            column_y=slack["hyp_rot y"],
            column_bc=min(slack["forward b column"], slack["forward c column"]),
            zw_broadcast=min(slack["z into broadcast"], slack["w into broadcast"]),
            rows="/".join(str(max(v for (kind, _), v in self.rows_in_flight.items() if kind == name))
                          for name in ROW_KINDS),
            buffer_margin=self.buffer_margin,
            row_hazard=self.row_hazard,
            recip_hazard=self.recip_hazard,
            reduce_margin=self.reduce_margin,
        )


def steady(count, slot):
    return [q * slot for q in range(count)]


def with_gaps(count, slot):
    # slots 3, 7, 8 and 12 stay empty, so every pair of context distances is replayed
    skipped = {3, 7, 8, 12}
    slots = [s for s in range(count + len(skipped) + 1) if s not in skipped][:count]
    return [s * slot for s in slots]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bands", type=int, nargs="+", default=list(range(40, 53)))
    parser.add_argument("--pixels", type=int, default=8)
    parser.add_argument("--slot", type=int, default=960)
    parser.add_argument("--step", type=int, default=45)
    parser.add_argument("--lane", type=int, default=18)
    parser.add_argument("--multiplier", type=int, default=4)
    parser.add_argument("--bank-read", type=int, default=5)
    parser.add_argument("--hop", type=int, default=2)
    parser.add_argument("--direction", type=int, default=15)
    parser.add_argument("--result-register", type=int, default=1)
    parser.add_argument("--arrival-order", action="store_true", help="next column gets no precedence over older work")
    parser.add_argument("--show", type=int, default=10, help="violations printed per run")
    args = parser.parse_args()

    print("%3s %7s %6s | %14s %4s | %16s %6s %9s %6s | %7s %4s | %10s %6s" % (
        "", "", "cycles", "largest wait", "next", "slack", "row", "column", "z w", "rows", "row", "hazard", "before"))
    print("%3s %7s %6s | %14s %4s | %16s %6s %9s %6s | %7s %4s | %10s %6s" % (
        "N", "latency", "/pixel", "lane/mult/bank", "col", "upd/dnd/rcp/rdb/fwd", "read", "x/y/bc", "bcast",
        "R/R'/R''", "slot", "row/recip", "REDUCE"))
    failed = False
    for bands in args.bands:
        for pattern in (steady, with_gaps):
            schedule = Schedule(bands, slot=args.slot, step=args.step, lane=args.lane, multiplier=args.multiplier,
                                bank_read=args.bank_read, hop=args.hop, direction=args.direction,
                                result_register=args.result_register, next_column_first=not args.arrival_order)
            try:
                schedule.run(pattern(args.pixels, args.slot))
                s = schedule.summary()
            except (TypeError, ValueError, KeyError) as error:
                schedule.violation("replay stopped: %r" % error)
                s = None
            if schedule.violations:
                failed = True
                print("N = %d (%s): %d violations" % (bands, pattern.__name__, len(schedule.violations)))
                for text in schedule.violations[:args.show]:
                    print("  " + text)
                continue
            if pattern is not steady:
                continue
            print("%3d %7d %6.0f | %14s %4d | %16s %6d %9s %6d | %7s %4d | %10s %6d" % (
                bands, s["latency"], s["cycles_per_pixel"],
                "%d/%d/%d" % (s["lane_wait"], s["mult_wait"], s["bank_wait"]), s["next_column_wait"],
                "%d/%d/%d/%d/%d" % (s["update"], s["downdate"], s["recip"], s["readback"], s["forward"]),
                s["row_read"], "%d/%d/%d" % (s["column_x"], s["column_y"], s["column_bc"]), s["zw_broadcast"],
                s["rows"], s["buffer_margin"], "%d/%d" % (s["row_hazard"], s["recip_hazard"]), s["reduce_margin"]))
    print("every N was also replayed with slots 3, 7, 8 and 12 left empty")
    if failed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
