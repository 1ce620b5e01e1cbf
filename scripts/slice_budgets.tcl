set report $::env(REPORT)
source [file join [file dirname [info script]] flat_read.tcl]
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# The slice's SDC applies its own clock uncertainty at its ports, so the top's
# is taken out of the requirements read here
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
sta::find_requireds

set clock [get_clocks clk]
set period [sta::time_sta_ui [$clock period]]

# PIN TIMES
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc finite {seconds} {
  return [expr {abs($seconds) < 1e-3}]
}

# Data arrivals by edge and side
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock *" [$path tag]] || ![finite [$path arrival]]} continue
        set time [ps [$path arrival]]
        if {[dict exists $found $edge $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $edge $side]]
        }
        dict set found $edge $side $time
      }
      $paths finish
    }
  }
  return $found
}

# Earliest setup or latest hold required time
proc requirement {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock *" [$path tag]] || ![finite [$path required]]} continue
    set time [ps [$path required]]
    if {$found eq ""} {
      set found $time
    } elseif {$side eq "max"} {
      set found [expr {min($found, $time)}]
    } else {
      set found [expr {max($found, $time)}]
    }
  }
  $paths finish
  return $found
}

# PORT NETS
# The slice netlist is flat, so the port's own net inside reaches its loads
proc inner_loads {hierarchical} {
  set loads {}
  set iterator [[[$hierarchical term] net] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_leaf]} {
      error "[get_full_name $pin]: hierarchy inside the slice"
    }
    if {[$pin is_load]} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

proc flat_net_pins {hierarchical} {
  set pins {}
  set iterator [[$hierarchical net] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc constant {pins} {
  foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      return "constant_$value"
    }
  }
  return ""
}

# PORT DELAYS
# Each returns the -max and -min delay, or the reason for none
proc input_delays {hierarchical mean} {
  set loads [inner_loads $hierarchical]
  if {![llength $loads]} {
    return unread
  }
  foreach pin $loads {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  set late ""
  set early ""
  foreach pin $loads {
    dict for {edge sides} [arrivals $pin] {
      if {[dict exists $sides max]} {
        set time [dict get $sides max]
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
      if {[dict exists $sides min]} {
        set time [dict get $sides min]
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      }
    }
  }
  if {$late eq "" || $early eq ""} {
    set reason [constant $loads]
    return [expr {$reason eq "" ? "no_arrival" : $reason}]
  }
  return [list [expr {$late - $mean}] [expr {$early - $mean}]]
}

# The requirement is carried back to the slice's driver from the loads outside
# only, as the driver may also feed slice logic. The slice's own run reads its
# reference register's late clock arrival for an output's setup check and the
# early one for hold, so outputs count from the mean late and early arrival;
# from the midpoint, the slice would gain half the derate spread on both.
proc output_delays {slice_name hierarchical mean spread period} {
  set drivers {}
  set outside {}
  foreach pin [flat_net_pins $hierarchical] {
    set inside [string match "$slice_name/*" [get_full_name $pin]]
    if {$inside && [$pin is_driver]} {
      lappend drivers $pin
    } elseif {!$inside && [$pin is_load]} {
      lappend outside $pin
    }
  }
  if {[llength $drivers] != 1} {
    return [expr {[llength $drivers] ? "several_drivers" : "undriven"}]
  }
  set driver [lindex $drivers 0]
  if {![llength $outside]} {
    return unloaded
  }
  set at_driver [arrivals $driver]
  if {![dict size $at_driver]} {
    set reason [constant $drivers]
    return [expr {$reason eq "" ? "no_arrival" : $reason}]
  }
  set setup ""
  set hold ""
  foreach pin $outside {
    set at_load [arrivals $pin]
    dict for {edge sides} $at_driver {
      if {![dict exists $at_load $edge]} continue
      set required [requirement $pin $edge max]
      if {$required ne "" && [dict exists $sides max]} {
        set wire [expr {[dict get $at_load $edge max] - [dict get $sides max]}]
        set time [expr {$required - $wire}]
        set setup [expr {$setup eq "" ? $time : min($setup, $time)}]
      }
      set required [requirement $pin $edge min]
      if {$required ne "" && [dict exists $sides min]} {
        set wire [expr {[dict get $at_load $edge min] - [dict get $sides min]}]
        set time [expr {$required - $wire}]
        set hold [expr {$hold eq "" ? $time : max($hold, $time)}]
      }
    }
  }
  if {$setup eq "" || $hold eq ""} {
    return not_captured
  }
  return [list [expr {$period + $mean + $spread - $setup}] [expr {$mean - $spread - $hold}]]
}

# MEAN CLOCK ARRIVAL
# Register clock arrivals as at_mean_arrival takes them, macros left out
proc half_spread {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set late {}
  set early {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    if {[lindex $key 0] eq $clock} {
      lappend late $time
    }
  }
  dict for {key time} [::clock_arrival::edges $vertex $edge min] {
    if {[lindex $key 0] eq $clock} {
      lappend early $time
    }
  }
  return [ps [expr {([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]) / 2}]]
}

set latencies [dict get [::clock_arrival::latencies $macro_masters] [get_name $clock]]
set means {}
foreach slice $slices {
  set slice_name [get_full_name $slice]
  set times {}
  set spreads {}
  dict for {pin corners} $latencies {
    if {![string match "$slice_name/*" [get_full_name $pin]]} continue
    if {[dict size $corners] != 1} {
      error "[get_full_name $pin]: clock arrivals at [dict size $corners] corners, expected one"
    }
    lappend times [ps [lindex [dict values $corners] 0]]
    lappend spreads [half_spread $pin [get_name $clock]]
  }
  if {![llength $times]} {
    error "$slice_name: no register on [get_name $clock]"
  }
  set count [llength $times]
  dict set means $slice_name [list [expr {[tcl::mathop::+ {*}$times] / $count}] \
    [expr {[tcl::mathop::+ {*}$spreads] / $count}] $count]
}

# TABLE
set handle [open $report w]
puts $handle "top $::env(TOP_OUT)"
puts $handle "slice $::env(SLICE_OUT)"
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "period [format %.2f $period]"
foreach slice $slices {
  set slice_name [get_full_name $slice]
  lassign [dict get $means $slice_name] mean spread registers
  puts $handle "mean $slice_name [format %.2f $mean] [format %.2f $spread] $registers"
  foreach hierarchical [get_pins -of_objects $slice] {
    set port [string range [get_full_name $hierarchical] [string length $slice_name/] end]
    set direction [get_property $hierarchical direction]
    if {$direction eq "input"} {
      set delays [input_delays $hierarchical $mean]
    } elseif {$direction eq "output"} {
      set delays [output_delays $slice_name $hierarchical $mean $spread $period]
    } else {
      error "$slice_name/$port: direction $direction"
    }
    if {[llength $delays] == 2} {
      lassign $delays late early
      puts $handle "port $slice_name $port $direction [format %.2f $late] [format %.2f $early]"
    } else {
      puts $handle "port $slice_name $port $direction - - $delays"
    }
  }
}
close $handle
