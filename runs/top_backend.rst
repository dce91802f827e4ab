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

ECO by mode and corner
----------------------

The timing ECO (``make tic_top-eco``) now repairs each sign-off mode at each corner in a session of its own, and routes
only the nets that it changed. Each of its two rounds (``5_route`` to ``5_3_eco``, then ``5_3_eco`` to ``5_4_eco``) runs
these openroad sessions in order:

1. the fixed edits with both corners loaded, as before (ADC delay cells, scan clock trim, hold cells at register
   endpoints, the scan clock's reset synchronizer buffer, SRAM output buffers, chain head delays, chain buffers taken
   off and buffered again as trees), in ``flow/tic_top/eco.tcl``,
2. setup in func_h, func_l and scan_shift at the slow corner, with the routing stage's 0.3 ns in hand,
3. hold in each mode at the fast corner and then at the slow corner, with the flow's 0.05 ns margin,
4. the routing of the changed nets (``flow/tic_top/eco_route.tcl``),
5. a report of every mode at both corners on the extracted routes, which also checks the earlier sessions' modes again.

A repair session (``flow/tic_top/eco_mode.tcl``) loads one corner's Liberty, the mode's constraints file as sign-off
lists it, and the extraction of its input database with the corner's capacitance scale. As sign-off does, it reads
the SPEF before the constraints and again after them, and times on chip variation with recovery and removal checks.
The ADC capture paths and ``out_data`` against ``out_clk`` stay in the repair, since one corner is loaded. Every
dont_touch cell and net is recorded before the repair (spares, tie cells and tie nets, SRAM output buffers and their
nets, the cells that the RTL instantiates), and the session fails if any of them changed or a spare is missing. Only
new and resized cells are legalized, and every net whose pins changed or moved loses its wires, so that the nets
without wires are exactly the nets to route.

The routing session routes globally the nets without wires, and those alone, then routes in detail. Before that it
takes the wires off every net whose wires hold a point with an extension: the detailed router reads such a wire
back as a diagonal and stops. A trial on the routed partition (52 nets taken off by hand) showed it::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(48.86, 231) end=(48.96, 233.1), layer Metal2 on net net676
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(928.8, 1157.1) end=(929.28, 1156.68), layer Metal4 on net cor_data[12]

All 16 nets that it named, at the SRAM pins and the ports, had such points, and so had 867 of the partition's 26,904
nets. With those nets taken off as well, the partition's 915 nets routed to 0 markers in 7.8 minutes. Where the router
still stops or warns with DRT-1231, DRT-1010 or GRT-0703, the session takes off the wires of the nets that those lines
name and routes again, up to three times, logging each retry.

The build for these figures is branch eco-modes of this repository, 520 um north strip, 4 threads: synthesis to the
routing stage's global routes with the scripts of commit 2352766, the ECO with those of commit f2afdb1 (``make
build/tic_top/5_3_eco.odb`` for the first round). The routing stage's repair at global route ran 8 minutes and stopped
the stage at its gate::

   [INFO RSZ-0094] Found 394 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.121 |      -88.8 |     -111.7 |    394
       final |       7 |     308 |      323 |      0 |   155 |    +0.1% |   -0.231 |      -51.4 |       -2.4 |     80
   Error: route.tcl, 202 Timing at global route is not nearly met (setup -0.216 ns, hold 0.132 ns)

With the calibrated estimate the repair saw -2.121 ns between registers and left -0.216 ns, where release 1.0's
repair ended at +0.112 ns on the platform's estimate. The stage's saved global routes (``5_1_grt``) were then routed in
detail by hand, with the commands that follow the gate in ``route.tcl``, to give the ECO a routed database. That
continuation is no part of the flow. It reached 0 markers after 52 minutes (pin access 5.5 minutes, first iteration
15.7 minutes, 22,261 markers) and 0 antenna violations after two antenna rounds of about 10 minutes each. Extracted,
the routed top read func_h setup at -0.080 ns at the slow corner, against -1.065 ns in release 1.0 (``Routed, before
the ECO`` in both runs).

Two trials of the new stage failed before the run below, and each showed a trap of editing a routed database:

