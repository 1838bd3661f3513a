# Each changed net's worst setup and hold are listed, then every path through it is cut, and the margins
# are taken on what remains. A path launched or captured by a register whose clock passes a changed net
# counts as through it, and so does a port path of a clock whose tree holds a changed net and a path
# through a net coupled to a changed net's wire. The parasitics are read again after the constraints, as sign-off reads them,
# because the constraints' arrival queries leave reduced net models that their set_load does not reach.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ddn_top
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set corner $::env(CORNER)

# the worst path as {slack start end}, or empty; a path is read at once, since the next search frees it
proc worst {delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return {}
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc describe {found} {
  lassign $found slack start end
  format "%.6f ns from %s to %s" $slack $start $end
}

# changed nets by name; the netlist writes escaped brackets without their backslashes
set nets [dict create]
foreach net [get_nets *] {
  dict set nets [get_full_name $net] $net
}
set changed {}
set channel [open $::env(CHANGED_NETS)]
foreach line [split [read $channel] \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne ""} {
    lappend changed $name
  }
}
close $channel

# the instances whose clock a clock net reaches, through buffers, inverters and gates
proc clock_sinks {net} {
  set sinks {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $pin]
      set onward [lmap out [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        if {![sta::is_clock $out]} continue
        set out
      }]
      if {[llength $onward]} {
        foreach out $onward {
          lappend waiting [get_nets -of_objects $out]
        }
      } else {
        dict set sinks [get_full_name $instance] $instance
      }
    }
  }
  return [dict values $sinks]
}

# listed before the cut
set data_pins {}
set clocked {}
set absent 0
set clock_nets 0
foreach name $changed {
  if {![dict exists $nets $name]} {
    puts "changed $corner: $name absent"
    incr absent
    continue
  }
  set net [dict get $nets $name]
  set pins [get_pins -quiet -of_objects $net]
  set clock 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  if {$clock} {
    incr clock_nets
    set sinks [clock_sinks $net]
    lappend clocked {*}$sinks
    set through [list -from $sinks]
    set into [list -to $sinks]
    puts "changed $corner: $name clock net of [llength $sinks] sinks"
  } else {
    lappend data_pins {*}$pins
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      lappend data_pins {*}$port
    }
    set through [list -through $net]
    set into {}
  }
  foreach {kind delay} {setup max hold min} {
    set path [worst $delay {*}$through]
    if {[llength $into]} {
      set other [worst $delay {*}$into]
      if {$path eq "" || ($other ne "" && [lindex $other 0] < [lindex $path 0])} {
        set path $other
      }
    }
    if {$path eq ""} {
      puts "changed $corner: $name $kind no path"
    } else {
      puts "changed $corner: $name $kind [describe $path]"
    }
  }
}
set clocked [lsort -unique $clocked]

# A port budget counts from the register nearest the mean arrival at its clock's registers, so a change
# on a clock's tree moves the budget of every port of that clock; those port paths count as through it.
set budget_ports {clk {s_axis_* m_axis_* scan_in* scan_out*} hclk {h* irq scan_in* scan_out*}}
set clocked_names [lmap sink $clocked { get_full_name $sink }]
foreach {clock patterns} $budget_ports {
  set moved 0
  foreach sink [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    if {[get_full_name [get_cells -of_objects $sink]] in $clocked_names} {
      set moved 1
      break
    }
  }
  if {!$moved} {
    continue
  }
  set ports [lmap port [get_ports $patterns] { expr {[get_full_name $port] eq $clock ? [continue] : $port} }]
  set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  foreach {kind delay} {setup max hold min} {
    set path [worst $delay -from $inputs]
    set other [worst $delay -to $outputs]
    if {$path eq "" || ($other ne "" && [lindex $other 0] < [lindex $path 0])} {
      set path $other
    }
    puts "changed $corner: budget_$clock $kind [expr {$path eq {} ? {no path} : [describe $path]}]"
  }
  foreach port $ports {
    lappend data_pins {*}[get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]
  }
}
# Nets that share coupling capacitance with a changed net's wire, before or after the change, are
# moved by it too: their paths are listed together and set apart.
if {[info exists ::env(NEIGHBOUR_NETS)]} {
  set channel [open $::env(NEIGHBOUR_NETS)]
  set coupled {}
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne "" && [dict exists $nets $name]} {
      lappend coupled {*}[get_pins -quiet -of_objects [dict get $nets $name]]
    }
  }
  close $channel
  foreach {kind delay} {setup max hold min} {
    set path [worst $delay -through $coupled]
    puts "changed $corner: coupled_nets $kind [expr {$path eq {} ? {no path} : [describe $path]}]"
  }
  lappend data_pins {*}$coupled
}
puts "margins $corner: [llength $changed] changed nets, $clock_nets on a clock with [llength $clocked] sinks, $absent absent"

# the cut
if {[llength $data_pins]} {
  set_disable_timing $data_pins
}
# an instance's disabled arcs leave its timing checks, so its pins are cut too, which ends the paths
# captured there
if {[llength $clocked]} {
  set_disable_timing $clocked
  set_disable_timing [get_pins -of_objects $clocked -filter "direction == input"]
}

# setup and hold of each clock, and hold into the SRAMs' data inputs
foreach clock {clk hclk} {
  foreach {kind delay} {setup max hold min} {
    set path [worst $delay -path_group $clock]
    if {$path eq ""} {
      puts "margins $corner: FAIL, no $kind path of $clock"
      exit 1
    }
    puts "margins $corner: $clock $kind [describe $path]"
  }
}
set data_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist" *]] {
  if {[string match {A_DIN*} [get_property $pin lib_pin_name]]} {
    lappend data_inputs $pin
  }
}
set path [worst min -to $data_inputs]
if {$path eq ""} {
  puts "margins $corner: FAIL, no timed path into [llength $data_inputs] SRAM data inputs"
  exit 1
}
puts "margins $corner: sram data hold [describe $path]"
