# SRAM output buffers of the top

# Give each SRAM data output that drives loads of its own a buffer beside its pin, and keep those buffers from the
# repairs, with the nets that join them to their pins
# The table SRAM's A_DOUT pins drove up to 76 fF of wire, against their limit of 64 (Closure round, section Fourth
# final top). The loads go to insert_buffer as timing pins found by their database names: a get_pins pattern matched
# no pin whose name holds an escaped bracket (read_data\[16\]$_DFF_P_/D), insert_buffer then only warned (RSZ-3015),
# and 87 of the 144 outputs were left unbuffered without an error (Closure round). Each output is therefore checked
# after its insertion, and a load left on the SRAM's own net stops the stage. The buffers already in place and the
# antenna diodes are no loads of their own.
proc sram_output_loads { net } {
  set loads {}
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if { [$load isInputSignal] && ![string match sram_out* [lindex [split [$load_inst getName] /] end]] &&
         ![string match sg13g2_antenna* [[$load_inst getMaster] getName]] } {
      lappend loads $load
    }
  }
  return $loads
}

proc buffer_sram_outputs { prefix } {
  set block [ord::get_db_block]
  set buffered 0
  set outputs 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] == "tic_channel" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      incr outputs
      set loads [sram_output_loads $net]
      if { [llength $loads] == 0 } {
        continue
      }
      set pins {}
      foreach load $loads {
        set name [[$load getInst] getName]/[[$load getMTerm] getName]
        set pin [sta::find_pin $name]
        if { $pin == "NULL" || $pin == "" } {
          error "No timing pin for the SRAM output load $name"
        }
        lappend pins $pin
      }
      set output_name [$inst getName]/[[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] located x y
      if { !$located } {
        error "No shape for $output_name"
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y - 5000 }]]] \
        -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
      set left [llength [sram_output_loads [$iterm getNet]]]
      if { $left > 0 } {
        error "$output_name still drives $left loads of its own after its buffer went in"
      }
      incr buffered
    }
  }
  # The buffers and the SRAM pins' own nets are kept, so that no later repair resizes, removes or splits them
  set kept 0
  foreach inst [$block getInsts] {
    if { [string match sram_out* [lindex [split [$inst getName] /] end]] } {
      $inst setDoNotTouch true
      [[$inst findITerm A] getNet] setDoNotTouch true
      incr kept
    }
  }
  puts "SRAM outputs: $outputs, buffered now: $buffered, buffers kept from the repairs: $kept"
  return $buffered
}

# Check that no SRAM output drives a load of its own, failing otherwise
proc check_sram_outputs { } {
  set block [ord::get_db_block]
  set unbuffered {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] == "tic_channel" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && [llength [sram_output_loads $net]] > 0 } {
        lappend unbuffered [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if { [llength $unbuffered] > 0 } {
    error "SRAM outputs that drive loads of their own: [llength $unbuffered], first [lindex $unbuffered 0]"
  }
  puts "SRAM outputs that drive loads of their own: 0"
}