* With the global routes' estimates in the session, the chain-buffer removal stopped on
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``. The resizer had the
  global router route each net that it changed again from the net's old wire, and a net joined by a removed buffer
  kept a wire that missed its new pin. The sessions now estimate the changed and unrouted nets from their placement,
  with the calibrated Metal2 and Metal3 values at each corner's capacitance, and read the extraction over the rest.
* The routing session's first iteration then climbed to 397,883 markers. Every repair session had extracted its
  input in the session and then saved it, and extraction drops the router's patches, as in the first final top.
  Extraction now runs in a separate openroad, and no session that saves a database extracts.
* The first round's routing then reached 0 markers and crashed in its antenna repair (``Signal 11 received``,
  ``grt::GlobalRouter::addDirtyNet`` under ``RepairAntennas::insertDiode``): the global router knew only the nets
  named to it with ``grt::add_net_to_route``. Marking the nets instead through ``global_route -start_incremental`` and
  ``-end_incremental`` (a pin taken off and put back) gave every net's guides, but the detailed route stalled at 48
  markers after 52 iterations and was stopped. The routing session now names every other net to the global router
  before the antenna repair.

The first round's sessions ran under make up to the routing session. That session was then run again by hand with the
committed script of commit e13a672, the same command that make runs, and the reports on its database likewise. The
second round, the final stage and sign-off's own timing were not run, for lack of time (see below).

Run times of the first round, 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - report of one mode at one corner, with the extraction of a new database
     - 0.5 minute
   * - fixed edits, both corners
     - 2.3 minutes
   * - repair session, each of nine, with its extraction in a separate openroad
     - 1 minute
   * - routing of 1,742 nets: global route, pin access, detailed route to 0 markers
     - about 15 minutes
   * - two antenna rounds after it (47 and 1 diodes), each with pin access and detailed route
     - about 24 minutes
   * - routing session in all (``ECO routing: 1742 nets routed again, 0 retries, 2 antenna rounds, 38.6 min``)
     - 38.6 minutes
   * - whole first round, without the reports
     - about 52 minutes
   * - full routing of this build's top (the continuation above), to 0 markers and 0 antenna violations
     - 73 minutes
   * - release 1.0's ECO round, every wire taken off and routed again
     - about 35 minutes

The changed nets reached 0 markers in about 15 minutes, but each antenna round repeats the router's pin access over the
whole top, and the two rounds brought the routing session to 38.6 minutes, no faster than release 1.0's full route of
a round. Against this build's own full route (73 minutes) it took about half.

Each mode at each corner, worst slack over all paths (between registers in brackets), on the flow's extraction with the
corner's capacitance scale. Before the ECO is the routed database above, after the first round is ``5_3_eco``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before (ns)
     - Hold before (ns)
     - Setup after (ns)
     - Hold after (ns)
   * - func_h slow
     - -0.080 (-0.080)
     - +0.416 (+0.462)
     - -0.815 (-0.815)
     - +0.421 (+0.459)
   * - func_h fast
     - +2.147 (+2.596)
     - +0.126 (+0.126)
     - +2.142 (+2.591)
     - +0.127 (+0.127)
   * - func_l slow
     - +1.856 (+2.084)
     - +0.416 (+0.462)
     - +1.819 (+2.049)
     - +0.421 (+0.459)
   * - func_l fast
     - +2.428 (+3.547)
     - +0.126 (+0.126)
     - +2.424 (+3.547)
     - +0.127 (+0.127)
   * - scan_shift slow
     - +3.083 (+5.358)
     - -0.111 (-0.111)
     - +1.923 (+5.359)
     - +0.459 (+0.459)
   * - scan_shift fast
     - +5.566 (+6.869)
     - -0.112 (-0.112)
     - +5.311 (+6.869)
     - +0.108 (+0.108)

