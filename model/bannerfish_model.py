#!/usr/bin/env python3
# ============================================================================
# bannerfish_model.py : Bannerfish-TLB transaction-level reference model
# ============================================================================

import argparse
import random
import statistics
import sys
from dataclasses import dataclass, field
from multiprocessing import Pool

import cycle_model

# ----------------------------------------------------------------------------
# Packet fields
# ----------------------------------------------------------------------------

LOOKUP, DESCRIPTOR_WRITE, INVALIDATE, STATUS_READ = 0, 1, 2, 3
PIXEL, HEADER = 0, 1

VPN_MASK   = (1 << 36) - 1
PPN_MASK   = (1 << 28) - 1
COMP_MASK  = (1 << 34) - 1
DESCRIPTORS = 16
TOP_SELECT  = 8


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def request_packet(opcode, tag, select=0, field=0, value=0):
    return (opcode << 62) | (tag << 56) | (select << 52) | (field << 48) | (value & ((1 << 48) - 1))


def parse_request(packet):
    return {"opcode": bits(packet, 63, 62), "tag": bits(packet, 59, 56),
            "select": bits(packet, 55, 52), "field": bits(packet, 51, 48),
            "value": bits(packet, 47, 0)}


def response_packet(tag, pixel_fault=0, header_fault=0, pixel_ppn=0, header_ppn=0, low=0):
    return ((tag << 92) | (pixel_fault << 91) | (header_fault << 90) |
            (pixel_ppn << 62) | (header_ppn << 34) | low)


def parse_response(packet):
    return {"tag": bits(packet, 95, 92), "pixel_fault": bits(packet, 91, 91),
            "header_fault": bits(packet, 90, 90), "pixel_ppn": bits(packet, 89, 62),
            "header_ppn": bits(packet, 61, 34), "comp": bits(packet, 33, 0),
            "status": bits(packet, 63, 0)}


def walk_request(lookahead, kind, vpn):
    return (lookahead << 37) | (kind << 36) | vpn


def walk_fill(kind, vpn, translation):
    return ((kind << 99) | (vpn << 63) | (translation.fault << 62) |
            (translation.ppn << 34) | translation.comp)


def parse_walk_request(data):
    return bits(data, 37, 37), bits(data, 36, 36), bits(data, 35, 0)


# ----------------------------------------------------------------------------
# Page table
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Translation:
    fault: int
    ppn: int
    comp: int


