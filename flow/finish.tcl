# Filler cells, final netlist and the GDS with seal ring and fill
source flow/settings.tcl
set_thread_count $threads

read_kit slow
read_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$build_dir/route.odb"}]

# Filler cells
# The kit's decap cells break M1.b beside routed wires, so the rows get
# plain fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Final database, DEF and netlist. The netlist leaves out the cells that
# have no function (fillers, corners, bond pads).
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
save_image -width 800 $report_dir/final.png

# GDS
# The LEF paths in the KLayout technology count from the DEF's folder. A DEF
# read with LEFs that it cannot find loses its vias with only a warning.
set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set sram_gds_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
set stream_log $report_dir/finish_stream.log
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

# Fill on every layer, in the GDS alone. The platform's metal fill in the
# database keeps 1 um from every wire and left Metal1 and Metal2 at 33% and 20%
# of the die, under the kit's 35%. Fill keeps 3.6 um inside the seal ring's
# inner edge, which is 40 um from the die's edge along the sides.
set seal_clearance 3.6
exec klayout -b -r flow/finish_fill.drc \
  -rd input=$build_dir/stream.gds \
  -rd clearance=$seal_clearance \
  -rd threads=$threads \
  -rd output=$build_dir/final.gds \
  -rd top=$design \
  -rd report=$report_dir/finish_fill.txt >>& $stream_log
puts [exec cat $report_dir/finish_fill.txt]
