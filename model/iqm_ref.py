#!/usr/bin/env python3
"""Reference model of Bowfell-IQM at its ports and registers."""

import argparse
import json
import random
import sys

POSTED, NON_POSTED, COMPLETION = 0, 1, 2
PORTS = 4
CELL_BYTES = 64
COMMITTED_LIMIT = 3040
REQUEST_CREDITS = 8
FIRST_CELL_LATENCY = 5
HEADER_CAP = 127
POSTED_HEADER_CAP = 96
MARK_INTERVAL = 32

# Fmt and Type of the TLPs a traffic description may name
KINDS = {
    "MRd": (0b000, 0b00000), "MRd4": (0b001, 0b00000),
    "MWr": (0b010, 0b00000), "MWr4": (0b011, 0b00000),
    "Msg": (0b001, 0b10000), "MsgD": (0b011, 0b10000),
    "CfgRd": (0b000, 0b00100), "CfgWr": (0b010, 0b00100),
    "Cpl": (0b000, 0b01010), "CplD": (0b010, 0b01010),
}


def make_tlp(kind, length=1, td=False, prefixes=0, tc=0, ro=False, ido=False, tlp_id=0, seed=0):
    """Byte stream of a TLP with a random payload, cut into 64-byte cells."""
    fmt, tlp_type = KINDS[kind]
    fill = random.Random(seed)
    data = []
    for _ in range(prefixes):
        data += [0x90, fill.randrange(256), fill.randrange(256), fill.randrange(256)]
    header = [0] * (16 if fmt & 1 else 12)
    header[0] = (fmt << 5) | tlp_type
    header[1] = (tc << 4) | (int(ido) << 2)
    header[2] = (int(td) << 7) | (int(ro) << 5) | ((length >> 8) & 3)
    header[3] = length & 0xFF
    header[4] = tlp_id >> 8
    header[5] = tlp_id & 0xFF
    for index in range(6, len(header)):
        header[index] = fill.randrange(256)
    data += header
    if fmt & 2:
        data += [fill.randrange(256) for _ in range(4 * (length or 1024))]
    if td:
        data += [fill.randrange(256) for _ in range(4)]
    data += [fill.randrange(256) for _ in range(-len(data) % CELL_BYTES)]
    return [bytes(data[i:i + CELL_BYTES]) for i in range(0, len(data), CELL_BYTES)]


