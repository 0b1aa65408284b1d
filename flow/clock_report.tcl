# Clock trees and power of the final chip under the pen workload
source flow/settings.tcl
source signoff/checks/activity.tcl
set_thread_count 4

foreach variable {REPORT_DB REPORT_ACTIVITY REPORT_WORK REPORT_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "clock_report: $variable is not set"
  }
}
set database $::env(REPORT_DB)
set activity_file $::env(REPORT_ACTIVITY)
set work $::env(REPORT_WORK)
foreach file [list $database $activity_file] {
  if {![file isfile $file]} {
    error "clock_report: no $file"
  }
}
file mkdir $work
set started [clock seconds]

# Typical corner
# read_kit has no typical Liberty, so it reads the LEFs and the cut
# resistances alone, and the Liberty is the power check's.
read_kit typical
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $sram_dir/lib/${bin_sram}_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${fifo_sram}_typ_1p20V_25C.lib
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "clock_report: $database holds no routed wires"
}

# Workload activity
if {[catch {
  set activity [read_activity $activity_file]
  set annotated_pins [annotate_activity $activity]
} message]} {
  error "clock_report: $message"
}

# Parasitics of the routed wires, unscaled at the typical corner
dict set rc_scale typical 1.0
set build_dir $work
extract_corners typical

# Power by group
set scene [sta::cmd_scene]
set powers [sta::design_power $scene]
if {[llength $powers] != 24} {
  error "clock_report: design_power gave [llength $powers] figures, not 24"
}
set group_power {}
foreach group {total sequential combinational clock macro pad} first {0 4 8 12 16 20} {
  dict set group_power $group [lrange $powers $first [expr {$first + 3}]]
}
if {[lindex [dict get $group_power total] 3] <= 0.0} {
  error "clock_report: the workload gives no power"
}

# Register clock pins by clock, macros apart
set clocks {core_clk afe_clk tck}
foreach name $clocks {
  if {[get_clocks -quiet $name] eq ""} {
    error "clock_report: the constraints define no clock $name"
  }
  set register_pins($name) {}
  set macro_pins($name) {}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macro_pins($name) $pin
    } else {
      lappend register_pins($name) $pin
      set register_clock([get_full_name $pin]) $name
    }
  }
  if {[llength $register_pins($name)] == 0} {
    error "clock_report: $name clocks no register"
  }
}

# Clock cells
# As in the timer's clock group, a cell belongs to a clock when every one of
# its outputs carries that clock.
set cells {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set served {}
  foreach pin $outputs {
    set carried [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $carried] == 0} {
      set served {}
      break
    }
    lappend served {*}$carried
  }
  if {[llength $served] == 0} {
    continue
  }
  set name [get_full_name $inst]
  set served [lsort -unique $served]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[llength $served] > 1 || [lindex $served 0] ni $clocks} {
    error "clock_report: $name carries the clocks $served"
  }
  if {[$master isPad]} {
    set pad([lindex $served 0]) $inst
    set pad_name($name) 1
    continue
  }
  set lib_cell [$inst liberty_cell]
  if {[string match sg13g2_slgcp_* [$master getName]]} {
    set kind gate
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set kind buffer
  } else {
    set kind other
  }
  set cell_clock($name) [lindex $served 0]
  set cell_master($name) [$master getName]
  set cell_kind($name) $kind
  set cell_inst($name) $inst
  set cell_loads($name) {}
  foreach pin $outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[llength [get_pins -quiet -of_objects [$load instance] -filter "direction == output"]] > 0} {
          lappend cell_loads($name) $load
        }
      }
      if {[llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend cell_loads($name) port
      }
    }
  }
  lappend cells $name
}
foreach name $clocks {
  if {![info exists pad($name)]} {
    error "clock_report: no pad drives $name"
  }
}

# Driver of the clock input of each clock cell, empty where it is the pad
proc clock_driver {pin} {
  global cell_clock pad_name
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "clock_report: [get_full_name $pin] has [llength $drivers] drivers"
  }
  set source [get_full_name [[lindex $drivers 0] instance]]
  if {[info exists pad_name($source)]} {
    return ""
  }
  if {![info exists cell_clock($source)]} {
    error "clock_report: [get_full_name $pin] takes its clock from $source, which is no clock cell"
  }
  return $source
}

