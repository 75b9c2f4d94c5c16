include = "signoff/zsa_channel.limits.toml"
design = "designs/zsa_channel.json"

[[mode]]
name = "func"
sdc = ["constraints/zsa_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsa_channel.sdc"]

[[macro]]
name = "fakeram_256x64"

# the header's SRAMs, for the bench, which runs the whole design
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Inputs straight from the top's core ports, and the uplink readies from top
# registers: the specification's partition budgets, section 8.3
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5772]

[[timing.port]]
name = ["up_req_ready", "up_data_ready"]
modes = ["func"]
input_ns = [0.0, 0.4884]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5772]
output_ns = [0.0, 0.5772]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# Structure found by the first full run
[[allow]]
what = "constant_output"
names = ["up_req_addr[0]", "up_req_addr[1]", "up_req_addr[2]", "up_req_addr[3]", "up_req_addr[4]"]
reason = "every uplink request addresses a 32-byte aligned block or line, so its low five address bits are 0"

[[allow]]
what = "unread_input"
names = ["dn_data_last"]
reason = "the channel counts the beats of each downlink transfer itself; the flag stays in the interface's port list"

# Scan is stitched after synthesis; functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
