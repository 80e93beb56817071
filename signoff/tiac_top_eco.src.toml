# ============================================================================
# tiac_top_eco.src.toml : the ECO's sources and layout
# ============================================================================
# Included by tiac_top_eco.toml with tree = "src" (the default): the patched
# sources (make eco-src) and the ECO's database (make eco).

design = "build/eco/src/design.json"

[files]
synth = "build/tiac_top_eco/synth.v"
odb   = "build/tiac_top_eco/final.odb"
gds   = "build/tiac_top_eco/final.gds"
