# =============================================================================
# shift.sdc
# Scan shift mode for sign-off
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester pulses both clocks in phase at 25 MHz, so every path between
# them is timed as within one clock.
set shift_period 40.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode: reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# Test mode: both resets held inactive by the tester during shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# -----------------------------------------------------------------------------
# Boundary and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# -----------------------------------------------------------------------------
# Scan access
# -----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -min 0.0  [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -max 10.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -min 0.0  [get_ports {scan_out*}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out*}]

# -----------------------------------------------------------------------------
# Functional ports, at their functional budgets
# -----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -min 0.0 [get_ports {ing_*}]
set_input_delay  {*}$core_outside -max 3.9 [get_ports {ing_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {egr_*}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {egr_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {lock_vector* irq}]
set_output_delay {*}$core_outside -max 4.8 [get_ports {lock_vector* irq}]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_input_delay  {*}$apb_outside -max 10.0 $apb_inputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
