# SRAM input register check

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Find the SRAM macros
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
  puts "FAIL: no SRAM macro in $::env(TOP)"
  exit 1
}

# Check every register in the fan-in of each macro input. An asynchronous reset there would move the pin inside the
# macro's hold window when the reset asserts just after a clock edge, and could write or disturb a wrong row.
set checked 0
set failures 0
foreach macro $macros {
  set macro_name [get_full_name $macro]
  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![string match "*CLK" [get_property $pin lib_pin_name]]} {
      lappend data_pins $pin
    }
  }
  foreach cell [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
    set reset [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B"]
    if {$reset eq ""} {
      continue
    }
    incr checked
    set tied 0
    foreach neighbour [get_pins -of_objects [get_nets -of_objects $reset]] {
      if {[get_property $neighbour direction] eq "output"
          && [string match "sg13g2_tiehi*" [get_property [get_cells -of_objects $neighbour] ref_name]]} {
        set tied 1
      }
    }
    if {!$tied} {
      puts "FAIL: [get_full_name $cell] drives $macro_name and has an asynchronous reset"
      incr failures
    }
  }
}

# Report
if {$checked == 0} {
  puts "FAIL: no register found in front of the SRAM inputs"
  exit 1
}
puts "checked $checked registers in front of [llength $macros] SRAM macros, $failures with an asynchronous reset"
if {$failures > 0} {
  exit 1
}
puts "PASS"
