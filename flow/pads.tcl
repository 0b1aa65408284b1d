# Pad ring: pads, corners, I/O fillers and bond pads
source flow/settings.tcl
set_thread_count $threads

read_kit lef
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Pad of a port, found through the net on its pad pin
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pads: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "pads: port $port reaches no pad cell"
}

# Supply pads by kind, in name order. A pad whose name carries its side is
# taken for that side first.
foreach {kind master} $supply_pad_masters {
  set supply_pads($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend supply_pads($kind) [$inst getName]
    }
  }
  set supply_pads($kind) [lsort -dictionary $supply_pads($kind)]
}

# IO rows between the bond pads and the core ring
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset [expr {$io_sealring + $io_bondpad}]

# Pads in equal sites along each side, so that no pad abuts another one or a
# corner. Some of the kit's supply pads break its rules when they abut.
lassign $die_area die_x0 die_y0 die_x1 die_y1
set ring_start [expr {$io_sealring + $io_bondpad + $io_length}]
set placed {}
foreach {side entries} $pad_sides {
  set row IO_[string toupper $side]
  if {$side in {north south}} {
    set row_length [expr {$die_x1 - $die_x0 - 2 * $ring_start}]
  } else {
    set row_length [expr {$die_y1 - $die_y0 - 2 * $ring_start}]
  }
  set pitch [expr {double($row_length) / [llength $entries]}]
  set index 0
  foreach entry $entries {
    set center [expr {$ring_start + $pitch * ($index + 0.5)}]
    incr index
    if {$entry eq "-"} {
      continue
    }
    if {[info exists supply_pads($entry)]} {
      if {[llength $supply_pads($entry)] == 0} {
        error "pads: too few $entry pads for the $side side"
      }
      set pick [lsearch -glob $supply_pads($entry) *_${side}_*]
      if {$pick < 0} {
        set pick 0
      }
      set name [lindex $supply_pads($entry) $pick]
      set supply_pads($entry) [lreplace $supply_pads($entry) $pick $pick]
    } else {
      set name [[port_pad $entry] getName]
    }
    set width [expr {[[[$block findInst $name] getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
    place_pad -row $row -location [expr {$center - $width / 2}] $name
    lappend placed $name
  }
}

# Every pad cell must have a place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [[$inst getMaster] getType] ne "PAD_SPACER"} {
    if {[$inst getName] ni $placed} {
      error "pads: [$inst getName] has no place in the ring"
    }
  }
}

# Ring supplies of the pad cells
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment
global_connect
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$io_bondpad}]] \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

write_db $build_dir/pads.odb
