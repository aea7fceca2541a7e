#!/usr/bin/env python3
import re
import sys
from pathlib import Path

netlist, instance, output = sys.argv[1:4]
text = Path(netlist).read_text()

start = text.find(f"\\{instance} ")
if start < 0:
    sys.exit(f"{netlist}: no instance {instance}")
end = text.index(";", start)
statement, count = re.subn(r"\.GATE\(\s*[^)]*\)", ".GATE(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"{netlist}: {count} GATE pins on {instance}")

Path(output).write_text(text[:start] + statement + text[end:])
print(f"{output}: {instance} GATE tied high")
