# Hand-off views of a level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set name $::env(DESIGN_NAME)
set out $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
puts "level_views: $name, step $step, corners $::env(CORNERS)"

switch $step {
  corner {
    set corner $::env(CORNERS)
    if { [llength $corner] != 1 } {
      error "level_views: a corner session takes exactly one corner, not '$corner'"
    }

    # Extract at nominal and scale to the corner
    # The rules file holds one nominal model, so every corner is extracted
    # with it and then scaled by the corner's factor from VIEW_RC_SCALES.
    set scale [dict get $::env(VIEW_RC_SCALES) $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    set spef $out/${name}_$corner.spef
    write_spef $spef
    puts "level_views: $spef, R and C scaled by $scale"

    # Write the Liberty of a level that has none from block_views.tcl
    if { $::env(VIEW_LIBERTY) } {
      read_spef $spef
      set ::clock_tree_built 1
      read_sdc $::env(FLOW_SDC)
      set_propagated_clock [all_clocks]

      # Drop the input drivers and the source latency, as block_views.tcl does
      set_drive 0 [all_inputs]
      set_clock_latency -source 0 [all_clocks]

      write_timing_model -scene $corner -library_name ${name}_$corner $out/${name}_$corner.lib
      puts "level_views: $out/${name}_$corner.lib"
    }
  }

  netlist {
    # Write the logical netlist and the one with supplies and every cell
    # The antenna diodes stay in the logical netlist. They load signal nets
    # and the SPEF names them, so a netlist without them loses those nets'
    # parasitics in a timer.
    set dropped {}
    foreach master_name [find_physical_only_masters] {
      set master [[ord::get_db] findMaster $master_name]
      if { ![has_liberty_cell $master] || ![has_signal_pins $master] } {
        lappend dropped $master_name
      }
    }
    write_verilog -remove_cells $dropped $out/$name.v
    write_verilog -include_pwr_gnd $out/${name}_power.v
    puts "level_views: $out/$name.v, $out/${name}_power.v"

    # Write the abstract of a level that has none from block_views.tcl
    if { $::env(VIEW_LEF) } {
      write_abstract_lef -bloat_occupied_layers $out/$name.lef
      puts "level_views: $out/$name.lef"
    }
  }

  mode {
    # Annotate every corner from the SPEF written before
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $out/${name}_$corner.spef
    }

    # Read the mode with the tree built and write it resolved
    # The port delays then name the register nearest the mean clock arrival
    # of this layout, which a reader without the sign-off helpers can use.
    set mode $::env(VIEW_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $out/${name}_$mode.sdc
    puts "level_views: $out/${name}_$mode.sdc"
  }

  default {
    error "level_views: unknown step '$step'"
  }
}
