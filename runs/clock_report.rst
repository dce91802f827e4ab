Clock report across the hierarchy
=================================

``make clock-report`` (scripts/clock_report.tcl) times the final top and the four routed partitions flat in OpenSTA,
each level's final netlist with its extracted parasitics, and reports the sample clock's insertion delay from the ADC
clock pin to every clk_smp register and SRAM clock pin, in func_h and func_l at both corners. The run below is on the
top's second final database, built by the flow at commit 5ad2164, and the partition's of commit bd122ad. Each corner
reads the parasitics with the extraction rules' capacitance scaled as sign-off scales it (slow 1.12, fast 0.88). Times
are in ns; the falling-edge capture registers count from the falling edge.

The clock muxes' own registers take the clock ahead of the tree, since they switch it, and are listed but not judged.
The report counts 1,071 drivers without parasitics (build/flat/annotation_*.rpt): each drives no load, so no wire is
missing. They are the tree builder's dummy loads (63 in the top, 748 in the four partitions), 256 SRAM data outputs
that the partitions leave unread, and four input ports that the design does not read (apb_penable, apb_pprot).

func_h, slow corner::

   group             sinks       min       max      mean    spread
   top_registers      3334     4.070     4.540     4.340     0.470
   top_clock_muxes       7     0.445     4.281     1.589     3.836
   top_srams             3     4.357     4.473     4.403     0.116
   u_channel0         1933     4.171     4.353     4.303     0.183
   u_channel1         1933     4.003     4.193     4.137     0.190
   u_channel2         1933     4.004     4.193     4.137     0.189
   u_channel3         1933     4.112     4.295     4.244     0.183
   overall           11076     0.445     4.540     4.244     4.094
   tree_sinks        11069     4.003     4.540     4.246     0.537

   PASS insertion delay 4.540 ns within 5.1 ns
   PASS spread 0.537 ns within 0.7 ns

func_h, fast corner::

   group             sinks       min       max      mean    spread
   top_registers      3334     1.756     2.011     1.882     0.255
   top_clock_muxes       7     0.183     1.824     0.670     1.641
   top_srams             3     1.890     1.992     1.925     0.102
   u_channel0         1933     1.816     1.898     1.876     0.082
   u_channel1         1933     1.698     1.787     1.760     0.088
   u_channel2         1933     1.700     1.788     1.761     0.088
   u_channel3         1933     1.777     1.860     1.837     0.083
   overall           11076     0.183     2.011     1.830     1.829
   tree_sinks        11069     1.698     2.011     1.831     0.313

   PASS insertion delay 2.011 ns within 5.1 ns
   PASS spread 0.313 ns within 0.7 ns

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion delay, most (ns)
     - Spread over the tree's sinks (ns)
     - Result
   * - func_h slow
     - 4.540
     - 0.537
     - PASS
   * - func_h fast
     - 2.011
     - 0.313
     - PASS
   * - func_l slow
     - 4.525
     - 0.537
     - PASS
   * - func_l fast
     - 2.005
     - 0.313
     - PASS

The latest sink at the slow corner is a register of the estimator's solver, the earliest a FIR register of partition 1.
The first final top, read with the nominal capacitance, gave 4.631 and 0.595 ns at the slow corner.
