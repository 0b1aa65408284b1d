# Placed-design check against the floorplan and scan targets
source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
if {![file exists $database]} {
  error "check: no database $database"
}
read_kit lef
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Misses that signoff/pending lists are reported as open, not failed
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([^#\s:]+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

set failed 0
set open 0
set passed 0
proc verdict {key ok text} {
  global failed open passed pending
  if {$ok} {
    incr passed
    puts "PASS  $key  $text"
  } elseif {$key in $pending} {
    incr open
    puts "OPEN  $key  $text"
  } else {
    incr failed
    puts "FAIL  $key  $text"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc dbu_box {microns_box} {
  global dbu
  return [lmap value $microns_box {expr {round($value * $dbu)}}]
}

# Outline
set die [box_of [$block getDieArea]]
verdict floorplan_die [expr {$die eq [dbu_box $die_area]}] \
  "die [lmap v $die {microns $v}] um"
set core [box_of [$block getCoreArea]]
verdict floorplan_core [expr {$core eq [dbu_box $core_area]}] \
  "core [lmap v $core {microns $v}] um"

# Notch: no rows or cells inside, no supply shapes or signal wires inside its
# metal obstruction, and that obstruction on every metal
set notch_box [dbu_box $notch]
lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1
set inset [expr {round($notch_metal_inset * $dbu)}]
set metal_box [list [expr {$notch_x0 + $inset}] $notch_y0 $notch_x1 [expr {$notch_y1 - $inset}]]
set inside 0
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $notch_box]} {
    incr inside
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $notch_box]} {
    incr inside
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box_of $shape] $metal_box]} {
        incr inside
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [box_of [$wire getBBox]] $metal_box]} {
    incr inside
  }
}
verdict notch_empty [expr {$inside == 0}] "$inside rows, cells or wires inside the notch"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[box_of $shape] eq $metal_box} {
    lappend blocked_layers [[$shape getTechLayer] getName]
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $blocked_layers} {
    lappend missing $layer
  }
}
set has_blockage 0
foreach blockage [$block getBlockages] {
  if {[box_of [$blockage getBBox]] eq $notch_box && ![$blockage isSoft]} {
    set has_blockage 1
  }
}
verdict notch_blocked [expr {$has_blockage && $missing eq {}}] \
  "placement blockage $has_blockage, layers without obstruction: [expr {$missing eq {} ? "none" : $missing}]"

# Utilization over the L-shaped core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [$master isFiller]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
lassign $core core_x0 core_y0 core_x1 core_y1
set l_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]] \
  - [microns [expr {$notch_x1 - $notch_x0}]] * [microns [expr {$notch_y1 - $notch_y0}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
verdict floorplan_utilization \
  [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% over the L (%d cells, %.0f um2 of cells and %.0f um2 of macros on %.0f um2), target %.0f%%" \
    $utilization $cells $cell_area $macro_area $l_area $target_utilization]

# Utilization at the floorplan, with the spare cells, as the spare stage
# reported it
set spares_report $report_dir/spares.txt
if {![file exists $spares_report]} {
  error "check: no spare report $spares_report"
}
set handle [open $spares_report]
set found [regexp {utilization over the L ([0-9.]+)% without spares, ([0-9.]+)% with them} [read $handle] -> - with_spares]
close $handle
if {!$found} {
  error "check: no utilization line in $spares_report"
}
verdict floorplan_utilization_spares \
  [expr {abs($with_spares - $target_utilization) <= $floorplan_tolerance}] \
  [format "%.1f%% over the L at the floorplan with the spare cells, target %.0f%% within %.0f" \
    $with_spares $target_utilization $floorplan_tolerance]

# Macros: orientation, place, bin count and keep-outs
# num_bins: the chip's bin count from flow/settings.tcl
set bins 0
set wrong {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [box_of [$inst getBBox]]
  if {$orient ni {R0 MX}} {
    lappend wrong "$name turned to $orient"
  }
  if {![$inst isFixed]} {
    lappend wrong "$name not fixed"
  }
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || [overlaps $box $notch_box]} {
    lappend wrong "$name outside the L"
  }
  if {[[$inst getMaster] getName] eq $bin_sram && [regexp {bin[_\[\\]+(\d+)} $name]} {
    incr bins
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
      lappend wrong "$name overlaps [$other getName]"
    }
  }
}
verdict macro_orientation [expr {$wrong eq {}}] \
  "[llength $macros] macros, R0 or MX, fixed, inside the L[expr {$wrong eq {} ? "" : ": [join $wrong {, }]"}]"
verdict macro_bins [expr {$bins == $num_bins}] "$bins bin macros for NUM_BINS = $num_bins"

# Back-to-back macros keep their n-wells apart
set spacing [expr {round($macro_well_spacing * $dbu)}]
set close {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] ax0 ay0 ax1 ay1
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    lassign [box_of [$other getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < $spacing} {
      lappend close "[$inst getName] and [$other getName] [format %.2f [microns [expr {max($gap_x, $gap_y)}]]] um apart"
    }
  }
}
verdict macro_well_spacing [expr {$close eq {}}] \
  "macros at least [format %.2f $macro_well_spacing] um apart[expr {$close eq {} ? "" : ": [join $close {, }]"}]"

# Pins of each bin macro face its partner across the strip: a mirrored macro
# has its pins on top, and the R0 macro above it has them at its bottom edge
set strip [expr {round($bin_strip_height * $dbu)}]
set facing 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $bin_sram || ![regexp {bin[_\[\\]+\d+} [$inst getName]]} {
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  foreach other $macros {
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox0 != $x0 || [[$other getMaster] getName] ne $bin_sram} {
      continue
    }
    if {([$inst getOrient] eq "MX" && [$other getOrient] eq "R0" && abs($oy0 - $y1 - $strip) <= $dbu) ||
        ([$inst getOrient] eq "R0" && [$other getOrient] eq "MX" && abs($y0 - $oy1 - $strip) <= $dbu)} {
      incr facing
    }
  }
}
verdict macro_pairs [expr {$facing == 2 * ($num_bins / 2)}] \
  "$facing bin macros face their partner across a [format %.0f $bin_strip_height] um strip"

