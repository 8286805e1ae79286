#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

# KIT CELLS
# The $setuphold checks of each family as (data pin, data edge, condition), all against the
# rising clock, and the conditions as the models' timing gates compute them.
SCAN = [(pin, edge, condition) for pin, conditions in
        (('D', ('adacond0', 'adacond1')), ('SE', ('adacond2', 'adacond3')), ('SI', ('adacond4', 'adacond5')))
        for edge in ('posedge', 'negedge') for condition in (None,) + conditions]
FAMILIES = {
    'SDFH': {
        'checks': SCAN,
        'output': 'QN',
        'inputs': ['D', 'SE', 'SI', 'CLK'],
        'conditions': {
            'adacond0': lambda s: not s['SE'] and s['SI'],
            'adacond1': lambda s: not s['SE'] and not s['SI'],
            'adacond2': lambda s: s['D'] and not s['SI'],
            'adacond3': lambda s: not s['D'] and s['SI'],
            'adacond4': lambda s: s['D'] and s['SE'],
            'adacond5': lambda s: not s['D'] and s['SE'],
        },
        # Each pin is swept once under each of its conditions and once under none.
        'sweeps': [('D', 'SE=0,SI=1'), ('D', 'SE=0,SI=0'), ('D', 'SE=1,SI=0'),
                   ('SE', 'D=1,SI=0'), ('SE', 'D=0,SI=1'), ('SE', 'D=0,SI=0'),
                   ('SI', 'SE=1,D=1'), ('SI', 'SE=1,D=0'), ('SI', 'SE=0,D=0')],
    },
    'ICG': {
        'checks': [(pin, edge, condition) for pin, other in (('ENA', '~SE'), ('SE', '~ENA'))
                   for edge in ('posedge', 'negedge') for condition in (None, other)],
        'output': 'GCLK',
        'inputs': ['ENA', 'SE', 'CLK'],
        'conditions': {'~SE': lambda s: not s['SE'], '~ENA': lambda s: not s['ENA']},
        'sweeps': [('ENA', 'SE=0'), ('ENA', 'SE=1'), ('SE', 'ENA=0'), ('SE', 'ENA=1')],
    },
    'DFFHQN': {
        'checks': [('D', edge, None) for edge in ('posedge', 'negedge')],
        'output': 'QN',
        'inputs': ['D', 'CLK'],
        'conditions': {},
        'sweeps': [('D', '')],
    },
    'DFFASRHQN': {
        'checks': [('D', edge, condition) for edge in ('posedge', 'negedge') for condition in (None, 'adacond0')],
        'output': 'QN',
        'inputs': ['D', 'RESETN', 'SETN', 'CLK'],
        'conditions': {'adacond0': lambda s: s['RESETN'] and s['SETN']},
        'sweeps': [('D', 'RESETN=1,SETN=1'), ('D', 'RESETN=1,SETN=0')],
    },
}
ENTRY = re.compile(r'\((SETUP|HOLD) (?:\(COND (\S+) )?\((posedge|negedge) (\w+)\)\)? (?:\(COND \S+ )?\(posedge CLK\)\)? '
                   r'\(([-0-9.]*)::([-0-9.]*)\)\)')
PERIOD = 2000
REACH = 100


def limits(checks, family, values):
    """Setup and hold of every check as the file annotates it: an entry without a condition sets
    the checks of its pin and edge under every condition, and a later one with a condition sets
    that check alone."""
    result = {check: {'SETUP': 0.0, 'HOLD': 0.0} for check in FAMILIES[family]['checks']}
    for kind, condition, edge, pin, low, high in ENTRY.findall(checks):
        value = float(low if values == 'min' else high)
        for check in result:
            if check[0] == pin and check[1] == edge and (condition == '' or check[2] == condition):
                result[check][kind] = value
    return result


