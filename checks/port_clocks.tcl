# Clock arrival at the port registers and the clock insertion delay of one level at one corner

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts "PERIOD [get_full_name $clock] [get_property $clock period]"
}

# Mean of the early and late arrival of the rising clock edge, per clock.
proc arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2.0}]
  }
  return $found
}

proc flop_clock_pin {cell} {
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    return ""
  }
  return [get_pins -quiet [get_full_name $cell]/CLK]
}

# port registers
# Test controls and resets are left out: the resets reach every register and
# the test controls are constant in functional mode.
set excluded $::env(CHECK_EXCLUDE_PORTS)
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[lsearch -glob $excluded [regsub {\[.*} $name ""]] < 0} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[lsearch -glob $excluded [regsub {\[.*} $name ""]] < 0} {
    lappend outputs $port
  }
}

set port_pins [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set clock_pin [flop_clock_pin [get_cells -of_objects $pin]]
  if {$clock_pin ne ""} {
    dict set port_pins [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input" && [string match */CLK [get_full_name $pin]]} {
    set clock_pin [flop_clock_pin [get_cells -of_objects $pin]]
    if {$clock_pin ne ""} {
      dict set port_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
dict for {name pin} $port_pins {
  dict for {clock arrival} [arrivals $pin] {
    puts "PORTREG $clock $name $arrival"
  }
}

# insertion delay at every register and at the clock pins of hardened blocks
set insertion [dict create]
foreach cell [get_cells *] {
  set pin [flop_clock_pin $cell]
  if {$pin eq ""} {
    continue
  }
  dict for {clock arrival} [arrivals $pin] {
    dict lappend insertion $clock $arrival
  }
}
dict for {clock values} $insertion {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts "INSERTION $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]"
}
if {$::env(CHECK_BLOCK) ne ""} {
  foreach cell [get_cells -quiet -filter "ref_name == $::env(CHECK_BLOCK)" *] {
    dict for {clock arrival} [arrivals [get_pins [get_full_name $cell]/clk]] {
      puts "BLOCKPIN $clock [get_full_name $cell]/clk $arrival"
    }
  }
}
puts "PORTCLOCKS done"
