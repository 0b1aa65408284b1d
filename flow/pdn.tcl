# Power grid: core ring, TopMetal straps, Metal1 rails and Metal5 over the SRAMs
source flow/settings.tcl
set_thread_count $threads

read_kit lef
read_db $build_dir/macros.odb

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The ring and the TopMetal2 straps keep 5 um from their
# neighbours, since the kit wants that between TopMetal2 lines over 5 um wide
# that run side by side for more than 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_tm1 width] \
  -spacing [dict get $strap_tm1 spacing] -pitch [dict get $strap_tm1 pitch] \
  -offset [dict get $strap_tm1 offset] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $strap_tm2 width] \
  -spacing [dict get $strap_tm2 spacing] -pitch [dict get $strap_tm2 pitch] \
  -offset [dict get $strap_tm2 offset] -extend_to_core_ring

# Two cuts per via level from the rails up to TopMetal1. Stacks as wide as the
# strap blocked every vertical Metal2 and Metal4 track under it, which showed
# as a congested line along each strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 stripes across the Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells [list $bin_sram $fifo_sram] \
  -grid_over_boundary -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $macro_m5 width] \
  -pitch [dict get $macro_m5 pitch] -offset [dict get $macro_m5 offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on its net
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "pdn: $open_pins supply pins on no net"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/pdn.odb
