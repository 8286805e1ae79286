#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

# The simulator's summary of its delayed copies for negative limits (IEEE 1800, 31.9), which it
# prints once for a whole run; here it is read back for each group of registers alone.
SUMMARY = re.compile(r'NTC \(31\.9\) (\d+) delayed nets shifted on (\d+) instances \(max (\d+) ticks\), '
                     r'(\d+) check offsets \((\d+) looser than their own limit from sharing\), (\d+) infeasible')
APPLIED = re.compile(r'TIMINGCHECK (\d+) \((\d+) applied\)')
FIELDS = ['nets', 'instances', 'max_ticks', 'offsets', 'looser', 'infeasible']
ENTRY = re.compile(r'^\s+\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) (?:\(COND \S+ )?\((posedge|negedge) (\w+)\)')


def summary(text, where):
    found = SUMMARY.search(text)
    applied = APPLIED.search(text)
    if not found or not applied:
        sys.exit('delay_sharing: no annotation summary in %s' % where)
    if applied.group(1) != applied.group(2):
        sys.exit('delay_sharing: %s of %s timing checks applied in %s' % (applied.group(2), applied.group(1), where))
    return dict(zip(FIELDS, (int(value) for value in found.groups())))


def cells_of(sdf):
    """The timing checks of every cell instance, by instance name."""
    cells = {}
    text = open(sdf).read()
    for block in text.split('\n (CELL\n')[1:]:
        found = re.search(r'\(CELLTYPE "([^"]+)"\)\s*\(INSTANCE ?([^)]*)\)', block)
        if not found or '(TIMINGCHECK' not in block:
            continue
        start = block.index('  (TIMINGCHECK')
        end = block.index('\n  )', start) + 4
        cells[found.group(2)] = (found.group(1), block[start:end])
    return cells


def ports_of(models):
    """Output, inputs and file of every module in the cell models."""
    ports = {}
    for name in sorted(os.listdir(models)):
        path = os.path.join(os.path.abspath(models), name)
        text = open(path).read()
        for module, body in re.findall(r'^module (\w+) \([^)]*\);(.*?)^endmodule', text, re.S | re.M):
            outputs = re.findall(r'^\s*output (\w+);', body, re.M)
            inputs = [pin.strip() for line in re.findall(r'^\s*input ([\w, ]+);', body, re.M) for pin in line.split(',')]
            ports[module] = (outputs, inputs, path)
    return ports


def keep(checks, pin, edge):
    """Timing checks of one data pin and edge; the others rest at the models' zero limits."""
    lines = []
    for line in checks.splitlines():
        found = ENTRY.match(line)
        if found and (found.group(3), found.group(2)) != (pin, edge):
            continue
        lines.append(line)
    return '\n'.join(lines)


def annotate(work, members, ports, values, subset):
    """Annotates the members in a bench that only ties their pins, and reads the summary."""
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, 'cells.sdf'), 'w') as sdf, open(os.path.join(work, 'bench.sv'), 'w') as bench:
        sdf.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "bench")\n (DIVIDER .)\n (TIMESCALE 1ps)\n')
        pins = sorted({pin for celltype, _ in members for pin in ports[celltype][1]})
        files = sorted({ports[celltype][2] for celltype, _ in members})
        bench.write('`timescale 1ns/1ps\nmodule bench;\n')
        for pin in pins:
            bench.write('  reg %s = 0;\n' % pin)
        for index, (celltype, checks) in enumerate(members):
            if subset:
                checks = keep(checks, *subset)
            sdf.write(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE cell%d)\n%s\n )\n' % (celltype, index, checks))
            outputs, inputs, _ = ports[celltype]
            connections = ['.%s(out%d_%s)' % (pin, index, pin) for pin in outputs] + ['.%s(%s)' % (pin, pin) for pin in inputs]
            for pin in outputs:
                bench.write('  wire out%d_%s;\n' % (index, pin))
            bench.write('  %s cell%d (%s);\n' % (celltype, index, ', '.join(connections)))
        bench.write('  initial #1 $finish;\nendmodule\n')
        sdf.write(')\n')
    command = ['poppy', 'sim', '--timescale', '1ns/1ps', '--threads', '1', '-sdf', '%s:bench=cells.sdf' % values,
               '-tchk_report', 'checks.txt', 'bench.sv'] + files + ['--top', 'bench']
    run = subprocess.run(command, capture_output=True, text=True, cwd=work)
    text = run.stdout + run.stderr
    open(os.path.join(work, 'annotate.log'), 'w').write(text)
    if run.returncode:
        sys.exit('delay_sharing: the simulator failed in %s' % work)
    return summary(text, os.path.join(work, 'annotate.log'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--values', choices=('min', 'max'), required=True)
    parser.add_argument('--models', required=True, help='folder of the cell models of the run')
    parser.add_argument('--groups', required=True, help='instance, cell and group, a tab between')
    parser.add_argument('--log', required=True, help='log of the switch run on the same SDF file')
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    cells = cells_of(arguments.sdf)
    ports = ports_of(arguments.models)
    groups = collections.OrderedDict()
    for line in open(arguments.groups):
        instance, celltype, group = line.rstrip('\n').split('\t')
        if instance not in cells or cells[instance][0] != celltype:
            sys.exit('delay_sharing: %s (%s) has no timing checks in %s' % (instance, celltype, arguments.sdf))
        if celltype not in ports:
            sys.exit('delay_sharing: no model of %s in %s' % (celltype, arguments.models))
        groups.setdefault(group, []).append(cells[instance])

    # GROUPS
    # A pin and edge alone shows where the counts arise. The pins of a cell share the delayed
    # clock, so these need not add up to the whole group.
    rows = []
    totals = collections.Counter()
    for number, (group, members) in enumerate(groups.items()):
        whole = annotate(os.path.join(arguments.work, 'group%d' % number), members, ports, arguments.values, None)
        rows.append((group, 'all', len(members), whole))
        totals.update(whole)
        data = sorted({(found.group(3), found.group(2)) for _, checks in members for line in checks.splitlines()
                       for found in [ENTRY.match(line)] if found and found.group(1) in ('SETUP', 'HOLD')})
        for pin, edge in data:
            alone = annotate(os.path.join(arguments.work, 'group%d_%s_%s' % (number, pin, edge)), members, ports,
                             arguments.values, (pin, edge))
            rows.append((group, '%s %s' % (pin, {'posedge': 'rise', 'negedge': 'fall'}[edge]), len(members), alone))

    # AGAINST THE RUN
    run = summary(open(arguments.log).read(), arguments.log)
    for field in ('nets', 'instances', 'offsets', 'looser', 'infeasible'):
        if totals[field] != run[field]:
            sys.exit('delay_sharing: the groups give %d %s, the run %d' % (totals[field], field, run[field]))

    # TABLE
    with open(arguments.out, 'w') as out:
        out.write('\t'.join(['group', 'checks', 'cells'] + FIELDS) + '\n')
        for group, subset, count, numbers in rows:
            out.write('\t'.join([group, subset, str(count)] + [str(numbers[field]) for field in FIELDS]) + '\n')
    print('delay_sharing: %d groups, %d looser and %d infeasible as in %s' % (len(groups), run['looser'],
                                                                              run['infeasible'], arguments.log))


if __name__ == '__main__':
    main()
