set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)
set work $::env(WORK)

proc fail {message} {
  puts "READBACK FAIL $message"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

# KIT VIEWS
# The kit's Liberty is read from the unzipped copies that make keeps.
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
read_lef [require $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [require $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [require $::env(LIB_CACHE)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib]
  }
}

# HAND-OFF VIEWS
set lef [require $views/$level.lef]
set lib [require $views/${level}_$corner.lib]
read_lef $lef
read_liberty $lib

# NETLIST
# The engine's views are linked by the top's routed netlist, which places
# eight engines. The top's own views are linked by a wrapper that places one.
if {$level eq "dve_engine"} {
  read_verilog [require $::env(NETLIST)]
  link_design dve
} else {
  set wrapper $work/${level}_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${level}_wrapper ();\n  $level u_$level ();\nendmodule"
  close $handle
  read_verilog $wrapper
  link_design ${level}_wrapper
}

# ABSTRACT
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$lef defines no macro $level"
}
set lef_pins {}
set pin_layers [dict create]
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
    continue
  }
  lappend lef_pins [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
set obstruction_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[lsearch $obstruction_layers $layer] < 0} {
    lappend obstruction_layers $layer
  }
}
puts [format "READBACK LEF %s: macro %s %.3f x %.3f um, class %s, %d signal pins (%s), supply pins %s, obstructions on %s" \
  [file tail $lef] $level [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [$master getType] [llength $lef_pins] \
  [join [lmap {layer count} [dict get $pin_layers] {string cat "$layer $count"}] ", "] \
  [join [lsort -unique $supply_pins] " "] [join $obstruction_layers " "]]

# LIBERTY CELL
set cell [get_lib_cells -quiet [file rootname [file tail $lib]]/$level]
if {$cell eq ""} {
  fail "$lib defines no cell $level"
}
set lib_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend lib_pins [[$members next] bus_name]
    }
    $members finish
  } else {
    lappend lib_pins [$port bus_name]
  }
}
$ports finish
set arc_roles [dict create]
set arc_count 0
foreach arc_set [$cell timing_arc_sets] {
  dict incr arc_roles [$arc_set role]
  incr arc_count
}
puts [format "READBACK LIB %s: cell %s, %d pins, %d timing arc sets (%s)" [file tail $lib] $level \
  [llength $lib_pins] $arc_count [join [lmap {role count} [dict get $arc_roles] {string cat "$role $count"}] ", "]]

# CLOCK INSERTION
# write_timing_model gives each clock pin its tree's latency as
# min_clock_tree_path and max_clock_tree_path arcs, rise and fall, in ps.
set handle [open $lib]
set text [read $handle]
close $handle
foreach {match pin} [regexp -all -inline {pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;} $text] {
  set start [string first $match $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set paths {}
  foreach {whole kind rise fall} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([\d.]+)"\);} $body] {
    lappend paths [format "%s %.1f/%.1f" $kind $rise $fall]
  }
  puts "READBACK LIB clock $pin: tree path rise/fall (ps) [join $paths {, }]"
}

# PINS OF BOTH VIEWS
# The timing model writes the supplies as plain input pins, not pg_pin groups.
set lib_supplies [lmap name $lib_pins {expr {$name in $supply_pins ? $name : [continue]}}]
if {[llength $lib_supplies]} {
  puts "READBACK LIB note: [join $lib_supplies { }] stand in the Liberty as ordinary input pins"
}
set only_lef [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
set only_lib [lmap name $lib_pins {expr {$name in $lef_pins || $name in $supply_pins ? [continue] : $name}}]
if {[llength $only_lef] || [llength $only_lib]} {
  fail "pins differ: LEF only [lrange $only_lef 0 9], Liberty only [lrange $only_lib 0 9]"
}
puts "READBACK PINS $level: the LEF and the Liberty name the same [llength $lef_pins] signal pins"

# LINKED NETLIST
set block [ord::get_db_block]
set linked 0
set instances 0
foreach inst [$block getInsts] {
  incr instances
  if {[[$inst getMaster] getName] eq $level} {
    incr linked
  }
}
set timed [llength [get_cells -quiet -filter "ref_name == $level" *]]
if {$linked == 0 || $timed != $linked} {
  fail "$linked instances of $level in the database, $timed bound to its Liberty cell"
}
puts [format "READBACK LINK %s: %d instances, %d of them %s, each bound to the LEF macro and to %s" \
  [$block getName] $instances $linked $level [file tail $lib]]
puts "READBACK DONE $level $corner"
