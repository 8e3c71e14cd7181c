import argparse
import os
import sys
from dataclasses import replace
from pathlib import Path

os.environ.setdefault('OMP_NUM_THREADS', '4')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '4')
sys.path.insert(0, str(Path(__file__).resolve().parent))

from angora_model.cases import CASES, simulate, write_case, write_transform_vectors  # noqa: E402
import numpy as np  # noqa: E402
from angora_model import carriers as c  # noqa: E402
from angora_model.cases import Case, block_config, case_result, case_text, lock_text  # noqa: E402
from angora_model.receiver_fixed import (ADC_CYCLES_PER_SAMPLE, ADC_FIRST, ADC_PERIOD, CORE_FIRST,  # noqa: E402
                                         CORE_PERIOD, Block)
from angora_model.receiver_float import (Acquisition, FloatReceiver, FrontEnd, metric, search_peak,  # noqa: E402
                                         window_limits, wrap_frequency)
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
# samples from the input count at an acquire command to the float model's entry
ACQUIRE_LATENCY = 3
NOISE_CASE = Case('acq_noise', 408, 11, 700, Channel(25, 1500.0, 0.0, first_sample=8080),
                  note='noise alone until symbol 0, with acquire commands at the listed input samples')
# The third command lands about 720 positions into the search that the second one started, before it decides.
NOISE_ACQUIRES = (2352, 5040 + ACQUIRE_LATENCY, 6912 + ACQUIRE_LATENCY)
NOISE_LOCKS = 2
# The bench sends each command alone on the port, so its byte is taken on a known core edge, and the restart
# reaches the block three edges later, as a loss of lock does two edges after its decision.
COMMAND_TO_RESTART = 3
# edges kept clear of decisions before a command, to cover the threshold write sent just ahead of it
COMMAND_CLEARANCE = 40
# The third command is taken a few edges late, so that its entry meets the strobe of a sample, which f must count.
ENTRY_ON_SAMPLE = 2


def command_edge(case, sample):
    # the second core edge after the ADC edge that drives the sample
    time = ADC_FIRST + ADC_PERIOD * (case.feed_adc_edge + ADC_CYCLES_PER_SAMPLE * sample - 1)
    return (time - CORE_FIRST) // CORE_PERIOD + 3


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


def search(front, entry, threshold, until):
    acquisition = Acquisition(entry, 0)
    first = entry + 1151
    while True:
        searched = search_peak(front, first)
        if searched is None:
            raise RuntimeError(f'no lock after entry at sample {entry}')
        first, last = searched
        if last >= until:
            return None
        sums = front.correlation(first, last)
        metrics = metric(sums)
        chosen = front.selection(first, last)
        best = int(np.argmax(chosen))
        acquisition.peak = first + best
        acquisition.metric = metrics[best]
        acquisition.selection = chosen[best]
        acquisition.runner_up = np.max(np.delete(chosen, best))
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
    thresholds = [NOISE_THRESHOLD] * NOISE_LOCKS + [settings.lock_threshold] * (len(entries) - NOISE_LOCKS)
    for number, (entry, threshold) in enumerate(zip(entries, thresholds)):
        earlier = [swap for swap in swaps if swap < entry]
        if swaps and min(abs(np.array(swaps) - entry)) < 12:
            raise RuntimeError(f'acquire command at sample {entry} too near a swap')
        following = entries[number + 1] if number + 1 < len(entries) else len(burst.adc_i)

        # a search that the next command cuts short gives no lock
        acquisition = search(front, entry, threshold, following)
        if acquisition is None:
            continue
        acquisition.count_origin = 0 if number == 0 else (earlier[-1] + 1 if earlier else -2)
        step = acquisition.angle / (2 * np.pi * c.FFT_SIZE)
        frac = wrap_frequency(frac + step, settings.nco_start)
        held += step
        unwrapped.append(held)
        acquisition.frequency = frac
        front.set_rates(frac, settings.farrow_drift)
        swap = acquisition.peak - window_limits(settings)[0]
        while swap <= acquisition.search_end:
            swap += c.SYMBOL
        acquisition.first_swap = swap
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

    # the block itself, with the commands on their core edges and the usual threshold for the last search
    edges = [command_edge(case, sample) for sample in NOISE_ACQUIRES]
    thresholds = [NOISE_THRESHOLD] * (NOISE_LOCKS - 1) + [s.lock_threshold] * (len(edges) - NOISE_LOCKS + 1)
    config = replace(block_config(s), lock_threshold=NOISE_THRESHOLD)

    def block_run():
        commands = [(edge + COMMAND_TO_RESTART, threshold) for edge, threshold in zip(edges, thresholds)]
        return Block(burst.adc_i, burst.adc_q, config, case.feed_adc_edge, commands=commands).run()

    entry = edges[ENTRY_ON_SAMPLE] + COMMAND_TO_RESTART
    edges[ENTRY_ON_SAMPLE] += min(edge for edge in block_run().sample_edges if edge >= entry) - entry
    block = block_run()
    if block.entry_samples != [edges[ENTRY_ON_SAMPLE] + COMMAND_TO_RESTART]:
        raise RuntimeError(f'entries on the edges of samples: {block.entry_samples}')
    for edge in edges:
        if any(edge - COMMAND_CLEARANCE <= search[0] <= edge + COMMAND_TO_RESTART for search in block.searches):
            raise RuntimeError(f'a search decides within {COMMAND_CLEARANCE} edges of the command on edge {edge}')
    if len(block.locks) != len(locks) or len(block.restarts) != len(edges):
        raise RuntimeError(f'the block locks {len(block.locks)} times and restarts {len(block.restarts)} times')
    for number, (lock, acquisition) in enumerate(zip(block.locks, locks)):
        count = (acquisition.peak - acquisition.count_origin) % c.SYMBOL
        if abs((lock.position - 2 if lock.first else lock.position) - count) > 1:
            raise RuntimeError(f'lock {number} of the block at count {lock.position}, the float model at {count}')
    result = case_result(case, burst, receiver, block)
    return result, (locks, unwrapped, edges)


def write_noise_case(result, extra, folder):
    locks, unwrapped, edges = extra
    write_case(result, folder, GENERATOR)
    dropped = ('search', 'first_swap', 'start_phase_r', 'reacquisition_', 'lock_', 'note')
    lines = [line for line in case_text(result) if not line.startswith(dropped)]
    lines += [f'noise_until = sample {result.case.channel.first_sample}',
              f'noise_threshold = {NOISE_THRESHOLD}',
              'acquire_commands = after samples ' + ' '.join(str(sample) for sample in NOISE_ACQUIRES)
              + ', taken on core edges ' + ' '.join(str(edge) for edge in edges)]
    for number, (lock, acquisition) in enumerate(zip(result.block.locks, locks)):
        lines.append(f'lock_{number} = ' + lock_text(lock, acquisition))
    lines += [f'first_swap = after sample {locks[-1].first_swap}',
              f'held_offset_hz = {locks[-2].frequency * c.SAMPLE_RATE:+.1f} after the noise locks, '
              f'{unwrapped[-2] * c.SAMPLE_RATE:+.1f} without the wrap at lock',
              f'note = {result.case.note}']
    with open(folder / 'case.txt', 'w') as handle:
        handle.write(f'# generated by {GENERATOR}, do not edit\n')
        handle.write('\n'.join(lines) + '\n')

if __name__ == '__main__':
    main()
