# ==========================================================================
# ctc.toml : sign-off configuration of Pingyao-CTC
# ==========================================================================

include = "signoff/ctc.limits.toml"
name    = "ctc-$revision"
design  = "design.json"

[vars]
revision = "base"

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------

[files]
synth = "build/flow/$revision/1_synth.v"
odb   = "build/flow/$revision/6_final.odb"
gds   = "build/flow/$revision/6_final.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctc_shift.sdc"]