# Bin exchange: the half-perimeter of each bin macro's data nets, which carry
# the 512 bits each way between the macro and its slice every two cycles
set long_bins {}
set exchange_means {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $bin_sram || ![regexp {bin[_\[\\]+(\d+)} [$inst getName] -> index]} {
    continue
  }
  set nets 0
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {^A_(DIN|DOUT)\[} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      set box [[$pin getInst] getBBox]
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    incr nets
    incr total [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set mean [expr {$nets ? [microns $total] / $nets : 0.0}]
  lappend exchange_means [format "%d %.0f" $index $mean]
  if {$nets != 128 || $mean > $bin_exchange_mean_um} {
    lappend long_bins "bin $index ($nets nets, [format %.0f $mean] um)"
  }
}
verdict bin_exchange [expr {$long_bins eq {} && [llength $exchange_means] == $num_bins}] \
  "mean data net of each bin macro within [format %.0f $bin_exchange_mean_um] um (bin, um: [join $exchange_means {, }])[expr {$long_bins eq {} ? "" : ", too long: [join $long_bins {, }]"}]"

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover] || ![$inst isPlaced]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      incr intruders
    }
  }
}
verdict macro_keepout [expr {$intruders == 0}] \
  "$intruders cells within [format %.0f $macro_halo] um of a macro"

# Pad ring: every pad on its side in the settings' order, and no supply pad
# touching another pad or a corner
lassign $die die_x0 die_y0 die_x1 die_y1
set ring_depth [expr {round(($io_sealring + $io_bondpad + $io_length) * $dbu)}]
proc pad_side {box} {
  global die_x0 die_y0 die_x1 die_y1 ring_depth
  lassign $box x0 y0 x1 y1
  if {$y0 >= $die_y1 - $ring_depth} { return north }
  if {$y1 <= $die_y0 + $ring_depth} { return south }
  if {$x1 <= $die_x0 + $ring_depth} { return west }
  if {$x0 >= $die_x1 - $ring_depth} { return east }
  return core
}
set ring_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    lappend ring_cells $inst
  }
}
set wrong {}
foreach {side entries} $pad_sides {
  set found {}
  foreach inst $ring_cells {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master] || [pad_side [box_of [$inst getBBox]]] ne $side} {
      continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set along [expr {$side in {north south} ? $x0 : $y0}]
    set kind ""
    foreach {supply supply_master} $supply_pad_masters {
      if {$master eq $supply_master} {
        set kind $supply
      }
    }
    if {$kind eq ""} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set kind [$bterm getName]
          }
        }
      }
    }
    lappend found [list $along $kind]
  }
  set order [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  set expected [lsearch -all -inline -not -exact $entries -]
  if {$order ne $expected} {
    lappend wrong "$side has {$order}"
  }
}
verdict pad_sides [expr {$wrong eq {}}] \
  "[llength [lsearch -all -glob [lmap i $ring_cells {[$i getMaster] getName}] sg13g2_IOPad*]] pads in the settings' order[expr {$wrong eq {} ? "" : ": [join $wrong {; }]"}]"

