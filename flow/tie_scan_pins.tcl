# Synthesized netlist with the scan pins of every scan flop tied low, as sign-off reads it

# The physical flow takes synth.v with SCE and SCD open, because the stitch
# connects them after placement. Open pins read as unknown in simulation and
# as free inputs in the equivalence proof, so sign-off gets this copy.
lassign $argv source target
set in [open $source]
set out [open $target w]
set pending 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*sg13g2_sdf\w+\s+\S+\s*\($} $line]} {
    set pending 1
    set cell {}
  }
  if {$pending} {
    lappend cell $line
    if {[regexp {\);\s*$} $line]} {
      set pending 0
      set text [join $cell \n]
      if {![string match *.SCE(* $text]} {
        set cell [linsert $cell 1 "    .SCD(1'b0)," "    .SCE(1'b0),"]
      }
      puts $out [join $cell \n]
    }
    continue
  }
  puts $out $line
}
close $in
close $out
if {$pending} {
  error "tie_scan_pins: $source ends inside a cell"
}
