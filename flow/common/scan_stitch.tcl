# Scan chain stitching by clock domain and location, after the first global placement and again after the clock tree

set block [ord::get_db_block]
set db [ord::get_db]

# chains
# A scan_in port whose net reaches a hardened block belongs to that block's
# own chain, which the block stitches itself, so it is left alone here.
proc reaches_block {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    if {[$bterm getNet] eq "NULL"} {
      error "scan_stitch: no net on [$bterm getName]"
    }
    if {![reaches_block [$bterm getNet]]} {
      lappend chains $index
    }
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "scan_stitch: the design has no scan_in ports of its own"
}

# clock domains
# Each scan flop's clock is traced back through buffers and clock gates to
# its clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  error "scan_stitch: no clock port found behind [[$iterm getInst] getName]"
}

# Spare flops stay off the chains, with their scan pins tied, so that using
# one in a change in metal only never touches a chain.
set exclude {spare_*}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  lappend exclude {*}$::env(SCAN_EXCLUDE)
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops [clock_port [$inst findITerm CLK]] [list $inst $x $y]
}

# SCAN_CHAIN_CLOCKS gives each clock port its chains, such as
# "clk {40 41 42 43} hclk {44}". A level with a single clock needs none.
if {[info exists ::env(SCAN_CHAIN_CLOCKS)] && $::env(SCAN_CHAIN_CLOCKS) ne ""} {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
} elseif {[dict size $flops] == 1} {
  set chain_clocks [dict create [lindex [dict keys $flops] 0] $chains]
} else {
  error "scan_stitch: scan flops on clocks [dict keys $flops], and no SCAN_CHAIN_CLOCKS"
}
foreach clock [dict keys $flops] {
  if {![dict exists $chain_clocks $clock]} {
    error "scan_stitch: [llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}
set assigned [lsort -integer [concat {*}[dict values $chain_clocks]]]
if {$assigned ne $chains} {
  error "scan_stitch: chains $assigned assigned to clocks, but the level's own are $chains"
}

# A flop whose D comes straight from a flop of another clock is the first
# stage of a synchronizer, and no chain may end on it.
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      return [expr {[clock_port [$driver findITerm CLK]] ne $clock}]
    }
  }
  return 0
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

dict for {clock members} $chain_clocks {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: chains $members on $clock, which clocks no scan flop"
  }
  set domain [lsort -integer -index 1 [dict get $flops $clock]]
  if {[llength $domain] < [llength $members]} {
    error "scan_stitch: [llength $domain] scan flops on $clock for [llength $members] chains"
  }

  # Each chain takes one vertical band of the domain's flops, bands in the
  # order of the chains' scan_in pins from west to east. It runs south down
  # the band's west half and back north up its east half, so both ends stay
  # near the pins when these are on the north edge.
  set ordered {}
  foreach chain $members {
    set pin_x [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
    lappend ordered [list $chain $pin_x]
  }
  set ordered [lmap entry [lsort -integer -index 1 $ordered] {lindex $entry 0}]
  set per_chain [expr {([llength $domain] + [llength $ordered] - 1) / [llength $ordered]}]

  set band_index 0
  foreach chain $ordered {
    set band [lrange $domain [expr {$band_index * $per_chain}] [expr {($band_index + 1) * $per_chain - 1}]]
    incr band_index

    # Flops on one clock net follow each other, so that once the tree stands
    # most links join registers of one leaf buffer and need no hold buffer.
    # The groups of each half go in the order of their mean height. Before
    # the tree a half holds one group or a few, and the order is by height.
    set middle [lindex [lsort -integer -index 1 $band] [expr {[llength $band] / 2}] 1]
    set groups {}
    foreach entry $band {
      lassign $entry flop x y
      set side [expr {$x < $middle ? "down" : "up"}]
      dict lappend groups [list $side [[[$flop findITerm CLK] getNet] getName]] $entry
    }
    set down {}
    set up {}
    dict for {key members} $groups {
      set height [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
      if {[lindex $key 0] eq "down"} {
        lappend down [list $height [lsort -integer -decreasing -index 2 $members]]
      } else {
        lappend up [list $height [lsort -integer -index 2 $members]]
      }
    }
    set order {}
    foreach group [concat [lsort -integer -decreasing -index 0 $down] [lsort -integer -index 0 $up]] {
      lappend order {*}[lindex $group 1]
    }
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      if {![first_stage [lindex $order $last 0] $clock]} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # chain input
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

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
    # Synthesis may give all tied ports one net, named after one of them, so
    # each port gets its own net, and none keeps a net named after another
    # port, which a netlist written from the layout would join to that port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      error "scan_stitch: no scan_out\[$chain\] port"
    }
    set port_net [$port getNet]
    set net_name [$port_net getName]
    if {[llength [$port_net getBTerms]] > 1 ||
        ($net_name ne [$port getName] && [$block findBTerm $net_name] ne "NULL")} {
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

    puts "Scan chain $chain on $clock: [llength $order] flops on [dict size $groups] clock nets"
  }
}

# Buffers that drove a scan input alone before the chains were stitched
# again are left without a load, and go.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

# Tie cells whose nets lost every load go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" &&
        [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# supplies of the new buffers
global_connect
