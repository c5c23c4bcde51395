source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# LIBRARIES
# One corner is loaded per session, because several loaded together mix the
# corners' clock latencies.
set corner $::env(CORNER)
foreach lib [vt_libs $corner $vt_list] {
  read_liberty $lib
}
read_liberty [expr {$corner eq "fast" ? $macro_lib_fast : $macro_lib_slow}]
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $design

# PARASITICS
# Each pair is an instance path and its SPEF, with "." for the design itself.
foreach {path spef} $::env(SPEFS) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    if {[llength [get_cells -quiet $path]] != 1} {
      puts "READ FAIL no instance $path for $spef"
      exit 1
    }
    read_spef -path $path $spef
  }
}
set annotation_file $::env(REPORT_PREFIX)annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file

# Drivers without parasitics are faults only where their net has a load.
set unannotated 0
set capture 0
set annotation [open $annotation_file]
foreach line [split [read $annotation] "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set capture 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set capture 0
  }
  set name [string trim $line]
  if {!$capture || $name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    puts "READ FAIL no parasitics for $name, which drives [llength $loads] pins"
    incr unannotated
  }
}
close $annotation
puts "READ unannotated_loaded_drivers $unannotated"
