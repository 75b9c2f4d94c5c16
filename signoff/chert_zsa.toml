include = ["signoff/chert_zsa.limits.toml", "signoff/chert_zsa.bumps.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/chert_zsa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chert_zsa.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "zsa_channel"
lef = "build/flow/zsa_channel/views/zsa_channel.lef"
gds = "build/flow/zsa_channel/results/asap7/zsa_channel/eco_fix/6_final.gds"
lib = { typical = "build/flow/zsa_channel/views/zsa_channel_typical.lib", slow = "build/flow/zsa_channel/views/zsa_channel_slow.lib", fast = "build/flow/zsa_channel/views/zsa_channel_fast.lib" }

[[macro]]
name = "zsa_header"
lef = "build/flow/zsa_header/views/zsa_header.lef"
gds = "build/flow/zsa_header/results/asap7/zsa_header/eco_swap/6_final.gds"
lib = { typical = "build/flow/zsa_header/views/zsa_header_typical.lib", slow = "build/flow/zsa_header/views/zsa_header_slow.lib", fast = "build/flow/zsa_header/views/zsa_header_fast.lib" }

# Scan is stitched after synthesis; functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[files]
synth = "build/flow/chert_zsa/results/asap7/chert_zsa/base/1_2_yosys.v"
odb = "build/flow/chert_zsa/results/asap7/chert_zsa/base/6_final.odb"
gds = "build/flow/chert_zsa/results/asap7/chert_zsa/base/6_final.gds"

# Structure found by the first full run
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every burst starts on a 32-byte beat, so the low five address bits are 0"

[[allow]]
what = "constant_output"
names = ["axi_arburst[0]", "axi_arburst[1]", "axi_awburst[0]", "axi_awburst[1]",
         "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]"]
reason = "every burst is INCR with 32-byte beats"

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arid[3]", "axi_awid[3]"]
reason = "a burst has at most eight beats, and the IDs are 0 to 4 (channels 0 to 3 and the header)"

[[allow]]
what = "constant_output"
names = ["axi_wstrb[*]"]
reason = "every write beat is a full 32-byte beat"

# The scan chains are stitched again along the built clock tree, with a
# lockup latch where a hop crosses branches (flow/common/scan_reorder.tcl)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the launching flop's clock is low; functional mode holds scan_en low, so they pass only scan data"

# Register port crossings between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_cfg_master.acknowledge_level", "u_cfg_master.core_ready"]
reason = "four-phase handshake levels of the register port and the core's ready level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_cfg_master.read_data"]
reason = "held request and read data, stable from before the level that qualifies them, captured through clock gates enabled by the synchronized request or acknowledge level"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core and register-port reset synchronizers"

# Functional mode cuts the scan inputs, so they read as asynchronous there
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are cut in functional mode, where scan_en at 0 masks every SI pin that they reach (proof: scripts/scan_exception_proof.py)"
