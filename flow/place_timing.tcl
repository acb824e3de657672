# =============================================================================
# place_timing.tcl
# Slow-corner timing of the placed design by path group
# =============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Path groups
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
group_path -name sram_read -from $srams
group_path -name sram_write -to $srams
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]

report_tns
report_wns
report_checks -path_delay max -group_path_count $::env(PATHS) -fields {fanout cap slew} \
  -digits 3 > $::env(REPORT)
report_checks -path_delay max -format end -group_path_count 1
