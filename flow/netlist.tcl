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

# nets from the clock ports through repeaters and clock gates down to the sinks
proc clock_nets {block ports} {
  set pending {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if { $bterm ne "NULL" } {
      lappend pending [$bterm getNet]
    }
  }
  set visited {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $visited $net] } {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CLKBUF|HB)} $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return [dict keys $visited]
}
