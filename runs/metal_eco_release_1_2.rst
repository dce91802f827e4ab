Metal-only ECO of release 1.2
=============================

Release 1.2 adds ``STATUS.smp_reset_seen`` and ID revision 0x02 (specification, sections Resets and RTL freeze) to
the release 1.1 layout in the metal layers alone, on the top's spare cells. No cell is added, removed, moved, turned or
resized, fillers included, and every net that the change does not touch keeps its wiring as it was. The release run
of 1.2 at commit 4fa62b4 (section Release run) built it from an empty build folder and signed both levels off. The
sections after it give the figures of an earlier build in steps on the project's build folder, with the flow of commit
158bbdc. The ECO made again with the flow of commit 17d41f1, whose edit script only gained a bad-input option, gave the
same final DEF and netlist to the byte and the same GDS digest, and so did the release run.

Release run
-----------

The release run is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 CHECK_JOBS=2 THREADS=4
BASE_REFERENCE=<folder>`` at commit 4fa62b4, in a clean checkout beside the project's own with its build folder empty.
The reference folder held the GDS files of the first rebuild of release 1.1 (section Base rebuilt from its commit). A
first start at commit add3cae stopped at once, because the base's link to the partition folder dangled in an empty
build folder and release 1.1's make could not create it. Commit 4fa62b4 creates the folder first, and the run then
went through in 3 hours 39 minutes (07:40 to 11:18):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - release 1.1 rebuilt (``make base``)
     - 25 minutes for the partition, 2 hours 40 minutes for the top
     - ``gds_digest: PASS: 2 files equal the list``; ``strmcmp: both levels equal`` the reference folder
   * - the metal-only ECO (``make tic_top-final``), beside the partition's sign-off
     - about 6 minutes
     - ``PASS: cells, pins, supply wiring and every untouched net as in the base``; 33,421 of 33,421 untouched nets
       held, 36 touched; final DEF and netlist equal to the build in steps' to the byte, GDS digest 9dd4fa43 equal
   * - the partition's sign-off
     - about 5 minutes
     - ``SIGNOFF PASS tic_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - the top's sign-off, beside the project's own checks
     - about 19 minutes
     - ``SIGNOFF PASS tic_top: 32 passed; not applicable: rebuilt, faults``
   * - the project's own checks
     - about 25 minutes
     - every one passes but the band-switch simulation's phase bound (signoff/pending), so make ends with that
       check's error, as in release 1.1's run

The top's sign-off, its slowest checks and their notes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 201 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  gatesim      24 of 24 items passed, 753 s
   PASS  equiv        6 of 6 items passed, 857 s
   PASS  drc          3 of 3 items passed, 916 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          13 of 13 items passed, 932 s
   PASS  rtl          6 of 6 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1120 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tic_top: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 run
     - Release 1.2 run
   * - setup slack, worst mode and corner
     - +0.263 ns (func_h slow)
     - +0.262 ns (func_h slow)
   * - hold slack
     - +0.067 ns (scan_shift fast)
     - +0.068 ns (scan_shift fast)
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 36
   * - timed endpoints, of them under exceptions
     - 35,728, 7,463
     - 35,734, 7,466
   * - cells at synthesis, own logic
     - 24,332
     - 24,233 (the new RTL's synthesis, which sign-off's equivalence reads; the layout's cells are release 1.1's)
   * - coverage, mutants by the bench
     - 99.0% and 98.4%; 26 of 30
     - 99.0% and 98.4%; 26 of 30 (86.7%), 19 of 20 in control
   * - cell area, wire, power, IR drop
     - 657,490 um2, 5.24 m, 167.7 mW
     - 657,490 um2, 5.24 m, 167.7 mW, 0.08%
   * - partition: setup, hold, area, utilization
     - +0.396 ns, +0.046 ns, 1,338,579 um2, 52.12%
     - the same (the partition's GDS is release 1.1's)

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode at both corners
     - ``PASS no negative slack`` six times; worst setup +0.262 ns (clk_smp, func_h slow), worst hold +0.061 ns
       (clk_smp and clk_scan, fast)
   * - clock report from the ADC clock pins
     - func_h 4.537 and 0.403 ns (slow), 1.997 and 0.230 ns (fast); func_l 4.529 and 0.403 ns (slow), 1.992 and 0.230
       ns (fast), each ``PASS``
   * - scan flush
     - ``scan_shift_sim: PASS tic_top: 30 chains flushed``; ``scan_shift_sim: PASS tic_channel: 6 chains flushed``
   * - floorplan and scan check, final top
     - ``ok   spare_apb_sdfrbpq_1_0 on no chain: flag flip-flop smp_reset_seen of the metal-only ECO, left off the
       chains because stitching it in would move scan nets of the release 1.1 layout``; ``Floorplan check of tic_top:
       passed``
   * - four-state reset simulation
     - ``RESET X PASS`` on the new RTL's synthesis. Commit 4fa62b4 does not yet run it on the final netlists; the
       script of commit 43b8222 gave ``RESET X PASS`` on this run's final netlists, by hand after the run
   * - register reads over APB
     - ``id_read_sim: PASS: every read as expected, ID 0x54494301`` on the base, ``... ID 0x54494302`` on the revised
       top
   * - masks
     - ``base_layer_xor: metal and via masks that differ: 9 of 13: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4
       Metal5``; ``PASS: 10 base layers equal``
   * - views and their read-back
     - ``check_views: 105 passed, 0 failed``
   * - band-switch simulation
     - no phase at a switch shorter than in steady band H at any probe; steady band H at 4.1641 ns low at the band mux
       output and 4.1648 ns high at a partition's clock pin (slow), 4.1861 and 4.1965 ns (fast), against 4.2015 ns;
       output correct 41 (slow) and 42 (fast) cycles after each switch. The same figures as release 1.1's run

