Release 1.3
===========

Release 1.3 mends six faults of the release 1.2 RTL (Thuban-TIC design review, section Release 1.3 estimator and
resets) and lays the top out afresh from its RTL. The partition's RTL is unchanged. The layout figures below come from
the run of section Release run, which built both levels from an empty build folder on a new build machine, with the
partition at 4 threads and the top's layout stages at 8 (``TOP_THREADS``).

RTL and bench
-------------

The estimator's four mends passed the released bench's twelve runs unchanged. The reset change moves cycle-exact rows
of the reset runs (specification, section Resets), whose checks now hold the new rows. Each new check fails on the
release 1.2 RTL and passes on release 1.3's:

.. list-table::
   :header-rows: 1

   * - Finding
     - Bench check
     - Release 1.2 RTL
   * - F12, two applies before one marker
     - ``apply_step``, two applies before one marker
     - ``ERROR trial 0, input cycle 4917 (marker): output 02340213fb66ffaf, set 0 gives fee2ff3eff9dfccb, set 1
       0180012eff1efd54, set 2 fedd02b1fbc90054``, 521 outputs of each of the three trials corrected with no whole set
   * - F13, an apply during a bank update
     - ``apply_step``, 150 applies while measurements update the bank
     - ``ERROR marker at input cycle 10374: offsets 122 0 0 0 after 0 0 0 0, 1 of 4 lanes moved, so the set is not a
       whole bank``
   * - F14, a band switch during a bank update
     - ``band_abort``, switches 75, 110 and 145 cycles before the count
     - ``ERROR H bank after a measurement aborted by a band switch 75 cycles before the count: bank 0 lane 0 offset
       reads 0x0000, expected 0xfdcf``, and lanes 1 to 3 the same
   * - F15, MEASURE.count lowered during a measurement
     - ``resets_registers``, count lowered from 3 to 0 at the second harmonic
     - ``ERROR list entry 4 was swept after MEASURE.count was lowered from 3 to 0: bin slot 4 lane 0 im reads
       0x00001bda``
   * - F16 and F17, reset rows that move
     - ``smp_reset``, ``apb_reset``, ``resets_registers``
     - the stream compare, the flags after a write, the wait state and the read served as ``rst_smp_n`` asserts all
       fail; with the release 1.2 bridge, ``read 0x00000000 without error, expected 0x000000a0``

On commit 002c284 the sign-off command's bench passed 18 of 18 items with all twelve runs, coverage reached 99.1% of
lines and 98.2% of branches by the design's own bench, and the mutants 26 of 30 and 19 of 20 in control logic by the
design's own bench (``signoff run signoff/tic_top.toml --only design,bench,coverage,mutants -j 4``). The two
survivors in all logic are ``tic_channel_control.sv:49`` stuck at 1 and the divider's skip in the solver. The command
noted that the runs take 77 s in all, against its guide of 40 s, which slows gate simulation and the mutants.

Reset crossings
---------------

``make check-reset-crossings-tic_top`` evaluates each reset pin alone on the synthesized top, with the partitions as
black boxes, and lists every kept register or SRAM pin whose cone holds a source that the pin clears at once. On the
release 1.2 RTL it failed:

.. code-block:: text

   rst_smp_n: 4178 violations at 246 kept registers (register file 1614, SRAM input registers 2462, APB slave 102)
   rst_apb_n: 1234 violations at 402 kept registers (band and turns 599, est_* 161, estimator 472, outstanding 2)
   violation rst_smp_n: u_registers/band <- u_bridge/req_addr[2]
   violation rst_apb_n: u_registers/est_addr[3] <- u_registers/forward_pending
   violation rst_smp_n: u_apb_slave/apb_pslverr <- u_reset_smp_apb/stage_last

On release 1.3's synthesized top (24,803 cells) each pin clears only the first stages of its two synchronizers, and
the check passes in 10 s:

.. code-block:: text

   rst_smp_n: cleared 2 flip-flops and latches and 0 partitions, checked 3629 kept flip-flops and latches, 3 macros and 4 partitions, 0 violations at 0 kept registers or pins, 2 allowed
   rst_apb_n: cleared 2 flip-flops and latches and 0 partitions, checked 3629 kept flip-flops and latches, 3 macros and 4 partitions, 0 violations at 0 kept registers or pins, 2 allowed
   check_reset_crossings: PASS

The check does not judge a reset of both pins. A probe with both pins low finds 2,468 paths, 2,462 of them into the
SRAM input registers, on release 1.3 as on release 1.2, since a reset of both still clears the logic at once while
clk_smp stops (specification, section Resets).

Partition
---------

``make tic_channel-final tic_channel-views abstract`` rebuilt the partition in 58 minutes beside other work, and its
GDS is equal to release 1.1's by digest (``gds_digest: tic_channel: ea06741530b7629d…``, the entry of
runs/release_1_1_gds.sha256). ``signoff run signoff/tic_channel.toml -j 4 --release`` on commit 002c284 ended
``SIGNOFF PASS tic_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 1,090 s, with setup
+0.396 ns and hold +0.046 ns, the figures of release 1.2's run.

Top layout
----------

