# Column constraints

# Pick the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset, so it gets the func
# clocks with scan_en free, and the shift paths get hold repair as well.
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
switch -- $mode {
  "" -
  func {
    set core_period 709
    set fabric_period 1000
  }
  shift {
    set core_period 10000
    set fabric_period 10000
  }
  default {
    error "zeb_column.sdc: unknown mode '$mode'"
  }
}

# Compute clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock, asynchronous to clk_core
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because the kit has only a typical view of them
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable by mode
if {$mode eq "func"} {
  # Hold scan_en low in functional mode, so flops take D and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold scan_en high in shift mode, so every flop takes SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
# Set SDC_VIEWS=1 to leave out the drivers while the timing views are written, because
# write_timing_model adds the driver's delay to every arc of the view.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Fill and result streams
# The fabric router takes 380 ps of the 1000 ps fabric period on each side.
set stream_budget [expr {0.38 * $fabric_period}]
set stream_inputs [get_ports {fill_valid fill_data* result_ready}]
set stream_outputs [get_ports {fill_ready result_valid result_data*}]
set_input_delay {*}$fabric_outside -max $stream_budget $stream_inputs
set_input_delay {*}$fabric_outside -min 0 $stream_inputs
set_output_delay {*}$fabric_outside -max $stream_budget $stream_outputs
set_output_delay {*}$fabric_outside -min 0 $stream_outputs

# Scan chains
# Chains 0 to 7 enter u_tile0 right below the north edge, and chain 8 holds the clk_fabric
# registers. A scan input of chains 0 to 7 runs straight to a u_tile0 pin, whose own
# constraints keep 40% of the period inside the tile, so the outside gets 40% and the wire
# from the north edge to the tile the 20% between. Scan outputs leave column registers and
# keep 60% outside, as at the tile pins.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_in_budget [expr {0.4 * $core_period}]
set core_scan_budget [expr {0.6 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_in_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan input 8 has the same budget as the others, as the sign-off port limits give one for all.
set fabric_scan_in_budget [expr {0.4 * $fabric_period}]
set fabric_scan_budget [expr {0.6 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $fabric_scan_in_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# Clock crossings and reset pins
# clk_core and clk_fabric are never grouped, so every path between them is timed or bounded.
# Each bound is the shorter period, counted from the launching register without clock latency.
set crossing_bound [expr {min($core_period, $fabric_period)}]

# Reset pins
# Bound the reset pins, because they are asynchronous and go only into reset synchronizers.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}] $crossing_bound
# Leave the hold of the reset pins untimed, because they are asynchronous pins into reset synchronizers.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Synchronizer first stages
# Each first stage takes one Gray pointer bit or one reset handshake level from the other clock.
set first_stages [get_pins {
  u_fill_fifo.u_write_to_read.stage*/D
  u_fill_fifo.u_read_to_write.stage*/D
  u_result_fifo.u_write_to_read.stage*/D
  u_result_fifo.u_read_to_write.stage*/D
  u_reset_ctrl.u_core_to_fabric.stage*/D
  u_reset_ctrl.u_fabric_to_core.stage*/D
}]
# Bound the paths into the synchronizers, because their first stages sample another clock.
set_max_delay -ignore_clock_latency -to $first_stages $crossing_bound
# Leave the hold into the synchronizers untimed, because their first stages sample another clock.
set_false_path -hold -to $first_stages

# FIFO words
# A word is written on one clock and read on the other, only after its Gray pointer has been
# through a synchronizer, so it is stable while it is read.
set fill_words [get_cells u_fill_fifo.entry*]
set result_words [get_cells u_result_fifo.entry*]
# Bound the fill FIFO's read paths, because its words are written on clk_fabric and read on clk_core.
set_max_delay -ignore_clock_latency -from $fill_words -to [get_clocks clk_core] $crossing_bound
# Leave the hold of the fill FIFO's read paths untimed, because its words are held still while read.
set_false_path -hold -from $fill_words -to [get_clocks clk_core]
# Bound the result FIFO's read paths, because its words are written on clk_core and read on clk_fabric.
set_max_delay -ignore_clock_latency -from $result_words -to [get_clocks clk_fabric] $crossing_bound
# Leave the hold of the result FIFO's read paths untimed, because its words are held still while read.
set_false_path -hold -from $result_words -to [get_clocks clk_fabric]

# Scan enable in the flow
# The flow times scan_en only to size its buffer tree. It is static in both modes, and sign-off
# holds it by case analysis.
if {$mode eq ""} {
  set_input_delay -clock clk_core 0 [get_ports scan_en]
  # Bound scan_en to one shift period, because it changes only between shift and capture, which
  # run at 10 ns, and a one-period bound at 709 ps only buys buffers that no mode needs.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] 10000
  # Leave the hold of scan_en untimed, because it is static in both modes.
  set_false_path -hold -from [get_ports scan_en]
}
