#!/usr/bin/env python3
"""Writes the except list of an ECO configuration's [frozen] table from the ECO's
own records: cells that the patch swept as dead, and the flops, gates and buffers
that it added to the clock tree or moved between its gates."""
import argparse
import re


def rows(text, name):
    found = re.search(r'set %s \{\n(.*?)\n\}' % name, text, re.S)
    return [re.findall(r'\{([^{}]*)\}', line) for line in found.group(1).split('\n')] if found else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--config', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--removed', required=True)
    args = parser.parse_args()
    text = open(args.patch).read()
    names = ['eco_*']
    names += [row[0] for row in rows(text, 'patch_flops')]
    # flops that move to a new gate, or from a gate to a buffer of the tree
    names += [row[0] for row in rows(text, 'patch_moves') if row[1] or row[2]]
    names += [line.split()[0] for line in open(args.removed) if line.strip()]
    listed = ',\n'.join(f'    "{name}"' for name in sorted(set(names)))
    config = open(args.config).read()
    block = ('# except: written by flow/eco/frozen.py from the patch and the cells that it swept\n'
             f'except = [\n{listed}\n]\n')
    config, count = re.subn(r'# except: written by flow/eco/frozen.py.*?\n\]\n', lambda m: block, config, flags=re.S)
    if not count:
        config = config.replace('[frozen]\n', '[frozen]\n' + block, 1)
    open(args.config, 'w').write(config)
    print(f'frozen: {len(set(names))} names excepted in {args.config}')


if __name__ == '__main__':
    main()
