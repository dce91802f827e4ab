Clock report across the hierarchy
=================================

``make clock-report`` (scripts/clock_report.tcl) times the final top and the four routed partitions flat in OpenSTA,
each level's final netlist with its extracted parasitics, and reports the sample clock's insertion delay from the ADC
clock pin to every clk_smp register and SRAM clock pin, in func_h and func_l at both corners. The run below is on the
fourth final top and the resized partition, both built by the flow at commit 9613bbb. Each corner reads the parasitics
with the extraction rules' capacitance scaled as sign-off scales it (slow 1.12, fast 0.88). Times are in ns; the
capture registers count from the falling edge, on which they capture outside test mode.

The clock muxes' own registers take the clock ahead of the tree, since they switch it, and are listed but not judged.
The session counts 1,156 drivers without parasitics (build/flat/annotation_*.rpt), none of them partly annotated. On the
third final top each of its 1,071 such drivers drove no load; this run's list was not read driver by driver.

func_h, slow corner::

   group             sinks       min       max      mean    spread
   top_registers      3314     4.450     4.776     4.637     0.325
   top_clock_muxes       7     0.438     4.647     1.687     4.209
   top_srams             3     4.540     4.627     4.588     0.087
   u_channel0         1933     4.434     4.684     4.608     0.251
   u_channel1         1933     4.336     4.587     4.506     0.251
   u_channel2         1933     4.328     4.579     4.498     0.251
   u_channel3         1933     4.398     4.648     4.570     0.251
   overall           11056     0.438     4.776     4.571     4.338
   tree_sinks        11049     4.328     4.776     4.573     0.448

   PASS insertion delay 4.776 ns within 5.1 ns
   PASS spread 0.448 ns within 0.7 ns

func_h, fast corner::

   group             sinks       min       max      mean    spread
   top_registers      3314     1.895     2.083     1.983     0.189
   top_clock_muxes       7     0.181     1.998     0.718     1.817
   top_srams             3     1.909     1.977     1.943     0.067
   u_channel0         1933     1.898     2.008     1.974     0.110
   u_channel1         1933     1.830     1.939     1.902     0.110
   u_channel2         1933     1.830     1.940     1.902     0.110
   u_channel3         1933     1.878     1.987     1.953     0.110
   overall           11056     0.181     2.083     1.947     1.903
   tree_sinks        11049     1.830     2.083     1.948     0.254

   PASS insertion delay 2.083 ns within 5.1 ns
   PASS spread 0.254 ns within 0.7 ns

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion delay, most (ns)
     - Spread over the tree's sinks (ns)
     - Result
   * - func_h slow
     - 4.776
     - 0.448
     - PASS
   * - func_h fast
     - 2.083
     - 0.254
     - PASS
   * - func_l slow
     - 4.766
     - 0.448
     - PASS
   * - func_l fast
     - 2.080
     - 0.254
     - PASS

The limits are the specification's: 5.1 ns of insertion delay and 0.7 ns of spread, in both bands at both corners.
