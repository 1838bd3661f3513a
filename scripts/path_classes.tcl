foreach name {LEVEL LIB_FILES ODB_FILE SDC_FILE DDN_MODE PARASITICS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "path classes: $name is not set"
  }
}
set level $::env(LEVEL)
set designs {tile ddn_tile top ddn_top}
if {![dict exists $designs $level]} {
  error "path classes: LEVEL is '$level', not tile or top"
}
set delay max
if {[info exists ::env(PATH_DELAY)]} {
  set delay $::env(PATH_DELAY)
}
if {$delay ni {max min}} {
  error "path classes: PATH_DELAY is '$delay', not max or min"
}
foreach name {ODB_FILE SDC_FILE} {
  if {![file isfile $::env($name)]} {
    error "path classes: $name $::env($name) does not exist"
  }
}

# design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set design [[ord::get_db_block] getName]
if {$design ne [dict get $designs $level]} {
  error "path classes: $::env(ODB_FILE) holds $design, not the $level level"
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/../flow/common/wire_rc.tcl
set parasitics $::env(PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} elseif {[file isfile $parasitics]} {
  read_spef $parasitics
} else {
  error "path classes: PARASITICS is '$parasitics', neither placement, global_routing nor a SPEF file"
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pins_named {pins patterns} {
  lmap pin $pins { expr {[name_matches [get_property $pin name] $patterns] ? $pin : [continue]} }
}

proc must_find {what objects} {
  if {[llength $objects] == 0} {
    error "path classes: no $what in $::design"
  }
  return $objects
}

proc full_names {objects} {
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

# pin groups
set scan_inputs {scan_in*}
set scan_outputs {scan_out*}
set exchange_inputs {west_in* east_in*}
set exchange_outputs {west_out* east_out*}
set north_inputs {rst_n step win_* ctl_* cfg_*}
set north_outputs {wb_* res_*}

set gate_enables {}
foreach gate [get_cells -filter "is_clock_gate" *] {
  lappend gate_enables {*}[get_pins -of_objects $gate -filter "direction == input && is_clock == 0"]
}

if {$level eq "tile"} {
  set classes {scan_port exchange_out exchange_in strip_port_out strip_port_in internal}
  set queries [dict create \
    scan_port [list [list -from [must_find "scan inputs" [get_ports $scan_inputs]]] \
      [list -to [must_find "scan outputs" [get_ports $scan_outputs]]]] \
    exchange_out [list [list -to [must_find "exchange outputs" [get_ports $exchange_outputs]]]] \
    exchange_in [list [list -from [must_find "exchange inputs" [get_ports $exchange_inputs]]]] \
    strip_port_out [list [list -to [must_find "strip outputs" [get_ports $north_outputs]]]] \
    strip_port_in [list [list -from [must_find "strip inputs" [get_ports $north_inputs]]]] \
    internal [list [list -from [all_registers -clock_pins] -to [concat [all_registers -data_pins] $gate_enables]]]]
} else {
  set tiles [must_find "tile instances" [get_cells -filter "ref_name == ddn_tile" *]]
  set memories [must_find "SRAM macros" [get_cells -filter "is_memory" *]]
  set test_cells [must_find "memory test registers" \
    [get_cells -filter "is_sequential" {mbist.* *_stage.* *.sram.bist_fail*}]]
  set config_cells [must_find "configuration registers" [get_cells -filter "is_sequential" config_sync.*]]
  set tile_pins [get_pins -of_objects $tiles]
  set tile_names [full_names $tiles]
  set memory_names [full_names $memories]
  set test_names [full_names $test_cells]
  set config_names [full_names $config_cells]

  # the top's own clk registers and clock gates
  set top_clock_pins {}
  set top_data_pins {}
  foreach cell [all_registers -clock clk -cells] {
    if {![get_property $cell is_macro]} {
      lappend top_clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
    }
  }
  foreach pin [concat [all_registers -clock clk -data_pins] $gate_enables] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend top_data_pins $pin
    }
  }

  set classes {scan_port hclk memory_test configuration sram_read sram_write exchange strip_port_out strip_port_in
    other_internal}
  set queries [dict create \
    scan_port [list [list -from [must_find "scan inputs" [get_ports $scan_inputs]]] \
      [list -to [must_find "scan outputs" [get_ports $scan_outputs]]] \
      [list -to [must_find "tile scan inputs" [pins_named $tile_pins $scan_inputs]]] \
      [list -through [must_find "tile scan outputs" [pins_named $tile_pins $scan_outputs]]]] \
    hclk [list [list -to [must_find "clock hclk" [get_clocks hclk]]]] \
    memory_test [list [list -from $test_cells] [list -to $test_cells]] \
    configuration [list [list -from $config_cells]] \
    sram_read [list [list -from $memories]] \
    sram_write [list [list -to $memories]] \
    exchange [list [list -through [must_find "tile exchange outputs" [pins_named $tile_pins $exchange_outputs]] \
      -to [must_find "tile exchange inputs" [pins_named $tile_pins $exchange_inputs]]]] \
    strip_port_out [list [list -through [must_find "tile strip outputs" [pins_named $tile_pins $north_outputs]]]] \
    strip_port_in [list [list -to [must_find "tile strip inputs" [pins_named $tile_pins $north_inputs]]]] \
    other_internal [list [list -from [must_find "top clk registers" $top_clock_pins] -to $top_data_pins]]]
}

# A path belongs to the first class in this order that takes it, so a path from a configuration
# register to a tile's cfg_ pin, for one, counts as configuration and not as strip port.
proc classify {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  set start_name [get_property $start name]
  set end_name [get_property $end name]
  if {$::level eq "tile"} {
    if {($start_port && [name_matches $start_name $::scan_inputs]) || ($end_port && [name_matches $end_name $::scan_outputs])} {
      return scan_port
    }
    if {$end_port && [name_matches $end_name $::exchange_outputs]} {
      return exchange_out
    }
    if {$start_port && [name_matches $start_name $::exchange_inputs]} {
      return exchange_in
    }
    if {$end_port && [name_matches $end_name $::north_outputs]} {
      return strip_port_out
    }
    if {$start_port && [name_matches $start_name $::north_inputs]} {
      return strip_port_in
    }
    if {!$start_port && !$end_port} {
      return internal
    }
    return ""
  }

  set start_cell [expr {$start_port ? "" : [get_full_name [get_property $start instance]]}]
  set end_cell [expr {$end_port ? "" : [get_full_name [get_property $end instance]]}]
  set start_tile [dict exists $::tile_names $start_cell]
  set end_tile [dict exists $::tile_names $end_cell]
  set scan_pins [concat $::scan_inputs $::scan_outputs]
  if {(($start_port || $start_tile) && [name_matches $start_name $scan_pins])
      || (($end_port || $end_tile) && [name_matches $end_name $scan_pins])} {
    return scan_port
  }
  set end_clock [get_property $path endpoint_clock]
  if {$end_clock ne "" && [get_full_name $end_clock] eq "hclk"} {
    return hclk
  }
  if {[dict exists $::test_names $start_cell] || [dict exists $::test_names $end_cell]} {
    return memory_test
  }
  if {[dict exists $::config_names $start_cell]} {
    return configuration
  }
  if {[dict exists $::memory_names $start_cell]} {
    return sram_read
  }
  if {[dict exists $::memory_names $end_cell]} {
    return sram_write
  }
  if {$start_tile && $end_tile && [name_matches $start_name $::exchange_outputs] && [name_matches $end_name $::exchange_inputs]} {
    return exchange
  }
  if {$start_tile && !$end_tile && [name_matches $start_name $::north_outputs]} {
    return strip_port_out
  }
  if {$end_tile && !$start_tile && [name_matches $end_name $::north_inputs]} {
    return strip_port_in
  }
  if {!$start_port && !$end_port && !$start_tile && !$end_tile} {
    return other_internal
  }
  return ""
}

# Clock arrivals as the path counts them, in ns. OpenSTA's pin arrival properties also count data that
# reaches a clock pin through a clock gate, so a propagated clock is read from its own line of
# report_arrival. An ideal clock takes the latency that the path end gives it. A set_max_delay
# -ignore_clock_latency path counts no latency at either end, and shows it by a target clock delay of
# zero where the target clock arrives after its edge.
proc propagated_arrival {pin clock side} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set number {-?[0-9.]+(?:e[-+]?[0-9]+)?}
  if {![regexp "\\([get_full_name $clock] \\^\\) r ($number):($number)" $text -> early late]} {
    return ""
  }
  return [expr {$side eq "min" ? $early : $late}]
}