foreach name $cells {
  set inputs {}
  foreach pin [get_pins -of_objects $cell_inst($name) -filter "direction == input"] {
    if {$cell_clock($name) in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 1} {
    error "clock_report: $name has [llength $inputs] inputs on $cell_clock($name)"
  }
  set driver($name) [clock_driver [lindex $inputs 0]]
}

# Level from the pad, and whether a clock gate lies on the way
proc clock_level {name} {
  global driver level gated cell_kind
  if {![info exists level($name)]} {
    set source $driver($name)
    set is_gate [expr {$cell_kind($name) eq "gate"}]
    if {$source eq ""} {
      set level($name) 1
      set gated($name) $is_gate
    } else {
      set level($name) [expr {[clock_level $source] + 1}]
      set gated($name) [expr {$gated($source) || $is_gate}]
    }
  }
  return $level($name)
}

# Parts of each tree
# A buffer or inverter whose output drives nothing is one of the tree
# builder's dummy loads. The others are trunk when they drive another clock
# cell or a macro, and leaf when they drive register clock pins alone.
foreach name $cells {
  set dummy($name) [expr {$cell_kind($name) eq "buffer" && [llength $cell_loads($name)] == 0}]
}
foreach name $cells {
  clock_level $name
  if {$cell_kind($name) eq "gate"} {
    set part($name) gates
    continue
  }
  if {$dummy($name)} {
    set part($name) dummy
    continue
  }
  set registers 0
  set tree 0
  set others 0
  foreach load $cell_loads($name) {
    if {$load eq "port"} {
      incr others
      continue
    }
    set load_inst [get_full_name [$load instance]]
    if {[info exists register_clock([get_full_name $load])]} {
      incr registers
    } elseif {[info exists dummy($load_inst)] && $dummy($load_inst)} {
      continue
    } elseif {[info exists cell_clock($load_inst)]
              || [[[sta::sta_to_db_inst [$load instance]] getMaster] isBlock]} {
      incr tree
    } else {
      incr others
    }
  }
  if {$cell_kind($name) ne "buffer"} {
    set part($name) other
  } elseif {$tree > 0} {
    set part($name) trunk
  } elseif {$registers > 0 && $others == 0} {
    set part($name) leaf
  } else {
    set part($name) other
  }
}

# Power of the clock cells, each with the net that it drives
set parts {trunk gates leaf dummy other}
foreach name $clocks {
  foreach item $parts {
    set part_cells($name,$item) 0
    set part_masters($name,$item) {}
    set part_power($name,$item) {0.0 0.0 0.0 0.0}
  }
}
foreach name $cells {
  set key $cell_clock($name),$part($name)
  incr part_cells($key)
  dict incr part_masters($key) $cell_master($name)
  set part_power($key) [lmap sum $part_power($key) value [sta::instance_power $cell_inst($name) $scene] {expr {$sum + $value}}]
}
set cell_sum 0.0
foreach key [array names part_power] {
  set cell_sum [expr {$cell_sum + [lindex $part_power($key) 3]}]
}
set clock_group [lindex [dict get $group_power clock] 3]
set tolerance_mw 0.001
set difference_mw [expr {($cell_sum - $clock_group) * 1e3}]
if {abs($difference_mw) > $tolerance_mw} {
  error [format "clock_report: the clock cells add up to %.4f mW, the clock group is %.4f mW" \
    [expr {$cell_sum * 1e3}] [expr {$clock_group * 1e3}]]
}
foreach item {trunk gates leaf} {
  if {$part_cells(core_clk,$item) == 0} {
    error "clock_report: core_clk has no $item"
  }
}

# Register clock pins
# OpenSTA gives a cell's internal power as one figure, not by pin, so the
# clock pins' share is the registers' internal power in a second pass in
# which their other pins keep their duty but do not toggle. The duty comes
# from the activity file, because the timer's activity property rounds it.
proc register_internal {pins} {
  global scene
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex [sta::instance_power [$pin instance] $scene] 0]}]
  }
  return $sum
}

foreach name $clocks {
  set register_with_data($name) [register_internal $register_pins($name)]
}
foreach name $clocks {
  foreach clock_pin $register_pins($name) {
    foreach pin [get_pins -of_objects [$clock_pin instance]] {
      if {$pin eq $clock_pin || [$pin is_pwr_gnd]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        set duty [lindex [get_property $pin activity] 1]
      } else {
        set duty [lindex [dict get $activity [string map {\\ {}} [get_full_name $net]]] 1]
      }
      sta::set_power_pin_activity $pin 0.0 $duty
    }
  }
}
set dropped 0.0
foreach name $clocks {
  set register_clock_only($name) [register_internal $register_pins($name)]
  set dropped [expr {$dropped + $register_with_data($name) - $register_clock_only($name)}]
}
if {$dropped <= 0.0} {
  error "clock_report: the registers' internal power did not drop without data activity"
}

