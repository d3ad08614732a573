#!/usr/bin/env python3
# Spoiled copy of a stitched netlist

import re
import sys

INSTANCE = re.compile(r'^(\s*SDF\w+\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()(.*?)\);', re.M | re.S)


def read_chains(order):
    """The flops of each chain in shift order, without a chain's block segments."""
    chains = []
    with open(order) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith('#') or words[0] == 'block':
                continue
            if words[0] == 'chain':
                chains.append([])
            else:
                chains[-1].append(re.sub(r'\\(.)', r'\1', words[0]))
    if len(chains) < 2 or min(len(chain) for chain in chains[:2]) < 4:
        raise SystemExit(f'scan_spoil: {order} needs two chains of four flops or more')
    return chains


def main():
    if len(sys.argv) != 4:
        raise SystemExit('usage: scan_spoil.py NETLIST ORDER_FILE OUT_NETLIST')
    netlist, order, output = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()
    chains = read_chains(order)
    instances = {match.group(2).strip().lstrip('\\'): match for match in INSTANCE.finditer(text)}
    for name in chains[0] + chains[1]:
        if name not in instances:
            raise SystemExit(f'scan_spoil: {name} is not in {netlist}')

    def written(name):
        return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name + ' '

    # swap two flops of the first chain
    # The chain still shifts as before, so only the flop states can show that it left the listed order.
    edits = {}
    first = chains[0][len(chains[0]) // 4]
    second = chains[0][3 * len(chains[0]) // 4]
    for old, new in ((first, second), (second, first)):
        match = instances[old]
        edits[match.start(2)] = (match.end(2), written(new))
    print(f'scan_spoil: chain 0 swaps {first} and {second}')

    # skip one flop of the second chain
    # Its successor takes the skipped flop's source, so the chain is one flop shorter than listed.
    middle = len(chains[1]) // 2
    before = instances[chains[1][middle - 1]]
    target = instances[chains[1][middle]]
    source = re.search(r'\.SI\(([^()]*)\)', before.group(4)).group(1)
    pin = re.search(r'\.SI\(([^()]*)\)', target.group(4))
    edits[target.start(4) + pin.start(1)] = (target.start(4) + pin.end(1), source)
    print(f'scan_spoil: chain 1 feeds {chains[1][middle]} from the source of {chains[1][middle - 1]}')

    pieces = []
    position = 0
    for start in sorted(edits):
        end, replacement = edits[start]
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(output, 'w') as handle:
        handle.write(''.join(pieces))


if __name__ == '__main__':
    main()
