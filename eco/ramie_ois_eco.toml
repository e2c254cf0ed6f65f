# Release 1.3: the functional change of STATUS.servo_saturated and CONFIG.REVISION, made in
# metal on release 1.2's layout with its spare cells
include = "signoff/ramie_ois.limits.toml"
design = "$eco/design.json"

# The ECO's build folder and release 1.2's, from which it starts
[vars]
eco = "build/eco"
base = "build/flow"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Metal only: every cell, pin and clock buffer of release 1.2 stays where it is, and the
# lowest and the supply layers are unchanged
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9", "V7", "V8"]
except = ["spare_5_6_flop", "spare_4_4_flop",
  "_001283_", "_001347_", "_007016_", "_011074_", "_011087_",
  "_011107_", "_051983_", "_052000_", "_052007_",
  "_052002_", "_052020_", "_052022_", "_052032_", "_052034_", "_052036_",
  "_052476_", "_052479_", "clknet_2_0__leaf_clock_registers_control_out", "clknet_2_2__leaf_clock_registers_control_out", "eco_clamp",
  "eco_clamp_d", "eco_clamp_n", "eco_clamp_next_n", "eco_clamp_range", "eco_clamp_scan_n", "eco_config_index",
  "eco_read_5", "eco_read_perform_other", "eco_read_register", "eco_result_valid", "eco_saturated_d", "eco_saturated_hold",
  "eco_saturated_n", "eco_saturated_next_n", "eco_saturated_scan_n", "eco_status_select_n", "eco_status_write", "net1037",
  "net1041", "net1062", "net1219", "net1522", "net2691", "net3863",
  "net805", "net807", "spare_4_3_low", "spare_4_4_low", "spare_5_6_low",
]
reason = "the two spare flops that the change uses become sinks of the control branch's register feed, and 49 of the 53 rerouted nets land new V1 vias on the M1 pins that they join, which the frozen M1 counts as changes; no M1 wire is drawn, since the rerouted nets are routed on M2 to M7"

# The change's own bounds: no cell added, removed or moved, and only the nets it touches rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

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
reason = "each reset asserts at the pin and is released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan"]
reason = "in test mode the pins drive the domain resets directly so that the tester controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.restart"]
reason = "the restart level that the compute side raises after its reset passes a two-flop synchronizer into reg_clk, where it is echoed back and holds off the acknowledge while it is seen"
