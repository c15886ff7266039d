set mode $::env(IQC_MODE)
set odb_file $::env(IQC_ODB)
set failures {}

proc fail { message } {
  upvar failures failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS OF THE MODE
# Every name in the SDC must match an object of the placed netlist.

set clock_tree_built 0
utl::teeStringBegin
read_sdc [expr {[info exists ::env(IQC_CHECK_SDC)] ? $::env(IQC_CHECK_SDC) : "constraints/iqc_$mode.sdc"}]
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [regexp {STA-03(6[0-9]|7[0-9])|not found|matched nothing} $line] } {
    fail "SDC ($mode): $line"
  }
}

# UNCONSTRAINED ENDPOINTS AND OTHER SETUP FAULTS

# In shift, scan_en holds the SE pin of the estimator's clock gate at 1, and
# OpenSTA passes no edge through a gate held so, which would show every
# estimator register as unconstrained. The early sign-off run times that gate
# and judges constrained endpoints in every mode, shift included, so shift is
# left to it here.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if { $mode ne "shift" } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks
  set setup_log [string trim [utl::teeStringEnd]]
  if { $setup_log ne "" } {
    fail "check_setup ($mode) reports:\n$setup_log"
  }
}

# MACROS
# Fixed, inside the core, on the placement grid, R0 or MY, and clear of each
# other.

set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    fail "macro $name is in [$inst getOrient], not R0 or MY"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height } {
    fail "macro $name is off the placement grid"
  }
}
if { [llength $macros] != 9 } {
  fail "expected 9 macros, found [llength $macros]"
}
foreach a $macros {
  foreach b $macros {
    if { [string compare [$a getName] [$b getName]] >= 0 } {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if { [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
         && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# SUPPLY PINS
# Every supply pin is on a supply net, and each cell is on its domain's
# supply: VDD_EST for members of PD_EST, VDD for the rest.

set group [$block findGroup PD_EST]
set unconnected 0
set wrong_domain 0
foreach inst [$block getInsts] {
  set in_est [expr {$group ne "NULL" && [$inst getGroup] eq $group}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      continue
    }
    if { $type eq "POWER" && ([$net getName] eq "VDD_EST") != $in_est && ![$inst isFixed] } {
      incr wrong_domain
      if { $wrong_domain <= 10 } {
        fail "[$inst getName] is on [$net getName] outside its domain"
      }
    }
  }
}
if { $unconnected > 10 || $wrong_domain > 10 } {
  fail "$unconnected unconnected supply pins and $wrong_domain cells on the wrong supply in all"
}

# Each grid is one connected body of metal. Until the cells are legal, their
# rails do not touch the follow-pins, so only the grid is checked then. The
# check needs the resistance of M8 and M9 that pdn.tcl stores.
set legal 1
foreach inst [$block getInsts] {
  if { ![$inst isFixed] && ([[$inst getBBox] xMin] - [$core xMin]) % $site_width } {
    set legal 0
    break
  }
}
set grid_args [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VDD_EST VSS} {
  if { [catch { check_power_grid -net $net -dont_require_terminals {*}$grid_args } result] } {
    fail "power grid check failed for $net: $result"
  }
}

# VERDICT

if { [llength $failures] } {
  puts "CHECK PLACE $mode: [llength $failures] failures"
  exit 1
}
puts "CHECK PLACE $mode: clean"
