include = "signoff/rxbf_quad.limits.toml"
name = "rxbf_quad-drc-extra"
design = "designs/rxbf_quad.json"

[vars]
layout = "build/layout/results/ihp-sg13g2/rxbf_quad/base"
final = "6_final"

[files]
synth = "build/rxbf_quad/synth.v"
def = "$layout/$final.def"
gds = "$layout/$final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# DECKS
# The whole sign-off leaves the kit's extra rules out, as a release over 10,000
# cells does; this configuration runs its DRC with them, alone.
[decks]
extra_rules = true
