# Port buffers for the top's own ports

# Every port that switches gets a buffer between it and the logic, except
# the clock inputs, which the tree takes, and the ports that share a lane
# pin's shape, whose nets leave no room for one. The buffers are kept from
# repair, which would otherwise take out those that gain no time.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set clock_ports {clk hclk}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc reaches_lane {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports || [$net isDoNotTouch] || [reaches_lane $net]} {
    continue
  }
  set label [string map {[ _ ] {}} "port_buffer_$name"]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 || ([llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]])} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master $label]
    set inner [odb::dbNet_create $block ${label}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || ([is_buffer [[lindex $drivers 0] getInst]] && [llength [$net getITerms]] == 1)} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master $label]
    set outer [odb::dbNet_create $block ${label}_net]
    $bterm disconnect
    $bterm connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  $buffer setDoNotTouch 1
  incr buffered
}
utl::report "Port buffers: $buffered"
