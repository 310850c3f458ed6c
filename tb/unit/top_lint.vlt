`verilator_config
// The stand-ins are bench code, and the package serves all three levels
lint_off -file "*tb/unit/stubs/*"
lint_off -rule UNUSEDPARAM -file "*rtl/common/cabac_pkg.sv"
// The top's own eight chains, scan_in[55:48], are stitched by the layout flow,
// so the RTL leaves those bits unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/cabac_array.sv" -match "*'scan_in'[55:48]*"
