# ============================================================================
# dpll_array.toml
# Sign-off configuration of the dpll_array block
# ============================================================================

include = "signoff/dpll_array.limits.toml"
design  = "design.json"
patience = 4

# the final stage of the base variant by default; -D stage=4_cts judges an
# earlier database
[vars]
variant = "base"
stage   = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/dpll_array/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/dpll_array/$variant/$stage.odb"
gds   = "build/flow/results/ihp-sg13g2/dpll_array/$variant/6_final.gds"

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
reason = "core reset, an asynchronous input whose assertion and release are both sampled by a two-flop synchronizer in each domain that reads it"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, an asynchronous input whose assertion and release are both sampled by its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_write_data"]
reason = "request payload, held from before the request toggles until the acknowledge returns; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_read_data", "u_apb_bridge.response_error"]
reason = "response payload, held while acknowledge is high; the APB side loads it on the synchronized acknowledge"
