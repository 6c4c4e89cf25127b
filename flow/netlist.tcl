proc driver_of {net} {
  if { $net eq "NULL" } {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# through clock gates and repeaters to the clock port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return none
    }
    if { [string match *dbBTerm $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next eq "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next eq "NULL" } {
      return none
    }
    set net [$next getNet]
  }
  return none
}
