include = "signoff/zsa_channel.limits.toml"
design = "designs/zsa_channel.json"

[[macro]]
name = "fakeram_256x64"
