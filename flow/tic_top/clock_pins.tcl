# Sample clock tree helpers

# List the leaf buffers of the tree below a net, with the nets that feed them
proc tree_leaves { root_net } {
  set leaves {}
  set nets [list $root_net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && ![$iterm isClocked] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "A" } {
        set output [[$inst findITerm X] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } elseif { ![[$inst getMaster] isBlock] } {
        set drives_sink 1
      }
    }
    set driver [$net getFirstOutput]
    if { $drives_sink && $driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Count the loads of a net
proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [$iterm isClocked] } {
      incr loads
    }
  }
  return $loads
}

# Find the leaf buffer nearest a pin whose input net can take one more load
proc nearest_leaf { leaves inst pin_name } {
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  if { !$found } {
    lassign [$inst getLocation] x y
  }
  set ranked {}
  foreach leaf $leaves {
    if { [net_loads [[$leaf findITerm A] getNet]] >= 8 } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    lappend ranked [list [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }] $leaf]
  }
  if { [llength $ranked] == 0 } {
    error "No leaf of the tree can take [$inst getName]/$pin_name"
  }
  return [lindex [lsort -integer -index 0 $ranked] 0 1]
}

# Drive a pin from a copy of a leaf buffer on that leaf's input net
# The copy stands beside the leaf, so that its input wire is as short as the leaf's and it drives the wire to the
# pin itself. Placed at the pin instead, an SRAM's copy hung on a 0.24 pF leaf net and clocked the SRAM 0.83 ns
# after the registers that write it, at the fast corner.
proc hang_on_leaf { inst pin_name leaf } {
  set block [ord::get_db_block]
  set name [string map {/ _} [$inst getName]]_[string tolower $pin_name]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_hang_$name]
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_hang_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $net
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch false
  [$inst findITerm $pin_name] connect $net
  $inst setDoNotTouch $kept
  puts "[$inst getName]/$pin_name on [$buffer getName], beside [$leaf getName]"
}

# Read a partition view's clock tree path delays
proc partition_insertion { corner } {
  set lib_file [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *tic_channel_*.lib]
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set delays {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $side]
    if { ![regexp $pattern $text -> delay] } {
      error "No $side clock tree path in $lib_file"
    }
    lappend delays $delay
  }
  return $delays
}

