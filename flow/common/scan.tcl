# Scan replacement and stitching

set block [ord::get_db_block]
set excluded_patterns [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }]

# Keep excluded registers out of scan replacement
set excluded {}
foreach inst [$block getInsts] {
  foreach pattern $excluded_patterns {
    if { [string match $pattern [$inst getName]] && [$inst isCore] } {
      lappend excluded $inst
      break
    }
  }
}
if { [llength $excluded] > 0 } {
  set_dont_touch [get_cells [lmap inst $excluded { $inst getName }]]
}

# Replace the flip-flops by scan flip-flops
scan_replace
if { [llength $excluded] > 0 } {
  unset_dont_touch [get_cells [lmap inst $excluded { $inst getName }]]
}

# Trace a clock pin back to its source through buffers, inverters and clock gates
# The capture registers' XNOR passes the clock uninverted in test mode, so it counts as a buffer.
proc clock_source { iterm } {
  set inverted 0
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return [list none $inverted]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver $net_iterm
      }
    }
    if { $driver == "NULL" } {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master] ||
         ([string match sg13g2_xnor2* $master] && [string match u_capture/* [$inst getName]]) } {
      if { [string match sg13g2_inv* $master] } {
        set inverted [expr { !$inverted }]
      }
      set input_name [expr { [string match *gcp* $master] ? "CLK" : "A" }]
      set iterm [$inst findITerm $input_name]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
}

# Collect the scan flip-flops by clock source
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" || [lsearch -exact $excluded $inst] >= 0 } {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source falling
  dict lappend domains $source [list $inst $falling]
  incr flop_count
}
puts "Scan flip-flops: $flop_count in [dict size $domains] clock domains, [llength $excluded] excluded"

# Place the cells once to order the chains by location
set_dont_use $::env(DONT_USE_CELLS)
global_placement -skip_io -density $::env(PLACE_DENSITY)

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order a strip north to south on its west half and back north on its east half
proc strip_order { insts } {
  set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set half [expr { [llength $sorted] / 2 }]
  set west [lsort -integer -decreasing -index 2 [lrange $sorted 0 [expr { $half - 1 }]]]
  set east [lsort -integer -index 2 [lrange $sorted $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# Share the chains among the domains by their size
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set domain_names [lsort [dict keys $domains]]
if { [llength $domain_names] > $chain_count } {
  error "[llength $domain_names] clock domains for $chain_count chains"
}
set shares {}
set assigned 0
foreach name $domain_names {
  set share [expr { max(1, int(floor(double($chain_count) * [llength [dict get $domains $name]] / $flop_count))) }]
  lappend shares $share
  incr assigned $share
}
while { $assigned < $chain_count } {
  set largest 0
  set largest_load 0
  for { set i 0 } { $i < [llength $domain_names] } { incr i } {
    set load [expr { double([llength [dict get $domains [lindex $domain_names $i]]]) / [lindex $shares $i] }]
    if { $load > $largest_load } {
      set largest $i
      set largest_load $load
    }
  }
  lset shares $largest [expr { [lindex $shares $largest] + 1 }]
  incr assigned
}

# Cut each domain into strips west to east, falling-edge flip-flops first
set chains {}
for { set i 0 } { $i < [llength $domain_names] } { incr i } {
  set name [lindex $domain_names $i]
  set share [lindex $shares $i]
  set members [lsort -integer -index 2 [lmap member [dict get $domains $name] { \
    list {*}$member [lindex [location [lindex $member 0]] 0] }]]
  set size [llength $members]
  for { set strip 0 } { $strip < $share } { incr strip } {
    set first [expr { $strip * $size / $share }]
    set last [expr { ($strip + 1) * $size / $share - 1 }]
    set falling {}
    set rising {}
    foreach member [lrange $members $first $last] {
      if { [lindex $member 1] } {
        lappend falling [lindex $member 0]
      } else {
        lappend rising [lindex $member 0]
      }
    }
    set chain [concat [strip_order $falling] [strip_order $rising]]
    lappend chains [list $name $chain]
  }
}

# Keep a synchronizer's first stage off the end of a chain
for { set index 0 } { $index < [llength $chains] } { incr index } {
  lassign [lindex $chains $index] name chain
  set end [expr { [llength $chain] - 1 }]
  for { set j $end } { $j >= 0 } { incr j -1 } {
    if { ![string match *stage_first* [[lindex $chain $j] getName]] } {
      break
    }
  }
  if { $j < 0 } {
    error "Chain $index holds only synchronizer first stages"
  }
  if { $j != $end } {
    set tail [lindex $chain $j]
    set chain [concat [lreplace $chain $j $j] [list $tail]]
    lset chains $index [list $name $chain]
  }
}

# Drive a port from a net, dropping the tie cell that held it
proc connect_output_port { bterm net } {
  set old_net [$bterm getNet]
  if { $old_net == $net } {
    return
  }
  $bterm disconnect
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

# Return the net on an output pin, making one if it is open
proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains onto the scan ports
set scan_enable [[$block findBTerm scan_en] getNet]
for { set index 0 } { $index < [llength $chains] } { incr index } {
  lassign [lindex $chains $index] name chain
  set length [llength $chain]
  if { $length >= $chain_limit } {
    error "Chain $index has $length flip-flops, the limit is below $chain_limit"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net [$inst findITerm Q]]
  }
  connect_output_port $scan_out $previous
  puts [format "Chain %d: %d flip-flops on %s, first %s, last %s" $index $length $name \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Check that excluded registers kept their plain cells
foreach inst $excluded {
  if { [$inst findITerm SCD] != "NULL" } {
    error "Excluded register [$inst getName] was scan replaced"
  }
}

# Record the chains for the checks
set chain_file [open $::env(LEVEL_DIR)/scan_chains.txt w]
for { set index 0 } { $index < [llength $chains] } { incr index } {
  lassign [lindex $chains $index] name chain
  puts $chain_file "chain $index $name [join [lmap inst $chain { $inst getName }] { }]"
}
close $chain_file

# Undo the trial placement
foreach inst [$block getInsts] {
  if { [$inst isCore] } {
    $inst setPlacementStatus NONE
  }
}
