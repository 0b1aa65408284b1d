# Data slew in repair
# The kit's Liberty lets a pin take 2.5 ns of slew, so repair_design kept
# drive-1 buffers on 180 to 310 fF and left stages of 1.2 to 1.4 ns in the
# worst paths of r15 and of the first trials of the new clock tree. The
# repairs after the clock tree and after global routing hold every pin to
# 0.75 ns, a tenth of the period. Placement keeps the kit's limit: the same
# hold there cost 1.5% of cell area and put the placed design over its
# utilization tolerance. The sign-off and the views read the constraints
# alone.
set_max_transition 0.75 [current_design]

# Slew at the SRAM inputs
# The SRAMs' Liberty holds their inputs to 0.5952 ns. Repair stops just under
# that on the estimate, and detailed routing then adds to it: on the
# derivative's r21 a placement buf_1 drove four BIST data pins of bin 5's SRAM
# at 0.590 ns on the global routes and 0.626 ns in the sign-off's extraction,
# which failed it. After the tree stage's repair, the driver of every SRAM
# input over 0.50 ns is sized up, one drive step at a time, until the pin is
# within 0.50 ns or the driver is at the largest size that the flow may use.
# Most SRAM inputs are driven by gates of the wrappers' BIST muxes, which have
# one size, and stay as repair left them (on r21 they kept within the limit at
# sign-off). The global-route stage does not call this: there replace_cell,
# outside the incremental routing, left parasitics that repair_timing refused
# (EST-0104, r24 and r25), and the ECO sizes such drivers on the extracted
# chip instead. Must be called with parasitics estimated: PARASITICS is the
# estimate_parasitics option that gave them (-placement or -global_routing).
set macro_input_slew 0.50
proc size_macro_input_drivers {parasitics} {
  global macro_input_slew dont_use_cells
  set sized 0
  set largest 0
  set largest_worst 0.0
  set drivers {}
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[string match *CLK [get_property $pin name]]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $macro_input_slew} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin
      }
    }
  }
  dict for {name pins} $drivers {
    set cell [get_cells $name]
    while {1} {
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      if {$worst <= $macro_input_slew} {
        break
      }
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
        break
      }
      set next ""
      foreach step {2 4 8 16} {
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern $stem$step]} {
            set barred 1
          }
        }
        if {$step > $size && !$barred && [get_lib_cells -quiet */$stem$step] ne ""} {
          set next $stem$step
          break
        }
      }
      if {$next eq ""} {
        incr largest
        set largest_worst [expr {max($largest_worst, $worst)}]
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$next] 0]
      estimate_parasitics $parasitics
      incr sized
    }
  }
  puts [format "data slew: %d drive steps on %d drivers of SRAM inputs over %.2f ns; %d of them at their largest size, with SRAM inputs at up to %.3f ns" \
    $sized [dict size $drivers] $macro_input_slew $largest $largest_worst]
}
