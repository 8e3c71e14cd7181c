import numpy as np

ERASURE_LIMIT = 8
MEAN_DIFFERENCE_LIMIT = 1.0
BIAS_LIMIT = 0.25


def unpack_words(words):
    words = np.asarray(words, np.int64).reshape(-1, 1)
    nibbles = (words >> (4 * np.arange(8))) & 0xF
    return np.where(nibbles >= 8, nibbles - 16, nibbles).reshape(-1)


def check_symbol(observed, model, bits):
    observed = np.asarray(observed, np.int64)
    model = np.asarray(model, np.int64)
    bits = np.asarray(bits, np.int64)
    failures = []
    decided = observed != 0
    wrong = int(np.sum(decided & ((observed < 0) != (bits == 1))))
    if wrong:
        failures.append(f'{wrong} hard decisions differ from the transmitted bits')
    erasures = int(np.sum(~decided))
    if erasures > ERASURE_LIMIT:
        failures.append(f'{erasures} erasures, limit {ERASURE_LIMIT}')
    difference = observed - model
    mean_difference = float(np.mean(np.abs(difference)))
    if mean_difference > MEAN_DIFFERENCE_LIMIT:
        failures.append(f'mean absolute difference {mean_difference:.3f} LSB, limit {MEAN_DIFFERENCE_LIMIT}')
    bias = float(np.mean(difference))
    if abs(bias) > BIAS_LIMIT:
        failures.append(f'mean difference {bias:+.3f} LSB, limit {BIAS_LIMIT}')
    return failures
