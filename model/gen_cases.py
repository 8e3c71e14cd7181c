import argparse
import os
import sys
from pathlib import Path

os.environ.setdefault('OMP_NUM_THREADS', '4')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '4')
sys.path.insert(0, str(Path(__file__).resolve().parent))

from angora_model.cases import CASES, simulate, write_case, write_transform_vectors  # noqa: E402
import numpy as np  # noqa: E402
from angora_model import carriers as c  # noqa: E402
from angora_model.cases import Case, CaseResult, case_text, lock_text, symbol_of_window, window_is_clean  # noqa: E402
from angora_model.receiver_fixed import run_windows  # noqa: E402
from angora_model.receiver_float import Acquisition, FloatReceiver, FrontEnd, metric, wrap_frequency  # noqa: E402
from angora_model.transmitter import ADC_MAX, CREST_FACTOR, Channel, make_burst  # noqa: E402

GENERATOR = 'model/gen_cases.py'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=str(Path(__file__).resolve().parent.parent / 'tests' / 'cases'))
    parser.add_argument('names', nargs='*')
    arguments = parser.parse_args()
    for case in CASES:
        if arguments.names and case.name not in arguments.names:
            continue
        result = simulate(case)
        write_case(result, Path(arguments.out) / case.name, GENERATOR)
        print(case.name, 'released', len(result.released))
        if case.name == 'workload':
            write_transform_vectors(result, Path(arguments.out) / 'transform', GENERATOR)
    if not arguments.names or NOISE_CASE.name in arguments.names:
        result, extra = simulate_noise_case(NOISE_CASE)
        write_noise_case(result, extra, Path(arguments.out) / NOISE_CASE.name)
        print(NOISE_CASE.name, 'released', len(result.released))


# acquisitions on noise: two locks with a low threshold, then the signal returns at an offset
NOISE_THRESHOLD = 8
# samples from the bench's input count at an acquire command to the first sample of the new acquisition
ACQUIRE_LATENCY = 3
NOISE_CASE = Case('acq_noise', 155, 11, 700, Channel(25, 1500.0, 0.0, first_sample=6336),
                  note='noise alone until symbol 0, with acquire commands at the listed input samples')
NOISE_ACQUIRES = (2352, 5760 + ACQUIRE_LATENCY)


def noise_burst(case):
    # full-scale noise alone until the first symbol, as the front end gives with the repeater absent
    length = case.channel.first_sample + case.symbols * c.SYMBOL + 600
    burst = make_burst(case.seed, case.symbols, case.first_index, case.channel, length)
    quiet = case.channel.first_sample
    noise = np.random.default_rng([case.seed, 2]).normal(size=(quiet, 2)) * ADC_MAX / CREST_FACTOR
    noise = np.floor(noise + 0.5)
    burst.clipped += int(np.sum((noise > ADC_MAX) | (noise < -ADC_MAX - 1)))
    noise = np.clip(noise, -ADC_MAX - 1, ADC_MAX).astype(np.int64)
    burst.adc_i[:quiet] = noise[:, 0]
    burst.adc_q[:quiet] = noise[:, 1]
    return burst


def search(front, entry, threshold):
    acquisition = Acquisition(entry, 0)
    first = entry + 1151
    while True:
        last = first + 1151
        if not front.extend(last):
            raise RuntimeError(f'no lock after entry at sample {entry}')
        sums = front.correlation(first, last)
        metrics = metric(sums)
        best = int(np.argmax(metrics))
        acquisition.peak = first + best
        acquisition.metric = metrics[best]
        acquisition.runner_up = np.max(np.delete(metrics, best))
        acquisition.angle = np.angle(sums[best])
        acquisition.search_end = last
        if metrics[best] >= threshold / 256 * 128 * front.power[acquisition.peak]:
            return acquisition
        first = last + 1


