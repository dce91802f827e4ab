# Top ECO edits on the routed database

source $::env(PROJECT_ROOT)/flow/common/load.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/clock_pins.tcl
source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/estimate.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/scan_clock.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/eco_common.tcl

# Open the routed database with the clocks propagated
# This session makes the round's fixed edits with both corners loaded. The timing repairs follow in sessions of one
# mode at one corner (eco_mode.tcl), and the changed nets are routed after them (eco_route.tcl). A second round runs
# on the first round's routed database, with every net extracted: the first round's repair judged the nets that it
# made on their global routes, and once routed they read worse (Closure round, section Fourth final top).
set ::clock_tree_built 1
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
load_stage $::env(LEVEL_DIR)/$eco_input.odb
scale_estimated_capacitance
calibrate_estimate
set block [ord::get_db_block]

# Read the routed parasitics, with each corner's capacitance
# The extraction of a database is written once and read by every session on it.
set spef $::env(LEVEL_DIR)/$eco_input.spef
if { ![file exists $spef] } {
  extract_database $::env(LEVEL_DIR)/$eco_input.odb $spef
}
read_corner_parasitics $spef

# Give the values at which the constraints hold the test inputs, as {port value} pairs
proc held_test_inputs { } {
  set held {}
  foreach port [get_ports -quiet $::env(TEST_INPUTS)] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if { $value == "0" || $value == "1" } {
      lappend held [list $port $value]
    }
  }
  return $held
}

# Report the worst slack between registers, with the test inputs held low for setup
# The constraints' own values are set back after: without them test_mode was left free, clk_scan reached the APB
# registers through the scan delay buffers as well as clk_apb, and the hold repair put 982 delay cells on paths that
# no mode has (Top back end).
proc report_internal_slack { title } {
  set held [held_test_inputs]
  set hold [worst_internal_slack min]
  set_case_analysis 0 [get_ports -quiet $::env(TEST_INPUTS)]
  set setup [worst_internal_slack max]
  unset_case_analysis [get_ports -quiet $::env(TEST_INPUTS)]
  foreach pair $held {
    set_case_analysis [lindex $pair 1] [lindex $pair 0]
  }
  puts [format "%s: setup %.3f ns, hold %.3f ns between registers" $title $setup $hold]
}
report_internal_slack "Routed, before the ECO"

# Give the worst slack of the paths from the ADC pins at one corner, as {endpoint slack} pairs
proc adc_paths { path_delay corner } {
  set paths {}
  foreach path [find_timing_paths -from [get_ports {adc_data* adc_marker}] -path_delay $path_delay -corner $corner \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  if { [llength $paths] == 0 } {
    error "No timed path from the ADC pins at the $corner corner"
  }
  return $paths
}

set kept [kept_objects]
set places_before [cell_places]
set pins_before [net_pins]

# Delay the ADC words ahead of the capture registers
# The specification's capture window puts the falling-edge capture registers no later than about 4.5 ns after
# the ADC clock pin at the slow corner; the tree leaves them near that end, and their hold against the next ADC
# word read -0.18 ns after the tree at the slow corner, alone in its session (Top back end). As the
# specification's section on the capture window says, the delay goes on the ADC inputs and none comes off the
# tree. Delay cells go in ahead of each capture register whose hold slack at the slow corner is under the
# margin, one a round, up to three; the slow corner's latency is the generated clock's own, since the slow
# corner is the one whose latency a session with both corners gives the clock. The setup slack that remains
# is checked after (several ns of it, as the capture edge is half a period after the launch).
set adc_margin 0.15
set adc_delays 0
for { set round 1 } { $round <= 3 } { incr round } {
  set inserted 0
  foreach pair [adc_paths min slow] {
    lassign $pair endpoint slack
    if { $slack >= $adc_margin } {
      continue
    }
    set name [string map {/ _ [ _ ] _ $ _} $endpoint]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $endpoint] \
      -buffer_name eco_adc_delay_${round}_$name -net_name eco_adc_net_${round}_$name
    incr inserted
  }
  puts "ADC delay round $round: $inserted delay cells"
  incr adc_delays $inserted
  if { $inserted == 0 } {
    break
  }
}
set adc_hold [tcl::mathfunc::min {*}[lmap pair [adc_paths min slow] { lindex $pair 1 }]]
set adc_setup [tcl::mathfunc::min {*}[lmap pair [adc_paths max slow] { lindex $pair 1 }]]
puts [format "ADC paths at the slow corner after %d delay cells: hold %.3f ns, setup %.3f ns" \
  $adc_delays $adc_hold $adc_setup]
if { $adc_hold < 0.0 || $adc_setup < 0.0 } {
  error "The ADC capture paths are not met at the slow corner"
}