# Insertion delay at the slow corner
# The clock check measures it in an OpenROAD session of its own, so that no
# slow arrival can mix with the typical Liberty. Its figures stand even when
# it fails on a skew budget.
set slow_log $work/clocks_slow.log
set slow_failed [catch {exec env CHECK_DB=$database CHECK_CORNER=slow CHECK_WORK=$work/slow \
  openroad -threads 4 -no_init -exit signoff/checks/clock_tree.tcl >& $slow_log}]
set handle [open $slow_log]
set slow_text [read $handle]
close $handle
if {![regexp -line {^CLOCK (PASS|FAIL) slow core_clk: (\d+) registers, insertion (\S+) to (\S+) ns \(mean (\S+)\), skew (\S+) ns, budget (\S+) ns} \
        $slow_text -> slow_verdict slow_registers insertion_min insertion_max insertion_mean slow_skew slow_budget]} {
  error "clock_report: no core_clk line in $slow_log"
}
if {$slow_registers != [llength $register_pins(core_clk)]} {
  error "clock_report: the slow corner counts $slow_registers core_clk registers, the typical corner [llength $register_pins(core_clk)]"
}

# Report
proc milliwatts {power} {
  lmap value $power {format %8.3f [expr {$value * 1e3}]}
}

set report {}
lappend report "Clock and power report of $database, written by flow/clock_report.tcl"
lappend report ""
lappend report "1. Power of the pen workload by group, typical corner (1.20 V, 25 C)"
lappend report ""
lappend report "Activity $activity_file on $annotated_pins pins, every signal net annotated."
lappend report "Parasitics extracted from the routed wires as extract_corners does it, capacitance unscaled."
lappend report ""
lappend report [format "%-16s %8s %8s %8s %8s" group internal switching leakage total]
foreach group {clock macro sequential combinational pad total} label {clock macros sequential combinational pads total} {
  lappend report [format "%-16s %8s %8s %8s %8s mW" $label {*}[milliwatts [dict get $group_power $group]]]
}
lappend report ""

lappend report "2. Clock power by part, typical corner"
lappend report ""
lappend report "A cell's figure holds the switching power of the net that it drives. Trunk: buffers and inverters"
lappend report "that drive another clock cell or a macro. Leaf: buffers and inverters that drive register clock pins"
lappend report "alone. Dummy loads: the tree builder's buffers and inverters with open outputs. Other: any other"
lappend report "cell whose outputs carry the clock."
lappend report ""
set part_labels {trunk trunk gates {clock gates} leaf {leaf buffers} dummy {dummy loads} other other}
set total_registers_mw 0.0
foreach name $clocks {
  lappend report [format "%-8s %-20s %6s %8s %8s %8s %8s" $name part cells internal switching leakage total]
  set clock_sum {0.0 0.0 0.0 0.0}
  foreach {item label} $part_labels {
    set masters ""
    if {$item eq "other" && $part_cells($name,$item) > 0} {
      set masters " ([join [lmap {master count} $part_masters($name,$item) {list $count $master}] {, }])"
    }
    lappend report [format "%-8s %-20s %6d %8s %8s %8s %8s mW%s" "" $label $part_cells($name,$item) {*}[milliwatts $part_power($name,$item)] $masters]
    set clock_sum [lmap sum $clock_sum value $part_power($name,$item) {expr {$sum + $value}}]
  }
  lappend report [format "%-8s %-20s %6s %8s %8s %8s %8s mW" "" "clock cells" "" {*}[milliwatts $clock_sum]]
  set registers_mw [expr {$register_clock_only($name) * 1e3}]
  set total_registers_mw [expr {$total_registers_mw + $registers_mw}]
  lappend report [format "%-8s %-20s %6d %8.3f %8s %8s %8.3f mW (with data toggling %.3f mW)" "" "register clock pins" \
    [llength $register_pins($name)] $registers_mw "" "" $registers_mw [expr {$register_with_data($name) * 1e3}]]
  lappend report [format "%-8s %-20s %6s %8s %8s %8s %8s mW" "" "clock pad" "" {*}[milliwatts [sta::instance_power $pad($name) $scene]]]
  lappend report ""
}
lappend report [format "Clock cells of all three clocks: %.3f mW. Clock group: %.3f mW. Difference %+.4f mW, within %.3f mW." \
  [expr {$cell_sum * 1e3}] [expr {$clock_group * 1e3}] $difference_mw $tolerance_mw]
