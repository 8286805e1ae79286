#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# GROUPS
# Registers whose checks matter to the switch are watched: a loose or infeasible check on them
# must be met by the timer instead.
WATCHED = ('switch clock gate', 'switch synchronizer', 'switch flop', 'port register')


def group_of(instance, celltype):
    if instance.startswith('u_clkctl.u_switch.u_gate_'):
        return 'switch clock gate'
    if instance.startswith('u_clkctl.u_switch.'):
        return 'switch synchronizer' if re.search(r'\.stage[12]\b', instance) else 'switch flop'
    if re.match(r'u_opif\.op_ready_q\b|u_symout\.sym_valid_q\b', instance):
        return 'port register'
    if celltype.startswith('ICG'):
        return 'clock gate'
    if re.search(r'reset', instance) and re.search(r'\.stage[12]\b', instance):
        return 'reset synchronizer'
    if re.search(r'\.stage[12]\b', instance):
        return 'synchronizer'
    if celltype.startswith('SDF'):
        return 'scan flop'
    return 'other register'


def groups(arguments):
    text = open(arguments.sdf).read()
    count = collections.Counter()
    with open(arguments.out, 'w') as out:
        for block in text.split('\n (CELL\n')[1:]:
            found = re.search(r'\(CELLTYPE "([^"]+)"\)\s*\(INSTANCE ?([^)]*)\)', block)
            if not found or '(TIMINGCHECK' not in block or not re.search(r'\((SETUP|HOLD) ', block):
                continue
            celltype, escaped = found.groups()
            if not re.match(r'(SDF|DFF|ICG)', celltype):
                continue
            name = escaped.replace('\\', '')
            group = group_of(name, celltype)
            count[group] += 1
            out.write('%s\t%s\t%s\n' % (escaped, celltype, group))
    for group in WATCHED:
        if not count[group]:
            sys.exit('shared checks: no %s in %s' % (group, arguments.sdf))
    print('shared checks: %s' % ', '.join('%d %s' % (number, group) for group, number in sorted(count.items())))


# JUDGEMENT
def read_table(path):
    lines = open(path).read().splitlines()
    header = lines[0].split('\t')
    return [dict(zip(header, line.split('\t'))) for line in lines[1:]]


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def judge(arguments):
    corners = collections.OrderedDict()
    for item in arguments.sharing:
        corner, path = item.split('=', 1)
        corners[corner] = read_table(path)
    timing = collections.defaultdict(list)
    for item in arguments.timing:
        corner, path = item.split('=', 1)
        rows = read_table(path)
        if not rows:
            sys.exit('shared checks: no pins in %s' % path)
        timing[corner].extend(rows)

    # Table of every group, the whole group first and then each data pin and edge alone.
    print('%-20s %-9s %6s %7s %7s %7s %10s' % ('group', 'checks', 'corner', 'cells', 'offsets', 'looser', 'infeasible'))
    loose = collections.defaultdict(set)
    for corner, rows in corners.items():
        for row in rows:
            if row['checks'] != 'all' and row['looser'] == '0' and row['infeasible'] == '0':
                continue
            print('%-20s %-9s %6s %7s %7s %7s %10s' % (row['group'], row['checks'], corner, row['cells'],
                                                      row['offsets'], row['looser'], row['infeasible']))
            if row['group'] in WATCHED and row['checks'] == 'all' and (row['looser'] != '0' or row['infeasible'] != '0'):
                loose[corner].add(row['group'])
        for group in WATCHED:
            if not any(row['group'] == group and row['checks'] == 'all' for row in rows):
                sys.exit('shared checks: no %s at %s' % (group, corner))

    # Every watched pin must meet its checks in the timer on the run's own delays.
    failed = 0
    for corner, rows in timing.items():
        for row in rows:
            for check in ('setup', 'hold'):
                slack = number(row[check])
                if slack is not None and slack < 0:
                    failed += 1
                    print('shared checks: %s/%s %s slack %.1f ps in %s at %s on %s' % (
                        row['instance'], row['pin'], check, slack, row['mode'], corner, row['wires']))

    # A watched group with a loose or infeasible check is covered when every input pin of its
    # registers that can move meets setup and hold in some mode at that corner and fails in none.
    # A pin that every mode holds constant sees no event, so none of its checks can fire.
    for corner, names in loose.items():
        if corner not in timing:
            sys.exit('shared checks: no timing of the watched registers at %s' % corner)
        pins = collections.defaultdict(list)
        for row in timing[corner]:
            pins[(row['instance'], row['pin'])].append(row)
        wires = ', '.join(sorted({row['wires'] for row in timing[corner]}))
        for group in sorted(names):
            members = [(key, rows) for key, rows in sorted(pins.items()) if group_of(key[0], rows[0]['cell']) == group]
            if not members:
                sys.exit('shared checks: no timing of the %s pins at %s' % (group, corner))
            print('shared checks: %s at %s has loose or infeasible checks, timed on %s' % (group, corner, wires))
            for (instance, pin), rows in members:
                cells = []
                for check in ('setup', 'hold'):
                    values = [row[check] for row in rows]
                    slacks = [number(value) for value in values if number(value) is not None]
                    if all(value == 'constant' for value in values):
                        cells.append('%s held constant in every mode' % check)
                    elif not slacks or min(slacks) < 0:
                        failed += 1
                        cells.append('%s NOT COVERED (%s)' % (check, ', '.join('%s %s' % (row['mode'], row[check]) for row in rows)))
                    else:
                        cells.append('%s %.1f ps' % (check, min(slacks)))
                print('  %s/%s: %s' % (instance, pin, ', '.join(cells)))
    if failed:
        print('shared checks: FAIL, %d checks of watched registers not met by the timer' % failed)
        sys.exit(1)
    print('shared checks: PASS')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('groups', help='group every register of an SDF file')
    command.add_argument('sdf')
    command.add_argument('out')
    command = commands.add_parser('judge', help='table of the groups, and the watched ones against the timer')
    command.add_argument('--sharing', nargs='+', required=True, metavar='CORNER=TABLE')
    command.add_argument('--timing', nargs='+', required=True, metavar='CORNER=TABLE')
    arguments = parser.parse_args()
    {'groups': groups, 'judge': judge}[arguments.command](arguments)


if __name__ == '__main__':
    main()
