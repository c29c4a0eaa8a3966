#!/usr/bin/env python3
"""Scan enable fault in a copy of the tile netlist."""

import re
import sys

# Cut one flop in the middle of the tile off the scan enable tree
# Its SI stays connected, so the chain still traces whole, and only a shift
# simulation shows that the flop captures its functional input instead.
FLOP = r"\centre_q[100]$_DFF_P_"

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
start = text.find(f" {FLOP} ")
if start < 0:
    sys.exit(f"scan fault: no flop {FLOP} in {source}")
end = text.index(";", start)
instance, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"scan fault: {FLOP} has no SE pin")
with open(target, "w") as stream:
    stream.write(text[:start] + instance + text[end:])
print(f"scan fault: SE of {FLOP} tied low in {target}")
