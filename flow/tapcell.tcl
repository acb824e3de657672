# =============================================================================
# tapcell.tcl
# Rows cut around the SRAMs
# =============================================================================

# The kit has no tap or endcap cells. Rows are cut back from every macro by
# its halo, which keeps cells off the SRAM pin edge and out of the corners.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
