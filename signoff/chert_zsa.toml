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
gds = "build/flow/zsa_channel/results/asap7/zsa_channel/base/6_final.gds"
lib = { typical = "build/flow/zsa_channel/views/zsa_channel_typical.lib", slow = "build/flow/zsa_channel/views/zsa_channel_slow.lib", fast = "build/flow/zsa_channel/views/zsa_channel_fast.lib" }

[[macro]]
name = "zsa_header"
lef = "build/flow/zsa_header/views/zsa_header.lef"
gds = "build/flow/zsa_header/results/asap7/zsa_header/base/6_final.gds"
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
