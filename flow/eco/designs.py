#!/usr/bin/env python3
"""Writes the ECO's design files: each level's own, with its sources in the patched copy."""
import argparse
import json

SOURCE = 'build/eco/source/'
PATCHED = ('rtl/', 'tb/', 'model/', 'tests/cases')


def patched(path):
    return SOURCE + path if path.startswith(PATCHED) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level')
    parser.add_argument('--run', action='append', default=[], help='bench run of the ECO')
    args = parser.parse_args()
    design = json.load(open(f'designs/{args.level}.json'))
    design['files'] = [patched(path) for path in design['files']]
    bench = design['bench']
    bench['files'] = [patched(path) for path in bench['files']]
    bench['data'] = [patched(path) for path in bench['data']]
    bench['plusargs'] = bench['plusargs'] + [f'+test={run}' for run in args.run]
    design['model'] = patched(design['model'])
    with open(f'designs/{args.level}_eco.json', 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')


if __name__ == '__main__':
    main()