def cells_of(sdf, pattern):
    cells = []
    text = open(sdf).read()
    for block in text.split('\n (CELL\n')[1:]:
        found = re.search(r'\(CELLTYPE "([^"]+)"\)\s*\(INSTANCE ?([^)]*)\)', block)
        if not found or '(TIMINGCHECK' not in block or not re.search(pattern, found.group(2).replace('\\', '')):
            continue
        family = next((name for name in FAMILIES if found.group(1).startswith(name)), None)
        if family:
            start = block.index('  (TIMINGCHECK')
            cells.append((family, found.group(1), found.group(2), block[start:block.index('\n  )', start) + 4]))
    return cells


def model_files(models, celltypes):
    files = set()
    for name in sorted(os.listdir(models)):
        path = os.path.join(os.path.abspath(models), name)
        text = open(path).read()
        if any('module %s ' % celltype in text for celltype in celltypes):
            files.add(path)
    return sorted(files)


def sweep(work, family, members, pin, state, values, models):
    """Every pin edge from REACH ps before to REACH ps after a rising clock, one edge a period;
    the flagged offsets of each cell as a count of rows by edge and offset."""
    os.makedirs(work, exist_ok=True)
    ports = FAMILIES[family]['inputs']
    levels = {port: 0 for port in ports}
    levels.update(state)
    events = []
    trials = 0
    for offset in range(-REACH, REACH + 1):
        for level in (1, 0):
            time = PERIOD * (trials + 1)
            events += [(time - PERIOD // 2, pin, 1 - level), (time + offset, pin, level),
                       (time, 'CLK', 1), (time + PERIOD // 4, 'CLK', 0)]
            trials += 1
    events.sort(key=lambda event: (event[0], event[1] != 'CLK'))
    with open(os.path.join(work, 'cells.sdf'), 'w') as sdf, open(os.path.join(work, 'bench.sv'), 'w') as bench:
        sdf.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "bench")\n (DIVIDER .)\n (TIMESCALE 1ps)\n')
        bench.write('`timescale 1ns/1ps\nmodule bench;\n')
        for port, level in levels.items():
            bench.write('  reg %s = %d;\n' % (port, level))
        output = FAMILIES[family]['output']
        for index, (_, celltype, _, checks) in enumerate(members):
            sdf.write(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE cell%d)\n%s\n )\n' % (celltype, index, checks))
            bench.write('  wire out%d;\n  %s cell%d (.%s(out%d), %s);\n' % (
                index, celltype, index, output, index, ', '.join('.%s(%s)' % (port, port) for port in ports)))
        sdf.write(')\n')
        bench.write('  initial begin\n')
        now = 0
        for time, port, level in events:
            bench.write('    #%.3f %s = %d;\n' % ((time - now) / 1000.0, port, level))
            now = time
        bench.write('    #2 $finish;\n  end\nendmodule\n')
    command = ['poppy', 'sim', '--timescale', '1ns/1ps', '--threads', '4', '-sdf', '%s:bench=cells.sdf' % values,
               '-tchk_report', 'checks.txt', 'bench.sv'] + model_files(models, {m[1] for m in members}) + ['--top', 'bench']
    run = subprocess.run(command, capture_output=True, text=True, cwd=work)
    open(os.path.join(work, 'sweep.log'), 'w').write(run.stdout + run.stderr)
    if run.returncode or not os.path.exists(os.path.join(work, 'checks.txt')):
        sys.exit('delay_windows: the simulator failed in %s' % work)
    flagged = collections.defaultdict(collections.Counter)
    with open(os.path.join(work, 'checks.txt')) as report:
        header = report.readline().rstrip('\n').split('\t')
        if header[:6] != ['t', 'instance', 'cell', 'check', 't_ref', 't_event']:
            sys.exit('delay_windows: unknown check report header %s' % header)
        for line in report:
            fields = line.rstrip('\n').split('\t')
            index = int(fields[1].rsplit('.cell', 1)[1])
            reference, event = int(fields[4]), int(fields[5])
            trial = round(reference / PERIOD) - 1
            flagged[index][('rise' if trial % 2 == 0 else 'fall', event - reference)] += 1
    return flagged


def judge(family, pin, state, checks, values, flagged):
    """Points of the SDF windows that no check flags, or fewer checks than cover them; points
    flagged outside every window. Points within 1 ps of a limit are left out, because the
    simulator's 1 ps grid rounds the limits."""
    table = limits(checks, family, values)
    conditions = FAMILIES[family]['conditions']
    result = {}
    for edge, word in (('rise', 'posedge'), ('fall', 'negedge')):
        active = [(limit['SETUP'], limit['HOLD']) for (p, e, c), limit in table.items()
                  if p == pin and e == word and (c is None or conditions[c](state))]
        covering = collections.Counter()
        near = set()
        for setup, hold in active:
            for offset in range(-REACH, REACH + 1):
                if -setup + 1 < offset < hold - 1:
                    covering[offset] += 1
                if -setup - 1 < offset < hold + 1:
                    near.add(offset)
        seen = {offset for (side, offset), rows in flagged.items() if side == edge}
        unchecked = sorted(offset for offset in covering if offset not in seen)
        fewer = sorted(offset for offset in covering if flagged[(edge, offset)] < covering[offset])
        extra = sorted(seen - near)
        result[edge] = (unchecked, fewer, extra)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--values', choices=('min', 'max'), required=True)
    parser.add_argument('--models', required=True, help='folder of the cell models of the run')
    parser.add_argument('--instances', default='', help='regular expression on the instance names')
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    cells = cells_of(arguments.sdf, arguments.instances)
    if not cells:
        sys.exit('delay_windows: no registers match %r in %s' % (arguments.instances, arguments.sdf))
    rows = []
    lost = 0
    for family, settings in FAMILIES.items():
        members = [cell for cell in cells if cell[0] == family]
        if not members:
            continue
        for pin, text in settings['sweeps']:
            state = {key: int(value) for key, value in (item.split('=') for item in text.split(',') if item)}
            work = os.path.join(arguments.work, '%s_%s_%s' % (family, pin, text.replace('=', '').replace(',', '_')))
            flagged = sweep(work, family, members, pin, state, arguments.values, arguments.models)
            summary = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0])
            for index, (_, celltype, instance, checks) in enumerate(members):
                for edge, (unchecked, fewer, extra) in judge(family, pin, state, checks, arguments.values,
                                                             flagged[index]).items():
                    counts = summary[edge]
                    counts[0] += bool(unchecked)
                    counts[1] = max(counts[1], len(unchecked))
                    counts[2] += bool(fewer)
                    counts[3] = max(counts[3], len(fewer))
                    counts[4] += bool(extra)
                    counts[5] = max(counts[5], len(extra))
                    if unchecked or fewer:
                        lost += 1
                        print('delay_windows: %s %s %s %s, %d ps unchecked, %d ps flagged by fewer checks' % (
                            instance.replace('\\', ''), pin, edge, text or '-', len(unchecked), len(fewer)))
            for edge, counts in summary.items():
                rows.append([family, pin, text or '-', edge, str(len(members))] + [str(count) for count in counts])

    with open(arguments.out, 'w') as out:
        out.write('\t'.join(['family', 'pin', 'state', 'edge', 'cells', 'cells_unchecked', 'most_unchecked_ps',
                             'cells_fewer', 'most_fewer_ps', 'cells_extra', 'most_extra_ps']) + '\n')
        for row in rows:
            out.write('\t'.join(row) + '\n')
    if lost:
        print('delay_windows: FAIL, %d windows of %d cells not flagged in full' % (lost, len(cells)))
        sys.exit(1)
    print('delay_windows: every window of %d cells flagged in full' % len(cells))


if __name__ == '__main__':
    main()
