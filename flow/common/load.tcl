# Stage setup

# Read the corners' Liberty and the LEFs
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}

# Read the constraints, failing on any that match nothing
proc read_constraints { } {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  if { [regexp -nocase {not found|no match|unknown} $messages] } {
    error "The constraints name objects that do not exist"
  }
}

# Open the previous stage
proc load_stage { database } {
  read_db $database
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Save a stage
proc save_stage { name } {
  write_db $::env(LEVEL_DIR)/$name.odb
  write_sdc -no_timestamp $::env(LEVEL_DIR)/$name.sdc
  puts "Saved $::env(LEVEL_DIR)/$name.odb"
}
