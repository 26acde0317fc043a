from dataclasses import dataclass, field

import numpy as np

from cck import CHIPS, CODEWORDS, CODEWORD_I, CODEWORD_Q, RATE_11, data_of_symbol, rate_codewords

METRIC_BITS = 18
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_HALF = 1 << (METRIC_BITS - 1)
BRANCH_MIN = 0
BRANCH_MAX = 65535
CHIP_LIMIT = 127
TAP_LIMIT = 255
TAIL_LIMIT = 63
TAPS = 9
START_STATE = 8
START_PHASE = 2
TRACEBACK_DEPTH = 16
COSINE = np.array([1, 0, -1, 0], dtype=np.int64)
SINE = np.array([0, 1, 0, -1], dtype=np.int64)


def round_shift(value, shift):
    value = np.asarray(value, dtype=np.int64)
    magnitude = (np.abs(value) + (1 << (shift - 1))) >> shift
    return np.where(value < 0, -magnitude, magnitude)


def saturate(value, limit):
    return np.clip(np.asarray(value, dtype=np.int64), -limit, limit)


def scale_chips(raw, in_shift):
    return saturate(round_shift(raw, in_shift + 1), CHIP_LIMIT)


def scale_taps(raw, in_shift):
    if in_shift == 0:
        return saturate(raw, TAP_LIMIT)
    return saturate(round_shift(raw, in_shift), TAP_LIMIT)


def rotate(real, imaginary, turns):
    cosine = COSINE[turns]
    sine = SINE[turns]
    return cosine * real - sine * imaginary, sine * real + cosine * imaginary


def build_tails(tap_i, tap_q):
    sum_i = np.zeros((CODEWORDS, CHIPS), dtype=np.int64)
    sum_q = np.zeros((CODEWORDS, CHIPS), dtype=np.int64)
    for k in range(CHIPS):
        for m in range(k + 1, TAPS):
            chip = CHIPS + k - m
            sum_i[:, k] += tap_i[m] * CODEWORD_I[:, chip] - tap_q[m] * CODEWORD_Q[:, chip]
            sum_q[:, k] += tap_i[m] * CODEWORD_Q[:, chip] + tap_q[m] * CODEWORD_I[:, chip]
    tail_i = saturate(round_shift(sum_i, 1), TAIL_LIMIT)
    tail_q = saturate(round_shift(sum_q, 1), TAIL_LIMIT)
    energy = np.sum(tail_i * tail_i + tail_q * tail_q, axis=1)
    return tail_i, tail_q, energy


def better(candidate, incumbent):
    return ((candidate - incumbent) & METRIC_MASK) >= METRIC_HALF


def half_turn(n):
    return 1 if n % 2 == 1 or n == 0 else 0


@dataclass
class PacketResult:
    rate: int
    tail_i: np.ndarray
    tail_q: np.ndarray
    energy: np.ndarray
    predecessors: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    best_states: list = field(default_factory=list)
    tentative: list = field(default_factory=list)
    decided: list = field(default_factory=list)
    largest_spread: int = 0


def branch_terms(chips_i, chips_q, tail_i, tail_q, energy, phase, amp_exp, weight_exponent):
    rotated_i, rotated_q = rotate(tail_i, tail_q, phase[:, None])
    cleaned_i = chips_i[None, :] - rotated_i
    cleaned_q = chips_q[None, :] - rotated_q
    products = np.sum(chips_i[None, :] * rotated_i + chips_q[None, :] * rotated_q, axis=1)

    # correlation with every codeword, conjugated
    correlation_i = cleaned_i @ CODEWORD_I.T + cleaned_q @ CODEWORD_Q.T
    correlation_q = cleaned_q @ CODEWORD_I.T - cleaned_i @ CODEWORD_Q.T

    # phase pick, ties to the lower phase
    rotations = np.stack([correlation_i, correlation_q, -correlation_i, -correlation_q])
    phi1 = np.argmax(rotations, axis=0)
    magnitude = np.maximum(np.abs(correlation_i), np.abs(correlation_q))

    # squared distance to the best rotation of each codeword
    power = int(np.sum(chips_i * chips_i + chips_q * chips_q))
    weight = amp_exp + 1 if weight_exponent is None else weight_exponent
    unclamped = power + (8 << (2 * amp_exp)) + energy[:, None] - 2 * products[:, None] - (magnitude << weight)
    assert np.all(np.abs(unclamped) < 1 << 21)
    if weight_exponent is None:
        assert np.all(unclamped >= 0)
    return np.clip(unclamped, BRANCH_MIN, BRANCH_MAX), phi1


