# Top placement

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(LEVEL_DIR)/2_3_pdn.odb

# Hold the reset synchronizers' output nets and the test inputs' nets while the cells are placed globally
# The placer's timing-driven rebuffering stopped with RSZ-2008 (wire step options empty) on the output net of
# u_reset_apb and on a buffer of scan_en. Global placement leaves the APB slave's registers at one point of their
# region, and no buffer tree with a fanout of 8 at most can serve loads that share a point. The held nets are released
# once global placement ends, and repair_design buffers them after it, the test inputs with their case analysis lifted.
set ::held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match u_reset_*/* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && ![string match u_reset_*/* [$net getName]] } {
      lappend ::held_nets [$net getName]
    }
  }
}
set reset_count [llength $::held_nets]
foreach port $::env(TEST_INPUTS) {
  lappend ::held_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]
}
puts "Nets held in global placement: $reset_count reset synchronizer outputs, [llength $::env(TEST_INPUTS)] test inputs"
if { $reset_count == 0 } {
  error "found no reset synchronizer output net"
}
rename global_placement global_placement_unheld
proc global_placement { args } {
  set nets [get_nets $::held_nets]
  set_dont_touch $nets
  try {
    global_placement_unheld {*}$args
  } finally {
    unset_dont_touch $nets
  }
}

source $::env(PROJECT_ROOT)/flow/common/place.tcl
source $::env(PROJECT_ROOT)/flow/tic_top/spares.tcl

save_stage 3_place
