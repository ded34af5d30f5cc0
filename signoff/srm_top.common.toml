[[mode]]
name = "func"
sdc = ["constraints/srm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srm_top.shift.sdc"]

# Budgets that the specification leaves to the project: the scan ports, the
# clock and reset pins, and every port in shift, where the outside wires are
# those of functional operation.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "refill_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The tile's views are written from its own layout, one corner a session.
# Sign-off needs the typical one for clock slew and power.
[[macro]]
name = "srm_tile"
lef = "build/srm_tile/abstract/srm_tile.lef"
gds = "build/srm_tile/srm_tile.gds"
lib = { slow = "build/srm_tile/abstract/srm_tile_ss.lib", typical = "build/srm_tile/abstract/srm_tile_tt.lib", fast = "build/srm_tile/abstract/srm_tile_ff.lib" }

# The memories inside the tile, as at the tile's own level.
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

# TILE_ENABLE handshake: the request and the acknowledge each enter a two-flop
# synchronizer in the other domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_reg", "u_ring.acknowledge_reg"]
reason = "single-bit request and acknowledge of the four-phase TILE_ENABLE handshake"

# The core copy of TILE_ENABLE loads through a clock gate enabled by the
# synchronized request, while the ring side holds the data until the
# acknowledge returns.
[[crossing]]
scheme = "qualified"
from = ["u_ring.request_data*"]
reason = "held while the request is up, and taken only behind the synchronized request"

# The scan flops hold their multiplexer inside, so the reset pins meet only the
# synchronizers' first stages in shift as well.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, synchronized by two flip-flops on each clock that they reach"

# Bits above the fields of the activation and refill beats are reserved. The sender drives
# them low and the engine never reads them.
[[allow]]
what = "unread_input"
names = ["act_data[107]", "act_data[108]", "act_data[109]", "act_data[110]", "act_data[111]",
  "act_data[112]", "act_data[113]", "act_data[114]", "act_data[115]", "act_data[116]",
  "act_data[117]", "act_data[118]", "act_data[119]", "act_data[120]", "act_data[121]",
  "act_data[122]", "act_data[123]", "act_data[124]", "act_data[125]", "act_data[126]",
  "act_data[127]", "refill_data[77]", "refill_data[78]", "refill_data[79]", "refill_data[80]",
  "refill_data[81]", "refill_data[82]", "refill_data[83]", "refill_data[84]", "refill_data[85]",
  "refill_data[86]", "refill_data[87]", "refill_data[88]", "refill_data[89]", "refill_data[90]",
  "refill_data[91]", "refill_data[92]", "refill_data[93]", "refill_data[94]", "refill_data[95]",
  "refill_data[96]", "refill_data[97]", "refill_data[98]", "refill_data[99]", "refill_data[100]",
  "refill_data[101]", "refill_data[102]", "refill_data[103]", "refill_data[104]",
  "refill_data[105]", "refill_data[106]", "refill_data[107]", "refill_data[108]",
  "refill_data[109]", "refill_data[110]", "refill_data[111]", "refill_data[112]",
  "refill_data[113]", "refill_data[114]", "refill_data[115]", "refill_data[116]",
  "refill_data[117]", "refill_data[118]", "refill_data[119]", "refill_data[120]",
  "refill_data[121]", "refill_data[122]", "refill_data[123]", "refill_data[124]",
  "refill_data[125]", "refill_data[126]", "refill_data[127]"]
reason = "reserved bits of the activation beat (above row_nnz) and of the refill beat (above bank)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps the flops for scan flops and stitches the two top chains after synthesis"

# A multi-pass row of 16 nonzeros, each selecting a 4-nonzero weight row,
# passes 200 entries through a tile's tree for 64 products (16, 28, 40, 52
# and 64 in its five passes), so eight tiles bound the figure at 2,560. The
# goal keeps three quarters of that, so that a long row never leaves the other
# tiles idle.
[[goal]]
figure = "bench_multipass_products_per_kcycle"
min = 1920
