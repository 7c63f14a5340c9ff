read_db $::env(GROWTH_ODB)
set block [ord::get_db_block]
set out [open $::env(GROWTH_OUT) w]

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      return $net
    }
  }
  return NULL
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# first non-buffer driver of a net, or its pin
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set inst [driver $net]
    if {$inst eq ""} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return none
    }
    if {![is_buffer $inst]} {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        return "flop:[$inst getName]"
      }
      return "cell:[$inst getName]"
    }
    set net [input_net $inst]
  }
  return none
}

# INSTANCES
# With GROWTH_TRACE set, pins and hold buffers follow for the last stage.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $out "INST\t[$inst getName]\t[$master getName]\t$area"
}

if {![info exists ::env(GROWTH_TRACE)]} {
  close $out
  exit
}

# BUFFERS BETWEEN PINS AND LOGIC
# An input's buffers are every buffer reached from the pin through buffers, an
# output's the chain of buffers and inverters back from the pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffers {}
  if {[$bterm getIoType] eq "INPUT"} {
    set frontier [list $net]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          lappend buffers [$inst getName]
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend frontier $next
          }
        }
      }
    }
  } else {
    set inst [driver $net]
    while {$inst ne "" && [is_buffer $inst]} {
      lappend buffers [$inst getName]
      set net [input_net $inst]
      set inst [expr {$net eq "NULL" ? "" : [driver $net]}]
    }
  }
  puts $out "PIN\t[$bterm getName]\t[$bterm getIoType]\t[join $buffers { }]"
}

# HOLD BUFFERS
# hold buffer drivers and loads
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set origin [source_of [input_net $inst]]
  set behind {}
  if {[string match cell:* $origin]} {
    set gate [$block findInst [string range $origin 5 end]]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend behind [source_of $net]
      }
    }
  }
  set loads {}
  set net [output_net $inst]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set ports [$net getBTerms]
    if {[llength $sinks] == 1 && ![llength $ports] && [is_buffer [[lindex $sinks 0] getInst]]} {
      set net [output_net [[lindex $sinks 0] getInst]]
      continue
    }
    foreach iterm $sinks {
      lappend loads "[[$iterm getMTerm] getName]:[[$iterm getInst] getName]"
    }
    foreach bterm $ports {
      lappend loads "port:[$bterm getName]"
    }
    break
  }
  puts $out "HOLD\t[$inst getName]\t$origin\t[join $loads { }]\t[join $behind { }]"
}
close $out
