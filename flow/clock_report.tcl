# Sourced by flow/flat_timing.tcl once the flat design, its parasitics and
# its constraints are read.
set insertion_limit 5.1
set skew_limit 0.8
set early_limit 0.3
set clock clk

# sinks
# Rising edges alone: a pin's arrival_max also holds the falling edge, half
# a period later. Skew takes the late arrival of the latest sink against the
# early arrival of the earliest, so it includes the derates.
set arrival {}
set early_arrival {}
set srams {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  dict set arrival $name [get_property $pin arrival_max_rise]
  dict set early_arrival $name [get_property $pin arrival_min_rise]
  set inst [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    dict lappend srams $inst $name
  }
}
if {![dict size $arrival]} {
  error "clock report: no register on $clock"
}
if {!$clock_tree} {
  puts "clock $clock at $corner: [dict size $arrival] sinks, not measured"
  puts "CLOCK FAIL at $corner: no clock tree, a clock net drives $widest pins and the clocks are ideal"
  exit 1
}

set latest -1e30
set earliest 1e30
dict for {name value} $arrival {
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock report: no clock arrival at $name"
  }
  if {$value > $latest} {
    set latest $value
    set latest_pin $name
  }
  set value [dict get $early_arrival $name]
  if {$value < $earliest} {
    set earliest $value
    set earliest_pin $name
  }
}
set skew [expr {$latest - $earliest}]

# SRAMs against the registers that take their read data
set worst_early -1e30
set worst_sram ""
dict for {sram pins} $srams {
  set sram_arrival 1e30
  foreach pin $pins {
    set sram_arrival [expr {min($sram_arrival, [dict get $arrival $pin])}]
  }
  set captures 0
  foreach output [get_pins -of_objects $sram -filter "direction == output"] {
    if {![string match *DOUT* [get_full_name $output]]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      foreach capture [get_pins -of_objects [get_cells -of_objects $load]] {
        set name [get_full_name $capture]
        if {![dict exists $arrival $name]} {
          continue
        }
        incr captures
        set early [expr {[dict get $arrival $name] - $sram_arrival}]
        if {$early > $worst_early} {
          set worst_early $early
          set worst_sram [get_full_name $sram]
        }
      }
    }
  }
  if {!$captures} {
    error "clock report: no register takes the read data of [get_full_name $sram]"
  }
}
if {![dict size $srams]} {
  set worst_early 0.0
  set worst_sram none
}

set report $::env(REPORTS)/clock_$corner.txt
file mkdir $::env(REPORTS)
set file [open $report w]
puts $file "corner $corner, clock $clock, [dict size $arrival] sinks, [dict size $srams] SRAMs"
puts $file "latest $latest at $latest_pin"
puts $file "earliest $earliest at $earliest_pin"
puts $file "SRAM earliest against its capture registers $worst_early at $worst_sram"
close $file

puts [format "clock %s at %s: %d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), SRAM early by %.3f ns (limit %.1f)" \
  $clock $corner [dict size $arrival] $latest $insertion_limit $skew $skew_limit $worst_early $early_limit]

set misses {}
if {$latest > $insertion_limit} {
  lappend misses "insertion [format %.3f $latest] ns"
}
if {$skew > $skew_limit} {
  lappend misses "skew [format %.3f $skew] ns"
}
if {$worst_early > $early_limit} {
  lappend misses "$worst_sram early by [format %.3f $worst_early] ns"
}
if {[llength $misses]} {
  puts "CLOCK FAIL at $corner: [join $misses {, }]"
  exit 1
}
puts "CLOCK PASS at $corner"
