include = "signoff/chert_zsa.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
