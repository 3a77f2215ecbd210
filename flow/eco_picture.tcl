source [file join [file dirname [info script]] plan.tcl]

set lefs $::env(PICTURE_LEF_DIR)
read_lef [file join $lefs asap7_tech_1x_201209.lef]
foreach lef [lsort [glob [file join $lefs asap7sc7p5t_28_*_1x_*.lef] [file join $lefs fake*.lef]]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]

proc box_line {kind inst} {
  set box [$inst getBBox]
  return [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [$inst getName] \
    [plan_microns [$box xMin]] [plan_microns [$box yMin]] [plan_microns [$box xMax]] [plan_microns [$box yMax]]]
}

proc read_names {path} {
  set names [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
      dict set names [lindex [split [string trim $line] " "] 0] 1
    }
  }
  close $file
  return $names
}

# OUTLINE
set points {}
foreach point [plan_die_points] {
  lappend points {*}[lmap value $point {format %.3f [plan_microns $value]}]
}
puts $out "die\t[join $points \t]"

# CELLS
set added [read_names $::env(PICTURE_ADDED)]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro $inst]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[dict exists $added [$inst getName]]} {
    puts $out [box_line added $inst]
    incr count
  } elseif {[info exists ::env(PICTURE_SPARES)] && [regexp $::env(PICTURE_SPARES) [$inst getName]]} {
    puts $out [box_line spare $inst]
  } else {
    puts $out [box_line cell $inst]
  }
}
puts "Picture: $count added cells"

# REROUTED WIRES
set rerouted [read_names $::env(PICTURE_REROUTED)]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set count 0
dict for {name -} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr count
  set shapes [odb::dbWirePathItr]
  $shapes begin [$net getWire]
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $shape]} {
      set rect [$shape cget -shape]
      if {![$rect isVia]} {
        puts $out [format "wire\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name \
          [plan_microns [$rect xMin]] [plan_microns [$rect yMin]] [plan_microns [$rect xMax]] [plan_microns [$rect yMax]]]
      }
    }
  }
}
close $out
puts "Picture: $count rerouted nets"
