# PATHS
set design midships_stb
set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
set pnr_dir [file join $root_dir flow pnr]
set build_dir [file normalize $::env(PNR_BUILD)]
set kit_dir [file normalize $::env(KIT_DIR)]
set netlist [file normalize $::env(PNR_NETLIST)]
set sdc_func [file normalize $::env(PNR_SDC)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {min(8, $::env(THREADS))}]

# LIBRARY
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_master_pattern {^TAPCELL_ASAP7_75t_R$}
set tie_low_pattern {^TIELOx1_ASAP7_75t_R$}
set macro_masters {fakeregfile_128x64 fakeram7_64x28}

# FLOORPLAN
set target_utilization 0.48
set aspect_ratio 1.6
set die_margin_sites 20                ;# per side, west and east
set die_margin_rows 6                  ;# per side, north and south
set tap_distance 25                    ;# under the kit's 30 um rule

# MACROS
set macro_halo 1.08                    ;# hard keep-out on every side
set hold_buffers_per_input 5
set channel_density 0.5
set west_middle_free 20.0              ;# free span of the west edge between the recovery macros
set commit_inset_min 14.0              ;# east strip wide enough to get taps

# PINS
set pin_slot_tracks 4                  ;# one pin every fourth track of its layer
set corner_keep 2.0

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set reserved_layer M7
set reserved_every 3                   ;# every third M7 track belongs to the chip
set reserved_phase 0                   ;# track index modulo 3 that is reserved

# POWER GRID
set supply_voltage 0.70
set ir_drop_share 0.02
set logic_power_mw 30.0                ;# sign-off measured 16.7 on the workload
set macro_power_mw 1.5                 ;# sign-off adds each macro's Liberty power, about 5.4 in all
set hot_spot_factor 2.0
set drop_split {rail 5.0 stack 2.0 mesh 7.0}   ;# mV
set feed_spacing 50.0                  ;# chip feed points along each M9 strap
set strap_pair_gap_min 1.0             ;# M9/M8 spacing at widths of 1 um and more
set m8_pitch_factor 2
set side_pair_offset 3.0               ;# pair centre outside each side of the commit macros' halo

# PLACEMENT
set place_density 0.60
set gpl_timing_driven 1
set gpl_routability_driven 0
set tie_separation 0.5
set port_buffer BUFx4_ASAP7_75t_R
set repair_margin 20                   ;# percent of the slew and load limits
set tie_run_loads 16                   ;# constant pins on one tie cell
set tie_run_gap 1.0                    ;# um between neighbouring pins of one run

# SPARE CELLS
set spare_mix {
  dff  DFFHQNx2_ASAP7_75t_R 2
  inv  INVx1_ASAP7_75t_R    2
  buf  BUFx3_ASAP7_75t_R    1
  nand NAND2xp5_ASAP7_75t_R 2
  nor  NOR2xp67_ASAP7_75t_R 1
  aoi  AOI21xp5_ASAP7_75t_R 1
  aoii AOI22xp5_ASAP7_75t_R 1
  oai  OAI21xp5_ASAP7_75t_R 1
  oaii OAI22xp5_ASAP7_75t_R 1
  xor  XOR2x1_ASAP7_75t_R   1
}
set spare_reach 15.0                   ;# um to a spare flop from any point of the cell area
set spare_radius 14.0                  ;# um, lattice step at most
set spare_slack 1.0                    ;# um of reach kept for the check's finer sampling
set spare_edge_inset 0.5               ;# um from the core edge
set spare_macro_gap 1.0                ;# um outside the macro halo
set spare_hot_units {u_load0 u_load1 u_store_check}
set spare_hot_factor 1.5               ;# times the mean register density of those units
set spare_share_max 0.019              ;# of the logic cells, under the 2% ceiling

# CLOCK TREE AND SCAN REORDER
set tree_hold_margin 10.0              ;# ps over the SDC's hold uncertainty, on estimated parasitics
set scan_derate 0.05                   ;# the SDC's early and late derates, off 1
set scan_hold_weight 3.0               ;# um of scan wire worth 1 ps of hold on a link between leaves