``make tic_top-final`` laid the top out from the release 1.3 RTL, which is the same from commit d2ac539 on. Synthesis gave 24,803 cells (24,233 for release 1.2's RTL), and placement, the tree and
the routing stage ran as in release 1.1 at 8 threads. The routing stage reached 0 router markers and 0 antenna
violations after three antenna rounds, and its extracted reports read:

.. code-block:: text

   func_h slow, extracted: setup -0.171 ns (-0.171 between registers), hold -0.198 ns (0.276 between registers)
   func_h fast, extracted: setup 2.113 ns (2.640 between registers), hold 0.112 ns (0.117 between registers)
   func_l slow, extracted: setup 1.609 ns (2.165 between registers), hold 0.276 ns (0.276 between registers)
   scan_shift fast, extracted: setup 5.548 ns (6.812 between registers), hold 0.024 ns (0.024 between registers)

The worst setup path runs from ``u_estimator/band_active`` to ``u_estimator/cfg_data[7]``, through the loader's bank
select. Release 1.1's routed top started its ECO at -0.619 ns.

The first ECO round's sessions took func_h setup at the slow corner to +0.081 ns by estimate (4 cells added, 12
resized). Its routing session then stopped twice, in earlier tries:

- The incremental global route ended with one congested gcell, on Metal4 at (3844.8, 1353.6) with capacity 0 and
  usage 1, where the input pin of ``u_estimator/gain14744``, resized to sg13g2_buf_8, lies under a VDD via stack
  (``GRT-0116``). Leaving such gcells to the detailed route (commit 48195e1) let the first detailed route reach 0
  markers.
- After the first antenna repair (65 diodes on 29 nets) the detailed route stopped with ``DRT-0352 Input route
  guides are congested``. A try with ``grt::set_allow_congestion 1`` before each repair stopped the same way, so that
  change was taken back (commit 5e9e24d).

The routing session now reads the global router's final overflow and, where a gcell is congested, moves each movable
cell whose pin lies in it out of it: a placement blockage covers the gcell, every other cell is locked, the cell is
set beside the gcell and legalized, and its nets are routed again incrementally (commit d786f4b). A second full
global route in one session had stopped with ``GRT-0228`` (an edge usage of 65535), and a move of a cell on a net
that the router had not been given stopped it with signal 11 in ``GlobalRouter::addDirtyNet``, so the session names
the moved cells' nets to the router and routes them between ``-start_incremental`` and ``-end_incremental``. The
incremental route's congestion report still listed the old gcell while its final table gave no overflow, so the
table is what the session reads. A trial on the round's last database then found no guide marked congested.

