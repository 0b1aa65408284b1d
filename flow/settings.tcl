# Flow settings for the stylus chip and its eight-bin derivative, by stage

# Chip: stylus (six bins, design.json) or the derivative stylus_b8 (eight bins,
# designs/stylus_b8.json), chosen by CHIP as the Makefile sets it. Both have
# the top module stylus. The derivative's own settings follow the stylus
# chip's at the end of this file and replace them.
set chip [expr {[info exists ::env(CHIP)] && $::env(CHIP) ne "" ? $::env(CHIP) : "stylus"}]
if {$chip ni {stylus stylus_b8}} {
  error "settings: no chip $chip (stylus or stylus_b8)"
}
set design_json [expr {$chip eq "stylus" ? "design.json" : "designs/$chip.json"}]

# The design file's defines, as a dict, and the bin count that they give
proc design_defines {} {
  global design_json
  package require json
  set handle [open $design_json]
  set design [json::json2dict [read $handle]]
  close $handle
  return [expr {[dict exists $design defines] ? [dict get $design defines] : {}}]
}
set defines [design_defines]
set num_bins [expr {[dict exists $defines STYLUS_NUM_BINS] ? [dict get $defines STYLUS_NUM_BINS] : 6}]

# Run
set design stylus
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
set threads 8
file mkdir $report_dir

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bin_sram RM_IHPSG13_1P_64x64_c2_bm_bist
set fifo_sram RM_IHPSG13_1P_256x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$bin_sram.lef \
  $sram_dir/lef/$fifo_sram.lef]

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${bin_sram}_slow_1p08V_125C.lib \
  $sram_dir/lib/${fifo_sram}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${bin_sram}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${fifo_sram}_fast_1p32V_m55C.lib]

# Synthesis
set clock_period_ps 7500
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}

# ABC maps for delay with this script. Its default one gives slow logic on
# this kit, about a nanosecond short at this clock.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Floorplan, die coordinates in um
set die_area {0 0 2520 2420}
set core_area {360 362.88 2160 2056.32}
set site CoreSite

# The analog group's corner, blocked for cells, wires and straps
set notch {1420 362.88 2160 1054.62}
set notch_metal_inset 1.0

set units {
  afe_rx u_afe_rx
  baseline u_baseline
  solver u_solver
  host u_host
  bist u_bist
}
set target_utilization 52.0
set floorplan_tolerance 1.0
set utilization_tolerance 3.0

