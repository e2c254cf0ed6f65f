include = "signoff/ramie_ois.limits.toml"
design = "design.json"

# The build folder; a run on another copy of the flow passes -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# Macros with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Scan chains are stitched after global placement and the leaf clock gates' test enables rewired to scan_en
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the leaf clock gates' test enables are added after synthesis"

# Registers that synthesis removed or merged
[[retimed]]
registers = [
  "row_width_copy[0]",
  "u_grid.row_base_even[2]",
  "u_grid.row_base_odd[1]", "u_grid.row_base_odd[7]",
  "u_grid.u_bottom_dx.product_0[0]", "u_grid.u_bottom_dx.product_0[1]", "u_grid.u_bottom_dx.product_0[2]", "u_grid.u_bottom_dx.product_0[3]", "u_grid.u_bottom_dx.product_0[4]", "u_grid.u_bottom_dx.product_0[5]",
  "u_grid.u_bottom_dx.sum_low[0]", "u_grid.u_bottom_dx.sum_low[1]", "u_grid.u_bottom_dx.sum_low[2]", "u_grid.u_bottom_dx.sum_low[3]", "u_grid.u_bottom_dx.sum_low[4]", "u_grid.u_bottom_dx.sum_low[5]", "u_grid.u_bottom_dx.sum_low[6]", "u_grid.u_bottom_dx.sum_low[7]", "u_grid.u_bottom_dx.sum_low[8]", "u_grid.u_bottom_dx.sum_low[9]", "u_grid.u_bottom_dx.sum_low[10]", "u_grid.u_bottom_dx.sum_low[11]",
  "u_grid.u_bottom_dy.product_0[0]", "u_grid.u_bottom_dy.product_0[1]", "u_grid.u_bottom_dy.product_0[2]", "u_grid.u_bottom_dy.product_0[3]", "u_grid.u_bottom_dy.product_0[4]", "u_grid.u_bottom_dy.product_0[5]",
  "u_grid.u_bottom_dy.sum_low[0]", "u_grid.u_bottom_dy.sum_low[1]", "u_grid.u_bottom_dy.sum_low[2]", "u_grid.u_bottom_dy.sum_low[3]", "u_grid.u_bottom_dy.sum_low[4]", "u_grid.u_bottom_dy.sum_low[5]", "u_grid.u_bottom_dy.sum_low[6]", "u_grid.u_bottom_dy.sum_low[7]", "u_grid.u_bottom_dy.sum_low[8]", "u_grid.u_bottom_dy.sum_low[9]", "u_grid.u_bottom_dy.sum_low[10]", "u_grid.u_bottom_dy.sum_low[11]",
  "u_grid.u_node_dx.product_0[0]", "u_grid.u_node_dx.product_0[1]", "u_grid.u_node_dx.product_0[2]", "u_grid.u_node_dx.product_0[3]", "u_grid.u_node_dx.product_0[4]", "u_grid.u_node_dx.product_0[5]",
  "u_grid.u_node_dx.sum_low[0]", "u_grid.u_node_dx.sum_low[1]", "u_grid.u_node_dx.sum_low[2]", "u_grid.u_node_dx.sum_low[3]", "u_grid.u_node_dx.sum_low[4]", "u_grid.u_node_dx.sum_low[5]", "u_grid.u_node_dx.sum_low[6]", "u_grid.u_node_dx.sum_low[7]", "u_grid.u_node_dx.sum_low[8]", "u_grid.u_node_dx.sum_low[9]", "u_grid.u_node_dx.sum_low[10]", "u_grid.u_node_dx.sum_low[11]",
  "u_grid.u_node_dy.product_0[0]", "u_grid.u_node_dy.product_0[1]", "u_grid.u_node_dy.product_0[2]", "u_grid.u_node_dy.product_0[3]", "u_grid.u_node_dy.product_0[4]", "u_grid.u_node_dy.product_0[5]",
  "u_grid.u_node_dy.sum_low[0]", "u_grid.u_node_dy.sum_low[1]", "u_grid.u_node_dy.sum_low[2]", "u_grid.u_node_dy.sum_low[3]", "u_grid.u_node_dy.sum_low[4]", "u_grid.u_node_dy.sum_low[5]", "u_grid.u_node_dy.sum_low[6]", "u_grid.u_node_dy.sum_low[7]", "u_grid.u_node_dy.sum_low[8]", "u_grid.u_node_dy.sum_low[9]", "u_grid.u_node_dy.sum_low[10]", "u_grid.u_node_dy.sum_low[11]",
  "u_grid.u_top_dx.product_0[0]", "u_grid.u_top_dx.product_0[1]", "u_grid.u_top_dx.product_0[2]", "u_grid.u_top_dx.product_0[3]", "u_grid.u_top_dx.product_0[4]", "u_grid.u_top_dx.product_0[5]",
  "u_grid.u_top_dx.sum_low[0]", "u_grid.u_top_dx.sum_low[1]", "u_grid.u_top_dx.sum_low[2]", "u_grid.u_top_dx.sum_low[3]", "u_grid.u_top_dx.sum_low[4]", "u_grid.u_top_dx.sum_low[5]", "u_grid.u_top_dx.sum_low[6]", "u_grid.u_top_dx.sum_low[7]", "u_grid.u_top_dx.sum_low[8]", "u_grid.u_top_dx.sum_low[9]", "u_grid.u_top_dx.sum_low[10]", "u_grid.u_top_dx.sum_low[11]",
  "u_grid.u_top_dy.product_0[0]", "u_grid.u_top_dy.product_0[1]", "u_grid.u_top_dy.product_0[2]", "u_grid.u_top_dy.product_0[3]", "u_grid.u_top_dy.product_0[4]", "u_grid.u_top_dy.product_0[5]",
  "u_grid.u_top_dy.sum_low[0]", "u_grid.u_top_dy.sum_low[1]", "u_grid.u_top_dy.sum_low[2]", "u_grid.u_top_dy.sum_low[3]", "u_grid.u_top_dy.sum_low[4]", "u_grid.u_top_dy.sum_low[5]", "u_grid.u_top_dy.sum_low[6]", "u_grid.u_top_dy.sum_low[7]", "u_grid.u_top_dy.sum_low[8]", "u_grid.u_top_dy.sum_low[9]", "u_grid.u_top_dy.sum_low[10]", "u_grid.u_top_dy.sum_low[11]",
  "u_lineseq.g_lane[0].u_lane.bias[7]",
  "u_residual.u_multiplier.low_product[0]", "u_residual.u_multiplier.low_product[1]", "u_residual.u_multiplier.low_product[2]", "u_residual.u_multiplier.low_product[3]", "u_residual.u_multiplier.low_product[4]", "u_residual.u_multiplier.low_product[5]", "u_residual.u_multiplier.low_product[6]", "u_residual.u_multiplier.low_product[7]",
]
reason = "synthesis removed these register bits or merged them into others of equal next state (lane 0's bias is the constant 128 plus nothing, the row bases hold a 4-bit row times 17 so that one bit repeats another, and the interpolators' and the residual multiplier's low partial-product and sum bits); sign-off reports them as registers of the RTL with no partner in the netlist, and what they feed is compared over its random runs"

# Register-port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.restart_echo"]
reason = "the request level and the restart echo are raised on reg_clk and each passes a two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.ack", "u_regport.busy"]
reason = "the acknowledge and busy levels are raised on clk and each passes a two-flop synchronizer into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.host_we", "u_regport.host_addr", "u_regport.host_wdata"]
reason = "direction, address and write data load only while the request is low and are taken on clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.rdata_hold*"]
reason = "read data is held on clk from before the acknowledge rises and is taken on reg_clk when the synchronized acknowledge changes"

# Resets and reset state
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts at the pin and is released through a reset synchronizer in its own domain, and rst_n through a second one on reg_clk, which holds back the register side's acknowledge from the assertion on"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan"]
reason = "in test mode the pins drive the domain resets directly so that the tester controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.restart"]
reason = "the restart level that the compute side raises after its reset passes a two-flop synchronizer into reg_clk, where it is echoed back and holds off the acknowledge until the restart handshake ends"
