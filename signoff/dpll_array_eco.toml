# ============================================================================
# dpll_array_eco.toml
# Sign-off configuration of release 1.1, the lock-loss ECO
# ============================================================================

include  = ["signoff/dpll_array_eco.limits.toml", "signoff/dpll_array_eco.frozen.toml"]
design   = "eco/design.json"
patience = 4

# the ECO's final database by default; -D stage=... judges an earlier one
[vars]
variant = "eco"
stage   = "6_final"

# synth is the resynthesized patched RTL, which equiv compares the layout with
[files]
synth = "build/flow/results/ihp-sg13g2/dpll_array/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/dpll_array/$variant/$stage.odb"
gds   = "build/flow/results/ihp-sg13g2/dpll_array/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/ihp-sg13g2/dpll_array/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the lock-loss logic and its registers and removes the released gates that the patch leaves unloaded (scripts/eco_frozen.py lists them); every other cell of release 1.0 keeps its place, and the tree only gains sinks"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Patch of 457 gates, 39 flops and 35 fanout buffers, and 216 cells of the
# repair rounds (run R17, runs/r17_eco_repair.rst), with 10% for the spread
# of the repair rounds between runs
[[goal]]
figure = "cells_added"
max    = 820

# every released cell keeps its place and its size
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# the trial route of run R17 with its repair rounds rerouted 2,379 nets for
# the patch's 1,143, since the router also moves neighbours; the goal
# leaves 10% for the route's spread between runs
[[goal]]
figure = "nets_rerouted"
max    = 2620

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

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# clocks and resets are driven like every other input
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "pclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_2"

# functional ports keep their functional budgets while the tester shifts
[[timing.port]]
name     = "ing_*"
modes    = ["shift"]
input_ns = [0.0, 3.9]
driver   = "sg13g2_buf_2"

[[timing.port]]
name      = "egr_*"
modes     = ["shift"]
output_ns = [0.0, 3.5]
load_ff   = 20

[[timing.port]]
name      = "lock_vector"
modes     = ["shift"]
output_ns = [0.0, 4.8]
load_ff   = 20

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 4.8]
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# scan ports take the lane budgets in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Scan lockup latch
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk to clk, open while pclk is low"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset bits of the APB address are not decoded"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request", "u_apb_bridge.acknowledge"]
reason = "four-phase APB handshake: request into clk and acknowledge into pclk, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through a synchronizer in each domain that reads it"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_write_data"]
reason = "request payload, held from before the request toggles until the acknowledge returns; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_read_data", "u_apb_bridge.response_error"]
reason = "response payload, held while acknowledge is high; the APB side loads it on the synchronized acknowledge"
