include = "signoff/zsa_header.limits.toml"
design = "designs/zsa_header.json"

[[mode]]
name = "func"
sdc = ["constraints/zsa_header.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsa_header.sdc"]

# the channels' SRAMs, for the bench, which runs the whole design
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Functional inputs from top registers get 55% outside, reset and scan 65%:
# the specification's partition budgets, section 8.3
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5772]

# Functional inputs also arrive at least 20 ps after the mean clock arrival
# (the hold side of the budget, section 8.3); reset and scan inputs at 0
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.4884]
output_ns = [0.0, 0.5772]

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.4, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# Structure found by the first full run
[[allow]]
what = "constant_output"
names = ["mem_ar_addr[0]", "mem_ar_addr[1]", "mem_ar_addr[2]", "mem_ar_addr[3]", "mem_ar_addr[4]",
         "mem_aw_addr[0]", "mem_aw_addr[1]", "mem_aw_addr[2]", "mem_aw_addr[3]", "mem_aw_addr[4]"]
reason = "every L2 request of the header addresses a 32-byte header line, so its low five address bits are 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]",
         "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
         "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
         "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
         "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the header's register writes use bits 2:0 only (flush, invalidate and error clear); the configuration bus is 32 bits wide at every partition"

# Scan is stitched after synthesis; functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The scan chains are stitched again along the built clock tree, with a
# lockup latch where a hop crosses branches (flow/common/scan_reorder.tcl)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the launching flop's clock is low; functional mode holds scan_en low, so they pass only scan data"
