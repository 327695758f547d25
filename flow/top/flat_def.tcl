set orient_signs {N {1 1} FN {-1 1} FS {1 -1} S {-1 -1}}

# DEF SECTIONS
# Keeps the header lines, the vias, the components and the special nets of a DEF. Every other
# section is skipped, signal nets among them.
proc read_def_sections {file_name} {
  set in [open $file_name]
  set sections {}
  set section ""
  while {[gets $in line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^([A-Z]+)(?: (\d+) ;)?\s*$} $line -> section count]} {
        set lines {}
        if {$count ne ""} { dict set sections $section:count $count }
      } elseif {[regexp {^(DESIGN|UNITS|DIEAREA) } $line -> name]} {
        dict set sections $name [string trim $line]
      }
      continue
    }
    if {[regexp "^END $section\\s*$" $line]} {
      if {$section in {VIAS COMPONENTS SPECIALNETS}} { dict set sections $section $lines }
      set section ""
      continue
    }
    if {$section in {VIAS COMPONENTS SPECIALNETS}} { lappend lines $line }
  }
  close $in
  if {$section ne ""} { error "$file_name: section $section has no end" }
  foreach name {UNITS DIEAREA COMPONENTS SPECIALNETS} {
    if {![dict exists $sections $name]} { error "$file_name: no $name" }
  }
  return $sections
}

# Entries of a section that each end with a semicolon, joined into one line each.
proc def_entries {file_name sections name} {
  if {![dict exists $sections $name]} { return {} }
  set entries {}
  set entry ""
  foreach line [dict get $sections $name] {
    set line [string trim $line]
    append entry " " $line
    if {[string index $line end] eq ";"} {
      lappend entries [string trim $entry]
      set entry ""
    }
  }
  if {[string trim $entry] ne ""} { error "$file_name: $name ends inside an entry" }
  if {[llength $entries] != [dict get $sections $name:count]} {
    error "$file_name: $name holds [llength $entries] entries, not [dict get $sections $name:count]"
  }
  return $entries
}

proc parse_component {file_name entry} {
  if {![regexp {^- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;$} $entry -> name master x y orient]} {
    error "$file_name: cannot read the component '$entry'"
  }
  return [list $name $master $x $y $orient]
}

