source [file join [file dirname [info script]] setup.tcl]
set_thread_count 6

set start [clock seconds]
set report_dir [file normalize $::env(ROUTE_REPORTS)]
read_physical
read_timing
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc report_stage {stage} {
  foreach corner {slow fast} {
    puts [format "TIMING %s %-4s setup %.1f tns %.1f hold %.1f tns %.1f" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The SDC is read between two reads of the SPEF, since the mean clock arrival
# needs wire loads and a load set after the SPEF is timed wrongly until the
# SPEF is read again.
read_extraction $report_dir/7_eco_before.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/7_eco_before.spef
}
report_stage eco-before

# FIXES
# One fix a line, applied in order:
#   resize INSTANCE CELL
#   hold_buffer PIN CELL
#   port_buffer PORT CELL
#   repair_design
#   repair_setup
#   repair_hold
# ECO_FIXES may name a file of such lines in place of this list.
set fixes {
}
if {[info exists ::env(ECO_FIXES)] && $::env(ECO_FIXES) ne ""} {
  set fixes [read [set channel [open $::env(ECO_FIXES)]]]
  close $channel
}
set fixes [lsearch -all -inline -not -regexp [split $fixes \n] {^\s*(#|$)}]
puts "ECO [llength $fixes] fixes listed"

remove_fillers

# STATE BEFORE THE EDITS
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before $net [lsort [lmap term [$net getITerms] {$term getId}]]
}

global_route -start_incremental

# EDITS
foreach fix $fixes {
  set words [regexp -inline -all {\S+} $fix]
  switch -- [lindex $words 0] {
    resize {
      replace_cell [get_cells [lindex $words 1]] [lindex $words 2]
    }
    hold_buffer {
      insert_buffer -buffer_cell [lindex $words 2] -load_pins [get_pins [lindex $words 1]]
    }
    port_buffer {
      set port [$block findBTerm [lindex $words 1]]
      set pin [[lindex [$port getBPins] 0] getBBox]
      set location [list [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
      insert_buffer -buffer_cell [lindex $words 2] -net [[$port getNet] getName] -location $location \
        -buffer_name port_[lindex $words 1] -net_name port_[lindex $words 1]_net
    }
    repair_design {
      repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    }
    repair_setup {
      repair_timing -setup -repair_tns 100 -max_passes 20
    }
    repair_hold {
      repair_timing -hold -hold_margin 10
    }
    default {
      error "unknown fix: $fix"
    }
  }
  puts "ECO applied: $fix"
}

# PLACEMENT
# Cells untouched by the edits are locked, so legalization moves only new and
# resized ones.
foreach inst [$block getInsts] {
  if {[dict exists $cells_before $inst] && [lindex [dict get $cells_before $inst] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $cells_before $inst]} {
    $inst setPlacementStatus [lindex [dict get $cells_before $inst] 3]
  }
}
check_placement

# NETS TO ROUTE AGAIN
# A net is rerouted when its pins changed or a cell on it moved or changed size.
set changed_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before $inst]} {
    dict set changed_cells $inst 1
    continue
  }
  lassign [dict get $cells_before $inst] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict set changed_cells $inst 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched [expr {![dict exists $pins_before $net]
    || [dict get $pins_before $net] ne [lsort [lmap term [$net getITerms] {$term getId}]]}]
  foreach term [$net getITerms] {
    if {[dict exists $changed_cells [$term getInst]]} {
      set touched 1
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO [dict size $changed_cells] cells placed anew, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

# DETAILED ROUTE
if {$rerouted > 0} {
  detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
  for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $report_dir/7_eco_antennas.rpt]
  }
  puts "DRC eco [drt::detailed_route_num_drvs] violations"
  puts "ANTENNA eco $antennas violations"
} else {
  puts "ECO no net changed, the routing stands"
}

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

# GDS
set lefs [concat $platform_dir/lef/asap7_tech_1x_201209.lef [kit_files *.lef] \
  [lmap macro $macro_masters {file join $platform_dir lef $macro.lef}]]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $report_dir/klayout_eco.lyt \
  --lef-files {*}$lefs --reference-dir $build_dir
set cell_gds [lmap flavour {L R SL} {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/7_eco.def -rd in_files=$cell_gds \
  -rd seal_file= -rd out_file=$build_dir/7_eco.gds -rd tech_file=$report_dir/klayout_eco.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# EXTRACTED TIMING
read_extraction $report_dir/7_eco.spef
report_stage eco
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
puts "CELLS eco [llength [$block getInsts]] instances"
puts "RUNTIME eco [expr {[clock seconds] - $start}] s"
