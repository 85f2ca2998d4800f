source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# a memory left free to move
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    break
  }
}

# a flop off its supply
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    set flop $inst
    break
  }
}

# a net without its wires
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}

# an output port that no constraint names
set port [odb::dbBTerm_create [[$flop findITerm QN] getNet] check_spare_out]
$port setIoType OUTPUT

write_db $::env(BAD_DB)
