# ============================================================================
# strip_parameters.py : drop parameter lists on hardened macro instances
# ============================================================================
# Yosys writes the RTL parameters of a black-box instance into the netlist
# (tiac_tile #(...) u_tile_0), which OpenROAD's Verilog reader refuses. The
# macro's views carry no parameters, so the lists are removed.
# Usage: python3 strip_parameters.py MODULE NETLIST
import re
import sys

module = sys.argv[1]
path = sys.argv[2]

with open(path) as handle:
    text = handle.read()

pattern = re.compile(r"(\b" + re.escape(module) + r")\s*#\(.*?\)\s*(\\?\S+\s*\()", re.S)
text, count = pattern.subn(r"\1 \2", text)

with open(path, "w") as handle:
    handle.write(text)
print(f"strip_parameters: {count} instances of {module}")
