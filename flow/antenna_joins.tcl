# Diode joins at the SRAM inputs, on the routed database after the ECO
#
# Each SRAM input has a diode beside its macro's halo (flow/macro_diodes.tcl),
# but the router picks the wires that join it, and where it joins the diode
# to the pin only on a high layer the metal below counts against the pin's
# gate in full. flow/antenna_joins.py follows every SRAM input through the
# routed wires as the kit's antenna rule does and lists those whose
# cumulative ratio comes over flag_ratio. Each listed input gets a buffer at
# its pin's spot outside the halo, so that its own net holds only the short
# wire from that buffer, whose output joins it on Metal1, and its diode moves
# to that net. The changed nets and the SRAMs' nets are routed again, which
# can leave another input over the mark, so the check and the repair repeat,
# at most max_rounds times. What stays listed is printed; the antenna check
# on the GDS (signoff/checks/antenna_gds.py) then fails on it.
source flow/settings.tcl
set_thread_count $threads

read_kit {slow fast}
read_db $build_dir/eco.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/sram_hold.tcl
source flow/macro_diodes.tcl

set_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set diode sg13g2_antennanp
set buffer_cell sg13g2_buf_2

# The estimate from the DEF leaves out the macro's own Metal1 and the vias,
# which added 1.1 to the 218.2 that it gave the one input over the limit on
# r38's routed chip (219.3 on the GDS). The mark is three quarters of the
# kit's limit of 200; no other input of r38 or r39 came above 100.
set flag_ratio 150
set max_rounds 3

# Writes the DEF, runs the check and returns the listed inputs as
# {instance pin ratio} triples
proc joins_check {round} {
  global build_dir report_dir tech_lef lef_files flag_ratio
  set def $build_dir/joins_check.def
  write_def $def
  set command [list python3 flow/antenna_joins.py --def $def --tech-lef $tech_lef \
    --flag $flag_ratio --report $report_dir/antenna_joins_$round.txt \
    --flagged $build_dir/antenna_joins.flagged]
  foreach lef $lef_files {
    lappend command --lef $lef
  }
  set status 0
  if {[catch {exec {*}$command 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      error "antenna_joins: $output"
    }
  }
  regsub {\nchild process exited abnormally$} $output "" output
  puts $output
  file delete $def
  if {$status == 2 || $status > 2} {
    error "antenna_joins: the check could not read the routed design"
  }
  set handle [open $build_dir/antenna_joins.flagged]
  set listed {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lappend listed $line
    }
  }
  close $handle
  if {($status == 1) != ([llength $listed] > 0)} {
    error "antenna_joins: the exit status $status and the list of [llength $listed] inputs disagree"
  }
  return $listed
}

# Only the new buffers move while the placer legalizes
proc place_join_buffers {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set buffered 0
for {set round 1} {1} {incr round} {
  set listed [joins_check $round]
  puts "antenna_joins: round $round, [llength $listed] SRAM inputs over $flag_ratio"
  if {![llength $listed] || $round > $max_rounds} {
    break
  }

  foreach net [$block getNets] {
    set before_pins([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  foreach inst [$block getInsts] {
    set before_place([$inst getName]) [$inst getLocation]
  }

  global_route -start_incremental
  set names {}
  foreach entry $listed {
    # The instance name keeps the DEF's escapes, as the database spells it
    lassign [split $entry " "] inst_name pin_name ratio
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna_joins: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "antenna_joins: no pin $pin_name on $inst_name"
    }
    set name antenna_join_[regsub -all {[^A-Za-z0-9_]} "${inst_name}_$pin_name" _]
    puts "antenna_joins: $inst_name/$pin_name at $ratio gets $name"
    set load {}
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
      if {[sta::sta_to_db_pin $pin] eq $iterm} {
        lappend load $pin
      }
    }
    if {[llength $load] != 1} {
      error "antenna_joins: the timer does not find $inst_name/$pin_name"
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $load \
      -location [pin_side $iterm] -buffer_name $name -net_name ${name}_net
    lappend names $name
    incr buffered
  }
  # The inputs' diodes follow them to their new nets
  macro_diodes $diode
  # The new buffers, as insert_buffer named them
  set placed {}
  foreach inst [$block getInsts] {
    if {![info exists before_place([$inst getName])] && [string first macro_diode_ [$inst getName]] != 0} {
      lappend placed [$inst getName]
    }
  }
  puts "antenna_joins: new buffers $placed"
  if {[llength $placed] != [llength $names]} {
    error "antenna_joins: [llength $names] buffers asked for, [llength $placed] found"
  }
  place_join_buffers $placed
  check_placement -verbose
  global_connect

  # Wires of the nets whose pins changed or whose cells moved, and of the
  # SRAMs' and pads' nets, as in the ECO (flow/eco.tcl): the router refuses
  # to read back its own jogs at their off-grid pins (DRT-1010)
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![info exists before_pins($name)]
      || $before_pins($name) ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![info exists before_place([$inst getName])] || $before_place([$inst getName]) ne [$inst getLocation]
          || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        set changed 1
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "antenna_joins: $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/joins_congestion.rpt

  detailed_route -output_drc $report_dir/joins_drc.rpt -verbose 1
  for {set repair 0} {$repair < 3 && [check_antennas] > 0} {incr repair} {
    repair_antennas $diode -iterations 1
    detailed_route -output_drc $report_dir/joins_drc.rpt -verbose 1
  }
  check_antennas -report_file $report_dir/joins_antennas.txt
  if {![design_is_routed]} {
    error "antenna_joins: nets are left unrouted"
  }
  array unset before_pins
  array unset before_place
}

if {[llength $listed]} {
  puts "antenna_joins: [llength $listed] SRAM inputs stay over $flag_ratio after [expr {$round - 1}] rounds:"
  foreach entry $listed {
    puts "  $entry"
  }
} else {
  puts "antenna_joins: no SRAM input over $flag_ratio, $buffered buffers added"
}
write_db $build_dir/joins.odb

# Timing after the edits, on extracted parasitics
if {$buffered > 0} {
  extract_corners joins
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 > $report_dir/joins_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 > $report_dir/joins_hold.txt
}
