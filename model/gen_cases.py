import argparse
import os
import sys
from pathlib import Path

os.environ.setdefault('OMP_NUM_THREADS', '4')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '4')
sys.path.insert(0, str(Path(__file__).resolve().parent))

from angora_model.cases import CASES, simulate, write_case, write_transform_vectors  # noqa: E402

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


if __name__ == '__main__':
    main()
