# Top clock tree

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(LEVEL_DIR)/3_place.odb
source $::env(PROJECT_ROOT)/flow/tic_channel/clock_arrivals.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/clock_pins.tcl

set block [ord::get_db_block]

# Buffer the data ports
# The inputs take an eight-drive buffer: the stock single-drive one drove the wire from rst_smp_n and scan_in[1]
# at 176 to 181 fF with 1.1 ns of slew, and the scan input missed its setup at the falling-edge capture register
# by 0.44 ns in shift (Top back end).
buffer_ports -inputs -buffer_cell sg13g2_buf_8
buffer_ports -outputs
detailed_placement

# Give each SRAM data output a buffer beside its pin (see sram_outputs.tcl)
source $::env(PROJECT_ROOT)/flow/tic_top/sram_outputs.tcl
buffer_sram_outputs sram_out
check_sram_outputs
detailed_placement

# Clone the tree's inverters to their registers
repair_clock_inverters

# Check that each capture register's clock XNOR sits beside its register
# The kit has only a single-drive XNOR, and its rising output, the capture edge, passes the clock pin slew limit of
# 150 ps at the typical corner with about 40 um of wire. Global placement puts them 5 to 27 um apart and the port
# buffers push a few to 36 um; moving them onto their registers only made the legalizer push some further away in
# the crowded west end.
set capture_clocks 0
foreach inst [$block getInsts] {
  if { ![string match u_capture/* [$inst getName]] || ![string match sg13g2_xnor2_* [[$inst getMaster] getName]] } {
    continue
  }
  set registers {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isClocked] } {
      lappend registers [$iterm getInst]
    }
  }
  if { [llength $registers] != 1 } {
    error "[$inst getName] clocks [llength $registers] registers, not one"
  }
  lassign [$inst getLocation] x y
  lassign [[lindex $registers 0] getLocation] register_x register_y
  set distance [expr { (abs($x - $register_x) + abs($y - $register_y)) / double([$block getDbUnitsPerMicron]) }]
  if { $distance > 40.0 } {
    error [format "%s lies %.1f um from its register" [$inst getName] $distance]
  }
  incr capture_clocks
}
if { $capture_clocks != 49 } {
  error "Found $capture_clocks capture clock XNORs, not 49"
}

# Strengthen the clock muxes and keep them together beside the ADC clock pins
# Placement left the test mux's OR gate in the middle of the strip, 2.1 mm from its AND gate at the west end, and
# the single-drive gates drove that wire and the tree's root. The falling edge, which the capture registers take,
# then spent 2.2 ns in the muxes at the slow corner, and the capture registers' hold against the ADC word missed
# by 0.81 ns in func_h (Top back end, section The clock muxes). The gates are swapped for their
# double-drive variants (same function and pins), the buffers that repair put between them are removed, and the
# tree starts at the west end.
set mux_gates {
  u_band_mux/u_gate_a sg13g2_and2_2 u_band_mux/u_gate_b sg13g2_and2_2 u_band_mux/u_combine sg13g2_or2_2
  u_test_mux/u_gate_a sg13g2_and2_2 u_test_mux/u_gate_b sg13g2_and2_2 u_test_mux/u_combine sg13g2_or2_2
}
proc mux_buffers { gate_names } {
  set block [ord::get_db_block]
  set buffers {}
  foreach name $gate_names {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "No clock mux gate $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if { [$load isInputSignal] && [string match sg13g2_buf_* [[$load_inst getMaster] getName]] &&
             ![regexp {(^|/)u_[^/]*$} [$load_inst getName]] } {
          lappend buffers [$load_inst getName]
        }
      }
    }
  }
  return $buffers
}

set mux_buffers [mux_buffers [dict keys $mux_gates]]
puts "Buffers between the clock mux gates: $mux_buffers"
if { [llength $mux_buffers] > 0 } {
  remove_buffers {*}$mux_buffers
}
foreach {name master_name} $mux_gates {
  set inst [$block findInst $name]
  if { ![$inst swapMaster [[ord::get_db] findMaster $master_name]] } {
    error "Could not make $name a $master_name"
  }
}
lassign [[$block findInst u_test_mux/u_gate_a] getLocation] mux_x mux_y
[$block findInst u_test_mux/u_combine] setLocation [expr { $mux_x + 5000 }] $mux_y
detailed_placement

# Take the SRAM clock pins and the forwarded clock's buffer off the sample clock
# The tree builder would put the SRAMs on the partitions' macro tree, clocked well before the top's registers, and
# the forwarded clock's buffer on the root. They join the register tree once it is built.
set clock_net [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]
set detached {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { ([$master isBlock] && [$master getName] != "tic_channel") || [$inst getName] == "u_output/u_clock_out" } {
    lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $detached {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch false
  [$inst findITerm $pin_name] disconnect
  $inst setDoNotTouch $kept
}
puts "Detached from [$clock_net getName]: [llength $detached] pins"

# Put the capture registers on the sample clock in place of their XNORs while the tree is built
# The tree builder took the XNORs for macros, clustered them with the partitions' clock pins and built the
# partitions' tree 1.3 ns longer. Each capture register takes its XNOR's place on the clock net, so that it joins
# the register tree, and the XNOR goes back between its leaf and the register once the tree is built.
set capture_pairs {}
foreach inst [$block getInsts] {
  if { ![string match u_capture/* [$inst getName]] || ![string match sg13g2_xnor2_* [[$inst getMaster] getName]] } {
    continue
  }
  set input [$inst findITerm A]
  if { [$input getNet] != $clock_net } {
    error "[$inst getName] is not on [$clock_net getName]"
  }
  set capture_net [[$inst findITerm Y] getNet]
  set register_pin ""
  foreach iterm [$capture_net getITerms] {
    if { [$iterm isClocked] } {
      set register_pin $iterm
    }
  }
  set register [$register_pin getInst]
  set kept [$register isDoNotTouch]
  $register setDoNotTouch false
  $input disconnect
  $register_pin disconnect
  $register_pin connect $clock_net
  $register setDoNotTouch $kept
  lappend capture_pairs [list $inst $register_pin $capture_net]
}
puts "Capture registers on [$clock_net getName] for the tree: [llength $capture_pairs]"

# Build the trees of the sample clock and the APB clock
# The tree of the sample clock starts at the test mux output, and its trunk runs on Metal4 and Metal5 (see the
# routing stage), so its wires are estimated on Metal5 and buffered up to 1200 um apart. The source nets ahead of
# the clock muxes get no tree, since they reach only the muxes' own gates and flops, and the tree builder's delay
# buffers there added 0.6 ns to the sample clock. The library's fanout limit of 8 binds the tree too.
set_wire_rc -clock -layer Metal5
set clock_net [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]
set tree_nets [list [$clock_net getName] apb_clock]
foreach name $tree_nets {
  if { [$block findNet $name] == "NULL" } {
    error "No clock net $name"
  }
}
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -clk_nets $tree_nets \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 1200 \
  -repair_clock_nets
report_cts

# Put the test mux's OR gate back beside its AND gates and drive the trunk from there
# The tree builder moves the gate that drives the sample clock's tree to the tree's root buffer, about 2.1 mm east of
# the AND gates, and a single AND gate then drives that wire: the routed sample clock reached the top's registers
# 5.40 ns after the ADC clock pin at the slow corner, against 5.1 ns (Release 1.3, section Release run). The tree
# builder's repeater on that wire comes out, the gate goes back beside the AND gates, and a 16-drive buffer beside it
# drives the trunk, which the clock nets' repair below splits with repeaters.
set mux_or [$block findInst u_test_mux/u_combine]
puts "Test mux OR gate after the tree builder: [$mux_or getLocation]"
set inner_gates [lsearch -all -inline -not -exact [dict keys $mux_gates] u_test_mux/u_combine]
while { [llength [set mux_buffers [mux_buffers $inner_gates]]] > 0 } {
  puts "Repeaters taken off the clock mux gates: $mux_buffers"
  remove_buffers {*}$mux_buffers
}
lassign [[$block findInst u_test_mux/u_gate_a] getLocation] mux_x mux_y
$mux_or setLocation [expr { $mux_x + 5000 }] $mux_y
set trunk_net [[$mux_or findITerm X] getNet]
set trunk_drive [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$trunk_net getName]] \
  -location [list [expr { ($mux_x + 15000) / double([$block getDbUnitsPerMicron]) }] \
  [expr { $mux_y / double([$block getDbUnitsPerMicron]) }]] -buffer_name trunk_drive -net_name trunk]]
detailed_placement
puts "Test mux OR gate placed at [$mux_or getLocation], trunk driver [$trunk_drive getName] at [$trunk_drive getLocation]"

# Keep the sample clock's duty cycle between the band mux output and the sinks
# Lightly loaded, the test mux's double-drive OR gate falls about 74 ps slower than it rises at the slow corner
# (25 ps at the fast corner), and its AND gate rises 29 ps slower than it falls, so the two stretched the high phase
# at every sink of the tree. On release 1.3's top, routed without the mend below, timing read the high phase at the
# partitions' clock pins 51 ps longer than at the band mux output at the slow corner and 26 ps longer at the fast
# corner, which left the low phase 4.1161 and 4.1604 ns (Release 1.3, section Fourth release run). The OR gate, which now drives only the
# buffers beside it, becomes the single-drive one (47 and 15 ps), and three four-drive buffers, which rise about 24 ps
# slower than they fall at this load at the slow corner and 11 ps at the fast corner, go in between it and the trunk's
# driver. On the tree stage's estimate they bring the high phase at the partitions' clock pins to 4.1982 to 4.2030 ns
# at both corners, where the band mux output has 4.2419 ns (slow) and 4.2175 ns (fast), for 0.33 ns of insertion
# delay at the slow corner.
set duty_gate sg13g2_or2_1
set duty_buffers 3
if { ![$mux_or swapMaster [[ord::get_db] findMaster $duty_gate]] } {
  error "Could not make [$mux_or getName] a $duty_gate"
}
for { set duty 1 } { $duty <= $duty_buffers } { incr duty } {
  set mux_net [[$mux_or findITerm X] getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$mux_net getName]] \
    -location [list [expr { ($mux_x + 5000 + 3000 * $duty) / double([$block getDbUnitsPerMicron]) }] \
    [expr { $mux_y / double([$block getDbUnitsPerMicron]) }]] -buffer_name clock_duty -net_name clknet_duty
}
detailed_placement
puts "Duty buffers between [$mux_or getName] ($duty_gate) and [$trunk_drive getName]: $duty_buffers"

# Put each capture XNOR back between the register's leaf and the register
foreach pair $capture_pairs {
  lassign $pair inst register_pin capture_net
  set leaf_net [$register_pin getNet]
  set register [$register_pin getInst]
  set kept [$register isDoNotTouch]
  $register setDoNotTouch false
  $register_pin disconnect
  [$inst findITerm A] connect $leaf_net
  $register_pin connect $capture_net
  $register setDoNotTouch $kept
}

# Bring the APB clock's tree to its registers
# The tree builder's dummy loads, buffers that drive nothing, stay where it put them.
# The APB clock's 125 registers sit together by the APB pins in the north-east corner, but the tree builder moved
# the APB clock mux 1.4 mm west, built the tree from there and put repeaters on the wires back: its clock pins read up
# to 676 ps of slew at the typical corner, against 150 (Top back end). The repeaters come out, each of the
# tree's buffers moves to the middle of the pins that it drives, leaves first, and the mux moves beside the tree's
# first buffer; the wires are then repaired again and the legalization below places the cells.
proc tree_buffers { root_net } {
  set buffers {}
  set nets [list $root_net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
           [[$inst findITerm X] getNet] != "NULL" } {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $buffers
}

proc load_middle { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isClocked] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] == 0 } {
    error "[$net getName] drives nothing"
  }
  return [list [expr { round(double([tcl::mathop::+ {*}$xs]) / [llength $xs]) }] \
    [expr { round(double([tcl::mathop::+ {*}$ys]) / [llength $ys]) }]]
}

set apb_mux [$block findInst u_apb_clock_mux/u_mux]
set repeaters {}
foreach iterm [[[$apb_mux findITerm A0] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    lappend repeaters [$inst getName]
  }
}
foreach buffer [tree_buffers [[$apb_mux findITerm X] getNet]] {
  if { [string match wire* [lindex [split [$buffer getName] /] end]] } {
    lappend repeaters [$buffer getName]
  }
}
puts "Repeaters taken off the APB clock: [llength $repeaters]"
if { [llength $repeaters] > 0 } {
  remove_buffers {*}$repeaters
}
foreach buffer [lreverse [tree_buffers [[$apb_mux findITerm X] getNet]]] {
  $buffer setLocation {*}[load_middle [[$buffer findITerm X] getNet]]
}
lassign [load_middle [[$apb_mux findITerm X] getNet]] apb_x apb_y
$apb_mux setLocation [expr { $apb_x - 5000 }] $apb_y
puts "APB clock mux moved to [$apb_mux getLocation]"
estimate_parasitics -placement
repair_clock_nets

# Hang the SRAM clock pins and the forwarded clock's buffer on the register tree
# Each gets a buffer of its own beside the nearest leaf of the register tree, on that leaf's input net, so that it
# is clocked with the registers around it. The forwarded clock's buffer sits among the output registers.
set clock_net [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]
set leaves [tree_leaves $clock_net]
puts "Leaves of [$clock_net getName]: [llength $leaves]"
foreach pin $detached {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  hang_on_leaf $inst $pin_name [nearest_leaf $leaves $inst $pin_name]
}

# Delay the register tree to the partitions' registers
# The partitions' clock pins take the sample clock on the tree builder's macro tree, and their own tree adds the
# clock tree path of the partition's view. With a list of nets the tree builder does not balance the register tree
# against that, so buffers go in at the top of the register tree, one at a time, until the registers' mean
# arrival at the slow corner reaches the partitions' mean. The falling-edge capture registers must stay inside
# their capture window (0.5 to 4.5 ns from the ADC clock pin), so the buffers stop once those come within 0.3 ns
# of its end.
# The delay buffers are single-drive buffers, whose rise and fall delays at this load differ by about 1 ps a stage at
# either corner, so that the chain keeps the clock's duty cycle. The kit's four-drive buffer rises about 23 ps slower
# than it falls here at the slow corner, and a chain of eleven took 0.25 ns off the high phase at the top's registers
# (estimated at the tree stage, Release 1.3, section Fourth release run).
set capture_limit 4.2
set delay_limit 20
set clock_net [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]
# The register tree's top is searched below the trunk's driver and repeaters, which carry both trees
while { 1 } {
  set register_tops {}
  set trunk_buffers {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![reaches_partition [[$inst findITerm X] getNet]] } {
      lappend register_tops $inst
    } elseif { [regexp {(^|/)(wire|trunk_drive|clock_duty)[0-9]+$} [$inst getName]] } {
      lappend trunk_buffers $inst
    }
  }
  if { [llength $register_tops] == 0 && [llength $trunk_buffers] == 1 } {
    set clock_net [[[lindex $trunk_buffers 0] findITerm X] getNet]
    puts "Register tree searched below [[lindex $trunk_buffers 0] getName]"
    continue
  }
  break
}
if { [llength $register_tops] != 1 } {
  error "Expected one register tree below [$clock_net getName], found [llength $register_tops]"
}
set register_top [lindex $register_tops 0]
set delays 0
while { 1 } {
  estimate_parasitics -placement
  set ranges [dict get [sample_clock_groups] slow]
  lassign [group_span [dict get $ranges registers]] least mean most
  lassign [group_span [dict get $ranges partitions]] partition_least partition_mean partition_most
  lassign [group_span [dict get $ranges falling_registers]] falling_least falling_mean falling_most
  puts [format "Register tree delays %d: registers %.3f (mean %.3f), partitions %.3f to %.3f (mean %.3f), capture %.3f ns" \
    $delays $most $mean $partition_least $partition_most $partition_mean $falling_most]
  if { $mean >= $partition_mean - 0.05 || $falling_most >= $capture_limit || $delays >= $delay_limit } {
    break
  }
  incr delays
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$register_top getName]/A] \
    -buffer_name clkbuf_delay_$delays -net_name clknet_delay_$delays
  set register_top [[[[$register_top findITerm A] getNet] getFirstOutput] getInst]
}

# Give the registers clocked straight from a clock pin a buffer of their own
# The clock muxes' reset synchronizers took clk_adc_h, clk_adc_l and clk_scan straight from their pins, which
# sign-off counts as registers with no tree; on clk_scan, a 0.39 pF net from its pin in the middle of the north
# edge to the west end, their clock pins read 445 ps of slew at the typical corner, against 150
# (Top back end, section First final top and its sign-off run). The muxes' own flops take their clock through an
# inverter each, and keep it. A pin's net that the wire repair has already buffered may have no register left on it.
foreach port_name {clk_adc_h clk_adc_l clk_scan} {
  set pins {}
  foreach iterm [[$block findNet $port_name] getITerms] {
    if { [$iterm isClocked] } {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if { [llength $pins] == 0 } {
    puts "No register straight on $port_name"
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] \
    -buffer_name clkbuf_port_$port_name -net_name clknet_port_$port_name
  puts "Registers on $port_name behind clkbuf_port_$port_name: [llength $pins]"
}

# Drive the scan clock's net from a buffer at its pin
# The pin's own driver, as the constraints give it, took the whole net to the west end and to the APB clock mux.
set scan_pin [$block findBTerm clk_scan]
set scan_box [$scan_pin getBBox]
set scan_loads {}
foreach iterm [[$block findNet clk_scan] getITerms] {
  if { [$iterm isInputSignal] } {
    lappend scan_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $scan_loads] \
  -location [list [ord::dbu_to_microns [$scan_box xMin]] [ord::dbu_to_microns [expr { [$scan_box yMin] - 20000 }]]] \
  -buffer_name clkbuf_port_scan_net -net_name clknet_port_scan_net

# Give the mean arrival of clk_scan in shift at the sample clock's registers and at the APB registers, at the slow
# corner, in ns
# Shift is set up as its constraints set it: test_mode high, and the test mux's gates selecting clk_scan.
proc scan_tree_means { } {
  set block [ord::get_db_block]
  set smp_nets [tree_nets [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]]
  set apb_nets [tree_nets [[[$block findInst u_apb_clock_mux/u_mux] findITerm X] getNet]]
  set test_port [get_ports test_mode]
  set held [sta::pin_case_logic_value [sta::get_port_pin $test_port]]
  set_case_analysis 1 $test_port
  set_case_analysis 0 [get_pins u_test_mux/u_gate_a/B]
  set_case_analysis 1 [get_pins u_test_mux/u_gate_b/B]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  unset_case_analysis [get_pins u_test_mux/u_gate_a/B]
  unset_case_analysis [get_pins u_test_mux/u_gate_b/B]
  unset_case_analysis $test_port
  if { $held == "0" || $held == "1" } {
    set_case_analysis $held $test_port
  }
  if { ![dict exists $latencies clk_scan] } {
    error "clk_scan reaches no register in shift"
  }
  set times [dict create smp {} apb {}]
  dict for {pin corners} [dict get $latencies clk_scan] {
    if { ![dict exists $corners slow] } {
      continue
    }
    set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if { [lsearch -exact -sorted $smp_nets $net_name] >= 0 } {
      dict lappend times smp [dict get $corners slow]
    } elseif { [lsearch -exact -sorted $apb_nets $net_name] >= 0 } {
      dict lappend times apb [dict get $corners slow]
    }
  }
  set means {}
  foreach group {smp apb} {
    set values [dict get $times $group]
    if { [llength $values] == 0 } {
      error "No $group register takes clk_scan in shift"
    }
    lappend means [sta::time_sta_ui [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
  }
  return $means
}

# Balance the scan clock between the APB registers and the sample clock's registers
# In shift both trees take clk_scan: the sample clock's through the test mux, the delay buffers above and its tree,
# the APB clock's through its own mux and a shorter tree. The APB registers were clocked 2.9 ns before the mean of
# clk_scan at the slow corner, and shift paths from them to the sample clock's registers missed hold by up to
# 2.5 ns (Top back end, section First final top and its sign-off run). Buffers of the kind that delays the register
# tree go in ahead of the APB clock mux's scan input, which only test mode selects, until the APB registers' mean
# arrival in shift comes within 0.1 ns of the sample registers' mean at the slow corner.
set scan_delays 0
while { 1 } {
  estimate_parasitics -placement
  lassign [scan_tree_means] smp_mean apb_mean
  puts [format "Scan clock delays %d: sample registers %.3f ns, APB registers %.3f ns (means at the slow corner)" \
    $scan_delays $smp_mean $apb_mean]
  if { $apb_mean >= $smp_mean - 0.1 } {
    break
  }
  if { $scan_delays >= 40 } {
    error "The APB registers stay [format %.3f [expr { $smp_mean - $apb_mean }]] ns ahead in shift after 40 buffers"
  }
  incr scan_delays
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins u_apb_clock_mux/u_mux/A1] \
    -buffer_name clkbuf_scan_delay_$scan_delays -net_name clknet_scan_delay_$scan_delays
}

# Split the tree's buffers that drive more than eight pins
# The tree builder gave each of the sample clock's four second-level buffers 16 loads, and the library's fanout
# limit of 8 binds the tree too (Top back end, section First final top and its sign-off run). Each such buffer gets a
# twin beside it on the same input, which takes the eastern half of its loads; the legalization below places the twin.
# A parent that then drives more than eight is split in turn.
proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [$iterm isClocked] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_clock_fanout { limit } {
  set block [ord::get_db_block]
  set twins 0
  set found 1
  while { $found } {
    set found 0
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" } {
        continue
      }
      set loads [clock_loads $net]
      set driver [$net getFirstOutput]
      if { [llength $loads] <= $limit || $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        error "[$net getName] drives [llength $loads] pins from [$inst getName], which is no buffer"
      }
      set ranked {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] located x y
        if { !$located } {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend ranked [list $x $iterm]
      }
      set ranked [lsort -integer -index 0 $ranked]
      set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin$twins]
      $twin setLocation {*}[$inst getLocation]
      $twin setPlacementStatus PLACED
      set twin_net [odb::dbNet_create $block [$net getName]_twin$twins]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$inst findITerm A] getNet]
      [$twin findITerm X] connect $twin_net
      foreach pair [lrange $ranked [expr { [llength $ranked] / 2 }] end] {
        set iterm [lindex $pair 1]
        set load_inst [$iterm getInst]
        set kept [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch false
        $iterm disconnect
        $iterm connect $twin_net
        $load_inst setDoNotTouch $kept
      }
      puts "Split [$inst getName]: [llength $loads] loads, [expr { [llength $loads] - [llength $loads] / 2 }] to [$twin getName]"
      incr twins
      set found 1
    }
  }
  return $twins
}
puts "Clock buffers split: [split_clock_fanout 8]"

# Legalize the tree's buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again with the clocks propagated
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup in the functional mode, then hold at both corners with a margin
# As at placement, the test inputs are held low while setup is repaired, since scan_en's setup against the
# sample clock is no requirement. The paths of the ADC and output ports are kept out of the repair (see
# keep_port_paths).
set held_inputs {}
foreach port [get_ports -quiet $::env(TEST_INPUTS)] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if { $value == "0" || $value == "1" } {
    lappend held_inputs [list $port $value]
  }
}
set_case_analysis 0 [get_ports -quiet $::env(TEST_INPUTS)]
keep_port_paths 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports -quiet $::env(TEST_INPUTS)]
foreach held $held_inputs {
  set_case_analysis [lindex $held 1] [lindex $held 0]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
keep_port_paths 0
detailed_placement

# Check the legal placement and connect the new cells' supply pins
check_placement -verbose
check_macros
connect_supplies
check_supplies

# Report timing and the tree
estimate_parasitics -placement
set report [open $::env(LEVEL_DIR)/4_cts_clock.rpt w]
report_clock_arrivals $report
report_sample_clock $report
close $report

set report $::env(LEVEL_DIR)/4_cts_timing.rpt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Check that the clock muxes stayed together beside the ADC clock pins
# A gate within 100 um of the test mux's AND gate drives at most about 20 fF of wire to it. The tree builder's move
# that this stage undoes put the OR gate 2.1 mm away.
lassign [[$block findInst u_test_mux/u_gate_a] getLocation] mux_x mux_y
foreach inst [list [$block findInst u_test_mux/u_combine] [$block findInst u_band_mux/u_combine] $trunk_drive] {
  set name [$inst getName]
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr { (abs($gate_x - $mux_x) + abs($gate_y - $mux_y)) / double([$block getDbUnitsPerMicron]) }]
  puts [format "%s lies %.1f um from u_test_mux/u_gate_a" $name $distance]
  if { $distance > 100 } {
    error "$name lies [format %.1f $distance] um from u_test_mux/u_gate_a, more than 100 um"
  }
}

save_stage 4_1_cts
