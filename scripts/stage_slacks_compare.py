#!/usr/bin/env python3
import sys
import numpy as np

signoff_dir = sys.argv[4] if len(sys.argv) > 4 else 'build/signoff/nashira_rtu/timing/func'
stream_ports = ('in_data[', 'in_valid', 'out_ready')


def read_signoff(tag):
    table = {}
    with open(f'{signoff_dir}/{tag}/sta.tsv') as stream:
        for line in stream:
            if not line.startswith('slack\t'):
                continue
            field = line.rstrip('\n').split('\t')
            side, role, slack, end = field[1], field[2], float(field[4]) * 1000, field[5]
            start = field[6] if len(field) > 6 else ''
            key = (side, end)
            if key not in table or slack < table[key][0]:
                table[key] = (slack, start, role)
    return table


def read_estimate(path, case):
    table = {}
    macros = set()
    with open(path) as stream:
        for line in stream:
            field = line.rstrip('\n').split('\t')
            if field[0] == 'macro':
                macros.add(field[1].replace('\\', ''))
                continue
            if field[1] != case:
                continue
            corner, side, role, slack, end = field[2], field[3], field[4], float(field[5]), field[6]
            start = field[7] if len(field) > 7 else ''
            key = (corner, side, end)
            if key not in table or slack < table[key][0]:
                table[key] = (slack, start)
    if not macros:
        macros = {'g_bank[%d].u_bank/u_sram/u_macro' % bank for bank in range(8)}
    return table, macros


def read_clocks(path):
    clocks = {}
    for line in open(path):
        if line.startswith('latency\t'):
            field = line.rstrip('\n').split('\t')
            clocks[field[4].rsplit('/', 1)[0]] = field[1]
    return clocks


# register clocks from a run of scripts/stage_slacks.tcl on the final database with LATENCY set
register_clock = read_clocks(sys.argv[5] if len(sys.argv) > 5 else sys.argv[1])


def clock_of(point):
    if '/' not in point:
        return 'axi_clk' if point.startswith('s_axi_') or point == 'axi_rst_n' else 'clk'
    return register_clock.get(point.rsplit('/', 1)[0])


def kind(end, start, macros):
    instance = end.rsplit('/', 1)[0] if '/' in end else ''
    start_instance = start.rsplit('/', 1)[0] if '/' in start else ''
    if instance in macros:
        return 'regfile input'
    end_clock, start_clock = clock_of(end), clock_of(start)
    if end_clock and start_clock and end_clock != start_clock:
        return 'clk and axi_clk crossing'
    if end.endswith('/SI'):
        return 'scan SI'
    if '/' not in start and start.startswith(stream_ports):
        return 'stream input'
    if start_instance in macros:
        return 'regfile read capture'
    if '/' not in end:
        return 'output port'
    if '/' not in start:
        return 'other input port'
    if end.endswith('/ENA') or end.endswith('/SE'):
        return 'clock gate enable'
    return 'reg to reg'


def percentiles(values):
    points = [1, 5, 50, 95, 99, 99.9]
    result = [np.percentile(values, point) for point in points]
    return result + [values.min(), values.max()]


def main():
    path, case, label = sys.argv[1], sys.argv[2], sys.argv[3]
    estimate, macros = read_estimate(path, case)
    print(f'## {label} ({path}, scan_en {case})')
    for corner, tag in (('fast', 'FF'), ('slow', 'SS')):
        signoff = read_signoff(tag)
        for side in ('min', 'max'):
            rows = []
            missing = 0
            total = 0
            for (signoff_side, end), (slack, start, role) in signoff.items():
                if signoff_side != side:
                    continue
                total += 1
                key = (corner, side, end)
                if key not in estimate:
                    missing += 1
                    continue
                rows.append((end, start, slack, estimate[key][0], kind(end, start, macros)))
            if not rows:
                continue
            extra = sum(1 for key in estimate if key[0] == corner and key[1] == side and (side, key[2]) not in signoff)
            difference = np.array([row[2] - row[3] for row in rows])
            check = 'hold' if side == 'min' else 'setup'
            print(f'\n### {tag} {check}: {len(rows)} of {total} sign-off endpoints matched, '
                  f'{missing} absent from estimate, {extra} only in estimate')
            print('signoff minus estimate, ps')
            print('| kind | n | p1 | p5 | p50 | p95 | p99 | p99.9 | min | max |')
            print('|---|---|---|---|---|---|---|---|---|---|')
            kinds = sorted(set(row[4] for row in rows))
            for name in ['all'] + kinds:
                values = difference if name == 'all' else np.array([row[2] - row[3] for row in rows if row[4] == name])
                if len(values) == 0:
                    continue
                cells = ' | '.join(f'{value:.1f}' for value in percentiles(values))
                print(f'| {name} | {len(values)} | {cells} |')
            if side != 'min':
                continue
            # optimism where sign-off hold slack is small
            close = [row for row in rows if row[2] < 20]
            print(f'\nendpoints with sign-off hold slack below 20 ps: {len(close)}')
            print('| kind | n | max optimism | p99.9 | p99 | p95 | endpoints optimistic by more than 2 ps |')
            print('|---|---|---|---|---|---|---|')
            for name in ['all'] + kinds:
                values = np.array([row[3] - row[2] for row in close if name == 'all' or row[4] == name])
                if len(values) == 0:
                    continue
                print(f'| {name} | {len(values)} | {values.max():.1f} | {np.percentile(values, 99.9):.1f} | '
                      f'{np.percentile(values, 99):.1f} | {np.percentile(values, 95):.1f} | {(values > 2).sum()} |')
            worst = sorted(rows, key=lambda row: row[2] - row[3])[:12]
            print('\nmost optimistic endpoints (estimate above sign-off)')
            print('| endpoint | startpoint | kind | sign-off | estimate | optimism |')
            print('|---|---|---|---|---|---|')
            for end, start, slack, value, name in worst:
                print(f'| {end} | {start} | {name} | {slack:.1f} | {value:.1f} | {value - slack:.1f} |')


main()
