# Routed delays for simulation

source $::env(PROJECT_ROOT)/flow/common/parasitics.tcl

set level_dir $::env(LEVEL_DIR)
set channel_dir $::env(CHANNEL_DIR)
set sdf_dir $::env(SDF_DIR)
set design $::env(DESIGN_NAME)
set corners {slow fast}
file mkdir $sdf_dir

# Read each corner's Liberty
# The top's settings name the partition's views in the build, so the view of the partition folder given is read
# in their place.
define_corners {*}$corners
foreach corner $corners {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    if { [file tail $lib_file] eq "tic_channel_$corner.lib" } {
      set lib_file $channel_dir/tic_channel_$corner.lib
    }
    read_liberty -corner $corner $lib_file
  }
}

# Open the final database
read_db $level_dir/6_final.odb
puts "Read $level_dir/6_final.odb"

# Set the port drivers and loads of the constraints
# The mode files are left out, because their case analysis on the clock muxes would leave the unselected source
# without delays.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Read the extracted parasitics with each corner's capacitance
# The corner copies are written beside a link in the SDF folder, not in the level's own folder.
set spef_link $sdf_dir/$design.spef
file delete $spef_link
file link -symbolic $spef_link [file normalize $level_dir/6_final.spef]
read_corner_parasitics $spef_link

# Stop on a net with loads that the parasitics miss or cover in part
# Unannotated drivers without loads are expected: spare SRAM outputs, the tree's load cells and unused inputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial -1
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set block [ord::get_db_block]
set missed 0
foreach line [split $annotation "\n"] {
  if { ![regexp {^ (\S+)$} $line -> pin_name] } {
    continue
  }
  set pin [$block findITerm $pin_name]
  if { $pin eq "NULL" } {
    set pin [$block findBTerm $pin_name]
  }
  if { $pin eq "NULL" } {
    error "Cannot find the pin $pin_name of the annotation report"
  }
  set net [$pin getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads 0
  foreach load [$net getITerms] {
    incr loads [$load isInputSignal]
  }
  foreach port [$net getBTerms] {
    incr loads [expr { [$port getIoType] eq "OUTPUT" }]
  }
  if { $loads > 0 } {
    puts "No parasitics on the net of $pin_name ([$net getName])"
    incr missed
  }
}
puts "Drivers with loads and no parasitics: $missed, partially annotated: $partial"
if { $missed != 0 || $partial != 0 } {
  error "The parasitics of $design do not cover its routed nets"
}

# Write the netlist without fillers
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    lappend fillers [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $sdf_dir/$design.v
puts "Wrote $sdf_dir/$design.v"

# Write one SDF a corner
foreach corner $corners {
  set sdf $sdf_dir/${design}_$corner.sdf
  write_sdf -scene $corner -divider . -digits 4 -no_timestamp $sdf
  puts "Wrote $sdf"
}
