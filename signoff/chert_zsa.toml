include = "signoff/chert_zsa.limits.toml"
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
lef = "build/flow/snapshot/zsa_channel/views/zsa_channel.lef"
lib = { typical = "build/flow/snapshot/zsa_channel/views/zsa_channel_slow.lib", slow = "build/flow/snapshot/zsa_channel/views/zsa_channel_slow.lib", fast = "build/flow/snapshot/zsa_channel/views/zsa_channel_fast.lib" }

[[macro]]
name = "zsa_header"
lef = "build/flow/snapshot/zsa_header/views/zsa_header.lef"
lib = { typical = "build/flow/snapshot/zsa_header/views/zsa_header_slow.lib", slow = "build/flow/snapshot/zsa_header/views/zsa_header_slow.lib", fast = "build/flow/snapshot/zsa_header/views/zsa_header_fast.lib" }
