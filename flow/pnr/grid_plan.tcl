# RESISTANCES
# Rails and cuts as the platform's setRC.tcl gives them, M9 at 0.401 ohm a square.
set rail_m1_ohm_um 70.42
set rail_m2_ohm_um 46.23
set stack_cut_ohm {V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set strap_ohm_sq 0.401
set m7_pitch 0.064
set stack_spacing [expr {6 * $m7_pitch}]    ;# one stack per second free track pair
set stack_edge_clear 0.12                     ;# stack pads stay inside the strap

set grid_lines {}
proc grid_note {text} {
  lappend ::grid_lines $text
}

# CURRENTS
lassign $core_area core_x0 core_y0 core_x1 core_y1
set macro_count 8
set logic_amps [expr {$logic_power_mw * 1e-3 / $supply_voltage}]
set macro_amps [expr {$macro_count * $macro_power_mw * 1e-3 / $supply_voltage}]
set drop_budget_mv [expr {1000 * $ir_drop_share * $supply_voltage}]
set rows [expr {round($core_height / $row_height)}]
set rails [expr {($rows + 2) / 2}]
set rail_amps_um [expr {$logic_amps / ($rails * $core_width)}]
set rail_ohm_um [expr {1.0 / (1.0 / $rail_m1_ohm_um + 1.0 / $rail_m2_ohm_um)}]
grid_note [format "budget %.1f mV a rail (%.0f%% of %.2f V), split rail %.1f, stack %.1f, mesh %.1f mV" \
  $drop_budget_mv [expr {100 * $ir_drop_share}] $supply_voltage \
  [dict get $drop_split rail] [dict get $drop_split stack] [dict get $drop_split mesh]]
grid_note [format "logic %.1f mW = %.2f mA, macros %d x %.1f mW = %.2f mA" \
  $logic_power_mw [expr {1e3 * $logic_amps}] $macro_count $macro_power_mw [expr {1e3 * $macro_amps}]]
grid_note [format "%d rows, %d rails a net, %.3f uA/um of rail, x%.1f for hot spots" \
  $rows $rails [expr {1e6 * $rail_amps_um}] $hot_spot_factor]

# PITCH FROM THE RAILS
# A rail fed from both ends drops i r P^2 / 8. The first pair stands over the
# west end of the west macros, so rows beside the regfiles are fed from one
# side only and drop i r L^2 / 2 up to the next pair.
set rail_load [expr {$hot_spot_factor * $rail_amps_um * $rail_ohm_um}]
set rail_budget [expr {[dict get $drop_split rail] * 1e-3}]
set pitch_between [expr {sqrt(8 * $rail_budget / $rail_load)}]
set cantilever_max [expr {sqrt(2 * $rail_budget / $rail_load)}]
set regfile_width [um [[find_master {^fakeregfile_128x64$}] getWidth]]
set recovery_width [um [[find_master {^fakeram7_64x28$}] getWidth]]
set first_pair_x [expr {$core_x0 + 1.8}]
set rail_start [expr {$core_x0 + $regfile_width + $macro_halo}]
grid_note [format "rail %.1f ohm/um (M1 and M2 followpins in parallel)" $rail_ohm_um]
grid_note [format "between straps: P <= sqrt(8 x %.1f mV / (%.3g A/um x %.1f ohm/um)) = %.1f um" \
  [expr {1e3 * $rail_budget}] [expr {$hot_spot_factor * $rail_amps_um}] $rail_ohm_um $pitch_between]
grid_note [format "beside the regfiles: L <= sqrt(2 x %.1f mV / ...) = %.1f um from x %.2f" \
  [expr {1e3 * $rail_budget}] $cantilever_max $rail_start]

# The VSS strap of the next pair is the farther one. The strap width is not
# known yet, so its offset assumes the widest strap that M8 allows.
set pair_gap_guess [expr {2.0 + $strap_pair_gap_min}]
set pitch_cantilever [expr {$rail_start + $cantilever_max - $first_pair_x - $pair_gap_guess / 2}]
set pitch_limit [expr {min($pitch_between, $pitch_cantilever)}]
set last_pair_x [expr {$core_x1 - $regfile_width / 2}]
set pair_count [expr {int(ceil(($last_pair_x - $first_pair_x) / $pitch_limit)) + 1}]
set strap_pitch [expr {($last_pair_x - $first_pair_x) / ($pair_count - 1)}]
grid_note [format "P <= min(%.1f, %.1f) um, so %d pairs from x %.2f to %.2f at %.2f um" \
  $pitch_between $pitch_cantilever $pair_count $first_pair_x $last_pair_x $strap_pitch]

# STACKS
set stack_ohm 0.0
foreach {cut ohm} $stack_cut_ohm {
  set stack_ohm [expr {$stack_ohm + $ohm}]
}
set crossing_amps [expr {$hot_spot_factor * $rail_amps_um * $strap_pitch}]
set stacks_per_crossing [expr {int(ceil($crossing_amps * $stack_ohm / ([dict get $drop_split stack] * 1e-3)))}]
grid_note [format "stack M2 to M9 %.1f ohm, %.1f uA a crossing, %.2f mV through one, so %d stacks a crossing" \
  $stack_ohm [expr {1e6 * $crossing_amps}] [expr {1e3 * $crossing_amps * $stack_ohm}] $stacks_per_crossing]

# STRAP WIDTH
# We assume the chip feeds each M9 strap from above every feed_spacing um.
# Between two feeds a strap drops (I / L) (rho / w) F^2 / 8.
set strap_amps [expr {($logic_amps + $macro_amps) / $pair_count}]
set width_drop [expr {($strap_amps / $core_height) * $strap_ohm_sq * $feed_spacing ** 2 / (8 * [dict get $drop_split mesh] * 1e-3)}]
set width_stacks [expr {$stacks_per_crossing * $stack_spacing + 2 * $stack_edge_clear}]
set strap_width [expr {ceil(max($width_drop, $width_stacks) / 0.04) * 0.04}]
set pair_gap [expr {$strap_width + $strap_pair_gap_min}]
grid_note [format "%.2f mA a strap, feeds every %.0f um: w >= %.2f um for the drop, %.2f um for %d stacks, so %.2f um" \
  [expr {1e3 * $strap_amps}] $feed_spacing $width_drop $width_stacks $stacks_per_crossing $strap_width]

# M8 STRAPS
# M8 runs along the rails, so a strap lies on a rail of its own net and stays
# narrow enough to clear the rails of the other net on either side, whose
# stacks would otherwise be cut off along the whole block.
set m8_width [expr {2 * ($row_height - 0.020 - 0.040) - 0.06}]
set m8_pitch [expr {round($m8_pitch_factor * $strap_pitch / (2 * $row_height)) * 2 * $row_height}]
set m8_pair_gap [expr {3 * $row_height}]
grid_note [format "M9 pairs VDD west, VSS east, %.2f um apart, every %.2f um" $pair_gap $strap_pitch]
grid_note [format "M8 pairs %.2f um wide on their own rails, %.2f um apart, every %.2f um, tie the M9 straps sideways" \
  $m8_width $m8_pair_gap $m8_pitch]

set pair_centres {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  lappend pair_centres [expr {$first_pair_x + $pair * $strap_pitch}]
}

# RECOVERY MACROS
# The power grid analysis attaches a macro's current at its centre, and the
# recovery macros' supply pins run 14.5 um along M4, so a second pair stands
# across their centre.
set extra_pair_x [expr {$core_x0 + $recovery_width / 2}]
if {$first_pair_x - $pair_gap / 2 - $strap_width / 2 < $core_x0 + $stack_edge_clear
    || $extra_pair_x - $first_pair_x < 2 * $pair_gap} {
  error "the first two strap pairs do not fit over the west macros"
}
grid_note [format "second pair at x %.2f across the recovery macros' centre" $extra_pair_x]
