# Memory clock pins are taken off the clock before the tree is built and joined to its leaves
# afterwards. Left on, they get a macro tree of their own that clocks them well ahead of the
# registers, and hold repair then pads every memory input.
set block [ord::get_db_block]
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_ports [[$bterm getNet] getName] [$bterm getName]
    }
  }
}

set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MEMORY_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_ports [$net getName]]} {
      lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [dict get $clock_ports [$net getName]]]
      $iterm disconnect
    }
  }
}
if {[llength $::detached_clock_pins] == 0} {
  error "no memory clock pin found on a clock port's net"
}
puts "cts: [llength $::detached_clock_pins] memory clock pins taken off the clock"
