# Read-back of a written SDC in a plain timer, with only the netlist and Liberty

set design $::env(HANDOFF_DESIGN)
set sdc $::env(HANDOFF_SDC)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# ports that get a delay
# Each port delay reaches the timer through these two commands, one pin a
# call, so wrapping them lists the ports that the file constrains.
set delayed [dict create input {} output {}]
rename ::sta::set_input_delay_cmd ::handoff_input_delay
rename ::sta::set_output_delay_cmd ::handoff_output_delay
proc ::sta::set_input_delay_cmd {pin args} {
  dict set ::delayed input [get_full_name $pin] 1
  ::handoff_input_delay $pin {*}$args
}
proc ::sta::set_output_delay_cmd {pin args} {
  dict set ::delayed output [get_full_name $pin] 1
  ::handoff_output_delay $pin {*}$args
}

puts "handoff: read-back of $sdc starts"
if {[catch {read_sdc $sdc} message]} {
  puts "Error: $sdc: $message"
  exit 1
}
puts "handoff: read-back of $sdc ends"

# The file must name the same clocks and constrain as many ports as the
# session that wrote it, and every port but a clock's.
set expect [dict create]
set handle [open $::env(HANDOFF_EXPECT)]
foreach line [split [read $handle] \n] {
  if {[llength $line]} {
    dict set expect [lindex $line 0] [lrange $line 1 end]
  }
}
close $handle

set faults {}
set handle [open $sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*source\s} $line]} {
    lappend faults "sources another file: [string trim $line]"
  }
}
close $handle
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne [dict get $expect clocks]} {
  lappend faults "clocks $clocks, written from [dict get $expect clocks]"
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {[llength $inputs] != [dict get $expect inputs] || [llength $outputs] != [dict get $expect outputs]} {
  lappend faults "[llength $inputs] inputs and [llength $outputs] outputs, written with [dict get $expect inputs] and [dict get $expect outputs]"
}
foreach {direction ports} [list input $inputs output $outputs] {
  set missing [lmap port $ports {
    if {[dict exists $delayed $direction [get_full_name $port]]} continue
    get_full_name $port
  }]
  if {[llength $missing]} {
    lappend faults "[llength $missing] ${direction}s without a delay: [lrange $missing 0 4]"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "Error: $sdc: $fault"
  }
  exit 1
}
puts "handoff: $sdc reads back with clocks $clocks, [llength $inputs] input and [llength $outputs] output delays"
