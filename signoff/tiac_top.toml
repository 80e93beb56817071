# ============================================================================
# tiac_top.toml : sign-off configuration of the top level
# ============================================================================
# The top is built from the patched sources (make eco-src: release 1.3's
# RTL with eco/rtl.patch, the bench, model and scenarios with the other
# eco/*.patch), so sign-off reads the copy's design.json, whose RTL, bench
# and model are those of the layout.

include = ["signoff/tiac_top.limits.toml", "signoff/tiac_top.common.toml"]
design  = "build/eco/src/design.json"

# Built views; the names follow the flow's build folder
[files]
synth = "build/tiac_top/synth.v"
odb   = "build/tiac_top/final.odb"
gds   = "build/tiac_top/final.gds"
