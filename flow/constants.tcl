# CONSTANT NETS
# The kept module boundaries stop synthesis from propagating constants, and
# the floorplan's remove_buffers can leave a tie cell with many loads. In
# run11 three constant nets had 52 and 53 loads and up to 822 ps of slew: a
# TIELO cell, and two inverters driven by tie cells. repair_design leaves
# constant nets alone. So each inverter or buffer driven by a tie cell is
# replaced by a tie cell of its output's value, a tie cell left without
# loads is removed, and every tie cell is then given one load by
# repair_tie_fanout, as at the floorplan.

set block [ord::get_db_block]
lassign $::env(IQC_TIELO_CELL_AND_PORT) lo_name lo_port
lassign $::env(IQC_TIEHI_CELL_AND_PORT) hi_name hi_port
set lo [[ord::get_db] findMaster $lo_name]
set hi [[ord::get_db] findMaster $hi_name]

proc tie_value { net lo hi } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { $master eq $lo } {
        return 0
      }
      if { $master eq $hi } {
        return 1
      }
    }
  }
  return ""
}

set gates {}
foreach inst [$block getInsts] {
  if { ![regexp {^(INV|BUF)} [[$inst getMaster] getName]] } {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if { $input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"
       || [$output getNet] eq "NULL" } {
    continue
  }
  if { [tie_value [$input getNet] $lo $hi] ne "" } {
    lappend gates $inst
  }
}

set replaced 0
set removed 0
foreach inst $gates {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set value [tie_value $in_net $lo $hi]
  if { [string match INV* [[$inst getMaster] getName]] } {
    set value [expr {1 - $value}]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set tie [odb::dbInst_create $block [expr {$value ? $hi : $lo}] "${name}_tie"]
  [$tie findITerm [expr {$value ? $hi_port : $lo_port}]] connect $out_net
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  if { $group ne "NULL" } {
    $group addInst $tie
  }
  incr replaced
  if { [llength [$in_net getITerms]] == 1 && [llength [$in_net getBTerms]] == 0 } {
    odb::dbInst_destroy [[lindex [$in_net getITerms] 0] getInst]
    odb::dbNet_destroy $in_net
    incr removed
  }
}

foreach {name port} [list $lo_name $lo_port $hi_name $hi_port] {
  set lib [get_name [get_property [lindex [get_lib_cell $name] 0] library]]
  repair_tie_fanout -separation $::env(IQC_TIE_SEPARATION) $lib/$name/$port
}
utl::info FLW 985 "Constant nets: $replaced inverters or buffers of tie cells replaced by\
  tie cells, $removed tie cells left without loads removed."
