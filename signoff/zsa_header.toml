include = "signoff/zsa_header.limits.toml"
design = "designs/zsa_header.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
