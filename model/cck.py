import numpy as np

RATE_11 = 0
RATE_55 = 1

CODEWORDS = 64
CHIPS = 8
BARKER = (1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1)
POWERS_OF_J = (1, 1j, -1, -1j)
REAL_OF_POWER = (1, 0, -1, 0)
IMAGINARY_OF_POWER = (0, 1, 0, -1)

STEP_OF_DIBIT = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}
DIBIT_OF_STEP = {step: dibit for dibit, step in STEP_OF_DIBIT.items()}


def codeword_index(phi2, phi3, phi4):
    return 16 * phi3 + 4 * phi2 + phi4


def codeword_phases(index):
    return (index >> 2) & 3, index >> 4, index & 3


def codeword_exponents(index):
    phi2, phi3, phi4 = codeword_phases(index)
    exponents = (
        phi2 + phi3 + phi4,
        phi3 + phi4,
        phi2 + phi4,
        phi4 + 2,
        phi2 + phi3,
        phi3,
        phi2 + 2,
        0,
    )
    return [exponent % 4 for exponent in exponents]


def codeword_table():
    real = np.zeros((CODEWORDS, CHIPS), dtype=np.int64)
    imaginary = np.zeros((CODEWORDS, CHIPS), dtype=np.int64)
    for index in range(CODEWORDS):
        for k, exponent in enumerate(codeword_exponents(index)):
            real[index, k] = REAL_OF_POWER[exponent]
            imaginary[index, k] = IMAGINARY_OF_POWER[exponent]
    return real, imaginary


CODEWORD_I, CODEWORD_Q = codeword_table()


def rate_codewords(rate):
    if rate == RATE_11:
        return list(range(CODEWORDS))
    return sorted(codeword_index(phi2, 0, phi4) for phi2 in (1, 3) for phi4 in (0, 2))


def bits_per_symbol(rate):
    return 8 if rate == RATE_11 else 4


def data_bit(value, position):
    return (value >> position) & 1


def symbol_of_data(value, rate):
    step = STEP_OF_DIBIT[(data_bit(value, 0), data_bit(value, 1))]
    if rate == RATE_11:
        phi2 = 2 * data_bit(value, 2) + data_bit(value, 3)
        phi3 = 2 * data_bit(value, 4) + data_bit(value, 5)
        phi4 = 2 * data_bit(value, 6) + data_bit(value, 7)
    else:
        phi2 = 3 if data_bit(value, 2) else 1
        phi3 = 0
        phi4 = 2 if data_bit(value, 3) else 0
    return codeword_index(phi2, phi3, phi4), step


def data_of_symbol(codeword, step, rate):
    first, second = DIBIT_OF_STEP[step]
    value = first | second << 1
    phi2, phi3, phi4 = codeword_phases(codeword)
    if rate == RATE_11:
        value |= (phi2 >> 1) << 2 | (phi2 & 1) << 3
        value |= (phi3 >> 1) << 4 | (phi3 & 1) << 5
        value |= (phi4 >> 1) << 6 | (phi4 & 1) << 7
    else:
        value |= int(phi2 == 3) << 2 | int(phi4 == 2) << 3
    return value


def random_data(generator, count, rate):
    return [generator.getrandbits(bits_per_symbol(rate)) for _ in range(count)]


def transmit(data, rate):
    # the header ends with a +Barker symbol at phase 0, which symbol 0 is referred to
    chips = [complex(chip) for chip in BARKER]
    phase = 0
    for n, value in enumerate(data):
        codeword, step = symbol_of_data(value, rate)
        phase = (phase + step + 2 * (n % 2)) % 4
        for exponent in codeword_exponents(codeword):
            chips.append(POWERS_OF_J[(phase + exponent) % 4])
    return np.array(chips), len(BARKER)


def channel(chips, header_length, taps, snr_db, generator):
    received = np.convolve(chips, np.asarray(taps, dtype=complex))[: len(chips)]
    received = received[header_length:]
    if snr_db is not None:
        signal_power = float(np.sum(np.abs(np.asarray(taps)) ** 2))
        noise_power = signal_power / 10 ** (snr_db / 10)
        deviation = np.sqrt(noise_power / 2)
        noise = [complex(generator.gauss(0, deviation), generator.gauss(0, deviation)) for _ in received]
        received = received + np.array(noise)
    return received


def quantize(values, in_shift):
    # front-end converter: chip units times 2^(in_shift+1), 10-bit two's complement
    scaled = np.asarray(values) * (1 << (in_shift + 1))
    real = np.clip(np.sign(scaled.real) * np.floor(np.abs(scaled.real) + 0.5), -512, 511)
    imaginary = np.clip(np.sign(scaled.imag) * np.floor(np.abs(scaled.imag) + 0.5), -512, 511)
    return real.astype(np.int64), imaginary.astype(np.int64)


def factory_channel(generator, amp_exp, spread, last_tap):
    amplitude = 1 << amp_exp
    taps = [complex(amplitude)]
    for m in range(1, 8):
        scale = spread * amplitude / m
        taps.append(complex(generator.gauss(0, scale), generator.gauss(0, scale)))
    taps.append(complex(last_tap * amplitude))
    return taps
