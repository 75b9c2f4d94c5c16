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

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4884]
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

# Scan is stitched after synthesis; functional mode holds its enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[files]
synth = "build/flow/zsa_header/results/asap7/zsa_header/base/1_2_yosys.v"
odb = "build/flow/zsa_header/results/asap7/zsa_header/base/6_final.odb"
gds = "build/flow/zsa_header/results/asap7/zsa_header/base/6_final.gds"
