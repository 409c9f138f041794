# ============================================================================
# cycle_model.py : sustained-throughput cycle model of Bannerfish-TLB
# ============================================================================

import random
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PORTS             = 4
SLICES            = 8
PAIR_ENTRIES      = 16
MISS_ENTRIES      = 8
RSP_ENTRIES       = 8
FILL_FIFO_DEPTH   = 16
FILL_AGE_LIMIT    = 32
LOOKAHEAD_RESERVE = 0
WALK_CREDITS      = 16
TAGS              = 16
PIXEL_SETS        = 64
PIXEL_WAYS        = 4
HEADER_SETS       = 128
LOOKUP_BYTES      = 256

# Walk port runs at 800 MHz against a 1.125 GHz core, so the request FIFO
# drains at 0.711 requests a core cycle.
WALK_RATE         = 800.0 / 1125.0
CREDIT_DELAY      = 8

# Rule choices, so the estimate can also be made as the rules stood before
HOLD_PREVIOUS     = True
RESERVE_FILLS     = True

# Credits that a lookahead walk must leave, by revision
LOOKAHEAD_RESERVES = {"a0": 0, "b0": 2}

PIXEL, HEADER = 0, 1


def slice_of(vpn):
    return (vpn ^ (vpn >> 3)) & 7


def top_port(cycle):
    return cycle % PORTS


# ----------------------------------------------------------------------------
# Placement of the four surfaces
# ----------------------------------------------------------------------------

@dataclass
class Surface:
    pixel_base: int
    header_base: int
    ratio: int
    distance: int

    def pixel_vpn(self, offset):
        return (self.pixel_base + (offset >> 12)) & ((1 << 36) - 1)

    def header_vpn(self, offset):
        return (self.header_base + (offset >> (self.ratio + 12))) & ((1 << 36) - 1)


@dataclass
class Placement:
    surfaces: list
    walk_latency: int
    seed: int = 0

    def describe(self):
        lines = [f"seed {self.seed}, walk latency {self.walk_latency} core cycles"]
        for port, surface in enumerate(self.surfaces):
            lines.append(f"  port {port}: pixel base VPN 0x{surface.pixel_base:09x}, "
                         f"header base VPN 0x{surface.header_base:09x}, "
                         f"ratio {surface.ratio}, distance {surface.distance}")
        return "\n".join(lines)


def random_placement(rng, walk_latency, ratios, distances, seed=0):
    surfaces = []
    for _ in range(PORTS):
        surfaces.append(Surface(pixel_base=rng.getrandbits(36),
                                header_base=rng.getrandbits(36),
                                ratio=rng.choice(ratios),
                                distance=rng.choice(distances)))
    return Placement(surfaces, walk_latency, seed)


# ----------------------------------------------------------------------------
# Pairs and hold registers
# ----------------------------------------------------------------------------

@dataclass
class Half:
    kind: int
    vpn: int
    lookup: bool = False
    generation: int = 0
    slice: int = 0
    outcome: str = ""
    looked_up: int = -1


@dataclass
class Pair:
    port: int
    tag: int
    lookahead: bool
    halves: list
    offset: int = 0
    accepted: int = 0
    replay: bool = False

    def slices(self):
        return {half.slice for half in self.halves if half.lookup}

    def needs_slot(self):
        return any(half.lookup for half in self.halves)

    def home(self):
        for half in self.halves:
            if half.lookup:
                return half.slice
        return None


# The previous generation's data stays readable, because followers of the
# old page are still in flight when the next page's leader is accepted.
@dataclass
class Hold:
    tag: int = None
    generation: int = 0
    present: bool = False
    previous: int = None

    def advance(self, tag):
        self.previous = self.generation if self.present and HOLD_PREVIOUS else None
        self.tag = tag
        self.generation = (self.generation + 1) % 8
        self.present = False

    def load(self, generation, hit):
        if generation == self.generation:
            self.present = hit
            if not hit:
                self.tag = None
        elif generation == self.previous and not hit:
            self.previous = None

    def data(self, generation):
        return (self.present and generation == self.generation) or generation == self.previous


# ----------------------------------------------------------------------------
# Slice tables
# ----------------------------------------------------------------------------

@dataclass
class MissEntry:
    kind: int
    vpn: int
    lookahead: bool
    state: str = "waiting"
    since: int = 0
    slots: int = 0


@dataclass
class PairEntry:
    port: int
    pages: tuple
    lookahead: bool
    mask: set = field(default_factory=set)
    arrived: list = field(default_factory=lambda: [False, False])