# Trim the scan clock's delay buffers to the routed arrivals in shift
# The tree stage put 23 buffers ahead of the APB clock mux's scan input, on the placement's estimate. Once routed,
# sign-off read the APB registers 1.5 ns after the mean of clk_scan in shift at the slow corner, and shift paths from
# the sample clock's registers into them missed hold by up to 0.85 ns (Top back end). The buffers nearest the
# mux come out, one at a time, until the APB registers' mean arrival is no later than the sample registers' mean on
# the extracted parasitics.
proc scan_delay_buffers { } {
  set buffers {}
  set net [[[ord::get_db_block] findInst u_apb_clock_mux/u_mux] findITerm A1]
  set net [$net getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match clkbuf_scan_delay_* [lindex [split [[$driver getInst] getName] /] end]] } {
      break
    }
    lappend buffers [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $buffers
}
set scan_trimmed 0
while { 1 } {
  lassign [scan_tree_means] smp_mean apb_mean
  puts [format "Scan clock trim %d: sample registers %.3f ns, APB registers %.3f ns (means at the slow corner)" \
    $scan_trimmed $smp_mean $apb_mean]
  set buffers [scan_delay_buffers]
  if { $apb_mean <= $smp_mean || [llength $buffers] == 0 } {
    break
  }
  remove_buffers [lindex $buffers 0]
  incr scan_trimmed
}
foreach {pin_name value} {u_test_mux/u_gate_a/B 1 u_test_mux/u_gate_b/B 0} {
  if { [sta::pin_case_logic_value [lindex [get_pins $pin_name] 0]] != $value } {
    error "The constraints' value $value on $pin_name was not set back after the scan clock trim"
  }
}

# Mend the hold misses between registers with a delay cell at the endpoint, on the extracted parasitics
# The resizer inserted nothing in earlier rounds, reading the global routes' estimates, and left -0.027 ns at scan
# inputs of the APB bridge once extracted. This step runs before the global routes are read. A delay cell
# goes in ahead of each endpoint under the margin whose setup slack at the slow corner has 1.5 ns to spare for it,
# one a round, up to three. The endpoints are listed before any setup path is looked up, since a new search frees
# the paths of the last.
proc hold_endpoints { margin } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    if { ![get_property $endpoint is_port] && ![get_property [get_property $path startpoint] is_port] } {
      lappend endpoints [get_full_name $endpoint]
    }
  }
  return $endpoints
}
for { set round 1 } { $round <= 3 } { incr round } {
  set mended 0
  foreach name [hold_endpoints $::env(HOLD_SLACK_MARGIN)] {
    set setup_paths [find_timing_paths -to [get_pins $name] -path_delay max -scenes slow]
    if { [llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < 1.5 } {
      continue
    }
    set label [string map {/ _ [ _ ] _ $ _} $name]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] \
      -buffer_name eco_hold_${round}_$label -net_name eco_hold_net_${round}_$label
    incr mended
  }
  puts "Hold round $round: $mended delay cells"
  if { $mended == 0 } {
    break
  }
}

