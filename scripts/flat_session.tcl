# Flat timing session

# Settings
# Each setting comes from an environment variable. A relative path counts from the project root.
set project_root [file normalize [file join [file dirname [info script]] ..]]
set pdk_root $::env(PDK_ROOT)

proc setting { name default } {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc project_path { path } {
  return [file normalize [file join $::project_root $path]]
}

proc require_file { path } {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

proc progress { message } {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $message"
  flush stdout
}

set mode [setting FLAT_MODE func_h]
set corner [setting FLAT_CORNER slow]
set top_netlist [project_path [setting FLAT_TOP_NETLIST build/tic_top/6_final.v]]
set top_spef [setting FLAT_TOP_SPEF build/tic_top/6_final.spef]
set channel_netlist [project_path [setting FLAT_CHANNEL_NETLIST build/tic_channel/6_final.v]]
set channel_spef [project_path [setting FLAT_CHANNEL_SPEF build/tic_channel/6_final.spef]]
set output_dir [project_path [setting FLAT_OUTPUT build/flat]]
set channels {u_channel0 u_channel1 u_channel2 u_channel3}

if {$mode ni {func_h func_l scan_shift}} {
  error "unknown mode $mode (func_h, func_l or scan_shift)"
}
if {$corner ni {slow fast}} {
  error "unknown corner $corner (slow or fast)"
}

# Liberty of the corner
# The standard cells' Liberty is the flow platform's copy, which the flow and sign-off read (revision 0.1.3). The
# kit's own folder holds revision 0.1.4, whose pin capacitances differ (sg13g2_inv_16 A: 0.0309 to 0.0485 pF
# against 0.0403 to 0.0420), and with it the flat session read the estimator's worst path 0.135 ns slower than the
# flow on the same parasitics (Closure round, section Fifth final top).
set stdcell_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$corner eq "slow"} {
  set stdcell_suffix slow_1p08V_125C
  set sram_suffix slow_1p08V_125C
} else {
  set stdcell_suffix fast_1p32V_m40C
  set sram_suffix fast_1p32V_m55C
}
set sram_macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set libraries [list [require_file $stdcell_dir/sg13g2_stdcell_$stdcell_suffix.lib]]
foreach macro $sram_macros {
  lappend libraries [require_file $sram_dir/${macro}_$sram_suffix.lib]
}

# Check every input before the long steps
require_file $top_netlist
require_file $channel_netlist
require_file $channel_spef
if {$top_spef ne "none"} {
  set top_spef [require_file [project_path $top_spef]]
}
set sdc_file [require_file $project_root/constraints/tic_top_$mode.sdc]
file mkdir $output_dir
progress "Flat session: mode $mode, corner $corner"
progress "  top netlist $top_netlist"
progress "  top parasitics [expr {$top_spef eq "none" ? "none (every top net without wire delay)" : $top_spef}]"
progress "  partition netlist $channel_netlist"
progress "  partition parasitics $channel_spef"

# Refuse openroad
# openroad links the partitions only through its hierarchical flow, which drops the parasitics of the partition's
# output ports (175 drivers partially annotated, hold 0.3 ns off). Run the scripts in sta.
if {[info commands ::ord::get_db] ne ""} {
  error "run this script in sta, since openroad's hierarchical link loses the partition's port parasitics"
}

# Read the libraries
foreach library $libraries {
  progress "Reading [file tail $library]"
  read_liberty $library
}

# Link the top with the partition as logic
# The partition's timing views are not read, so the partition module can only come from its netlist.
progress "Reading netlists"
read_verilog $channel_netlist
read_verilog $top_netlist
progress "Linking tic_top"
if {[catch {link_design -no_black_boxes tic_top} linked] || $linked eq "0"} {
  error "link of tic_top failed, see the messages above"
}
foreach channel $channels {
  set instance [get_cells -quiet $channel]
  if {$instance eq ""} {
    error "no instance $channel in tic_top"
  }
  if {[get_property $instance ref_name] ne "tic_channel" || [get_property $instance is_hierarchical] ne "1"} {
    error "$channel is not linked to the partition's netlist"
  }
}
set leaf_count [llength [get_cells -hierarchical *]]
progress "Linked tic_top with [llength $channels] partitions as logic ($leaf_count instances)"

# Read the parasitics, with the corner's capacitance as sign-off reads it
# Each session writes its corner's copies into a folder of its own, named by its process, so that sessions can run
# side by side: the flat timing and the clock report of one mode and corner wrote one folder at once and broke a copy.
source [project_path flow/common/parasitics.tcl]
set spef_dir [file join $output_dir parasitics_${mode}_${corner}_[pid]]
if {$top_spef ne "none"} {
  progress "Reading top parasitics"
  read_spef [corner_spef [project_path $top_spef] $corner $spef_dir]
}
set channel_corner_spef [corner_spef $channel_spef $corner $spef_dir]
foreach channel $channels {
  progress "Reading partition parasitics for $channel"
  read_spef -path $channel $channel_corner_spef
}

# Count the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file $output_dir/annotation_${mode}_$corner.rpt
set annotation_channel [open $annotation_file w]
puts $annotation_channel $annotation
close $annotation_channel
set unannotated ?
set partially_annotated ?
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partially_annotated
progress "Drivers without parasitics: $unannotated, partially annotated: $partially_annotated (listed in [file tail $annotation_file])"

# Stop on a net that its parasitics cover only in part, since that netlist and SPEF do not match
if {$partially_annotated ne "0"} {
  error "$partially_annotated drivers are partially annotated, see [file tail $annotation_file]"
}

# Read the mode's constraints
# The mode files propagate the clocks only once clock_tree_built is set.
set ::clock_tree_built 1
progress "Reading [file tail $sdc_file]"
source $sdc_file

# Check that every clock is propagated
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_property $clock name] is not propagated after [file tail $sdc_file]"
  }
}
progress "Session ready"

# Sinks of clk_smp
# Return {pin {seconds pin_edge source_edge}} for every register and SRAM clock pin that the clock reaches. The time is
# that of the pin's active edge, midway between early and late, after the source edge that causes it, so a falling-edge
# register counts from the falling edge. Clock gates drive clock pins and are left out.
proc clock_sinks { clock_name } {
  sta::worst_slack_cmd max
  set sinks {}
  set pins [all_registers -clock_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[string match "*_CLK" [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      set edge [macro_clock_edge $pin]
    }
    if {$edge eq ""} {
      continue
    }
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock corner source_edge
        if {$clock eq $clock_name} {
          dict lappend times $source_edge $time
        }
      }
    }
    if {[dict size $times] == 0} {
      continue
    }
    if {[dict size $times] > 1} {
      error "[get_full_name $pin] acts on both edges of $clock_name"
    }
    set source_edge [lindex [dict keys $times] 0]
    set values [dict get $times $source_edge]
    set seconds [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict set sinks [get_full_name $pin] [list $seconds $edge $source_edge]
  }
  return $sinks
}

# Take the edge of an SRAM clock pin from its setup checks, which the arcs to outputs alone may not show.
proc macro_clock_edge { pin } {
  if {![string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold "Reg Clk to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}
