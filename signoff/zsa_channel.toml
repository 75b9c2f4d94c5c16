include = "signoff/zsa_channel.common.toml"

# The handed-off layout is the fix round's, the last repair stage on the
# routed channel. -D variant=eco reads the ECO round, whose parasitics the
# fix round reads, and -D variant=base the routed stage itself.
[vars]
variant = "eco_fix"

# The repair rounds resize cells, add buffers and reroute nets on the routed
# channel, and change no function, port or pin
[frozen]
start = "build/flow/zsa_channel/results/asap7/zsa_channel/base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the repair rounds mend setup, hold, slew and shorts on the routed database"

[files]
synth = "build/flow/zsa_channel/results/asap7/zsa_channel/base/1_2_yosys.v"
odb = "build/flow/zsa_channel/results/asap7/zsa_channel/$variant/6_final.odb"
gds = "build/flow/zsa_channel/results/asap7/zsa_channel/$variant/6_final.gds"
