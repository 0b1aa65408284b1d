# Constraints, placement and supplies of the placed design
source flow/settings.tcl

read_kit slow
read_db $build_dir/place.odb

package require json
set handle [open $design_json]
set sdc_files [dict get [json::json2dict [read $handle]] flow sdc]
close $handle

set failed 0

# A constraint that matches nothing warns while it is read
utl::teeStringBegin
foreach sdc $sdc_files {
  read_sdc $sdc
}
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all {\[(?:WARNING|ERROR) STA-\d+\]} $sdc_log]
puts "[expr {$sdc_warnings ? "FAIL" : "PASS"}]  sdc  $sdc_warnings warnings while reading $sdc_files"
incr failed [expr {$sdc_warnings > 0}]

# Every endpoint constrained, every register clocked, no combinational loop.
# check_setup also lists the asynchronous inputs, whose only bound is a
# set_max_delay, and the forwarded clock's output port; those pass when a path
# delay exception times them or the port is a clock's source.
proc timed {direction object} {
  utl::redirectStringBegin
  report_checks $direction $object -format end
  set paths [utl::redirectStringEnd]
  return [regexp {\((MET|VIOLATED)\)} $paths]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
set unconstrained {}
set unclocked_spares 0
set kind ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name]} {
    if {[string trim $line] ne ""} {
      lappend unconstrained $line
    }
    continue
  }
  if {[string match "input port*missing set_input_delay" $kind]} {
    set ok [timed -from [get_ports $name]]
  } elseif {[string match "output port*missing set_output_delay" $kind] || $kind eq "unconstrained endpoints"} {
    set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    set ok [expr {$name in $clock_ports || [timed -to $object]}]
  } elseif {[string match "unclocked register*" $kind] && [string match $spare_prefix*/CLK $name]} {
    incr unclocked_spares
    set ok 1
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend unconstrained "$kind: $name"
  }
}
set count [llength $unconstrained]
puts "[expr {$count ? "FAIL" : "PASS"}]  check_setup  $count unconstrained items[expr {$count ? ": [join [lrange $unconstrained 0 9] {, }]" : ""}],\
 $unclocked_spares spare flops unclocked (clock pin tied low until an ECO uses them)"
incr failed [expr {$count > 0}]

# Legal placement of cells and macros
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  check_placement  $message"
  incr failed
} else {
  puts "PASS  check_placement  every instance legal"
}

# Supplies reach every cell and macro
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL  power_grid_$net  $message"
    incr failed
  } else {
    puts "PASS  power_grid_$net  all shapes and pins connected"
  }
}

if {$failed > 0} {
  exit 1
}
