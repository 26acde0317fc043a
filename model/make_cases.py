import random
import sys
from pathlib import Path

import numpy as np

from cck import RATE_11, RATE_55, channel, factory_channel, quantize, random_data, transmit
from estimator import TAPS, TRACEBACK_DEPTH, bit_errors, estimate_packet
from timing import QUEUE_ENTRIES, Port, Transfer, outputs

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
NOMINAL_GAPS = (14, 14, 13, 14, 13, 14, 13, 14)
CHIP_CYCLES = 150 / 11

# a ring write (16 shifts and an update on clk_ring) needs about 110 core cycles before a first tap
RING_ROOM = 200


def nominal_gaps(count):
    return [NOMINAL_GAPS[i % 8] for i in range(count)]


def jitter_gaps(generator, count):
    gaps = [0]
    time = 0
    for i in range(1, count):
        target = i * CHIP_CYCLES
        if time + 13 < target - 1.5:
            gap = 14
        elif time + 14 > target + 1.5:
            gap = 13
        else:
            gap = generator.choice((13, 14))
        gaps.append(gap)
        time += gap
    return gaps


def dense_gaps(count):
    return [0] * count


def ring_field(config):
    rate, in_shift, amp_exp = config
    return amp_exp << 3 | in_shift << 1 | rate


class Case:
    def __init__(self, name, seed, config):
        self.name = name
        self.generator = random.Random(seed)
        self.port = Port()
        self.transfers = []
        self.held = config
        self.first_tap = None
        self.sent = []

    def send(self, offer, tap, last, chip_i, chip_q):
        transfer = Transfer(max(offer, self.port.cycle), tap, last, int(chip_i), int(chip_q), self.held)
        self.transfers.append(transfer)
        return self.port.offer(transfer)

    def stray(self, offer, tap=False, last=False):
        return self.send(offer, tap, last, self.generator.randrange(-512, 512), self.generator.randrange(-512, 512))

    def packet(self, config, taps, count, snr_db=None, tap_offer=0, gaps=None, extra=0, last=True, tap_last=None,
               stray_after_tap=None):
        rate = config[0]
        in_shift = config[1]

        # ring room for a new config
        tap_offer = max(tap_offer, self.port.cycle)
        if config != self.held:
            assert self.first_tap is None or tap_offer >= self.first_tap + RING_ROOM, f"{self.name}: no ring room"
            self.held = config

        # transmitted data and the front end
        data = random_data(self.generator, count + 1, rate)
        chips, header = transmit(data, rate)
        received = channel(chips, header, taps, snr_db, self.generator)
        chip_i, chip_q = quantize(received, in_shift)
        tap_i, tap_q = quantize(np.array(taps), in_shift)

        # taps one a cycle
        for m in range(TAPS):
            accept = self.send(tap_offer if m == 0 else 0, True, m == tap_last, tap_i[m], tap_q[m])
            if m == 0:
                self.first_tap = accept
            if m == stray_after_tap:
                self.stray(0)

        # chips from the end of the build on
        chip_count = 8 * count + extra
        gaps = dense_gaps(chip_count) if gaps is None else gaps
        anchor = accept + 1
        offset = 0
        for i in range(chip_count):
            offset += gaps[i] if i else 0
            accept = self.send(anchor + offset, False, last and i == chip_count - 1, chip_i[i], chip_q[i])
            if i == 0:
                anchor = accept
        self.sent.append((data[:count], rate))
        return accept

    def finish(self):
        results = [estimate_packet(p.config, p.taps, [(s.chips_i, s.chips_q) for s in p.symbols]) for p in self.port.packets]
        tentative, releases = outputs(self.port.packets, results)
        events = [self.port.accepts[-1]] + [cycle for cycle, _ in tentative] + [r.cycle for r in releases]
        length = max(events) + 1
        self.port.finish(length)
        self.write(tentative, releases)
        return self.report(results, releases, length)

    def write(self, tentative, releases):
        records = {
            "in": (16, [t.offer << 32 | t.tap << 31 | t.last << 30 | (t.chip_i & 0x3FF) << 20 | (t.chip_q & 0x3FF) << 10
                        | ring_field(t.config) << 4 for t in self.transfers]),
            "acc": (8, self.port.accepts),
            "ready": (8, self.port.ready_changes()),
            "tent": (12, [cycle << 16 | data for cycle, data in tentative]),
            "dec": (12, [r.cycle << 16 | r.last << 8 | r.data for r in releases]),
            "info": (8, [r.offset for r in releases]),
        }
        for suffix, (digits, values) in records.items():
            lines = [f"{value:0{digits}X}" for value in values] + ["F" * digits]
            (CASES / f"{self.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")

    def report(self, results, releases, length):
        errors = [bit_errors(data, result.decided, rate) for (data, rate), result in zip(self.sent, results) if result.decided]
        late = sum(r.late for r in releases)
        spread = max(r.largest_spread for r in results)
        energy = max(int(r.energy.max()) for r in results)
        return f"{self.name:14} {length:6} {len(results):3} {len(releases):4} {late:4} {spread:7} {energy:6}  {errors}"