The worst setup and hold path of each mode and corner after the first round (reports ``5_3_eco_MODE_CORNER.rpt`` in
the build folder)::

   func_h slow max: u_estimator/lane[1]$_DFFE_PN0P_ -> u_estimator/offset_sum[14]$_DFFE_PN0P_ (clk_smp) slack -0.815 VIOLATED
   func_h slow min: apb_pwdata[30] -> u_bridge/held_wdata[30]$_DFFE_PN0P_ (clk_apb) slack 0.421 MET
   func_h fast max: adc_data[13] -> u_capture/captured_data[13]$_DFF_PN0_ (clk_smp) slack 2.142 MET
   func_h fast min: u_estimator/state[0]$_DFFE_PN0P_ -> u_estimator/u_cordic/done$_DFF_PN0_ (clk_smp) slack 0.127 MET
   func_l slow max: u_output/out_data[8]$_DFF_PN0_ -> out_data[8] (out_clk) slack 1.819 MET
   func_l slow min: apb_pwdata[30] -> u_bridge/held_wdata[30]$_DFFE_PN0P_ (clk_apb) slack 0.421 MET
   func_l fast max: adc_data[13] -> u_capture/captured_data[13]$_DFF_PN0_ (clk_smp) slack 2.424 MET
   func_l fast min: u_estimator/state[0]$_DFFE_PN0P_ -> u_estimator/u_cordic/done$_DFF_PN0_ (clk_smp) slack 0.127 MET
   scan_shift slow max: rst_smp_n -> ANTENNA_140/A (path) slack 1.923 MET
   scan_shift slow min: u_turn/marker_missing$_DFF_PN0_ -> u_estimator/turns_q[4]$_DFFE_PN0P_ (clk_scan) slack 0.459 MET
   scan_shift fast max: rst_smp_n -> ANTENNA_140/A (path) slack 5.311 MET
   scan_shift fast min: u_bridge/access_rdata[21]$_DFFE_PN0P_ -> u_apb_slave/apb_prdata[21]$_DFF_PN0_ (clk_scan) slack 0.108 MET

The sessions' own lines (changed nets estimated from placement until routed)::

   Routed, before the ECO: setup -0.080 ns, hold 0.126 ns between registers
   Scan clock trim 2: sample registers 4.341 ns, APB registers 4.329 ns (means at the slow corner)
   ECO edits: 56 cells added, 0 resized, 100 nets changed, 44 wires taken off
   func_h slow, before the setup repair: setup 0.034 ns (0.034 between registers), hold 0.416 ns (0.463 between registers)
   ECO func_h slow setup: 7 cells added, 11 resized, 107 nets changed, 97 wires taken off
   func_h slow, after the setup repair, changed nets estimated: setup 0.280 ns (0.280 between registers), ...
   scan_shift fast, before the hold repair: setup 5.603 ns (6.869 between registers), hold -0.057 ns (-0.057 between registers)
   ECO scan_shift fast hold: 3 cells added, 0 resized, 6 nets changed, 3 wires taken off
   Kept cells and nets: 737, changed: 0; spare and tie cells: 364 of 364
   Nets changed by the round: 210, nets with extended wire points: 1532
   Router markers: 0, antenna violations: 0

The first round made func_h setup at the slow corner worse once routed: -0.815 ns against -0.080 ns before it, where
its own session had read +0.280 ns with the changed nets estimated. The worst path runs through two four-drive fanout
buffers that the fixed edits' repair_design put in (``fanout23895`` and ``u_estimator/fanout23886``, 8 loads each), which
drove 0.610 and 0.630 pF once routed::

   8    0.610    0.974    0.785    9.146 ^ fanout23895/X (sg13g2_buf_4)
   8    0.630    1.003    0.862   10.573 ^ u_estimator/fanout23886/X (sg13g2_buf_4)
                                   -0.815   slack (VIOLATED)

A second round would repair them on their extraction, but it was not run. Every other mode and corner is met after
the first round, shift's hold included. The cause was not the placement estimate of those nets but the order in which
the sessions read the parasitics (next section).

The setup sessions of func_l and scan_shift and the hold sessions of func_h and func_l found nothing to repair, and the
scan clock trim of the fixed edits brought shift's hold from -0.111 to +0.070 ns at the slow corner and from -0.112 to
-0.057 ns at the fast corner, ahead of shift's own hold session. Every
session kept all 737 dont_touch cells and nets and all 364 spare and tie cells. The check was seen to fail on a bad
input: on the clock tree database, a spare moved by one site and an SRAM output buffer taken off its pin each stopped
it (``The ECO changed 1 kept cells or nets, first cell:spare_estimator_nand2_1_0``), and the database itself refused to
take a pin off a dont_touch cell or net (ODB-0370, ODB-0372).

Not run, or not met:

