include = "signoff/zsa_channel.common.toml"

# The database judged: the routed one, or an earlier stage's with -D stage=NAME
[vars]
stage = "6_final"

[files]
synth = "build/flow/zsa_channel/results/asap7/zsa_channel/base/1_2_yosys.v"
odb = "build/flow/zsa_channel/results/asap7/zsa_channel/base/$stage.odb"
gds = "build/flow/zsa_channel/results/asap7/zsa_channel/base/6_final.gds"