# List the nets of the tree below a net, through buffers, inverters and the capture registers' XNORs
proc tree_nets { root_net } {
  set names {}
  set nets [list $root_net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] ||
           ([string match sg13g2_xnor2_* [[$inst getMaster] getName]] && [string match u_capture/* [$inst getName]]) } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort $names]
}

# Collect the sample clock's insertion delay at registers, SRAMs and partitions
# Times count from the source clock's port, as {corner {group {least most}...}}. A partition's range adds its
# view's clock tree path to the arrival at its pin. The falling-edge registers, which capture the ADC words, are
# a group of their own: the clock reaches them inverted. The clock muxes' own flops take the clock ahead of the
# tree and are listed apart too.
proc sample_clock_groups { } {
  set clock clk_smp
  set block [ord::get_db_block]
  set tree_nets [tree_nets [[[$block findInst u_test_mux/u_combine] findITerm X] getNet]]
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if { $edge == "" } {
      continue
    }
    set group registers
    set arrivals [::clock_arrival::at_vertex $vertex $edge 1]
    if { ![dict exists $arrivals $clock] } {
      set group falling_registers
      set arrivals [::clock_arrival::at_vertex $vertex $edge]
    }
    if { [lsearch -exact -sorted $tree_nets [[$iterm getNet] getName]] < 0 } {
      set group mux_registers
    }
    dict for {name corners} $arrivals {
      if { $name != $clock } {
        continue
      }
      dict for {corner time} $corners {
        dict lappend groups $corner $group [list $time $time]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    if { [$master getName] == "tic_channel" } {
      set pin_name clk_smp
      set group partitions
    } else {
      set pin_name A_CLK
      set group srams
    }
    set pin [get_pins [$inst getName]/$pin_name]
    dict for {name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if { $name != $clock } {
        continue
      }
      dict for {corner time} $corners {
        set inside {0 0}
        if { $group == "partitions" } {
          set inside [lmap delay [partition_insertion $corner] { expr { $delay * 1e-9 } }]
        }
        dict lappend groups $corner $group [list [expr { $time + [lindex $inside 0] }] [expr { $time + [lindex $inside 1] }]]
      }
    }
  }
  set ranges [dict create]
  dict for {corner members} $groups {
    set by_group [dict create]
    foreach {group range} $members {
      dict lappend by_group $group $range
    }
    dict set ranges $corner $by_group
  }
  return $ranges
}

# Give the least, mean and most of a group's ranges in ns
proc group_span { group_ranges } {
  set least [tcl::mathfunc::min {*}[lmap range $group_ranges { lindex $range 0 }]]
  set most [tcl::mathfunc::max {*}[lmap range $group_ranges { lindex $range 1 }]]
  set sum 0.0
  foreach range $group_ranges {
    set sum [expr { $sum + ([lindex $range 0] + [lindex $range 1]) / 2 }]
  }
  set mean [expr { $sum / [llength $group_ranges] }]
  return [lmap time [list $least $mean $most] { sta::time_sta_ui $time }]
}

# Report the sample clock's insertion delay and skew
proc report_sample_clock { report } {
  set clock clk_smp
  dict for {corner ranges} [sample_clock_groups] {
    set all {}
    set tree {}
    foreach group {mux_registers registers falling_registers srams partitions} {
      if { ![dict exists $ranges $group] } {
        continue
      }
      lassign [group_span [dict get $ranges $group]] least mean most
      set line [format "Clock %s at %s, %s: %d pins, insertion delay %.3f to %.3f ns (mean %.3f)" $clock $corner $group \
        [llength [dict get $ranges $group]] $least $most $mean]
      puts $line
      puts $report $line
      lappend all $least $most
      if { $group != "mux_registers" } {
        lappend tree $least $most
      }
    }
    foreach {name times} [list "all" $all "tree" $tree] {
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set line [format "Clock %s at %s, %s sinks: insertion delay %.3f to %.3f ns, skew %.3f ns" \
        $clock $corner $name $least $most [expr { $most - $least }]]
      puts $line
      puts $report $line
    }
  }
}

# Check whether the tree below a net reaches a partition
proc reaches_partition { net } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && ![$iterm isClocked] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] == "tic_channel" } {
        return 1
      }
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "A" } {
        set output [[$inst findITerm X] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return 0
}

# Keep the repair off the paths of the ports timed against the ADC clock pin or the forwarded clock, or release them
# With both corners in one session the sample clock's latency, a generated clock's, mixes them (slow data against
# a fast clock and the other way round), so these paths read up to 4 ns off and the repair filled them with hold
# buffers. Each is a port, a port buffer and a register; sign-off times them one corner at a time.
# While kept, these paths are also false paths of the session, and setup to the scan outputs as well; the release
# takes those exceptions off again, so that the session ends on the flow's own constraints. Without them every repair
# of the fourth final top named such a port as its worst endpoint (out_data, -1.19 ns setup and -2.95 ns hold in the
# ECO; scan_out, timed from the ideal clock edge, -4.69 ns setup at the tree stage) and the hold repairs stopped on
# them (RSZ-0064) (Closure round, section Fifth final top). The exceptions go through the ports, since OpenSTA merges a
# -from or -to exception with the constraints' own on those ports (scan_shift cuts the functional ports, the flow the
# top's scan outputs), and taking it off again then dropped theirs too. Hold to the scan outputs stays timed, for the
# shift repair and the partitions' chain ports.
proc port_path_exceptions { set } {
  set corner_ports [get_ports {out_data* out_marker adc_data* adc_marker}]
  set scan_outputs [get_ports scan_out*]
  if { $set } {
    set_false_path -through $corner_ports
    set_false_path -setup -through $scan_outputs
  } else {
    unset_path_exceptions -through $corner_ports
    unset_path_exceptions -setup -through $scan_outputs
  }
}

proc port_nets { patterns } {
  set block [ord::get_db_block]
  set nets {}
  foreach port [get_ports $patterns] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        lappend nets [[[$inst findITerm A] getNet] getName]
      } else {
        lappend nets [[[$inst findITerm X] getNet] getName]
      }
    }
  }
  return $nets
}

proc keep_port_paths { keep } {
  port_path_exceptions $keep
  set nets [port_nets {out_data* out_marker adc_data* adc_marker}]
  if { $keep } {
    set_dont_touch [get_nets $nets]
  } else {
    unset_dont_touch [get_nets $nets]
  }
  puts "Port paths [expr { $keep ? {kept from} : {released to} }] repair: [llength $nets] nets"
}

# Give the worst slack over the paths that start and end on no port
# The flow's constraints time the scan ports at half the period from the ideal clock edge, which the tree leaves
# out of reach, and the paths of the ADC and output ports mix the corners (see keep_port_paths). Sign-off times
# them, so the gates of the flow judge the paths between registers.
proc worst_internal_slack { path_delay } {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    if { [get_property [get_property $path endpoint] is_port] || [get_property [get_property $path startpoint] is_port] } {
      continue
    }
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}
