`verilator_config
// The stream writer's scan chains are stitched by the layout flow, so the RTL
// leaves scan_in unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/stream_writer/stream_writer.sv" -match "*'scan_in'*"
