"""Bit-exact model of tyne_mpa at its pins.

The core is stepped one clk cycle at a time: step() takes the pins of cycle c
and returns the outputs visible during cycle c, counting as the Tyne-MPA
specification does. Register transfers are applied whole, at a cycle between
two steps; the register port's own handshake timing is not modelled, since
the specification does not fix it.
"""

from dataclasses import dataclass, field

LANES = 3
SLOTS = 4
SLOT_POINTS = 4
SLOT_LIFE = 13
EVALUATION_DELAY = 3
RECORD_DELAY = 11
CANDIDATE_DELAY = 17
MATCH_FIRST = 7
MATCH_LAST = 15
# STATUS.idle (interface, Register map): the last cycle after its pins cycle
# in which a taken item counts as in flight. A station-1 or station-3 point
# until its slot holds it, a seed without a pairing until its evaluation, one
# with a pairing until its candidates leave.
POINT_BUSY = 7
UNPAIRED_BUSY = 10
PAIRED_BUSY = CANDIDATE_DELAY
COUNTER_MAX = 0xFFFF

# Resets (plan, Clocks, resets and modes): a reset pin passes the two flops of
# its tyne_reset_sync, which test_mode bypasses, and in the core each unit's
# own reset register.
RESET_SYNC_FLOPS = 2
UNIT_RESET_FLOPS = 1

# Register map
CTRL = 0x0000
STATUS = 0x0001
DROP1 = 0x0004
DROP3 = 0x0005
EVICT1 = 0x0006
EVICT3 = 0x0007
CANCELS = 0x0008
REFUSALS = 0x0009
WEIGHT0 = 0x0010
ROAD = 0x0014
OVERLAP = 0x0015
OFFSET_BASE = 0x1000
LUT_BASE = 0x2000

