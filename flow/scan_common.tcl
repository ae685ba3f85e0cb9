# Clock tracing shared by the scan steps

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  if {$iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && ($name eq "A" || $name eq "CLK")} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc inst_pin {inst name} {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] eq $name} {
      return $pin
    }
  }
  return ""
}

proc excluded_from_scan {name} {
  global scan_exclude_patterns
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
