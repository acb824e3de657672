`verilator_config

lint_off -file "*/libs.ref/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dpll_array.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine_regs.sv" -match "*bus_address*[1:0]*"

// The synchronized core reset also gates the SRAM enables and the loads of the
// registers that a core reset keeps, as data
lint_off -rule SYNCASYNCNET -file "*rtl/dpll_array.sv" -match "*core_rst_n*"