lappend report [format "The timer counts the register clock pins (%.3f mW) in the sequential group (%.3f mW) and the" \
  $total_registers_mw [expr {[lindex [dict get $group_power sequential] 3] * 1e3}]]
lappend report [format "clock pads in the pad group. The clock group and the register clock pins together take %.3f mW." \
  [expr {$clock_group * 1e3 + $total_registers_mw}]]
lappend report "OpenSTA gives a register's internal power as one figure and cannot split it by pin. The register"
lappend report "clock pins' figure is the internal power of the flops and latches in a second pass in which their"
lappend report "other pins keep their simulated duty but do not toggle, so only the clock pin's arcs remain."
lappend report ""

lappend report "3. Clock tree structure"
lappend report ""
lappend report "Levels count the cells from the clock pad, the pad's own load being level 1."
foreach name $clocks {
  set masters {}
  set gate_levels {}
  foreach cell $cells {
    if {$cell_clock($cell) ne $name} {
      continue
    }
    if {$cell_kind($cell) eq "buffer"} {
      dict incr masters $cell_master($cell)
      dict incr by_level($name,$level($cell)) $cell_master($cell)
    } elseif {$cell_kind($cell) eq "gate"} {
      dict incr gate_levels $level($cell)
    }
  }
  lappend report ""
  set macro_text ""
  if {[llength $macro_pins($name)] > 0} {
    set macro_text ", [llength $macro_pins($name)] macro clock pins"
  }
  set register_masters {}
  foreach pin $register_pins($name) {
    dict incr register_masters [get_property [$pin instance] ref_name]
  }
  lappend report "$name: [llength $register_pins($name)] register clock pins ([join [lmap {master count} $register_masters {list $count $master}] {, }])$macro_text"
  if {[dict size $masters] == 0} {
    error "clock_report: $name has no clock buffer or inverter"
  }
  set master_names [lsort -dictionary [dict keys $masters]]
  lappend report "buffers and inverters: [join [lmap master $master_names {list [dict get $masters $master] $master}] {, }]"
  set header [format "%6s" level]
  foreach master $master_names {
    append header [format " %14s" [string map {sg13g2_ {}} $master]]
  }
  lappend report "$header [format %6s gates]"
  set levels [lsort -integer -unique [concat [lmap key [array names by_level $name,*] {lindex [split $key ,] 1}] [dict keys $gate_levels]]]
  foreach step $levels {
    set row [format "%6d" $step]
    foreach master $master_names {
      set count 0
      if {[info exists by_level($name,$step)] && [dict exists $by_level($name,$step) $master]} {
        set count [dict get $by_level($name,$step) $master]
      }
      append row [format " %14d" $count]
    }
    set gates 0
    if {[dict exists $gate_levels $step]} {
      set gates [dict get $gate_levels $step]
    }
    lappend report "$row [format %6d $gates]"
  }

  set histogram {}
  set behind_gate 0
  foreach pin $register_pins($name) {
    set source [clock_driver $pin]
    if {$source eq ""} {
      dict incr histogram 0
    } else {
      dict incr histogram $level($source)
      incr behind_gate $gated($source)
    }
  }
  lappend report [format "registers behind a clock gate: %d of %d (%.1f%%)" \
    $behind_gate [llength $register_pins($name)] [expr {100.0 * $behind_gate / [llength $register_pins($name)]}]]
  lappend report "cells between the pad and a register clock pin:"
  lappend report [format "%6s %9s" cells registers]
  foreach step [lsort -integer [dict keys $histogram]] {
    lappend report [format "%6d %9d" $step [dict get $histogram $step]]
  }
}
lappend report ""

lappend report "4. core_clk insertion delay, slow corner (1.08 V, 125 C, extracted capacitance x[dict get $rc_scale slow])"
lappend report ""
lappend report "Measured by signoff/checks/clock_tree.tcl ($slow_log) from the core_clk port to the clock"
lappend report "pins of $slow_registers registers, macros apart:"
lappend report [format "min %.3f ns, mean %.3f ns, max %.3f ns (skew %.3f ns against a budget of %.3f ns, %s)" \
  $insertion_min $insertion_mean $insertion_max $slow_skew $slow_budget $slow_verdict]
if {$slow_failed} {
  lappend report "The clock check failed at the slow corner, see its log."
}
lappend report ""
lappend report "Run time [expr {[clock seconds] - $started}] s."

set handle [open $::env(REPORT_OUT) w]
puts $handle [join $report \n]
close $handle
puts "clock_report: wrote $::env(REPORT_OUT)"
