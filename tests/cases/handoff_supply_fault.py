# Netlist with one supply pin left open

import re
import sys

netlist_file, fault_file, instance, pin = sys.argv[1:5]

with open(netlist_file) as netlist:
    text = netlist.read()

# Find the instance's statement
header = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\(", text, re.MULTILINE)
if header is None:
    sys.exit(f"faults: no instance {instance} in {netlist_file}")
end = text.index(");", header.end())
statement = text[header.end():end]

# Drop the pin's connection and the comma that joined it to the list
connection = rf"\.{re.escape(pin)}\(\s*[^(){{}}]*\)"
changed, count = re.subn(rf"\s*{connection}\s*,", "", statement, count=1)
if not count:
    changed, count = re.subn(rf",\s*{connection}", "", statement, count=1)
if not count:
    sys.exit(f"faults: {instance} has no connection of {pin} in {netlist_file}")

with open(fault_file, "w") as fault:
    fault.write(text[:header.end()] + changed + text[end:])
print(f"faults: {instance}/{pin} left open in {fault_file}")