Base rebuilt from its commit
----------------------------

``make base`` takes release 1.1's sources from commit 2ef05af with ``git archive`` and builds them with release 1.1's
own make at 4 threads, the count that release 1.1 was built at: the partition to its views, and the top to its final
GDS. The partition's folder is the project's own, since none of its inputs has changed since 2ef05af, so the partition
is built once. ``make base-compare`` holds both GDS files to runs/release_1_1_gds.sha256, a digest of each file with the
dates in its library and cell headers zeroed (scripts/gds_digest.py), and runs KLayout's ``strmcmp`` against a
reference folder where ``BASE_REFERENCE`` names one.

The GDS files of the release 1.1 run itself did not survive the replacement of the build machine, so the digest list
was written from this rebuild (``make base-digest``), and the rebuild was tied to release 1.1 as follows:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - the top's six ECO report lines (every mode at both corners), against the release 1.1 run (Top back end, section
       Release 1.1 run)
     - equal to the last digit, for example ``func_h slow, extracted: setup 0.263 ns (0.263 between registers), hold
       0.370 ns (0.410 between registers)`` and ``scan_shift fast, extracted: setup 5.223 ns (6.578 between
       registers), hold 0.067 ns (0.067 between registers)``; ``Spare and tie cells: 351 of 351``
   * - routed layout pictures of both levels (``make images-routed`` in the base's folder) against runs/tic_top_routed.png
       and runs/tic_channel_routed.png, which the release 1.1 run wrote
     - ``compare -metric AE``: 0 pixels differ at both levels
   * - a second rebuild in a folder of its own, at the same commit and thread count
     - both GDS files equal the digest list (``gds_digest: PASS: 2 files equal the list``), and ``strmcmp`` finds no
       difference from the first rebuild at either level

The first rebuild took 25 minutes for the partition and 3 hours for the top on 4 threads. Its partition stage ran
twice at once for some minutes, because a second make was started on the same folder by mistake; the second rebuild,
which ran alone, is the check that this did no harm.

The change on the spares
------------------------

The edit stage (flow/tic_top/eco_metal.tcl) first checks eight pins of the APB slave's read logic against the nets it
was mapped on, and stops on a netlist that differs. It then takes for each role the free spare of the right master
nearest to the cell it serves, and for each input the nearest buffered copy of the signal with at most five loads.
The flag flip-flop takes ``stat_smp_reset`` OR (flag AND NOT clear), so that the set wins; the clear is the local
write strobe, PWRITE, the STATUS decode, PSTRB[0] and PWDATA[4]. Bit 4 of the read data gains the flag under the
STATUS decode beside the SCRATCH term, and the ID bits change as in the Metal-only ECO trial.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - um from its target
     - Role
   * - ``spare_apb_sdfrbpq_1_0``
     - apb
     - 176.1
     - flag flip-flop ``smp_reset_seen``
   * - ``spare_apb_nand2_1_0``
     - apb
     - 10.5
     - STATUS decode, active low
   * - ``spare_apb_nand2_1_1``
     - apb
     - 11.3
     - PSTRB[0] and PWDATA[4], active low
   * - ``spare_apb_mux2_1_0``
     - apb
     - 4.8
     - local write (its A0 stays on the tie-low, so the mux is an AND)
   * - ``spare_apb_nor2_1_0``
     - apb
     - 11.4
     - STATUS write with bit 4 and byte 0
   * - ``spare_apb_nand2_1_2``
     - apb
     - 11.3
     - clear, active low
   * - ``spare_apb_a21oi_1_0``
     - apb
     - 6.2
     - next state, active low
   * - ``spare_apb_inv_2_0``
     - apb
     - 9.5
     - next state
   * - ``spare_estimator_inv_2_2``
     - estimator
     - 140.2
     - flag, active low
   * - ``spare_estimator_nor2_1_2``
     - estimator
     - 130.0
     - STATUS term of bit 4
   * - ``spare_estimator_a21oi_1_1``
     - estimator
     - 136.1
     - SCRATCH or STATUS term of bit 4, active low, into ``u_apb_slave/_379_/A1``
   * - ``spare_estimator_inv_2_1``
     - estimator
     - 281.8
     - constant one for ID bit 0 (its input stays on the tie-low)
   * - ``spare_estimator_mux2_1_1``
     - estimator
     - 201.5
     - ID decode on bit 1

The flip-flop's distance is to ``u_apb_slave/stat_smp_reset$_DFF_PN0_``, the register whose output it follows, and
the other distances are to the flip-flop or to the read data cell that each term feeds. The read terms and the ID
cells sit by the read data registers, where the estimator cluster is nearer than the APB cluster's remaining spares.

The flip-flop's clock comes from the nearest leaf of the APB clock tree that has fanout and slew room, and its reset
from the nearest net of the tree that resets ``stat_smp_reset`` with room for one more load:

.. code-block:: text

   Clock leaf clknet_5_25__leaf_apb_clock: 5 loads before, worst slew 0.035 ns (limit 2.507 ns), 130.3 um away, of 32 leaves
   Reset net u_apb_slave/net16280: 1 loads before, 371.5 um away

The leaf then drives 6 pins, against a fanout limit of 8, and the reset net 2. The same nets carry clk_scan and the
reset pins in scan_shift, so the limits hold in every mode. The edit reconnected 41 pins and touched 36 nets, 13 of them
new (the ``eco_*`` nets) and 23 existing ones: 9 spare tie nets that lost pins, and 14 signal, clock and reset nets
that lost or gained a load. It changed no cell:
``Cells after the edit: 143025 of 143025, changed: 0``.

The flag flip-flop's clock arrives with its neighbours' on the leaf (the final stage's report, extracted):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Slow (ns)
     - Fast (ns)
   * - ``spare_apb_sdfrbpq_1_0/CLK`` (flag)
     - 0.991
     - 0.418
   * - ``u_apb_slave/_561_/CLK``
     - 0.989
     - 0.416
   * - ``u_apb_slave/_564_/CLK``
     - 0.988
     - 0.415
   * - ``u_apb_slave/apb_prdata[21]$_DFF_PN0_/CLK``
     - 0.989
     - 0.416
   * - ``u_reset_apb/stage_first$_DFF_PN0_/CLK``
     - 0.988
     - 0.415

Spares left after the change: 13 of 21 in the APB cluster, 16 of 21 in the estimator cluster, and all 21 in each of
the other eleven clusters (``Spare and tie cells: 351 of 351 (260 free, 13 used of 13 listed, 78 ties)``).

The flag flip-flop is on no scan chain. Stitching it in would move scan nets of the release 1.1 layout, so the edit
lists it in eco_metal_off_chain.txt with that reason, and the floorplan and scan check names it. What that costs:
the flip-flop and the six cells that feed only its D input have 25 connected pins, 50 stuck-at faults, which a scan
test can neither set nor observe, 0.0234% of the 106,868 connected pins of the top's own cells.

Routing with every other net held
---------------------------------

A scratch session (flow/tic_top/eco_metal_route.tcl) reads the edited DEF, turns the wiring of every other routed net
into special wiring, which the router treats as fixed shapes, and routes the 36 touched nets alone. A second pass on
Metal4 and Metal5 stands ready for any net over an antenna ratio, since a diode would be a new cell; this build
needed none:

.. code-block:: text

   Router patches read: 60828
   Nets held as special wiring: 33417, with 660351 shapes
   First pass: router markers 0, nets over an antenna ratio: 0
   Router markers: 0, antenna violations: 0, mended nets: 0, touched nets without wires: 0
   Metal-only ECO routing: 2.3 min

The router reported 0 markers in the first two builds too, but sign-off's own checker found what it had not seen:

.. list-table::
   :header-rows: 1

   * - Build
     - Held shapes
     - Sign-off's routing check
   * - first
     - each held wire's segments and its vias as special vias
     - four shorts and one spacing error on Metal3 and Metal2, each between a touched net and a held one, at a held
       via stack (``Short/Metal3: apb_clock and u_apb_slave/scratch[4] at 3424.325 1588.860 um``), LVS failing on
       the same shorts
   * - second
     - the same, and each via's metal boxes as plain shapes
     - one spacing error: ``Metal Spacing/Metal2: net15834 and u_apb_slave/_164_ at 3291.360 1391.645 um``, where
       ``_164_`` ends 0.17 um from a router patch of net15834 (``RECT ( -100 -570 100 0 )``)
   * - third (this record)
     - the same, and the router's patches, which the wire's paths leave out, read from the edited DEF
     - see Sign-off below

The router does not see the metal of a special via, nor a patch that was never made a shape. Both were mended in the
held shapes, not in the touched nets. The touched nets carry 7,224 um of wire and 469 vias after routing (Metal2 1,915
um, Metal3 3,485 um, Metal4 991 um, Metal5 831 um); the 23 existing ones carried 3,635 um before, so the change adds
about 3,590 um. The final stage lays the routed wiring into the edited database by generated OpenDB commands
(scripts/def_wires_tcl.py), each net's pins first checked against the routed DEF, so that the database keeps its
netlist hierarchy and every other net its own wires. A database read back from the DEF had lost the hierarchy, and its
SPEF then matched no hierarchical net name.

The gates compare the final DEF with the base's, entry by entry (scripts/metal_eco_gates.py):

.. code-block:: text

   COMPONENTS: 143025 in the base, 143025 in the final layout, 0 differ
   PINS: 281 in the base, 281 in the final layout, 0 differ
   SPECIALNETS: 2 in the base, 2 in the final layout, 0 differ
   NONDEFAULTRULES: 3 in the base, 3 in the final layout, 0 differ
   VIAS: 8 in the base, 0 lost or changed, 0 added
   NETS: 33444 in the base, 33457 in the final layout; held: 33421 of 33421; touched: 36, of which new: 13, rerouted or new: 36
   PASS: cells, pins, supply wiring and every untouched net as in the base

No untouched net moved, the clock roots included. The rerouted nets are the 36 touched ones.

runs/tic_top_metal_eco.png (``make images-metal-eco``, drawn from the final DEF) shows the region, 894 x 351 um: the
used spares in red and the other spares in pink, the touched nets' wires by layer (Metal2 green, Metal3 orange,
Metal4 purple, Metal5 cyan) and their vias in black.

Gates on bad inputs
-------------------

``make metal-eco-gate-demos`` runs each of the ECO's own gates on a bad input in build/metal_eco_demos, and fails
unless each gate fails with its own message. It passed at commit 17d41f1:

.. list-table::
   :header-rows: 1

   * - Gate
     - Bad input
     - Result
   * - cells unchanged
     - the final DEF with one filler moved by a site
     - ``FAIL: 1 entries of COMPONENTS differ, first FILLER_0_1841``
   * - nets held
     - the final DEF with the first wire point of one untouched net moved by a track
     - ``FAIL: 1 untouched nets have other wiring, first _00_``
   * - router markers
     - the touched nets routed with the router stopped after one iteration
     - ``The metal-only ECO's routing is not clean: 145 markers, 0 antenna violations, 0 touched nets without wires``
   * - antenna
     - each input taken from the copy with the fewest loads, however far, and the mending pass left out
     - ``First pass: router markers 0, nets over an antenna ratio: 1 u_apb_slave/_096_`` and ``The metal-only ECO's
       routing is not clean: 0 markers, 1 antenna violations, 0 touched nets without wires``

On the same lightest-copy input with the mending pass in place, the net over the ratio was routed again on Metal4 and
Metal5 and the stage passed: ``Router markers: 0, antenna violations: 0, mended nets: 1, touched nets without
wires: 0``. So the mending pass, which the real change did not need, has mended one net once.

The edit stage's own check that no cell changed (``check_cells_unchanged``) and the final stage's spare count were
not given a bad input of their own; the DEF gate above covers the cells again on the final layout.

Sign-off
--------

The partition was signed off again in this build (``signoff run signoff/tic_channel.toml -j 6 --release``):
``SIGNOFF PASS tic_channel: 30 passed``. The top's configuration holds the base by [frozen] (base layers, ports, pins,
outline and the clock tree, with the flag flip-flop as the one added sink under except), and its files.synth is the
new RTL's synthesis. Its sign-off at the release bars, ``signoff run signoff/tic_top.toml -j 8 --release``, after
``signoff run signoff/tic_top.toml --only exceptions --record`` had renewed the excepted-endpoint figure:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 210 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  lvs          13 of 13 items passed, 1072 s
   PASS  equiv        6 of 6 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1167 s
   PASS  rtl          6 of 6 items passed, 1180 s
   SIGNOFF PASS tic_top: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, this build
   * - setup slack, worst mode and corner
     - +0.263 ns (func_h slow)
     - +0.262 ns
   * - hold slack
     - +0.067 ns (scan_shift fast)
     - +0.068 ns
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 36
   * - timed endpoints, of them under exceptions
     - 35,728, 7,463
     - 35,734, 7,466
   * - cell area, wire, power
     - 657,490 um2, 5.24 m, 167.7 mW
     - 657,490 um2, 5.24 m, 167.7 mW

