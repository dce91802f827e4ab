# Clock leaves beside the spare flip-flops

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set fanout_limit 8
set trees {clk_apb *apb_clock* clk_smp *clk_smp*}

# List the clock tree's leaf nets: driven by a buffer, loading a register's clock pin
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [string match spare_* [$net getName]] || $driver == "NULL" ||
       ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
    if { [$iterm isClocked] } {
      set clocked 1
    }
  }
  foreach {tree pattern} $trees {
    if { $clocked && [string match $pattern [$net getName]] } {
      lappend leaves [list $tree [$net getName] [$driver getInst] $loads]
    }
  }
}
foreach {tree pattern} $trees {
  set count [llength [lsearch -all -index 0 $leaves $tree]]
  puts "Leaf nets of $tree: $count"
  if { $count == 0 } {
    error "No leaf net of $tree found"
  }
}

# Give each spare flip-flop the nearest leaf of each tree that is still under the fanout limit
set flops 0
set within [dict create clk_apb 0 clk_smp 0]
puts [format "%-28s %-8s %-34s %6s %5s" "Spare flip-flop" "Tree" "Nearest leaf under the limit" "um" "loads"]
foreach inst [$block getInsts] {
  if { ![string match spare_*_sdfrbpq_* [$inst getName]] } {
    continue
  }
  incr flops
  lassign [$inst getLocation] x y
  foreach {tree pattern} $trees {
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf leaf_tree name driver loads
      if { $leaf_tree != $tree || $loads >= $fanout_limit } {
        continue
      }
      lassign [$driver getLocation] leaf_x leaf_y
      set distance [ord::dbu_to_microns [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]]
      if { $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best == "" } {
      puts [format "%-28s %-8s %-34s" [$inst getName] $tree "none"]
      continue
    }
    if { $best_distance <= 100.0 } {
      dict incr within $tree
    }
    puts [format "%-28s %-8s %-34s %6.1f %5d" [$inst getName] $tree [lindex $best 1] $best_distance [lindex $best 3]]
  }
}
if { $flops == 0 } {
  error "No spare flip-flop found"
}
dict for {tree count} $within {
  puts "Spare flip-flops with a $tree leaf under the fanout limit of $fanout_limit within 100 um: $count of $flops"
}
