#!/usr/bin/env python3
"""Flop list and hierarchical references for the scan capture testbench."""

import argparse
import re
import sys

CELL = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(')
SCAN_IN = re.compile(r'^\s*input\s+\[(\d+):0\]\s+scan_in\s*;')
SEQUENTIAL = re.compile(r'(DFF|SDF|DHL|DLL|ASYNC)')
GENERATED = re.compile(r'_\d+_(_\d+)?')
RANGE = re.compile(r'\[(\d+)\.\.(\d+)\]')
ROWS = 256


def fail(message):
    print(f'scan_capture_map: FAIL: {message}')
    sys.exit(1)


def read_netlist(path, module):
    cells = {}
    scan_bits = None
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith('module '):
                inside = line.split()[1].split('(')[0] == module
                continue
            if not inside:
                continue
            match = SCAN_IN.match(line)
            if match:
                scan_bits = int(match.group(1)) + 1
                continue
            match = CELL.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                name = match.group(2).lstrip('\\')
                if name in cells:
                    fail(f'{path}: instance {name} appears twice')
                cells[name] = match.group(1)
    if not cells:
        fail(f'{path}: no module {module} or no instances in it')
    if scan_bits is None:
        fail(f'{path}: no scan_in port in {module}')
    return cells, scan_bits


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not all(f.lstrip('-').isdigit() for f in (fields[0], fields[1], fields[3])):
                fail(f'{path}:{number}: cannot read "{line.strip()}"')
            chain, position, flop, inversions = int(fields[0]), int(fields[1]), fields[2].replace('\\', ''), int(fields[3])
            chains.setdefault(chain, []).append((position, flop, inversions % 2))
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _, _ in flops] != list(range(1, len(flops) + 1)):
            fail(f'{path}: chain {chain} does not run from position 1 without gaps')
    if not chains:
        fail(f'{path}: no chain')
    return chains


def read_names(path):
    entries = []
    with open(path) as names:
        for number, line in enumerate(names, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f'{path}:{number}: expected level, netlist flop and RTL bits')
            entries.append({'level': fields[0], 'pattern': re.compile(fields[1]), 'rtl': fields[2],
                            'line': number, 'used': 0})
    return entries


def expand(template):
    match = RANGE.search(template)
    if not match:
        return [template]
    first, last = int(match.group(1)), int(match.group(2))
    return [name for index in range(first, last + 1)
            for name in expand(template[:match.start()] + f'[{index}]' + template[match.end():])]


def rtl_names(level, flop, names):
    """RTL bits of one netlist flop, and whether its QN is their inverse."""
    for entry in names:
        if entry['level'] == level:
            match = entry['pattern'].fullmatch(flop)
            if match:
                entry['used'] += 1
                return expand(match.expand(entry['rtl'])), True
    base, suffix, _ = flop.partition('$')
    if suffix:
        # Synthesis maps an inferred register onto DFFHQN with the inverter on
        # the output side, so QN holds the inverse of the RTL bit.
        return [base.replace('/', '.')], True
    if GENERATED.fullmatch(flop):
        return None, None
    # A kit flop that the RTL instantiates, such as a synchronizer stage
    return [flop.replace('/', '.') + '.QN'], False


