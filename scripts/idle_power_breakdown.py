#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power_breakdown.py  Where the idle and workload power of
#                          checks/idle_power goes
# -----------------------------------------------------------------------------
# Usage: scripts/idle_power_breakdown.py DATABASE [--power FOLDER] [--out FOLDER] [--placement]
#
# An analysis for the idle-power target, not a check: it judges nothing. It
# reads the extraction and the two activity files that checks/idle_power left
# in its output folder (default build/power/idle_power), reports every
# instance's power in OpenROAD (scripts/idle_power_breakdown.tcl) and prints,
# for each run, the standard-cell power by class: the clock network in front
# of the clock gates (from clk_core to each gate's CLK), the gates, the
# network behind them, clk_nav's network, flops, and other logic, with the
# largest masters of each class. With --placement it estimates the wires
# of a tree-stage trial database from its placement instead (run cts-13).
# It stops on a missing input, a line of a
# report that it cannot read, or a sum that differs from the report's total
# by more than 0.1%.

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SRAM = 'sky130_sram_1kbyte_1rw1r_32x256_8'
NUMBER = r'[-+0-9.eE]+'


def fail(message):
    print(f'breakdown: {message}', file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    """report_power -instances: name -> (internal, switching, leakage, total) in W."""
    rows = {}
    lines = pathlib.Path(path).read_text().splitlines()
    body = False
    for line in lines:
        if line.startswith('-----'):
            body = True
            continue
        if not body or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not all(re.fullmatch(NUMBER, f) for f in fields[:4]):
            fail(f'{path}: unread line: {line}')
        rows[fields[4].replace('\\', '')] = tuple(float(f) for f in fields[:4])
    if not rows:
        fail(f'{path}: no instance rows')
    return rows


def read_total(path):
    """report_power: the Total row's total, in W."""
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == 'Total' and re.fullmatch(NUMBER, fields[4]):
            return float(fields[4])
    fail(f'{path}: no Total row')


def classify(name, master, clock):
    if name in clock:
        return {'ahead': 'clock in front of the gates', 'gate': 'clock gates',
                'behind': 'clock behind the gates', 'nav': 'clk_nav network'}[clock[name]]
    if master == SRAM:
        return 'SRAM (left out)'
    if re.search(r'__(s?dfx|sedf|dfr|dfs|dfb|dfx|sdfb|sdfr|sdfs|dlx|dlr)', master):
        return 'flops and latches'
    if re.search(r'__(fill|decap|tapvpwrvgnd|diode)', master):
        return 'fill, decap, taps, diodes'
    return 'other logic'


def main():
    parser = argparse.ArgumentParser(description='Idle and workload power by class')
    parser.add_argument('database')
    parser.add_argument('--power', default='build/power/idle_power')
    parser.add_argument('--out', default='build/power/breakdown')
    parser.add_argument('--masters', type=int, default=3, help='largest masters shown for each class')
    parser.add_argument('--placement', action='store_true',
                        help='estimate the wires from the placement (a tree-stage trial database), with the '
                             'activity of the netlist that the check simulated')
    options = parser.parse_args()

    database = pathlib.Path(options.database).resolve()
    power = pathlib.Path(options.power).resolve()
    out = pathlib.Path(options.out).resolve()
    if not database.exists():
        fail(f'{database} not found')
    out.mkdir(parents=True, exist_ok=True)

    env = dict(os.environ, BREAKDOWN_DB=str(database), BREAKDOWN_POWER=str(power), BREAKDOWN_OUT=str(out),
               BREAKDOWN_PLACEMENT='1' if options.placement else '0')
    with open(out / 'openroad.log', 'w') as log:
        result = subprocess.run(['openroad', '-no_init', '-exit', str(ROOT / 'scripts/idle_power_breakdown.tcl')],
                                cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f'openroad stopped (see {out / "openroad.log"})')

    clock = {}
    for line in (out / 'classes.txt').read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ('ahead', 'gate', 'behind', 'nav'):
            fail(f'classes.txt: unread line: {line}')
        clock[fields[1].replace('\\', '')] = fields[0]
    if not any(v == 'gate' for v in clock.values()):
        fail('no clock gate found behind clk_core')
    masters = {}
    for line in (out / 'masters.txt').read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            fail(f'masters.txt: unread line: {line}')
        masters[fields[0].replace('\\', '')] = fields[1]

    print(f'breakdown: {database}')
    if options.placement:
        print(f'breakdown: activity from {power}, wires estimated from the placement')
    else:
        print(f'breakdown: activity and extraction from {power}')
    counts = collections.Counter(clock.values())
    print('breakdown: clock cells: ' + ', '.join(f'{counts[k]} {k}' for k in ('ahead', 'gate', 'behind', 'nav')))
    order = ['clock in front of the gates', 'clock gates', 'clock behind the gates', 'clk_nav network',
             'flops and latches', 'other logic', 'fill, decap, taps, diodes']
    tables = {}
    for run in ('idle', 'workload'):
        rows = read_instances(out / f'{run}.instances.rpt')
        total = read_total(out / f'{run}.total.rpt')
        summed = sum(r[3] for r in rows.values())
        if abs(summed - total) > 0.001 * total:
            fail(f'{run}: instances sum to {summed * 1e3:.3f} mW, the report to {total * 1e3:.3f} mW')
        missing = [n for n in rows if n not in masters]
        if missing:
            fail(f'{run}: {len(missing)} instances of the report not in the database ({missing[0]} ...)')
        classes = collections.defaultdict(lambda: [0.0, 0.0, 0, collections.Counter(), collections.Counter()])
        for name, (internal, switching, leakage, whole) in rows.items():
            master = masters[name]
            entry = classes[classify(name, master, clock)]
            entry[0] += internal
            entry[1] += switching + leakage
            entry[2] += 1
            short = master.replace('sky130_fd_sc_hd__', '')
            entry[3][short] += whole
            entry[4][short] += 1
        tables[run] = classes

    cells = {run: sum(e[0] + e[1] for k, e in tables[run].items() if k != 'SRAM (left out)')
             for run in tables}
    print()
    print(f'{"class":<30} {"cells":>7} {"idle mW":>9} {"of idle":>8} {"workload mW":>12}')
    for name in order:
        idle = tables['idle'].get(name)
        work = tables['workload'].get(name)
        if idle is None and work is None:
            continue
        idle_mw = 1e3 * (idle[0] + idle[1]) if idle else 0.0
        work_mw = 1e3 * (work[0] + work[1]) if work else 0.0
        count = (idle or work)[2]
        print(f'{name:<30} {count:>7} {idle_mw:>9.3f} {100 * idle_mw / (1e3 * cells["idle"]):>7.1f}% {work_mw:>12.3f}')
        if idle:
            for master, watts in idle[3].most_common(options.masters):
                print(f'    {master:<26} {idle[4][master]:>7} {1e3 * watts:>9.3f}')
    print(f'{"standard cells":<30} {"":>7} {1e3 * cells["idle"]:>9.3f} {"":>8} {1e3 * cells["workload"]:>12.3f}')
    print(f'idle_to_workload_pct {100 * cells["idle"] / cells["workload"]:.2f}')


if __name__ == '__main__':
    main()
