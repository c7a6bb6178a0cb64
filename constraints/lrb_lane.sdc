# lrb_lane constraints in ps and fF, for the func, func938 and shift modes

# mode
# The flow closes the faster grade, so it is the default.
set mode func938
foreach mode_source {::env(SIGNOFF_MODE) ::SIGNOFF_MODE} {
  if {[info exists $mode_source]} {
    set mode [set $mode_source]
  }
}
if {$mode ni {func func938 shift}} {
  error "lrb_lane.sdc: unknown mode $mode"
}

# core clock
set period [dict get {func 1250 func938 1066.6 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test controls
# Case analysis holds scan_en and test_mode for the mode: both 0 in functional
# operation, both 1 while the chains shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macro has only a typical view, so its delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_32x46]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inner_inputs [get_ports {cmd_* dep_* rst_n lane_index* scan_en test_mode}]
set north_inputs [get_ports {dec_valid dec_uop*}]
set scan_inputs [get_ports scan_in*]
set capture_outputs [get_ports cap_data*]
set south_outputs [get_ports {ren_valid ren_uop*}]
set exit_outputs [get_ports ren_exit_map*]
set scan_outputs [get_ports scan_out*]

# north hold margin
# The top has no room for a hold buffer between its die-edge ports and the
# lane's north pins (dec_valid, dec_uop and scan_in), so the lane repairs
# hold on those inputs with 20 ps in hand. The top's clock reaches the lanes
# with a spread, the top's last runs missed hold at dec_uop lane pins by
# 3.7 ps (SS) and 9.5 ps (FF), and flat timing reads hold inside a block 4 to
# 6 ps worse than the block alone.
set north_hold_margin -20

# scan shift, 10 ns tester cycle on every port
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min $north_hold_margin $scan_inputs
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Budgets that the top gives as a share of the core period are computed
  # from it here. The corridor's wires, the 50 ps from the top's edge ports to
  # the inset pins and the lane's own part of the capture paths don't change
  # with the grade, so they keep their picoseconds.
  set north_budget [expr {0.400 * $period + 50}]
  set south_budget [expr {0.448 * $period + 50}]
  set exit_budget [expr {0.500 * $period + 50}]
  set scan_input_budget [expr {0.400 * $period}]
  set scan_output_budget [expr {0.448 * $period}]

  # inner edge, from and to the top over the corridor
  set_input_delay {*}$outside -max 400 $inner_inputs
  set_input_delay {*}$outside -min 0 $inner_inputs

  # Lane 0's loop-start bit of cap_data is used by the top in the cycle it
  # arrives, for the speculative row decision, so every cap_data bit must
  # reach the pin within 350 ps of the clock edge.
  set_output_delay {*}$outside -max [expr {$period - 350}] $capture_outputs
  set_output_delay {*}$outside -min 0 $capture_outputs

  # north edge, decoder slot through the top's port buffer
  set_input_delay {*}$outside -max $north_budget $north_inputs
  set_input_delay {*}$outside -min $north_hold_margin $north_inputs

  # south edge, renamed micro-op and exit map slice to the top's port buffers
  set_output_delay {*}$outside -max $south_budget $south_outputs
  set_output_delay {*}$outside -min 0 $south_outputs
  set_output_delay {*}$outside -max $exit_budget $exit_outputs
  set_output_delay {*}$outside -min 0 $exit_outputs

  # scan ports, straight under the top's own scan ports
  # The lane's timing views are written in this mode, and the top times
  # its scan_in paths against them in both modes, so scan_in keeps the
  # north margin here too. With 0 the top missed hold into the lane's
  # scan_in pins at FF by 4 to 6 ps.
  set_input_delay {*}$outside -max $scan_input_budget $scan_inputs
  set_input_delay {*}$outside -min $north_hold_margin $scan_inputs
  set_output_delay {*}$outside -max $scan_output_budget $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # The slot's valid runs through the lane from its north pin to the inner
  # edge, and the lane keeps 165 ps of it. What is left after the north
  # budget and the uncertainty goes to the corridor and the top's take
  # decision (500 ps at 1,250 ps, 390 ps at 1,066.6 ps).
  set_output_delay {*}$outside -max [expr {$period - $north_budget - 35 - 165}] [get_ports cap_slot_valid]
  set_output_delay {*}$outside -min 0 [get_ports cap_slot_valid]
}
