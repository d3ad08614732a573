#!/usr/bin/env python3
# Cell stand-ins from Liberty

import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|\n|[A-Za-z0-9_.!\-+*\[\]\'&|^]+|[(){}:;,]', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token != '\\\n':
            yield token


def next_token(stream):
    for token in stream:
        if token != '\n':
            return token
    raise SystemExit('cell_models: Liberty file ends inside a group')


def parse_group(stream):
    """Read statements up to the closing brace: attributes into a dict, groups into a list.

    A statement ends at its semicolon or, where the file leaves that out, at the end of the line."""
    attributes = {}
    groups = []
    for token in stream:
        if token == '\n':
            continue
        if token == '}':
            break
        name = token
        following = next_token(stream)
        if following == ':':
            value = next_token(stream)
            for end in stream:
                if end in (';', '\n'):
                    break
            attributes[name] = value.strip('"')
        elif following == '(':
            arguments = []
            for item in stream:
                if item == ')':
                    break
                if item not in (',', '\n'):
                    arguments.append(item.strip('"'))
            after = next(stream)
            if after == '{':
                body, children = parse_group(stream)
                groups.append((name, arguments, body, children))
            elif after not in (';', '\n'):
                raise SystemExit(f'cell_models: unexpected {after!r} after {name}(...)')
        else:
            raise SystemExit(f'cell_models: unexpected {following!r} after {name}')
    return attributes, groups


def read_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = re.sub(r'/\*.*?\*/', ' ', handle.read(), flags=re.S)
    stream = tokens(text)
    for token in stream:
        if token == '{':
            return parse_group(stream)
    raise SystemExit(f'cell_models: no library group in {path}')


def expression(function):
    """A Liberty Boolean function in Verilog."""
    if re.search(r"[^A-Za-z0-9_ ()!*+^&|]", function):
        raise SystemExit(f'cell_models: unsupported function "{function}"')
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([01])\b', r"1'b\1", text)


def clock_edge(clocked_on):
    text = clocked_on.strip()
    if re.fullmatch(r'!\s*\w+', text):
        return 'negedge ' + text.lstrip('!').strip()
    if re.fullmatch(r'\w+', text):
        return 'posedge ' + text
    raise SystemExit(f'cell_models: unsupported clock "{clocked_on}"')


def clock_gate(pins):
    """An integrated clock gate whose latch opens while the clock is low."""
    role = {}
    for pin, attributes in pins.items():
        for key in ('clock', 'enable', 'test', 'out'):
            if attributes.get(f'clock_gate_{key}_pin') == 'true':
                role[key] = pin
    if not {'clock', 'enable', 'out'} <= role.keys():
        return None
    inputs = [role['clock'], role['enable']] + ([role['test']] if 'test' in role else [])
    return ['    reg IQ;',
            f"    always @({' or '.join(inputs)})",
            f"        if (!{role['clock']}) IQ = {' | '.join(inputs[1:])};",
            f"    assign {role['out']} = {role['clock']} & IQ;"]


def cell_module(name, body, groups):
    """A cell's module text, or None and the reason it is left out."""
    pins = {}
    for kind, arguments, attributes, _ in groups:
        if kind == 'pin':
            pins[arguments[0]] = attributes
    ports = [pin for pin, attributes in pins.items() if attributes.get('direction') in ('input', 'output')]
    outputs = [pin for pin in ports if pins[pin]['direction'] == 'output']
    storage = [group for group in groups if group[0] in ('ff', 'latch')]
    state_table = any(group[0] == 'statetable' for group in groups)
    lines = []

    if body.get('clock_gating_integrated_cell') == 'latch_posedge_precontrol':
        lines = clock_gate(pins)
        if lines is None:
            return None, 'clock gate pins not marked'
    elif body.get('clock_gating_integrated_cell') or state_table or len(storage) > 1:
        return None, 'unsupported storage'
    elif storage:
        kind, (state, inverse), attributes, _ = storage[0]
        if 'clear' in attributes or 'preset' in attributes:
            return None, 'asynchronous clear or preset'
        lines = [f'    reg {state};', f'    wire {inverse} = ~{state};']

        # update flops with nonblocking assignments
        # A chain then shifts exactly one stage per edge, whatever the skew of the clock nets in zero delay.
        if kind == 'ff':
            lines.append(f"    always @({clock_edge(attributes['clocked_on'])}) "
                         f"{state} <= {expression(attributes['next_state'])};")
        else:
            inputs = sorted(set(re.findall(r'[A-Za-z_]\w*', attributes['enable'] + ' ' + attributes['data_in'])))
            lines.append(f"    always @({' or '.join(inputs)}) if ({expression(attributes['enable'])}) "
                         f"{state} <= {expression(attributes['data_in'])};")

    if not storage and not body.get('clock_gating_integrated_cell') and not outputs:
        return None, 'no output'
    for pin in outputs:
        if 'function' in pins[pin]:
            lines.append(f"    assign {pin} = {expression(pins[pin]['function'])};")
        elif not body.get('clock_gating_integrated_cell'):
            return None, f'output {pin} without a function'

    header = [f'module {name} ({", ".join(ports)});']
    for pin in ports:
        header.append(f"    {pins[pin]['direction']} {pin};")
    return '\n'.join(header + lines + ['endmodule', '']), None


def physical_cells(path):
    """LEF macros whose every pin is a supply, such as fillers, tap cells and decaps."""
    cells = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'^MACRO\s+(\w+)\s*$(.*?)^END\s+\1\s*$', text, re.M | re.S):
        pins = re.findall(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', match.group(2), re.M | re.S)
        if all(re.search(r'\bUSE\s+(POWER|GROUND)\b', body) for _, body in pins):
            cells.append(match.group(1))
    return cells


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
    return names


def main():
    arguments = sys.argv[1:]
    excluded = []
    lefs = []
    while arguments and arguments[0].startswith(('--exclude=', '--lef=')):
        option, path = arguments[0].split('=', 1)
        (excluded if option == '--exclude' else lefs).append(path)
        arguments = arguments[1:]
    if not arguments:
        raise SystemExit('usage: cell_models.py [--exclude=VERILOG ...] [--lef=LEF ...] LIBERTY [LIBERTY ...]')
    known = defined_modules(excluded)

    print('// Cell stand-ins, generated by scripts/cell_models.py from')
    for path in arguments:
        print(f'//   {path}')
    print('`timescale 1ns/10ps')
    print()
    written = 0
    for path in arguments:
        _, groups = read_liberty(path)
        for kind, names, body, children in groups:
            if kind != 'cell' or names[0] in known:
                continue
            module, reason = cell_module(names[0], body, children)
            if module is None:
                print(f'// {names[0]} left out: {reason}')
                print()
                continue
            print(module)
            known.add(names[0])
            written += 1

    # write empty modules for the physical cells
    for path in lefs:
        for name in physical_cells(path):
            if name not in known:
                print(f'module {name} ();\nendmodule\n')
                known.add(name)
                written += 1
    print(f'cell_models: {written} cells written, {len(defined_modules(excluded))} taken from the kit',
          file=sys.stderr)


if __name__ == '__main__':
    main()
