proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# A flop belongs to the port that its clock comes from, through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}