Each round also gained two clear sessions, func_h and func_l at the slow corner after the setup sessions, which time
through the clear and preset arcs and repair the single-pin reset clear paths to 0.1 ns (section Reset clear timing).
They leave out the paths to the registers that the stage clears, to registers without reset state and to other
clocks. Pin swaps and buffer removal are left out of their repair, since a trial on the routed database stopped in
each (signal 11 in the global router's callbacks, ``SwapPinsMove`` and ``UnbufferMove``).

``make tic_top-final`` on commit d786f4b ran the first round again from its start, and its sessions gave:

.. code-block:: text

   ECO func_h slow setup: 4 cells added, 12 resized, 65 nets changed, 49 wires taken off
   Clear paths from u_reset_smp before the repair: 93 endpoints under 0.1 ns, worst {u_channel0/smp_marker -0.880} ...
   Clear paths from u_reset_apb_smp before the repair: 16 endpoints under 0.1 ns, worst {{u_estimator/measure_count[7]$_DFFE_PN0P_/D} -0.758} ...
   ECO func_h slow clear: 29 cells added, 28 resized, 92 nets changed, 62 wires taken off
   Clear paths from u_reset_smp after the repair, changed nets estimated: 0 endpoints under 0.1 ns, worst
   Clear paths from u_reset_apb_smp after the repair, changed nets estimated: 0 endpoints under 0.1 ns, worst
   ECO func_l slow clear: 3 cells added, 5 resized, 15 nets changed, 5 wires taken off
   func_h slow, after the hold repair, changed nets estimated: setup 0.219 ns (0.219 between registers), hold 0.269 ns (0.269 between registers)

In the top's timing views the partitions are blocks, so a partition input counts as a register with reset state there;
the 93 endpoints under ``u_reset_smp`` are mostly partition inputs, which the flat check reaches as cleared
registers. The round's routing session moved the one cell and routed without congestion:

.. code-block:: text

   Nets changed by the round: 386, nets with extended wire points: 1525
   ECO global route, attempt 1: total overflow 1
   Moved u_estimator/gain14744 (sg13g2_buf_8) out of a congested gcell to 3850.08 1368.36
   ECO global route, attempt 2: total overflow 0
   ECO nets to route: 1912
   Router markers: 0, antenna violations: 0
   ECO routing: 1912 nets routed again, 0 retries, 4 antenna rounds, 61.8 min

The four antenna rounds inserted 49, 2, 8 and 2 diodes; the third round's violation was a reset net of the
estimator's bin registers that the clear session had buffered again. The round's reports on the extracted routes:

.. code-block:: text

   func_h slow, extracted: setup -0.216 ns (-0.216 between registers), hold 0.315 ns (0.315 between registers)
   func_h fast, extracted: setup 2.087 ns (2.581 between registers), hold 0.113 ns (0.117 between registers)
   func_l slow, extracted: setup 2.010 ns (2.066 between registers), hold 0.315 ns (0.315 between registers)
   func_l fast, extracted: setup 2.368 ns (3.561 between registers), hold 0.113 ns (0.117 between registers)
   scan_shift slow, extracted: setup 3.136 ns (5.274 between registers), hold 0.315 ns (0.315 between registers)
   scan_shift fast, extracted: setup 5.797 ns (6.823 between registers), hold 0.090 ns (0.090 between registers)

The worst setup path runs from ``u_estimator/lane[0]`` through a hold delay cell and the lane select's buffer tree to
``u_estimator/_07818_``, an sg13g2_a22oi_1 that drives 98 fF in 1.823 ns to a gate 304 um away, and into
``u_estimator/u_cordic/y_in_q[26]``: 0.435 ns worse than the round's estimate before routing. The clear session moved
neither gate. Since the first round left a miss, the second round ran (the rule of commit 59672a4, here for the
first time in the flow).

The second round's fixed edits added 27 cells and left func_h at the slow corner at -0.799 ns by estimate, and its
sessions gave:

.. code-block:: text

   ECO func_h slow setup: 5 cells added, 6 resized, 44 nets changed, 37 wires taken off
   func_h slow, after the setup repair, changed nets estimated: setup 0.310 ns (0.310 between registers)
   ECO func_h slow clear: 6 cells added, 7 resized, 25 nets changed, 19 wires taken off
   ECO func_l slow clear: 1 cells added, 0 resized, 2 nets changed, 0 wires taken off
   func_h slow, after the hold repair, changed nets estimated: setup 0.318 ns (0.318 between registers), hold 0.315 ns (0.315 between registers)
   Nets changed by the round: 105, nets with extended wire points: 1529
   ECO global route, attempt 1: total overflow 0
   Router markers: 0, antenna violations: 0
   ECO routing: 1634 nets routed again, 0 retries, 1 antenna rounds, 12.9 min

Each clear session left no endpoint of the four synchronizers under 0.1 ns by estimate. The round's reports on the
extracted routes, which the final stage takes:

.. code-block:: text

   func_h slow, extracted: setup 0.209 ns (0.209 between registers), hold 0.272 ns (0.272 between registers)
   func_h fast, extracted: setup 2.086 ns (2.651 between registers), hold 0.113 ns (0.123 between registers)
   func_l slow, extracted: setup 1.746 ns (2.163 between registers), hold 0.272 ns (0.272 between registers)
   func_l fast, extracted: setup 2.367 ns (3.561 between registers), hold 0.113 ns (0.123 between registers)
   scan_shift slow, extracted: setup 2.412 ns (5.298 between registers), hold 0.272 ns (0.272 between registers)
   scan_shift fast, extracted: setup 5.545 ns (6.831 between registers), hold 0.094 ns (0.094 between registers)

The worst setup path now runs from ``u_estimator/access_addr[4]`` through the bank select's buffer tree and an
sg13g2_nor4_2 that drives 90 fF in 1.039 ns into ``u_estimator/bank_gain[82]``, 0.101 ns worse than the estimate
before routing.

Reset clear timing
------------------

``scripts/reset_clear_timing.tcl`` was run by hand on release 1.3's routed top before its ECO (the netlist and the
extraction written from build/tic_top/5_route.odb, with the partition's final netlist and SPEF), in func_h at both
corners. Its first version timed every register's data pin from each synchronizer's last stage through the clear and
preset arcs, and failed:

.. code-block:: text

   synchronizer       check    worst_ns  endpoints    failing
   u_reset_smp        setup      -5.128      30920       7251
   u_reset_apb_smp    setup      -9.500        992         42
   u_reset_apb        setup      -4.756        457         54
   u_reset_smp_apb    setup      -4.701        264         54
   FAIL 4 checks without paths or with negative slack

Those endpoints include the registers that the pin clears itself, whose data does not matter while they are held,
and registers of the other clock, which their synchronizers cover, so the figures say nothing of kept state.

The second version found the registers that each stage clears from the recovery checks that it reaches and turned
the arcs on after that search. Its first check seemed to hang: run again in the foreground it ended with a
segmentation fault of sta (exit code 139) in the search after the arcs were turned on. The present version (commit
d786f4b) turns the arcs on before the first timing update, finds in one search from each last stage both the
registers that it clears (those whose clear or preset pin the search reaches) and the data pins that it reaches, and
keeps no path end past the next search. It judges only the registers that hold reset state, that is whose clear or
preset pin a reset network drives, and the SRAMs. Every flip-flop of the library has a clear pin, and one without a
reset in the RTL has it tied off; such a register, and a clock gate, holds no state that a reset defines, so the
Resets table keeps nothing in it, and its paths are counted in the column ``no_state`` and not judged. The SRAMs'
input registers are of that kind. The SRAM input check covers them, but this check does not show that their load
enables settle within the cycle where those enables have no reset, which stays a listed weakness.

Run by hand on the same routed top before its ECO, func_h at the slow corner, it took 1.5 minutes and failed on two
checks:

.. code-block:: text

   synchronizer       check   cleared   worst_ns  endpoints    failing   crossing   no_state
   u_reset_smp        setup     10112     -0.126        183          6          2        791
   u_reset_smp        hold      10112      1.074        183          0          0        791
   u_reset_apb_smp    setup       182     -0.772        496         10         34          5
   u_reset_apb_smp    hold        182      0.903        496          0         32          5
   u_reset_apb        setup       136     13.120          4          0         54          0
   u_reset_apb        hold        136      4.404          4          0         53          0
   u_reset_smp_apb    setup        58     13.106         50          0         54          0
   u_reset_smp_apb    hold         58      1.416         50          0         53          0
   FAIL 2 checks without paths or with negative slack

These two are real one-cycle paths of the release 1.3 design, which no earlier timing report held, since sign-off
and the flow's sessions leave the clear arcs out:

- ``u_reset_smp``: from the last stage through the reset tree (3.3 ns at the slow corner to the bridge) to
  ``u_bridge/req_addr[12]``, cleared by ``rst_smp_n``, and on through the address decode to
  ``u_registers/turns_l[8]``, which ``rst_smp_n`` keeps. This is the path of finding F16 (a TURN write decoded from a
  partly cleared address), now launched by a clock edge and 0.126 ns too long.
- ``u_reset_apb_smp``: from the last stage through 2.4 ns of reset tree to ``u_registers/cal_enable``, cleared by
  ``rst_apb_n``, and on into ``u_estimator/measure_count[7]``, which the estimator keeps, 0.772 ns too long.

The failure demonstration, with every clock's uncertainty set to a band H period, failed six of the eight checks on
the same top (``FAIL 6 checks without paths or with negative slack``); the two apb-side setup checks keep 4.967 and
4.953 ns even then, since clk_apb's period is 20 ns.

To close these paths the layout flow now has clear sessions in each ECO round (Top layout above).

Release run
-----------

On a new build machine with an empty build folder, the flow ran from commit c61f684 (whose flow files are those of
commit d786f4b) in four commands, one after the other, and nothing else ran on the build folder between them:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make THREADS=4 tic_channel-final tic_channel-views``, beside ``make tic_top-synth``
     - 19.6 min
     - the partition to GDS and its views; GDS equal to release 1.1's by digest
       (``gds_digest: tic_channel: ea06741530b7629d…``)
   * - ``make THREADS=4 -j 2 signoff-tic_channel tic_top-final SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``
     - 2 h 19 min
     - ``SIGNOFF PASS tic_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 620 s, setup
       +0.396 ns, hold +0.046 ns; the top through placement, tree, routing, both ECO rounds and the final stage
   * - ``signoff run signoff/tic_top.toml -j 7 --record --only size,placement,routing,power,slack,exceptions,constrained,bench``,
       beside ``make -k -j 2 own-checks``
     - 5 min
     - the top's figures written to runs/signoff.csv (commit 956a3ab), since release 1.3's top moves them
   * - ``signoff run signoff/tic_top.toml -j 7 --release``, beside the own checks
     - 19.4 min
     - ``SIGNOFF FAIL tic_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults``

The same commands had first started with ``--release --record`` on the partition, which the command refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the second
command was started again. The top's routing stage and its first ECO round gave the same figures, edits and routed
nets as the earlier build in steps above, so the layout repeats at its pinned thread count. The first round's
routing took 29.7 minutes here, against 61.8 beside other work.

The top's sign-off
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 396 s
           fail slew/func_h/slow_1p08V_125C: 4 pins over; worst ANTENNA_166/A 2.542 ns (at most 2.507), output20270/A 2.542 ns (at most 2.507)
           fail slew/func_l/slow_1p08V_125C: 4 pins over; worst ANTENNA_166/A 2.542 ns (at most 2.507), output20270/A 2.542 ns (at most 2.507)
           fail slew/scan_shift/slow_1p08V_125C: 4 pins over; worst ANTENNA_166/A 2.542 ns (at most 2.507), output20270/A 2.542 ns (at most 2.507)
   PASS  slack        63 of 63 items passed, 400 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=24800 die_area_um2=8.0096e+06 cell_area_um2=6.7317e+05 wire_length_um=5.1548e+06 power_mw=169.01 setup_slack_ns=0.20867 hold_slack_ns=0.094233 timed_endpoints=37309 exceptions=29 excepted_endpoints=7818
   SIGNOFF FAIL tic_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

All other checks passed, mutants among them (26 of 30, and 19 of 20 in control logic, by the design's bench). The
four pins over the slew limit lie on one net, ``net20261``, from the repair buffer ``wire18369`` (sg13g2_buf_16 at
1,701.6 um, 1,262.5 um) to the output buffer of ``out_data[11]`` and three antenna diodes at the east edge, about
3.0 mm away. The register ``u_output/out_data[11]`` sits at 1,122 um from the west edge, beside the estimator's bin
registers: the placement put 47 of the 64 output registers between 280 um and 3,442 um, far from their ports on the
east edge, and the repair of the routing stage buffered this net once near its source. The slew is 35 ps, 1.4%, over
the limit of 2.507 ns.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make -k -j 2 own-checks CHECK_JOBS=2`` ran every check and ended with the errors of the clock report and the
band-switch simulation:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode at both corners
     - ``PASS no negative slack`` six times; clk_smp setup +0.209 ns (func_h slow), hold +0.048 ns (fast)
   * - reset clear timing, func_h and func_l at slow and fast
     - ``PASS every single-pin clear settles within its cycle`` four times; the smallest setup is +0.113 ns
       (``u_reset_apb_smp``, func_h slow) and +0.279 ns (``u_reset_smp``), the smallest hold +0.271 ns (fast)
   * - reset clear timing, failure demonstration (``make reset-clear-timing-demo``)
     - ``failed as it must: FAIL 6 checks without paths or with negative slack``
   * - clock report from the ADC clock pins
     - ``FAIL insertion delay 5.403 ns exceeds 5.1 ns`` in func_h at slow, with a spread of 0.627 ns (``PASS``
       against 0.7 ns). The report stops at its first failure, so the other three ran afterwards by hand
       (``sta ... scripts/clock_report.tcl`` with ``FLAT_MODE`` and ``FLAT_CORNER``): func_l slow ``FAIL insertion
       delay 5.392 ns exceeds 5.1 ns`` with 0.627 ns; func_h fast 2.333 and 0.338 ns and func_l fast 2.328 and
       0.338 ns, each ``PASS``
   * - four-state reset simulation, synthesized and flat final netlists
     - ``RESET X PASS`` both
   * - scan flush
     - ``scan_shift_sim: PASS`` at both levels (6 chains in the partition, 30 in the top)
   * - SRAM input and reset crossing checks
     - passed; ``check_reset_crossings: PASS``
   * - floorplan and scan check, placed and final, both levels
     - passed
   * - views and their read-back
     - ``check_views: 105 passed, 0 failed``
   * - band-switch simulation with routed delays
     - the bound of 4.2015 ns fails at both corners, as listed in signoff/pending: 4.1648 ns at the band mux output
       and 4.0690 ns (high phase) at a partition's clock pin at the slow corner, 4.1862 and 4.1701 ns at fast. No
       phase at a switch is shorter than in steady band H at either corner. At the slow corner the bench also
       failed with 551 errors, each an output that changed after the clk_smp edge where the bench samples it
       (``ERROR output changed at 11937.267 ns, within 1 ns of the clk_smp edge at 11937.260 ns``); at the fast
       corner it passed with 0 errors. The output is correct 41 (slow) and 42 (fast) cycles after each switch

The clock path
~~~~~~~~~~~~~~

The latest clock arrival is at ``u_estimator/skew_sum[7]``. From the band mux output its clock runs through the test
mux: its AND gate ``u_test_mux/u_gate_a`` (sg13g2_and2_2, at 236.6 um from the west edge) drives 352 fF with a slew
of 0.923 ns into the repair buffer ``u_test_mux/wire20526`` at 1,357.9 um, which drives the OR gate
``u_test_mux/u_combine`` (sg13g2_or2_2) at 2,367.4 um, beside the tree's root buffer. The three stages take 1.98 ns
at the slow corner, and eleven delay buffers of the tree follow. The tree stage places the OR gate beside the AND
gates (Top back end, section The clock muxes), and a probe of the tree stage, with the gate's place printed after
each step, found it at 240.96 um after that move and at 2,368.5 um right after ``clock_tree_synthesis``, which moved
it to the root buffer. Release 1.1's top reached 4.537 ns; where its tree builder left the gate was not recorded.

Trials of a mend ran on copies of the tree stage outside the build folder, from the release run's placed top, each
stopped where the stage would write its database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the gate set back beside the AND gates right after ``clock_tree_synthesis`` and legalized, before the clock
       nets' repair, so that the repair buffers the long wire behind it
     - ended at ``Expected one register tree below clk_smp, found 0``: the repair's new repeater ``wire20527`` now
       carries both the partitions' tree and the register tree, and the stage looks for the register tree's top
       directly on the test mux's output
   * - the same, with the register tree's top searched below such a repeater
     - ran to its end. By the stage's own estimate the top's registers are clocked 4.182 to 4.396 ns after the ADC
       clock pin at the slow corner, against 3.728 to 3.943 ns in the release run's tree stage, the partitions' pins
       3.954 to 4.470 ns against 3.477 to 3.994 ns, and the stage's setup TNS reads -360.4 ns against -321.4 ns

The tree stage's estimate read 3.994 ns where the routed top reached 5.403 ns, so it does not decide whether the
mend helps once routed, and the mend is not in the flow: the tree stage is as it was at commit d786f4b. A routed trial
is needed. The two routed nets between the mux gates lie on Metal5 as the estimate assumes (1,130 um and 1,008 um,
with 52 um and 97 um of Metal4 and no non-default rule), so the layers do not explain the gap; after extraction the
first net loads the AND gate with 352 fF. What the estimate gives these nets was not compared.

The same long, weakly driven clock path is the likely cause of the shorter high phase at the partitions' clock pins
in the band-switch simulation at the slow corner (4.0690 ns against 4.1648 ns at the band mux), and may be that of
its output errors there, which were not analysed further.

Mends after the release run
---------------------------

Two faults of release 1.3's RTL were mended before the top was laid out again (specification, section RTL freeze):
a reset of both pins could write a wrong harmonic list or delay table entry (finding F18), and clearing
``cal_enable`` during a ``COMMAND.apply`` load beside a measurement dropped one shadow write or the apply. The reset
crossing check gained the reset of both as a third event. On the earlier RTL it failed with 659 violations at 55 kept
registers or pins (every input register of the harmonic list and delay table SRAMs), and on the mended RTL it passes.
``make check-reset-crossings-demo`` edits copies of the mended netlist seven ways, and the check fails on each. The
bench run ``apply_step`` sweeps the ``cal_enable`` clear across the load and failed on the earlier RTL in 5 of 14
trials at 3 taps and 11 of 14 at 7 taps.

The flow changed in two places.

- The tree stage takes the tree builder's repeater off the test mux's AND gate, sets the OR gate back beside its AND
  gates, and drives the trunk to the tree's root from a 16-drive buffer beside them. The tree builder had moved the OR
  gate to the root, 2.1 mm east, and put one repeater halfway, so that the AND gate drove 349 fF.
- Each ECO round repairs slew and capacitance on the output ports' nets after its timing repair, with the ADC inputs'
  nets kept. The earlier repair left every port net alone, and the routing stage's antenna diodes then loaded the net
  to ``out_data[11]``.

Before the flow changed, the tree stage's mend ran in a trial on the release run's placed top (earlier RTL), through
the tree and routing stages, and each routed top was extracted and reported in func_h at the slow corner, as an ECO
report session does. The first trial moved the OR gate back but left the repeater in place, so the clock ran 1.1 mm
east to the repeater and back, and it made the registers later still. The second is the flow's mend.

.. list-table::
   :header-rows: 1

   * - Routed top, func_h slow, extracted
     - Mux and trunk, ADC pin to the tree's root
     - Top's registers
     - Partitions' clock pins
     - Setup, hold
   * - release run (tree stage as at commit d786f4b)
     - 2.581 ns
     - 5.136 to 5.412 ns
     - 4.687 to 5.068 ns
     - -0.171 ns, -0.198 ns
   * - first trial, repeater left in place
     - 2.480 ns (to the trunk buffer)
     - 5.261 to 5.549 ns
     - 4.812 to 5.205 ns
     - not read
   * - second trial, the flow's mend
     - 1.215 ns
     - 3.807 to 4.070 ns
     - 3.363 to 3.725 ns
     - -0.106 ns, +0.295 ns

In the second trial the stages of the path to the latest register read::

      1    0.003    0.043    0.191    0.645 ^ u_test_mux/u_gate_a/X (sg13g2_and2_2)
      1    0.019    0.080    0.168    0.813 ^ u_test_mux/u_combine/X (sg13g2_or2_2)
      1    0.159    0.067    0.154    0.967 ^ u_test_mux/trunk_drive20527/X (sg13g2_buf_16)
      2    0.230    0.084    0.248    1.215 ^ wire20528/X (sg13g2_buf_16)

where the release run's read::

      1    0.353    1.130    0.864    1.318 ^ u_test_mux/u_gate_a/X (sg13g2_and2_2)
      1    0.274    0.157    0.627    1.945 ^ u_test_mux/wire20526/X (sg13g2_buf_16)
      2    0.125    0.404    0.636    2.581 ^ u_test_mux/u_combine/X (sg13g2_or2_2)

The tree stage's own estimate read the partitions' pins at 3.121 to 3.637 ns in the second trial, 0.10 ns short of the
routed figure, where it had been 1.4 ns short in the release run. These trials measure the top alone with the
partition's timing view, not the flat hierarchy that the clock report reads.

Second release run
------------------

The second release run lays out the RTL with both mends, with the flow's two changes, at commit 732d647. The partition's
layout is unchanged, and ``signoff run signoff/tic_channel.toml -j 4 --release``, run at commit 72412f3 with the same
partition sources, gave SIGNOFF PASS with 30 checks again. The top's first placement stopped in the placer's timing-driven rebuffering (``[CRITICAL RSZ-2008] buffering
pin u_reset_apb/_7_/Y: wire step options empty``) on a buffer that synthesis put between the reset synchronizer's two
output ports, where the edge copy's output was an alias of the last stage's. The synchronizers without the edge copy
now tie that output high, and placement passed. The first ECO round then stopped in its first clear session
(``Expected one start stage u_reset_smp/stage_edge*, found 2``), since scan gives the edge copy, a flip-flop without
reset, a tie cell that takes its name. The ECO clear sessions and the reset clear timing now leave tie cells out of
the start.

The routing stage read, extracted:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func_h slow
     - -0.145 ns
     - +0.376 ns
   * - func_l slow
     - +1.917 ns
     - +0.376 ns
   * - scan_shift slow
     - +3.236 ns
     - -0.226 ns
   * - func_h fast
     - +2.011 ns
     - +0.090 ns
   * - scan_shift fast
     - +5.915 ns
     - -0.076 ns

The first ECO round's repair of the output ports' nets found 3 slew and 5 fanout violations and inserted 6 buffers
in 8 nets. The round routed 1,753 nets again in 10.8 minutes with 0 router markers and ended at -0.324 ns in func_h at
the slow corner (``u_estimator/lane[0]`` to ``u_estimator/u_cordic/y_in_q[28]``), every other mode and corner met,
so the second round ran. It routed 1,619 nets again in 13.2 minutes with 0 router markers and met every mode at
both corners:

.. list-table::
   :header-rows: 1

   * - Mode and corner, after the second round
     - Setup
     - Hold
   * - func_h slow
     - +0.094 ns
     - +0.376 ns
   * - func_l slow
     - +1.957 ns
     - +0.376 ns
   * - scan_shift slow
     - +3.339 ns
     - +0.369 ns
   * - func_h fast
     - +2.005 ns
     - +0.087 ns
   * - func_l fast
     - +2.290 ns
     - +0.087 ns
   * - scan_shift fast
     - +6.056 ns
     - +0.140 ns

The top's design bench catches 25 of 30 mutants on this RTL, against 26 at release 1.3's first run. The edits moved
one slot of the draw, so that slot 34 is now ``rtl/tic_estimator.sv:314: u_estimator.gain_sum is never reset``, which
survives. It changes no output. UPDATE_READ loads ``gain_sum`` from the bank, UPDATE_SUM and UPDATE_WRITE follow it
and are the only states that read it, and ``gain_next``, its clamped value, reaches ``held_gain`` and the bank only in
UPDATE_WRITE (``bank_commit`` requires it). The sign-off command replaces a mutant that a proof shows changes no
output, but gives up on this one after about a minute and counts it. The bench is unchanged, since no test can catch
it. The other slots keep their verdicts.

The final stage's clock report of the top (partition's view) reads the top's registers 3.490 to 3.948 ns after the
ADC clock pin at the slow corner. The record was renewed from a ``--record --only
size,placement,routing,power,slack,exceptions,constrained,bench`` run, and ``signoff run signoff/tic_top.toml -j 7
--release`` then ended::

    FAIL  crossings    13 of 14 items passed, 326 s
            fail reset/rst_smp_n: rst_smp_n to u_reset_smp.stage_first: stage 1 of 2 (u_reset_smp.stage_first) must
            feed one flip-flop of its own clock and nothing else, and feeds u_reset_smp.stage_edge, u_reset_smp.stage_last
    FAIL  mutants      1 of 2 items passed, 964 s
    SIGNOFF FAIL tic_top (not signed off): 29 passed; failed: mutants, crossings; not applicable: frozen, rebuilt, faults

Electrical passed (28 of 28), slack 63 of 63 (setup +0.094 ns, hold +0.087 ns), and the record 18 of 18. The
crossings failure is a fault of the edge copy: the first stage, which a release of ``rst_smp_n`` can leave
metastable, is sampled by two flip-flops, which can resolve a release one cycle apart, so the registers on the edge
copy could leave reset a cycle before or after the rest of the estimator. The edge copy must take its value from a
stage that only it samples. That is an RTL change and needs a new layout of the top, which this run does not have.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, three modes at slow and fast
     - PASS in all six, worst setup +0.094 ns (func_h slow)
   * - reset clear timing, func_h and func_l at slow and fast
     - PASS in all four
   * - clock report
     - PASS, 4.071 ns and 0.612 ns (func_h slow), 4.070 and 0.612 ns (func_l slow), 1.917 and 0.357 ns (func_h fast),
       1.916 and 0.357 ns (func_l fast), against 5.1 ns and 0.7 ns
   * - band-switch simulation
     - the bench passes at both corners (last mismatch 41 cycles at slow, 42 at fast). The phase bound fails as
       listed in signoff/pending: 4.1628 ns at the band mux output and 4.1137 ns at a partition's clock pin (slow),
       4.1855 and 4.1599 ns (fast), no phase at a switch shorter than in steady band H
   * - reset crossing check
     - PASS, 0 violations under each pin alone and under both
   * - four-state reset, scan flush, SRAM inputs, floorplan, views
     - PASS
   * - ``make reset-clear-timing-demo check-reset-crossings-demo``
     - both fail on their bad inputs as they must

Third release run
-----------------

The third release run lays out the RTL whose edge copy takes the last stage, from commit 0638274, with the flow of
commit 8b5b188. The partition's sources are unchanged, and ``signoff run signoff/tic_channel.toml -j 4
--release`` at commit f0d4331 gave SIGNOFF PASS with 30 checks again.

Three stops came before the top reached its final stage, each mended in the flow:

- Global placement stopped in the placer's timing-driven rebuffering, ``[CRITICAL RSZ-2008] buffering pin
  u_reset_apb/_7_/Y: wire step options empty``, and with that net held, on a buffer of ``scan_en``. With the rebuffer's
  debug output on, the failing net's last loads were the scan enables of the APB slave's registers, all at one point
  of their region (3357.37, 1665.59), where no tree of buffers with a fanout of 8 at most can serve them. The
  placement stage now holds the reset synchronizers' ten output nets and the two test inputs' nets while the cells
  are placed globally, and repair_design buffers them after it.
- The routing stage stopped at its gate, ``Timing at global route is not nearly met (setup -0.596 ns, hold 0.148
  ns)``. The worst path, ``u_estimator/u_bins/read_data[33]`` to ``u_estimator/bins_data[41]``, ran through 32
  ``sg13g2_buf_1`` repair buffers in a row, 4 ns of delay, and the two setup passes had left 200 such chained
  buffers. ``remove_buffers``, which mends the same chains at placement, stops with a segmentation fault in
  ``grt::GlobalRouter::removeNet`` once global routes exist, also after a fresh global route or with the guides
  cleared, and inside an incremental global route it ran out of memory. A trial at 7 threads with
  ``sg13g2_buf_1`` kept out of the two setup passes left 32 chained buffers, ended the second pass at -0.359 ns and
  passed the gate, and a trial that kept buffering out of the passes altogether ended the first at -1.341 ns. The
  routing stage now keeps the cell out of its repairs.
- The second ECO round routed 1,630 nets again in 42.2 minutes with 0 router markers, but one antenna violation
  stayed after four antenna rounds. The first round had already met every mode at both corners, so the rule that
  takes a first round now asks for the rounds' own slack to be met, without the 50 ps margin.

The routing stage read, extracted:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func_h slow
     - -0.381 ns
     - +0.355 ns
   * - func_l slow
     - +1.925 ns
     - +0.355 ns
   * - scan_shift slow
     - +2.528 ns
     - -0.036 ns
   * - func_h fast
     - +2.057 ns
     - +0.098 ns
   * - func_l fast
     - +2.341 ns
     - +0.098 ns
   * - scan_shift fast
     - +5.439 ns
     - +0.024 ns

The first ECO round routed 1,858 nets again in 13.2 minutes with 0 router markers and 0 antenna violations after two
antenna rounds, and met every mode at both corners:

.. list-table::
   :header-rows: 1

   * - Mode and corner, after the first round
     - Setup
     - Hold
   * - func_h slow
     - +0.012 ns
     - +0.352 ns
   * - func_l slow
     - +1.962 ns
     - +0.352 ns
   * - scan_shift slow
     - +2.181 ns
     - +0.224 ns
   * - func_h fast
     - +2.067 ns
     - +0.096 ns
   * - func_l fast
     - +2.348 ns
     - +0.096 ns
   * - scan_shift fast
     - +5.213 ns
     - +0.109 ns

The final stage's clock report reads the top's registers 3.663 to 4.021 ns after the ADC clock pin at the slow corner
(1.894 to 2.107 ns at the fast corner), and the partitions' clock pins 3.287 to 3.666 ns. The record was renewed from a
``--record --only size,placement,routing,power,slack,exceptions,constrained,bench`` run: setup +0.0115 ns, hold
+0.0963 ns, 169.0 mW, 686,444 um2 of cells and 5,496,960 um of wire. The bench's twelve runs took 42 s in that run,
against the command's guide of 40 s.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, three modes at slow and fast
     - PASS in all six, worst setup +0.012 ns (func_h slow), worst hold +0.057 ns (fast)
   * - reset clear timing, func_h and func_l at slow and fast
     - FAIL in func_h at slow: 7 of 148 endpoints of ``u_reset_smp``'s last stage miss, worst -0.146 ns, on the path
       through the clear of ``u_bridge/req_addr[12]``, the hold buffer ``hold20583`` (0.65 ns) and the register
       decode to ``u_registers/turns_h[9]``. PASS in the other three
   * - order of the clears under a reset of both, func_h and func_l at slow and fast
     - PASS in all four, smallest margin with clock skew +1.296 ns (slow) and +0.592 ns (fast)
   * - clock report
     - PASS, 4.163 ns and 0.628 ns (func_h slow), 4.153 and 0.628 ns (func_l slow), 1.949 and 0.345 ns (func_h fast),
       1.944 and 0.345 ns (func_l fast), against 5.1 ns and 0.7 ns
   * - proof on ``gain_sum``
     - PASS by k-induction on the RTL and on the copy without the reset
   * - band-switch simulation
     - the bench passes at both corners (last mismatch 41 cycles at slow, 42 at fast). The phase bound fails as
       listed in signoff/pending: 4.1703 ns at the band mux output and 4.1192 ns at a partition's clock pin (slow),
       4.1886 and 4.1631 ns (fast), no phase at a switch shorter than in steady band H
   * - reset crossing check
     - PASS, 0 violations under each pin alone and under both

``signoff run signoff/tic_top.toml -j 7 --release`` on this top ended::

    PASS  crossings    14 of 14 items passed, 349 s
    PASS  electrical   28 of 28 items passed, 656 s
    PASS  slack        63 of 63 items passed, 658 s
    FAIL  mutants      1 of 2 items passed, 1440 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    SIGNOFF FAIL tic_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The five mutants that the design's bench misses are slot 16 (``u_channel1``'s sweep start held ready), slots 26 and
30 (the correlator clock gate's test enable held high) and 28 (the bin-sum SRAM's read enable held high during
writes), which the extra bench's assertions catch, and slot 34 (``gain_sum`` without its reset), which changes no
output and which ``make formal-gain-sum`` proves so by k-induction. In the control draw the design's bench now
catches 20 of 20, since run ``converge_gain`` catches the divider's leading-zero skip held off through the bank access
wait. The partition's ``signoff run signoff/tic_channel.toml -j 4 --release`` at commit f0d4331 gave SIGNOFF PASS, 30
checks.

Among the own checks on this layout, the four-state reset simulations, the scan flush, and the SRAM input,
floorplan and view checks passed, and ``make reset-clear-timing-demo check-reset-crossings-demo`` failed on their bad
inputs as they must (8 checks and 7 netlists).
