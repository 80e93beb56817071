# ============================================================================
# tiac_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/tiac_top.limits.toml", "signoff/tiac_top.common.toml"]
design  = "design.json"

# Built views; the names follow the flow's build folder
[files]
synth = "build/tiac_top/synth.v"
odb   = "build/tiac_top/final.odb"
gds   = "build/tiac_top/final.gds"
