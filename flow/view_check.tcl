# ABSTRACT

read_lef $::env(TECH_LEF)
read_lef $::env(IQC_VIEWS)/iqc.lef
set master [[ord::get_db] findMaster iqc]
if { $master eq "NULL" } {
  error "no macro iqc read from $::env(IQC_VIEWS)/iqc.lef"
}
foreach name {VDD VDD_EST VSS} {
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    error "iqc.lef has no pin $name"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if { "M9" ni $layers } {
    error "pin $name of iqc.lef has no shape on M9"
  }
}
utl::info FLW 1031 "iqc.lef: [llength [$master getMTerms]] pins."

set signal_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    lappend signal_pins [$mterm getName]
  }
}
set signal_pins [lsort $signal_pins]

# TIMING MODELS
# Each model must hold the cell iqc with exactly the signal pins of the LEF.

foreach model $::env(IQC_VIEW_MODELS) {
  set library iqc_$model
  set file $::env(IQC_VIEWS)/$library.lib
  if { ![file exists $file] || [file size $file] == 0 } {
    error "$library.lib is missing or empty"
  }
  read_liberty $file
  if { [llength [get_libs -quiet $library]] != 1 } {
    error "$library.lib does not give exactly one library named $library"
  }
  set cell [get_lib_cells -quiet $library/iqc]
  if { [llength $cell] == 0 } {
    error "no cell iqc in $library.lib"
  }
  set model_pins {}
  foreach lib_pin [get_lib_pins -quiet $library/iqc/*] {
    if { ![$lib_pin is_bus] } {
      lappend model_pins [get_name $lib_pin]
    }
  }
  set model_pins [lsort $model_pins]
  if { $model_pins ne $signal_pins } {
    error "$library.lib has [llength $model_pins] pins, iqc.lef [llength $signal_pins] signal pins, or their names differ"
  }
  utl::info FLW 1032 "$library.lib: [llength $model_pins] pins."
}

# PIN ORDER
# Every row of the pin list must stand in the LEF on the same layer and
# within 5 nm, and every LEF shape must be in the list. The LEF's supply pins
# also carry the M8 and M9 straps, which are wires in the database, so a
# supply shape on M8 or M9 that is not in the list is counted, not failed.

set tolerance 0.005
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

set lef_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      dict lappend lef_shapes [$mterm getName] [list [[$box getTechLayer] getName] $x $y]
    }
  }
}

set list_file [open $::env(IQC_VIEWS)/iqc_pins.csv]
set header [gets $list_file]
if { $header ne "name,direction,edge,layer,x_um,y_um,order" } {
  error "iqc_pins.csv starts with '$header', not its header"
}
set listed {}
set errors {}
set line_number 1
while { [gets $list_file line] >= 0 } {
  incr line_number
  set fields [split $line ,]
  if { [llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]
       || ![string is double -strict [lindex $fields 5]] } {
    error "iqc_pins.csv:$line_number: line not understood: $line"
  }
  lassign $fields name direction edge layer x y order
  dict lappend listed $name [list $layer $x $y]

  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    lappend errors "$name is in iqc_pins.csv but not in iqc.lef"
    continue
  }
  if { [string tolower [$mterm getIoType]] ne $direction } {
    lappend errors "$name is $direction in iqc_pins.csv, [string tolower [$mterm getIoType]] in iqc.lef"
  }
  set distances [list W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if { $nearest ne $edge } {
    lappend errors "$name at ($x, $y) is listed on edge $edge, but edge $nearest is nearest"
  }
  set found 0
  foreach shape [dict get $lef_shapes $name] {
    lassign $shape lef_layer lef_x lef_y
    if { $lef_layer eq $layer && abs($lef_x - $x) <= $tolerance && abs($lef_y - $y) <= $tolerance } {
      set found 1
      break
    }
  }
  if { !$found } {
    lappend errors "$name on $layer at ($x, $y) has no shape in iqc.lef there"
  }
}
close $list_file

set straps 0
dict for {name shapes} $lef_shapes {
  if { ![dict exists $listed $name] } {
    lappend errors "$name is in iqc.lef but not in iqc_pins.csv"
    continue
  }
  set supply [expr {[[$master findMTerm $name] getSigType] in {POWER GROUND}}]
  foreach shape $shapes {
    lassign $shape layer x y
    set found 0
    foreach row [dict get $listed $name] {
      lassign $row list_layer list_x list_y
      if { $list_layer eq $layer && abs($list_x - $x) <= $tolerance && abs($list_y - $y) <= $tolerance } {
        set found 1
        break
      }
    }
    if { $found } {
      continue
    }
    if { $supply && $layer in {M8 M9} } {
      incr straps
    } else {
      lappend errors "$name has a shape on $layer at ($x, $y) in iqc.lef that iqc_pins.csv does not list"
    }
  }
}

foreach message [lrange $errors 0 19] {
  utl::warn FLW 1033 $message
}
if { [llength $errors] } {
  error "iqc_pins.csv and iqc.lef differ in [llength $errors] places"
}
utl::info FLW 1034 "iqc_pins.csv: [expr {$line_number - 1}] pin shapes of [dict size $listed] pins match iqc.lef, $straps supply straps in iqc.lef only."
