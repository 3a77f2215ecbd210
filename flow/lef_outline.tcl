# L OUTLINE OF THE ABSTRACT
# The writer gives the bounding box as SIZE and obstructs all of it, the
# notch included, so the serializer could neither be placed there nor reach
# the lane pins. These procs cut the obstructions back to the L, clear them
# from around every pin shape, and add the L as an OVERLAP polygon. Needs
# plan.tcl.

# {layer {rect ...}} of RECT lines in LEF text, in database units. The first
# LAYER line must come before any RECT; any line of another shape that names
# a geometry stops the step.
proc lef_rects {text} {
  set rects [dict create]
  set layer ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
      if {![dict exists $rects $layer]} {
        dict set rects $layer {}
      }
      continue
    }
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
      if {$layer eq ""} {
        error "abstract: RECT before any LAYER: $line"
      }
      dict lappend rects $layer [lmap value [list $x0 $y0 $x1 $y1] {plan_dbu $value}]
      continue
    }
    if {[regexp {^(RECT|POLYGON|PATH|VIA)\M} $line]} {
      error "abstract: unexpected geometry: $line"
    }
  }
  return $rects
}

proc rects_to_set {rects {grow 0}} {
  set shape ""
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set next [odb::newSetFromRect [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    set shape [expr {$shape eq "" ? $next : [odb::orSet $shape $next]}]
  }
  return $shape
}

# Highest routing level that the block draws on: its pins and its supply
# wires, since signals stay below the supply mesh
proc top_drawn_level {pin_rects} {
  set tech [[ord::get_db] getTech]
  set top 0
  foreach name [dict keys $pin_rects] {
    set top [expr {max($top, [[$tech findLayer $name] getRoutingLevel])}]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          set top [expr {max($top, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  return $top
}

proc lef_rect_line {rect} {
  set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  return [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $corners {plan_microns $value}]]
}

proc lef_outline {raw_path lef_path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set design [$block getName]

  set file [open $raw_path]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\nEND $design\n" $text]
  if {$start < 0 || $end < $start} {
    error "abstract: no obstruction section in $raw_path"
  }
  set obstructions [lef_rects [string range $text $start $end]]
  set pins [lef_rects [string range $text 0 $start]]

  # The L, from the die
  set outline [plan_outline]
  dict with outline {}
  set die [odb::orSet \
    [odb::newSetFromRect 0 0 [plan_dbu $width] [plan_dbu $notch_y]] \
    [odb::newSetFromRect 0 [plan_dbu $notch_y] [plan_dbu $notch_x] [plan_dbu $height]]]
  set points {}
  foreach point [plan_die_points] {
    lappend points {*}[lmap value $point {format %.3f [plan_microns $value]}]
  }

  # Obstructions over the L only
  # Layers above the supply mesh carry nothing of the block: the writer
  # obstructs Pad too, which would keep the SoC's bump pads off the block.
  set top [top_drawn_level $pins]

  # An obstruction is wide metal to the router, so every pin shape keeps the
  # wide-metal spacing of its layer clear, or the router finds no access.
  set wide [plan_dbu [expr {max($width, $height)}]]
  set body "  OBS\n"
  set count 0
  dict for {name rects} $obstructions {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "abstract: unknown layer $name"
    }
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
      puts "Abstract: no obstruction on $name, above every layer the block draws on"
      continue
    }
    set shape [odb::andSet [rects_to_set $rects] $die]
    if {[dict exists $pins $name]} {
      set clearance [$layer getSpacing $wide $wide]
      set shape [odb::subtractSet $shape [rects_to_set [dict get $pins $name] $clearance]]
    }
    append body "    LAYER $name ;\n"
    foreach rect [odb::getRectangles $shape] {
      append body [lef_rect_line $rect] "\n"
      incr count
    }
  }

  # The L itself comes last. The kit's technology LEF has no OVERLAP layer,
  # and a reader that meets the unknown layer can drop the rest of the
  # section with it.
  append body "    LAYER OVERLAP ;\n      POLYGON $points ;\n  END"

  set file [open $lef_path w]
  puts -nonewline $file "[string range $text 0 $start]$body[string range $text $end end]"
  close $file
  puts [format "Abstract: L of %.3f x %.3f um with a %.3f x %.3f um notch, %d obstruction rectangles" \
    $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $count]
}
