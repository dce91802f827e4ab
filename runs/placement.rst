Placement of both levels
========================

Both levels were placed by ``make tic_channel-place`` and ``make tic_top-place`` (the project's floorplan, scan, power grid
and placement stages, slow and fast corners loaded, ideal clocks, 4 threads). The figures below are the placed databases'
own reports, at the slow corner in func_h with the locked uncertainty and 5% derates.

Partition
---------

The first placement missed by 0.053 ns on reset recovery, with the partition's ``rst_smp_n`` budget at half the period.

::

   Startpoint: rst_smp_n (input port clocked by clk_smp)
   Endpoint: u_input/sample_next[14] (recovery check against rising-edge clock clk_smp)
   worst slack max -0.053

The reset fans out to every flip-flop through a buffer tree of about 2.9 ns, so the partition's side of the one-cycle trip
was raised to 60% of the period and the top's side set to 40% (3.36 ns in band H), which the top's own reset synchronizer
output meets with margin. The scan enable was held low by case analysis in the flow, which left its net unbuffered
(22 ns transition at the SCE pins). The flow now frees it and buffers it (0.62 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Utilization
     - Cells placed
   * - first placement
     - -0.053
     - -0.420
     - 48.4%
     - 24,236 at synthesis
   * - reset budget 40/60, scan enable buffered
     - +0.300
     - 0
     - 48.7%
     - 24,236 at synthesis

The worst register path is ``u_correlator/factors[3]`` to ``partial[44]`` at +0.300 ns.

Top
---

The first top placement failed in the power grid. ``check_power_grid`` found every standard-cell rail of VDD unconnected
once the partitions' TopMetal1 pins were joined from TopMetal2. The TopMetal1 straps of the north strip ended above the
partitions and met no TopMetal2 strap that also crossed a partition pin, so the strip's VDD grid was an island (VSS passed
only because one of its straps happened to cross both). The TopMetal1 pitch is now an odd number of half partition pitches,
which puts a strap of each net down every channel and edge strip. Both nets then pass.

The next placement missed by 1.678 ns in the estimator's CORDIC, whose iteration was a 44-bit barrel shift and add in one
cycle.

::

   Startpoint: u_estimator/lane[1]
   Endpoint: u_estimator/u_cordic/x_value[25]
   worst slack max -1.678
   tns max -484.095

The CORDIC, the divider and the multiplier were pipelined over half-width adds, and the solver and bank update gained
registers (all bit-exact against the model). Reset recovery to the falling-edge capture registers (-0.555 ns) was met by
holding the capture registers, reset synchronizers and clock muxes in a region at the west end during global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Utilization
     - Cells placed
   * - power grid island
     - stopped at the power grid
     - 
     - 
     - 
   * - first placement
     - -1.678
     - -484.1
     - 
     - 40,528 at synthesis
   * - estimator pipelined, west region
     - +0.158
     - 0
     - 48.8% of the rows
     - 29,448

The worst path is ``u_solver/term[0]`` to ``distance[34]`` at +0.158 ns, then ``adc_data[43]`` to
``u_capture/captured_data[43]`` at +0.171 ns with ideal clocks. With the scan enable free, as the flow's own constraints
leave it to build its tree, the scan-enable paths read -2.476 ns, because those constraints give it a 4.2 ns input delay
at the band H period. Shift runs at 40 ns in scan_shift, where sign-off times it, so setup repair runs with the scan enable
held low as in the functional modes.

Not checked at placement: hold (the fast corner shows -0.25 ns at SRAM inputs before the tree and hold repair), clock
latency and skew, and the two ``u_table_low`` read-data pins at 0.07 pF against the macro's 0.06 pF limit.