def hashed(kind, vpn, salt):
    value = (vpn * 0x9E3779B97F4A7C15 + kind * 0xC2B2AE3D27D4EB4F + salt) & ((1 << 64) - 1)
    value ^= value >> 29
    value = (value * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
    return value ^ (value >> 32)


class PageTable:
    """Answers walks and keeps every remapping, so a checker can tell which
    translations were live in a window of cycles."""

    def __init__(self, seed=0, fault_rate=1 / 64):
        self.seed = seed
        self.fault_rate = fault_rate
        self.changes = {}

    def initial(self, kind, vpn):
        value = hashed(kind, vpn, self.seed)
        fault = int((value & 0xFFFF) < self.fault_rate * 0x10000)
        if fault:
            return Translation(1, 0, 0)
        comp = (value >> 28) & COMP_MASK if kind == PIXEL else 0
        return Translation(0, (value >> 16) & PPN_MASK, comp)

    def remap(self, kind, vpn, translation, cycle):
        self.changes.setdefault((kind, vpn), []).append((cycle, translation))

    def translate(self, kind, vpn, cycle=None):
        current = self.initial(kind, vpn)
        for when, translation in self.changes.get((kind, vpn), []):
            if cycle is None or when <= cycle:
                current = translation
        return current

    def live(self, kind, vpn, start, end):
        values = {self.translate(kind, vpn, start)}
        for when, translation in self.changes.get((kind, vpn), []):
            if start < when <= end:
                values.add(translation)
        return values


# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    pixel_base: int = 0
    header_base: int = 0
    ratio: int = 0
    distance: int = 0
    valid: bool = False


@dataclass
class Outstanding:
    opcode: int
    accepted: int
    select: int
    pages: tuple = None
    invalid: bool = False
    invalidate_all: bool = False


# A lookup returned with a header fault and a good pixel half (B0)
@dataclass
class HeaderFault:
    candidates: frozenset
    accepted: int
    responded: int
    reported: bool = False
    ruled_out: set = field(default_factory=set)


def home_candidates(pages):
    """The home slice is the pixel page's, or the header page's when the
    pixel half came from the port's hold register, which the ports alone
    can't tell."""
    return frozenset(cycle_model.slice_of(vpn) for vpn in pages)


class ReferenceModel:
    """Predicts every response at the client ports. Pair tracking, replays and
    lookahead change only when a response comes, so the checker accepts any
    order and checks each response against the page table."""

    def __init__(self, page_table, pair_entries=16, miss_entries=8, credits=16, revision="a0"):
        self.page_table = page_table
        self.pair_entries = pair_entries
        self.miss_entries = miss_entries
        self.credits = credits
        self.revision = revision
        self.reserve = cycle_model.LOOKAHEAD_RESERVES[revision]
        self.credits_available = 0
        self.reset()

    # Core reset
    def reset(self):
        self.descriptors = [Descriptor() for _ in range(DESCRIPTORS)]
        self.outstanding = {}
        self.acknowledged = []
        self.header_faults = []
        self.flag_taken = [-1] * TOP_SELECT

    # Requests accepted in one cycle
    def accept(self, cycle, requests):
        writes = []
        for port in sorted(requests):
            request = parse_request(requests[port])
            key = (port, request["tag"])
            if key in self.outstanding:
                raise ValueError(f"port {port} reused tag {request['tag']}")
            entry = Outstanding(request["opcode"], cycle, request["select"])
            if request["opcode"] == LOOKUP:
                descriptor = self.descriptors[request["select"]]
                entry.invalid = not descriptor.valid
                offset = request["value"]
                entry.pages = ((descriptor.pixel_base + (offset >> 12)) & VPN_MASK,
                               (descriptor.header_base + (offset >> (descriptor.ratio + 12))) & VPN_MASK)
            elif request["opcode"] == DESCRIPTOR_WRITE:
                writes.append(request)
            elif request["opcode"] == INVALIDATE:
                entry.invalidate_all = not (request["field"] & 1)
            self.outstanding[key] = entry

        # Writes take effect at the end of the cycle, highest port last
        for request in writes:
            self.write_descriptor(request["select"], request["field"], request["value"])

    def write_descriptor(self, select, field, value):
        descriptor = self.descriptors[select]
        if field == 0:
            descriptor.pixel_base = value >> 12
        elif field == 1:
            descriptor.header_base = value >> 12
        elif field == 2:
            descriptor.ratio = value & 15
            descriptor.distance = (value >> 4) & 15
            descriptor.valid = bool(value & 0x100)

    def window_start(self, entry):
        start = -1
        for when, invalidate_all, select in self.acknowledged:
            if when < entry.accepted and (invalidate_all or select == entry.select):
                start = max(start, when)
        return start

    def allowed(self, kind, vpn, entry, cycle):
        return self.page_table.live(kind, vpn, self.window_start(entry), cycle)

    def expected_lookup(self, tag, entry, cycle):
        if entry.invalid:
            return [response_packet(tag, 1, 1)]
        pixels = self.allowed(PIXEL, entry.pages[PIXEL], entry, cycle)
        headers = self.allowed(HEADER, entry.pages[HEADER], entry, cycle)
        packets = []
        for pixel in pixels:
            for header in headers:
                packets.append(response_packet(tag, pixel.fault, header.fault,
                                               pixel.ppn, header.ppn, pixel.comp))
        return packets

    def status_errors(self, select, word):
        errors = []
        if select < TOP_SELECT:
            if bits(word, 63, 12) or (self.revision == "a0" and bits(word, 0, 0)):
                errors.append("slice status reserved bits set")
            if bits(word, 5, 1) > self.pair_entries or bits(word, 9, 6) > self.miss_entries:
                errors.append("slice status count out of range")
        elif select == TOP_SELECT:
            if bits(word, 63, 11):
                errors.append("top status reserved bits set")
            if bits(word, 4, 0) > self.credits:
                errors.append("top status credits out of range")
            if bits(word, 4, 0) and not bits(word, 5, 5):
                errors.append("top status credits while the link is down")
        elif word:
            errors.append("status of an absent select is not zero")
        return errors

    def idle_status(self, select):
        """Status word once every walk has filled and the link is up. Bit 0
        of a slice's word (B0) is judged by flag_errors instead."""
        if select == TOP_SELECT:
            return self.credits | (1 << 5)
        return 0

    def flag_errors(self, select, read, cycle, value):
        """Header-fault flag of one slice (B0), as a status read returns it.
        A flag that is set needs a header fault that may have set it since
        the slice's last read that returned it. A flag that is clear rules
        the slice out as home of every fault returned before the read was
        accepted and not yet read, and a fault that every candidate slice
        rules out was lost."""
        errors = []
        faults = [fault for fault in self.header_faults if select in fault.candidates]

        if value:
            in_flight = any(entry.opcode == LOOKUP and not entry.invalid and
                            select in home_candidates(entry.pages)
                            for entry in self.outstanding.values())
            fresh = any(fault.responded > self.flag_taken[select] for fault in faults)
            if not (in_flight or fresh):
                errors.append(f"slice {select}: header-fault flag set with no header fault since its last read")
            for fault in faults:
                if fault.accepted < cycle:
                    fault.reported = True
            self.flag_taken[select] = read.accepted
            return errors

        for fault in faults:
            if fault.reported or fault.responded >= read.accepted:
                continue
            fault.ruled_out.add(select)
            if fault.ruled_out >= fault.candidates:
                fault.reported = True
                errors.append(f"header fault of the lookup accepted in cycle {fault.accepted} "
                              f"is in no slice's flag")
        return errors

    # Walk port. The block's credit count trails the credits returned on
    # the wire, so only a lookahead walk sent with no more than the reserve
    # returned and unused is known to break the rule. Give a request before
    # a credit returned in the same cycle.
    def walk_credit(self):
        self.credits_available += 1

    def walk_link_down(self):
        self.credits_available = 0

    def walk_request_errors(self, data):
        lookahead, _, vpn = parse_walk_request(data)
        errors = []
        if self.credits_available <= 0:
            errors.append(f"walk for VPN 0x{vpn:09x} sent without a credit")
        elif lookahead and self.credits_available <= self.reserve:
            errors.append(f"lookahead walk for VPN 0x{vpn:09x} sent with {self.credits_available} "
                          f"credits, reserve {self.reserve}")
        self.credits_available -= 1
        return errors

    # Response transferred at a client port
    def respond(self, cycle, port, packet):
        response = parse_response(packet)
        key = (port, response["tag"])
        entry = self.outstanding.pop(key, None)
        if entry is None:
            return [f"port {port} tag {response['tag']}: response with no request"]
        if entry.opcode == LOOKUP:
            if packet not in self.expected_lookup(response["tag"], entry, cycle):
                return [f"port {port} tag {response['tag']}: translation not in the page table window"]
            if (self.revision == "b0" and not entry.invalid and
                    response["header_fault"] and not response["pixel_fault"]):
                self.header_faults.append(HeaderFault(home_candidates(entry.pages), entry.accepted, cycle))
            return []
        if entry.opcode == STATUS_READ:
            if bits(packet, 91, 64):
                return [f"port {port} tag {response['tag']}: status response bits 91:64 set"]
            errors = self.status_errors(entry.select, response["status"])
            if self.revision == "b0" and entry.select < TOP_SELECT:
                errors += self.flag_errors(entry.select, entry, cycle, bits(packet, 0, 0))
            return errors
        if packet != response_packet(response["tag"]):
            return [f"port {port} tag {response['tag']}: non-zero response fields"]
        if entry.opcode == INVALIDATE:
            self.acknowledged.append((cycle, entry.invalidate_all, entry.select))
        return []

    def pending(self):
        return sorted(self.outstanding)


# ----------------------------------------------------------------------------
# Throughput estimate
# ----------------------------------------------------------------------------

RATIOS = list(range(2, 9))
CYCLES = 5000
WARMUP = 2000


def distances_for(walk_latency):
    # A page lasts 16 cycles at full rate, and the fill needs a few free slots
    # after it arrives, so keep one page of margin.
    return [distance for distance in range(1, 16) if distance * 16 >= walk_latency + 16]


def run_placement(arguments):
    seed, walk_latency = arguments
    rng = random.Random(seed)
    placement = cycle_model.random_placement(rng, walk_latency, RATIOS,
                                             distances_for(walk_latency), seed)
    model = cycle_model.CycleModel(placement)
    return model.run(CYCLES, WARMUP), placement, model.counters


def estimate(placements, seed, walk_latency, threads):
    jobs = [(seed + index, walk_latency) for index in range(placements)]
    with Pool(threads) as pool:
        results = pool.map(run_placement, jobs)
    rates = [rate for rate, _, _ in results]
    worst_rate, worst, counters = min(results, key=lambda result: result[0])
    edges = [2.5, 2.75, 3.0, 3.25, 3.5, 3.75, 3.9, 3.99]

    lines = [f"Workload: 4 ports, 256 B per lookup, lookahead on, responses always ready",
             f"Walk latency {walk_latency} core cycles from grant to fill bus, "
             f"distances {min(distances_for(walk_latency))} to 15, ratios {RATIOS[0]} to {RATIOS[-1]}",
             f"Placements {placements}, cycles {CYCLES}, warm-up {WARMUP}, first seed {seed}"]
    if cycle_model.LOOKAHEAD_RESERVE:
        lines.append(f"Lookahead walks leave {cycle_model.LOOKAHEAD_RESERVE} credits to demand walks")
    lines += ["",
              f"pairs_per_cycle mean   {statistics.mean(rates):.3f}",
              f"pairs_per_cycle stdev  {statistics.pstdev(rates):.3f}",
              f"pairs_per_cycle min    {min(rates):.3f}",
              f"pairs_per_cycle max    {max(rates):.3f}",
              f"below 3.0              {sum(rate < 3.0 for rate in rates)} of {placements}",
              f"hit_latency_max        {max(result[2]['hit_latency_max'] for result in results)}",
              "",
              "Distribution:"]
    low = 0.0
    for edge in edges + [4.01]:
        count = sum(low <= rate < edge for rate in rates)
        lines.append(f"  {low:4.2f} to {edge:4.2f}  {count:5d}")
        low = edge
    lines += ["", f"Worst placement ({worst_rate:.3f} pairs per cycle):", worst.describe(),
              "  " + ", ".join(f"{name} {value}" for name, value in counters.items())]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Bannerfish-TLB reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    estimate_command = commands.add_parser("estimate", help="sustained throughput over placements")
    estimate_command.add_argument("--placements", type=int, default=200)
    estimate_command.add_argument("--seed", type=int, default=1)
    estimate_command.add_argument("--walk-latency", type=int, default=48)
    estimate_command.add_argument("--threads", type=int, default=4)
    estimate_command.add_argument("--single-generation", action="store_true",
                                  help="hold registers keep no previous generation")
    estimate_command.add_argument("--no-fill-reservation", action="store_true",
                                  help="walk grant does not reserve a fill place")
    estimate_command.add_argument("--revision", choices=sorted(cycle_model.LOOKAHEAD_RESERVES), default="a0")

    placement_command = commands.add_parser("placement", help="run one placement by seed")
    placement_command.add_argument("seed", type=int)
    placement_command.add_argument("--walk-latency", type=int, default=48)
    placement_command.add_argument("--revision", choices=sorted(cycle_model.LOOKAHEAD_RESERVES), default="a0")

    translate_command = commands.add_parser("translate", help="page-table answer for one page")
    translate_command.add_argument("kind", choices=["pixel", "header"])
    translate_command.add_argument("vpn", type=lambda text: int(text, 0))
    translate_command.add_argument("--seed", type=int, default=0)

    arguments = parser.parse_args()
    if arguments.command in ("estimate", "placement"):
        cycle_model.LOOKAHEAD_RESERVE = cycle_model.LOOKAHEAD_RESERVES[arguments.revision]
    if arguments.command == "estimate":
        cycle_model.HOLD_PREVIOUS = not arguments.single_generation
        cycle_model.RESERVE_FILLS = not arguments.no_fill_reservation
        print(estimate(arguments.placements, arguments.seed, arguments.walk_latency,
                       min(arguments.threads, 4)))
    elif arguments.command == "placement":
        rate, placement, counters = run_placement((arguments.seed, arguments.walk_latency))
        print(placement.describe())
        print(f"pairs_per_cycle {rate:.3f}")
        print(", ".join(f"{name} {value}" for name, value in counters.items()))
    else:
        kind = PIXEL if arguments.kind == "pixel" else HEADER
        translation = PageTable(arguments.seed).translate(kind, arguments.vpn)
        print(f"fault {translation.fault} ppn 0x{translation.ppn:07x} comp 0x{translation.comp:09x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
