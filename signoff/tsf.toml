# ==========================================================================
# tsf.toml
# Sign-off configuration of the tsf level
# ==========================================================================

include = "signoff/tsf.limits.toml"
design  = "design.json"

[files]
synth = "build/tsf/synth.v"
odb   = "build/tsf/final.odb"
gds   = "build/tsf/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
