#!/usr/bin/env python3
# Deliberate test bug: the scan inputs of register 100 of chain 0 and register 300 of
# chain 7 are swapped in a copy of the netlist, so the scan shift check must fail.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

statement = re.compile(r'^ (\w+) (\\\S+ |\w+) *\((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)')

# Drivers of the nets that a chain can pass: scan flops and single-input buffers.
driver = {}
scan_input = {}
for match in statement.finditer(text):
    cell, name, body = match.groups()
    pins = {pin_name: net.strip() for pin_name, net in pin.findall(body)}
    if cell.startswith('SDFH'):
        driver[pins['QN']] = ('flop', name.strip(), pins['SI'])
        scan_input[name.strip()] = (match, pins['SI'])
    elif cell.startswith(('BUF', 'INV', 'HB')):
        driver[pins['Y']] = ('buffer', name.strip(), pins['A'])


def chain(index):
    members = []
    net = f'scan_out[{index}]'
    while net in driver:
        kind, name, upstream = driver[net]
        if kind == 'flop':
            members.append(name)
        net = upstream
    if net != f'scan_in[{index}]':
        sys.exit(f'chain {index} does not start at scan_in[{index}]')
    return members[::-1]


first = chain(0)[100]
second = chain(7)[300]
edits = []
for name, other in ((first, second), (second, first)):
    match, _ = scan_input[name]
    body_start = match.start(3)
    body = match.group(3)
    site = re.search(r'\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)', body)
    net = scan_input[other][1]
    if net.startswith('\\'):
        net += ' '
    edits.append((body_start + site.start(), body_start + site.end(), f'.SI({net})'))

for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(target, 'w').write(text)
print(f'swapped the scan inputs of {first} (chain 0) and {second} (chain 7)')