def workload():
    case = Case("workload", 1, (RATE_11, 1, 5))
    for _ in range(3):
        taps = factory_channel(case.generator, 5, 0.08, 0.25)
        case.packet((RATE_11, 1, 5), taps, 40, snr_db=10, gaps=nominal_gaps(320))
    return case


def workload55():
    case = Case("workload55", 10, (RATE_55, 1, 5))
    for _ in range(3):
        taps = factory_channel(case.generator, 5, 0.08, 0.25)
        case.packet((RATE_55, 1, 5), taps, 40, snr_db=10, gaps=nominal_gaps(320))
    return case


def rate55():
    case = Case("rate55", 2, (RATE_11, 1, 5))
    taps = factory_channel(case.generator, 5, 0.08, 0.25)
    case.packet((RATE_11, 1, 5), taps, 20, snr_db=12, gaps=jitter_gaps(case.generator, 160))
    taps = factory_channel(case.generator, 5, 0.08, 0.25)
    case.packet((RATE_55, 1, 5), taps, 60, snr_db=8, gaps=jitter_gaps(case.generator, 480))
    return case


def backtoback():
    configs = [(RATE_11, 1, 5), (RATE_55, 2, 4), (RATE_11, 0, 6), (RATE_55, 3, 3)]
    counts = [18, 17, 20, 16]
    case = Case("backtoback", 3, configs[0])
    for config, count in zip(configs, counts):
        taps = factory_channel(case.generator, config[2], 0.08, 0.25)
        case.packet(config, taps, count, snr_db=20, tap_offer=case.port.cycle)
    return case


def pacing():
    case = Case("pacing", 4, (RATE_11, 1, 5))
    gaps = jitter_gaps(case.generator, 320)
    gaps[8 * 10 + 3] += 15
    gaps[8 * 24 + 7] += 300
    taps = factory_channel(case.generator, 5, 0.08, 0.25)
    last_chip = case.packet((RATE_11, 1, 5), taps, 40, snr_db=12, gaps=gaps, last=False)

    # a lone chip long after the last symbol ends the packet, so the final traceback is late for older symbols
    case.stray(last_chip + 600, last=True)
    return case


def saturate():
    case = Case("saturate", 5, (RATE_11, 0, 7))
    settings = [((RATE_11, 0, 7), 17), ((RATE_11, 3, 0), 10), ((RATE_55, 0, 0), 17), ((RATE_55, 3, 7), 10)]
    for index, (config, count) in enumerate(settings):
        strong = [complex(case.generator.choice((-200, 200)), case.generator.choice((-200, 200))) for _ in range(8)]

        # equal taps leave tails that saturate in every chip, the largest energy
        if index == 0:
            strong = [complex(200, 200)] * 8
        taps = [complex(1 << config[2])] + strong
        case.packet(config, taps, count, tap_offer=case.port.cycle + RING_ROOM)
    return case


def short():
    eleven = (RATE_11, 1, 5)
    half = (RATE_55, 1, 5)
    case = Case("short", 6, eleven)

    def taps():
        return factory_channel(case.generator, 5, 0.08, 0.25)

    def room(config):
        return case.first_tap + RING_ROOM if config != case.held else case.port.cycle

    case.stray(0)
    case.packet(eleven, taps(), 1, snr_db=20, tap_offer=1, tap_last=3, stray_after_tap=4)
    case.packet(half, taps(), 5, snr_db=20, tap_offer=room(half))
    case.packet(eleven, taps(), 15, snr_db=20, tap_offer=room(eleven))
    case.packet(half, taps(), 16, snr_db=20, tap_offer=room(half))
    case.packet(eleven, taps(), 17, snr_db=20, tap_offer=room(eleven))

    # cut by chip_last on the third chip of a symbol, then cut by a tap mid-symbol
    case.packet(eleven, taps(), 1, snr_db=20, extra=3)
    case.packet(eleven, taps(), 1, snr_db=20, extra=5, last=False)
    case.packet(eleven, taps(), 1, snr_db=20)

    # no complete symbol
    case.packet(eleven, taps(), 0, snr_db=20, extra=5)
    case.packet(eleven, taps(), 1, snr_db=20)
    return case


