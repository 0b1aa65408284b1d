# ECO on the routed database in one mode: timing repair and incremental routing
source flow/settings.tcl
set_thread_count $threads
set mode $::env(ECO_MODE)
set database $build_dir/eco.odb

read_kit {slow fast}
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source flow/sram_hold.tcl
source flow/macro_diodes.tcl

set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set diode sg13g2_antennanp

# Parasitics of the routed design, from the SPEFs written next to the
# database. Extracting here would drop the router's patches from the wires
# that the ECO keeps, and the next routing pass would find them all too small.
read_corner_spefs eco
puts "eco: $mode before repair"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}

# The design as it stands: masters, places and each net's pins
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
  set before_place([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  set before_pins([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Clock pins over the slew limit
# The tree builder can hang a register on an upper net of the tree, far from
# its other loads (r09: bin 3's check_stage1_reg, 223 um from its buffer, at
# 180.5 ps against 150 ps). Each register listed by flow/clock_slew.tcl gets a
# clock buffer of its own beside its pin, ahead of the timing repair.
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
  set handle [open $::env(ECO_CLOCK_SLEW)]
  set clock_pins [lmap line [split [string trim [read $handle]] "\n"] {lindex $line 0}]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set clock_buffers 0
  foreach name $clock_pins {
    if {$name eq ""} {
      continue
    }
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    incr clock_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
  }
  puts "eco: $clock_buffers clock pins given a buffer of their own"
}

# Repair
# The corners' SPEFs are extracted as the sign-off extracts them, and on r07's
# chip the timer here read the sign-off's slack to the picosecond at the slow
# corner (setup +0.050 ns) and 2 ps above it at the fast one (hold +0.060
# against +0.058 ns). The setup margin is the release's 0.30 ns and 20 ps
# for the nets that the repair changes, which it times on their global routes
# until they are routed again. The hold margin is the release's 0.04 ns and
# 20 ps for those nets: at 0.04 alone, the derivative's r24 ECO repaired hold
# to +0.040 ns on the estimates and read +0.02 ns once routed and extracted
# (the SRAMs' extra 0.07 ns included, flow/sram_hold.tcl), and its sign-off
# read hold +0.042 ns and the SRAM inputs 0.094 ns.
set setup_margin 0.32
set hold_margin 0.06

# The resizer times the nets that it leaves alone on the SPEF and the nets
# that it changes on their global routes, once incremental routing has begun.
# repair_design has no estimate to start from here and falls back to wire
# load models for every net (EST-0027), after which repair_timing found no
# setup miss at -0.395 ns, so the ECO repairs timing alone.
global_route -start_incremental
source flow/clock_balance.tcl

# Clock skew
# The project holds each clock's registers to a skew of 10% of its period
# (0.75 ns for core_clk; signoff/checks/clock_tree.tcl). r09's core_clk
# registers arrived from 2.176 to 3.117 ns at the slow corner (0.941 ns): the
# very earliest behind clock gate copies two or three buffer levels short of
# the rest, most of the early end straight on the register tree, and the
# latest behind the bins' gated magnitude trees and on the SRAM wrappers'
# registers. The tree cannot be made earlier at its far end on a routed
# chip, so in the functional mode each register that arrives more than the
# skew goal below before the latest gets a clock buffer ahead of its pin, one
# for the early pins of each clock net, and the pass repeats while any stay
# early. On r09's final database the 805 registers that a goal of 0.70 ns
# would move had at least 0.20 ns of setup slack from their outputs and
# 0.07 ns of hold slack at their inputs.
#
# Whole branches of the tree can be early as well. Where the tree crosses a
# pair of bin macros it detours round their 785 um, up to 0.3 ns a crossing.
# In r13 one branch crossed three times, the registers arrived from 2.181 to
# 3.495 ns, and 3,806 buffers at early pins in three passes left them 0.93 ns
# apart. So each pass first delays every topmost clock net whose registers
# are all early, and stay 0.2 ns ahead of the latest, by one buffer ahead of
# all its loads. Early registers on nets with later ones then get buffers at
# their pins as before. On r13's routed database this took 35 buffers in
# eight passes and left 0.69 ns.
#
# Since the tree drives every register from a leaf driver beside it, the
# step only trims: it aims at 0.30 ns and adds 20 buffers at most, the
# earliest branches first. The budget holds for the whole ECO, whose
# functional mode runs twice, so the buffers of earlier rounds count (r17
# took 20 in each round).
set skew_goal 0.30
set skew_step 0.20
set skew_budget 20
set skew_buffers 0
set branch_buffers 0
foreach inst [$block getInsts] {
  if {[string match *eco_branch_* [$inst getName]] || [string match *eco_skew_* [$inst getName]]} {
    incr skew_budget -1
  }
}
set skew_budget [expr {max(0, $skew_budget)}]
if {$mode eq "func"} {
  set dbu [$block getDbUnitsPerMicron]
  for {set pass 1} {$pass <= 8 && $branch_buffers + $skew_buffers < $skew_budget} {incr pass} {
    set latencies [core_clk_latencies]
    set values [dict values $latencies]
    set latest [tcl::mathfunc::max {*}$values]
    set floor [expr {$latest - $skew_goal}]
    puts [format "eco: core_clk registers %.3f to %.3f ns at the slow corner before skew pass %d" \
      [tcl::mathfunc::min {*}$values] $latest $pass]
    if {[tcl::mathfunc::min {*}$values] >= $floor} {
      break
    }

    set parent [clock_parents [dict keys $latencies]]
    set spans [clock_spans $latencies $parent]
    set pin_nets [dict get $spans pin_nets]
    set delayed {}
    foreach db_net [early_branches $spans $parent $floor $latest $skew_step] {
      if {$branch_buffers + $skew_buffers >= $skew_budget} {
        break
      }
      if {[delay_branch $db_net sg13g2_buf_8 eco_branch_[expr {$branch_buffers + 1}] eco_branch_net]} {
        incr branch_buffers
        lappend delayed $db_net
      }
    }

    # Early registers left on later nets
    set groups {}
    dict for {name latency} $latencies {
      if {$latency >= $floor} {
        continue
      }
      set net [dict get $pin_nets $name]
      set covered 0
      while {$net ne "NULL"} {
        if {$net in $delayed} {
          set covered 1
          break
        }
        set net [dict get $parent $net]
      }
      if {!$covered} {
        dict lappend groups [get_full_name [get_nets -of_objects [get_pins $name]]] $name
      }
    }
    dict for {net names} $groups {
      if {$branch_buffers + $skew_buffers >= $skew_budget} {
        break
      }
      set x 0.0
      set y 0.0
      foreach name $names {
        set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
        set x [expr {$x + [$box xMin] / double($dbu)}]
        set y [expr {$y + [$box yMin] / double($dbu)}]
      }
      incr skew_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $names] \
        -location [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]] \
        -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net
      [[sta::sta_to_db_pin [get_pins [lindex $names 0]]] getNet] setSigType CLOCK
    }
    puts "eco: skew pass $pass, [llength $delayed] early branches, buffers ahead of [llength [concat {*}[dict values $groups]]] early register pins on [dict size $groups] other clock nets"
  }
  set values [dict values [core_clk_latencies]]
  puts [format "eco: core_clk registers %.3f to %.3f ns at the slow corner after %d branch and %d pin skew buffers" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $branch_buffers $skew_buffers]
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Slew and capacitance
# Without repair_design the routed chip kept pins over their limits, most of
# them SRAM inputs (0.38 to 0.6 ns) and long wires after detailed routing.
# Each driver goes one size up, and an input whose driver is already the
# largest of its kind gets a buffer of its own beside the pin (5 um below an
# SRAM's pin).
# An SRAM input over 0.50 ns also gets its driver one size up where a larger
# one exists, as in the tree stage's repair (flow/data_slew.tcl), but never a
# buffer: on the derivative's r21 the ECO read a placement buf_1's four BIST
# data pins of bin 5's SRAM within their 0.5952 ns, and the sign-off read
# 0.6264 ns.
set macro_input_slew 0.50

# The next larger drive of a kit cell that the flow may use, or nothing
proc next_size {master} {
  global dont_use_cells
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  foreach strength {2 4 8 16} {
    set candidate ${base}_$strength
    if {$strength > $drive && [get_lib_cells -quiet */$candidate] ne ""
        && [lsearch -glob $dont_use_cells $candidate] < 0} {
      return $candidate
    }
  }
  return ""
}

proc repair_limits {} {
  global block macro_input_slew
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
  set drivers {}
  set macro_pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $name
    }
  }
  set near {}
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {[string match *CLK [get_property $pin name]] || ![string is double -strict $slew]
          || $slew <= $macro_input_slew} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $drivers $name]} {
          dict set near $name 1
        }
      }
    }
  }
  set sized 0
  set buffered 0
  set near_sized 0
  foreach name [dict keys $near] {
    set bigger [next_size [get_property [get_cells $name] ref_name]]
    if {$bigger ne ""} {
      replace_cell $name $bigger
      incr near_sized
    }
  }
  puts "eco: [dict size $near] drivers of SRAM inputs over $macro_input_slew ns within their limit, $near_sized sized up"
  set macro_outputs {}
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {[string match RM_IHPSG13_* $master]} {
      foreach pin [dict get $drivers $name] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
          dict set macro_outputs [get_full_name $driver] 1
        }
      }
      continue
    }
    if {![regexp {^sg13g2_[a-z0-9]+_[0-9]+$} $master]} {
      continue
    }
    set bigger [next_size $master]
    if {$bigger ne ""} {
      replace_cell $name $bigger
      incr sized
      continue
    }
    foreach load [lsort -unique [dict get $drivers $name]] {
      set iterm [sta::sta_to_db_pin [get_pins $load]]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      incr ::limit_buffers
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $load] -location [pin_side $iterm] \
        -buffer_name eco_${::mode}_limit_$::limit_buffers -net_name eco_${::mode}_limit_net
      incr buffered
    }
  }
  # An SRAM output over its limit (64 fF) drives its loads through a buffer
  # of its own beside the pin. On the derivative's r24, eight data outputs of
  # bin 7's SRAM drove up to 102.5 fF of routed wire to read logic placed
  # beyond the macro's end.
  # The SPEF's parasitics stay on the net that keeps the SRAM as its driver
  # until the mode's routing is done, so the second call of a round still
  # reads the old load there: a pin buffered once is left alone (on r26's
  # first round the second call put six more buffers in series).
  foreach name [dict keys $macro_outputs] {
    if {[dict exists $::buffered_macro_outputs $name]} {
      continue
    }
    dict set ::buffered_macro_outputs $name 1
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set loads [lmap load [[$iterm getNet] getITerms] {
      expr {[$load isInputSignal] ? [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] : ""}
    }]
    set loads [lsearch -all -inline -not $loads ""]
    if {$loads eq {}} {
      continue
    }
    incr ::limit_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [pin_side $iterm] \
      -buffer_name eco_${::mode}_limit_$::limit_buffers -net_name eco_${::mode}_limit_net
    incr buffered
  }
  puts "eco: [dict size $drivers] drivers of pins over a limit, $sized sized up, $buffered inputs buffered, [dict size $macro_outputs] of them SRAM outputs"
}

