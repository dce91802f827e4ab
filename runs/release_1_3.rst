Release 1.3
===========

Release 1.3 mends six faults of the release 1.2 RTL (Thuban-TIC design review, section Release 1.3 estimator and
resets) and lays the top out afresh from its RTL. The partition's RTL is unchanged. The figures below come from the
build in steps on the project's build folder, with the partition at 4 threads and the top's layout stages at 8
(``TOP_THREADS``).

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
resized). Its routing session then stopped twice:

- The incremental global route ended with one congested gcell, on Metal4 at (3844.8, 1353.6) with capacity 0 and
  usage 1, where the input pin of ``u_estimator/gain14744``, resized to sg13g2_buf_8, lies under a power strap
  (``GRT-0116``). The session now leaves up to five such gcells to the detailed route, which must still end without a
  marker (commit 48195e1).
- The detailed route then reached 0 markers, but after the first antenna repair (65 diodes on 29 nets) it stopped
  with ``DRT-0352 Input route guides are congested``, because the repair's own global routing marks its guides as
  congested. A second try with ``grt::set_allow_congestion 1`` before each repair stopped the same way after the same
  repair, so that change was taken back (commit 5e9e24d).

Each try reran only the routing session and the round's reports, on the sessions' unchanged database, after the
round's stamp took in the changed script. The round's log lines of the second try:

.. code-block:: text

   Nets changed by the round: 287, nets with extended wire points: 1528
   ECO global route: 1 congested gcells
   ECO nets to route: 1815
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 29 antenna violations.
   [INFO GRT-0015] Inserted 65 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The top of release 1.3 therefore has no final layout, and neither its sign-off nor the project's checks of the final
netlists (flat timing, reset clear timing, the clock report, scan shift, the views, the band-switch simulation) have
run on it. The next step is to keep the resized buffer's pin out of the strap's gcell, for example by moving a cell
whose pin lies in a gcell with no capacity on the layer that the route needs before the round's global route, so that
the antenna repair meets no congestion. The new rule that runs the second round only where the first leaves a miss
(commit 59672a4) has not run in the flow either.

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
and registers of the other clock, which their synchronizers cover, so the figures say nothing of kept state. The
script now finds the registers that each stage clears from the recovery checks that it reaches (10,112 for
``u_reset_smp``, 182, 136 and 58 for the others) and judges only paths to other registers within the stage's clock.
With the arcs turned on after that search, its first check had not finished after five minutes, and the run was
stopped, so the check has no result yet.