class Slice:
    def __init__(self, index):
        self.index = index
        self.pixel = [[None] * PIXEL_WAYS for _ in range(PIXEL_SETS)]
        self.pointer = [0] * PIXEL_SETS
        self.header = [None] * HEADER_SETS
        self.misses = []
        self.pairs = []
        self.fills = []

    def sram_hit(self, kind, vpn):
        if kind == PIXEL:
            return vpn in self.pixel[(vpn >> 3) & 63]
        return self.header[(vpn >> 3) & 127] == vpn

    def sram_write(self, kind, vpn):
        if kind == HEADER:
            self.header[(vpn >> 3) & 127] = vpn
            return
        ways = self.pixel[(vpn >> 3) & 63]
        if None in ways:
            ways[ways.index(None)] = vpn
        else:
            index = (vpn >> 3) & 63
            ways[self.pointer[index]] = vpn
            self.pointer[index] = (self.pointer[index] + 1) % PIXEL_WAYS

    def miss_entry(self, kind, vpn):
        for entry in self.misses:
            if entry.kind == kind and entry.vpn == vpn:
                return entry
        return None

    def lookahead_pairs(self):
        return sum(1 for entry in self.pairs if entry.lookahead)

    def fill_stall(self, cycle):
        return bool(self.fills) and cycle - self.fills[0].since >= FILL_AGE_LIMIT

    # Fill engine in a free slot
    def free_slot(self):
        if not self.fills:
            return
        entry = self.fills[0]
        entry.slots += 1
        needed = 1 if entry.kind == HEADER else 2
        if entry.slots == needed:
            self.sram_write(entry.kind, entry.vpn)
            self.fills.pop(0)
            self.misses.remove(entry)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class CycleModel:
    def __init__(self, placement):
        self.placement = placement
        self.surfaces = placement.surfaces
        self.slices = [Slice(index) for index in range(SLICES)]
        self.cycle = 0

        self.next_offset = [0] * PORTS
        self.free_tags = [list(range(TAGS)) for _ in range(PORTS)]
        self.in_flight = [0] * PORTS
        self.decode = [None] * PORTS
        self.candidate = [None] * PORTS
        self.lookahead = [None] * PORTS
        self.replays = [[] for _ in range(PORTS)]
        self.completions = [[] for _ in range(PORTS)]
        self.holds = [[Hold(), Hold()] for _ in range(PORTS)]

        self.stage3 = []
        self.stage4 = []
        self.stage5 = []
        self.responses = []

        self.credits = WALK_CREDITS
        self.credit_returns = []
        self.fill_places = 0
        self.walks = []
        self.fill_fifo = []
        self.walk_tokens = 0.0
        self.last_fill = {}
        self.walk_priority = 0

        self.returned = 0
        self.counters = {"replays": 0, "completions": 0, "lookahead_drops": 0,
                         "walks": 0, "fill_stall_cycles": 0, "hit_latency_max": 0}

    # ------------------------------------------------------------------------
    # Acceptance rule
    # ------------------------------------------------------------------------

    def port_ready(self, port, stall):
        cycle = self.cycle
        if stall or self.completions[port]:
            return False
        if self.in_flight[port] + 1 > RSP_ENTRIES and not self.replays[port]:
            return False
        if not self.free_tags[port] and not self.replays[port]:
            return False
        x = self.candidate[port]
        y = self.decode[port]
        top_now = top_port(cycle) == port
        top_next = top_port(cycle + 1) == port
        if y is None:
            return x is None or not x.needs_slot() or top_now or top_next
        x_ok = x is None or not x.needs_slot() or top_now
        y_ok = not y.needs_slot() or top_next
        return x_ok and y_ok

    # A replay looks up both halves and leaves the hold registers alone,
    # because an old page taking the tag back would replay the followers of
    # the current page in turn.
    def form_pair(self, port, offset, tag, lookahead, replay=False):
        surface = self.surfaces[port]
        halves = [Half(PIXEL, surface.pixel_vpn(offset)),
                  Half(HEADER, surface.header_vpn(offset))]
        for half, hold in zip(halves, self.holds[port]):
            half.slice = slice_of(half.vpn)
            if replay:
                half.lookup = True
                continue
            if hold.tag == half.vpn:
                half.generation = hold.generation
                continue
            half.lookup = True
            if not lookahead:
                hold.advance(half.vpn)
                half.generation = hold.generation
        return Pair(port, tag, lookahead, halves, offset, self.cycle, replay)

    def accept(self, port):
        if self.replays[port]:
            old = self.replays[port].pop(0)
            pair = self.form_pair(port, old.offset, old.tag, False, replay=True)
            self.decode_next[port] = pair
            return
        tag = self.free_tags[port].pop(0)
        offset = self.next_offset[port]
        self.next_offset[port] += LOOKUP_BYTES
        pair = self.form_pair(port, offset, tag, False)
        self.in_flight[port] += 1
        self.decode_next[port] = pair

        # Lookahead on entering a new pixel page
        distance = self.surfaces[port].distance
        if pair.halves[PIXEL].lookup and distance:
            ahead = offset + (distance << 12)
            self.lookahead[port] = self.form_pair(port, ahead, None, True)

    # ------------------------------------------------------------------------
    # Walk path
    # ------------------------------------------------------------------------

    def fill_bus(self):
        self.fill_now = None
        if self.fill_fifo and self.fill_fifo[0][0] <= self.cycle:
            _, kind, vpn = self.fill_fifo.pop(0)
            self.fill_places -= 1
            self.fill_now = (kind, vpn)
            self.last_fill[(kind, vpn)] = self.cycle
            owner = self.slices[slice_of(vpn)]
            entry = owner.miss_entry(kind, vpn)
            if entry is not None and entry.state == "sent":
                entry.state = "filled"
                entry.since = self.cycle
                owner.fills.append(entry)
            for slice_ in self.slices:
                for pair_entry in slice_.pairs:
                    if pair_entry.pages[kind] == vpn:
                        pair_entry.arrived[kind] = True

    def walk_arbiter(self):
        cycle = self.cycle
        while self.credit_returns and self.credit_returns[0] <= cycle:
            self.credit_returns.pop(0)
            self.credits += 1
        while self.walks and self.walks[0][0] <= cycle:
            done, kind, vpn = self.walks.pop(0)
            self.fill_fifo.append((done, kind, vpn))

        self.walk_tokens = min(self.walk_tokens + WALK_RATE, 1.0)
        if self.walk_tokens < 1.0:
            return
        if RESERVE_FILLS and self.fill_places >= FILL_FIFO_DEPTH:
            return
        offers = []
        for index in range(SLICES):
            slice_ = self.slices[(self.walk_priority + index) % SLICES]
            waiting = [entry for entry in slice_.misses if entry.state == "waiting"]
            demand = [entry for entry in waiting if not entry.lookahead]
            if demand:
                offers.append((0, index, demand[0]))
            elif waiting:
                offers.append((1, index, waiting[0]))
        for klass, index, entry in sorted(offers, key=lambda offer: offer[:2]):
            threshold = 0 if klass == 0 else LOOKAHEAD_RESERVE
            if self.credits > threshold:
                entry.state = "sent"
                self.credits -= 1
                self.credit_returns.append(cycle + CREDIT_DELAY)
                self.fill_places += 1
                self.walks.append((cycle + self.placement.walk_latency, entry.kind, entry.vpn))
                self.walk_tokens -= 1.0
                self.walk_priority = (self.walk_priority + index + 1) % SLICES
                self.counters["walks"] += 1
                return

    # ------------------------------------------------------------------------
    # Slice cycle 3
    # ------------------------------------------------------------------------

    def lookup(self, pair):
        for half in pair.halves:
            if not half.lookup:
                continue
            slice_ = self.slices[half.slice]
            entry = slice_.miss_entry(half.kind, half.vpn)
            if slice_.sram_hit(half.kind, half.vpn):
                half.outcome = "hit"
            elif entry is not None and entry.state == "filled":
                half.outcome = "hit"
            elif self.fill_now == (half.kind, half.vpn):
                half.outcome = "hit"
            elif entry is not None:
                half.outcome = "recorded"
                if not pair.lookahead:
                    entry.lookahead = False
            elif len(slice_.misses) < MISS_ENTRIES and not (
                    pair.lookahead and sum(m.lookahead for m in slice_.misses) >= MISS_ENTRIES // 2):
                slice_.misses.append(MissEntry(half.kind, half.vpn, pair.lookahead))
                half.outcome = "recorded"
            else:
                half.outcome = "not recorded"
            half.looked_up = self.cycle

    # ------------------------------------------------------------------------
    # Join, cycle 4
    # ------------------------------------------------------------------------

    def join(self, pair):
        holds = self.holds[pair.port]
        for half, hold in zip(pair.halves, holds):
            if half.lookup:
                if not (pair.lookahead or pair.replay):
                    hold.load(half.generation, half.outcome == "hit")
            elif hold.data(half.generation):
                half.outcome = "hit"
            else:
                half.outcome = "absent"

        if any(half.outcome == "absent" for half in pair.halves):
            self.reject(pair)
            return
        if all(half.outcome == "hit" for half in pair.halves):
            if not pair.lookahead:
                self.responses.append((self.cycle + 1, pair.port, pair.tag))
                if not pair.replay and self.cycle >= self.warmup:
                    latency = self.cycle + 1 - pair.accepted
                    self.counters["hit_latency_max"] = max(self.counters["hit_latency_max"], latency)
            return
        self.stage5.append(pair)

    def reject(self, pair):
        if pair.lookahead:
            self.counters["lookahead_drops"] += 1
        else:
            self.replays[pair.port].append(pair)
            self.counters["replays"] += 1

    # ------------------------------------------------------------------------
    # Home slice, cycle 5
    # ------------------------------------------------------------------------

    def allocate(self, pair):
        if any(half.outcome == "not recorded" for half in pair.halves):
            self.reject(pair)
            return
        home = self.slices[pair.home()]
        pages = (pair.halves[PIXEL].vpn, pair.halves[HEADER].vpn)
        for entry in home.pairs:
            if entry.port == pair.port and entry.pages == pages:
                if not pair.lookahead:
                    entry.mask.add(pair.tag)
                    entry.lookahead = False
                return
        lookahead_full = pair.lookahead and home.lookahead_pairs() >= PAIR_ENTRIES // 2
        if len(home.pairs) >= PAIR_ENTRIES or lookahead_full:
            self.reject(pair)
            return
        entry = PairEntry(pair.port, pages, pair.lookahead)
        if not pair.lookahead:
            entry.mask.add(pair.tag)
        for half in pair.halves:
            seen = self.last_fill.get((half.kind, half.vpn), -1)
            if half.outcome == "hit" or seen >= half.looked_up >= 0:
                entry.arrived[half.kind] = True
        home.pairs.append(entry)

    def pair_tracking(self):
        taken = set()
        for slice_ in self.slices:
            for entry in list(slice_.pairs):
                if not all(entry.arrived):
                    continue
                if not entry.mask:
                    slice_.pairs.remove(entry)
                    continue
                if entry.port in taken:
                    continue
                taken.add(entry.port)
                tag = min(entry.mask)
                entry.mask.discard(tag)
                self.completions[entry.port].append(tag)
                self.counters["completions"] += 1
                if not entry.mask:
                    slice_.pairs.remove(entry)
                break

    # ------------------------------------------------------------------------
    # Response output
    # ------------------------------------------------------------------------

    def respond(self, port, tag):
        self.in_flight[port] -= 1
        self.free_tags[port].append(tag)
        if self.cycle >= self.warmup:
            self.returned += 1

    def response_output(self):
        sent = set()
        for when, port, tag in [item for item in self.responses if item[0] == self.cycle]:
            self.respond(port, tag)
            sent.add(port)
        self.responses = [item for item in self.responses if item[0] > self.cycle]
        for port in range(PORTS):
            if port not in sent and self.completions[port]:
                self.respond(port, self.completions[port].pop(0))

    # ------------------------------------------------------------------------
    # Request crossbar, cycle 2
    # ------------------------------------------------------------------------

    def crossbar(self):
        taken = set()
        granted = []
        order = [(top_port(self.cycle) + index) % PORTS for index in range(PORTS)]
        # a lookahead pair keeps clear of every demand candidate, granted or not
        demand_needs = set()
        for port in order:
            if self.candidate[port] is not None:
                demand_needs |= self.candidate[port].slices()
        for port in order:
            pair = self.candidate[port]
            if pair is None:
                continue
            if pair.slices() & taken:
                continue
            taken |= pair.slices()
            granted.append(pair)
            self.candidate[port] = None
        for port in order:
            pair = self.lookahead[port]
            if pair is None or pair.slices() & (taken | demand_needs):
                continue
            taken |= pair.slices()
            granted.append(pair)
            self.lookahead[port] = None
        for index, slice_ in enumerate(self.slices):
            if index not in taken:
                slice_.free_slot()
        return granted

    # ------------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------------

    def step(self):
        stall = any(slice_.fill_stall(self.cycle) for slice_ in self.slices)
        if stall:
            self.counters["fill_stall_cycles"] += 1
        ready = [self.port_ready(port, stall) for port in range(PORTS)]

        self.fill_bus()
        for pair in self.stage3:
            self.lookup(pair)
        allocations, self.stage5 = self.stage5, []
        for pair in allocations:
            self.allocate(pair)
        for pair in self.stage4:
            self.join(pair)
        self.pair_tracking()
        self.response_output()
        granted = self.crossbar()
        self.walk_arbiter()

        # Pipeline registers
        self.stage4 = self.stage3
        self.stage3 = granted
        self.decode_next = [None] * PORTS
        for port in range(PORTS):
            if ready[port]:
                self.accept(port)
        for port in range(PORTS):
            if self.candidate[port] is None:
                self.candidate[port] = self.decode[port]
                self.decode[port] = None
            if self.decode_next[port] is not None:
                assert self.decode[port] is None, "decode register overrun"
                self.decode[port] = self.decode_next[port]
        self.cycle += 1

    def run(self, cycles, warmup):
        self.warmup = warmup
        while self.cycle < cycles:
            self.step()
        return self.returned / (cycles - warmup)
