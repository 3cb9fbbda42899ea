# Registers whose clock pin is tied off
# The rule looks at the connection only, never at the name, so that a spare
# register that a metal change has clocked counts as a register of the
# function. The netlist reader turns 1'b0 and 1'b1 into supply nets, which
# count as tied as well.

proc clock_tied_off {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set net [$clock getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set ties 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^TIE(LO|HI)x} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr ties
  }
  return [expr {$ties > 0}]
}

# Spares in use
# A spare is used when its output drives a port or an input of another cell.
# Every tie cell of a module holds several spare inputs, so a tie counts as
# used only when one of its loads is a cell of the function or a used spare.
proc spare_used {inst} {
  set tie [regexp {^TIE(LO|HI)x} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {![$load isInputSignal] || [$other getId] == [$inst getId]} {
        continue
      }
      if {!$tie || ![string match spare_* [$other getName]] || [spare_used $other]} {
        return 1
      }
    }
  }
  return 0
}
