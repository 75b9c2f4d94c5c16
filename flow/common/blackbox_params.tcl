# -----------------------------------------------------------------------------
# blackbox_params.tcl : drop slang's marker parameter on black boxes
# -----------------------------------------------------------------------------

# slang gives each black-boxed partition instance a parameter 's', which the
# netlist then writes and OpenSTA's Verilog reader refuses
setparam -unset s t:zsa_channel t:zsa_header