set touching {}
foreach inst $ring_cells {
  set master [[$inst getMaster] getName]
  if {$master ni [dict values $supply_pad_masters]} {
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  foreach other $ring_cells {
    set other_master [[$other getMaster] getName]
    if {$other eq $inst || [string match sg13g2_Filler* $other_master]} {
      continue
    }
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    if {$ox0 <= $x1 && $x0 <= $ox1 && $oy0 <= $y1 && $y0 <= $oy1} {
      lappend touching "[$inst getName]/[$other getName]"
    }
  }
}
verdict pad_spacing [expr {$touching eq {}}] \
  "[llength $touching] supply pads touch another pad or a corner[expr {$touching eq {} ? "" : ": [join $touching {, }]"}]"

# Routing layers: signals on Metal1 to Metal5 only
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set top_clock [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]
set limit [[$tech findLayer Metal5] getRoutingLevel]
set stored [$block getMaxRoutingLayer]
if {$stored > 0} {
  set top_signal [expr {max($top_signal, $stored)}]
}
verdict routing_layers [expr {$top_signal <= $limit && $top_clock <= $limit}] \
  "signals $signal_layers, clocks $clock_layers, highest routing layer in the database [expr {$stored > 0 ? [[$tech findRoutingLayer $stored] getName] : "unset"}]"

# TopMetal2 lines over 5 um wide keep 5 um from any line that runs beside
# them for more than 50 um (the kit's TM2.bR)
set wide [expr {round(5.0 * $dbu)}]
set run_limit [expr {round(50.0 * $dbu)}]
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [box_of $shape]
      }
    }
  }
}
set close_pairs 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] ax0 ay0 ax1 ay1
  set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] bx0 by0 bx1 by1
    if {!$a_wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
      continue
    }
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {($run_x > $run_limit && $gap_y > 0 && $gap_y < $wide) ||
        ($run_y > $run_limit && $gap_x > 0 && $gap_x < $wide)} {
      incr close_pairs
    }
  }
}
verdict topmetal2_spacing [expr {$close_pairs == 0}] \
  "$close_pairs pairs of TopMetal2 lines closer than 5 um over 50 um ($count shapes)"

# Supplies: every supply pin on a net, and both core nets whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
set grid_ok 1
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    set grid_ok 0
  }
}
verdict supply_connected [expr {$open_pins == 0 && $grid_ok}] \
  "$open_pins supply pins on no net, power grid check [expr {$grid_ok ? "clean" : "failed"}]"

# Scan chains, traced from each scan input pad through its flops
# Next scan flop or lockup latch on a net, through repair buffers
proc next_element {net} {
  global scan_flops lockup_latch
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SCD" && $master in $scan_flops) || ($pin eq "D" && $master eq $lockup_latch)} {
          return $inst
        }
        if {$pin eq "A" && [string match sg13g2_buf_* $master]} {
          lappend buffered [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $buffered
  }
  return NULL
}
set lengths {}
set bad_chains {}
set chained {}
foreach port $scan_inputs {
  set bterm [$block findBTerm $port]
  set head_net NULL
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set head_net [[[$iterm getInst] findITerm p2c] getNet]
      }
    }
  }
  # Walk forward from the pad: each element's scan input is on the net before it
  set net $head_net
  set length 0
  set last NULL
  while {$net ne "NULL"} {
    set next [next_element $net]
    if {$next eq "NULL"} {
      break
    }
    if {[[$next getMaster] getName] in $scan_flops} {
      incr length
      lappend chained [$next getName]
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  if {$last ne "NULL"} {
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$last getName]]} {
        lappend bad_chains "$port ends on [$last getName]"
      }
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
verdict scan_chains \
  [expr {[llength $lengths] == [llength $scan_inputs] && $shortest > 0 && $spread <= $scan_balance_pct && $bad_chains eq {}}] \
  [format "%d chains of %s flops, %.2f%% apart%s" [llength $lengths] [join $lengths /] $spread \
    [expr {$bad_chains eq {} ? "" : ", [join $bad_chains {, }]"}]]

# Every flop of a scan clock is on a chain, and a lockup latch sits wherever a
# chain changes clock
set unchained 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_flops && [[$inst findITerm SCE] getNet] eq "NULL"} {
    incr unchained
  }
}
# Net ahead of the repair buffers that drive a net
proc root_net {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      return $net
    }
    set net [[$buffer findITerm A] getNet]
  }
  return $net
}
set open_enables 0
set enable [$block findNet $scan_enable_net]
foreach name $chained {
  set sce [[$block findInst $name] findITerm SCE]
  if {$enable eq "NULL" || [root_net [$sce getNet]] ne $enable} {
    incr open_enables
  }
}
verdict scan_coverage [expr {$unchained == 0 && $open_enables == 0}] \
  "[llength $chained] flops on chains, $unchained scan flops with an open enable, $open_enables chain flops off $scan_enable_net"

