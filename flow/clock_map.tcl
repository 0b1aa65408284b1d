# Connections of the core_clk tree for flow/clock_picture.py, in um
source flow/settings.tcl

set database [expr {[info exists ::env(MAP_DB)] ? $::env(MAP_DB) : "$build_dir/cts.odb"}]
set output [expr {[info exists ::env(MAP_OUT)] ? $::env(MAP_OUT) : "$report_dir/clock_map.txt"}]
read_kit lef
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc write_box {handle kind box} {
  global dbu
  puts $handle [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Outline and macros
set handle [open $output w]
write_box $handle die [$block getDieArea]
write_box $handle core [$block getCoreArea]
puts $handle "notch $notch"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    write_box $handle macro [$inst getBBox]
  }
}

# Tree from the pad
set pad [$block findInst u_pad_core_clk]
if {$pad eq "NULL"} {
  close $handle
  error "clock_map: no pad u_pad_core_clk in $database"
}
set root [[$pad findITerm p2c] getNet]
if {$root eq "NULL"} {
  close $handle
  error "clock_map: pin p2c of u_pad_core_clk is unconnected in $database"
}

# Walk breadth first from the pad net
set edges 0
set leaves 0
set macro_pins 0
set deepest 0
set visited {}
set pending [list [list $root 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net level
  if {[dict exists $visited [$net getId]] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  dict set visited [$net getId] 1
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [centre [$driver getBBox]] driver_x driver_y
  set deepest [expr {max($deepest, $level)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    # A macro's edge ends at its clock pin, since the macro's middle is
    # hundreds of microns from any clock wire.
    if {[$master isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [centre [$load getBBox]] x y
      } else {
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
      }
      puts $handle [format "macro_pin %.2f %.2f" $x $y]
      incr macro_pins
    } else {
      lassign [centre [$load getBBox]] x y
    }
    puts $handle [format "edge %d %.2f %.2f %.2f %.2f" $level $driver_x $driver_y $x $y]
    incr edges
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
      foreach load_pin [$load getITerms] {
        if {[$load_pin isOutputSignal] && [$load_pin getNet] ne "NULL"} {
          lappend pending [list [$load_pin getNet] [expr {$level + 1}]]
        }
      }
    } elseif {[string match sg13g2_slgcp_* $cell]} {
      if {$pin eq "CLK" && [[$load findITerm GCLK] getNet] ne "NULL"} {
        lappend pending [list [[$load findITerm GCLK] getNet] [expr {$level + 1}]]
      }
    } elseif {[$master isSequential] && $pin in {CLK GATE GATE_N}} {
      puts $handle [format "leaf %.2f %.2f" $x $y]
      incr leaves
    }
  }
}
close $handle

if {$edges == 0} {
  error "clock_map: no clock edge below u_pad_core_clk in $database"
}
if {$leaves == 0} {
  error "clock_map: no register clock pin below u_pad_core_clk in $database"
}
puts "clock_map: $output, $edges edges over [expr {$deepest + 1}] levels,\
  $leaves register clock pins, $macro_pins macro clock pins"
