# Scan chain stitching by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Each chain takes one vertical band of the block, in step with its scan_in
# and scan_out pins on the north edge. It runs south down the band's west
# half and back north up its east half, so both ends stay near the pins.
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "scan_stitch: the design has no scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < [llength $chains]} {
  error "scan_stitch: $count scan flops for [llength $chains] chains"
}

set flops [lsort -integer -index 1 $flops]
set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

foreach chain $chains {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $band $half end]]
  set order [concat $down $up]

  # chain input
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    error "scan_stitch: no net on scan_in\[$chain\]"
  }

  foreach entry $order {
    set flop [lindex $entry 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # chain output
  # The RTL ties scan_out low. The tie cell goes, and a buffer from the last
  # flop drives the port, so that the port's load stays off the flop's net.
  # Where the flow has already put a buffer at the port, that buffer serves.
  # Synthesis may give all tied ports one net, so each port gets its own.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {[llength [$port_net getBTerms]] > 1} {
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $port_net
  }
  set port_buffer "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set port_buffer $driver
      } else {
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  if {$port_buffer eq "NULL"} {
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$port_buffer findITerm Y] connect $port_net
    $port_buffer setLocation {*}[[lindex $order end 0] getLocation]
    $port_buffer setPlacementStatus PLACED
  }
  set buffer_input [$port_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous

  # A tie cell left without a load goes.
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }

  puts "Scan chain $chain: [llength $order] flops"
}

# supplies of the new buffers
global_connect
