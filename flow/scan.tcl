# Scan chains stitched in placement order, with lockup latches between clocks
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port that reaches a clock pin, through buffers, inverters, clock gates
# and the clock pad. An inverter on the way flips the edge.
proc clock_source {iterm} {
  set edge rise
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $edge]
    }
    set from [driver $net]
    if {$from eq "NULL"} {
      break
    }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set net [[$inst findITerm pad] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# Flops to stitch: every scan flop whose enable is still open, on a scan clock.
# The others (TAP and boundary register on tck) get their scan pins tied low.
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set stitch {}
set skipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flops || [[pin $inst SCE] getNet] ne "NULL"} {
    continue
  }
  set source [clock_source [pin $inst CLK]]
  if {[lindex $source 0] ni $scan_clocks} {
    set name scan_off_$skipped
    set tie [odb::dbInst_create $block $tie_low_master $name]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [pin $tie [lindex $tie_low 1]] connect $net
    [pin $inst SCE] connect $net
    [pin $inst SCD] connect $net
    incr skipped
    continue
  }
  lassign [$inst getLocation] x y
  lappend stitch [list $inst $x $y [join $source /]]
}
if {[llength $stitch] == 0} {
  error "scan: no flops to stitch"
}

proc first_stage {name} {
  global synchronizer_first_stages
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Placement order: bands across the core, alternately west to east and back
set band [expr {round($scan_band * $dbu)}]
set ordered {}
foreach entry $stitch {
  lassign $entry inst x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $row $key {*}$entry]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Equal chains. Each starts with its share of the afe_clk flops, which sit in
# the AFE receiver next to the scan inputs, so that the path from a scan input
# pad is timed like the AFE bus. A chain then changes clock once.
set afe_part [lsearch -all -inline -not -index 5 $ordered core_clk/rise]
set core_part [lsearch -all -inline -index 5 $ordered core_clk/rise]
set chain_count [llength $scan_inputs]
set total [llength $ordered]
set afe_total [llength $afe_part]
set core_next 0
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set afe_first [expr {$k * $afe_total / $chain_count}]
  set afe_last [expr {($k + 1) * $afe_total / $chain_count - 1}]
  set length [expr {($k + 1) * $total / $chain_count - $k * $total / $chain_count}]
  set core_count [expr {$length - ($afe_last - $afe_first + 1)}]
  set members [concat [lrange $afe_part $afe_first $afe_last] \
    [lrange $core_part $core_next [expr {$core_next + $core_count - 1}]]]
  incr core_next $core_count

  # A chain never ends on the first stage of a synchronizer: the last flop
  # that is none moves to the end
  for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
    if {![first_stage [[lindex $members $last 2] getName]]} {
      break
    }
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  lappend chains $members
}

# Pads of the scan inputs and the tie cells on the scan outputs
set enable [$block findNet $scan_enable_net]
if {$enable eq "NULL"} {
  error "scan: no net $scan_enable_net"
}
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set latch_master [[ord::get_db] findMaster $lockup_latch]

set report [open $report_dir/scan_chains.txt w]
set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  set port [lindex $scan_inputs $k]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set head_net NULL
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      set head_net [[$inst findITerm p2c] getNet]
    }
  }
  set tie [$block findInst [lindex $scan_tails $k]]
  if {$head_net eq "NULL" || $tie eq "NULL"} {
    error "scan: chain $k has no input pad or no tail [lindex $scan_tails $k]"
  }
  set tail_net [[pin $tie [lindex $tie_low 1]] getNet]
  odb::dbInst_destroy $tie

  set previous_net $head_net
  set previous_clock ""
  set previous_inst ""
  set index 0
  foreach entry [lindex $chains $k] {
    lassign [lrange $entry 2 end] inst x y clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # Lockup latch, open while the clock of the flop before it is low
      set name scan_lockup_${k}_$index
      set latch [odb::dbInst_create $block $latch_master $name]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [pin $latch D] connect $previous_net
      [pin $latch GATE_N] connect [[pin $previous_inst CLK] getNet]
      set tie [odb::dbInst_create $block $tie_high_master ${name}_tie]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      [pin $tie [lindex $tie_high 1]] connect $tie_net
      [pin $latch RESET_B] connect $tie_net
      set previous_net [odb::dbNet_create $block ${name}_q]
      [pin $latch Q] connect $previous_net
      incr latches
    }
    [pin $inst SCD] connect $previous_net
    [pin $inst SCE] connect $enable
    set q_net [[pin $inst Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block scan_q_${k}_$index]
      [pin $inst Q] connect $q_net
    }
    set previous_net $q_net
    set previous_clock $clock
    set previous_inst $inst
    incr index
  }

  # The chain's last Q drives the scan-out mux directly
  foreach iterm [$tail_net getITerms] {
    $iterm disconnect
    $iterm connect $previous_net
  }
  odb::dbNet_destroy $tail_net
  puts $report [format "chain %d: %s to %s, %d flops" $k $port [lindex $scan_tails $k] $index]
}
puts $report "$latches lockup latches, $skipped flops off the chains with their scan pins tied low"
close $report

global_connect
write_db $build_dir/scan.odb
