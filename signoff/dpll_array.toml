# ============================================================================
# dpll_array.toml
# Sign-off configuration of the dpll_array block
# ============================================================================

include = "signoff/dpll_array.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dpll_array/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/dpll_array/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/dpll_array/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with scan_out tied low"
