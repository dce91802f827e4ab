Runs
====

Each row is one run of the flow, at the slow corner in func_h unless noted. WNS and TNS are setup slack, hold is the worst
hold slack at the fast corner, overflow is global-route overflow, and DRC is the router's marker count. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tic_channel
     - first placement
     - placement
     - -0.053
     - -0.420
     - -0.219, ideal clocks
     - 
     - 
     - 635,701
     - Placement of both levels
   * - tic_channel
     - reset budget 40/60, scan enable buffered
     - placement
     - +0.300
     - 0
     - 
     - 
     - 
     - 635,300
     - Placement of both levels
   * - tic_top
     - power grid island
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 
     - Placement of both levels
   * - tic_top
     - first placement
     - placement
     - -1.678
     - -484.1
     - 
     - 
     - 
     - 
     - Placement of both levels
   * - tic_top
     - estimator pipelined, west region
     - placement
     - +0.158
     - 0
     - -0.25, ideal clocks
     - 
     - 
     - 583,838 of cells
     - Placement of both levels
   * - tic_channel
     - back end, first sign-off
     - GDS
     - +0.496
     - 0
     - +0.007
     - 0
     - 0
     - 367,020 of cells
     - Partition back end
   * - tic_channel
     - back end, port buffers and double hold margin
     - GDS, full sign-off OPEN (mutants)
     - +0.496
     - 0
     - +0.048
     - 0
     - 0
     - 367,020 of cells
     - Partition back end
   * - tic_top
     - routed partition views
     - placement
     - -0.076
     - 
     - 
     - 
     - 
     - 
     - Top back end
   * - tic_top
     - clock tree
     - clock tree
     - -0.113
     - 
     - -0.498
     - 
     - 
     - 
     - Top back end
   * - tic_top
     - global route
     - stopped, not converging
     - 
     - 
     - 
     - 128,021 (diagnostic run)
     - 
     - 
     - Top back end
   * - tic_top
     - north strip 520 um
     - global route, stopped
     - +0.047 at placement
     - 0
     - 
     - not converged
     - 
     - 
     - Top back end
   * - tic_top
     - lighter layer derating (diagnostic)
     - global route
     - 
     - 
     - 
     - 0 (Metal3 46.2%)
     - 
     - 
     - Top back end
   * - tic_top
     - clock muxes strengthened, routed
     - detailed route
     - -0.419, extracted
     - 
     - -0.007, extracted
     - 0
     - 0
     - 
     - Top back end
   * - tic_channel
     - own bench added, whole sign-off again
     - GDS, SIGNOFF PASS
     - +0.496
     - 0
     - +0.048
     - 0
     - 0
     - 367,020 of cells
     - Partition back end
   * - tic_top
     - timing ECO, first final top, whole sign-off
     - GDS, SIGNOFF FAIL
     - -1.096, sign-off
     - 
     - met
     - 0
     - 0 markers; 25,611 M2.d in the GDS
     - 623,820 of cells
     - Top back end
   * - tic_top
     - corner capacitance, APB tree moved, shift balance, ECO kept patches; routing gate at -0.1
     - global route, stopped
     - -0.113 at global route
     - 
     - 
     - 0
     - 
     - 
     - Top back end
   * - tic_top
     - same, routing gate at -0.15, second final top, whole sign-off
     - GDS, SIGNOFF FAIL
     - -1.263, sign-off
     - -5.287
     - met
     - 0
     - 0
     - 626,837 of cells
     - Top back end
   * - tic_top
     - ECO trims the scan delay buffers, keeps repeaters; third final top, whole sign-off
     - GDS, all misses pending
     - -0.052, sign-off
     - -0.116
     - met
     - 0
     - 0
     - 628,820 of cells
     - Top back end
   * - tic_channel
     - core resized to 52% (growth 1.275), routing gate at -0.3
     - global route, stopped
     - -0.240 at global route
     - -2.226
     - +0.091
     - 0
     - 
     - 
     - Closure round
   * - tic_channel
     - same, routed, whole sign-off
     - GDS, SIGNOFF PASS
     - +0.396, sign-off
     - 0
     - +0.046
     - 0
     - 0
     - 1,338,600 outline
     - Closure round
   * - tic_top
     - rebuilt on the resized partition, die rounded to 10 um
     - power grid, stopped (PDN-0179)
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure round
   * - tic_top
     - capture XNORs, APB region, SRAM output buffers; tree stage checks
     - tree, stopped (XNOR 27.4 um, then 35.5 um from its register)
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure round
   * - tic_top
     - capture registers in their XNORs' places for the tree, shift hold repair, first ECO round
     - GDS, timing checks only
     - -0.116, sign-off
     - -0.541
     - -0.036 (shift)
     - 0
     - 0
     - 
     - Closure round
   * - tic_top
     - second ECO round, fourth final top, whole sign-off
     - GDS, electrical open
     - +0.005, sign-off
     - 0
     - +0.031
     - 0
     - 0
     - 659,550 of cells
     - Closure round
   * - tic_top
     - port paths out of the repairs (exceptions -from and -to the ports)
     - tree, shift repair read -5.9 ns after the exceptions came off; stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure round
   * - tic_top
     - SRAM outputs by database name, port paths out of the repairs through the ports
     - routing, stopped on 1 antenna violation (200.16 against 200)
     - +0.112, global route
     - 
     - +0.134
     - 0
     - 0
     - 
     - Closure round
   * - tic_top
     - antenna margin 20%, fifth final top, ``make signoff`` in a clean checkout, whole sign-off
     - GDS, SIGNOFF PASS
     - +0.128, sign-off
     - 0
     - +0.087
     - 0
     - 0
     - 656,662 of cells
     - Closure round
   * - tic_channel
     - release run, ``make signoff`` in a clean checkout at commit a42bef5, whole sign-off
     - GDS, SIGNOFF PASS
     - +0.396, sign-off
     - 0
     - +0.046
     - 0
     - 0
     - 1,338,600 outline
     - Closure round
   * - tic_top
     - release run, same ``make signoff``, whole sign-off
     - GDS, SIGNOFF PASS
     - +0.128, sign-off
     - 0
     - +0.087
     - 0
     - 0
     - 656,662 of cells
     - Closure round
   * - tic_channel
     - own bench as the design bench, whole sign-off on the first release run's databases
     - GDS, SIGNOFF FAIL on the record alone (bench figures, power)
     - +0.396, sign-off
     - 0
     - +0.046
     - 0
     - 0
     - 1,338,600 outline
     - Closure round
   * - tic_channel
     - release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout at commit 60312c6, whole sign-off
     - GDS, SIGNOFF PASS at the release bars
     - +0.396, sign-off
     - 0
     - +0.046
     - 0
     - 0
     - 1,338,600 outline
     - Closure round
   * - tic_top
     - release run, same ``make signoff``, whole sign-off
     - GDS, SIGNOFF PASS at the release bars
     - +0.128, sign-off
     - 0
     - +0.087
     - 0
     - 0
     - 656,662 of cells
     - Closure round
   * - tic_channel
     - shared stage scripts, ``make THREADS=4 tic_channel-final`` at commit 479ad3c
     - GDS, equal to release 1.0's partition (strmcmp)
     - +0.137, flow's final report
     - 0
     - +0.047
     - 0
     - 0
     - 1,338,600 outline
     - Partition back end
   * - tic_top
     - outline trial A, 380 um strip, SRAMs in the middle, commit 2352766
     - tree, then global route with overflow allowed
     - +0.077, placement
     - 
     - 
     - 116,138
     - 
     - 588,963 of cells
     - Top outline
   * - tic_top
     - outline trial B, 380 um strip, placement density 0.45, commit 2352766
     - placement
     - -0.011, placement
     - 
     - 
     - 
     - 
     - 
     - Top outline
   * - tic_top
     - outline trial C, 380 um strip, SRAMs at the west end, commit ee48f78
     - tree, then global route with overflow allowed
     - +0.019, placement
     - 
     - 
     - 76,629; 8,428 without derating of Metal3 and Metal5
     - 
     - 611,132 of cells
     - Top outline
   * - tic_top
     - outline trial D, 450 um strip, commit ee48f78
     - tree, then global route with overflow allowed
     - +0.030, placement
     - 
     - 
     - 24,861
     - 
     - 593,820 of cells
     - Top outline
   * - tic_top
     - outline trial M, 490 um strip, commit ee48f78
     - tree, then global route with overflow allowed
     - +0.053, placement
     - 
     - 
     - 1,374 after three iterations
     - 
     - 578,003 of cells
     - Top outline
   * - tic_top
     - 490 um strip, ``make tic_top-route`` at commit bb18983, routed partition's views
     - detailed route
     - -0.336, global route
     - 
     - +0.118, global route
     - 0
     - 0
     - 6,225,123 design
     - Top outline
   * - tic_top
     - 490 um strip, ``make tic_top-eco`` first round, ECO scripts of commit 0a24ccb, flow's extraction
     - ECO round
     - +0.088
     - 0
     - +0.076, scan_shift
     - 
     - 0
     - 
     - Top back end, section ECO on the 490 um strip
   * - tic_top
     - the same, second round
     - ECO round
     - +0.268
     - 0
     - +0.067, scan_shift
     - 
     - 0
     - 
     - Top back end, section ECO on the 490 um strip
   * - tic_top
     - the same build after ``make tic_top-final``, ``signoff run signoff/tic_top.toml`` (no release bars) and the
       record run
     - sign-off
     - +0.268
     - 0
     - +0.067, scan_shift
     - 
     - 0
     - 8,009,560 die, 657,515 of cells
     - Top back end, section ECO on the 490 um strip
   * - tic_top
     - release 1.1 run at commit 2ef05af, one ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder
       (an earlier run in steps at 650fb59 gave the same figures and GDS)
     - sign-off (SIGNOFF PASS)
     - +0.263
     - 0
     - +0.067, scan_shift
     - 
     - 0
     - 8,009,560 die, 657,490 of cells
     - Top back end, section Release 1.1 run
   * - tic_top
     - metal-only ECO trial on the release top, ``make metal-eco`` at commit 5476d92: ID revision 0x02 with two spare
       cells, five nets routed again, ``signoff run signoff/tic_top.toml --only`` layout and timing checks
     - metal ECO, GDS
     - +0.263
     - 0
     - +0.067, scan_shift
     - 0 (five nets)
     - 0
     - 8,009,560 die, cells unchanged
     - Metal-only ECO trial
   * - tic_top
     - release 1.1 rebuilt from commit 2ef05af by ``make base``, twice in two build folders, 4 threads
     - GDS, equal by digest and ``strmcmp``
     - +0.263
     - 0
     - +0.067, scan_shift
     - 
     - 0
     - 8,009,560 die, 657,490 of cells
     - Metal-only ECO of release 1.2
   * - tic_top
     - release 1.2 metal-only ECO on the rebuilt base, flow of commit 158bbdc: 13 spares, 36 nets routed with every
       other net held, ``signoff run signoff/tic_top.toml --release`` (the first two layouts failed the routing check)
     - sign-off (SIGNOFF PASS)
     - +0.262
     - 0
     - +0.068
     - 0 (36 nets)
     - 0
     - 8,009,560 die, cells unchanged
     - Metal-only ECO of release 1.2
   * - tic_channel
     - release 1.2 run at commit 4fa62b4: the partition rebuilt with release 1.1's make, GDS equal to release 1.1's,
       ``signoff run signoff/tic_channel.toml -j 8 --release``
     - sign-off (SIGNOFF PASS)
     - +0.396
     - 0
     - +0.046
     - 
     - 0
     - 1,338,579 die
     - Metal-only ECO of release 1.2, section Release run
   * - tic_top
     - release 1.2 run at commit 4fa62b4, one ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder:
       release 1.1 rebuilt, the metal-only ECO, ``signoff run signoff/tic_top.toml -j 8 --release``
     - sign-off (SIGNOFF PASS)
     - +0.262
     - 0
     - +0.068, scan_shift
     - 
     - 0 (36 nets)
     - 8,009,560 die, cells unchanged
     - Metal-only ECO of release 1.2, section Release run
   * - tic_channel
     - release 1.3, the partition rebuilt in steps on a new build machine, GDS equal to release 1.1's by digest,
       ``signoff run signoff/tic_channel.toml -j 4 --release`` on commit 002c284
     - sign-off (SIGNOFF PASS)
     - +0.396
     - 0
     - +0.046
     - 
     - 0
     - 1,338,579 die
     - Release 1.3, section Partition
   * - tic_top
     - release 1.3, the new RTL laid out in steps at 8 threads, routing stage
     - routing, extracted
     - -0.171
     - 
     - +0.024, scan_shift
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Top layout
   * - tic_top
     - release 1.3, first ECO round, routing session with one congested gcell left to the detailed route, two tries
     - ECO routing, stopped (DRT-0352 after the first antenna repair)
     - +0.081, estimated before routing
     - 
     - 
     - 1 gcell
     - 0 before the antenna repair
     - 8,009,560 die
     - Release 1.3, section Top layout
   * - tic_channel
     - release 1.3, release run from an empty build folder on a new build machine, GDS equal to release 1.1's by
       digest, ``signoff run signoff/tic_channel.toml -j 4 --release`` on commit c61f684
     - sign-off (SIGNOFF PASS)
     - +0.396
     - 0
     - +0.046
     - 
     - 0
     - 1,338,579 die
     - Release 1.3, section Release run
   * - tic_top
     - release 1.3, release run, routing stage (the same figures as the build in steps)
     - routing, extracted
     - -0.171
     - 
     - +0.024, scan_shift
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Release run
   * - tic_top
     - release 1.3, release run, first ECO round, one cell moved out of a gcell without capacity, 1,912 nets routed
     - ECO routing, extracted
     - -0.216
     - 
     - +0.090, scan_shift
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, sections Top layout and Release run
   * - tic_top
     - release 1.3, release run, second ECO round, 1,634 nets routed
     - ECO routing, extracted
     - +0.209
     - 0
     - +0.094, scan_shift
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, sections Top layout and Release run
   * - tic_top
     - release 1.3, release run, ``signoff run signoff/tic_top.toml -j 7 --release`` on the final top of commit
       c61f684's flow, with the record of commit 956a3ab
     - sign-off (SIGNOFF FAIL: electrical, one net's slew 2.542 ns against 2.507 ns)
     - +0.209
     - 0
     - +0.094
     - 
     - 0
     - 8,009,560 die
     - Release 1.3, section Release run
   * - tic_top
     - release 1.3, trial of the tree stage's trunk mend on the release run's placed top, outside the build, OR gate
       moved back with the tree builder's repeater left in place
     - routing, extracted (func_h slow report)
     - not read
     - 
     - 
     - 
     - 0
     - 8,009,560 die
     - Release 1.3, section Mends after the release run
   * - tic_top
     - release 1.3, second trial of the trunk mend, the flow's mend (commit 88afdf2)
     - routing, extracted (func_h slow report)
     - -0.106
     - -0.282
     - +0.295, func_h slow
     - 
     - 0
     - 8,009,560 die
     - Release 1.3, section Mends after the release run
   * - tic_top
     - release 1.3 with the two mends after its release run, second release run, routing stage (commit 8a6155a)
     - routing, extracted
     - -0.145
     - 
     - -0.226, scan_shift slow
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Second release run
   * - tic_top
     - release 1.3, second release run, first ECO round, 1,753 nets routed
     - ECO routing, extracted
     - -0.324
     - 
     - +0.080, func_h fast
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Second release run
   * - tic_top
     - release 1.3, second release run, second ECO round, 1,619 nets routed
     - ECO routing, extracted
     - +0.094
     - 0
     - +0.087, func_h fast
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Second release run
   * - tic_top
     - release 1.3, second release run, ``signoff run signoff/tic_top.toml -j 7 --release`` on the final top of
       commit 732d647's flow, with the record renewed from it
     - sign-off (SIGNOFF FAIL: crossings, the edge copy beside the last stage; mutants, 25 of 30)
     - +0.094
     - 0
     - +0.087
     - 
     - 0
     - 8,009,560 die
     - Release 1.3, section Second release run
   * - tic_top
     - release 1.3, third release run, edge copy on the last stage, global route at the flow of commit 083102f
     - global routing (stopped at the gate)
     - -0.596
     - 
     - +0.148
     - 0
     - 
     - 8,009,560 die
     - Release 1.3, section Third release run
   * - tic_top
     - release 1.3, third release run, routing stage (flow of commit 8b5b188)
     - routing, extracted
     - -0.381
     - -14.709
     - -0.036, scan_shift slow
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Third release run
   * - tic_top
     - release 1.3, third release run, first ECO round, 1,858 nets routed
     - ECO routing, extracted
     - +0.012
     - 0
     - +0.096, func_h fast
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Third release run
   * - tic_top
     - release 1.3, third release run, second ECO round, 1,630 nets routed, not used
     - ECO routing (stopped: 1 antenna violation after four antenna rounds)
     - 
     - 
     - 
     - 0
     - 1 antenna
     - 8,009,560 die
     - Release 1.3, section Third release run
   * - tic_top
     - release 1.3, third release run, ``signoff run signoff/tic_top.toml -j 7 --release`` on the final top of commit
       8b5b188's flow, with the record renewed from it
     - sign-off (SIGNOFF FAIL: mutants, 25 of 30)
     - +0.012
     - 0
     - +0.096
     - 
     - 0
     - 8,009,560 die
     - Release 1.3, section Third release run
   * - tic_channel
     - release 1.3, fourth release run, laid out again from an empty build folder
     - sign-off (SIGNOFF PASS, 30 checks)
     - +0.396
     - 0
     - +0.046
     - 0
     - 0
     - 369,890 of cells
     - Release 1.3, section Fourth release run
   * - tic_top
     - release 1.3, fourth release run, routing stage (flow of commit a35db2a: duty buffers, single-drive register
       tree delay)
     - routing, extracted
     - -0.241
     - -7.205
     - -0.190, scan_shift slow
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Fourth release run
   * - tic_top
     - release 1.3, fourth release run, first ECO round, 1,856 nets routed, not used
     - ECO routing, extracted
     - -0.301
     - -6.622
     - +0.093, func_h fast
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Fourth release run
   * - tic_top
     - release 1.3, fourth release run, second ECO round, 1,644 nets routed
     - ECO routing, extracted
     - +0.125
     - 0
     - +0.092, func_h fast
     - 0
     - 0
     - 8,009,560 die
     - Release 1.3, section Fourth release run
   * - tic_top
     - release 1.3, fourth release run, ``signoff run signoff/tic_top.toml -j 7 --release`` on the final top of commit
       a35db2a's flow, with the record renewed from it
     - sign-off (SIGNOFF FAIL: mutants, 25 of 30)
     - +0.125
     - 0
     - +0.092
     - 
     - 0
     - 8,009,560 die
     - Release 1.3, section Fourth release run
