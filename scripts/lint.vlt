`verilator_config

lint_off -file "*/libs.ref/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dpll_array.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine_regs.sv" -match "*bus_address*[1:0]*"
