include = "signoff/zsa_header.common.toml"

# The database judged is the flow's last round, the one handed off: its swap
# round after the routed base and the ECO and fix rounds. An earlier round or
# stage is read with -D variant=NAME and -D stage=NAME, for the parasitics
# that each round reads from the one before.
[vars]
variant = "eco_swap"
stage = "6_final"

[files]
synth = "build/flow/zsa_header/results/asap7/zsa_header/base/1_2_yosys.v"
odb = "build/flow/zsa_header/results/asap7/zsa_header/$variant/$stage.odb"
gds = "build/flow/zsa_header/results/asap7/zsa_header/$variant/6_final.gds"
