# Hand-off views of the final database, one kind of view per session
source flow/settings.tcl
set_thread_count $threads
set step $::env(VIEWS_STEP)
set database $build_dir/final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# Corners of the timing views. The unscaled extraction is the typical one.
set corner_libs [dict create \
  slow $slow_libs \
  typical [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_dir/lib/${bin_sram}_typ_1p20V_25C.lib \
    $sram_dir/lib/${fifo_sram}_typ_1p20V_25C.lib] \
  fast $fast_libs]
set corner_spefs [dict create slow $chip.slow.spef typical $chip.spef fast $chip.fast.spef]

# Escaped identifier for a pin name that Verilog does not allow as it is
proc verilog_name {name} {
  return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\$name "}]
}

switch $step {
  netlist {
    read_kit slow
    read_db $database

    # The plain netlist leaves out every cell without Liberty, as the final
    # netlist does. The one for LVS keeps the pad corners and pad fillers,
    # which hold substrate taps, and leaves out only the bond pads (metal).
    set physical_only {}
    set covers {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
          lappend physical_only [$master getName]
        }
        if {[$master getType] eq "COVER"} {
          lappend covers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views_dir/$chip.v
    write_verilog -include_pwr_gnd -remove_cells $covers $views_dir/$chip.pwr.v
  }

  abstract {
    # Nothing is routed over a chip, so every layer in use is blocked whole
    # outside the pins.
    read_kit lef
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views_dir/$chip.lef

    # The supply ports' pins hold the core ring and every strap of the grid
    # (the grid makes its TopMetal1 and TopMetal2 rings pins), besides the
    # bond pads. A package or board tool bonds to the pads alone, so each
    # supply pin keeps only the TopMetal2 bond pads of its net; the rest stays
    # covered by the obstructions, which block every layer whole.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $views_dir/$chip.lef]
    set text [read $handle]
    close $handle
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set rects {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "bondpad_70x70"} {
          continue
        }
        set box [$iterm getBBox]
        lappend rects [format "        RECT  %g %g %g %g ;" {*}[lmap value \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
      }
      if {[llength $rects] == 0} {
        error "views: no bond pad on the supply net $name"
      }
      set port "    PORT\n      LAYER TopMetal2 ;\n[join $rects "\n"]\n    END\n"
      set pattern "(  PIN $name\n(?:    (?:DIRECTION|USE|SHAPE)\[^\n\]*\n)*)(?:    PORT\n.*?    END\n)+(  END $name\n)"
      if {[regsub $pattern $text "\\1$port\\2" text] != 1} {
        error "views: no pin $name in $chip.lef"
      }
      puts "views: $chip.lef pin $name, [llength $rects] bond pads"
    }
    set handle [open $views_dir/$chip.lef w]
    puts -nonewline $handle $text
    close $handle
  }

  spef {
    read_kit {slow fast}
    read_db $database
    set build_dir $views_dir
    extract_corners $chip
  }

  liberty {
    set corner $::env(VIEWS_CORNER)
    read_kit lef
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    read_spef $views_dir/[dict get $corner_spefs $corner]

    # The forwarded AFE control clock is created on its own output port. The
    # model would then time that port from itself, and read_liberty drops such
    # arcs (STA-1212). Without the generated clock the port gets its delay
    # from core_clk, and the other arcs stay as they are.
    delete_generated_clock [get_clocks afe_ctl_clk]

    # The SDC sets no driving cell, whose delay would be added to every arc
    # from an input. Its 1 ns edge at the input pins stays in the model: it
    # acts on our own input pads, and the model's input arcs are scalars that
    # cannot take an edge of the consumer's.
    write_timing_model -library_name ${chip}_$corner -cell_name $design $views_dir/$chip.$corner.lib
  }

  sdc {
    set mode $::env(VIEWS_MODE)
    read_kit slow
    read_db $database
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views_dir/$chip.$mode.sdc
  }

  sdc_digest {
    # What a set of constraints makes of the final chip: its clocks, and the
    # slack and total negative slack of every path group at the slow corner,
    # timed without parasitics. The view of a mode and the mode's source
    # constraints must give the same digest.
    read_kit slow
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set handle [open $::env(VIEWS_DIGEST) w]
    foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set clock [get_clocks $name]
      set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
      puts $handle [format "clock %s period %.4f propagated %s generated %s sources %s" $name \
        [get_property $clock period] [get_property $clock is_propagated] [get_property $clock is_generated] $sources]
    }
    foreach delay {max min} {
      tee -variable text -quiet [list report_checks -path_delay $delay -format slack_only -digits 4]
      puts $handle "$delay slack by group\n[string trim $text]"
      tee -variable text -quiet [list report_tns -$delay -digits 4]
      puts $handle "$delay [string trim $text]"
    }
    close $handle
  }

  check {
    read_kit slow
    read_db $database
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set ports {}
    set signals {}
    foreach bterm [$block getBTerms] {
      lappend ports [$bterm getName]
      if {[$bterm getSigType] eq "SIGNAL"} {
        lappend signals [$bterm getName]
      }
    }
    set ports [lsort $ports]

    # Blackboxes of the kit's cells with their supply pins, for the netlist check
    set handle [open $::env(VIEWS_CELLS) w]
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set widths {}
        foreach mterm [$master getMTerms] {
          if {[regexp {^(.+)\[(\d+)\]$} [$mterm getName] -> name bit]} {
            if {![dict exists $widths $name] || [dict get $widths $name] <= $bit} {
              dict set widths $name [expr {$bit + 1}]
            }
          } else {
            dict set widths [$mterm getName] 0
          }
        }
        puts $handle "(* blackbox *)"
        puts $handle "module [$master getName] ([join [lmap name [dict keys $widths] {verilog_name $name}] {, }]);"
        dict for {name width} $widths {
          set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
          puts $handle "  inout $range[verilog_name $name];"
        }
        puts $handle "endmodule"
      }
    }
    close $handle

    # Abstract
    read_lef -library $views_dir/$chip.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "views: $chip.lef holds no macro $design"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      error "views: $chip.lef is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {$pins ne $ports} {
      error "views: the pins of $chip.lef are not the chip's ports"
    }
    # Each supply pin is the bond pads of its net, each 70 um square on
    # TopMetal2
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set pads 0
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
          incr pads
        }
      }
      set shapes 0
      foreach mpin [[$master findMTerm [$bterm getName]] getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          if {[[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] != 70 * [$block getDbUnitsPerMicron]
              || [$box getDY] != 70 * [$block getDbUnitsPerMicron]} {
            error "views: $chip.lef pin [$bterm getName] has a shape that is not a bond pad"
          }
        }
      }
      if {$shapes != $pads} {
        error "views: $chip.lef pin [$bterm getName] has $shapes shapes for $pads bond pads"
      }
    }
    puts "views: $chip.lef, [llength $pins] pins"

    # Timing models
    foreach corner [dict keys $corner_libs] {
      read_liberty $views_dir/$chip.$corner.lib
      set cell [get_lib_cells -quiet ${chip}_$corner/$design]
      if {$cell eq ""} {
        error "views: $chip.$corner.lib holds no cell $design"
      }
      set names [lmap pin [get_lib_pins ${chip}_$corner/$design/*] {get_name $pin}]
      foreach name $signals {
        if {$name ni $names} {
          error "views: $chip.$corner.lib has no pin $name"
        }
      }
      set arcs [llength [$cell timing_arc_sets]]
      if {$arcs == 0} {
        error "views: $chip.$corner.lib has no timing arcs"
      }
      puts "views: $chip.$corner.lib, $arcs timing arc sets"
    }

    # Parasitics
    # A driver that no SPEF annotates must be on a net without wires: an
    # unconnected output, or a port's net between its pad cell and bond pad.
    dict for {corner spef} $corner_spefs {
      read_spef -name $corner $views_dir/$spef
      tee -variable report -quiet [list report_parasitic_annotation -name $corner -report_unannotated]
      set missing 0
      foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
          continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        } else {
          set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          incr missing
        }
      }
      if {$missing > 0} {
        error "views: $spef leaves $missing drivers of routed nets without parasitics"
      }
      puts "views: $spef annotates every routed net"
    }
  }

  default {
    error "views: no step $step"
  }
}
