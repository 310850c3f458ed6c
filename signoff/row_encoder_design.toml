# Row encoder partition: design, ports and macros of both steppings
design = "designs/row_encoder.json"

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
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Inputs the partition does not read
[[allow]]
what = "unread_input"
names = ["row_number", "test_mode"]
reason = "row_number travels with the row-start fields, and the top's unit bench model of the partition checks steering with it; coding does not depend on the row. test_mode selects nothing here, because every flop is on a chain and the clock gates take scan_en"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan, so the RTL's scan ports are unconnected"