def estimate_packet(config, raw_taps, raw_symbols, weight_exponent=None):
    rate, in_shift, amp_exp = config
    tap_i = scale_taps([tap[0] for tap in raw_taps], in_shift)
    tap_q = scale_taps([tap[1] for tap in raw_taps], in_shift)
    tail_i, tail_q, energy = build_tails(tap_i, tap_q)
    result = PacketResult(rate, tail_i, tail_q, energy)
    active = rate_codewords(rate)

    # start state: the header's +Barker symbol
    metric = np.zeros(CODEWORDS, dtype=np.int64)
    unwrapped = np.zeros(CODEWORDS, dtype=np.int64)
    phase = np.zeros(CODEWORDS, dtype=np.int64)
    valid = np.zeros(CODEWORDS, dtype=bool)
    valid[START_STATE] = True
    phase[START_STATE] = START_PHASE

    for n, (raw_i, raw_q) in enumerate(raw_symbols):
        chips_i = scale_chips(raw_i, in_shift)
        chips_q = scale_chips(raw_q, in_shift)
        branch, phi1 = branch_terms(chips_i, chips_q, tail_i, tail_q, energy, phase, amp_exp, weight_exponent)
        survivors = np.flatnonzero(valid)

        # modulo bound on the unwrapped candidates
        candidates = (metric[:, None] + branch) & METRIC_MASK
        true_candidates = unwrapped[survivors][:, None] + branch[survivors][:, active]
        spread = int(true_candidates.max() - true_candidates.min())
        assert spread < METRIC_HALF, f"symbol {n}: candidate spread {spread}"
        result.largest_spread = max(result.largest_spread, spread)

        # running compare-select, survivors in index order
        columns = np.array(active)
        best = candidates[survivors[0], columns].copy()
        chosen = np.full(len(columns), survivors[0])
        for s in survivors[1:]:
            replace = better(candidates[s, columns], best)
            best = np.where(replace, candidates[s, columns], best)
            chosen = np.where(replace, s, chosen)

        # decision word and new survivors
        half = half_turn(n)
        predecessors = np.full(CODEWORDS, -1, dtype=np.int64)
        steps = np.full(CODEWORDS, -1, dtype=np.int64)
        new_metric = np.zeros(CODEWORDS, dtype=np.int64)
        new_unwrapped = np.zeros(CODEWORDS, dtype=np.int64)
        new_phase = np.zeros(CODEWORDS, dtype=np.int64)
        new_valid = np.zeros(CODEWORDS, dtype=bool)
        new_phase[columns] = phi1[chosen, columns]
        new_metric[columns] = best
        new_unwrapped[columns] = unwrapped[chosen] + branch[chosen, columns]
        new_valid[columns] = True
        predecessors[columns] = chosen
        steps[columns] = (new_phase[columns] - phase[chosen] - 2 * half) % 4
        assert np.all(new_unwrapped[columns] & METRIC_MASK == new_metric[columns])
        metric, unwrapped, phase, valid = new_metric, new_unwrapped, new_phase, new_valid

        # best state, ties to the lower index
        best_state = active[0]
        for c in active[1:]:
            if better(metric[c], metric[best_state]):
                best_state = c
        assert np.all(unwrapped[columns] - unwrapped[best_state] <= BRANCH_MAX - BRANCH_MIN)

        result.predecessors.append(predecessors)
        result.steps.append(steps)
        result.best_states.append(best_state)
        result.tentative.append(int(phase[best_state]) << 6 | best_state)

    result.decided = decide(result)
    return result


def trace(result, state, top, bottom):
    found = {}
    for n in range(top, bottom - 1, -1):
        found[n] = (state, int(result.steps[n][state]))
        state = int(result.predecessors[n][state])
    return found


def decide(result):
    count = len(result.best_states)
    symbols = {}

    # ordinary traceback from the best state sixteen symbols later
    for n in range(count - TRACEBACK_DEPTH):
        top = n + TRACEBACK_DEPTH
        symbols[n] = trace(result, result.best_states[top], top, n)[n]

    # final traceback at the end of the packet
    if count:
        oldest = max(0, count - TRACEBACK_DEPTH)
        symbols.update(trace(result, result.best_states[-1], count - 1, oldest))

    return [data_of_symbol(*symbols[n], result.rate) for n in range(count)]


def bit_errors(sent, received, rate):
    mask = 0xFF if rate == RATE_11 else 0x0F
    return sum(bin((a ^ b) & mask).count("1") for a, b in zip(sent, received, strict=True))
