from dataclasses import dataclass, field

from estimator import TAPS, TRACEBACK_DEPTH

LANES = 2
GROUPS = -(-64 // LANES)
BUILD_GAP = GROUPS + 9
BUILD_CYCLES = 80
SYMBOL_SPACING = 104
TENTATIVE_CYCLE = GROUPS + 12
TRACEBACK_READY = GROUPS + 48
FINAL_READ_GAP = 2
FINAL_READY = 3
DECISION_OFFSET = 1850
QUEUE_ENTRIES = 32

IDLE = "idle"
TAPS_PHASE = "taps"
BUILD = "build"
CHIPS_PHASE = "chips"


@dataclass
class Transfer:
    offer: int
    tap: bool
    last: bool
    chip_i: int
    chip_q: int
    config: tuple


@dataclass
class Symbol:
    chips_i: list
    chips_q: list
    cycle: int


@dataclass
class Packet:
    config: tuple
    taps: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    first_tap: int = 0
    build_start: int = 0
    end: int = None


class Port:
    def __init__(self):
        self.phase = IDLE
        self.cycle = 0
        self.levels = []
        self.accepts = []
        self.packets = []
        self.packet = None
        self.held = []
        self.last_symbol = None
        self.build_start = None

    def ready(self, cycle):
        if self.phase == BUILD:
            return cycle >= self.build_start + BUILD_CYCLES
        if self.phase == CHIPS_PHASE and len(self.held) == 7 and self.last_symbol is not None:
            return cycle >= self.last_symbol + SYMBOL_SPACING
        return True

    def record(self, cycle):
        while len(self.levels) <= cycle:
            self.levels.append(self.ready(len(self.levels)))

    def offer(self, transfer):
        cycle = max(transfer.offer, self.cycle)
        while not self.ready(cycle):
            cycle += 1
        self.record(cycle)
        self.cycle = cycle + 1
        self.accepts.append(cycle)
        self.accept(transfer, cycle)
        return cycle

    def end_packet(self, cycle):
        self.packet.end = cycle
        self.packet = None
        self.held = []
        self.phase = IDLE

    def accept(self, transfer, cycle):
        if self.phase == BUILD:
            self.phase = CHIPS_PHASE

        # a tap in the chips phase ends the packet and starts the next
        if transfer.tap:
            if self.phase == CHIPS_PHASE:
                self.end_packet(cycle)
            if self.phase == IDLE:
                self.packet = Packet(transfer.config, first_tap=cycle)
                self.packets.append(self.packet)
                self.phase = TAPS_PHASE
            self.packet.taps.append((transfer.chip_i, transfer.chip_q))
            if len(self.packet.taps) == TAPS:
                self.build_start = cycle + 1
                if self.last_symbol is not None:
                    self.build_start = max(self.build_start, self.last_symbol + BUILD_GAP)
                self.packet.build_start = self.build_start
                self.phase = BUILD
            return

        # chips outside the chips phase are discarded
        if self.phase != CHIPS_PHASE:
            return
        self.held.append((transfer.chip_i, transfer.chip_q))
        if len(self.held) == 8:
            self.packet.symbols.append(Symbol([c[0] for c in self.held], [c[1] for c in self.held], cycle))
            self.last_symbol = cycle
            self.held = []
        if transfer.last:
            self.end_packet(cycle)

    def finish(self, cycle):
        self.record(cycle)

    def ready_changes(self):
        assert self.levels[0]
        return [t for t in range(1, len(self.levels)) if self.levels[t] != self.levels[t - 1]]


@dataclass
class Release:
    cycle: int
    data: int
    last: bool
    offset: int
    late: bool


def ready_cycles(packet):
    cycles = [symbol.cycle for symbol in packet.symbols]
    count = len(cycles)
    ready = []
    for n in range(count - TRACEBACK_DEPTH):
        ready.append(cycles[n + TRACEBACK_DEPTH] + TRACEBACK_READY)
    start = max(packet.end + 2, cycles[-1] + TRACEBACK_READY)
    for n in range(max(0, count - TRACEBACK_DEPTH), count):
        below = count - 1 - n
        ready.append(start + FINAL_READ_GAP * below + FINAL_READY)
    return ready


def outputs(packets, results):
    tentative = []
    releases = []
    waiting = []
    previous = None
    for packet, result in zip(packets, results, strict=True):
        if not packet.symbols:
            continue
        assert packet.end is not None, "packet not ended"
        ready = ready_cycles(packet)
        for n, symbol in enumerate(packet.symbols):
            tentative.append((symbol.cycle + TENTATIVE_CYCLE, result.tentative[n]))
            due = symbol.cycle + DECISION_OFFSET
            cycle = max(due, ready[n])
            if previous is not None:
                cycle = max(cycle, previous + 1)
            previous = cycle
            last = n == len(packet.symbols) - 1
            releases.append(Release(cycle, result.decided[n], last, cycle - symbol.cycle, cycle > due))
            waiting.append((ready[n], cycle))

    # release queue occupancy
    events = sorted([(ready, 1) for ready, _ in waiting] + [(release, -1) for _, release in waiting])
    occupancy = 0
    for _, change in events:
        occupancy += change
        assert occupancy <= QUEUE_ENTRIES
    return tentative, releases
