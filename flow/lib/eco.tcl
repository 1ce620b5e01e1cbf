source [file join flow $::env(LEVEL) setup.tcl]
source [file join flow lib hold.tcl]

# POST-ROUTE REPAIR
# Timing is repaired on the routed database with its extracted wires. Only
# cells that repair adds, resizes or moves are placed again, and only their
# nets are routed again; every other wire stays as the router left it.
open_stage 5_3_fill.odb {slow fast} 1
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
  global results platform_dir
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef [file join $results $name.spef]
  read_spef [file join $results $name.spef]
}

proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Extraction drops the router's patches, so the database is written before
# it, and again only if a repair round changes it. Written after it, the
# slice lost about 15,000 patches and sign-off found them as corner spacing
# errors.
save_stage 5_4_eco.odb
extract_routed 5_3_fill
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 5 -digits 1 > [file join $reports eco_paths_before.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports eco_hold_paths_before.txt]

# ECO_REPAIR=0 leaves a route that was cut short as it is: its wires would
# be routed again by every repair round
set rounds 0
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {$repair && ($setup_before < 0 || $hold_before < 0)} {
  set before [placement_state]
  set fill_masters {}
  foreach cell $fill_cells {
    foreach flavour {R L SL} {
      lappend fill_masters [regsub {_R$} $cell _$flavour]
    }
  }
  remove_fillers
  global_route -start_incremental
  # Buffering rebuilds a net's tree from global routes, which a database read
  # back from disk does not match (RSZ-0074 on the slice), so setup is
  # repaired by sizing and pin swaps alone
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -skip_buffering -skip_gate_cloning
  repair_hold_with_delay_cells 0

  # Cells that repair left as they were are locked while the new and resized
  # ones are legalized, so that only those move and their neighbours' wires
  # stay valid
  set locked {}
  dict for {name state} [placement_state] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a cell that is new, resized or moved go, so that the
  # router connects those nets again
  set after [placement_state]
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "cells changed: [expr {[dict size $after] - [dict size $before]}] added, nets routed again: [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc [file join $reports eco_drc.rpt] -save_guide_updates -verbose 1
  filler_placement $fill_masters
  global_connect
  check_antennas -report_file [file join $reports eco_antennas.txt]
  incr rounds
  extract_routed 5_4_eco
}

# REPORTS
set handle [open [file join $reports eco.txt] w]
puts $handle [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
puts $handle [format "after %d repair rounds: setup %.1f ps, hold %.1f ps" $rounds \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $handle
report_checks -path_delay max -group_path_count 5 -digits 1 > [file join $reports eco_paths.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports eco_hold_paths.txt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

if {$rounds > 0} {
  save_stage 5_4_eco.odb
}
