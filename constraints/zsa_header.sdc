# -----------------------------------------------------------------------------
# zsa_header.sdc : header partition constraints for every mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF. SIGNOFF_MODE selects func or shift; the flow
# sets no mode and leaves scan_en free, so that repair sees shift paths too.
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# =============================================================================
# Clock clk
# =============================================================================

set clk_period [expr {$mode eq "shift" ? 5000.0 : 888.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# =============================================================================
# Test mode
# =============================================================================

# Functional mode holds the scan enable low
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds the scan enable high
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# In the flow, scan_en is free but changes only under the 5 ns shift clock, so
# its paths get five core periods. The sign-off modes hold it constant instead.
if {$mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# =============================================================================
# Port electrical
# =============================================================================

set_load 4 [all_outputs]

# Timing views are written without the driver, which would be counted into every arc
if {![info exists ::env(ZSA_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The data and tag SRAMs have only a typical view, so they carry 10% in place of 5%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# =============================================================================
# Boundary budget
# =============================================================================

# Every port is registered inside the partition, which keeps 35% of the period
# on a boundary path. The outside gets the other 65%: 0.65 x 888 = 577.2 ps.
# Shift mode gives the outside 45% of the 5 ns period: the top keeps 40% outside
# its own ports, and the rest covers its buffers between port and partition pin.
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "shift" ? 0.45 * $clk_period : 0.65 * $clk_period}]

# Functional inputs leave top registers beside the header, and several select
# wide registers here (rsp_ready a 263-bit output hold), so they get 55%
# outside (488.4 ps) and 45% inside
set input_budget [expr {$mode eq "shift" ? $budget : 0.55 * $clk_period}]

# Hold budget of the functional inputs: each arrives at least 20 ps after
# the mean clock arrival. Every one leaves a top register beside the header,
# whose clock-to-output and wire the top adds after the common mean. On the
# placed 1.56:1 outline the earliest arrival at each input group of the
# header was 42 ps (req_data) to 148 ps (OPEN lane 0) after the header's mean
# register arrival at FF, at global route (run zsa_header-grt-7), which
# leaves 22 ps or more to the top. With a budget of 0, the header's own hold
# repair put about 2,900 buffers on these inputs in the 20 um along its west
# edge, where its route then stuck. The specification's section 8.3 gives the
# budget, and the flat check holds the top to it.
set input_hold_budget 20.0

# OPEN lanes, request and response ports
set north_in  [get_ports -filter "direction == input" {open* req_* rsp_*}]
set north_out [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay {*}$outside -max $input_budget $north_in
set_input_delay {*}$outside -min $input_hold_budget $north_in
set_output_delay {*}$outside -max $budget $north_out
set_output_delay {*}$outside -min 0 $north_out

# L2 port and register bus
set west_in  [get_ports -filter "direction == input" {mem_* cfg_*}]
set west_out [get_ports -filter "direction == output" {mem_* cfg_*}]
set_input_delay {*}$outside -max $input_budget $west_in
set_input_delay {*}$outside -min $input_hold_budget $west_in
set_output_delay {*}$outside -max $budget $west_out
set_output_delay {*}$outside -min 0 $west_out

# Reset, already synchronized by the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
