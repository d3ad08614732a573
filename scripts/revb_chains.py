#!/usr/bin/env python3
"""Revision B's top scan order, from revision A's top order and revision B's slice order.

Usage: revb_chains.py TOP_ORDER SLICE_ORDER OUTPUT

Revision B's top is revision A's layout with revision B's slices, whose ECO adds flops to a slice
chain. The top's order file names each slice chain as 'block INSTANCE CHAIN LENGTH' and gives each top
chain's length in its header; this writes the same order with each block's length taken from
revision B's slice order, and each header grown by the same amount. Any other line is copied.
"""

import re
import sys


def chain_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0] == 'chain':
                lengths[words[1]] = int(words[4])
    if not lengths:
        sys.exit(f'revb_chains: {path} holds no chain line')
    return lengths


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    top_order, slice_order, output = sys.argv[1:]
    slice_lengths = chain_lengths(slice_order)
    with open(top_order) as handle:
        lines = handle.read().split('\n')

    # Each top chain's growth: the sum over its blocks of the slice chain's new length less the old
    growth = []
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[0] == 'chain':
            growth.append(0)
        elif len(words) == 4 and words[0] == 'block':
            if not growth:
                sys.exit(f'revb_chains: {top_order}: a block line before the first chain line')
            if words[2] not in slice_lengths:
                sys.exit(f'revb_chains: {slice_order} has no chain {words[2]} for {words[1]}')
            growth[-1] += slice_lengths[words[2]] - int(words[3])

    written = []
    chain = -1
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[0] == 'chain':
            chain += 1
            line = ' '.join(words[:4] + [str(int(words[4]) + growth[chain])])
        elif len(words) == 4 and words[0] == 'block':
            line = ' '.join(words[:3] + [str(slice_lengths[words[2]])])
        elif chain < 0 and line.startswith('#') and re.search(r'written by', line):
            line = line + ' (revision B: slice chain lengths of the ECO, written by scripts/revb_chains.py)'
        written.append(line)
    with open(output, 'w') as handle:
        handle.write('\n'.join(written))
    print(f'revb_chains: wrote {output}, chains grown by {growth}')


if __name__ == '__main__':
    main()
