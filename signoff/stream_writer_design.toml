# Stream partition: design, ports and macros of both steppings
design = "designs/stream_writer.json"

# Partition port budgets: ports are registered on both sides and the top adds
# a register on routes over 150 um, so 60% of the period lies outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Inputs the partition does not read
[[allow]]
what = "unread_input"
names = ["cfg_base0[0]", "cfg_base0[1]", "cfg_base0[2]", "cfg_base0[3]", "cfg_base1[0]", "cfg_base1[1]", "cfg_base1[2]", "cfg_base1[3]", "cfg_stride[0]", "cfg_stride[1]", "cfg_stride[2]", "cfg_stride[3]", "test_mode", "m_axi_bresp[0]", "row_slice_first[0]", "row_slice_first[1]", "row_slice_first[2]", "row_slice_first[3]"]
reason = "substreams start on 16-byte lines, so bits 3 to 0 of the base addresses and the stride are ignored, as the interface states; test_mode selects nothing here because every flop is on a chain; BRESP bit 1 alone tells SLVERR and DECERR from OKAY and EXOKAY; slices open on slice_valid and slice_row in command order, so row_slice_first stays in the row start's fields at the boundary but is not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan, so the RTL's scan ports are unconnected"
