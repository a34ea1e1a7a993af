"""Reference model of Drumlin-TAS at record and crossing level.

Edge e starts core cycle e, counted from crossing 0, phase 0, after the core
reset. A record of cycle k is sampled inside that cycle and may reach its ring
at any edge from k + 1 to k + WRITE_PATH_CYCLES, so a case is refused when the
outcome depends on which.
"""

from dataclasses import dataclass, field

ORBIT = 3564
LINKS = 16
STATION_LINKS = 4
WRITE_PATH_CYCLES = 16
OLD_VALUE_CYCLES = 16
RELEASE_TO_OUTPUT = 10
AXI_WRITE_WINDOW = 40

LATENCY_RESET = 128
ENABLE_RESET = 0xFFFF


class AmbiguousCase(Exception):
    pass


@dataclass
class Record:
    cycle: int
    link: int
    data: int
    order: int = 0

    @property
    def count(self):
        return (self.data >> 32) & 0xFFF

    @property
    def word(self):
        return self.data & 0xFFFFFFFF

    @property
    def quality(self):
        return self.data & 0xF


@dataclass
class Write:
    cycle: int
    address: int
    value: int


@dataclass
class Strobe:
    edge: int
    crossing: int
    first: int
    second: int
    care: bool = True


@dataclass
class Counters:
    stored: list = field(default_factory=lambda: [0] * LINKS)
    third: list = field(default_factory=lambda: [0] * LINKS)
    late: list = field(default_factory=lambda: [0] * LINKS)


def pack_result(record):
    if record is None:
        return 0
    station = record.link // STATION_LINKS
    link = record.link % STATION_LINKS
    return (1 << 36) | (station << 34) | (link << 32) | record.word


class Timer:
    """Crossing timer as seen from the ports, with the orbit starts of a case."""

    def __init__(self, orbit_starts, latency):
        self.latency = latency
        self.bases = [0]
        self.flush_edges = []
        self.jump_edges = [0]
        base = 0
        for edge in sorted(orbit_starts):
            # crossing 0 is the first crossing that begins after the edge, so the phase stays
            start = edge + 1
            while (start - base) % 3 != 0:
                start += 1
            if (start - base) % (3 * ORBIT) == 0:
                continue
            self.bases.append(start)
            self.jump_edges.append(start)
            self.flush_edges.append(start + 2)
            base = start

    def base(self, edge):
        current = self.bases[0]
        for start in self.bases:
            if start <= edge:
                current = start
        return current

    def crossing(self, edge):
        return ((edge - self.base(edge)) // 3) % ORBIT

    def phase(self, edge):
        return (edge - self.base(edge)) % 3

    def is_release(self, edge):
        return edge - self.base(edge) >= 2 and self.phase(edge) == 2

    def release(self, edge):
        """R in force at an edge, or None between a jump and its flush edge."""
        base = self.base(edge)
        if edge - base < 2:
            return None
        crossing = (edge - base - 2) // 3
        return (crossing - self.latency) % ORBIT

    def is_flush(self, edge):
        return edge in self.flush_edges


class TasModel:

    def __init__(self, ring_depth, latency=LATENCY_RESET, enable=ENABLE_RESET, offsets=None):
        self.ring_depth = ring_depth
        self.latency = latency
        self.enable = enable
        self.offsets = list(offsets) if offsets else [0] * LINKS

    def register_history(self, writes):
        """Offset and enable values per link as (from, to, offset, enable) spans."""
        spans = {link: [] for link in range(LINKS)}
        offsets = list(self.offsets)
        enable = self.enable
        for write in sorted(writes, key=lambda w: w.cycle):
            if 0x040 <= write.address < 0x080:
                link = (write.address - 0x040) // 4
                spans[link].append((write.cycle - OLD_VALUE_CYCLES, write.cycle + AXI_WRITE_WINDOW))
                offsets[link] = write.value
            elif write.address == 0x00C:
                for link in range(LINKS):
                    spans[link].append((write.cycle - OLD_VALUE_CYCLES, write.cycle + AXI_WRITE_WINDOW))
                enable = write.value
            else:
                raise ValueError("case writes only OFFSET and LINK_ENABLE")
        return spans

    def settings_at(self, writes, link, cycle):
        offset = self.offsets[link]
        enable = self.enable
        for write in sorted(writes, key=lambda w: w.cycle):
            if write.cycle + AXI_WRITE_WINDOW <= cycle:
                if write.address == 0x00C:
                    enable = write.value
                elif write.address == 0x040 + 4 * link:
                    offset = write.value
        return offset, (enable >> link) & 1

    def judge(self, timer, crossing, edge):
        if timer.is_flush(edge):
            return "late"
        release = timer.release(edge)
        if release is None:
            return "undefined"
        distance = (crossing - release) % ORBIT
        if 1 <= distance <= self.ring_depth - 1:
            return "window"
        return "late"

    def check_record(self, timer, writes, spans, record):
        for start, end in spans[record.link]:
            if start <= record.cycle < end:
                raise AmbiguousCase(f"record {record} inside a register write")
        offset, enabled = self.settings_at(writes, record.link, record.cycle)
        crossing = (record.count + offset) % ORBIT
        if not enabled:
            return crossing, "disabled"
        kinds = set()
        for edge in range(record.cycle + 1, record.cycle + WRITE_PATH_CYCLES + 1):
            kinds.add(self.judge(timer, crossing, edge))
        if len(kinds) != 1 or "undefined" in kinds:
            raise AmbiguousCase(f"record {record} judged {sorted(kinds)}")
        return crossing, kinds.pop()

    def run(self, records, orbit_starts, writes, end_edge):
        timer = Timer(orbit_starts, self.latency)
        spans = self.register_history(writes)
        counters = Counters()
        rings = [dict() for _ in range(LINKS)]
        arrivals = {}
        for order, record in enumerate(sorted(records, key=lambda r: (r.cycle, r.link))):
            record.order = order
            crossing, kind = self.check_record(timer, writes, spans, record)
            if kind == "disabled":
                continue
            edge = record.cycle + WRITE_PATH_CYCLES
            arrivals.setdefault(edge, []).append((record, crossing, kind))

        strobes = []
        for edge in range(0, end_edge + 1):
            flush = timer.is_flush(edge)
            if flush:
                for link in range(LINKS):
                    counters.late[link] += sum(len(slot) for slot in rings[link].values())
                    rings[link].clear()
            if timer.is_release(edge):
                release = timer.release(edge)
                candidates = []
                if not flush:
                    for link in range(LINKS):
                        candidates += rings[link].pop(release, [])
                candidates.sort(key=lambda r: (-r.quality, r.link, r.order))
                first = candidates[0] if candidates else None
                second = candidates[1] if len(candidates) > 1 else None
                strobes.append(Strobe(edge + RELEASE_TO_OUTPUT, release,
                                      pack_result(first), pack_result(second)))
            for record, crossing, kind in arrivals.get(edge, []):
                link = record.link
                if kind == "late":
                    counters.late[link] += 1
                    continue
                slot = rings[link].setdefault(crossing, [])
                if len(slot) < 2:
                    slot.append(record)
                    counters.stored[link] += 1
                else:
                    counters.third[link] += 1

        strobes = [s for s in strobes if s.edge <= end_edge]
        for strobe in strobes:
            for jump in timer.jump_edges[1:]:
                if jump <= strobe.edge < jump + RELEASE_TO_OUTPUT + 2:
                    strobe.care = False
        return strobes, counters, timer