proc latency_ignored {path} {
  expr {[$path is_path_delay] && [$path target_clk_delay] == 0.0
    && abs([$path target_clk_arrival] - [$path target_clk_time]) > 1e-13}
}

# the clock pin of the register or macro that launched the path, with its arrival
proc launch_clock {path side} {
  set start [get_property $path startpoint]
  set clock [get_property $path startpoint_clock]
  if {[get_property $start is_port] || $clock eq ""} {
    return {}
  }
  set pins [get_pins -of_objects [get_property $start instance] -filter "is_register_clock"]
  if {[latency_ignored $path]} {
    return [list [lindex $pins 0] 0.0]
  }
  if {![get_property $clock is_propagated]} {
    return [list [lindex $pins 0] [sta::time_sta_ui [$path source_clk_latency]]]
  }
  set found {}
  foreach pin $pins {
    set arrival [propagated_arrival $pin $clock $side]
    if {$arrival ne "" && ($found eq "" || ($side eq "max") == ($arrival > [lindex $found 1]))} {
      set found [list $pin $arrival]
    }
  }
  return $found
}

proc describe {class path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set ignored [expr {[latency_ignored $path] ? ", latency not counted" : ""}]

  set launch "port"
  lassign [launch_clock $path $::delay] launch_pin launch_arrival
  if {$launch_pin ne "" && $launch_arrival ne ""} {
    set launch [format "%s %.3f%s" [get_full_name $start_clock] $launch_arrival $ignored]
  } elseif {![get_property $start is_port]} {
    set launch "unclocked"
  }
  set capture "unclocked"
  if {$end_clock ne ""} {
    set capture [format "%s %.3f%s" [get_full_name $end_clock] [sta::time_sta_ui [$path target_clk_delay]] $ignored]
  }

  # each step of the path, the launching register's clock to output first
  set steps {}
  set points [get_property $path points]
  set previous [lindex $points 0]
  if {$launch_pin ne "" && $launch_arrival ne ""} {
    lappend steps [list [get_full_name $start] [expr {[get_property $previous arrival] - $launch_arrival}] cell]
  }
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set before [get_property $previous pin]
    set kind wire
    if {![get_property $pin is_port] && ![get_property $before is_port]
        && [get_property $pin instance] eq [get_property $before instance]} {
      set kind cell
    }
    lappend steps [list [get_full_name $pin] [expr {[get_property $point arrival] - [get_property $previous arrival]}] $kind]
    set previous $point
  }
  set largest [lmap step [lrange [lsort -real -decreasing -index 1 $steps] 0 1] {
    format "%s %.3f %s" {*}$step
  }]
  format "class %s: slack %.3f, from %s (%s) to %s (%s), arrival %.3f, largest %s" $class \
    [get_property $path slack] [get_full_name $start] $launch [get_full_name $end] $capture \
    [get_property $path arrival] [join $largest ", "]
}

