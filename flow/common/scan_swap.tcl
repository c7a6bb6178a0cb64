# Scan flop swap: every DFFHQNx<n> becomes SDFHx<n> of the same flavour, with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

# Synchronizer flops stay plain; a level lists their instances in SCAN_EXCLUDE.
set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  if {[excluded [$inst getName] $exclude]} {
    continue
  }

  # SDFHx4 exists too, so every drive has a twin with the same QN output.
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  incr swapped
}

# Every plain flop left must be one that SCAN_EXCLUDE names, such as a
# synchronizer stage or an asynchronously reset synchronizer flop, which has
# no scan twin.
set excluded 0
set left {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF} [[$inst getMaster] getName]]} {
    continue
  }
  if {[excluded [$inst getName] $exclude]} {
    incr excluded
  } else {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "scan_swap: [llength $left] flops without a scan twin are left, such as [lindex $left 0]"
}
puts "Scan swap: $swapped flops replaced by scan flops, $excluded excluded flops kept."
