#!/usr/bin/env python3
# Scan chain tables for the shift simulation

import re
import sys

SCAN_FLOP = re.compile(r'^\s*(SDF\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(', re.M)
PORT_BIT = re.compile(r'^(scan_in|scan_out)\[(\d+)\]$')

failures = []


def fail(message):
    failures.append(message)
    print(f'scan_chains: FAIL {message}')


def unescape(name):
    """An instance name as the database writes it, without its bracket escapes."""
    return re.sub(r'\\(.)', r'\1', name)


def verilog_name(name):
    if re.fullmatch(r'[A-Za-z_][\w$]*', name):
        return name
    return '\\' + name + ' '


def scan_flops(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return {match.group(2).strip().lstrip('\\') for match in SCAN_FLOP.finditer(text)}


def port_width(netlist, port):
    with open(netlist) as handle:
        match = re.search(rf'^\s*(?:input|output)\s*\[(\d+):0\]\s*{port}\s*;', handle.read(), re.M)
    if not match:
        fail(f'{netlist} declares no {port} bus')
        return 0
    return int(match.group(1)) + 1


def block_instances(netlist, block_netlist):
    """Instances in NETLIST of the module that BLOCK_NETLIST defines."""
    with open(block_netlist) as handle:
        module = re.search(r'^\s*module\s+(\w+)', handle.read(), re.M).group(1)
    with open(netlist) as handle:
        pattern = rf'^\s*{module}\s+(?:#\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\('
        return {match.group(1).strip().lstrip('\\') for match in re.finditer(pattern, handle.read(), re.M | re.S)}


def read_order(path):
    """Chains as dicts: name, in, out, length, items (('flop', NAME) or ('block', INST, CHAIN, LENGTH))."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'chain' and len(words) == 5:
                chains.append({'name': words[1], 'in': words[2], 'out': words[3], 'length': int(words[4]),
                               'items': []})
            elif not chains:
                fail(f'{path}:{number}: entry before the first chain line')
            elif words[0] == 'block' and len(words) == 4:
                chains[-1]['items'].append(('block', words[1], words[2], int(words[3])))
            elif len(words) == 1:
                chains[-1]['items'].append(('flop', unescape(words[0])))
            else:
                fail(f'{path}:{number}: unreadable line "{line.strip()}"')
    if not chains:
        fail(f'{path}: no chain')
    return chains


def port_bit(port, kind):
    match = PORT_BIT.match(port)
    if not match or match.group(1) != kind:
        fail(f'chain port {port} is not a bit of {kind}')
        return 0
    return int(match.group(2))


def check_level(chains, flops, path):
    """Every listed flop is a scan flop of the netlist, on one chain only, and every scan flop is listed."""
    seen = set()
    for chain in chains:
        for item in chain['items']:
            if item[0] != 'flop':
                continue
            name = item[1]
            if name not in flops:
                fail(f'{path}: chain {chain["name"]} lists {name}, which is no scan flop of the netlist')
            if name in seen:
                fail(f'{path}: {name} is listed twice')
            seen.add(name)
    missing = sorted(flops - seen)
    if missing:
        fail(f'{path}: {len(missing)} scan flops of the netlist are on no chain, first {missing[0]}')


def main():
    if len(sys.argv) not in (4, 6):
        raise SystemExit('usage: scan_chains.py OUTDIR NETLIST ORDER_FILE [BLOCK_NETLIST BLOCK_ORDER_FILE]')
    output, netlist, order = sys.argv[1:4]
    chains = read_order(order)
    check_level(chains, scan_flops(netlist), order)

    block_chains = {}
    if len(sys.argv) == 6:
        block_netlist, block_order = sys.argv[4:6]
        listed = read_order(block_order)
        check_level(listed, scan_flops(block_netlist), block_order)
        block_chains = {chain['name']: chain for chain in listed}

        # pass every chain of every block instance exactly once
        used = [(item[1], item[2]) for chain in chains for item in chain['items'] if item[0] == 'block']
        expected = {(instance, name) for instance in block_instances(netlist, block_netlist) for name in block_chains}
        for instance, name in sorted(expected):
            if used.count((instance, name)) != 1:
                fail(f'chain {name} of {instance} is passed {used.count((instance, name))} times')
        for instance, name in sorted(set(used) - expected):
            fail(f'{instance} chain {name} is no chain of a block instance in {netlist}')

    # expand block segments and compare lengths
    paths = []
    for chain in chains:
        flops = []
        for item in chain['items']:
            if item[0] == 'flop':
                flops.append((verilog_name(item[1]), item[1]))
                continue
            _, instance, name, length = item
            inner = block_chains.get(name)
            if inner is None:
                fail(f'chain {chain["name"]} passes through chain {name} of {instance}, which is not listed')
                continue
            if inner['length'] != length:
                fail(f'chain {chain["name"]} counts {length} flops in {instance} chain {name}, '
                     f'whose order file lists {inner["length"]}')
            for inner_item in inner['items']:
                if inner_item[0] != 'flop':
                    fail(f'{instance} chain {name} holds a nested block')
                    continue
                flops.append((f'{verilog_name(instance)}.{verilog_name(inner_item[1])}',
                              f'{instance}/{inner_item[1]}'))
        if len(flops) != chain['length']:
            fail(f'chain {chain["name"]} holds {len(flops)} flops, its header says {chain["length"]}')
        paths.append(flops)
        print(f'scan_chains: chain {chain["name"]} {chain["in"]} to {chain["out"]}, {len(flops)} flops')

    if failures:
        print(f'scan_chains: FAIL {len(failures)} problems in the order files')
        sys.exit(1)

    # write the testbench tables
    in_bits = [port_bit(chain['in'], 'scan_in') for chain in chains]
    out_bits = [port_bit(chain['out'], 'scan_out') for chain in chains]
    for port, bits in (('scan_in', in_bits), ('scan_out', out_bits)):
        width = port_width(netlist, port)
        if sorted(bits) != list(range(width)):
            fail(f'the chains use {port} bits {sorted(bits)}, the netlist has {width}')
    if failures:
        sys.exit(1)
    with open(f'{output}/chains.vh', 'w') as out:
        out.write(f'// Chain tables, generated by scripts/scan_chains.py from {order}\n\n')
        out.write(f'localparam int CHAINS = {len(chains)};\n')
        out.write(f'localparam int SCAN_PORTS = {max(in_bits + out_bits) + 1};\n')
        out.write(f'localparam int LENGTH [CHAINS] = \'{{{", ".join(str(chain["length"]) for chain in chains)}}};\n')
        out.write(f'localparam int IN_BIT [CHAINS] = \'{{{", ".join(map(str, in_bits))}}};\n')
        out.write(f'localparam int OUT_BIT [CHAINS] = \'{{{", ".join(map(str, out_bits))}}};\n')
        out.write(f'localparam int MAX_LENGTH = {max(chain["length"] for chain in chains)};\n')

    # gather each chain's flop outputs in shift order
    with open(f'{output}/chain_checks.vh', 'w') as out:
        out.write(f'// Flop states, generated by scripts/scan_chains.py from {order}\n\n')
        for index, flops in enumerate(paths):
            out.write(f'wire [{max(len(flops), 1) - 1}:0] chain_{index}_state;\n')
            for position, (path, _) in enumerate(flops):
                out.write(f'assign chain_{index}_state[{position}] = dut.{path}.QN;\n')
            out.write('\n')
        out.write('task automatic check_flops;\n')
        for index in range(len(paths)):
            out.write(f'    check_chain({index}, chain_{index}_state);\n')
        out.write('endtask\n')

    # name the flops by position, for the failure messages
    with open(f'{output}/flops.txt', 'w') as out:
        for index, flops in enumerate(paths):
            for position, (_, name) in enumerate(flops):
                out.write(f'{index} {position} {name}\n')
    checks = sum(len(flops) for flops in paths)
    print(f'scan_chains: {checks} scan flops on {len(chains)} chains')


if __name__ == '__main__':
    main()
