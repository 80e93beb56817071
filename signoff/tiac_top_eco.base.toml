# ============================================================================
# tiac_top_eco.base.toml : release 1.3 under the ECO's bench
# ============================================================================
# Included by tiac_top_eco.toml with -D tree=base: release 1.3's RTL with
# the patched bench, model and scenarios (make eco-src), and release 1.3's
# netlists, on which the ECO's new tests must fail.

design = "build/eco/base/design.json"

[files]
synth = "build/tiac_top/synth.v"
odb   = "build/tiac_top/final.odb"
gds   = "build/tiac_top/final.gds"