# Give the scan clock's reset synchronizer a clock buffer of its own beside it
# Its clock pins shared the long net from the scan clock's repeater to the test mux and read 180 ps of slew at the
# typical corner, against 150 (Closure round, section Fourth final top). The buffer takes the registers' hierarchical
# name, so the check for an earlier round's buffer reads the last part of the name: until it did, each round put
# another buffer in series (Top back end, section ECO on the 490 um strip).
set scan_registers {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { ![string match u_reset_both_scan/* [$inst getName]] || $clock_pin == "NULL" } {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if { $driver != "NULL" && [string match clkbuf_scan_registers* [lindex [split [[$driver getInst] getName] /] end]] } {
    continue
  }
  lappend scan_registers [$inst getName]/CLK
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if { [llength $scan_registers] > 0 } {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $scan_registers] \
    -location [list [ord::dbu_to_microns [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]] \
      [ord::dbu_to_microns [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]] \
    -buffer_name clkbuf_scan_registers -net_name clknet_scan_registers
}
puts "Scan clock reset synchronizer registers behind their own buffer: [llength $scan_registers]"

# Buffer again each SRAM output that drives loads of its own, and keep every SRAM output buffer from the repairs
# (see sram_outputs.tcl)
source $::env(PROJECT_ROOT)/flow/tic_top/sram_outputs.tcl
buffer_sram_outputs sram_out_eco
check_sram_outputs

# Delay scan_in at the head of each of the top's chains
# A chain's head takes scan_in with its input delay counted from a reference register's clock, and its own clock
# comes later: one missed hold in shift by 0.036 ns at sign-off's fast corner (Closure round, section Fourth final
# top). Shift's 40 ns period leaves room for a delay cell ahead of each head's scan input.
set head_delays 0
for { set index 0 } { $index < $::env(SCAN_CHAINS) } { incr index } {
  set nets [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set head ""
  while { [llength $nets] > 0 && $head == "" } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SCD" } {
        set head $iterm
      } elseif { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]] } {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  if { $head == "" } {
    error "scan_in\[$index\] reaches no scan input"
  }
  set driver [[$head getNet] getFirstOutput]
  if { $driver != "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [[$head getInst] getName]/SCD] \
    -buffer_name eco_scan_head_$index -net_name eco_scan_head_net_$index
  incr head_delays
}
puts "Chain heads delayed: $head_delays"

# Legalize the delay cells, then estimate the nets for the repair
# The extraction is read again after the estimates, for the nets that keep their wires.
legalize_new_cells $places_before
read_session_parasitics $spef 1

# Hold the test inputs low for the search of failing setup paths
# The paths of the ADC and output ports stay out of it, as at the earlier stages (see keep_port_paths).
set held_inputs [held_test_inputs]
if { [llength $held_inputs] == 0 } {
  error "The constraints hold no test input"
}
keep_port_paths 1
set_case_analysis 0 [get_ports -quiet $::env(TEST_INPUTS)]

# Take the repair buffers off the failing paths between registers, then buffer them again as trees
# Placement's repair strung the CORDIC's shift count (step) through a chain of ten buffers, each driving seven
# loads and the next, and the setup misses after routing all ran through such chains (3.4 ns of a path, Top back end,
# section Routed top). repair_design then gives each of those nets a tree within the fanout limit, with 20% of slew and
# capacitance in hand: without it, its buffers on the reset tree drove up to 466 fF against the limit of 300 once
# routed, and a recovery path through two of them missed by 0.92 ns at sign-off. The reset tree's own paths (to
# RESET_B) keep their buffers, and so do the long wires' repeaters: with them taken off, two single-drive CORDIC gates
# drove 172 and 193 fF and took 2.0 ns each at sign-off (Top back end, section Second final top).
set chain_buffers [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
                -slack_max 0.0 -sort_by_slack] {
  if { [get_property [get_property $path endpoint] is_port] || [get_property [get_property $path startpoint] is_port] ||
       [regexp {/RESET_B$} [get_full_name [get_property $path endpoint]]] } {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![regexp {(^|/)(u_|wire|sram_out)[^/]*$} [$inst getName]] &&
         ![$inst isDoNotTouch] && [[[$inst findITerm X] getNet] getSigType] != "CLOCK" } {
      dict set chain_buffers [$inst getName] 1
    }
  }
}
puts "Repair buffers on the failing paths: [dict size $chain_buffers]"
if { [dict size $chain_buffers] > 0 } {
  remove_buffers {*}[dict keys $chain_buffers]
}
# The single- and double-drive buffers stay out of this repair: its fanout buffers of those kinds drove up to 433 fF on
# the reset tree once routed (recovery -0.672 ns at sign-off), since the estimates of the nets that it makes are
# short of the routed wire (Top back end). The delay cells stay out too: with the weak buffers barred, the
# repair took sg13g2_dlygate4sd3_1 as its fanout buffer on the reset tree, 1.8 ns a stage, and recovery missed by
# 0.377 ns at sign-off. They are free again for the hold sessions.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use {sg13g2_dlygate*}
unset_case_analysis [get_ports -quiet $::env(TEST_INPUTS)]
foreach held $held_inputs {
  set_case_analysis [lindex $held 1] [lindex $held 0]
}
keep_port_paths 0

# Repair slew and capacitance on the output ports' nets
# The repair above leaves the port nets alone, and the routing stage's antenna diodes load them after its own repair:
# the net from a repeater to the out_data[11] output buffer, 3.0 mm long with three diodes at its end, read a slew of
# 2.542 ns against 2.507 ns at sign-off (Release 1.3, section Release run). The ADC inputs keep their nets, since their
# capture window is set by the delay of those nets.
set input_nets [port_nets {adc_data* adc_marker}]
set_dont_touch [get_nets $input_nets]
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch [get_nets $input_nets]
check_sram_outputs

# Legalize only the new and resized cells
legalize_new_cells $places_before
check_placement -verbose
connect_supplies
check_kept_objects $kept

# Take the wires off the nets whose pins changed or moved, for the ECO's routing
lassign [count_cell_changes $places_before] added resized
set changed [changed_nets $places_before $pins_before]
set destroyed [destroy_wires $changed]
puts "ECO edits: $added cells added, $resized resized, [llength $changed] nets changed, $destroyed wires taken off"
report_internal_slack "After the edits, changed nets estimated"

save_stage $eco_output