# worst path of every endpoint, by class; it also catches what the class queries below leave out
set sweep [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set swept [dict create]
set unclassified {}
foreach path $sweep {
  set class [classify $path]
  if {$class eq ""} {
    lappend unclassified $path
  } elseif {![dict exists $swept $class]} {
    dict set swept $class $path
  }
}
set overall ""
if {[llength $sweep] > 0} {
  set overall [format %.3f [get_property [lindex $sweep 0] slack]]
}
puts "path classes: $design ($level), [file tail $::env(SDC_FILE)], DDN_MODE $::env(DDN_MODE), parasitics\
  [file tail $parasitics], $delay delay, [llength $sweep] endpoints, worst slack $overall"

# each class's worst path from its own queries, or from the sweep where that is worse
set query_paths 200
if {[info exists ::env(PATH_COUNT)]} {
  set query_paths $::env(PATH_COUNT)
}
foreach class $classes {
  set found ""
  set taken 0
  foreach query [dict get $queries $class] {
    foreach path [find_timing_paths -path_delay $delay {*}$query -group_path_count $query_paths -endpoint_path_count 1 -sort_by_slack] {
      if {[classify $path] ne $class} {
        incr taken
        continue
      }
      if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
        set found $path
      }
      break
    }
  }
  set note ""
  if {[dict exists $swept $class]} {
    set path [dict get $swept $class]
    if {$found eq "" || [get_property $path slack] < [get_property $found slack] - 1e-6} {
      set found $path
      set note " (from the endpoint sweep, not its queries)"
    }
  }
  if {$found eq ""} {
    if {$taken > 0} {
      puts "class $class: no path of its own; the $taken worst paths of its queries belong to earlier classes"
    } else {
      puts "class $class: no constrained path"
    }
    continue
  }
  puts "[describe $class $found]$note"
}

# endpoints whose worst path fits no class, by start and end with bus indices dropped
if {[llength $unclassified] == 0} {
  puts "unclassified: none of [llength $sweep] endpoints"
} else {
  puts "unclassified: [llength $unclassified] of [llength $sweep] endpoints"
  puts [describe unclassified [lindex $unclassified 0]]
  set kinds [dict create]
  foreach path $unclassified {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
      } else {
        set name [get_full_name [get_property $pin instance]]
      }
      lappend ends [regsub -all {\[[0-9]+\]} [regsub {\$.*} $name {}] {}]
    }
    dict incr kinds [join $ends " to "]
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $kinds]
  foreach {kind number} [lrange $ranked 0 39] {
    puts "unclassified: $number from $kind"
  }
  if {[dict size $kinds] > 20} {
    puts "unclassified: [expr {[dict size $kinds] - 20}] more pairs of start and end"
  }
}
