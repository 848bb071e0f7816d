# ==========================================================================
# tsf_extra_drc.toml
# The kit's extra DRC rules on the final layout, run outside CI
# ==========================================================================
# The sign-off configuration of the tsf level leaves the kit's extra rules
# out, as a release of over 10,000 cells does. This configuration runs the
# same layout through the drc check with them, once on the final GDS:
#   signoff run signoff/tsf_extra_drc.toml --only drc -D flow=DIR --out DIR
# It takes over an hour on this die.

include  = "signoff/tsf.limits.toml"
design   = "design.json"
name     = "tsf-extra"
patience = 3

[vars]
flow = "build/tsf"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