# VIAS
# A slice's via is placed mirrored in a flipped slice, so every via that a flipped slice uses
# must be symmetric under that flip. Generated vias are centred on their origin, and drawn
# ones are checked rectangle by rectangle.
proc via_is_symmetric {entry flip_x flip_y} {
  if {[string match "*+ VIARULE *" $entry]} {
    return [expr {![regexp {\+ (ORIGIN|OFFSET|PATTERN) } $entry]}]
  }
  set rects [regexp -all -inline {\+ RECT \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)} $entry]
  if {[llength $rects] == 0 || [regexp {\+ POLYGON } $entry]} { return 0 }
  set original {}
  set mirrored {}
  foreach rect $rects {
    lassign [regexp -inline {RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $rect] -> layer x0 y0 x1 y1
    lappend original [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    set sx [expr {$flip_x ? -1 : 1}]
    set sy [expr {$flip_y ? -1 : 1}]
    lappend mirrored [list $layer [expr {min($sx * $x0, $sx * $x1)}] [expr {min($sy * $y0, $sy * $y1)}] \
      [expr {max($sx * $x0, $sx * $x1)}] [expr {max($sy * $y0, $sy * $y1)}]]
  }
  return [expr {[lsort $original] eq [lsort $mirrored]}]
}

# SPECIAL WIRING
# Splits a special net into its connections and its wiring statements, each statement a list
# of tokens from its layer on, with every '*' replaced by the coordinate it repeats.
proc special_net {file_name entry} {
  set tokens [regexp -all -inline {\S+} $entry]
  if {[lindex $tokens 0] ne "-" || [lindex $tokens end] ne ";"} {
    error "$file_name: cannot read the special net '[string range $entry 0 80]'"
  }
  set name [lindex $tokens 1]
  set attributes {}
  set statements {}
  set statement {}
  set in_wiring 0
  set count [llength $tokens]
  for {set i 2} {$i < $count - 1} {incr i} {
    set token [lindex $tokens $i]
    set next [lindex $tokens [expr {$i + 1}]]
    if {$token eq "+" && $next in {ROUTED FIXED COVER}} {
      if {[llength $statement] > 0} { lappend statements $statement }
      set statement {}
      set in_wiring 1
      incr i
    } elseif {$in_wiring && $token eq "NEW"} {
      lappend statements $statement
      set statement {}
    } elseif {$in_wiring && $token eq "+" && $next ni {SHAPE STYLE}} {
      error "$file_name: special net $name has '+ $next' after its wiring"
    } elseif {$in_wiring} {
      lappend statement $token
    } elseif {$token eq "(" && $next eq "PIN"} {
      incr i 3
    } else {
      lappend attributes $token
    }
  }
  if {[llength $statement] > 0} { lappend statements $statement }
  return [list $name [join $attributes] $statements]
}

proc place_statement {statement via_names transform} {
  lassign $transform origin_x origin_y width height sign_x sign_y
  set placed {}
  set count [llength $statement]
  set last_x ""
  set last_y ""
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $statement $i]
    if {$token ne "("} {
      lappend placed [expr {[dict exists $via_names $token] ? [dict get $via_names $token] : $token}]
      continue
    }
    set close [lsearch -start $i -exact $statement ")"]
    lassign [lrange $statement [expr {$i + 1}] [expr {$close - 1}]] x y extension
    if {$x eq "*"} { set x $last_x }
    if {$y eq "*"} { set y $last_y }
    if {![string is integer -strict $x] || ![string is integer -strict $y]} {
      error "cannot read the point in '[join $statement]'"
    }
    set last_x $x
    set last_y $y
    set flat_x [expr {$sign_x > 0 ? $origin_x + $x : $origin_x + $width - $x}]
    set flat_y [expr {$sign_y > 0 ? $origin_y + $y : $origin_y + $height - $y}]
    lappend placed ( $flat_x $flat_y {*}$extension )
    set i $close
  }
  return $placed
}

