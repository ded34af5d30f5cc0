include = ["signoff/srm_tile.limits.toml", "signoff/srm_tile.sources_$orientation.toml"]
design = "designs/srm_tile.json"

# The static drop is taken with the tile fed only where the top's via stacks land on its
# M5 straps. The landings of the south row (R0) and the north row (MX) are kept apart, and
# the north row is run with -D orientation=mx.
[vars]
orientation = "r0"

[files]
synth = "build/srm_tile/1_synth.v"
odb = "build/srm_tile/10_final.odb"
gds = "build/srm_tile/srm_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/srm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srm_tile.shift.sdc"]

# The kit ships only a typical view of its memories, and its register-file model
# has ports unlike its LEF and Liberty.
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# The merger's queue-read order changes no result, so it is checked at the tile's
# own ports, where the top-level bench cannot steer the queues.
[[extra_bench]]
top = "tile_read_order_tb"
files = ["tests/unit/merger/tile_read_order_tb.sv"]
plusargs = ["+test=read_order"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps the flops for scan flops and stitches the four chains after synthesis"

# Every port is registered just inside the tile, and the top takes 65% of the
# functional cycle for its leg in all eight placements, apart from the long legs
# below, as the tile's constraints set them.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.693]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bank_rd_data*"
input_ns = [0.0, 0.835]

[[timing.port]]
name = "bank_wr_*"
input_ns = [0.0, 0.72]

[[timing.port]]
name = "bank_rsp_data*"
output_ns = [-0.025, 0.693]

# The response source bits are bank_rsp_data[70:68].
[[timing.port]]
name = "bank_rsp_valid"
output_ns = [0.0, 0.885]

[[timing.port]]
name = "bank_rsp_data[68]"
output_ns = [-0.025, 0.885]

[[timing.port]]
name = "bank_rsp_data[69]"
output_ns = [-0.025, 0.885]

[[timing.port]]
name = "bank_rsp_data[70]"
output_ns = [-0.025, 0.885]

[[timing.port]]
name = "disp_credit"
output_ns = [-0.02, 0.693]

[[timing.port]]
name = "req_*"
output_ns = [-0.045, 0.693]

[[timing.port]]
name = "res_valid"
output_ns = [-0.056, 0.693]

[[timing.port]]
name = "res_data*"
output_ns = [-0.056, 0.835]

# The crossbar carries 24-bit requests and 72-bit responses, as the specification
# sets them. The tile drives the bits above its fields low and never reads them.
[[allow]]
what = "constant_output"
names = ["req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "bank_rsp_data[71]"]
reason = "reserved bits of the request and bank response words, driven low"

[[allow]]
what = "unread_input"
names = ["bank_rd_data[17]", "bank_rd_data[18]", "bank_rd_data[19]", "bank_rd_data[20]", "bank_rd_data[21]", "bank_rd_data[22]", "bank_rd_data[23]", "rsp_data[68]", "rsp_data[69]", "rsp_data[70]", "rsp_data[71]"]
reason = "reserved bits of the bank read and response words, which the tile ignores"