# Spare clusters: complete, fixed, kept out of repairs, every input on one
# of the cluster's tie-low cells and every output open
set clusters {}
set bad_spares {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_(.+)$" [$inst getName] -> index suffix]} {
    continue
  }
  dict lappend clusters $index $inst
  if {![$inst isFixed] || ![$inst isDoNotTouch]} {
    lappend bad_spares "[$inst getName] not fixed and kept"
  }
  set is_tie [string match tie_* $suffix]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match "${spare_prefix}${index}_tie_*" [$net getName]]} {
        lappend bad_spares "[$inst getName]/[$mterm getName] not on a tie of its cluster"
      }
    } elseif {$is_tie} {
      if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $spare_tie_fanout} {
        lappend bad_spares "[$inst getName] drives no pin or more than $spare_tie_fanout"
      }
    } elseif {$net ne "NULL"} {
      lappend bad_spares "[$inst getName]/[$mterm getName] is connected"
    }
  }
}
set centres {}
dict for {index insts} $clusters {
  set names [lmap inst $insts {string range [$inst getName] [string length "$spare_prefix${index}_"] end}]
  foreach {suffix cell} $spare_cluster {
    set at [lsearch -exact $names $suffix]
    if {$at < 0 || [[[lindex $insts $at] getMaster] getName] ne $cell} {
      lappend bad_spares "cluster $index has no $suffix ($cell)"
    }
  }
  set left {}
  foreach inst $insts {
    set box [box_of [$inst getBBox]]
    if {$left eq {}} {
      lassign $box left bottom right top
    }
    set left [expr {min($left, [lindex $box 0])}]
    set bottom [expr {min($bottom, [lindex $box 1])}]
    set right [expr {max($right, [lindex $box 2])}]
    set top [expr {max($top, [lindex $box 3])}]
  }
  lappend centres [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}
verdict spare_cells [expr {[dict size $clusters] > 0 && $bad_spares eq {}}] \
  "[dict size $clusters] clusters[expr {$bad_spares eq {} ? "" : ", [join [lrange $bad_spares 0 4] {, }]"}]"

# Every register within reach of a spare cluster
set reach 0
set farthest none
set unit_reach {}
foreach inst [$block getInsts] {
  if {![string match {sg13g2_*df*} [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  lassign [box_of [$inst getBBox]] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set nearest {}
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq {}} {
    continue
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [$inst getName]
  }
  set unit top
  if {[regexp {bin[_\[\\]+(\d+)} [$inst getName] -> bin]} {
    set unit bin_$bin
  } else {
    foreach {label prefix} $units {
      if {[string match "*$prefix/*" [$inst getName]]} {
        set unit $label
      }
    }
  }
  if {![dict exists $unit_reach $unit] || $nearest > [dict get $unit_reach $unit]} {
    dict set unit_reach $unit $nearest
  }
}
set by_unit [lmap unit [lsort -dictionary [dict keys $unit_reach]] {
  format "%s %.0f" $unit [microns [dict get $unit_reach $unit]]
}]
verdict spare_reach [expr {$centres ne {} && [microns $reach] <= $spare_reach}] \
  [format "every register within %.0f um of a cluster, Manhattan (limit %.0f um, farthest %s; by unit %s)" \
    [microns $reach] $spare_reach $farthest [join $by_unit {, }]]

# Revision ties: each bit's two cells side by side, one of them driving the bit
set revision 0
set bad_ties {}
for {set index 0} {$index < 4} {incr index} {
  set high [$block findInst [format $revision_tie_pattern $index high]]
  set low [$block findInst [format $revision_tie_pattern $index low]]
  if {$high eq "NULL" || $low eq "NULL"} {
    lappend bad_ties "bit $index has no tie pair"
    continue
  }
  lassign [$high getLocation] high_x high_y
  lassign [$low getLocation] low_x low_y
  if {$high_y != $low_y || $low_x - $high_x != [[$high getMaster] getWidth] || ![$high isFixed] || ![$low isFixed]} {
    lappend bad_ties "bit $index not a fixed abutting pair"
  }
  set high_net [[$high findITerm [lindex $tie_high 1]] getNet]
  set low_net [[$low findITerm [lindex $tie_low 1]] getNet]
  foreach net {high_net low_net} {
    if {[set $net] ne "NULL" && [llength [[set $net] getITerms]] < 2} {
      set $net NULL
    }
  }
  if {($high_net eq "NULL") == ($low_net eq "NULL")} {
    lappend bad_ties "bit $index has [expr {$high_net eq "NULL" ? "neither" : "both"}] ties connected"
    continue
  }
  if {$high_net ne "NULL"} {
    set revision [expr {$revision | (1 << $index)}]
  }
}
verdict revision_ties [expr {$bad_ties eq {}}] \
  "version field $revision from the tie pairs[expr {$bad_ties eq {} ? "" : ", [join $bad_ties {, }]"}]"

puts "$passed passed, $open open, $failed failed"
if {$failed > 0} {
  exit 1
}
