# The 24 chains that leave a tile end in a flop on clk beside their scan output port. A tile's scan
# outputs lie up to 2.5 mm from the west edge, which in functional mode leaves the port's 3.0 ns too
# little for the tile's clock to output and the wire; with a flop at the port the wire takes a whole clk
# period. The flops take the chain at both D and SCD, so they are ordinary registers in functional mode
# as well. The chains' inputs keep their route, since the tiles' scan inputs are compared as the
# synthesized netlist drives them.
set block [ord::get_db_block]
set db [ord::get_db]
set ::port_flop_master [$db findMaster sg13g2_sdfrbpq_1]
set ::port_enable_net [$block findNet scan_enable]
set ::port_clock_net [[$block findBTerm clk] getNet]
if {$::port_enable_net eq "NULL"} {
  utl::error FLW 881 "scan ports: no scan_enable net, the stitch must come first"
}

# Port buffering and the timing-driven placement's repair leave buffers and pairs of inverters between
# a tile's scan output and its port. The port is found by following them from the pin, and its flop
# goes on the input of the buffer that stands at the port.
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc buffer_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" && $name eq "X"} {
    set iterm [$inst findITerm Y]
  }
  return [$iterm getNet]
}

proc port_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return {}
}

# the port, its buffer and that buffer's input net, walking forward from the tile's pin
proc trace_output {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq {}} {
      return {}
    }
    set output [buffer_pin $next X]
    set port [port_of $output]
    if {$port ne {}} {
      return [list $port $next $net]
    }
    set net $output
  }
  return {}
}

proc port_flop {name data reset x y} {
  set flop [odb::dbInst_create [ord::get_db_block] $::port_flop_master $name]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  [$flop findITerm D] connect $data
  [$flop findITerm SCD] connect $data
  [$flop findITerm SCE] connect $::port_enable_net
  [$flop findITerm CLK] connect $::port_clock_net
  [$flop findITerm RESET_B] connect $reset
  set q [odb::dbNet_create [ord::get_db_block] ${name}_q]
  [$flop findITerm Q] connect $q
  return $q
}

set report {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ddn_tile"} {
    continue
  }
  set reset [[$inst findITerm rst_n] getNet]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_out\[\d+\]$} $pin]} {
      continue
    }
    lassign [trace_output [$iterm getNet]] port buffer net
    if {![string match "scan_out\\\[*" $port]} {
      utl::error FLW 883 "scan ports: [$inst getName]/$pin reaches no scan port through buffers"
    }
    regexp {\[(\d+)\]} $port -> chain
    set box [$buffer getBBox]
    set q [port_flop scan_out_stage_$chain $net $reset [$box xMax] [$box yMin]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $q
    lappend report [format "port flop out chain %d %s %s/%s" $chain $port [$inst getName] $pin]
  }
}
if {[llength $report] != 24} {
  utl::error FLW 884 "scan ports: [llength $report] port flops, 24 expected"
}
global_connect

set file [open $::env(TOP_SCAN_PORT_REPORT) w]
foreach line [lsort -dictionary $report] {
  puts $file $line
}
close $file
puts "scan ports: [llength $report] flops beside the scan output ports of the tiles' chains"
