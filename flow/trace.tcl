# Walk back from a memory's write data to the input ports that feed it, through at most a few cells.
# The pattern captures a port group and a bit, so the result names the port that a memory serves and
# the half of the word that it holds.
proc feeding_ports {inst pattern} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  set ports {}
  for {set depth 0} {$depth < 5 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      set name [$net getName]
      if {[dict exists $seen $name] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen $name 1
      foreach bterm [$net getBTerms] {
        if {[regexp $pattern [$bterm getName] -> port bit]} {
          lappend ports [list $port $bit]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $ports
}
