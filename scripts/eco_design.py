# ============================================================================
# eco_design.py : design.json of a patched source copy
# ============================================================================
# Usage: python3 eco_design.py DESIGN_JSON TREE > TREE/design.json
# Prints DESIGN_JSON with each source path that TREE holds moved into TREE.
# Sign-off reads every path from the project's root, so TREE is given from
# there (build/eco/src). Paths that the copy does not hold (the
# specification, the bench's vectors) keep pointing at the project's files.
import json
import sys
from pathlib import Path

design_file = Path(sys.argv[1])
tree = Path(sys.argv[2])
design = json.loads(design_file.read_text())


def in_tree(path):
    if (tree / path).exists():
        return str(tree / path)
    return path


def move_list(table, key):
    if table.get(key):
        table[key] = [in_tree(path) for path in table[key]]


# RTL, include folders and emitted Verilog
for key in ("files", "inc", "verilog"):
    move_list(design, key)

# Bench sources; its data are built files and stay where they are built
if design.get("bench"):
    for key in ("files", "inc"):
        move_list(design["bench"], key)

# Model and flow settings
for key in ("spec", "model"):
    if design.get(key):
        design[key] = in_tree(design[key])
if design.get("flow"):
    if design["flow"].get("config"):
        design["flow"]["config"] = in_tree(design["flow"]["config"])
    move_list(design["flow"], "sdc")

print(json.dumps(design, indent=2))
