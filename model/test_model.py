import random
import sys
import traceback

import numpy as np

import cck
import estimator
import timing

# the noisy channel's bit errors in 16,000 bits, with the 2^(a+1) weight
NOISY_BIT_ERRORS = 7
NOISY_SYMBOLS = 2000
NOISY_SNR_DB = 6
NOISY_SEED = 2024
REVIEW_TAPS = [32, 2 + 1j, -1 + 2j, 1 - 1j, 1, -1j, 1 + 1j, -1, 8]


def run_channel(taps, count, rate, config, snr_db, seed, weight_exponent=None):
    generator = random.Random(seed)
    data = cck.random_data(generator, count, rate)
    chips, header = cck.transmit(data, rate)
    received = cck.channel(chips, header, taps, snr_db, generator)
    chip_i, chip_q = cck.quantize(received, config[1])
    tap_i, tap_q = cck.quantize(np.array(taps), config[1])
    symbols = [(chip_i[8 * n:8 * n + 8], chip_q[8 * n:8 * n + 8]) for n in range(count)]
    result = estimator.estimate_packet(config, list(zip(tap_i, tap_q)), symbols, weight_exponent)
    return data, result


def test_noiseless():
    for rate in (cck.RATE_11, cck.RATE_55):
        data, result = run_channel(REVIEW_TAPS, 400, rate, (rate, 1, 5), None, 1)
        errors = estimator.bit_errors(data, result.decided, rate)
        assert errors == 0, f"rate {rate}: {errors} bit errors without noise"


def test_noisy():
    rate = cck.RATE_11
    config = (rate, 1, 5)
    data, doubled = run_channel(REVIEW_TAPS, NOISY_SYMBOLS, rate, config, NOISY_SNR_DB, NOISY_SEED)
    _, single = run_channel(REVIEW_TAPS, NOISY_SYMBOLS, rate, config, NOISY_SNR_DB, NOISY_SEED, weight_exponent=5)
    doubled_errors = estimator.bit_errors(data, doubled.decided, rate)
    single_errors = estimator.bit_errors(data, single.decided, rate)
    print(f"  noisy channel: {doubled_errors} bit errors with 2^(a+1), {single_errors} with 2^a")
    assert doubled_errors == NOISY_BIT_ERRORS, f"{doubled_errors} bit errors, expected {NOISY_BIT_ERRORS}"
    assert doubled_errors < single_errors, "the 2^(a+1) weight is not better than 2^a"


def test_tail_saturation():
    for extreme in (-512, 511):
        raw = [extreme] * estimator.TAPS
        for in_shift in (0, 1):
            taps = estimator.scale_taps(raw, in_shift)
            assert np.all(np.abs(taps) == estimator.TAP_LIMIT), f"tap {taps[0]} at in_shift {in_shift}"
            tail_i, tail_q, energy = estimator.build_tails(taps, taps)
            assert energy.max() == 63504, f"largest energy {energy.max()}"
            largest = max(np.abs(tail_i).max(), np.abs(tail_q).max())
            assert largest <= estimator.TAIL_LIMIT, f"tail of {largest}"


def test_rate55_states():
    states = cck.rate_codewords(cck.RATE_55)
    assert states == [4, 6, 12, 14], f"5.5 Mb/s states {states}"
    assert all(state // 16 == 0 for state in states), "5.5 Mb/s states span more than decision word 0"
    _, result = run_channel(REVIEW_TAPS, 100, cck.RATE_55, (cck.RATE_55, 1, 5), 10, 3)
    for predecessors in result.predecessors:
        written = np.flatnonzero(predecessors >= 0)
        assert set(written) == set(states)
        assert np.all(predecessors[written] < 16)
    assert all(state in states for state in result.best_states)


def test_modulo_bound():
    generator = random.Random(5)
    spreads = []
    for rate in (cck.RATE_11, cck.RATE_55):
        for amp_exp in (0, 6, 7):
            for in_shift in (0, 3):
                for echo in (complex(200, 200), complex(0, 0)):
                    taps = [complex(1 << amp_exp)] + [echo] * 7 + [complex(-300, 300) if echo == 0 else echo]
                    _, result = run_channel(taps, 40, rate, (rate, in_shift, amp_exp), None, generator.getrandbits(32))
                    spreads.append(result.largest_spread)
    assert max(spreads) < estimator.METRIC_HALF
    assert max(spreads) > 100000, f"largest candidate spread {max(spreads)} does not stress the bound"


def send_packet(port, start, count, gaps, last=True):
    for m in range(estimator.TAPS):
        port.offer(timing.Transfer(start if m == 0 else 0, True, False, 0, 0, (0, 1, 5)))
    offset = 0
    anchor = port.cycle
    for i in range(8 * count):
        offset += gaps[i]
        port.offer(timing.Transfer(anchor + offset, False, last and i == 8 * count - 1, 0, 0, (0, 1, 5)))


def release(port, count):
    results = [estimator.PacketResult(0, None, None, None, tentative=[0] * count, decided=[0] * count)]
    return timing.outputs(port.packets, results)


def test_timing():
    nominal = [0] + [14, 14, 13, 14, 13, 14, 13, 14] * 20

    # build phase and nominal pacing
    port = timing.Port()
    send_packet(port, 0, 20, nominal)
    assert port.ready_changes()[:2] == [9, 89], port.ready_changes()[:2]
    packet = port.packets[0]
    assert packet.build_start == 9 and packet.end == packet.symbols[-1].cycle
    tentative, releases = release(port, 20)
    assert all(r.offset == timing.DECISION_OFFSET and not r.late for r in releases)
    assert [cycle for cycle, _ in tentative] == [s.cycle + timing.TENTATIVE_CYCLE for s in packet.symbols]

    # a stall beyond the window, and a late end of the packet
    stalled = list(nominal)
    stalled[8 * 10] += 300
    port = timing.Port()
    send_packet(port, 0, 20, stalled, last=False)
    end = port.offer(timing.Transfer(port.cycle + 599, False, True, 0, 0, (0, 1, 5)))
    _, releases = release(port, 20)
    cycles = [s.cycle for s in port.packets[0].symbols]
    assert end == cycles[-1] + 600 and port.packets[0].end == end
    late = [n for n, r in enumerate(releases) if r.late]
    assert late == list(range(10)), late
    assert releases[0].cycle == cycles[16] + timing.TRACEBACK_READY
    assert releases[4].cycle == end + 2 + 2 * 15 + 3
    assert releases[10].offset == timing.DECISION_OFFSET
    assert all(b.cycle > a.cycle for a, b in zip(releases, releases[1:]))


def main():
    tests = [test_noiseless, test_noisy, test_tail_saturation, test_rate55_states, test_modulo_bound, test_timing]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"{test.__name__}: pass")
        except AssertionError:
            failed += 1
            print(f"{test.__name__}: FAIL")
            traceback.print_exc(limit=-1, file=sys.stdout)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
