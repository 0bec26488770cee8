#!/usr/bin/env python3
# Deliberate test bug for the timed simulation of the reset falls: in an ECO layout's
# netlist, pix_tready's gate takes the control reset instead of the core reset, so
# pix_tready still falls at power-up, with both pins low, but not when rst_core_n falls
# alone.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

gate = re.search(r'(\w+) eco_gate_pix_tready \((.*?)\);', text, re.S)
if not gate:
    sys.exit('no eco_gate_pix_tready in ' + source)
cell, pins = gate.group(1), gate.group(2)
if 'eco_rst_ctrl_n' not in text:
    sys.exit('no eco_rst_ctrl_n net in ' + source)

# An OR gate takes the reset active high, an AND gate active low.
if cell.startswith('OR'):
    control = 'fault_rst_ctrl'
    added = ' INVx2_ASAP7_75t_L fault_rst_ctrl_inverter (.A(eco_rst_ctrl_n),\n    .Y(fault_rst_ctrl));\n'
elif cell.startswith('AND'):
    control = 'eco_rst_ctrl_n'
    added = ''
else:
    sys.exit('unexpected gate cell ' + cell)
swapped, count = re.subn(r'\.B\([^)]*\)', f'.B({control})', pins)
if count != 1:
    sys.exit('no B pin on eco_gate_pix_tready')
text = text[:gate.start(2)] + swapped + text[gate.end(2):]
text = re.sub(r'\nendmodule', '\n' + added + 'endmodule', text, count=1)
open(target, 'w').write(text)
print(f'eco_gate_pix_tready ({cell}) now takes {control}')
