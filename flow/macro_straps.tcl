set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# M5 STRAPS OVER THE MACROS
# The macros draw half of the region's power through their M4 pins. One or
# two M5 straps of the core grid over an 8.4 um wide macro left the register
# file's pins 12 mV below the cells around it (run15), so each supply net
# gets a strap every IQC_MACRO_STRAP_PITCH um across every macro, on the
# track pattern of the core grid's strap of the same net. Each new strap
# takes the core strap's vias to the macro's M4 pins and to the M6 straps.
# pdngen made no shapes for stripes in the macro grid (PDN-0232), so they are
# drawn here.

set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set pitch [expr {round($::env(IQC_MACRO_STRAP_PITCH) * $dbu)}]
set edge [expr {round(0.3 * $dbu)}]
set added 0

proc box_list { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set x1 [$bbox xMax]
  set y1 [$bbox yMax]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set swire [lindex [$net getSWires] 0]

    # Core straps and their vias over this macro
    set strap ""
    set taken {}
    foreach box [box_list $net $m5] {
      lassign $box bx0 by0 bx1 by1
      if { $bx0 >= $x0 && $bx1 <= $x1 && $by0 < $y1 && $by1 > $y0 } {
        if { $strap eq "" } {
          set strap $box
        }
        lappend taken [expr {($bx0 + $bx1) / 2}]
      }
    }
    if { $strap eq "" } {
      utl::error FLW 950 "No M5 strap of [$net getName] crosses [$inst getName]."
    }
    lassign $strap sx0 sy0 sx1 sy1
    set strap_x [expr {($sx0 + $sx1) / 2}]
    set half [expr {($sx1 - $sx0) / 2}]

    set pin_via ""
    set m6_via ""
    set pin_rows {}
    set m6_rows {}
    foreach sw [$net getSWires] {
      foreach box [$sw getWires] {
        if { ![$box isVia] } {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if { $cx != $strap_x || $cy <= $y0 || $cy >= $y1 } {
          continue
        }
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          continue
        }
        set bottom [[$via getBottomLayer] getName]
        if { $bottom eq "M4" } {
          set pin_via $via
          lappend pin_rows $cy
        } elseif { $bottom eq "M5" } {
          set m6_via $via
          lappend m6_rows $cy
        }
      }
    }
    if { $pin_via eq "" || $m6_via eq "" } {
      utl::error FLW 951 "The M5 strap of [$net getName] over [$inst getName] has no M4 or no M6 vias."
    }
    set pin_rows [lsort -integer -unique $pin_rows]
    set m6_rows [lsort -integer -unique $m6_rows]

    # New straps, on the same track pattern
    set first [expr {$strap_x - (($strap_x - $x0 - $edge - $half) / $pitch) * $pitch}]
    for { set x $first } { $x + $half <= $x1 - $edge } { incr x $pitch } {
      if { $x in $taken || $x - $half < $x0 + $edge } {
        continue
      }
      odb::dbSBox_create $swire $m5 [expr {$x - $half}] [expr {max($sy0, $y0)}] \
        [expr {$x + $half}] [expr {min($sy1, $y1)}] STRIPE
      foreach y $pin_rows {
        odb::dbSBox_create $swire $pin_via $x $y STRIPE
      }
      foreach y $m6_rows {
        odb::dbSBox_create $swire $m6_via $x $y STRIPE
      }
      incr added
    }
  }
}
utl::info FLW 952 "Added $added M5 straps over the macros."
