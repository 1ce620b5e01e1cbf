# SCAN FLOP SWAP
# DFFHQN and DFFLQN become the SDFH and SDFL of the same drive and flavour.
# Both sides have QN only, so D, CLK and QN keep their nets unchanged. Until
# the chains are stitched, SI takes the flop's own QN, a short local loop in
# place of one tie or port net that every flop would load.
proc swap_scan_flops {enable_port exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "no net $enable_port"
  }
  set swapped 0
  set without_twin {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
      if {[string match DFF* $master]} {
        lappend without_twin "$name ($master)"
      }
      continue
    }
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master"
    }

    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    if {![dict exists $nets QN]} {
      error "$name drives nothing"
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  if {[llength $without_twin]} {
    error "flops without a scan twin: [lrange $without_twin 0 9]"
  }
  puts "Scan flops swapped: $swapped"
  return $swapped
}