def reset_traffic():
    case = Case("reset_traffic", 7, (RATE_11, 1, 5))
    for _ in range(2):
        taps = factory_channel(case.generator, 5, 0.08, 0.25)
        case.packet((RATE_11, 1, 5), taps, 18, snr_db=12, gaps=nominal_gaps(144))
    return case


def ring_traffic():
    configs = [(RATE_11, 1, 5), (RATE_55, 2, 4), (RATE_11, 3, 2), (RATE_55, 0, 6)]
    case = Case("ring_traffic", 8, configs[0])
    for config in configs:
        taps = factory_channel(case.generator, config[2], 0.08, 0.25)
        offer = case.port.cycle if case.first_tap is None else max(case.port.cycle, case.first_tap + RING_ROOM)
        case.packet(config, taps, 2, snr_db=20, tap_offer=offer, gaps=nominal_gaps(16))
    return case


def margins():
    eleven = (RATE_11, 1, 5)
    half = (RATE_55, 1, 5)
    wide = (RATE_11, 0, 6)
    case = Case("margins", 9, eleven)

    def strong(config, echo):
        amplitude = 1 << config[2]
        taps = [complex(amplitude)]
        for _ in range(1, TAPS):
            taps.append(complex(case.generator.uniform(-echo, echo), case.generator.uniform(-echo, echo)) * amplitude)
        return taps

    # noise near the main path's power, whatever the echoes
    def send(config, echo, count, noise, tap_offer):
        taps = strong(config, echo)
        power = sum(abs(tap) ** 2 for tap in taps)
        snr_db = 10 * np.log10(power / (noise * (1 << config[2]) ** 2))
        case.packet(config, taps, count, snr_db=snr_db, tap_offer=tap_offer)

    def room(config):
        return case.first_tap + RING_ROOM if config != case.held else case.port.cycle

    # Long packets at low SNR. Small amplitudes leave metrics a few units apart, and strong echoes at
    # large amplitudes give tails that saturate and distances on both sides of the clamp.
    send((RATE_11, 0, 1), 1.5, 24, 0.8, 0)
    send(half, 1.8, 14, 0.8, room(half))
    send(wide, 0.5, 20, 0.3, room(wide))

    # short packets of alternating rate, each started right after the last chip of the one before
    settings = [((RATE_55, 0, 0), 1.5, 0.8), ((RATE_11, 0, 2), 1.2, 0.6), ((RATE_55, 1, 5), 1.8, 0.8),
                ((RATE_11, 0, 6), 0.5, 0.3), ((RATE_55, 0, 1), 1.5, 0.6), ((RATE_11, 1, 5), 1.8, 0.8)]
    counts = [2, 16, 3, 9, 5, 12, 4, 7, 16, 6, 2, 11]
    for index, count in enumerate(counts):
        config, echo, noise = settings[index % len(settings)]
        send(config, echo, count, noise, room(config))

    # every release queue entry is filled by a final traceback, other than as its oldest symbol
    covered = set()
    first = 0
    for packet in case.port.packets:
        count = len(packet.symbols)
        covered.update((first + n) % QUEUE_ENTRIES for n in range(max(0, count - TRACEBACK_DEPTH) + 1, count))
        first += count
    assert covered == set(range(QUEUE_ENTRIES)), f"{case.name}: queue entries {sorted(set(range(QUEUE_ENTRIES)) - covered)} left out"
    return case


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    print(f"{'case':14} {'cycles':>6} {'pkt':>3} {'sym':>4} {'late':>4} {'spread':>7} {'energy':>6}  bit errors")
    for build in (workload, workload55, rate55, backtoback, pacing, saturate, short, reset_traffic, ring_traffic, margins):
        print(build().finish())
    return 0


if __name__ == "__main__":
    sys.exit(main())