* The routing stage stopped at its gate (-0.216 ns against -0.15 ns), and its detailed routing was continued by hand.
  The gate's limit was set on the platform's estimate and was not revisited here.
* The second ECO round (``5_4_eco``), ``make tic_top-final`` and ``signoff run signoff/tic_top.toml --only timing``
  were not run, so the figures above are the flow's extraction only and were not matched to sign-off's. The flow's
  extraction sets no via resistance of its own, where sign-off does, and read about 3% more capacitance on the
  fourth final top (Closure round).
* ``make tic_top-eco`` has not run from end to end. Its first round ran under make with the scripts of commit f2afdb1
  up to the antenna repair, and the routing session and the reports after it were run by hand with those of commit
  e13a672.
* The changed nets are estimated from placement in the repair sessions, so the first round's repair judged its new
  nets on that estimate until the reports after routing.
* A hold session at the fast corner cannot see setup at the slow corner. In this round the hold sessions added 3
  delay cells, all in shift.

Estimates of the nets without wires
-----------------------------------

The first round's figures above were measured again on the databases of that build (520 um strip), 4 threads, with
two short openroad scripts that are no part of the flow: one loads the last repair session's database
(``5_3_eco_scan_shift_slow_hold``, the 210 changed nets without wires) at the slow corner and estimates those nets as
a session does; the other times them in the order that ``eco_mode.tcl`` read its parasitics.

The placement estimate was close to the extraction. Against the extraction of the same nets once the round had routed
them (``5_3_eco``, slow copy, capacitance times 1.12), the wire capacitance of the 205 nets found in both read:

.. list-table::
   :header-rows: 1

   * - Nets
     - Estimate (fF)
     - Extracted (fF)
   * - all 205
     - 21,486
     - 21,778
   * - the 104 with a bounding box over 200 um
     - 20,010
     - 20,120
   * - ``net23886``, driven by ``fanout23895``, 8 loads over 2.0 mm
     - 532
     - 585
   * - ``u_estimator/net23877``, driven by ``u_estimator/fanout23886``
     - 502
     - 602

The sessions lost that estimate. Each one estimated the nets without wires and then read the SPEF of its input
database, and reading a SPEF file deletes every estimate before it; the extraction of a database holds no net without
a wire, so those nets then read no wire at all::

   estimated net23886 wire 5.317123152361047e-13
   after_spef net23886 wire 0.0

In the setup session ``fanout23895/X`` drove 0.024 pF, its loads' pins alone, and the path through it read +0.994 ns;
routed, it drove 0.610 pF. That is why the setup session read +0.034 ns where the round's edits, whose own repair
estimates the nets that it makes, had read -0.652 ns. The sessions now estimate each net without a wire again, alone
(``est::estimate_parasitic_net``), after the extraction is read (``read_session_parasitics`` in
``flow/tic_top/eco_common.tcl``), and log how many they estimated. The extracted nets keep their extraction: a routed
net on the same path read 0.422 pF before and after the nets without wires were estimated again.

A routing session whose round changed no net now saves its input and routes nothing, since the round before checked
that routing. Otherwise a second round took the wires off the 1,532 nets with extended wire points and routed them
again, however little it had changed.

ECO on the 490 um strip
-----------------------

``make tic_top-eco`` ran from end to end on the 490 um top of the Top outline record (this build's routing stage at
commit 5d45690, whose routed timing the Top outline record gives), with the ECO scripts of commit 0a24ccb, 4 threads.
Each session's figures below are the flow's own lines; the reports are on the flow's extraction with each corner's
capacitance scale.

First round (``5_route`` to ``5_3_eco``)::

   Routed, before the ECO: setup -0.619 ns, hold 0.113 ns between registers
   Scan clock trim 6: sample registers 4.460 ns, APB registers 4.329 ns (means at the slow corner)
   Repair buffers on the failing paths: 50
   ECO edits: 49 cells added, 0 resized, 94 nets changed, 45 wires taken off
   After the edits, changed nets estimated: setup -1.092 ns, hold 0.113 ns between registers
   Nets without wires estimated after the extraction: 94
   func_h slow, before the setup repair: setup -1.064 ns (-1.064 between registers), hold 0.371 ns (0.414 between registers)
   ECO func_h slow setup: 20 cells added, 9 resized, 99 nets changed, 65 wires taken off
   func_h slow, after the setup repair, changed nets estimated: setup 0.280 ns (0.280 between registers), ...
   scan_shift slow, before the setup repair: setup 1.247 ns (4.654 between registers), hold 0.414 ns (0.414 between registers)
   scan_shift fast, before the hold repair: setup 5.195 ns (6.583 between registers), hold 0.113 ns (0.113 between registers)
   Kept cells and nets: 718, changed: 0; spare and tie cells: 351 of 351
   Nets changed by the round: 178, nets with extended wire points: 1531
   Router markers: 0, antenna violations: 0
   ECO routing: 1709 nets routed again, 0 retries, 1 antenna rounds, 33.9 min