# Hold left by the repair
# repair_timing -hold leaves an endpoint or two a few picoseconds short in
# some rounds (RSZ-0064). Each endpoint under the release's 0.04 ns gets a
# delay cell in front of its pin if its setup slack can take it.
proc repair_hold_left {} {
  tee -variable text -quiet {report_checks -path_delay min -format end -slack_max 0.04 -group_path_count 50 -endpoint_path_count 1 -scenes fast}
  set delayed 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} [string trim $line] -> name slack]
        || $slack >= 0.04} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_max] < 1.0} {
      continue
    }
    incr ::hold_cells
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [pin_side [sta::sta_to_db_pin $pin]] \
      -buffer_name eco_${::mode}_hold_$::hold_cells -net_name eco_${::mode}_hold_net
    incr delayed
  }
  puts "eco: $delayed hold endpoints given a delay cell"
}

set limit_buffers 0
set buffered_macro_outputs {}
set hold_cells 0
repair_limits
repair_limits
repair_hold_left

# Antenna diodes at the SRAMs for the pins and gates that the repair moved
# or added (flow/macro_diodes.tcl)
macro_diodes $diode

# A mode that needed nothing leaves the database as it was. Pin swaps and
# removed buffers change no master, so the nets' pins are compared too.
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} {
    incr edited
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists before_pins($name)] || $before_pins($name) ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    incr edited
  }
}
if {[llength [$block getInsts]] != [array size before_master]} {
  incr edited
}
puts "eco: $mode, $edited cells or nets changed"
if {$edited == 0} {
  exit
}

# Only new and resized cells move. The rest are locked while the placer
# legalizes and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or whose cells moved are routed
# again. So are the nets of the SRAMs and pads: the router leaves diagonal
# jogs at their off-grid pins, which it refuses to read back (DRT-1010).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists before_pins($name)]
    || $before_pins($name) ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![info exists before_place($inst_name)] || $before_place($inst_name) ne [[$iterm getInst] getLocation]
        || [[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] isPad]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Detailed routing, with antenna repair as in the routing stage
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $diode -iterations 1
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/eco_antennas.txt
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
write_db $database

# Timing after the ECO
extract_corners eco
puts "eco: $mode after repair"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $report_dir/eco_${mode}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 \
  > $report_dir/eco_${mode}_hold.txt
