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
reason = "the compute domain's reset state is synchronized into reg_clk so that the port withholds its acknowledge until the compute side restarts"