def noise_locks(burst, settings, entries):
    # The position count runs from the last swap; before the first one, input sample n has count n + 2.
    front = FrontEnd(burst.adc_i, burst.adc_q, settings.nco_start, settings.farrow_drift)
    frac = held = settings.nco_start
    locks, swaps, unwrapped = [], [], []
    thresholds = [NOISE_THRESHOLD] * (len(entries) - 1) + [settings.lock_threshold]
    for number, (entry, threshold) in enumerate(zip(entries, thresholds)):
        earlier = [swap for swap in swaps if swap < entry]
        if swaps and min(abs(np.array(swaps) - entry)) < 12:
            raise RuntimeError(f'acquire command at sample {entry} too near a swap')
        acquisition = search(front, entry, threshold)
        acquisition.count_origin = 0 if number == 0 else (earlier[-1] + 1 if earlier else -2)
        step = acquisition.angle / (2 * np.pi * c.FFT_SIZE)
        frac = wrap_frequency(frac + step, settings.nco_start)
        held += step
        unwrapped.append(held)
        acquisition.frequency = frac
        front.set_rates(frac, settings.farrow_drift)
        swap = acquisition.peak - settings.backoff
        while swap <= acquisition.search_end:
            swap += c.SYMBOL
        acquisition.first_swap = swap
        following = entries[number + 1] if number + 1 < len(entries) else len(burst.adc_i)
        swaps += list(range(swap, following, c.SYMBOL))
        locks.append(acquisition)
    return locks, unwrapped


def simulate_noise_case(case):
    burst = noise_burst(case)
    s = case.settings
    entries = [0] + [sample - ACQUIRE_LATENCY for sample in NOISE_ACQUIRES]
    locks, unwrapped = noise_locks(burst, s, entries)

    # every peak must stay where it is when the commands land a few samples off
    for shift in (-3, 3):
        moved, _ = noise_locks(burst, s, [0] + [entry + shift for entry in entries[1:]])
        if [lock.peak for lock in moved] != [lock.peak for lock in locks]:
            raise RuntimeError(f'a peak moves when the acquire commands land {shift:+d} samples off')

    # The last entry is a whole number of symbols after reset, so the receiver from reset searches the same laps
    # on the returning signal, which it sees rotated by the held offset alone.
    if entries[-1] % c.SYMBOL:
        raise RuntimeError('the last acquire command is not a whole number of symbols after reset')
    receiver = FloatReceiver(s).run(burst.adc_i, burst.adc_q)
    signal_lock = receiver.acquisitions[0]
    if len(receiver.acquisitions) != 1 or signal_lock.peak != locks[-1].peak:
        raise RuntimeError('the receiver from reset does not lock as the last acquisition')
    if abs(signal_lock.frequency - locks[-1].frequency) * 2 ** 24 > 0.01:
        raise RuntimeError('the signal lock frequency depends on the noise locks')
    fixed = run_windows(receiver.windows, s.soft_shift, s.smooth, s.coherent, s.mult_w)
    window_symbol, clean, released = {}, {}, []
    for number, window in enumerate(receiver.windows):
        symbol = symbol_of_window(case, window)
        window_symbol[number] = symbol
        clean[number] = 0 <= symbol < case.symbols and window_is_clean(case, window, symbol)
        if window.detected and not window.reference_load:
            released.append(number)
    result = CaseResult(case, burst, receiver, window_symbol, clean, fixed, released)
    return result, (locks, unwrapped)


def write_noise_case(result, extra, folder):
    locks, unwrapped = extra
    s = result.case.settings
    write_case(result, folder, GENERATOR)
    dropped = ('search', 'first_swap', 'start_phase_r', 'lock_', 'note')
    lines = [line for line in case_text(result) if not line.startswith(dropped)]
    lines += [f'noise_until = sample {result.case.channel.first_sample}',
              f'noise_threshold = {NOISE_THRESHOLD}',
              'acquire_commands = after samples ' + ' '.join(str(sample) for sample in NOISE_ACQUIRES)]
    for number, acquisition in enumerate(locks):
        lines.append(f'lock_{number} = ' + lock_text(acquisition, s.mult_w))
    lines += [f'first_swap = after sample {locks[-1].first_swap}',
              f'held_offset_hz = {locks[-2].frequency * c.SAMPLE_RATE:+.1f} after the noise locks, '
              f'{unwrapped[-2] * c.SAMPLE_RATE:+.1f} without the wrap at lock',
              f'note = {result.case.note}']
    with open(folder / 'case.txt', 'w') as handle:
        handle.write(f'# generated by {GENERATOR}, do not edit\n')
        handle.write('\n'.join(lines) + '\n')

if __name__ == '__main__':
    main()
