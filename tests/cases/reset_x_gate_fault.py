#!/usr/bin/env python3
"""Undriven output buffer for the gate-level reset check."""

import re
import sys

netlist, port, out = sys.argv[1:4]
text = open(netlist).read()

# Leave the input of the buffer that drives the port unconnected
pattern = re.compile(r"(\n\s*\w+ \w+ \(\.A\()[^)]*(\),\s*\.Y\(" + re.escape(port) + r"\)\);)")
text, count = pattern.subn(r"\1\2", text)
if count != 1:
    sys.exit(f"reset x fault: found {count} buffers driving {port}, expected 1")
open(out, "w").write(text)
print(f"reset x fault: the buffer driving {port} has an undriven input in {out}")
