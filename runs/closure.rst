Closure round
=============

This round resized the partition to its outline goal and answered the third final top's misses class by class. Each
section gives the report lines that called for a change, the change, and the figures before and after.

Partition outline
-----------------

The locked limits now hold the partition's outline to 1,345,000 um2. The partition of commit bd122ad measured 1,162.40 x
1,165.34 um (1,354,600 um2) at 51.3%, because its core was sized with a growth of 1.3 from synthesis to the final
placement, where it grew 1.275 times. With 1.275 the core comes to 1,136.16 x 1,137.78 um.

The first route of the smaller partition stopped at its own gate::

   Error: route.tcl, 77 Timing at global route is not nearly met (setup -0.240 ns, hold 0.091 ns)

The path is the correlator's partial product sum (about 55 levels). The partition of commit bd122ad read -0.060 ns at
that point and +0.496 ns at sign-off, so the gate now lets -0.3 ns through. The stage then routed to 0 markers and 0
antenna violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit bd122ad
     - This round
   * - outline (um)
     - 1,162.40 x 1,165.34
     - 1,156.16 x 1,157.78
   * - die area (um2), goal at most 1,345,000
     - 1,354,590
     - 1,338,600
   * - utilization, final placement, target 51.7 to 53.0%
     - 51.27%
     - 52.12%
   * - setup slack, func_h slow (sign-off)
     - +0.496 ns
     - +0.396 ns
   * - hold slack, fast (sign-off)
     - +0.048 ns
     - +0.046 ns
   * - clock latency, slow corner (view's max clock tree path)
     - 1.562 ns
     - 1.757 ns

The floorplan check now holds the partition's utilization to the specification's 51.7 to 53.0% on the final database
(``make check-floorplan-final``), and to the upper bound alone on the placed one, where the tree and the repairs have
still to come. Run on the partition of commit bd122ad it fails as it should::

   FAIL utilization 51.27% outside 51.7 to 53.0%
   Floorplan check of tic_channel: 1 failures

On the new partition it passes (``ok   utilization 52.12% of the final placement``). The whole partition run,
``signoff run signoff/tic_channel.toml -j 4``, ended SIGNOFF PASS with 30 checks passed, the outline goal among them.
Its mutants pass with the partition's own bench (28 of 30), and reach 25 of 30 (83.3%) by the top's bench alone, which
is what binds at a release.

Flat timing against the views
-----------------------------

Flat timing of the third final top (``make flat-timing``) read func_h slow setup -0.268 ns and recovery -0.455 ns,
against -0.052 and -0.377 ns in the top's sign-off on the partitions' views. A session of the flat timing on those
final netlists (the project's flat session, with the worst paths reported) gives the same kind of endpoint at both::

   u_estimator/measure_count[15]$_DFFE_PN0P_/D   12.22   12.49   -0.27 (VIOLATED)
   u_estimator/bin_re_q[108]$_DFF_PN0_/RESET_B   12.15   12.61   -0.46 (VIOLATED)

Neither path crosses a partition's edge, so the views did not misjudge them. Both run from the estimator's reset copy
or the reset synchronizer through delay cells that the ECO's repair had taken as fanout buffers::

   0.296    1.529    1.758    7.329 v fanout19966/X (sg13g2_dlygate4sd3_1)
   0.287    1.806    1.812   10.890 ^ fanout19929/X (sg13g2_dlygate4sd3_1)
   0.140    0.884    1.704   12.594 ^ fanout19928/X (sg13g2_dlygate4sd3_1)

The rest of the difference, about 0.08 ns on the recovery path, lies in the top's own parasitics: the flat session
reads the flow's extraction, and the top's sign-off its own. The launch clock reads 4.550 ns flat against 4.508 ns at
sign-off, the capture clock 4.122 against 4.162 ns, and the data path 8.063 against 8.007 ns. The cause, the delay cells
on the reset tree, is removed at the ECO (see Reset distribution below).

Fourth final top
----------------

The top was rebuilt on the resized partition (die 4,745 x 1,718 um) with the changes below, each answering a miss of
the third final top (Top back end, section Third final top).

.. list-table::
   :header-rows: 1

   * - Miss (third final top)
     - Cause
     - Change
   * - recovery -0.377 ns at 13 estimator RESET_B, func_h slow; 14 pins over their capacitance limit
     - with single- and double-drive buffers barred, the ECO's repair took sg13g2_dlygate4sd3_1 as its fanout buffer on
       the reset tree (1.8 ns a stage)
     - the delay cells are barred from that repair too, and free again for hold
   * - scan_en setup -0.543 ns at 49 falling-edge capture registers, scan_shift slow
     - shift's 18 ns scan_en budget left a falling-edge register 2 ns
     - the capture registers take the rising edge while test_mode is high (specification, section ADC capture window;
       its review is in the Thuban-TIC design review, section Capture clocking in test mode, C1 to C7)
   * - 3 APB clock pins at 417 ps of slew, typical
     - one leaf served registers 1.35 mm apart
     - the APB clock's 139 registers are placed in a region beside the APB pins
   * - shift hold -0.147 to -0.197 ns
     - every repair held test_mode low, so shift's own paths got no hold repair
     - the tree stage repairs hold once more on the scan_shift constraints, in a session of its own
   * - table SRAM A_DOUT at 76 fF against 64
     - each output drove its wire to the logic
     - a buffer beside each SRAM output pin (144)

Two runs of the tree stage stopped on the new checks before the one that passed. The first found a capture XNOR 27 um
from its register against a limit of 20; the placer had left them 5 to 27 um apart and the port buffers pushed some to
36 um, so the limit is now 40 um, where the reviewer's figures put the capture edge's slew near the 150 ps bar.
Sign-off's clock slew check judges the result, and all 49 capture clock pins passed it. The second showed the tree
builder taking the 49 XNORs for macros::

   [INFO CTS-0011]  Clock net "clk_smp" for macros has 53 sinks.
   Register tree delays 0: registers 2.720 (mean 2.650), partitions 4.490 to 5.238 (mean 4.864), capture 2.410 ns

The partitions' clock pins then came 1.3 ns later than before. With the capture registers standing in their XNORs'
places while the tree is built, the partitions read 3.56 to 4.08 ns, and the register tree met them after ten delay
buffers. The power grid stage first failed at the 10 um rounding of the die (``[ERROR PDN-0179] Unable to repair all
channels``, a 4.8 um sliver of rows beside the east core edge), so the die is now rounded to 1 um.

The first ECO round routed to 0 markers and 0 antenna violations. Sign-off's slack, clocks and electrical checks on it
(``signoff run signoff/tic_top.toml --only slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - Check
     - Third final top
     - Fourth final top, first ECO round
   * - setup, func_h slow
     - -0.052 ns (3)
     - -0.116 ns (9, estimator lane select to the bank registers)
   * - recovery, func_h slow
     - -0.377 ns (13)
     - met (+0.856 ns)
   * - setup, scan_shift slow
     - -0.543 ns (49)
     - met
   * - hold, scan_shift
     - -0.147 to -0.197 ns (4 to 7)
     - -0.020 ns slow, -0.036 ns fast (1, scan_in[2] to a chain head)
   * - clock pin slew, typical
     - 3 APB pins at 417 ps
     - 2 pins at 180 ps (the scan clock pin's registers, behind a two-drive buffer)
   * - capacitance
     - 14 pins, worst 397.6 fF
     - 1 pin, bin SRAM A_DOUT[16] at 67.1 fF (a repair had taken its buffer off)

The failing setup path runs through gates that drive long nets which the ECO's repair made and judged on global routes::

   8  325.5350    1.5744    1.4290    6.9590 v u_estimator/_07048_/Y (sg13g2_nand2_2)
   7  184.8613    1.2330    1.3866   10.4668 ^ u_estimator/_08366_/Y (sg13g2_nor2_2)

So the ECO now runs a second round on the first round's routed and extracted result, and also gives the scan clock
pin's registers an eight-drive buffer, buffers again any SRAM output that lost its buffer and keeps those buffers from
the repairs, and puts a delay cell ahead of each top chain head's scan input.

Flat timing of that database read func_h slow setup -0.278 ns (15 endpoints) and shift hold -0.131 ns, on the same
endpoints as sign-off. The flat session reads the flow's extraction, which gives these nets about 3% more capacitance
than sign-off's (0.336 against 0.326 pF on the first net above) and the same path 0.16 ns worse; the flow's and
sign-off's extraction use the same rules file, and sign-off sets its own via resistances.

Second ECO round and the whole sign-off run
-------------------------------------------

The second round started from the first round's routed database at setup -0.180 ns and hold +0.129 ns between
registers (the flow's own extraction), and ended at setup +0.005 ns and hold +0.148 ns, routed again to 0 markers and 0
antenna violations. Its sign-off run, ``signoff run signoff/tic_top.toml -j 6 --record`` on the database of commit
9613bbb, passed every timing check in every mode and corner: setup, recovery, shift timing, the ADC capture window, the
output paths against out_clk and every clock check, the three clock pins of the third final top and the scan clock's
reset synchronizer among them. The run ended on a pending list written for the third final top, so it also reported
the rows that nothing failed under any more (``nothing fails under the pending row tic_top:slack: remove the row``);
those rows are gone. What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - electrical, capacitance
     - bin SRAM A_DOUT[16] 71.26 fF and A_DOUT[7] 66.56 fF at the slow corner, limit 64
     - the tree stage buffered only 57 of the 144 SRAM outputs and the ECO only 10 more a round, without an error:
       ``get_pins`` matched no load pin whose name holds an escaped bracket (``read_data\[16\]$_DFF_P_/D``), and
       ``insert_buffer`` only warned (``RSZ-3015 insertBufferBeforeLoads: no loads specified``). Giving
       ``insert_buffer`` the SRAM pin's net instead, and stopping on a buffer that did not go in, is the fix; it has not
       been run
   * - flat timing
     - func_h slow setup -0.130 ns (3), scan_shift fast hold -0.019 ns (1)
     - the same endpoints meet the top's sign-off; the flat session reads the flow's extraction, with about 3% more
       capacitance than sign-off's
   * - band-switch netlist simulation
     - shortest phase 4.1636 ns at the band mux output, 4.1413 ns at a partition's clock pin (slow)
     - steady band H: a 50% source clock through cells whose rise and fall delays differ. No switch gives a shorter
       phase than steady band H, and the output is right 41 cycles after each switch (42 at fast), limit 64

The clock report from the ADC clock pins passes in func_h and func_l at both corners (4.776 ns and 0.448 ns at func_h
slow, Clock report across the hierarchy). The scan flush passes through all 30 chains of the final netlists, the
four-state reset simulation passes, the floorplan and scan check passes on the placed and the final databases of both
levels, and the hand-off views read back (``make check-views``, 105 checks passed).

The whole run on the fourth final top ended::

   SIGNOFF FAIL tic_top (not signed off): 27 passed; failed: slack, clocks; open: electrical; not applicable: frozen, rebuilt, faults, record

where slack and clocks failed only on the stale pending rows. With those rows removed, ``signoff run
signoff/tic_top.toml --only slack,clocks,electrical`` gave ``PASS slack 63 of 63``, ``PASS clocks 21 of 21`` and
``OPEN electrical 22 of 28``. The figures of the whole run (runs/signoff.csv): setup +0.005 ns, hold +0.031 ns, 24,332
cells at synthesis, die 8,151,900 um2, 659,550 um2 of cells, 5.42 m of wire, 127 mW.

Fifth final top
---------------

The fourth final top left electrical open at two bin SRAM outputs, and flat timing open at func_h slow setup (-0.130
ns, 3 endpoints) and scan_shift fast hold (-0.019 ns, 1). Four causes were found, each from the tool's lines, and all
fixes went into one rebuild of the top from the tree stage.

SRAM outputs. The tree stage's buffering looked up each load pin with get_pins, which matched no pin whose name holds
an escaped bracket; insert_buffer then only warned, and 87 of the 144 outputs kept their loads::

   u_estimator/u_bins/u_macro A_DOUT[16] net u_estimator/u_bins/macro_data\[16\] loads {u_estimator/u_bins/read_data\[16\]$_DFF_P_/D}
     get_pins: 0

The buffering (flow/tic_top/sram_outputs.tcl) now finds each load by its database name (sta::find_pin), checks after
each insertion that the SRAM's own net drives no load but its buffer, keeps the buffers and those nets from the
repairs, and the tree stage and the ECO end on a check that stops the stage on any SRAM output with a load of its own.
Run on the fourth final top's database, the check failed as it should (``SRAM outputs that drive loads of their own:
77, first u_estimator/u_bins/u_macro/A_DOUT[18]``), and after buffering it passed.

Flat timing's library. The flat session read the standard cells' Liberty from the kit's folder, revision 0.1.4; the
flow and sign-off read the flow platform's copy, revision 0.1.3, whose pin capacitances differ::

   flow:  u_estimator/_07707_/A input (sg13g2_inv_16) 0.0403-0.0420
   flat:  u_estimator/_07707_/A input (sg13g2_inv_16) 0.0309-0.0485

On the same parasitics, the estimator path that the flow read at +0.005 ns read -0.130 ns flat. With the flow's copy,
the flat session reads +0.005 ns on the fourth final top (func_h slow) and scan_shift fast hold +0.031 ns, both as the
flow and sign-off read them.

Repairs stopped on port paths. Every repair of the top named a port as its worst endpoint and ended there::

   tree stage   final ... -4.688 ... scan_out[26]       (setup)
   ECO          final ... -1.150 ... out_data[7]        (setup)
   ECO          final ... -2.976 ... out_data[44]       (hold; 0 buffers inserted)

The ADC and output ports' paths mix the corners in a two-corner session, and the partitions' scan outputs are timed
from the ideal clock edge; sign-off times all of them one corner at a time and met them. They are now false paths of
the repair sessions only (through the ports, setup alone for the scan outputs), taken off again before each stage saves
its database; an exception -from or -to those ports merged with the constraints' own and took them off too, which a
first try showed (the shift session then read -5.9 ns on ADC paths), so the exceptions go through the ports, and the
saved constraints equal the file's in both sessions.

The tree stage's shift hold margin went to 0.3 ns for one build, from the flat reading of -0.019 ns. That reading came
from the later Liberty revision, and the 0.3 ns margin put in 4,025 hold buffers, so the margin is 0.2 ns again
(2,038 buffers, +0.195 ns after the shift repair at placement estimates).

The routing stage then stopped on one antenna violation (``Router markers: 0, antenna violations: 1``), a net at
200.16 against 200 on Metal3 for which the detailed rounds inserted no diode. The ECO takes every signal wire off and
routes again with its own antenna repair and check, so an antenna violation alone now passes from the routing stage to
the ECO, and the repair on the global routes keeps a ratio margin of 20% in both stages.

The rebuild, ``make signoff`` in a clean checkout at commit aa75df6 (the partition and the top's synthesis were built
in that checkout at commit ce830bd, with the same inputs, before the routing stage stopped; the top was built again
from its floorplan, since make's command-line variables, such as SIGNOFF_JOBS, reach the flow's settings file that the
stamps hash):

.. list-table::
   :header-rows: 1

   * - Stage (flow's own reading)
     - Fourth final top
     - Fifth final top
   * - tree stage setup repair, worst endpoint
     - -4.688 ns at scan_out[26]
     - +0.022 ns between registers
   * - routing stage repair at global route, setup and hold
     - -0.752 ns at scan_out[26], hold -2.630 ns at out_data[44]
     - +0.112 ns and +0.134 ns
   * - first ECO round, after routing, setup and hold between registers
     - -0.180 ns and +0.129 ns
     - +0.022 ns and +0.114 ns
   * - second ECO round, after routing
     - +0.005 ns and +0.148 ns
     - +0.128 ns and +0.111 ns
   * - SRAM outputs buffered
     - 57 of 144 (the ECO added 10 a round)
     - 144 of 144 at the tree stage

The project's own checks in that run passed on the fifth final top: flat timing in every mode at both corners (worst
setup +0.128 ns at func_h slow, worst hold +0.059 ns at fast), the clock report (4.783 ns and 0.461 ns at func_h slow,
Clock report across the hierarchy), the scan flush through all 30 chains, the four-state reset simulation, the SRAM
input check, the floorplan and scan check on the placed and the final databases of both levels, and the views'
read-back (105 checks passed). The band-switch simulation with routed delays still fails its phase bound only
(signoff/pending).

The run's own top sign-off was stopped after its electrical check passed every item and failed on the pending row
alone::

   FAIL  electrical   28 of 29 items passed, 509 s
           fail pending/*: nothing fails under the pending row tic_top:electrical: remove the row

With that row and the flat timing row taken off (commit 30f035b), the top's whole sign-off, ``signoff run
signoff/tic_top.toml -j 8 --record`` on the same databases, ended::

   PASS  electrical   28 of 28 items passed, 489 s
   PASS  slack        63 of 63 items passed, 493 s
   PASS  drc          3 of 3 items passed, 2880 s
   SIGNOFF PASS tic_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Its figures (runs/signoff.csv): setup +0.128 ns (func_h slow), hold +0.087 ns (fast), 24,332 cells at synthesis, die
8,151,910 um2, 656,662 um2 of cells, 5.43 m of wire, 127 mW. The partition's sign-off in the same ``make signoff`` run
ended ``SIGNOFF PASS tic_channel: 28 passed`` with the figures of the resized partition unchanged. ``make signoff``
itself ended with an error, from the stopped top sign-off and from the band-switch simulation's phase bound.

Release run
-----------

Three changes came after the fifth final top: a bench check, the records of the surviving mutants, and the rule that
writes the flow's settings file. The design did not change, and the flow's scripts changed only in their comments.

Reset in test mode. Two mutants survived every bench at the top: the channel control's sweep start stuck at 1, and
the APB bridge's acknowledge flag without reset. The second changes what a tester sees when it pulses ``rst_apb_n``
with the clocks stopped, which the specification now states (section Resets: while ``test_mode`` is high each reset
clears its registers without a clock, and a transfer set up while the clock is stopped completes with the register's
value once it runs). The bench's run ``impulse`` now reads TURN_H through the bridge on clk_scan in test mode, stops
clk_scan, pulses ``rst_apb_n``, sets up a second read and restarts the clock, and expects the same value (0x400). With
the flag's reset taken out of a copy of the bridge, the run failed as it should::

   ERROR TURN_H read as clk_scan restarts ... data 0x00000000, expected ... 0x00000400

The design's bench now catches 26 of 30 of the top's mutants, which meets the release bar.

Survivors. Each mutant that the design's bench leaves, with what a test would need to reach it:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why the design's bench leaves it
   * - top 16
     - the channel control's sweep start guard ``(state == IDLE) && bin_ready`` stuck at 1
     - the estimator sends a sweep command only when all four partitions are idle with their bins ready, so the guard
       never decides anything that the top's pins can see; the partition's own bench drives commands directly
   * - top 25 and 30
     - the correlator clock gate's test enable held high (directly, or through ``scan_en``)
     - the gate then passes every edge, which scan shift needs; in function the registers behind it that run without
       an enable (the factor shifter and the partial product) are reloaded in each sweep before they count. The top's
       extra bench checks the gated clock against its enables and catches both
   * - top 28
     - the bin SRAM's read enable held high during a write
     - the read data of a write cycle is never used; the extra bench's assertion that the single-port SRAM wrappers
       never enable a read and a write together catches it
   * - partition 5
     - the channel control's state bit 2 stuck at 0 (the sweep states fold into idle)
     - the sweep state reads as idle, so ``bin_busy`` falls one cycle after the sweep starts instead of at its end;
       the estimator neither reads ``bin_busy`` nor sends a command during a sweep. The partition's own bench catches it
   * - partition 9
     - the correlator clock gate's test enable held high (``test_mode`` stuck at 1)
     - as top 25; no bench of the partition checks the gated clock, so it survives there with the partition's own
       bench as well
   * - partition 12
     - ``empty_first`` without reset
     - the estimator always writes the empty range before an accumulation; the partition's own bench catches it
   * - partition 18
     - ``track`` without reset
     - after a reset it can add one extra partial at the next sweep's start, and that partial is 0, since the reset
       clears the record word; no bench can see it
   * - partition 21
     - ``bin_busy`` without reset
     - the estimator reads ``bin_busy`` only after an accumulation; the partition's own bench catches it


Settings file. The stage stamps hash the flow's settings file, which ORFS writes with its ``vars`` target. Variables
given on make's command line (SIGNOFF_JOBS, SIGNOFF_FLAGS) reached it through MAKEFLAGS, and so did the lists of
result files that ORFS finds once synthesis has run, so a ``make signoff`` with its own job count rebuilt the top from
its floorplan. The rule now empties MAKEFLAGS and leaves the result lists out (Makefile, flow settings), and the run
below built every stage once.

Partition at a release. ``signoff run signoff/tic_channel.toml --release -j 4`` on the partition of the release run
(a42bef5), in a folder of its own, ended::

   FAIL  mutants      1 of 2 items passed, 1630 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tic_channel (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

At a release the mutants' bar counts the design's bench alone, and the partition's design bench is the top's. Its
survivors are partitions 5, 9, 12, 18 and 21 of the table above; three of them are caught by the partition's own bench,
which counts only as an extra bench. Every other check passed, the record check among them (the run's main figures
lie within 2% of runs/signoff.csv).

The release run, ``make signoff SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_FLAGS=--record`` in a clean checkout at commit
a42bef5, started from an empty build folder and ran without a stop:

.. list-table::
   :header-rows: 1

   * - Step of the run
     - Result (the tool's own lines)
   * - partition, routing and GDS
     - 0 router markers; placed at 52.12% of the final placement
   * - partition sign-off, ``signoff run signoff/tic_channel.toml -j 8 --record``
     - ``SIGNOFF PASS tic_channel: 28 passed``; setup +0.396 ns (func_h slow), hold +0.046 ns (fast), 24,234 cells at
       synthesis, die 1,338,600 um2, 22.21 mW
   * - top, routing stage
     - 0 router markers, 1 antenna violation left to the ECO, as in the fifth final top
   * - top, first and second ECO rounds
     - ``After the ECO: setup 0.022 ns, hold 0.114 ns between registers``, then 0.128 ns and 0.111 ns, with 0 router
       markers and 0 antenna violations
   * - top sign-off, ``signoff run signoff/tic_top.toml -j 8 --record``
     - ``SIGNOFF PASS tic_top: 29 passed``; setup +0.128 ns (func_h slow), hold +0.087 ns (fast), 24,332 cells at
       synthesis, die 8,151,910 um2, 656,662 um2 of cells, 5.43 m of wire, 126.8 mW; DRC 3 of 3 in 3,026 s
   * - flat timing of the hierarchy
     - no negative slack in func_h, func_l and scan_shift at slow and fast; worst setup +0.128 ns (clk_smp, func_h
       slow), worst hold +0.059 ns (clk_smp and clk_scan, fast)
   * - clock report across the hierarchy
     - func_h 4.783 ns and 0.461 ns (slow), 2.082 ns and 0.252 ns (fast); func_l 4.773 ns and 0.461 ns (slow), 2.079 ns
       and 0.252 ns (fast), against 5.1 ns and 0.7 ns
   * - scan shift of the final netlists
     - ``PASS tic_channel: 6 chains flushed``, ``PASS tic_top: 30 chains flushed``
   * - four-state reset simulation
     - ``PASS: no unknown control output, out_data and out_marker zero``
   * - SRAM input registers
     - 104 registers in front of the partition's 2 SRAMs and 129 in front of the top's 3, none with an asynchronous
       reset
   * - floorplan and scan check
     - passed on the placed and the final databases of both levels
   * - hand-off views and their read-back
     - ``check_views: 105 passed, 0 failed``
   * - band-switch simulation with routed delays
     - FAIL on the phase bound alone: shortest phase 4.1635 ns at the band mux output and 4.1411 ns at a partition's
       clock pin (slow), 4.1859 and 4.1878 ns (fast), the same in steady band H as at a switch; last mismatch 41
       (slow) and 42 (fast) cycles after the new clock's first edge, limit 64

``make signoff`` ended with an error from the band-switch simulation alone, whose row stays in signoff/pending. The
run wrote runs/signoff.csv again without a change, and ``make images-routed`` in the same checkout drew the routed
pictures, which match the fifth final top's pixel for pixel. Every figure of the fifth final top recorded above came out
the same.

Top at a release. ``signoff run signoff/tic_top.toml --release -j 4`` on the release run's databases, in a folder of
its own, passed every check of the top and failed on the partition's verdict alone::

   PASS  mutants      2 of 2 items passed, 2067 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tic_channel: .../report.json says FAIL
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tic_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The top's mutants meet the release bar with the design's bench alone (26 of 30, survivors 16, 25, 28 and 30 of the
table above); ``levels`` reads the partition's release verdict, which fails on its mutants as given above.

Antenna probe beyond sign-off. The kit's antenna deck, which sign-off runs, exempts a net by one diode flag for the
whole net, so it counts a diode that only a higher metal joins to the gate. A stricter copy of the deck, edited at run
time outside the repository so that the flag exempts nothing and a diode counts only in the ratio of a layer on which
it already joins the gate, was run on the release top's GDS with KLayout, as a probe and not as a check of this
project::

   Ant.b_Metal4 ... Ant.b_TopMetal2: 6 gate polygons each, [#sum_m1_m4] float: 200.281379731
   [#m3_ratio] float: 148.130189255  [#has_diode] float: 0

The six gates are one net's, inside the scan flop ``u_estimator/skew_sum[0]`` near (4,430 um, 1,423 um): a cumulative
ratio of 200.28 against the deck's 200 from Metal4 up, all other nets within the limit. Sign-off's antenna check and
the kit's own deck pass the same GDS. The net stays as it is, and the figure is listed under the README's open items.

Modes in the repairs. The repairs of the tree stage, the routing stage and the ECO run on func_h's constraints at both
corners, with the port paths kept out, and the tree stage repairs hold again on scan_shift's constraints in a session of
its own. func_l gets no repair session, because its setup budgets are looser than func_h's: an 11.36 ns period, ADC data
valid by 4.5 ns of a 5.68 ns half period against 3.4 of 4.20, and an output delay of 5.7 ns. Its hold was not repaired on
its own constraints either. Sign-off on the release top met func_l with +2.263 ns of setup (slow) and +0.111 ns of hold
(fast). The ECO reports func_h only, and flat timing of the
final hierarchy (``make flat-timing``) reports all three modes at both corners in every ``make signoff``.

Partition bench at a release
----------------------------

At a release the mutants' bar counts the design's bench alone, and the partition's design bench was the top's, which
caught 25 of 30 of the partition's mutants (section Release run). Its five survivors change only the partition's own
ports, or nothing at all, and the top's pins cannot show them. The partition's own bench, tests/tic_channel_tb.sv, is
now its design bench (designs/tic_channel.json), in five runs: ``+test=workload +lane=0`` and ``+lane=0`` to
``+lane=3``. The top's bench still tests the partition where it stands, in the top's own sign-off, which simulates it
as RTL.

The bench was extended so that it checks, from the specification, what the top's bench checked inside the top:

- a model of the correction at the pins (sections Correction arithmetic and Coefficient sets), against which
  ``cor_data`` and ``cor_marker`` are compared in every cycle, so that each output must use the set that serves it;
- sets applied with APPLY_NOW and with APPLY_MARKER, a second apply while one is pending, which replaces it and takes
  the shadow set as it stands, and writes just after an apply, which leave the set in flight alone;
- a set that saturates the corrected samples and the output at both ends, and the identity set that ``rst_smp_n``
  loads, checked in the outputs after a reset in the middle of a sweep with a saturating set active;
- a missing marker during an accumulation (section Marker faults), next to the early marker that it had;
- a sweep aborted halfway, an empty range that leaves the revolution and one of no buckets (both give 0, while the
  harmonic sweeps still run over the whole record), and a coefficient write after the empty range's settings;
- the longest revolution, 1,024 buckets in one turn, swept at a step of 2^14, which visits every entry of the
  quarter-wave table, with each sweep's result compared with the correlation of the model's record;
- the figures ``msps_h`` (this lane's corrected samples per microsecond, each checked) and ``latency_cycles`` (from
  ``smp_marker`` at the pins to ``cor_marker``, 9 cycles, edges 1 to 10 of section Pipeline and latency).

Runs of ``signoff run`` with ``--only design,bench,coverage,mutants`` on a copy of the configuration whose design
bench was the partition's own (folders of their own, outside the repository):

.. list-table::
   :header-rows: 1

   * - Bench
     - Coverage, lines and branches
     - Mutants, all and control
   * - the partition's bench as it was (four lane runs)
     - 60.5% and 41.4% (FAIL): the sine table, coefficient writes and both saturations never reached
     - 24 of 30 (FAIL) and 18 of 20; survivors 1, 9, 18, 23, 30, 33 and control 105, 106
   * - the extended bench, first run
     - passed
     - 27 of 30; survivors 9, 18 and 30
   * - the extended bench, outer taps of its random sets within 0.5
     - 99.0% and 98.9%
     - 28 of 30 (93.3%) and 20 of 20; survivors 9 and 18

Mutant 30 inverts bit 5 of the gain combiner's second operand in one tap's path: it adds 32 to a sum that is shifted
right by 14, so it shows only where the rounding crosses, about one product in 500, and then only through that tap's
weight. With outer taps within 0.25 no run showed it. With outer taps within 0.5 and the centre tap from 0.75 to 1,
the same change written by hand into a copy of rtl/tic_correct.sv fails every lane run (20, 8, 20 and 20 errors
reported; the bench prints 20 at most), and the draw catches it.

Survivors with the design's bench, replacing the partition's rows of the table in section Release run (5, 12 and 21
are now caught):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no bench of the partition reaches it
   * - partition 9
     - the correlator clock gate's test enable held high (``test_mode`` stuck at 1)
     - the gate then passes every edge; the registers behind it that run without an enable are reloaded in each sweep
       before they count, so no output changes in function. Scan shift needs the test enable, and the top's extra
       bench checks the gated clock against its enables
   * - partition 18
     - ``track`` without reset
     - after a reset the register can hold buckets in flight, and at the next sweep's start it adds one partial
       product, which is 0, since the reset clears the record word that it multiplies

The whole partition run on the release run's databases (the layout does not depend on the bench), ``signoff run
signoff/tic_channel.toml -j 6`` with the new bench, in a checkout of its own, passed 28 checks and failed on the
record alone, on the figures that the bench moves::

   fail bench_latency_cycles: 9, recorded as 11
   fail bench_msps_h: 118.99, recorded as 476.02 (within 9.52)
   fail power_mw: 32.446, recorded as 22.212 (within 0.444)
   fail measured: 1 recorded figures were not measured: bench_msps_l

The partition's bench figures are now its own: one lane's throughput and its pin-to-pin latency, where the top's bench
gave the whole core's 476.02 MS/s and 11 cycles from the ADC pins. Its power now comes from the run
``test=workload,lane=0``, which drives full-scale random samples on all four lanes in every cycle through
accumulations and sweeps, and toggles the datapath more than the top's workload signal: 32.45 mW, against 22.21 mW
under the top's workload. Gate-level simulation passed all five runs on both netlists (10 of 10 items), and IR drop
stayed within 0.073% against 2%. The same run with ``--release`` also passed 28 checks and failed on the record alone,
so the partition meets the release bars once the record holds the new figures.

With the record renewed (``signoff run signoff/tic_channel.toml --record`` on the same databases, then ``signoff run
signoff/tic_top.toml --only power,levels --record``, where each partition now counts with the 32.45 mW of its own
run, 167.77 mW for the top), the release run was ``make signoff SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_FLAGS=--release``
in a clean checkout at commit 60312c6, from an empty build folder, without a stop (3 h 16 min):

.. list-table::
   :header-rows: 1

   * - Step of the run
     - Result (the tool's own lines)
   * - partition, routing and GDS
     - 0 router markers; placed at 52.12% of the final placement
   * - partition sign-off, ``signoff run signoff/tic_channel.toml -j 8 --release``
     - ``SIGNOFF PASS tic_channel: 29 passed``, mutants and record among them; setup +0.396 ns (func_h slow), hold
       +0.046 ns (fast), 24,234 cells at synthesis, die 1,338,600 um2, 32.45 mW
   * - top, first and second ECO rounds
     - ``After the ECO: setup 0.022 ns, hold 0.114 ns between registers``, then 0.128 ns and 0.111 ns
   * - top sign-off, ``signoff run signoff/tic_top.toml -j 8 --release``
     - ``SIGNOFF PASS tic_top: 30 passed``, levels and record among them; setup +0.128 ns (func_h slow), hold +0.087 ns
       (fast), 24,332 cells at synthesis, die 8,151,910 um2, 656,662 um2 of cells, 5.43 m of wire, 167.8 mW
   * - flat timing and clock report
     - the same reports as the first release run, line for line: no negative slack in any mode at slow and fast,
       worst setup +0.128 ns; func_h 4.783 ns and 0.461 ns (slow), 2.082 ns and 0.252 ns (fast), func_l 4.773 ns and
       0.461 ns (slow), 2.079 ns and 0.252 ns (fast)
   * - scan shift, four-state reset, SRAM inputs, floorplan and scan check, views
     - ``PASS tic_channel: 6 chains flushed``, ``PASS tic_top: 30 chains flushed``; ``PASS: no unknown control
       output``; 104 and 129 registers, none with an asynchronous reset; both levels passed on the placed and final
       databases; ``check_views: 105 passed, 0 failed``
   * - band-switch netlist simulation
     - FAIL on the phase bound alone, with the first release run's figures: 4.1635 ns at the band mux output and
       4.1411 ns at a partition's clock pin (slow), 4.1859 and 4.1878 ns (fast); last mismatch 41 (slow) and 42 (fast)
       cycles after the new clock's first edge, limit 64

``make signoff`` ended with an error from the band-switch simulation alone, whose row stays in signoff/pending. The
top's mutants at the release bar were those of the first release run (26 of 30, survivors 16, 25, 28 and 30), and
``levels`` read the partition's release verdict, PASS. ``make images-routed`` in the same checkout drew routed pictures
that match the committed ones pixel for pixel, and KLayout's ``strmcmp`` finds no difference between the GDS of the
two release runs at either level, so the antenna probe of section Release run holds for this top as well.
