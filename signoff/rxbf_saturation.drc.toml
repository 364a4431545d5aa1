include = "signoff/rxbf.limits.toml"
name = "rxbf_saturation-drc-extra"
design = "$eco/design.json"

[vars]
eco = "build/eco"
quad_views = "build/layout/views/rxbf_quad_resets"
layout = "build/layout/results/ihp-sg13g2/rxbf/saturation"
final = "6_final"
quad_run = "build/signoff/rxbf_quad"

[files]
synth = "$eco/rxbf/synth.v"
def = "$layout/$final.def"
gds = "$layout/$final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rxbf_quad"
lef = "$quad_views/rxbf_quad.lef"
gds = "build/layout/results/ihp-sg13g2/rxbf_quad/base/6_final.gds"
lib = { slow = "$quad_views/rxbf_quad_slow.lib", typical = "$quad_views/rxbf_quad_typ.lib", fast = "$quad_views/rxbf_quad_fast.lib" }
report = "$quad_run/report.json"

# DECKS
# The whole sign-off leaves the kit's extra rules out, as a release over 10,000
# cells does; this configuration runs the ECO'd top's DRC with them, alone.
[decks]
extra_rules = true