def escaped(path):
    return ''.join(f'.\\{part} ' for part in path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=('lane', 'top'), required=True)
    parser.add_argument('--lane-netlist', required=True)
    parser.add_argument('--lane-chains', required=True)
    parser.add_argument('--top-netlist')
    parser.add_argument('--top-chains')
    parser.add_argument('--lanes', type=int, help='LANES of the RTL')
    parser.add_argument('--names', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = read_names(args.names)
    lane_cells, lane_bits = read_netlist(args.lane_netlist, 'srhv_lane')
    lane_chains = read_chains(args.lane_chains)
    if sorted(lane_chains) != list(range(lane_bits)):
        fail(f'{args.lane_chains} has chains {sorted(lane_chains)} for {lane_bits} scan bits')

    # Parts: netlist instance path of each hardened block, its level and chains
    if args.level == 'lane':
        parts = [((), 'srhv_lane', lane_cells, lane_chains, 0)]
        scan_bits = lane_bits
    else:
        if not args.top_netlist or not args.top_chains or args.lanes is None:
            fail('the top needs --top-netlist, --top-chains and --lanes')
        top_cells, scan_bits = read_netlist(args.top_netlist, 'srhv')
        top_chains = read_chains(args.top_chains)
        lanes = sorted((name for name, cell in top_cells.items() if cell == 'srhv_lane'),
                       key=lambda name: int(re.search(r'\d+', name).group()))
        if [f'g_lane[{k}].u_lane' for k in range(len(lanes))] != lanes:
            fail(f'lane instances are not g_lane[0].u_lane to g_lane[{len(lanes) - 1}].u_lane: {lanes[:3]}')
        if len(lanes) != args.lanes:
            fail(f'the top netlist has {len(lanes)} lanes and the RTL {args.lanes}')
        top_first = lane_bits * len(lanes)
        if sorted(top_chains) != list(range(top_first, scan_bits)):
            fail(f'{args.top_chains} has chains {sorted(top_chains)}, expected {top_first} to {scan_bits - 1}')
        parts = [((lane,), 'srhv_lane', lane_cells, lane_chains, lane_bits * k) for k, lane in enumerate(lanes)]
        parts.append(((), 'srhv', top_cells, top_chains, 0))

    flops = []
    sync = []
    macros = []
    unmapped = []
    seen = {}
    for prefix, level, cells, chains, first_bit in parts:
        on_chain = set()
        for chain, entries in sorted(chains.items()):
            for position, flop, inversion in entries:
                cell = cells.get(flop)
                if cell is None:
                    fail(f'chain {chain + first_bit} lists {flop}, which is not in the {level} netlist')
                if not cell.startswith('SDF'):
                    fail(f'chain {chain + first_bit} lists {flop}, a {cell}')
                if flop in on_chain:
                    fail(f'{flop} is on two chains')
                on_chain.add(flop)
                rtl, inverted = rtl_names(level, flop, names)
                if rtl is None:
                    unmapped.append(':'.join(prefix + (flop,)))
                    continue
                rtl = ['.'.join(prefix + (name,)) for name in rtl]
                for name in rtl:
                    if name in seen:
                        fail(f'{name} is the RTL bit of {seen[name]} and of {flop}')
                    seen[name] = flop
                flops.append((chain + first_bit, position, inversion, prefix + (flop,), rtl, inverted))
        for flop, cell in sorted(cells.items()):
            if cell.startswith('SDF') and flop not in on_chain:
                fail(f'scan flop {flop} of the {level} netlist is on no chain')
            if SEQUENTIAL.match(cell) and not cell.startswith('SDF'):
                if not flop.endswith('u_stage1'):
                    fail(f'{flop} ({cell}) of the {level} netlist is neither on a chain nor a synchronizer first stage')
                sync.append(prefix + (flop,))
            if cell == 'fakeram_256x128':
                macros.append(prefix + (flop,))

    if unmapped:
        fail(f'{len(unmapped)} flops have no RTL name: {" ".join(unmapped[:8])}')
    if not flops:
        fail('no flop to compare')
    flops.sort()

    # Flop list for the gate-level side: scan bit, position, inversions, name
    with open(f'{args.out}/flops.txt', 'w') as listing:
        for chain, position, inversion, path, _, _ in flops:
            listing.write(f'{chain} {position} {inversion} {":".join(path)}\n')
    with open(f'{args.out}/map.txt', 'w') as listing:
        for _, _, _, path, rtl, inverted in flops:
            listing.write(f'{":".join(path)} {"~" if inverted else ""}{",".join(rtl)}\n')

    sizes = (f'localparam int BITS = {scan_bits};\n'
             f'localparam int FLOPS = {len(flops)};\n'
             f'localparam int SYNC_STAGES = {max(len(sync), 1)};\n'
             f'localparam int SYNC_USED = {len(sync)};\n'
             f'localparam int MACROS = {max(len(macros), 1)};\n'
             f'localparam int MACROS_USED = {len(macros)};\n')

    # RTL side: every flop by deposit, then sampled after the capture edge
    rtl = ['task automatic deposit_flops;']
    for index, (_, _, _, _, names_of_flop, inverted) in enumerate(flops):
        value = f'~state[{index}]' if inverted else f'state[{index}]'
        rtl += [f'  dut.{name} = {value};' for name in names_of_flop]
    rtl += ['endtask', '', 'task automatic sample_flops;']
    for index, (_, _, _, _, names_of_flop, inverted) in enumerate(flops):
        value = f'~dut.{names_of_flop[0]}' if inverted else f'dut.{names_of_flop[0]}'
        rtl.append(f'  captured[{index}] = {value};')
    rtl.append('endtask')

    # Gate-level side: synchronizer first stages and macros only
    gates = []
    for side, lines in (('rtl', rtl), ('gates', gates)):
        def sync_ref(path):
            return f'dut.{".".join(path)}.QN' if side == 'rtl' else f'dut{escaped(path)}.IQN'

        def macro_ref(path):
            return f'dut.{".".join(path)}' if side == 'rtl' else f'dut{escaped(path)}'

        lines += ['', 'task automatic deposit_sync;']
        lines += [f'  {sync_ref(path)} = sync_state[{index}];' for index, path in enumerate(sync)]
        lines += ['endtask', '', 'task automatic sample_sync;']
        lines += [f'  sync_captured[{index}] = {sync_ref(path)};' for index, path in enumerate(sync)]
        lines += ['endtask', '', 'task automatic deposit_macros;']
        for index, path in enumerate(macros):
            lines += [f'  for (int row = 0; row < {ROWS}; row++) {macro_ref(path)}.mem[row] = macro_row({index}, row);',
                      f'  {macro_ref(path)}.rd_out = macro_row({index}, {ROWS});']
        lines += ['endtask', '', 'task automatic sample_macros;']
        for index, path in enumerate(macros):
            lines += [f'  for (int row = 0; row < {ROWS}; row++) macro_captured[{index}][row] = {macro_ref(path)}.mem[row];',
                      f'  macro_captured[{index}][{ROWS}] = {macro_ref(path)}.rd_out;']
        lines.append('endtask')
    loaded = ['task automatic sample_load;']
    for index, (_, _, _, path, _, _) in enumerate(flops):
        loaded.append(f'  loaded[{index}] = dut{escaped(path)}.QN;')
    gates[0:0] = loaded + ['endtask']
    rtl += ['', 'task automatic sample_load;', 'endtask']

    for side, lines in (('rtl', rtl), ('gates', gates)):
        with open(f'{args.out}/{side}/scan_capture_sizes.svh', 'w') as header:
            header.write(sizes)
        with open(f'{args.out}/{side}/scan_capture_access.svh', 'w') as header:
            header.write('\n'.join(lines) + '\n')

    for entry in names:
        if entry['used']:
            print(f'scan_capture_map: line {entry["line"]} of {args.names} maps {entry["used"]} flops')
    print(f'scan_capture_map: {len(flops)} flops on {scan_bits} chains, '
          f'{len(sync)} synchronizer first stages, {len(macros)} macros')


if __name__ == '__main__':
    main()
