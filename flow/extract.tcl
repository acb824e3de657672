# =============================================================================
# extract.tcl
# Parasitics of a routed database for the ECO session
# =============================================================================

# Extraction drops the router's patches from the wires in its session, so it
# runs here alone and the ECO session reads the SPEF.
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
