# lrb_top constraints in ps and fF, for the func, func938 and shift modes

# mode
# Sign-off and the hand-off name their mode. The flow names none and closes
# the faster grade.
set mode func938
set flow_run 1
foreach name {::env(SIGNOFF_MODE) ::SIGNOFF_MODE} {
  if {[info exists $name]} {
    set mode [set $name]
    set flow_run 0
  }
}
if {$mode ni {func func938 shift}} {
  error "lrb_top.sdc: unknown mode $mode"
}

# core clock
set core_period [dict get {func 1250 func938 1066.6 shift 10000} $mode]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock
if {$mode eq "shift"} {
  set fabric_period 10000
} else {
  set fabric_period 2500
}
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# test controls
# Case analysis holds scan_en and test_mode for the mode: both 0 in functional
# operation, both 1 while the chains shift. The flow leaves test_mode free.
# In test mode the reset synchronizers' bypass takes rst_n and hresetn
# straight to every register's reset, and that path must meet the 1,066.6 ps
# bound of the resets in shift mode, which the flow doesn't time otherwise.
# test_mode is static, so the flow times none of its own paths.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$flow_run} {
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -from [get_ports test_mode]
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
# It is seen here only when the lanes are timed flat.
set rams [get_lib_cells -quiet */fakeram_32x46]
if {[llength $rams]} {
  set_timing_derate -early -cell_delay 0.90 $rams
  set_timing_derate -late -cell_delay 1.10 $rams
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# clock domain crossings
# The core and fabric clocks are asynchronous. Every path between them goes
# through a two-flop synchronizer or is held stable by the request and
# acknowledge handshake, so setup is bounded to one core period of the faster
# grade without clock latency, in every mode, and hold is not checked.
set crossing_bound 1066.6
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same reason, fabric to core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Port delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set resets [get_ports {rst_n hresetn}]
set fabric_inputs [get_ports -filter "direction == input" ahb_*]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set north_inputs [get_ports {dec_valid* dec_uop*}]
set north_outputs [get_ports -filter "direction == output" dec_*]
set south_inputs [get_ports -filter "direction == input" ren_*]
set south_outputs [get_ports {ren_valid* ren_uop* ren_map_request}]
set exit_outputs [get_ports ren_exit_*]
set east_inputs [get_ports bru_*]

# Chain 44 holds the fabric domain's flops, so its ends are timed on hclk and
# every other chain's on clk.
set test_inputs [get_ports {scan_en test_mode}]
set test_outputs {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend test_inputs [get_ports "scan_in\[$chain\]"]
  lappend test_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_inputs [get_ports {scan_in[44]}]
set fabric_scan_outputs [get_ports {scan_out[44]}]

# resets
# rst_n and hresetn are asserted asynchronously and released through the
# two-flop reset synchronizers, so they have no clock of their own. Their
# paths to the synchronizers and, in test mode, through the bypass are bounded
# like the crossings, without clock latency, and hold is not checked. hresetn
# also resets the AHB slave's bus side directly, since AHB-Lite releases it
# after an hclk edge, and the same bound covers those paths.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

if {$mode eq "shift"} {
  # scan shift, 10 ns tester cycle on every port
  set core_inputs [concat $north_inputs $south_inputs $east_inputs $test_inputs]
  set core_outputs [concat $north_outputs $south_outputs $exit_outputs $test_outputs]
  set_input_delay {*}$core -max 3000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 3000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$fabric -max 3000 [concat $fabric_inputs $fabric_scan_inputs]
  set_input_delay {*}$fabric -min 0 [concat $fabric_inputs $fabric_scan_inputs]
  set_output_delay {*}$fabric -max 3000 [concat $fabric_outputs $fabric_scan_outputs]
  set_output_delay {*}$fabric -min 0 [concat $fabric_outputs $fabric_scan_outputs]
} else {
  # The neighbours north and south keep their share of the core period (40%
  # in, 44.8% out, 50% for the exit map), computed here since a figure rounded
  # down misses the budget. The branch unit's wires across the core and the
  # fabric clock don't change with the grade, so those keep their nanoseconds.
  set input_share [expr {0.400 * $core_period}]
  set output_share [expr {0.448 * $core_period}]
  set exit_share [expr {0.500 * $core_period}]

  # west edge, AHB-Lite on the fabric clock
  set_input_delay {*}$fabric -max 1250 $fabric_inputs
  set_input_delay {*}$fabric -min 0 $fabric_inputs
  set_output_delay {*}$fabric -max 1250 $fabric_outputs
  set_output_delay {*}$fabric -min 0 $fabric_outputs

  # north edge, decoders
  set_input_delay {*}$core -max $input_share $north_inputs
  set_input_delay {*}$core -min 0 $north_inputs
  set_output_delay {*}$core -max $output_share $north_outputs
  set_output_delay {*}$core -min 0 $north_outputs

  # south edge, renamer
  set_input_delay {*}$core -max $input_share $south_inputs
  set_input_delay {*}$core -min 0 $south_inputs
  set_output_delay {*}$core -max $output_share $south_outputs
  set_output_delay {*}$core -min 0 $south_outputs
  set_output_delay {*}$core -max $exit_share $exit_outputs
  set_output_delay {*}$core -min 0 $exit_outputs

  # east edge, branch unit
  set_input_delay {*}$core -max 690 $east_inputs
  set_input_delay {*}$core -min 0 $east_inputs

  # scan ports
  set_input_delay {*}$core -max $input_share $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  set_output_delay {*}$core -max $output_share $test_outputs
  set_output_delay {*}$core -min 0 $test_outputs
  # The fabric chain's ports are on hclk. In func938 their budgets are
  # shares of its period, like every other port's there, and in func they
  # keep the core's figures. The flow closes func938, so it reads the same
  # shares as sign-off.
  if {$mode eq "func938"} {
    set fabric_scan_input [expr {0.400 * $fabric_period}]
    set fabric_scan_output [expr {0.448 * $fabric_period}]
  } else {
    set fabric_scan_input $input_share
    set fabric_scan_output $output_share
  }
  set_input_delay {*}$fabric -max $fabric_scan_input $fabric_scan_inputs
  set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
  set_output_delay {*}$fabric -max $fabric_scan_output $fabric_scan_outputs
  set_output_delay {*}$fabric -min 0 $fabric_scan_outputs
}