# Pad ring: sides in placement order (south and north west to east, east and
# west south to north). A port name stands for its pad, a supply name for the
# next unused supply pad of that kind, and "-" for an empty site.
set io_sealring 70
set io_bondpad 70
set io_length 180
set pad_sides {
  south {VDD VSS VDD VSS IOVDD IOVSS IOVDD IOVSS - -}
  east  {IOVSS IOVDD VSS VDD rst_n core_clk test_mode trst_n tck tms tdi tdo}
  north {VDD VSS gpio[0] gpio[1] IOVDD spi_sck spi_cs_n spi_mosi spi_miso host_irq IOVSS gpio[2] gpio[3] VDD VSS}
  west  {VDD VSS afe_data[0] afe_data[1] afe_data[2] afe_data[3] afe_data[4] afe_data[5]
         afe_frame afe_clk afe_data[6] afe_data[7] afe_data[8] afe_data[9] afe_data[10] afe_data[11]
         afe_ctl_clk afe_ctl_data afe_ctl_strobe}
}
set supply_pad_masters {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Macros, core coordinates in um (origin at the core's south-west corner).
# Each bin column holds two pairs at most and is filled in bin order.
set bin_columns {
  {60 0}
  {915 700}
}
set bin_strip_height 300.0
# The macros' n-wells reach their edges, and the kit's NW.b1 wants 1.8 um
# between n-wells. Back to back, 1.28 um gave 260 markers and 1.88 um none.
set macro_well_spacing 1.8
set bin_pair_gap 2.28
set baseline_sram_origin {60 865}
set fifo_sram_origin {700 1565}
set macro_halo 20.0
set bin_exchange_mean_um 100.0

# Power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.0
set strap_tm1 {width 6.0 spacing 4.0 pitch 120.0 offset 30.0}
set strap_tm2 {width 6.0 spacing 5.0 pitch 120.0 offset 30.0}
set macro_m5 {width 2.0 pitch 16.0 offset 4.0}

# Spare cells
# A cluster at every point of a 200 um grid leaves every register within
# 100 um of one in x and in y. A 200 um connection detoured to 300 um on
# Metal2 to Metal5 adds about 50 fF, which a drive-1 gate takes in about
# 0.5 ns at the slow corner and the cluster's buffer in about 0.15 ns.
set spare_prefix spare_
set spare_pitch 200.0
set spare_reach 220.0
set spare_tie_fanout 8
set spare_cluster {
  flop sg13g2_sdfrbpq_1
  mux sg13g2_mux2_1
  buffer sg13g2_buf_4
  and sg13g2_and2_1
  or sg13g2_or2_1
  nand_0 sg13g2_nand2_1
  nand_1 sg13g2_nand2_1
  nor_0 sg13g2_nor2_1
  nor_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
}

# Metal revision: bit N of the IDCODE version has a tie-high and a tie-low
# cell, placed together near the TAP's pins
set revision_tie_pattern {u_tap/u_revision/g_bit\[%d\].u_%s}
set revision_pins {tck tms tdi tdo}

# Placement. The layer adjustments apply to the congestion estimate after
# detailed placement, not to the placer. Clock nets route on Metal4 and
# Metal5, whose resistance is a quarter of Metal2's: on one clock tree at
# global route this brought the latest core_clk register from 2.76 to
# 2.02 ns at the slow corner.
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set place_density 0.62
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Scan: chain k runs from the pad of scan input k to scan tail k, the tie
# cell that the RTL leaves on its scan-out mux
set scan_inputs {afe_data[0] afe_data[1] afe_data[2] afe_data[3] afe_data[4] afe_data[5]}
set scan_tails {u_scan_tail_0 u_scan_tail_1 u_scan_tail_2 u_scan_tail_3 u_scan_tail_4 u_scan_tail_5}
set scan_enable_net scan_en
set scan_clocks {core_clk afe_clk}
set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set lockup_latch sg13g2_dllrq_1
set synchronizer_first_stages {*/meta_reg* */stage1_reg*}
set scan_band 60.0
set scan_balance_pct 2.0

# Kit views for OpenROAD: the LEFs alone (lef), or with Liberty at one corner
# (slow or fast) or at both as two timing corners (slow fast)
proc read_kit {corners} {
  global tech_lef lef_files slow_libs fast_libs kit_corners lef_cut_ohms
  read_lef $tech_lef
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set lef_cut_ohms [$layer getName] [$layer getResistance]
    }
  }
  set kit_corners $corners
  if {$corners in {slow fast}} {
    foreach lib [set ${corners}_libs] {
      read_liberty $lib
    }
  } elseif {[llength $corners] == 2} {
    define_corners {*}$corners
    foreach lib $slow_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
      read_liberty -corner fast $lib
    }
  }
}

# Parasitics as the sign-off takes them
# The sign-off extracts with the platform's rules and the technology LEF's
# via resistance (20 ohms a cut, where the platform's setRC.tcl gives 2), and
# scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the
# fast one. Estimates and extraction here do the same at each corner.
set rc_scale {slow 1.12 fast 0.88}