def decode_header(cell):
    """Header fields of a TLP from its first cell, as the interface document decodes them."""
    prefixes = 0
    while prefixes < 5 and cell[4 * prefixes] >> 5 == 0b100:
        prefixes += 1
    if prefixes == 5:
        return {"prefix_error": True}
    start = 4 * prefixes
    fmt = cell[start] >> 5
    tlp_type = cell[start] & 0x1F
    length = ((cell[start + 2] & 3) << 8) | cell[start + 3] or 1024
    if tlp_type in (0b01010, 0b01011):
        tlp_class = COMPLETION
    elif (tlp_type == 0 and fmt & 2) or tlp_type >> 3 == 0b10:
        tlp_class = POSTED
    else:
        tlp_class = NON_POSTED
    payload = 4 * length if fmt & 2 else 0
    digest = 4 if cell[start + 2] & 0x80 else 0
    size = start + (16 if fmt & 1 else 12) + payload + digest
    return {
        "prefix_error": False,
        "class": tlp_class,
        "cells": -(-size // CELL_BYTES),
        "data_credits": -(-length // 4) if fmt & 2 else 0,
        "tc": (cell[start + 1] >> 4) & 7,
        "relaxed": bool(cell[start + 2] & 0x20),
        "id_based": bool(cell[start + 1] & 0x04),
        "id": (cell[start + 4] << 8) | cell[start + 5],
    }


def stamp_held(stamp, grants, waiting):
    """The hold rule at the requester cursor."""
    return 1 <= (stamp - grants) % 256 <= waiting


class Queue:
    def __init__(self, header_cap):
        self.header_cap = header_cap
        self.reserved = [0, 0]
        self.borrowed = [0, 0]
        self.allocated = [0, 0]
        self.used = [0, 0]
        self.pending = []
        self.requested = 0
        self.in_flight = 0
        self.released = False
        self.history = []


class Model:
    def __init__(self, num_vc=2, revision="A", arbiter=None, setup=(), eligible_delay=8, release_delay=1):
        self.num_vc = num_vc
        self.revision = revision
        self.arbiter = arbiter or {}
        self.random = random.Random(self.arbiter.get("seed", 0))
        self.eligible_delay = eligible_delay
        self.release_delay = release_delay
        self.registers = {0x001: 0xF, 0x003: 64, 0x004: 512, 0x005: 0}
        for port in range(PORTS):
            self.registers[0x010 + port] = 0
        for queue in range(12 * num_vc):
            self.registers[0x040 + queue] = 0x00200004
        self.counters = dict.fromkeys(["corrected", "uncorrectable", "fc_error", "malformed", "drop", "stale_grant"], 0)
        self.queues = [Queue(POSTED_HEADER_CAP if index % 3 == POSTED else HEADER_CAP) for index in range(12 * num_vc)]
        self.pool_borrowed = [0, 0]
        self.enabled = [False] * PORTS
        self.committed_port = [False] * PORTS
        self.contexts = [None] * PORTS
        self.arrivals = [0] * (PORTS * num_vc)
        self.grants = [0] * (PORTS * num_vc)
        self.grant_total = [0] * (PORTS * num_vc)
        self.waiting = [0] * (PORTS * num_vc)
        self.tracker = [None] * (PORTS * num_vc)
        self.request_credits = [REQUEST_CREDITS] * 3
        self.outstanding = []
        self.round_robin = -1
        self.egress_free = 0
        self.releases = []
        self.free_cells = 1024
        self.tlp_count = 0
        self.cycle = 0
        self.crossbar, self.requests, self.grant_log = [], [], []
        for address, value in setup:
            self.registers[address] = value
        self.update_enables()

    # Credits

    def committed(self):
        total = 0
        for queue_index, queue in enumerate(self.queues):
            if self.committed_port[queue_index // (3 * self.num_vc)]:
                total += 7 * (queue.reserved[0] + queue.borrowed[0]) + queue.reserved[1] + queue.borrowed[1]
        return total

    def advertise(self, queue, header, data):
        queue.allocated[0] += header
        queue.allocated[1] += data
        if header or data:
            queue.history.append((queue.allocated[0] % 256, queue.allocated[1] % 4096))

    def borrow(self, queue, data):
        if (self.pool_borrowed[0] + 1 <= self.registers[0x003] and self.pool_borrowed[1] + data <= self.registers[0x004]
                and queue.reserved[0] + queue.borrowed[0] + 1 <= queue.header_cap and queue.reserved[1] + queue.borrowed[1] + data <= 2047
                and self.committed() + 7 + data <= COMMITTED_LIMIT):
            queue.borrowed[0] += 1
            queue.borrowed[1] += data
            self.pool_borrowed[0] += 1
            self.pool_borrowed[1] += data
            self.advertise(queue, 1, data)

    def release(self, tlp):
        queue = self.queues[tlp["queue"]]
        repay = [min(queue.borrowed[0], 1), min(queue.borrowed[1], tlp["data_credits"])]
        for kind in range(2):
            queue.borrowed[kind] -= repay[kind]
            self.pool_borrowed[kind] -= repay[kind]
        queue.in_flight -= 1
        self.free_cells += len(tlp["cells"])
        if self.enabled[tlp["port"]]:
            self.advertise(queue, 1 - repay[0], tlp["data_credits"] - repay[1])

    def port_queues(self, port):
        return self.queues[3 * self.num_vc * port:3 * self.num_vc * (port + 1)]

    def port_idle(self, port):
        busy = any(queue.pending or queue.in_flight for queue in self.port_queues(port))
        return not self.enabled[port] and self.contexts[port] is None and not busy

    def update_enables(self):
        for port in range(PORTS):
            wanted = self.registers[0x001] >> port & 1
            if self.enabled[port] and not wanted:
                self.enabled[port] = False
                self.cut_open_tlp(port)
            if not self.enabled[port] and self.port_idle(port):
                self.committed_port[port] = False
            if wanted and not self.enabled[port] and self.port_idle(port):
                reservation = 0
                for queue_index in range(3 * self.num_vc):
                    value = self.registers[0x040 + 3 * self.num_vc * port + queue_index]
                    header_cap = POSTED_HEADER_CAP if queue_index % 3 == POSTED else HEADER_CAP
                    reservation += 7 * min(value & 0x7F, header_cap) + (value >> 16 & 0xFFF)
                if self.committed() + reservation <= COMMITTED_LIMIT:
                    # Counters restart at an enable, as at a flow-control initialization.
                    for queue_index, queue in enumerate(self.port_queues(port)):
                        value = self.registers[0x040 + 3 * self.num_vc * port + queue_index]
                        queue.reserved = [min(value & 0x7F, queue.header_cap), value >> 16 & 0xFFF]
                        queue.borrowed, queue.allocated, queue.used = [0, 0], [0, 0], [0, 0]
                        self.advertise(queue, *queue.reserved)
                    self.enabled[port] = True
                    self.committed_port[port] = True

    def write_register(self, address, value):
        if address in (0x001, 0x003, 0x004, 0x005) or 0x010 <= address < 0x014 or 0x040 <= address < 0x040 + len(self.queues):
            self.registers[address] = value & 0xFFFFFFFF
        names = ["corrected", "uncorrectable", "fc_error", "malformed", "drop", "stale_grant"]
        if 0x080 <= address < 0x080 + len(names):
            self.counters[names[address - 0x080]] = 0

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 65535)

    # Ingress

    def cell(self, port, sop, eop, dest, data):
        context = self.contexts[port]
        if sop and context is not None:
            if context["tlp"] is not None:
                self.end_tlp(port, malformed=True)
            self.count("drop")
            self.contexts[port] = None if eop else {"tlp": None}
            return
        if not sop and context is None:
            self.count("drop")
            return
        if sop:
            context = self.start_tlp(port, dest, data)
            self.contexts[port] = context
        tlp = context["tlp"]
        if tlp is not None:
            if len(tlp["cells"]) < tlp["expected"]:
                self.write_cell(tlp, data)
            else:
                tlp["long"] = True
        if eop:
            if tlp is not None:
                self.end_tlp(port, malformed=tlp["long"] or len(tlp["cells"]) < tlp["expected"])
            self.contexts[port] = None

    def cut_open_tlp(self, port):
        # The rest of a cut TLP arrives without in_sop, so each later cell is
        # dropped and counted as a cell of a port with no open TLP.
        context = self.contexts[port]
        if context is not None and context["tlp"] is not None:
            self.end_tlp(port, malformed=True)
        self.contexts[port] = None

    def start_tlp(self, port, dest, data):
        header = decode_header(data)
        if not self.enabled[port] or header["prefix_error"]:
            self.count("drop")
            return {"tlp": None}
        vc = self.registers[0x010 + port] >> (2 * header["tc"]) & 3
        if vc >= self.num_vc:
            self.count("drop")
            return {"tlp": None}
        queue_index = (port * self.num_vc + vc) * 3 + header["class"]
        queue = self.queues[queue_index]
        if queue.allocated[0] - queue.used[0] < 1 or queue.allocated[1] - queue.used[1] < header["data_credits"]:
            self.count("fc_error")
            return {"tlp": None}
        queue.used[0] += 1
        queue.used[1] += header["data_credits"]
        self.borrow(queue, header["data_credits"])
        self.tlp_count += 1
        tlp = dict(header, number=self.tlp_count, port=port, pv=port * self.num_vc + vc, queue=queue_index, dest=dest,
                   expected=header["cells"], cells=[], errors=[], long=False)
        return {"tlp": tlp}

    def write_cell(self, tlp, data):
        error = None
        inject = self.registers[0x005]
        if inject & 1:
            word, bit = inject >> 2 & 7, inject >> 5 & 0x3F
            error = "double" if inject & 2 else "single"
            if error == "double":
                value = int.from_bytes(data, "little")
                value ^= (1 << (64 * word + bit)) | (1 << (64 * word + (bit + 1) % 64))
                data = value.to_bytes(CELL_BYTES, "little")
            self.registers[0x005] = inject & ~1
        tlp["cells"].append(data)
        tlp["errors"].append(error)
        self.free_cells -= 1

    def end_tlp(self, port, malformed):
        tlp = self.contexts[port]["tlp"]
        tlp["malformed"] = malformed
        if malformed:
            self.count("malformed")
        pv = tlp["pv"]
        if tlp["class"] == POSTED:
            if self.waiting[pv] == 0:
                self.tracker[pv] = tlp["id"]
            elif self.tracker[pv] != tlp["id"]:
                self.tracker[pv] = "mixed"
            self.arrivals[pv] = (self.arrivals[pv] + 1) % 256
            self.waiting[pv] += 1
        else:
            ido_pass = tlp["id_based"] and (self.waiting[pv] == 0 or self.tracker[pv] not in ("mixed", tlp["id"]))
            passes = (tlp["class"] == COMPLETION and tlp["relaxed"]) or ido_pass
            tlp["stamp"] = self.grants[pv] if passes else self.arrivals[pv]
            tlp["must_follow"] = [] if passes else list(self.posted_waiting(pv))
        tlp["end"] = self.cycle
        tlp["eligible"] = self.cycle + self.eligible_delay
        self.queues[tlp["queue"]].pending.append(tlp)

    def posted_waiting(self, pv):
        queue = self.queues[pv * 3 + POSTED]
        return [tlp["number"] for tlp in queue.pending]

    def held(self, tlp):
        pv = tlp["pv"]
        if "mark" in tlp and self.grant_total[pv] - tlp["mark"] >= POSTED_HEADER_CAP:
            return False
        return stamp_held(tlp["stamp"], self.grants[pv], self.waiting[pv])

    # Arbiter link

    def request(self):
        # A released cursor TLP stays released until it is requested.
        for queue_index, queue in enumerate(self.queues):
            if queue_index % 3 != POSTED and not queue.released and queue.requested < len(queue.pending):
                tlp = queue.pending[queue.requested]
                if tlp["eligible"] <= self.cycle and not self.held(tlp):
                    queue.released = True
        count = len(self.queues)
        for step in range(1, count + 1):
            queue_index = (self.round_robin + step) % count
            queue = self.queues[queue_index]
            if queue.requested >= len(queue.pending):
                continue
            tlp = queue.pending[queue.requested]
            tlp_class = queue_index % 3
            own_slot = queue.requested == 0
            if tlp["eligible"] > self.cycle or not (own_slot or self.request_credits[tlp_class]):
                continue
            if self.waits_for_link(queue, tlp):
                continue
            if tlp_class != POSTED and not queue.released:
                continue
            queue.released = False
            queue.requested += 1
            if not own_slot:
                self.request_credits[tlp_class] -= 1
            self.outstanding.append((self.cycle, queue_index))
            self.requests.append({"cycle": self.cycle, "queue": queue_index, "tlp": tlp["number"]})
            self.round_robin = queue_index
            return

    def waits_for_link(self, queue, tlp):
        # A TLP whose follower ended at least 4 cycles ago is requested once the
        # entry that links the follower has been read, 7 cycles after its end.
        index = queue.pending.index(tlp)
        if index + 1 == len(queue.pending):
            return False
        follower = queue.pending[index + 1]
        return follower["end"] <= self.cycle - 4 and self.cycle < follower["end"] + 7

    def arbiter_holds(self, tlp_class):
        hold_until = {int(key): value for key, value in self.arbiter.get("hold_until", {}).items()}
        if self.cycle < hold_until.get(tlp_class, 0):
            return True
        return any(window["class"] == tlp_class and window["from"] <= self.cycle < window["until"]
                   for window in self.arbiter.get("hold", []))

    def arbitrate(self):
        ready = [entry for entry in self.outstanding if entry[0] < self.cycle and not self.arbiter_holds(entry[1] % 3)]
        if self.arbiter.get("policy", "immediate") == "random":
            ready = [entry for entry in ready if self.random.random() < 0.5]
        if ready:
            entry = ready[0]
            self.outstanding.remove(entry)

            # The next request of the queue moves into its own slot and frees a shared one.
            if any(other[1] == entry[1] for other in self.outstanding):
                tlp_class = entry[1] % 3
                self.request_credits[tlp_class] = min(self.request_credits[tlp_class] + 1, REQUEST_CREDITS)
            self.grant(entry[1])

    def grant(self, queue_index):
        queue = self.queues[queue_index]
        if queue.requested == 0:
            self.count("stale_grant")
            return
        tlp = queue.pending.pop(0)
        queue.requested -= 1
        queue.in_flight += 1
        pv = tlp["pv"]
        if queue_index % 3 == POSTED:
            self.grants[pv] = (self.grants[pv] + 1) % 256
            self.grant_total[pv] += 1
            self.waiting[pv] -= 1
            if self.grant_total[pv] % MARK_INTERVAL == 0:
                self.mark(pv)
        granted = {entry["tlp"] for entry in self.grant_log}
        assert all(number in granted for number in tlp.get("must_follow", [])), "ordering rule broken"
        self.grant_log.append({"cycle": self.cycle, "queue": queue_index, "tlp": tlp["number"]})
        self.send(tlp)

    def mark(self, pv):
        for tlp_class in (NON_POSTED, COMPLETION):
            for stored in self.queues[pv * 3 + tlp_class].pending:
                stored.setdefault("mark", self.grant_total[pv])

    # Egress

    def send(self, tlp):
        start = max(self.cycle + FIRST_CELL_LATENCY, self.egress_free)
        self.egress_free = start + len(tlp["cells"])
        errors = [error == "double" for error in tlp["errors"]]
        for error in tlp["errors"]:
            if error:
                self.count("uncorrectable" if error == "double" else "corrected")
        if self.revision == "B" and True in errors:
            first = errors.index(True)
            errors = errors[:first] + [True] * (len(errors) - first)
            nullify = True
        else:
            nullify = errors[-1] if errors else False
        self.crossbar.append({"tlp": tlp["number"], "queue": tlp["queue"], "dest": tlp["dest"], "first_cycle": start,
                              "cells": [cell.hex() for cell in tlp["cells"]], "err": errors,
                              "nullify": tlp["malformed"] or nullify})
        self.releases.append((self.egress_free - 1 + self.release_delay, tlp))

    # Run

    def step(self, cells, writes, grants):
        for address, value in writes.get(self.cycle, []):
            self.write_register(address, value)
        for port, sop, eop, dest, data in cells.get(self.cycle, []):
            self.cell(port, sop, eop, dest, data)
        for entry in [entry for entry in self.releases if entry[0] <= self.cycle]:
            self.releases.remove(entry)
            self.release(entry[1])
        self.update_enables()
        for queue_index in grants.get(self.cycle, []):
            self.grant(queue_index)
        self.arbitrate()
        self.request()
        self.cycle += 1

    def results(self):
        update_fc, history = {}, {}
        for queue_index, queue in enumerate(self.queues):
            if self.enabled[queue_index // (3 * self.num_vc)]:
                update_fc[queue_index] = {"hdr": queue.allocated[0] % 256, "data": queue.allocated[1] % 4096}
                history[queue_index] = queue.history
        return {"crossbar": self.crossbar, "update_fc": update_fc, "update_fc_history": history, "requests": self.requests,
                "grants": self.grant_log, "counters": self.counters, "free_cells": self.free_cells}


def run(description):
    """Expected results for a traffic description.

    The description is a dict with the keys num_vc, revision ("A" or "B"),
    setup (register writes made while the ports are still idle), registers
    (writes at a cycle), tlps (cycle, port, dest, kind and the fields of
    make_tlp, with send_cells or no_eop for a malformed TLP), grants (extra
    grants of a queue at a cycle) and arbiter (hold_until per class, hold as
    a list of windows with class, from and until cycles, policy "immediate"
    or "random", seed). The interface fixes no cycle for eligibility or
    release, so the model takes the longest eligibility (8) and a release one
    cycle after the last cell. Borrow decisions that race a release can differ
    from the RTL, and the counters at quiescence cannot. A TLP waits for the
    entry that links the next TLP of its queue, which gives the request cycles
    of the specification's example of a posted queue alone.
    """
    return simulate(description).results()


def simulate(description):
    model = Model(description.get("num_vc", 2), description.get("revision", "A"), description.get("arbiter"),
                  [(entry["addr"], entry["value"]) for entry in description.get("setup", [])])
    cells, writes, grants = {}, {}, {}
    next_free = 0
    for tlp in description.get("tlps", []):
        stream = make_tlp(tlp["kind"], tlp.get("length", 1), tlp.get("td", False), tlp.get("prefixes", 0), tlp.get("tc", 0),
                          tlp.get("ro", False), tlp.get("ido", False), tlp.get("id", 0), tlp.get("seed", 0))
        sent = tlp.get("send_cells", len(stream))
        stream = (stream + stream[-1:] * sent)[:sent]
        next_free = max(next_free, tlp.get("cycle", 0))
        for index, data in enumerate(stream):
            eop = index == sent - 1 and not tlp.get("no_eop", False)
            cells.setdefault(next_free, []).append((tlp["port"], index == 0, eop, tlp.get("dest", 0), data))
            next_free += 1
    for entry in description.get("registers", []):
        writes.setdefault(entry["cycle"], []).append((entry["addr"], entry["value"]))
    for entry in description.get("grants", []):
        grants.setdefault(entry["cycle"], []).append(entry["queue"])
    for _ in range(description.get("cycles", next_free + 400)):
        model.step(cells, writes, grants)
    return model


def self_test():
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: expected {wanted}, got {seen}")

    # header decode
    write = decode_header(make_tlp("MWr4", length=12, td=True)[0])
    expect("MWr 4-DW, ECRC, 48 bytes", (write["class"], write["cells"], write["data_credits"]), (POSTED, 2, 3))
    read = decode_header(make_tlp("MRd", length=16, td=True, prefixes=2, tc=5, ido=True, tlp_id=0x0300)[0])
    expect("MRd, two prefixes", (read["class"], read["cells"], read["data_credits"], read["tc"], read["id_based"], read["id"]),
           (NON_POSTED, 1, 0, 5, True, 0x0300))
    completion = decode_header(make_tlp("CplD", length=0, td=True, prefixes=4, ro=True, tlp_id=0x1234)[0])
    expect("CplD, 1024 DW, four prefixes", (completion["class"], completion["cells"], completion["data_credits"],
                                            completion["relaxed"], completion["id"]), (COMPLETION, 65, 256, True, 0x1234))
    five = bytes([0x90, 0, 0, 0] * 5) + make_tlp("MRd")[0][:44]
    expect("five prefixes", decode_header(five)["prefix_error"], True)

    # borrow and repay, with a pool of one header credit
    result = run({"setup": [{"addr": 0x003, "value": 1}], "arbiter": {"hold_until": {"0": 20}},
                  "tlps": [{"port": 0, "kind": "MWr", "length": 8, "seed": 1}, {"port": 0, "kind": "MWr", "length": 8, "seed": 2}]})
    expect("borrow and repay history", result["update_fc_history"][0], [(4, 32), (5, 34), (6, 36)])
    expect("UpdateFC after both leave", result["update_fc"][0], {"hdr": 6, "data": 36})
    expect("cells free at the end", result["free_cells"], 1024)

    # stamps
    expect("read behind ten writes", stamp_held(4, 250, 10), True)
    expect("read behind the last write", stamp_held(4, 3, 1), True)
    expect("read released", stamp_held(4, 4, 0), False)
    expect("96 writes waiting", stamp_held((50 + 96) % 256, 50, 96), True)
    expect("wrap holds longer", stamp_held(10, 210, 100), True)

    # a read waits for older writes, a relaxed completion does not
    result = run({"arbiter": {"hold_until": {"0": 60}}, "tlps": [
        {"port": 1, "kind": "MWr", "length": 4, "seed": 3},
        {"port": 1, "kind": "MWr", "length": 20, "seed": 4},
        {"port": 1, "kind": "MRd", "length": 4, "seed": 5},
        {"port": 1, "kind": "CplD", "length": 4, "ro": True, "seed": 6}]})
    order = [entry["tlp"] for entry in result["grants"]]
    expect("grant order", order, [4, 1, 2, 3])
    expect("read not requested early", min(e["cycle"] for e in result["requests"] if e["tlp"] == 3) >= 60, True)

    # malformed and injected errors on the crossbar
    description = {"tlps": [{"port": 2, "kind": "MWr", "length": 64, "send_cells": 2, "seed": 7},
                            {"port": 2, "kind": "MWr", "length": 20, "seed": 8, "cycle": 40}],
                   "registers": [{"cycle": 30, "addr": 0x005, "value": 0x3}]}
    result = run(description)
    expect("short TLP", [(len(t["cells"]), t["nullify"], t["err"]) for t in result["crossbar"]],
           [(2, True, [False, False]), (2, False, [True, False])])
    expect("counters", (result["counters"]["malformed"], result["counters"]["uncorrectable"]), (1, 1))
    sent = make_tlp("MWr", length=20, seed=8)[0]
    expect("double error sent as read", bytes.fromhex(result["crossbar"][1]["cells"][0])[0] ^ sent[0], 0x03)
    result = run(dict(description, revision="B"))
    expect("revision B", (result["crossbar"][1]["err"], result["crossbar"][1]["nullify"]), ([True, True], True))

    # Port 0 requests 9 TLPs (own slot and 8 credits) and port 1 one in its own
    # slot. With shared credits only, port 0 would take all 8 and port 1 wait.
    model = simulate({"num_vc": 1, "arbiter": {"hold_until": {"0": 100}}, "tlps":
                      [{"port": 0, "kind": "MWr", "seed": 10 + index} for index in range(10)]
                      + [{"port": 1, "kind": "MWr", "seed": 20}]})
    early = [entry["tlp"] for entry in model.requests if entry["cycle"] < 100]
    expect("requests before the first grant", (len(early), 11 in early), (10, True))
    expect("credits back after the grants", model.request_credits, [REQUEST_CREDITS] * 3)
    expect("port 1 granted", [entry["tlp"] for entry in model.grant_log if entry["queue"] == 3], [11])

    # A port disabled in the middle of a TLP, then enabled again. The TLP used
    # to keep its third cell and leave whole, and the counters went on from
    # the credits consumed, (5, 42).
    result = run({"num_vc": 1, "tlps": [{"port": 0, "kind": "MWr", "length": 40, "seed": 30},
                                        {"port": 0, "kind": "MWr", "seed": 31, "cycle": 120}],
                  "registers": [{"cycle": 1, "addr": 0x001, "value": 0xE}, {"cycle": 100, "addr": 0x001, "value": 0xF}]})
    expect("cut TLP", [(len(t["cells"]), t["nullify"]) for t in result["crossbar"]], [(2, True), (1, False)])
    expect("cut TLP counters", (result["counters"]["malformed"], result["counters"]["drop"]), (1, 1))
    expect("UpdateFC restarts at the enable", result["update_fc_history"][0], [(4, 32), (5, 42), (4, 32), (5, 33)])
    expect("cells free after the cut", result["free_cells"], 1024)

    # posted reservation of 120 header credits counts as 96, no borrow beyond
    result = run({"num_vc": 1, "setup": [{"addr": 0x040, "value": 0x00200078}],
                  "tlps": [{"port": 0, "kind": "MWr", "seed": 40}]})
    expect("posted header cap", result["update_fc_history"][0], [(96, 32), (97, 33)])

    # A relaxed completion queues behind 10 completions, 9 of them requested,
    # while 200 posted TLPs pass and 60 more are stored. It reaches the
    # requester after that, and its stamp distance then reads 56, which alone
    # would hold it until 56 more posted grants after cycle 400.
    arbiter = {"hold_until": {"2": 280}, "hold": [{"class": 0, "from": 220, "until": 400}]}
    tlps = [{"port": 0, "kind": "CplD", "seed": 50 + index} for index in range(10)]
    tlps += [{"port": 0, "kind": "CplD", "ro": True, "seed": 60}]
    tlps += [{"port": 0, "kind": "MWr", "seed": 100 + index} for index in range(260)]
    model = simulate({"num_vc": 1, "setup": [{"addr": 0x003, "value": 300}], "arbiter": arbiter, "tlps": tlps})
    cycle = min(entry["cycle"] for entry in model.requests if entry["tlp"] == 11)
    posted = sum(1 for entry in model.grant_log if entry["queue"] == 0 and entry["cycle"] < cycle)
    expect("posted grants before the relaxed completion", posted, 200)
    expect("stamp alone would hold it", stamp_held(0, posted % 256, 60), True)
    expect("relaxed completion requested during the posted hold", cycle < 400, True)
    expect("every TLP leaves", (len(model.grant_log), model.free_cells), (271, 1024))

    # A posted queue alone: B waits for the entry that links C
    for gap in range(1, 5):
        model = simulate({"num_vc": 1, "tlps": [{"port": 2, "kind": "MWr", "length": 20, "seed": 70},
                                                {"port": 2, "kind": "MWr", "length": 4, "seed": 71},
                                                {"port": 2, "kind": "MWr", "length": 4, "seed": 72, "cycle": 2 + gap}]})
        expect(f"requests with C {gap} cycles after B", [entry["cycle"] for entry in model.requests], [9, 9 + gap, 10 + gap])

    for failure in failures:
        print("FAIL", failure)
    print("SELF-TEST", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("traffic", nargs="?", help="traffic description in JSON")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.traffic:
        parser.error("give a traffic description or --self-test")
    with open(arguments.traffic) as source:
        json.dump(run(json.load(source)), sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
