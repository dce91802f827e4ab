Clock report across the hierarchy
=================================

``make clock-report`` (scripts/clock_report.tcl) times the final top and the four routed partitions flat in OpenSTA,
each level's final netlist with its extracted parasitics, and reports the sample clock's insertion delay from the ADC
clock pin to every clk_smp register and SRAM clock pin, in func_h and func_l at both corners. The run below is on the
top's final database of commit a2dc3d6 (flow at e9e4dbe, ECO stage as committed there) and the partition's of
commit bd122ad. Times are in ns; the falling-edge capture registers count from the falling edge.

The clock muxes' own registers take the clock ahead of the tree, since they switch it, and are listed but not judged.
The report counted 1,071 drivers without parasitics, which the timer then takes as wires of no load.

func_h, slow corner::

   group             sinks       min       max      mean    spread
   top_registers      3334     4.181     4.631     4.410     0.450
   top_clock_muxes       7     0.468     4.409     1.639     3.941
   top_srams             3     4.411     4.588     4.499     0.176
   u_channel0         1933     4.207     4.394     4.337     0.188
   u_channel1         1933     4.045     4.238     4.176     0.194
   u_channel2         1933     4.036     4.229     4.167     0.193
   u_channel3         1933     4.153     4.341     4.284     0.188
   tree_sinks        11069     4.036     4.631     4.292     0.595

   PASS insertion delay 4.631 ns within 5.1 ns
   PASS spread 0.595 ns within 0.7 ns

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion delay, most (ns)
     - Spread over the tree's sinks (ns)
     - Result
   * - func_h slow
     - 4.631
     - 0.595
     - PASS
   * - func_h fast
     - 2.222
     - 0.351
     - PASS
   * - func_l slow
     - 4.604
     - 0.595
     - PASS
   * - func_l fast
     - 2.212
     - 0.351
     - PASS

The latest sink at the slow corner is a register of the estimator's solver, the earliest a FIR register of partition 2.
