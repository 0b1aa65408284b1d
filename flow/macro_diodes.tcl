# Antenna diodes at the SRAMs, sourced by the routing and ECO stages
#
# The router's antenna check reads an SRAM's pins from its abstract, which
# gives each input's gate area and the metal on the pin's own layer, but not
# the wires inside the macro on the other layers. On the GDS, where that metal
# is counted, an input's own wiring takes a share of the kit's cumulative
# limit of 200, and a long route to it can break the rule although the
# router's check passes it (signoff/checks/antenna_gds.py measures it). A driver or a diode protects a gate only from the
# first metal that joins them, so the diode goes where it is joined to the pin
# on a low layer: beside the pin. Each signal input of a macro therefore gets
# an sg13g2_antennanp just outside the macro's halo on its pin edge, and each
# gate input that a macro output drives gets one beside that gate.
#
# macro_diodes adds what is missing and may run again after an edit: a
# diode's name follows from its macro pin or gate pin, an existing one whose
# pin has moved to another net follows the pin, and one whose pin has gone is
# removed. The new diodes are placed at their spots; the caller legalizes
# them.

# A place beside a pin, in microns: at the pin, or for an SRAM's pin just
# outside the macro's halo on the edge that carries it (the bottom edge, or
# the top one where the macro is mirrored)
proc pin_side {iterm} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    set gap [expr {$macro_halo + 2.0}]
    if {$y - [$macro yMin] / double($dbu) < [$macro yMax] / double($dbu) - $y} {
      set y [expr {[$macro yMin] / double($dbu) - $gap - 4.0}]
    } else {
      set y [expr {[$macro yMax] / double($dbu) + $gap}]
    }
  }
  return [list $x $y]
}

set macro_diode_prefix macro_diode_

# The diode's name for a macro pin or a gate pin
proc macro_diode_name {iterm} {
  global macro_diode_prefix
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  return $macro_diode_prefix[regsub -all {[^A-Za-z0-9_]} $name _]
}

# Adds the missing diodes, moves those whose pin changed net and removes
# those whose pin is gone. Returns {added moved removed}.
proc macro_diodes {diode_master} {
  global macro_diode_prefix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} {
    error "macro_diodes: no master $diode_master"
  }
  set half_width [expr {[$master getWidth] / 2}]

  # The pins that want a diode, each with its net and its spot
  set wanted [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        dict set wanted [macro_diode_name $iterm] [list $net [pin_side $iterm]]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[[$sink getMTerm] getIoType] ne "INPUT" || [$sink_master isBlock]
              || [$sink_master getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          dict set wanted [macro_diode_name $sink] [list $net [pin_side $sink]]
        }
      }
    }
  }

  set added 0
  set moved 0
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $macro_diode_prefix $name] == 0 && ![dict exists $wanted $name]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  dict for {name entry} $wanted {
    lassign $entry net spot
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $block $master $name]
      lassign $spot x y
      $diode setLocation [expr {round($x * $dbu) - $half_width}] [expr {round($y * $dbu)}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    } elseif {[[$diode findITerm A] getNet] ne $net} {
      [$diode findITerm A] disconnect
      [$diode findITerm A] connect $net
      incr moved
    }
  }
  puts [format "macro_diodes: %d diodes at macro pins and the gates they drive, %d added, %d moved to their pin's new net, %d removed" \
    [dict size $wanted] $added $moved $removed]
  return [list $added $moved $removed]
}

# Places the new cells while every other placed cell stays where it is
proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string first macro_diode_ [$inst getName]] != 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
