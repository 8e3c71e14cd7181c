import numpy as np

SAMPLE_RATE = 4.096e6
FFT_SIZE = 1024
PREFIX = 128
SYMBOL = FFT_SIZE + PREFIX
USED = 864
SPACING = SAMPLE_RATE / FFT_SIZE

BITS_PER_SYMBOL = 1608
WORDS_PER_SYMBOL = BITS_PER_SYMBOL // 8

used = np.arange(USED)
bins = np.where(used < 432, used - 432, used - 431)
bin_index = bins % FFT_SIZE

pilot = used % 18 == 0
signalling_carriers = 9 + 72 * np.arange(12)
signalling = np.zeros(USED, bool)
signalling[signalling_carriers] = True
data = ~pilot & ~signalling
data_carriers = used[data]

pilot_carriers = used[pilot]
pilot_pairs = np.array([(u, u + 18) for u in pilot_carriers[:-1] if not (u < 432 <= u + 18)])

# bit pair (b0, b1) to phase step: 00 1, 01 j, 11 -1, 10 -j
QPSK = {(0, 0): 1, (0, 1): 1j, (1, 1): -1, (1, 0): -1j}
qpsk_table = np.array([1, 1j, -1j, -1])


def qpsk_steps(bits):
    pairs = np.asarray(bits).reshape(-1, 2)
    return qpsk_table[2 * pairs[:, 0] + pairs[:, 1]]


def index_bits(index):
    return (index >> np.arange(12)) & 1


def bit_reverse(values, width=10):
    values = np.asarray(values)
    result = np.zeros_like(values)
    for bit in range(width):
        result |= ((values >> bit) & 1) << (width - 1 - bit)
    return result