COUNTERS = (DROP1, DROP3, EVICT1, EVICT3, CANCELS, REFUSALS)
REGISTER_MASKS = {
    CTRL: 0x3,
    WEIGHT0: 0xFFFFFFFF,
    WEIGHT0 + 1: 0xFFFFFFFF,
    WEIGHT0 + 2: 0xFFFFFFFF,
    WEIGHT0 + 3: 0xFFFFFFFF,
    ROAD: 0xFFFFFFFF,
    OVERLAP: 0x3FFFF,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# Station arithmetic

def centroid(qminus, qzero, qplus):
    total = qminus + qzero + qplus
    difference = qplus - qminus
    magnitude = 0 if total == 0 else (256 * abs(difference)) // total
    fraction = -magnitude if difference < 0 else magnitude
    return min(fraction, 255)


def space_point(strip, fraction, offset):
    return saturate(256 * strip + fraction + signed(offset, 16), 16)


# Sagitta lane

def sagitta(w1, w3, x1, x3, x2):
    """Returns (acc, c, s, a) for signed weights and points."""
    acc = w1 * x1 + w3 * x3
    chord = (acc + (1 << 14)) >> 15
    bin_value = saturate(x2 - chord, 8)
    return acc, chord, bin_value, bin_value + 128


@dataclass(frozen=True)
class Cluster:
    ring: int
    strip: int
    qminus: int
    qzero: int
    qplus: int
    crossing: int

    def pack(self):
        return (1 << 42) | (self.ring << 41) | (self.strip << 34) | (self.qminus << 24) \
            | (self.qzero << 14) | (self.qplus << 4) | self.crossing

    @property
    def region(self):
        return 2 * self.ring + (self.strip >> 6)


def core_reset_edges(test_mode=0):
    """The clk edge, counted from a change of rst_n between two edges, after
    which the core's units see the change: three in functional use (the
    lower end of the plan's three to four), one with test_mode at 1, where
    only the unit's own register is left. After a fall the core's registers
    clear at the next edge; after a rise the core takes the pins of the cycle
    that this edge begins."""
    return UNIT_RESET_FLOPS + (0 if test_mode else RESET_SYNC_FLOPS)


def port_reset_edges(test_mode=0):
    """The cfg_clk edge, counted from a change of cfg_rst_n between two
    edges, after which the front end sees the change: two in functional use
    (the lower end of the plan's two to three), none with test_mode at 1,
    where the pin drives the front end's reset. After a fall its registers,
    cfg_ack and cfg_rdata among them, clear at the next edge."""
    return 0 if test_mode else RESET_SYNC_FLOPS


def pack_record(crossing, ring, x2, lanes):
    return (crossing << 19) | (ring << 18) | ((x2 & 0xFFFF) << 2) | (lanes - 1)


def unpack_record(data):
    return {
        "crossing": (data >> 19) & 0xF,
        "ring": (data >> 18) & 1,
        "x2": signed(data >> 2, 16),
        "lanes": (data & 3) + 1,
    }


def pack_candidate(entry, crossing, ring, strip, i, j):
    return (entry << 16) | (crossing << 12) | (ring << 11) | (strip << 4) | (i << 2) | j


@dataclass
class Point:
    strip: int
    x: int
    cycle: int


@dataclass
class Slot:
    tag: int = 0
    opened: int = -(1 << 30)
    points: list = field(default_factory=list)

    def live(self, cycle):
        return self.opened <= cycle <= self.opened + SLOT_LIFE - 1


@dataclass
class Seed:
    cycle: int
    cluster: Cluster
    x2: int
    weight: int
    road: int
    overlap: int
    sector: int
    pairings: list = field(default_factory=list)
    cancelled: bool = False
    # Finishing through a core reset: its record left before the reset
    drained: bool = False


@dataclass
class Outputs:
    cand_valid: int = 0
    cand_data: int = 0
    ovl_valid: int = 0
    ovl_data: int = 0
    latency: tuple = (0,) * LANES


class Core:
    """The clk domain: registers, SRAMs and the datapath."""

    def __init__(self):
        self.offset = [[0] * 256 for _ in range(3)]
        self.lut = [[0] * 256 for _ in range(LANES)]
        self.offset_reads = [set() for _ in range(3)]
        self.lut_reads = [set() for _ in range(LANES)]
        self.cycle = 0
        self.reset()

    def reset(self):
        """Core reset, at the edge at which the core's registers clear. A seed
        whose record left in an earlier cycle finishes through the reset with
        the register values that it took (plan, Ghost cancellation), and the
        records at the pins stay for its matching; the other seeds are
        dropped. The counters are held in reset while it finishes, so its
        cancellation is not counted."""
        finishing = {cycle: seed for cycle, seed in getattr(self, "seeds", {}).items()
                     if cycle + RECORD_DELAY < self.cycle}
        for seed in finishing.values():
            seed.drained = True
        self.run = 0
        self.sector = 0
        self.weight = [0] * 4
        self.road = 0
        self.overlap = 0
        self.counter = {address: 0 for address in COUNTERS}
        self.refused = 0
        self.slots = [[Slot() for _ in range(SLOTS)] for _ in range(2)]
        self.seeds = finishing
        self.records = getattr(self, "records", {})
        self.busy_until = max([seed.cycle + PAIRED_BUSY for seed in finishing.values()], default=-(1 << 30))

    # Register port

    @property
    def idle(self):
        """STATUS.idle as the pipeline gives it in the cycle of the next step:
        no point, seed, own record or candidate in flight."""
        return self.cycle > self.busy_until

    def _count(self, address):
        self.counter[address] = min(self.counter[address] + 1, COUNTER_MAX)

    def _sram(self, address):
        if OFFSET_BASE <= address < OFFSET_BASE + 0x300:
            return "offset", (address - OFFSET_BASE) >> 8, address & 0xFF, 0
        if LUT_BASE <= address < LUT_BASE + 0x200 * LANES:
            index = address - LUT_BASE
            return "lut", index >> 9, (index >> 1) & 0xFF, index & 1
        return None

    def access(self, write, address, data=0):
        """One register transfer, performed whole; returns the read data."""
        sram = self._sram(address)
        if sram:
            if self.run or not self.idle:
                self.refused = 1
                self._count(REFUSALS)
                return 0
            kind, unit, word, half = sram
            if kind == "offset":
                if write:
                    self.offset[unit][word] = data & 0xFFFF
                return self.offset[unit][word]
            if write:
                keep = 0xFFFFFFFF << (32 * (1 - half))
                self.lut[unit][word] = (self.lut[unit][word] & keep) | ((data & 0xFFFFFFFF) << (32 * half))
            return (self.lut[unit][word] >> (32 * half)) & 0xFFFFFFFF
        if address == CTRL:
            if write:
                self.run = data & 1
                self.sector = (data >> 1) & 1
            return self.run | (self.sector << 1)
        if address == STATUS:
            if write and data & 1:
                self.refused = 0
            return self.refused | (int(self.idle) << 1)
        if address in self.counter:
            if write:
                self.counter[address] = 0
            return self.counter[address]
        if WEIGHT0 <= address < WEIGHT0 + 4:
            if write:
                self.weight[address - WEIGHT0] = data & 0xFFFFFFFF
            return self.weight[address - WEIGHT0]
        if address == ROAD:
            if write:
                self.road = data & 0xFFFFFFFF
            return self.road
        if address == OVERLAP:
            if write:
                self.overlap = data & 0x3FFFF
            return self.overlap
        return 0

    # Datapath

    def _point(self, station, cluster):
        word = 128 * cluster.ring + cluster.strip
        self.offset_reads[station].add(word)
        fraction = centroid(cluster.qminus, cluster.qzero, cluster.qplus)
        return space_point(cluster.strip, fraction, self.offset[station][word])

    def _file(self, side, cluster, x, cycle):
        slots = self.slots[side]
        drop, evict = (DROP1, EVICT1) if side == 0 else (DROP3, EVICT3)
        for slot in slots:
            if slot.live(cycle) and slot.tag == cluster.crossing:
                if len(slot.points) < SLOT_POINTS:
                    slot.points.append(Point(cluster.strip, x, cycle))
                else:
                    self._count(drop)
                return
        free = [slot for slot in slots if not slot.live(cycle)]
        if free:
            slot = free[0]
        else:
            slot = min(slots, key=lambda item: item.opened)
            self._count(evict)
        slot.tag = cluster.crossing
        slot.opened = cycle
        slot.points = [Point(cluster.strip, x, cycle)]

    def _evaluate(self, seed, cycle):
        tag = seed.cluster.crossing
        found = []
        for side in range(2):
            points = []
            for slot in self.slots[side]:
                if slot.live(cycle) and slot.tag == tag:
                    points = list(slot.points)
            found.append(points)
        road = (seed.road >> (8 * seed.cluster.region)) & 0xFF
        strip2 = seed.cluster.strip
        ranked = []
        for i, first in enumerate(found[0]):
            for j, third in enumerate(found[1]):
                cost = abs(first.strip - strip2) + abs(third.strip - strip2)
                if cost <= road:
                    ranked.append((cost, i, j, first, third))
        ranked.sort(key=lambda item: item[:3])
        seed.pairings = ranked[:LANES]

    def _matched(self, seed):
        tolerance = seed.overlap & 0xFFFF
        minimum = (seed.overlap >> 16) & 3
        for cycle in range(seed.cycle + MATCH_FIRST, seed.cycle + MATCH_LAST + 1):
            data = self.records.get(cycle)
            if data is None:
                continue
            record = unpack_record(data)
            if record["crossing"] != seed.cluster.crossing or record["ring"] != seed.cluster.ring:
                continue
            if abs(record["x2"] - seed.x2) <= tolerance and record["lanes"] >= minimum:
                return True
        return False

    def _candidates(self, seed, outputs):
        w1 = signed(seed.weight, 16)
        w3 = signed(seed.weight >> 16, 16)
        cluster = seed.cluster
        latency = list(outputs.latency)
        for lane, (_, i, j, first, third) in enumerate(seed.pairings):
            address = sagitta(w1, w3, first.x, third.x, seed.x2)[3]
            self.lut_reads[lane].add(address)
            if seed.cancelled:
                continue
            entry = (self.lut[lane][address] >> (16 * cluster.region)) & 0xFFFF
            data = pack_candidate(entry, cluster.crossing, cluster.ring, cluster.strip, i, j)
            outputs.cand_valid |= 1 << lane
            outputs.cand_data |= data << (32 * lane)
            latency[lane] = self.cycle - max(seed.cycle, first.cycle, third.cycle)
        outputs.latency = tuple(latency)

    def step(self, clusters=(None, None, None), ovl_in=None):
        """Pins of one cycle in, outputs of the same cycle back."""
        cycle = self.cycle
        outputs = Outputs()

        # Stations
        if self.run:
            for station, cluster in enumerate(clusters):
                if cluster is None:
                    continue
                self.busy_until = max(self.busy_until, cycle + (UNPAIRED_BUSY if station == 1 else POINT_BUSY))
                x = self._point(station, cluster)
                if station == 1:
                    region = cluster.region
                    self.seeds[cycle] = Seed(cycle, cluster, x, self.weight[region], self.road, self.overlap,
                                             self.sector)
                else:
                    self._file(station // 2, cluster, x, cycle)

        # Evaluation after the clusters of s + 3
        seed = self.seeds.get(cycle - EVALUATION_DELAY)
        if seed:
            self._evaluate(seed, cycle)
            if not seed.pairings:
                del self.seeds[seed.cycle]
            else:
                self.busy_until = max(self.busy_until, seed.cycle + PAIRED_BUSY)

        # Overlap record
        seed = self.seeds.get(cycle - RECORD_DELAY)
        if seed:
            outputs.ovl_valid = 1
            outputs.ovl_data = pack_record(seed.cluster.crossing, seed.cluster.ring, seed.x2, len(seed.pairings))

        # Ghost cancellation and candidates
        seed = self.seeds.pop(cycle - CANDIDATE_DELAY, None)
        if seed:
            if seed.sector and self._matched(seed):
                seed.cancelled = True
                if not seed.drained:
                    self._count(CANCELS)
            self._candidates(seed, outputs)

        # Oldest record that a pending seed can still match
        self.records.pop(cycle - (CANDIDATE_DELAY - MATCH_FIRST), None)
        self.cycle += 1
        self.receive(ovl_in)
        return outputs

    def receive(self, record):
        """The other instance's record at the ovl_in pins in the cycle just stepped."""
        if record is not None:
            self.records[self.cycle - 1] = record & 0x7FFFFF