The session of the fixed edits now reads what the setup session reads (-1.092 and -1.064 ns), where on the 520 um strip
they had read -0.652 and +0.034 ns. The chain buffers' removal and repair_design took setup from -0.619 to -1.092 ns by
the estimate, and the setup session brought it to +0.280 ns. The scan clock trim took out six of the scan delay
buffers, which brought shift's hold from -0.548 to +0.414 ns at the slow corner before any hold session; the hold
sessions found nothing to repair. Func_l's setup and every hold session found nothing to repair either.

Each mode at each corner after the first round, worst slack over all paths (between registers in brackets), and the
worst setup and hold path of each::

   func_h slow, extracted: setup 0.088 ns (0.088 between registers), hold 0.370 ns (0.399 between registers)
     max: u_estimator/state[5]$_DFFE_PN0P_ -> u_estimator/measure_count[14]$_DFFE_PN0P_ (clk_smp) slack 0.088 MET
     min: u_output/out_data[50]$_DFF_PN0_ -> out_data[50] (out_clk) slack 0.370 MET
   func_h fast, extracted: setup 2.131 ns (2.648 between registers), hold 0.088 ns (0.101 between registers)
     max: adc_data[42] -> u_capture/captured_data[42]$_DFF_PN0_ (clk_smp) slack 2.131 MET
     min: u_output/out_data[50]$_DFF_PN0_ -> out_data[50] (out_clk) slack 0.088 MET
   func_l slow, extracted: setup 2.017 ns (2.204 between registers), hold 0.370 ns (0.399 between registers)
     max: u_output/out_data[11]$_DFF_PN0_ -> out_data[11] (out_clk) slack 2.017 MET
     min: u_output/out_data[50]$_DFF_PN0_ -> out_data[50] (out_clk) slack 0.370 MET
   func_l fast, extracted: setup 2.412 ns (3.559 between registers), hold 0.088 ns (0.101 between registers)
     max: adc_data[42] -> u_capture/captured_data[42]$_DFF_PN0_ (clk_smp) slack 2.412 MET
     min: u_output/out_data[50]$_DFF_PN0_ -> out_data[50] (out_clk) slack 0.088 MET
   scan_shift slow, extracted: setup 1.264 ns (4.637 between registers), hold 0.382 ns (0.382 between registers)
     max: rst_smp_n -> ANTENNA_201/A (path) slack 1.264 MET
     min: u_registers/status_marker_error$_DFFE_PN0P_ -> u_apb_slave/u_sync_marker_error/stage_first$_DFF_PN0_ (clk_scan) slack 0.382 MET
   scan_shift fast, extracted: setup 5.191 ns (6.575 between registers), hold 0.076 ns (0.076 between registers)
     max: rst_smp_n -> ANTENNA_201/A (path) slack 5.191 MET
     min: u_registers/status_marker_error$_DFFE_PN0P_ -> u_apb_slave/u_sync_marker_error/stage_first$_DFF_PN0_ (clk_scan) slack 0.076 MET

Every mode is met at both corners after the first round. The setup session's +0.280 ns by the estimate read +0.088 ns
routed, 0.19 ns less; on the 520 um strip the same step had lost 1.1 ns.

