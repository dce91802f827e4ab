Top back end
============

The top was placed again on the routed partition's views (``make tic_top-place``, ``TOP_VIEWS = final``), given its clock
tree (``make tic_top-cts``) and sent to global routing (``make tic_top-route``), 4 threads.

Placement and clock tree
------------------------

Placement on the routed views read -0.076 ns in func_h at the slow corner with ideal clocks (+0.158 ns on the placed
views). The tree is built on ``clk_smp`` and the APB clock with Metal5 wire resistance and buffers up to 1,200 um apart,
which cut the delay through the clock muxes ahead of the tree from 1.1 to 0.45 ns. The SRAM clock pins and the forwarded
clock's buffer hang on copies of their nearest leaf buffer. Eight ``sg13g2_buf_4`` at the root of the register tree
balance the top's registers to the partitions' clock pins plus the views' internal latency (1.348 ns to 1.547 ns slow).
The figures below are from one-corner sessions on the clock-tree database with placement parasitics, so they are
estimates until the top is routed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Tree sinks (ns)
     - Skew (ns)
     - Capture registers (ns)
   * - func_h slow
     - 3.920 to 4.391
     - 0.471
     - 3.920 to 3.949
   * - func_h fast
     - 1.796 to 2.151
     - 0.355
     - 1.811 to 1.824
   * - func_l slow
     - 3.921 to 4.395
     - 0.474
     - 3.921 to 3.949
   * - func_l fast
     - 1.798 to 2.153
     - 0.355
     - 1.811 to 1.824

Sinks here are the top's registers and SRAM pins and the partitions' clock pins. The flat clock report
(``make clock-report``), which follows each partition's own tree to its registers, read on an earlier tree of this run
7.408 ns and a spread of 1.171 ns in func_h at the slow corner, against the 5.1 ns and 0.7 ns targets. It has not been run
on the balanced tree. The capture registers sit inside the 0.5 to 4.5 ns window derived in the specification.

After the tree, register-to-register setup read -0.113 ns on 18 endpoints (``u_estimator/state[0]`` to ``cfg_data``), and
hold -0.498 ns on 484 endpoints (``u_channel1/bin_im`` to ``u_estimator/bin_im_q``); hold repair stopped with RSZ-0064
after 260 buffers with both corners loaded.

Global routing
--------------

Global routing did not converge, and the run was stopped at extra iteration 19 of 30. A diagnostic run with
``-allow_congestion`` ended::

   Metal3   287677   274091   95.28%
   Total   1297752   823358   63.44%   32 / 17 / 128021
   [WARNING GRT-0115] Global routing finished with congestion.

About 80% of the overflow is nets detouring over the partitions, whose routed abstracts leave no routing capacity, and
placement had already shown 21% of its tiles overflowing (GPL-0042). The north strip holds the estimator's 24,000 cells,
twice their estimate, beside the three SRAMs and the broadcast and return trunks. The next run needs more room for the
strip (a taller strip or a lower placement density), or routing resources left free over the partitions. It was not made
in this session.

Constraint fixes found
----------------------

With the tree built, the flow's scan port delays (``scan_ports_timed``) count from the ideal clock edge and read -6.98 ns
setup at ``scan_out[24]`` and -1.07 ns hold at ``u_channel2/scan_in[0]``. They should count from the mean clock arrival.
With both corners loaded in one session, ``out_data`` against ``out_clk`` and the ADC capture paths read far off, as the
tool notes warn, so the flow keeps those port nets out of repair and leaves them to sign-off's one-corner timing.

A taller north strip
--------------------

The placement overflow and the detours point at the north strip, so the next run raised it from 330 to 520 um (die
4,770 x 1,730 um), with nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 330 um strip
     - 520 um strip
   * - overflowed tiles at global placement (GPL-0042)
     - 21%
     - 4.61%
   * - setup slack at placement, func_h slow, scan enable held low
     - -0.076 ns
     - +0.047 ns
   * - clock tree sinks, func_h slow
     - 3.920 to 4.391 ns, skew 0.471 ns
     - 3.849 to 4.332 ns, skew 0.483 ns
   * - clock tree sinks, func_h fast
     - 1.796 to 2.151 ns, skew 0.355 ns
     - 1.911 to 2.324 ns, skew 0.413 ns
   * - global routing
     - stopped at extra iteration 19 of 30
     - all 30 extra iterations ran, then the router dropped non-default rules on clock nets (GRT-0273); stopped after
       another 10 minutes without a result

Global routing still does not converge. The next run should measure the remaining overflow by layer (a diagnostic run
with ``-allow_congestion``) before changing anything else.