proc set_kit_rc {} {
  global platform_dir rc_scale kit_corners lef_cut_ohms clock_layers
  set handle [open $platform_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  set layers [regexp -all -inline {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text]
  set wires [regexp -all -inline {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text]
  if {[llength $layers] == 0 || [llength $wires] == 0} {
    error "set_kit_rc: no layer or wire values in setRC.tcl"
  }
  foreach corner $kit_corners {
    set scale [dict get $rc_scale $corner]
    set where [expr {[llength $kit_corners] > 1 ? [list -corner $corner] : {}}]
    foreach {- layer ohms farads} $layers {
      set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$where
    }
    foreach {- kind ohms farads} $wires {
      set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$where
    }
    set_wire_rc -clock -layers [split $clock_layers -] {*}$where
    dict for {cut ohms} $lef_cut_ohms {
      if {$ohms > 0 && [string match *Via* $cut]} {
        set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}] {*}$where
      }
    }
  }
}

# Extraction of the routed design into NAME.spef, and a copy of it for each
# corner with the capacitance unit scaled, which the timer then reads
proc extract_corners {name} {
  global platform_dir build_dir rc_scale kit_corners lef_cut_ohms
  dict for {cut ohms} $lef_cut_ohms {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  set handle [open $build_dir/$name.spef]
  set text [read $handle]
  close $handle
  foreach corner $kit_corners {
    set scale [dict get $rc_scale $corner]
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "extract_corners: no capacitance unit in $name.spef"
    }
    set handle [open $build_dir/$name.$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
  read_corner_spefs $name
}

proc read_corner_spefs {name} {
  global build_dir kit_corners
  foreach corner $kit_corners {
    if {[llength $kit_corners] > 1} {
      read_spef -corner $corner $build_dir/$name.$corner.spef
    } else {
      read_spef $build_dir/$name.$corner.spef
    }
  }
}

# Final database, DEF and netlist of the finishing stage and of a metal-only
# ECO. The netlist leaves out the cells that have no function (fillers,
# corners, bond pads).
proc write_final {} {
  global build_dir
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[get_lib_cells -quiet [$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build_dir/final.v
}

# Stream of final.def with the kit's cells and a seal ring into stream.gds,
# before fill. The LEF paths in the KLayout technology count from the DEF's
# folder. A DEF read with LEFs that it cannot find loses its vias with only a
# warning.
proc stream_chip {stream_log} {
  global build_dir platform_dir tech_lef lef_files die_area design bin_sram fifo_sram
  set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
  set sram_gds_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sg13g2.lyt \
    --output $build_dir/final.lyt \
    --lef-files $tech_lef {*}$lef_files \
    --reference-dir $build_dir \
    --map-files $platform_dir/sg13g2.map > $stream_log 2>@1

  # Seal ring from the kit's cell, as large as the die. The kit's script makes
  # the cell's height from its width argument and the other way round, so the
  # die's sides go in crossed.
  lassign $die_area die_left die_bottom die_right die_top
  exec env PDK=ihp-sg13g2 KLAYOUT_PATH=$klayout_dir \
    klayout -n sg13g2 -zz -r $klayout_dir/tech/scripts/sealring.py \
    -rd width=[expr {$die_top - $die_bottom}] -rd height=[expr {$die_right - $die_left}] \
    -rd output=$build_dir/sealring.gds >>& $stream_log

  # Cells, seal ring and the routed design in one stream. The SRAMs' GDS
  # holds a few empty placeholder cells, which the merge is told to accept.
  set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds $sram_gds_dir/$bin_sram.gds $sram_gds_dir/$fifo_sram.gds]
  exec env {GDS_ALLOW_EMPTY=RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build_dir/final.def \
    -rd "in_files=$cell_gds" \
    -rd seal_file=$build_dir/sealring.gds \
    -rd out_file=$build_dir/stream.gds \
    -rd tech_file=$build_dir/final.lyt \
    -rd layer_map=$platform_dir/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >>& $stream_log
}

# Eight-bin derivative
# The core keeps the stylus chip's width and grows north: 534 rows, so that
# cells, spares and ten macros fill 52% of the L at the floorplan. The notch
# keeps its width and is a sixth of the core. The second bin column holds
# two pairs above the notch, and the report FIFO moves to the core's north
# edge above them.
if {$chip eq "stylus_b8"} {
  set die_area {0 0 2520 2745}
  set core_area {360 362.88 2160 2381.40}
  set notch {1420 362.88 2160 1179.36}
  set bin_columns {
    {60 0}
    {915 825}
  }
  set baseline_sram_origin {60 865}
  set fifo_sram_origin {700 1899.7}
}
