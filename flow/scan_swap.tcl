# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
load_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Refuse latches, which have no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__dl[rx]} $master]} {
    error "[$inst getName] is a latch ($master), which cannot join a scan chain"
  }
}

# Replace each flop by its scan twin under the same name, since the twin has two more pins
set swapped 0
array set by_master {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "$master has no scan twin"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
  incr by_master($master)
}

# Report the swap
foreach master [lsort [array names by_master]] {
  puts [format "  %-28s %6d" $master $by_master($master)]
}
puts "Swapped $swapped flops for their scan twins"

save_stage scan_swap
