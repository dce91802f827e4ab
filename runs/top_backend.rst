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

First final top and its sign-off run
------------------------------------

The ECO and final stages of commit a2dc3d6 gave the first GDS of the top: 35 hold delay cells at scan inputs, 33
chain buffers removed, no router marker and no antenna violation. One-corner func_h timing of that final database
read setup -0.471 ns (slow) and recovery -0.256 ns, with hold met. The whole sign-off run of the top on it
(``signoff run signoff/tic_top.toml``, 10 jobs, 47 minutes, most of it in drc) ended SIGNOFF FAIL: every check that
had waited for a final database now ran, and its misses were these.

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause found
   * - slack, func_h slow
     - setup -1.096 ns (CORDIC x_operand), recovery -0.922 ns (estimator RESET_B)
     - sign-off reads the slow corner with the extraction rules' capacitance times 1.12 and the fast one times 0.88;
       the flow read the nominal rules. The recovery path runs through two single-drive buffers that the ECO's
       repair put on the reset tree, which drove 422 and 237 fF once routed.
   * - slack, scan_shift
     - hold -2.546 ns (56 endpoints, APB bridge into sample clock registers), setup -0.527 ns (scan_en to the
       falling-edge capture registers), scan_out[0] output hold -1.221 ns
     - in shift the APB registers took clk_scan 2.9 ns before the sample clock's registers: their tree is short, and
       the sample tree's delay buffers, there to meet the partitions, lie behind the test mux only
   * - clocks
     - registers on clk_adc_h, clk_adc_l and clk_scan with no tree between; 76 clock pins over 150 ps of slew at
       typical (445 ps at the clock muxes' reset synchronizer on clk_scan, about 400 ps across the APB tree); clk_scan
       port skew 2.9 ns in shift
     - the pins' own nets reached those registers, clk_scan's pin drove a 0.39 pF net across the strip unbuffered,
       and the APB clock's tree stood up to 1.3 mm from its registers (item 2 below)
   * - electrical
     - 4 tree buffers with 16 loads (limit 8); 36 pins over their capacitance limit (the ECO's fanout buffers, input
       buffers, SRAM data outputs); 24 over the slew limit
     - the tree builder left out intermediate levels under a 1,200 um buffer distance; the port buffers were the
       single-drive kind; the ECO repaired on the nominal capacitance without margin
   * - routing, drc
     - 7,649 Metal2, 1,573 Metal3 and 672 Metal4 areas under the minimum (25,611 M2.d in the GDS), 8 Metal2 spacings
     - the ECO saved its database after extraction, which drops the router's patches
   * - crossings, constrained
     - apb_prdata[14] (clk_apb) to scan_out[0] read as a crossing; scan_in[0] into apb_prdata[31]/SCD had no bound
     - the functional constraints gave every scan port a delay on clk_smp, but chain 0 holds the APB clock's flops

The run also found that every check waiting only for a final database (structure, placement, antenna, equiv,
parasitics, grid, corners, gatesim, power, macros, ir, rtl, lvs) now passed, and the clock report across the hierarchy
passed in both modes and at both corners (Clock report across the hierarchy).

Changes for the second final top:

1. Parasitics (flow/common/parasitics.tcl): every stage that reads extracted parasitics reads each corner's copy of
   the SPEF with its capacitance scaled as sign-off scales it (slow 1.12, fast 0.88), and the routing and ECO stages
   scale the global routes' layer capacitance the same way. The partition's timing views are written the same way.
2. Tree stage: the tree builder had moved the APB clock mux 1.4 mm west of the APB clock's 125 registers, which sit
   together by the APB pins, built their tree from there and put repeaters on the wires back (676 ps of slew at
   their clock pins at the typical corner, in the flow's estimate); the repeaters now come out, each of that tree's
   buffers moves to the middle of what it drives and the mux beside its first buffer, and the wires are repaired
   again. The clock muxes' reset synchronizers get a buffer on each clock pin that still drives them; clk_scan's pin
   drives an eight-drive buffer; buffers ahead of the APB clock mux's scan input (17 at four-drive) bring the APB
   registers'
   mean arrival in shift to within 0.1 ns of the sample registers'; every tree buffer with more than eight loads gets
   a twin for the eastern half of them (four were split); the input ports get eight-drive buffers.
3. Routing and ECO: repair_design keeps 20% of slew and capacitance in hand; the ECO leaves the reset tree's buffers
   alone, keeps 0.3 ns of setup in hand, times scan_en with shift's 2 ns to the falling-edge capture registers for its
   setup repair, and saves its database before extraction.
4. Constraints: in the functional modes chain 0's scan ports take their delay on clk_apb.

Second final top
----------------

The tree stage with these changes took 23 buffers ahead of the APB clock mux's scan input to bring the APB registers'
mean arrival in shift from 1.18 to 3.97 ns, against the sample registers' 4.04 ns (slow corner, the flow's placement
estimate), and split four tree buffers. In func_h the tree put the top's registers at a mean of 3.54 ns and the
partitions' at 3.33 to 3.78 ns (slow), and the APB clock's registers at 0.68 to 1.25 ns.

The first routing run on that tree stopped at its gate before detailed routing: setup between registers read
-0.113 ns, against a limit of -0.1 ns that was set before the estimates carried the slow corner's capacitance. The
three failing paths ran from the solver's term register into its accumulator (-0.113, -0.038 and -0.038 ns); the CORDIC
paths that bound the first final top were met. With the limit at -0.15 ns the stage routed: no overflow at global
route (Metal3 45.9%, 5.94 m), 0 markers after detailed routing and two rounds of antenna repair (205 diodes), 5.21 m of
wire and 285,229 vias.

The first ECO run on that routing put 328, 327 and 327 delay cells in its three hold rounds, against 32 on the old
routing. Its slack report had taken test_mode's case value off and never set it back, so clk_scan reached the APB
registers through the scan delay buffers as well as clk_apb, and the hold search saw paths that no mode has. A
session with both corners and the constraints' own values found two register endpoints under the margin. That run was
stopped; the ECO now sets the constraints' values back after each report.

With the values set back, the ECO put 2 hold delay cells in, took 73 chain buffers off, and routed again to 0 markers
and 0 antenna violations. Its own report, now on the corner-scaled parasitics, read setup -1.263 ns and hold
+0.090 ns between registers, the figures that sign-off then read.

The second final top's sign-off run (``signoff run signoff/tic_top.toml -j 10 --record``) ended SIGNOFF FAIL on fewer
checks. Crossings, constrained, routing, antenna, LVS, grid, IR drop, macros, power, equivalence, gate-level
simulation, the bench and the deck's DRC (45 minutes of the run) passed; tree fanout and the clock trees' registers
passed; hold in func_h and func_l passed at
every corner, and so did setup in func_l. These stayed open:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause found
   * - slack, func_h slow
     - setup -1.263 ns (18 endpoints, CORDIC x_operand), recovery -0.672 ns (7 estimator RESET_B)
     - two single-drive CORDIC gates drove 172 and 193 fF of wire (2.0 ns each): the ECO had taken the long wires'
       repeaters off with the chain buffers. The recovery path runs through two single-drive fanout buffers that the
       ECO's repair put on the reset tree (433 and 256 fF), though it kept 20% of capacitance in hand: the estimates
       of the nets that it makes fall short of the routed wire
   * - slack, scan_shift
     - setup -0.491 ns (scan_en to the falling-edge capture registers, 49 endpoints); hold -0.854 ns slow, -0.439 ns
       fast (34 paths from the sample clock's registers into the APB registers)
     - the 23 scan delay buffers, placed on the placement's estimate, clock the APB registers 0.74 ns after the sample
       registers' mean once routed (the ECO's own measure: 5.437 against 4.698 ns); the ECO's scan_en setup repair did
       not reach the capture registers' 2 ns
   * - clocks
     - 3 APB clock pins at 405 ps of slew at typical; clk_scan port skew 1.545 ns in shift
     - the same late APB clock in shift. The three pins share one leaf of the APB tree with registers up to 1.35 mm
       away: the band flag's synchronizer output at x = 1,437 um, its first stage and the status register at
       2,787 um, and two read data registers at 3,385 and 3,411 um. The tree builder had grouped them, and the tree
       stage moved the leaf to their middle (2,770 um), so both ends hang on long wires
   * - electrical
     - 14 pins over the capacitance limit (worst 433.5 fF), 19 over the slew limit (worst 2.798 ns)
     - the reset tree's fanout buffers above

The flat timing of the hierarchy (``make flat-timing``, each level's final netlist and parasitics, corner-scaled)
reads func_h slow setup -1.453 ns (33 endpoints) and asynchronous -0.773 ns (8), scan_shift setup -0.449 ns (49) and
hold -0.926 ns slow, -0.488 ns fast; func_l and every fast-corner functional check are met.

Changes to the ECO after the second final top (commit after 5ad2164):

1. the long wires' repeaters (wire*) stay out of the chain buffers that come off,
2. single- and double-drive buffers are kept out of the ECO's repair,
3. the scan delay buffers nearest the APB clock mux come out, one at a time, until the APB registers' mean arrival
   in shift is no later than the sample registers' on the extracted parasitics.

The first ECO run with these changes measured the scan clock in shift through a procedure that left the test mux's gate
pins free after it: clk_scan then clocked every sample register beside clk_smp, and the setup repair found 13,737
failing endpoints (-9.18 ns). That run was stopped; the procedure (flow/tic_top/scan_clock.tcl) now sets the
constraints' values on test_mode and both gate pins back, and the ECO checks them.

Third final top
---------------

On the same routing (commit 4c50bc9), the ECO took 4 of the 23 scan delay buffers off (the APB registers' mean arrival
in shift from 5.437 to 4.675 ns, against the sample registers' 4.698 ns, extracted, slow corner), put 2 hold delay
cells in, took 43 chain buffers off, and routed again to 0 markers and 0 antenna violations. Its own report read setup
-0.377 ns and hold +0.076 ns between registers.

The whole sign-off run on it (``signoff run signoff/tic_top.toml -j 10 --record``, 52 minutes) ended SIGNOFF OPEN: 26
checks passed, DRC among them, and mutants, slack, clocks and electrical stayed open, each on the pending list. The
scan flush passed on its netlist (``make sim-scan-tic_top``, 30 chains).

.. list-table::
   :header-rows: 1

   * - Check
     - Second final top
     - Third final top
   * - setup, func_h slow
     - -1.263 ns, 18 endpoints
     - -0.052 ns, 3 endpoints (estimator reset copy to measure_count)
   * - recovery, func_h slow
     - -0.672 ns, 7 endpoints
     - -0.377 ns, 13 endpoints (estimator RESET_B)
   * - setup, scan_shift slow
     - -0.491 ns, 49 endpoints
     - -0.543 ns, 49 endpoints (scan_en to the falling-edge capture registers)
   * - hold, scan_shift
     - -0.854 ns slow, -0.439 ns fast, 34 endpoints
     - -0.147 ns slow, -0.197 ns fast, 4 to 7 endpoints
   * - clk_scan port skew in shift
     - 1.545 ns (limit 1.2)
     - met
   * - clock pin slew at typical
     - 3 pins, 405 ps
     - 3 pins, 417 ps (the same leaf)
   * - capacitance, slow
     - 14 pins, worst 433.5 fF
     - 14 pins, worst 397.6 fF (ECO fanout buffers on the reset tree)
   * - slew, slow
     - 19 pins, worst 2.798 ns
     - 7 pins, worst 2.586 ns
   * - flat timing, func_h slow
     - setup -1.453 ns, asynchronous -0.773 ns
     - setup -0.268 ns, asynchronous -0.455 ns
   * - flat timing, scan_shift
     - setup -0.449 ns, hold -0.926 ns (slow), -0.488 ns (fast)
     - setup -0.551 ns, hold -0.218 ns (slow), -0.244 ns (fast)

Every other check of the run passed, and each miss stands in signoff/pending with its figure. What the next round
would take, from these reports: the ECO's fanout buffers on the reset tree still read up to 398 fF once routed, so the
reset tree wants its own buffering (a tree built on the placement, or a repair on extracted parasitics with a second
route); scan_en needs a buffer of its own near the capture registers at the west end, since the repair on the flow's
constraints did not reach their 2 ns; the leaf of the APB tree that serves the band flag's synchronizer wants
splitting by location; and a last hold round in shift, on shift's own constraints, for the few sample-to-APB paths.
