# Clock arrival report

# Report the clock arrival at every register and SRAM clock pin
# report_clock_skew overstates the spread of the registers' arrivals, so the arrivals are also read pin by pin,
# midway between early and late, as the port budgets take them.
proc report_clock_arrivals { report } {
  set latencies [::clock_arrival::latencies {}]
  foreach clock [dict keys $latencies] {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set least [sta::time_sta_ui [tcl::mathfunc::min {*}$values]]
      set most [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]
      set mean [sta::time_sta_ui [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
      set line [format "Clock %s at %s: %d sinks, insertion delay %.3f to %.3f ns (mean %.3f), spread %.3f ns" \
        $clock $corner [llength $values] $least $most $mean [expr { $most - $least }]]
      puts $line
      puts $report $line
    }
  }
}
