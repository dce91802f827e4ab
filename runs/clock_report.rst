Clock report across the hierarchy
=================================

``make clock-report`` (scripts/clock_report.tcl) times the final top and the four routed partitions flat in OpenSTA,
each level's final netlist with its extracted parasitics, and reports the sample clock's insertion delay from the ADC
clock pin to every clk_smp register and SRAM clock pin, in func_h and func_l at both corners. The run below is on the
top's third final database, built by the flow at commit 4c50bc9, and the partition's of commit bd122ad. Each corner
reads the parasitics with the extraction rules' capacitance scaled as sign-off scales it (slow 1.12, fast 0.88). Times
are in ns; the falling-edge capture registers count from the falling edge.

The clock muxes' own registers take the clock ahead of the tree, since they switch it, and are listed but not judged.
The report counts 1,071 drivers without parasitics (build/flat/annotation_*.rpt): each drives no load, so no wire is
missing. They are the tree builder's dummy loads (63 in the top, 748 in the four partitions), 256 SRAM data outputs
that the partitions leave unread, and four input ports that the design does not read (apb_penable, apb_pprot).

func_h, slow corner::

   group             sinks       min       max      mean    spread
   top_registers      3334     4.078     4.511     4.313     0.433
   top_clock_muxes       7     0.443     4.290     1.589     3.847
   top_srams             3     4.313     4.461     4.376     0.147
   u_channel0         1933     4.171     4.353     4.303     0.183
   u_channel1         1933     4.025     4.215     4.159     0.190
   u_channel2         1933     4.018     4.206     4.151     0.188
   u_channel3         1933     4.132     4.314     4.264     0.182
   overall           11076     0.443     4.511     4.246     4.068
   tree_sinks        11069     4.018     4.511     4.248     0.493

   PASS insertion delay 4.511 ns within 5.1 ns
   PASS spread 0.493 ns within 0.7 ns

func_h, fast corner::

   group             sinks       min       max      mean    spread
   top_registers      3334     1.767     2.001     1.860     0.234
   top_clock_muxes       7     0.182     1.835     0.673     1.654
   top_srams             3     1.845     1.982     1.904     0.137
   u_channel0         1933     1.808     1.891     1.868     0.083
   u_channel1         1933     1.706     1.794     1.767     0.088
   u_channel2         1933     1.696     1.785     1.758     0.089
   u_channel3         1933     1.779     1.862     1.839     0.083
   overall           11076     0.182     2.001     1.823     1.819
   tree_sinks        11069     1.696     2.001     1.824     0.305

   PASS insertion delay 2.001 ns within 5.1 ns
   PASS spread 0.305 ns within 0.7 ns

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion delay, most (ns)
     - Spread over the tree's sinks (ns)
     - Result
   * - func_h slow
     - 4.511
     - 0.493
     - PASS
   * - func_h fast
     - 2.001
     - 0.305
     - PASS
   * - func_l slow
     - 4.497
     - 0.493
     - PASS
   * - func_l fast
     - 1.996
     - 0.305
     - PASS

The latest sink at the slow corner is a register of the estimator's solver, the earliest a FIR register of partition 2.
The first final top, read with the nominal capacitance, gave 4.631 and 0.595 ns at the slow corner, and the second
final top 4.540 and 0.537 ns.