The six new endpoints are the flag flip-flop's D and RESET_B in the three modes; the three new ones under exceptions
are its RESET_B, timed from ``rst_apb_n`` by the reset pins' delay bound. Two earlier runs of the same configuration
failed for causes outside the layout: the first ran beside the partition's sign-off and read no partition report yet
(levels failed, and power counted the partitions at 0 mW, 37.9 mW in all), and both compared the excepted endpoints
with release 1.1's record.

The project's own checks on the revised top (``make flat-timing clock-report sim-scan-tic_top check-floorplan-final
views check-views sim-band-switch metal-eco-xor metal-eco-sim`` and, on the placed and synthesized netlists, ``make
sim-reset-x sim-scan-tic_channel check-sram-inputs-tic_channel check-sram-inputs-tic_top check-floorplan``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode at both corners
     - ``PASS no negative slack`` six times; clk_smp setup +0.262 ns and hold +0.259 ns at func_h slow
   * - clock report from the ADC clock pins
     - func_h 4.537 and 0.403 ns (slow), 1.997 and 0.230 ns (fast); func_l 4.529 and 0.403 ns (slow), 1.992 and 0.230
       ns (fast), each ``PASS`` against 5.1 and 0.7 ns, as in release 1.1
   * - scan flush
     - ``scan_shift_sim: PASS tic_top: 30 chains flushed``; the flag flip-flop is on none of them
   * - floorplan and scan check, final top
     - ``ok   spare_apb_sdfrbpq_1_0 on no chain: flag flip-flop smp_reset_seen of the metal-only ECO, left off the
       chains because stitching it in would move scan nets of the release 1.1 layout``; ``ok   25 spare flip-flops on
       no chain, every input tied``; ``Floorplan check of tic_top: passed``
   * - four-state reset simulation
     - ``RESET X PASS`` on the synthesized netlist of the new RTL. At the flow of commit 158bbdc it did not elaborate
       on the final netlist, because its testbench named hierarchical signals that the flat netlist lacks; see
       Checks beyond sign-off for its run there
   * - register reads over APB (``make metal-eco-sim``)
     - base: ``id_read_sim: PASS: every read as expected, ID 0x54494301``; revised top: ``PASS``, ID 0x54494302,
       STATUS 0x11 while the clk_smp side is in reset, 0x10 after it, and 0x00 after a write of 0x10
   * - band-switch simulation
     - the same figures as release 1.1: no phase at a switch shorter than in steady band H, the bound of 4.2015 ns
       failed by steady band H itself (4.1641 ns at the band mux output, slow), output correct 41 (slow) and 42
       (fast) cycles after each switch (signoff/pending)
   * - views and their read-back
     - ``check_views: 105 passed, 0 failed``, as in release 1.1

