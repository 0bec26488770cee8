#!/usr/bin/env python3
"""Runs a bench on a netlist annotated from SDF in the simulator and judges the run:
the bench's pass line, the annotation counts and the timing-check report."""
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--delays', choices=['min', 'max'], required=True)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--macros', required=True, help='modules timed at their pins, comma separated')
    parser.add_argument('--log', required=True)
    parser.add_argument('--violations', required=True, help='timing-check report written by the run')
    parser.add_argument('--pass-line', required=True)
    parser.add_argument('--show', default='^$', help='bench lines to repeat, as a regular expression')
    parser.add_argument('sources', nargs='+')
    args = parser.parse_args()

    command = ['poppy', 'sim', '--top', args.top, '--seed', '1', '--timescale-override', '1ns/1ps',
               '-sdf', f'{args.delays}:{args.top}.dut={args.sdf}', '-sdf_port_wires',
               '-sdf_macro', args.macros, '-tchk_report', args.violations, '-tchk_xgen'] + args.sources
    with open(args.log, 'w') as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(args.log).read()
    failures = []

    # BENCH
    for line in text.splitlines():
        if re.search(args.show, line) or 'FAIL' in line:
            print(line)
    if status != 0:
        failures.append(f'the simulator exited with {status}')
    if not re.search('^' + re.escape(args.pass_line), text, re.M):
        failures.append(f'no "{args.pass_line}" line from the bench')

    # ANNOTATION
    summary = re.search(r'^\[sdf\] .*$', text, re.M)
    if not summary:
        failures.append('no annotation summary')
    else:
        line = summary.group()
        cells = re.search(r'cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)', line)
        paths = re.search(r'IOPATH (\d+) \((\d+) applied\)', line)
        wires = re.search(r'INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)', line)
        checks = re.search(r'TIMINGCHECK (\d+) \((\d+) applied\)', line)
        errors = re.search(r'parse errors (\d+)', line)
        skipped = re.search(r'skipped constructs (\d+)', line)
        macros = re.search(r'macro shells: (\d+)/(\d+) matched', line)
        if not all([cells, paths, wires, checks, errors, skipped, macros]):
            failures.append('annotation summary not understood: ' + line[:200])
        else:
            print(f'ANNOTATION {args.delays} delays: cells {cells.group(1)} of {cells.group(2)}, '
                  f'paths {paths.group(2)} of {paths.group(1)}, wires {wires.group(2)} of {wires.group(1)}, '
                  f'checks {checks.group(2)} of {checks.group(1)}, memories {macros.group(1)} of {macros.group(2)} at their pins')
            if cells.group(1) != cells.group(2) or cells.group(3) != '0' or cells.group(4) != '0':
                failures.append('cells left without delays')
            if paths.group(1) != paths.group(2):
                failures.append('cell paths not applied')
            if wires.group(1) != wires.group(2) or wires.group(3) != '0':
                failures.append('wires not applied')
            if checks.group(1) != checks.group(2):
                failures.append('timing checks not applied')
            if errors.group(1) != '0' or skipped.group(1) != '0':
                failures.append('SDF text not read in full')
            if macros.group(1) != macros.group(2):
                failures.append('memories without delays')

    # TIMING CHECKS
    tally = re.search(r'^\[tchk\] timing checks .*: (\d+) violation\(s\)', text, re.M)
    try:
        rows = [row for row in open(args.violations).read().splitlines()[1:] if row.strip()]
    except OSError:
        rows = None
    if tally is None or rows is None:
        failures.append('no timing-check report')
    else:
        for row in rows[:20]:
            print('TIMING CHECK FIRED ' + ' '.join(row.split('\t')))
        print(f'TIMING CHECKS {len(rows)} fired')
        if int(tally.group(1)) != len(rows):
            failures.append(f'timing-check report has {len(rows)} rows for {tally.group(1)} violations')
        elif rows:
            failures.append(f'{len(rows)} timing checks fired')

    for failure in failures:
        print('FAIL ' + failure)
    if failures:
        sys.exit(1)
    print('TIMED SIMULATION PASSED')


main()
