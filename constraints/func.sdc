# =============================================================================
# func.sdc
# Functional mode for sign-off
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period 8.695
set apb_period  20.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: reset bypass and scan multiplexers off
set_case_analysis 0 [get_ports test_mode]

# Functional mode: shift disabled, clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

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
# Core clock interfaces
# -----------------------------------------------------------------------------

# Ingress lanes
set_input_delay {*}$core_outside -min 0.0 [get_ports {ing_*}]
set_input_delay {*}$core_outside -max 3.9 [get_ports {ing_*}]

# Egress lanes
set_output_delay {*}$core_outside -min 0.0 [get_ports {egr_*}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {egr_*}]

# Lock vector and interrupt
set_output_delay {*}$core_outside -min 0.0 [get_ports {lock_vector* irq}]
set_output_delay {*}$core_outside -max 4.8 [get_ports {lock_vector* irq}]

# Scan ports take the lane budgets, because the scan-data pins are timed
# even with scan_en held low.
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_in*}]
set_input_delay  {*}$core_outside -max 3.9 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out*}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {scan_out*}]

# -----------------------------------------------------------------------------
# APB clock interface
# -----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_input_delay  {*}$apb_outside -max 10.0 $apb_inputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n is asynchronous. A two-flop synchronizer in each domain that reads it
# samples its assertion and its release, so its wire to each first stage is
# bounded at one core period, and hold does not apply. The input delays only
# clock the first stages' data pins, which the bound then overrides.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk -add_delay [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, sampled in the pclk domain and bounded at one APB period.
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing is a synchronizer or a payload
# held stable behind one, so each is bounded at one core period, shorter than
# the two destination cycles the synchronizer takes, and its hold check is
# void.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
