# The core reset synchronizers assert their outputs between clock edges. A
# flop that uses such an output as data can take the assertion one edge
# before or after its neighbours, so each output must reach only the D pins
# of registered copies, through buffers and inverters. The one exception is
# the clamp enable in u_pwr, which closes the clamps at once; every flop
# behind the clamps is reset by a registered copy one edge later.
read_db $::env(IQC_ODB)
set block [ord::get_db_block]

set checked {
  u_rst_core/rst_reg      {u_pwr/*}
  u_rst_core_ring/rst_reg {}
}

proc is_repeater { master } {
  return [regexp {^(BUF|INV|HB)} $master]
}

proc is_flop_data { iterm } {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {[regexp {^(DFF|SDF)} $master] && $pin in {D}}]
}

set failures 0
foreach {name allowed} $checked {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "FAIL $name: no such instance"
    incr failures
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  if { [llength $nets] == 0 } {
    puts "FAIL $name: output not connected"
    incr failures
    continue
  }

  # FOLLOW REPEATERS
  set flops 0
  set others {}
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [is_repeater $master] } {
        foreach out [$load getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      } elseif { [is_flop_data $iterm] } {
        incr flops
      } else {
        set listed 0
        foreach pattern $allowed {
          if { [string match $pattern [$load getName]] } {
            set listed 1
          }
        }
        if { !$listed } {
          lappend others "[$load getName]/[[$iterm getMTerm] getName] ($master)"
        }
      }
    }
  }

  if { [llength $others] > 0 } {
    puts "FAIL $name: [llength $others] loads other than registered copies, for example [lrange $others 0 4]"
    incr failures
  } elseif { $flops == 0 } {
    puts "FAIL $name: reaches no register"
    incr failures
  } else {
    puts "PASS $name: $flops registered copies"
  }
}

if { $failures > 0 } {
  exit 1
}