Checks beyond sign-off
----------------------

These ran on the revised GDS and netlist of the build in steps (GDS digest with the dates zeroed
9dd4fa43654ad49d6cf8cefbb596b5ab8cb1ff4237817c949be3db40380e50d1), beside the release run.

The kit's DRC with its extra rules ran to its end. A scratch configuration that includes signoff/tic_top.toml and sets
``[decks] extra_rules = true`` was run with ``signoff run ... -j 3 --only drc``:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 2724.31 seconds
   PASS  drc          3 of 3 items passed, 3396 s

The extra deck (sg13g2_maximal.drc) ran in six parts beside the wells, front-end and metal parts, each with no marker,
and the whole check took 56 minutes 39 seconds. The partition is a black box in it, so its GDS (equal to release
1.1's by digest) was given the same check with the extra rules through signoff/tic_channel.toml: ``PASS  drc  3 of 3
items passed, 810 s``, each of the six extra parts with 0 errors.

The stricter copy of the kit's antenna deck (Top back end, section Antenna probe beyond sign-off) took 26 minutes 41
seconds and found the same two nets as on the release 1.1 top, at the same ratios: the bin SRAM's ``A_DIN[47]`` at a
cumulative 205.91 from Metal3 and the divider mux input at 200.32 from Metal4. No other net is over the limit, so the
36 touched nets add none.

The four-state reset simulation now also runs on the flat final netlists (``make sim-reset-x-final``, commit 43b8222).
Its bench leaves out its hierarchical diagnostics when ``FLAT_NETLIST`` is defined. On the revised top and the
partition it gave ``RESET X PASS`` in 28 s. With the ``RESET_B`` pin of apb_pready's flip-flop tied high in a copy of
the netlist it gave ``RESET X FAIL`` (11 unknown outputs, the last at 10.0 ns).

Masks
-----

``make metal-eco-xor`` XORs the revised GDS with the base's, flat, layer by layer (698 s on 4 threads):

.. code-block:: text

   base_layer_xor: layer 8/0 Metal1: 21 XOR polygons, 0 texts differ, differs
   base_layer_xor: layer 10/0 Metal2: 265 XOR polygons, 0 texts differ, differs
   base_layer_xor: layer 30/0 Metal3: 184 XOR polygons, 0 texts differ, differs
   base_layer_xor: layer 50/0 Metal4: 61 XOR polygons, 0 texts differ, differs
   base_layer_xor: layer 67/0 Metal5: 24 XOR polygons, 0 texts differ, differs
   base_layer_xor: metal and via masks that differ: 9 of 13: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   base_layer_xor: PASS: 10 base layers equal (698 s)

The revision costs nine masks, Metal1 to Metal5 and Via1 to Via4 (Via1 53, Via2 293, Via3 80 and Via4 36 XOR
polygons). TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and so is every base layer, Cont included. Metal1
differs only where the router reached a spare's or an old pin, since no touched net runs on Metal1.

Not done
--------

- The build in steps ran on one build folder, across commits whose changes to the stage scripts each caused the
  affected stages to run again. The release run above replaced it as the release's evidence.
- The first start of the kit's DRC with its extra rules on the revised GDS was stopped by the end of a session, 42
  minutes in. Its second start ran to its end (Checks beyond sign-off).
- The lightest-copy input with the mending pass in place was run by hand with the stage's commands, not by a target.
- Only the first build's layout was checked by sign-off before the held shapes were mended, so the two gaps in the
  held shapes were found by sign-off, not by the stage's own gates. The stage's gates compare DEF text, and a touched
  net's clearance to held shapes is left to the router and to sign-off's routing check.
