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

Global routing still did not converge on the 520 um strip.

Routing the strip
-----------------

Two diagnostic global routes of the same clock tree database (10 extra iterations, ``-allow_congestion``, 4 threads)
compared the shared layer derating, made for the partition's detailed routing time, with a lighter one. The shared
derating was still iterating after 10 minutes; the lighter one ended without overflow after 5 extra iterations, in 32 s.

.. list-table::
   :header-rows: 1

   * - Layer
     - Derating
     - Usage
   * - Metal2
     - 0.3 (shared 0.65)
     - 23.1%
   * - Metal3
     - 0.2 (shared 0.5)
     - 46.2%
   * - Metal4
     - 0.1 (shared 0.15)
     - 7.2%
   * - Metal5
     - 0.1 (shared 0.15)
     - 31.6%

The strip's east-west traffic has only Metal3 and Metal5, and with half of Metal3 derated away it detoured over the
partitions, whose abstracts leave no capacity. The top's routing stage now sets the lighter derating. The strip's size
was not the cause, and the 520 um strip stays.

The clock muxes
---------------

One-corner timing of the clock tree database (func_h, placement parasitics) found the capture registers' hold against
the next ADC word at -0.814 ns at the slow corner. The falling clock edge spent 2.2 ns in the clock muxes: placement had
left the test mux's OR gate in the middle of the strip, 2.1 mm from its AND gate at the west end, and the single-drive
gates drove that wire and the tree's root. The same session found an SRAM clocked 0.83 ns after the registers that
write it at the fast corner (hold -0.394 ns): its clock buffer stood at the SRAM's pin, at the end of a 0.24 pF leaf net.

The tree stage now swaps the six mux gates for their double-drive variants, puts the OR gate beside the AND gate at the
west end, so that the tree starts there, and places each SRAM's clock buffer beside the leaf buffer whose input it
shares. On the new tree the register tree still takes 9 delay buffers to meet the partitions, the registers' mean
arrival at the slow corner fell from 4.17 to 3.62 ns (the flow's estimate), and the capture registers' hold at the slow
corner rose to -0.183 ns before routing.

Routed top
----------

With the lighter derating and the new tree, ``make tic_top-route`` (4 threads, about 45 minutes) routed the top. Global
routing ended without overflow (Metal3 at 45.9%, 5.94 m of wire). The detailed router reached 0 markers in its fifth
iteration; two rounds of antenna repair added 188 diodes and routed again to 0 markers and 0 antenna violations
(5.21 m of wire, 283,965 vias).

The repair at global route kept 0.3 ns of setup in hand, but the extracted routes still read worse. Timing of the routed
database, one corner a session, func_h, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - setup between registers
     - -0.419 ns, 8 endpoints, all in the CORDIC
     - +3.001 ns
   * - hold between registers
     - +0.266 ns
     - -0.007 ns, at scan inputs
   * - ADC capture hold
     - +0.668 ns
     - met
   * - worst port path
     - met
     - met

Each failing setup path starts at the CORDIC's shift count (``step``), which placement's repair had buffered as a chain:
ten buffers, each driving seven loads and the next, took 3.4 ns of the 7.6 ns path.

Timing ECO
----------

``make tic_top-eco`` (flow/tic_top/eco.tcl) takes the routed database, extracts it and reads the parasitics for each
corner, then:

1. puts delay cells ahead of any ADC capture register whose hold slack at the slow corner is under 0.15 ns (none was,
   at +0.668 ns),
2. puts a delay cell ahead of each register input whose hold slack at the fast corner is under 0.05 ns and whose setup
   slack has 1.5 ns to spare (35 scan inputs in the APB bridge, the APB slave and the estimator),
3. takes the repair buffers off the failing setup paths (33, the chains above), buffers those nets again as trees and
   repairs setup, then hold,
4. legalizes only the new and resized cells, and routes the whole design again from new global routes.

Earlier forms of the stage routed only the changed nets. They failed: the resizer crashed on the routed database
without global routes in the session, the detailed router could not read back some of its own wires at the
partitions' off-grid pins (DRT-1010), and with those nets taken off as well it stayed at 800,000 markers. Routing the
whole design again costs about 40 minutes at 4 threads.
