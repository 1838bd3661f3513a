# Timing of the routed top at one corner in one of two views: "model" times the top with the tile's
# Liberty view and records each tile boundary path, "flat" links both levels' netlists, reads the
# top's parasitics and each tile instance's own, and holds the boundary paths to the model's.
# A boundary path is the worst path through a tile's port, late and early: at the model's pin, and
# at the hierarchical pin of the linked tile. Where FLAT_PATHS is set, the flat view also writes
# each pair with its start and end points, and the paths that only one view times.
set view $::env(FLAT_VIEW)
set corner $::env(CORNER)
set limit $::env(FLAT_LIMIT)
set table $::env(FLAT_TABLE)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$view eq "model"} {
  read_liberty $::env(TILE_MODEL)
} else {
  read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier ddn_top

set ::clock_tree_built 1
set ::env(DDN_MODE) func
read_sdc $::env(SDC_FILE)
read_spef $::env(TOP_SPEF)
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ddn_tile" *] {get_full_name $cell}]]
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

proc slack {pins side} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {$value ne "" && $value < 1e9 && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# start and end point of the worst path through a pin
proc ends {pin side} {
  set path [lindex [find_timing_paths -through $pin -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return [list "" ""]
  }
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc show {value} {
  if {$value eq ""} {
    return "   -   "
  }
  return [format %7.3f $value]
}

# whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat %s %s: setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $view $corner \
  $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
report_checks -path_delay max -digits 3 -fields {slew cap}
report_checks -path_delay min -digits 3 -fields {slew cap}

# Scan ports are left out unless FLAT_SKIP says otherwise. With the committed constraints each view
# resolves the port budgets against its own reference register, and the top's scan ports then
# differ between the views by the latency of the two registers; with the hand-off constraints,
# whose reference pins are fixed, they compare like any other port.
set skip scan_*
if {[info exists ::env(FLAT_SKIP)]} {
  set skip $::env(FLAT_SKIP)
}

if {$view eq "model"} {
  set file [open $table w]
  foreach tile $tiles {
    foreach pin [get_pins "$tile/*"] {
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$port eq "clk" || ($skip ne "" && [string match $skip $port]) || $direction ni {input output}} {
        continue
      }
      puts $file [join [list $tile $port $direction [slack $pin max] [slack $pin min] {*}[ends $pin max] \
        {*}[ends $pin min]] "\t"]
    }
  }
  close $file
  exit
}

# the same boundary paths timed flat, against the model's slack
set file [open $table]
set paths ""
if {[info exists ::env(FLAT_PATHS)]} {
  set paths [open $::env(FLAT_PATHS) w]
}
set failures 0
set compared 0
set largest 0.0
set exchange [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] tile port direction model_max model_min max_start max_end min_start min_end
  set pin [get_pins "$tile/$port"]
  set flat_max [slack $pin max]
  set flat_min [slack $pin min]
  foreach side {max min} model [list $model_max $model_min] flat [list $flat_max $flat_min] \
    model_ends [list [list $max_start $max_end] [list $min_start $min_end]] {
    if {$model eq "" && $flat eq ""} {
      continue
    }
    set difference ""
    if {$model ne "" && $flat ne ""} {
      set difference [format %.6f [expr {$flat - $model}]]
    }
    if {$paths ne ""} {
      puts $paths [join [list $tile $port $direction $side $model $flat $difference {*}$model_ends \
        {*}[ends $pin $side]] "\t"]
    }
    if {$difference eq ""} {
      continue
    }
    incr compared
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_pin "$tile/$port $side"
    }
    if {abs($difference) > $limit || $flat < 0} {
      incr failures
      if {$failures <= 20} {
        puts [format "flat %s: FAIL %s/%s %s slack %s flat against %s model" $corner $tile $port $side \
          [show $flat] [show $model]]
      }
    }
  }

  # exchange between neighbours, by the receiving tile's edge
  if {[string match west_in* $port] || [string match east_in* $port]} {
    set edge "[lindex [split $port _] 0]_in"
    set key "$tile $edge"
    foreach side {max min} model [list $model_max $model_min] flat [list $flat_max $flat_min] {
      foreach kind {model flat} value [list $model $flat] {
        if {$value ne "" && (![dict exists $exchange $key $side $kind] || $value < [dict get $exchange $key $side $kind])} {
          dict set exchange $key $side $kind $value
        }
      }
    }
  }
}
close $file
if {$paths ne ""} {
  close $paths
}

dict for {key sides} $exchange {
  set line "flat $corner: exchange into [lindex $key 0] [lindex $key 1]"
  foreach side {max min} label {setup hold} {
    foreach kind {model flat} {
      set value ""
      if {[dict exists $sides $side $kind]} {
        set value [dict get $sides $side $kind]
      }
      append line " $label $kind [string trim [show $value]]"
    }
  }
  puts $line
}

puts [format "flat %s: %d boundary slacks compared, largest difference %+.3f ns (%s), limit %.3f ns" $corner \
  $compared $largest $largest_pin $limit]
if {$setup < 0 || $hold < 0} {
  puts "flat $corner: FAIL, negative slack in the flat design"
  incr failures
}
if {$failures > 0} {
  puts "flat $corner: FAIL, $failures checks"
  exit 1
}
puts "flat $corner: pass"