# FLAT VIEW
# Writes the top's DEF with every instance of the slice master replaced by the slice's own
# components and special wiring, each under the instance's name as a prefix. Signal nets and
# pins are left out. Returns each slice instance's name, its box and its orientation. The
# slices named in leave_out keep their cells but lose their wiring.
proc write_flat_def {top_def slice_def slice_master flat_def {leave_out {}}} {
  global orient_signs
  set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set top [read_def_sections $top_def]
  set slice [read_def_sections $slice_def]
  foreach {file_name sections} [list $top_def $top $slice_def $slice] {
    if {![regexp {DISTANCE MICRONS (\d+)} [dict get $sections UNITS] -> units] || $units != $tech_dbu} {
      error "$file_name: DEF units differ from the technology's $tech_dbu per micron"
    }
  }
  if {![regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$} [dict get $slice DIEAREA] -> slice_width slice_height]} {
    error "$slice_def: the die is not a rectangle from the origin"
  }

  # slices in the top
  set kept {}
  set slices {}
  foreach entry [def_entries $top_def $top COMPONENTS] {
    lassign [parse_component $top_def $entry] name master x y orient
    if {$master ne $slice_master} {
      lappend kept $entry
      continue
    }
    if {![dict exists $orient_signs $orient]} { error "$top_def: $name is placed $orient, which the flat view does not turn" }
    lappend slices [list $name $x $y [expr {$x + $slice_width}] [expr {$y + $slice_height}] $orient]
  }
  if {[llength $slices] == 0} { error "$top_def: no instance of $slice_master" }

  # vias
  set vias {}
  foreach entry [def_entries $top_def $top VIAS] {
    dict set vias [lindex $entry 1] $entry
  }
  set via_names {}
  foreach entry [def_entries $slice_def $slice VIAS] {
    set name [lindex $entry 1]
    foreach slice_box $slices {
      lassign [dict get $orient_signs [lindex $slice_box 5]] sign_x sign_y
      if {![via_is_symmetric $entry [expr {$sign_x < 0}] [expr {$sign_y < 0}]]} {
        error "$slice_def: via $name is not symmetric under [lindex $slice_box 5]"
      }
    }
    if {[dict exists $vias $name] && [dict get $vias $name] ne $entry} {
      set renamed ${slice_master}_$name
      dict set via_names $name $renamed
      set entry [string map [list "- $name " "- $renamed "] $entry]
      set name $renamed
    }
    dict set vias $name $entry
  }

  # master sizes
  set sizes {}
  foreach entry [def_entries $slice_def $slice COMPONENTS] {
    set master [lindex $entry 2]
    if {[dict exists $sizes $master]} { continue }
    set lef_master [[ord::get_db] findMaster $master]
    if {$lef_master eq "NULL"} { error "$slice_def: no LEF for $master" }
    dict set sizes $master [list [$lef_master getWidth] [$lef_master getHeight]]
  }

  set out [open $flat_def w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;"
  puts $out [dict get $top DESIGN]
  puts $out [dict get $top UNITS]
  puts $out [dict get $top DIEAREA]
  puts $out "VIAS [dict size $vias] ;"
  dict for {name entry} $vias { puts $out "    $entry" }
  puts $out "END VIAS"

  # components
  set slice_components {}
  foreach entry [def_entries $slice_def $slice COMPONENTS] {
    lappend slice_components [parse_component $slice_def $entry]
  }
  puts $out "COMPONENTS [expr {[llength $kept] + [llength $slices] * [llength $slice_components]}] ;"
  foreach entry $kept { puts $out "    $entry" }
  foreach slice_box $slices {
    lassign $slice_box instance origin_x origin_y
    lassign [dict get $orient_signs [lindex $slice_box 5]] sign_x sign_y
    foreach component $slice_components {
      lassign $component name master x y orient
      if {![dict exists $orient_signs $orient]} { error "$slice_def: $name is placed $orient" }
      lassign [dict get $sizes $master] width height
      lassign [dict get $orient_signs $orient] cell_x cell_y
      set flat_x [expr {$sign_x > 0 ? $origin_x + $x : $origin_x + $slice_width - $x - $width}]
      set flat_y [expr {$sign_y > 0 ? $origin_y + $y : $origin_y + $slice_height - $y - $height}]
      set flat_orient [dict get {1,1 N -1,1 FN 1,-1 FS -1,-1 S} [expr {$sign_x * $cell_x}],[expr {$sign_y * $cell_y}]]
      puts $out "    - $instance/$name $master + FIXED ( $flat_x $flat_y ) $flat_orient ;"
    }
  }
  puts $out "END COMPONENTS"

  # special nets
  set slice_nets {}
  foreach entry [def_entries $slice_def $slice SPECIALNETS] {
    lassign [special_net $slice_def $entry] name attributes statements
    dict set slice_nets $name $statements
  }
  set top_nets [def_entries $top_def $top SPECIALNETS]
  puts $out "SPECIALNETS [llength $top_nets] ;"
  foreach entry $top_nets {
    lassign [special_net $top_def $entry] name attributes statements
    if {![dict exists $slice_nets $name]} { error "$slice_def: no special net $name" }
    puts $out "    - $name $attributes"
    set keyword "+ ROUTED"
    foreach statement $statements {
      puts $out "      $keyword [join $statement]"
      set keyword NEW
    }
    foreach slice_box $slices {
      lassign $slice_box instance origin_x origin_y
      if {$instance in $leave_out} { continue }
      lassign [dict get $orient_signs [lindex $slice_box 5]] sign_x sign_y
      set transform [list $origin_x $origin_y $slice_width $slice_height $sign_x $sign_y]
      foreach statement [dict get $slice_nets $name] {
        puts $out "      NEW [join [place_statement $statement $via_names $transform]]"
      }
    }
    puts $out "    ;"
  }
  puts $out "END SPECIALNETS\nEND DESIGN"
  close $out
  puts "flat view: [llength $kept] instances of the top and [llength $slices] slices of [llength $slice_components], [dict size $vias] vias, [dict size $via_names] renamed"
  return $slices
}
