#!/usr/bin/env python3
"""Judge the read-back figures of the hand-off views and write them in one table."""
import argparse
import collections
import glob
import re
import sys


def figures(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f'handoff summary: {error}')
    for line in lines:
        if line.startswith('port '):
            fields = line.split()
            if len(fields) != 7 or fields[3] not in ('input', 'output'):
                sys.exit(f'handoff summary: {path}: unparsed line {line!r}')
            _, port, side, direction, arrival, required, slack = fields
            found[('port', port, side)] = (direction, float(arrival), float(required), float(slack))
        else:
            name, _, value = line.partition(' ')
            if not value:
                sys.exit(f'handoff summary: {path}: unparsed line {line!r}')
            found[name] = value
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True, help='folder of the read-back figures')
    parser.add_argument('--design', nargs='+', required=True, help='runs of the designs with their hand-off SDC')
    parser.add_argument('--model', nargs='+', required=True, help='runs of the Liberty views in a shell')
    parser.add_argument('--compare', nargs='+', default=[], help='MODEL=DESIGN pairs whose port timing must agree')
    parser.add_argument('--beside', nargs='+', default=[],
                        help='DESIGN=DESIGN pairs of one netlist in two timers, whose port slacks are listed, not judged')
    parser.add_argument('--gds', nargs='+', required=True, help='reports of the GDS reads')
    parser.add_argument('--tolerance', type=float, default=10.0, help='ps between view and netlist')
    parser.add_argument('--allow', nargs='*', default=[], help='message codes that a read may give')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    faults = []
    lines = ['DESIGNS WITH THEIR HAND-OFF SDC (worst slack, ps)',
             f'{"run":<22}{"setup":>10}{"hold":>10}']
    for run in args.design:
        found = figures(f'{args.dir}/{run}.txt')
        for key in ('setup_ps', 'hold_ps'):
            if key not in found:
                faults.append(f'{run}: no {key}')
        setup = float(found.get('setup_ps', 'nan'))
        hold = float(found.get('hold_ps', 'nan'))
        lines.append(f'{run:<22}{setup:>10.1f}{hold:>10.1f}')
        if not setup >= 0 or not hold >= 0:
            faults.append(f'{run}: negative or missing slack (setup {setup}, hold {hold})')

    lines += ['', 'LIBERTY VIEWS IN A SHELL', f'{"run":<22}{"pins":>6}  LEF size (um)']
    for run in args.model:
        found = figures(f'{args.dir}/{run}.txt')
        if 'pins' not in found or 'lef_size_um' not in found:
            faults.append(f'{run}: no pin count or LEF size')
        lines.append(f'{run:<22}{found.get("pins", "-"):>6}  {found.get("lef_size_um", "-")}')

    for pair in args.compare:
        model_run, _, design_run = pair.partition('=')
        model = figures(f'{args.dir}/{model_run}.txt')
        design = figures(f'{args.dir}/{design_run}.txt')
        ports = [key for key in model if isinstance(key, tuple)]
        if not ports:
            faults.append(f'{model_run}: no port figures')
        lines += ['', f'PORTS, VIEW ({model_run}) AGAINST NETLIST ({design_run}), ps',
                  'outputs: arrival from the clk pin; inputs: required time at the pin',
                  f'{"port":<18}{"path":>5}{"view":>9}{"netlist":>9}{"diff":>8}']
        for key in ports:
            _, port, side = key
            if key not in design:
                faults.append(f'{design_run}: no figure for {port} {side}')
                continue
            direction, *view_figures = model[key]
            if design[key][0] != direction:
                faults.append(f'{design_run}: {port} is an {design[key][0]} there and an {direction} in the view')
                continue
            output = direction == 'output'
            view = view_figures[0] if output else view_figures[1]
            netlist = design[key][1] if output else design[key][2]
            difference = view - netlist
            lines.append(f'{port:<18}{side:>5}{view:>9.1f}{netlist:>9.1f}{difference:>8.1f}')
            if abs(difference) > args.tolerance:
                faults.append(f'{model_run}: {port} {side} differs by {difference:.1f} ps')

    for pair in args.beside:
        run, _, other_run = pair.partition('=')
        design = figures(f'{args.dir}/{run}.txt')
        other = figures(f'{args.dir}/{other_run}.txt')
        ports = [key for key in design if isinstance(key, tuple)]
        if not ports:
            faults.append(f'{run}: no port figures')
        lines += ['', f'PORTS, SLACK OF THE NETLIST IN THE LAYOUT TOOL\'S TIMER ({run}) AND IN THE OPEN TIMER ({other_run}), ps',
                  'listed, not judged: the timers differ in multiple-input switching and in the clock side that',
                  'times a port delay\'s reference pin (tools/readback.mk)',
                  f'{"port":<18}{"path":>5}{"layout":>9}{"open":>9}{"diff":>8}']
        for key in ports:
            _, port, side = key
            if key not in other:
                faults.append(f'{other_run}: no figure for {port} {side}')
                continue
            difference = design[key][3] - other[key][3]
            lines.append(f'{port:<18}{side:>5}{design[key][3]:>9.1f}{other[key][3]:>9.1f}{difference:>8.1f}'
                         + ('  over the tolerance' if abs(difference) > args.tolerance else ''))

    lines += ['', 'GDS']
    for report in args.gds:
        try:
            text = open(report).read().splitlines()
        except OSError as error:
            sys.exit(f'handoff summary: {error}')
        lines += text
        if not text or text[-1] != 'GDS READ PASSED':
            faults.append(f'{report}: the GDS read did not pass')

    messages = collections.Counter()
    for log in sorted(glob.glob(f'{args.dir}/*.log')):
        for code in re.findall(r'\[(?:WARNING|ERROR) ([A-Z]+-\d+)\]|^(?:Error|Warning):', open(log).read(), re.M):
            messages[(log.rsplit('/', 1)[-1], code or 'untagged')] += 1
    lines += ['', 'MESSAGES OF THE READS']
    for (log, code), count in sorted(messages.items()):
        allowed = code in args.allow
        lines.append(f'{log:<28}{code:<12}{count:>6}{"" if allowed else "  not allowed"}')
        if not allowed:
            faults.append(f'{log}: {count} x {code}')

    lines += [f'FAULT {fault}' for fault in faults]
    lines.append('HANDOFF READ FAILED' if faults else 'HANDOFF READ PASSED')
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
