#!/usr/bin/env tclsh

proc usage {} {
  puts stderr {usage: tclsh scripts/fourstate/fourstate.tcl [-replace FILE.sv]... OUTDIR SIMULATOR [WORD...]

Simulates ddn_top in four states from an unknown start, with both resets falling before the clocks
start and released at their minimum length. It fails if s_axis_tready, m_axis_tvalid, m_axis_tlast,
m_axis_tuser, hreadyout, hresp or irq is unknown at an edge of either clock once the reset of its
domain has been released. Two frames, a marker mismatch that raises irq and each reset alone in
mid-traffic follow the first reset. SIMULATOR and its WORDs run the simulation, with the file list
added as -f OUTDIR/files.f. Each -replace FILE.sv takes the place of the RTL file of the same name.
With DDN_MBIST defined, for the top of release 1.5, the bench also drives mbist_start, judges
mbist_done and mbist_fail with the other outputs, and runs a memory test from the port, one from
MBIST_CTRL ended by rst_n, and one more from the port.

A failing input: a copy of rtl/top/ddn_regs.sv whose STATUS.ERROR flag has lost its reset (its
always_ff without the hresetn clause) leaves irq unknown once CTRL.IRQ_EN is written:
  FOURSTATE FAIL 100.500 ns: unknown bus control: hreadyout 1, hresp 0, irq x}
  exit 2
}

set replacements {}
set bench scripts/fourstate/fourstate_tb.sv
while {[llength $argv] > 1 && [lindex $argv 0] eq "-replace"} {
  lappend replacements [file normalize [lindex $argv 1]]
  set argv [lrange $argv 2 end]
}
if {[llength $argv] < 2} {
  usage
}
set out_dir [lindex $argv 0]
set simulator [lrange $argv 1 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rtl [concat rtl/ddn_pkg.sv [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/tile/*.sv]] [lsort [glob rtl/top/*.sv]]]

# replacements by file name
foreach replacement $replacements {
  set index [lsearch -glob $rtl "*/[file tail $replacement]"]
  if {$index < 0} {
    puts stderr "fourstate: [file tail $replacement] replaces no RTL file"
    exit 2
  }
  lset rtl $index $replacement
  puts "fourstate: $replacement stands in for its RTL file"
}

set files [concat $rtl [list \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $bench]]

file mkdir $out_dir
set list [open $out_dir/files.f w]
puts $list [join $files \n]
close $list

# the simulator's exit code and the bench's last word must both pass
set log $out_dir/fourstate.log
set status [catch {exec {*}$simulator -f $out_dir/files.f >& $log}]
set channel [open $log]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^FOURSTATE|clock edges checked} $line]} {
    puts $line
  }
}
if {$status != 0 || ![regexp -line {^FOURSTATE PASS$} $text]} {
  puts "fourstate: FAIL (log in $log)"
  exit 1
}
puts "fourstate: PASS"
