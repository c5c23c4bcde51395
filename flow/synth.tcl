yosys -import
source [file join [file dirname [info script]] common.tcl]
file mkdir $out_dir

# CELLS AND MACROS AS BLACK BOXES
foreach lib [vt_libs slow $vt_list] {
  read_liberty -lib $lib
}
read_liberty -lib $macro_lib_slow

# ELABORATION
set slang_args [list --top $design]
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend slang_args -G LANES=$::env(LANES)
}
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# HARDENED BLOCKS
# The elaborator passes generate indices on to a black-box instance. They are
# removed so that each instance names the one hardened view.
foreach module $::env(BLACKBOX_MODULES) {
  tee -q -o $out_dir/blackbox_dump.txt dump t:$module
  set dump_file [open $out_dir/blackbox_dump.txt]
  set dump [read $dump_file]
  close $dump_file
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# No adder map: ABC restructures the generic carry logic for delay, which the
# kit's full-adder cells would block.
synth -top $design -flatten -noabc
opt_clean -purge

# FLOP NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOP MAPPING
set seq_lib [lindex [vt_libs slow LVT] end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt_clean

# LOGIC MAPPING
# Delay target of one clock period in ps, at the slow corner.
set map_vts $::env(SYNTH_VT)
set liberty_args {}
foreach vt $map_vts {
  foreach lib [vt_libs slow $vt] {
    if {![string match *SEQ* $lib]} {
      lappend liberty_args -liberty $lib
    }
  }
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND NETLIST CLEAN-UP
setundef -zero
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

# REPORTS
set stat_args {}
foreach lib [concat [vt_libs slow $vt_list] [list $macro_lib_slow]] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args

set total 0
set slvt 0
set flops 0
set stat_file [open $out_dir/synth_stat.txt]
foreach line [split [read $stat_file] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(\w+))$} $line -> count cell vt] ||
      [regexp {^\s+(\d+)\s+(\S+_ASAP7_75t_(\w+))$} $line -> count cell vt]} {
    incr total $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
      incr flops $count
    }
  }
}
close $stat_file
set share [expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}]
set summary [format "design %s cells %d flops %d slvt %d slvt_share %.1f%%" $design $total $flops $slvt $share]
puts $summary
set summary_file [open $out_dir/synth_cells.txt w]
puts $summary_file $summary
close $summary_file

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
