# ============================================================================
# tiac_top_eco.toml : sign-off configuration of the top's functional ECO
# ============================================================================
# The top of release 1.4: release 1.3's final database with the findings
# F-1 to F-3 fixed in metal only, on spare cells. Same limits, modes,
# tiles, scan and crossings as tiac_top.toml. The sources and layout come
# from tiac_top_eco.TREE.toml: tree = "src" judges the ECO, and
# -D tree=base runs the ECO's bench on release 1.3's RTL and netlists.

include = ["signoff/tiac_top.limits.toml", "signoff/tiac_top.common.toml",
           "signoff/tiac_top_eco.$tree.toml"]

[vars]
tree = "src"

# Metal-only change of release 1.3's top: cells, pins and outline stay,
# and nothing above M4 changes (wires, vias and fill of V4 and up)
[frozen]
start  = "build/tiac_top/final.odb"
keep   = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO on spare cells: every changed net is routed on M1 to M4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