Second round (``5_3_eco`` to ``5_4_eco``)::

   Routed, before the ECO: setup 0.088 ns, hold 0.101 ns between registers
   Scan clock reset synchronizer registers behind their own buffer: 2
   Repair buffers on the failing paths: 0
   [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
   ECO edits: 3 cells added, 0 resized, 6 nets changed, 3 wires taken off
   After the edits, changed nets estimated: setup -0.250 ns, hold 0.101 ns between registers
   func_h slow, before the setup repair: setup -0.249 ns (-0.249 between registers), hold 0.370 ns (0.399 between registers)
   ECO func_h slow setup: 2 cells added, 5 resized, 44 nets changed, 40 wires taken off
   func_h slow, after the setup repair, changed nets estimated: setup 0.301 ns (0.301 between registers), ...
   Kept cells and nets: 718, changed: 0; spare and tie cells: 351 of 351
   Nets changed by the round: 48, nets with extended wire points: 1538
   Router markers: 0, antenna violations: 0
   ECO routing: 1586 nets routed again, 0 retries, 1 antenna rounds, 26.8 min

Each mode at each corner after the second round::

   func_h slow, extracted: setup 0.268 ns (0.268 between registers), hold 0.371 ns (0.408 between registers)
     max: u_estimator/access_addr[5]$_DFFE_PN0P_ -> u_estimator/bank_offset[61]$_DFFE_PN0P_ (clk_smp) slack 0.268 MET
     min: u_output/out_data[50]$_DFF_PN0_ -> out_data[50] (out_clk) slack 0.371 MET
   func_h fast, extracted: setup 2.135 ns (2.659 between registers), hold 0.088 ns (0.101 between registers)
     max: adc_data[42] -> u_capture/captured_data[42]$_DFF_PN0_ (clk_smp) slack 2.135 MET
     min: u_output/out_data[50]$_DFF_PN0_ -> out_data[50] (out_clk) slack 0.088 MET
   func_l slow, extracted: setup 2.002 ns (2.234 between registers), hold 0.371 ns (0.408 between registers)
     max: u_output/out_data[11]$_DFF_PN0_ -> out_data[11] (out_clk) slack 2.002 MET
     min: u_output/out_data[50]$_DFF_PN0_ -> out_data[50] (out_clk) slack 0.371 MET
   func_l fast, extracted: setup 2.416 ns (3.559 between registers), hold 0.088 ns (0.101 between registers)
     max: adc_data[42] -> u_capture/captured_data[42]$_DFF_PN0_ (clk_smp) slack 2.416 MET
     min: u_output/out_data[50]$_DFF_PN0_ -> out_data[50] (out_clk) slack 0.088 MET
   scan_shift slow, extracted: setup 1.407 ns (4.641 between registers), hold 0.359 ns (0.359 between registers)
     max: rst_smp_n -> ANTENNA_201/A (path) slack 1.407 MET
     min: u_registers/status_marker_error$_DFFE_PN0P_ -> u_apb_slave/u_sync_marker_error/stage_first$_DFF_PN0_ (clk_scan) slack 0.359 MET
   scan_shift fast, extracted: setup 5.271 ns (6.577 between registers), hold 0.067 ns (0.067 between registers)
     max: rst_smp_n -> ANTENNA_201/A (path) slack 5.271 MET
     min: u_registers/status_marker_error$_DFFE_PN0P_ -> u_apb_slave/u_sync_marker_error/stage_first$_DFF_PN0_ (clk_scan) slack 0.067 MET

The second round's setup session took func_h from +0.088 ns to +0.268 ns at the slow corner, routed, against +0.301 ns
by the estimate. Its fixed edits' repair_design found 2 slew, 1 fanout and 2 capacitance misses at its 20% margins on
the first round's routes; the 2 buffers that it put in read -0.250 ns by the estimate, and the setup session mended
that.

The second round also put a second clock buffer in series ahead of the scan clock's reset synchronizer: the first
round's buffer is named ``u_reset_both_scan/clkbuf_scan_registers22571``, and the edits' check for an earlier buffer
matched only a name beginning ``clkbuf_scan_registers``. The check now reads the last part of the name. Run again with
it on the first round's database, in a scratch folder, the fixed edits added no buffer there (``Scan clock reset
synchronizer registers behind their own buffer: 0``, ``ECO edits: 2 cells added``). The build above keeps the two
buffers in series; its timing in shift is met at both corners with them.

Run times, 4 threads, from the files' times: the reports on ``5_route`` with its extraction 6 minutes, the first round
54 minutes and the second 42, of which the routing sessions took 33.9 and 26.8 minutes, each with one antenna round.
