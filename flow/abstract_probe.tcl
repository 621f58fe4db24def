# ----------------------------------------------------------------------------
# abstract_probe.tcl
# Routing tracks left free over the block abstract
# ----------------------------------------------------------------------------

set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set pin_layers     {M4 M5}
set margin         20
set pin_reach      2

read_lef $::env(PROBE_TECH_LEF)
read_lef $::env(PROBE_LEF)

set report_file $::env(PROBE_OUT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc report_line {text} {
  puts $text
  puts $::report $text
}

proc first_track {low start pitch} {
  expr {-(($start - $low) / $pitch)}
}

proc last_track {high start pitch} {
  expr {($high - $start) / $pitch}
}

# ============================================================================
# Top design with one instance of the block
# ============================================================================

set db     [ord::get_db]
set tech   [$db getTech]
set dbu    [$tech getDbUnitsPerMicron]
set lib    [lindex [$db getLibs] end]
set master [lindex [$lib getMasters] 0]
if {[llength [$lib getMasters]] != 1} {
  error "abstract_probe: FAIL, $::env(PROBE_LEF) holds [llength [$lib getMasters]] macros, one is handled"
}

set offset [expr {$margin * $dbu}]
set chip   [odb::dbChip_create $db $tech]
set block  [odb::dbBlock_create $chip probe_top]
$block setDieArea [odb::Rect 0 0 [expr {[$master getWidth] + 2 * $offset}] \
                                 [expr {[$master getHeight] + 2 * $offset}]]

set inst [odb::dbInst_create $block $master u_[$master getName]]
$inst setOrigin $offset $offset
$inst setPlacementStatus FIRM
set transform [$inst getTransform]
set outline   [$inst getBBox]

# ============================================================================
# Obstructions and signal pins in top coordinates
# ============================================================================

# A via in OBS has no layer of its own and is left out, which can only
# make the cover look thinner than it is.
array set obstructions {}
array set pins {}
foreach name $blocked_layers {
  set obstructions($name) {}
  set pins($name)         {}
}
foreach obs [$master getObstructions] {
  set layer [$obs getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set rect [$obs getBox]
  $transform apply $rect
  lappend obstructions([$layer getName]) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend pins([$layer getName]) [list [$mterm getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}

report_line "Block [$master getName] at ($margin, $margin) um in a die [expr {[$master getWidth] / double($dbu) + 2 * $margin}]\
              by [expr {[$master getHeight] / double($dbu) + 2 * $margin}] um, [llength [$master getObstructions]] obstructions"
report_line "Free parts are track lengths inside the outline that no obstruction covers. At pins: within\
              $pin_reach pitches of a signal pin of the layer; on pins: those whose track crosses the pin shape;\
              free away: length in um of the free parts that are not at pins."
report_line [format "%-5s %-10s %7s %7s %7s %10s %8s %8s %6s %10s %11s" \
  Layer Direction Pitch Offset Tracks "Free parts" "At pins" "On pins" Pins Unreached "Free away"]

# ============================================================================
# Track walk per layer
# ============================================================================

# A notch reaches two pitches beyond its pin, so it is crossed by tracks
# that miss the pin itself. A free part counts as pin access when it touches
# the pin grown by those two pitches.
set faults {}
foreach name $blocked_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    lappend faults "$name is not in the technology LEF"
    continue
  }
  set pitch [expr {[$layer hasXYPitch] ? [$layer getPitchX] : [$layer getPitch]}]
  set start [expr {[$layer hasXYOffset] ? [$layer getOffsetX] : [$layer getOffset]}]
  if {$pitch <= 0} {
    lappend faults "$name has no pitch"
    continue
  }

  # Tracks run along x on a horizontal layer and are placed in y.
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set across {1 3}
    set along  {0 2}
  } else {
    set across {0 2}
    set along  {1 3}
  }
  set bounds [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  set low    [lindex $bounds [lindex $along 0]]
  set high   [lindex $bounds [lindex $along 1]]
  set first  [first_track [lindex $bounds [lindex $across 0]] $start $pitch]
  set last   [last_track [lindex $bounds [lindex $across 1]] $start $pitch]

  array unset covers
  array set covers {}
  foreach box $obstructions($name) {
    set from [expr {max($first, [first_track [lindex $box [lindex $across 0]] $start $pitch])}]
    set to   [expr {min($last, [last_track [lindex $box [lindex $across 1]] $start $pitch])}]
    for {set track $from} {$track <= $to} {incr track} {
      lappend covers($track) [list [lindex $box [lindex $along 0]] [lindex $box [lindex $along 1]]]
    }
  }

  array unset reach
  array set reach {}
  array unset reached
  array set reached {}
  set pin_count 0
  foreach pin $pins($name) {
    incr pin_count
    set box  [lrange $pin 1 4]
    set from [expr {max($first, [first_track [expr {[lindex $box [lindex $across 0]] - $pin_reach * $pitch}] $start $pitch])}]
    set to   [expr {min($last, [last_track [expr {[lindex $box [lindex $across 1]] + $pin_reach * $pitch}] $start $pitch])}]
    for {set track $from} {$track <= $to} {incr track} {
      lappend reach($track) [list [lindex $pin 0] [lindex $box [lindex $along 0]] [lindex $box [lindex $along 1]] \
                                  [lindex $box [lindex $across 0]] [lindex $box [lindex $across 1]]]
    }
  }

  set free_parts 0
  set at_pins    0
  set on_pins    0
  set away       0
  for {set track $first} {$track <= $last} {incr track} {
    set position [expr {$start + $track * $pitch}]
    set spans {}
    if {[info exists covers($track)]} {
      set spans [lsort -integer -index 0 $covers($track)]
    }
    set parts  {}
    set cursor $low
    foreach span $spans {
      lassign $span span_low span_high
      if {$span_low > $cursor} {
        lappend parts [list $cursor [expr {min($span_low, $high)}]]
      }
      set cursor [expr {max($cursor, $span_high)}]
      if {$cursor >= $high} {
        break
      }
    }
    if {$cursor < $high} {
      lappend parts [list $cursor $high]
    }

    foreach part $parts {
      lassign $part part_low part_high
      incr free_parts
      set at_pin 0
      set on_pin 0
      set nearby {}
      if {[info exists reach($track)]} {
        set nearby $reach($track)
      }
      foreach pin $nearby {
        lassign $pin pin_name pin_low pin_high pin_bottom pin_top
        if {$part_low <= $pin_high + $pin_reach * $pitch && $pin_low - $pin_reach * $pitch <= $part_high} {
          set at_pin 1
          set reached($pin_name) 1
          if {$part_low <= $pin_high && $pin_low <= $part_high && $pin_bottom <= $position && $position <= $pin_top} {
            set on_pin 1
          }
        }
      }
      if {$at_pin && $name in $pin_layers} {
        incr at_pins
        incr on_pins $on_pin
      } else {
        set away [expr {$away + $part_high - $part_low}]
      }
    }
  }

  set unreached 0
  foreach pin $pins($name) {
    if {![info exists reached([lindex $pin 0])] || $name ni $pin_layers} {
      incr unreached
    }
  }
  set away_um [format %.3f [expr {$away / double($dbu)}]]
  report_line [format "%-5s %-10s %7.3f %7.3f %7d %10d %8d %8d %6d %10d %11s" \
    $name [string tolower [$layer getDirection]] [expr {$pitch / double($dbu)}] [expr {$start / double($dbu)}] \
    [expr {$last - $first + 1}] $free_parts $at_pins $on_pins $pin_count $unreached $away_um]
  if {$away > 0} {
    lappend faults "$name has $away_um um of free track away from signal pins"
  }
  if {$unreached > 0} {
    lappend faults "$name has $unreached signal pins without a free track"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $faults]} {
  set verdict "abstract_probe: FAIL, [join $faults {; }]"
} else {
  set verdict "abstract_probe: PASS"
}
report_line $verdict
close $report
if {[llength $faults]} {
  exit 1
}
