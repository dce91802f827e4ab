Thuban-TIC integration
======================

``tic_top`` is delivered as a hard block with one supply (VDD, VSS). The four partitions sit in a row along its south edge
and the three top SRAMs in the north strip, and every signal pin is on the west, east or north edge. Release 1.0's block
measured 4,745 x 1,718 um, and release 1.1's and later ones measure 4,745 x 1,688 um, as the specification (section
Floorplan) derives, with the same pins, partitions and SRAMs. Release 1.3, the current release candidate, is laid out
afresh from its RTL, and its sign-off is given under Sign-off status. Release 1.1's release run (commit 2ef05af, Top
back end, section Release 1.1 run) signed both levels off at the release bars. Its top setup and hold slack are +0.263
and +0.067 ns, its clock insertion delay and skew from the ADC clock pins 4.537 and 0.403 ns at the slow corner in
func_h, and its power on sign-off's workload 167.7 mW. Unless a figure names release 1.1 or 1.3, the measured figures
in this document come from release 1.0's release run, one ``make signoff`` with the release bars in a clean checkout
at commit 60312c6 that built the partition and the top from an empty build folder and signed both off (Closure round,
section Partition bench at a release). It built the fifth final top and the resized partition again, with the same
figures as the first release run at commit a42bef5, and this document calls its top the release top.

Ports and registers are described in the Thuban-TIC interface, and the reasons behind the rules below are in the
specification.

Pins
----

Signal pins are placed in rows at a pitch of about 1.44 um. The LEF abstract gives their exact positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order along the edge
     - Place
   * - west
     - Metal3
     - ``clk_adc_h``, ``clk_adc_l``, ``adc_marker``, ``adc_data[0]`` to ``adc_data[47]``, south to north
     - centred on the mid-height of the north strip, beside the capture registers
   * - east
     - Metal3
     - ``out_marker``, ``out_data[0]`` to ``out_data[31]``, ``out_clk``, ``out_data[32]`` to ``out_data[63]``, south to
       north
     - centred on the mid-height of the north strip, beside the output registers
   * - north
     - Metal4
     - ``rst_smp_n``, ``clk_scan``, ``test_mode``, ``scan_en``, ``scan_in[29]`` to ``scan_in[0]``, ``scan_out[29]`` to
       ``scan_out[0]``, west to east
     - ending 20 um west of the SRAM row
   * - north
     - Metal4
     - ``clk_apb``, ``rst_apb_n``, the single APB controls, ``apb_paddr``, ``apb_pprot``, ``apb_prdata``, ``apb_pstrb``,
       ``apb_pwdata``, ``stat_band``, ``stat_busy``, ``stat_marker_error``, ``stat_smp_reset``, west to east
     - starting 20 um east of the SRAM row
   * - south
     - 
     - none
     - 

The order of the north pins within a bus (highest bit to the west) is that of the release top. The block's signals
route on Metal2 to Metal5, and the abstract carries obstructions on Metal1 to Metal5 and TopMetal1.

Supply
~~~~~~

VDD and VSS are TopMetal2 straps, 5.0 um wide, that run east to west across the whole block with a pitch of 75.6 um for
each net, the two nets interleaved. They are the block's only supply pins, and they reach the west and east edges, where
your grid joins them. Every SRAM supply pin, the array supply included, is on VDD or VSS inside the block.

The specification gives the block 3% of the supply as static drop per rail, measured from the TopMetal2 pins, of which 2%
falls inside a partition and 1% in the top's own grid. The top passed sign-off's IR drop check (limit 1%) in the release
run, and the partition passed its own (limit 2%) in the same run. The drop in your grid up to the
TopMetal2 pins is not part of that 3%, and the block sets no figure for it, so it must fit whatever your chip's budget
leaves above 3%. Sign-off's power check passed on its simulated workload at 8.403 ns: 167.8 mW, each partition
counting 32.45 mW from its own bench's workload. That workload drives full-scale random samples on all four lanes in
every cycle through accumulations and sweeps, so the figure is an upper one. Under the top's workload signal each
partition drew 22.21 mW and the block 126.8 mW (first release run).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
     - Use
   * - ``clk_adc_h``
     - in, west
     - 8.403 ns (119.00 MHz)
     - the ADC's divided clock, band H
     - clk_smp in band H
   * - ``clk_adc_l``
     - in, west
     - 11.357 ns (88.05 MHz)
     - the ADC's divided clock, band L
     - clk_smp in band L
   * - ``clk_apb``
     - in, north
     - 20.0 ns (50 MHz)
     - your APB clock, asynchronous to the ADC clocks
     - APB slave and the bridge's APB half
   * - ``clk_scan``
     - in, north
     - 40.0 ns (25 MHz)
     - the tester
     - clk_smp and the APB registers while ``test_mode`` is high
   * - ``out_clk``
     - out, east
     - that of clk_smp
     - clk_smp, forwarded beside the data
     - your capture clock for ``out_data`` and ``out_marker``

The band mux selects clk_adc_h or clk_adc_l as ``CTRL.band`` asks, and the test mux then selects clk_scan when
``test_mode`` is high. The result is clk_smp, which clocks the partitions, the top's data path, the estimator and the
register file. It is not a pin.

Both ADC clocks must run at all times, because the band mux takes its select through synchronizers on each of them. Run
``clk_scan`` as well while both resets are asserted at power-up. The test mux settles its clk_scan side only on falling
edges of ``clk_scan``, and it passes the band clock only once that side is off. With ``test_mode`` low, ``clk_scan`` may
stop once the power-up reset is released.

Capture ``out_data`` and ``out_marker`` on the rising edge of ``out_clk``. The output budget counts from the ``out_clk``
pin, so it holds whatever the block's insertion delay, and your receiver follows a band switch without being told of it.
At the pins the data changes no earlier than the ``out_clk`` edge, and that is all the hold margin the block gives. Route
``out_clk`` with the data, because any delay that your wiring adds to ``out_clk`` beyond that of a data bit adds to your
receiver's hold requirement. In test mode ``out_clk`` carries clk_scan.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The specification holds the sample clock's insertion delay from the ADC clock pin within 5.1 ns and its skew within 0.7 ns
over every clk_smp register and SRAM clock pin of the top and the four partitions. The clock report across the hierarchy
(``make clock-report``, run by the release run) measured them on the release top with the resized partition.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion delay, most (ns)
     - Skew over the tree's sinks (ns)
     - Result
   * - func_h slow
     - 4.783
     - 0.461
     - pass
   * - func_h fast
     - 2.082
     - 0.252
     - pass
   * - func_l slow
     - 4.773
     - 0.461
     - pass
   * - func_l fast
     - 2.079
     - 0.252
     - pass

The report covers the functional modes only. In scan_shift, sign-off's clock check found the clk_scan port skew met.

Port budgets
------------

The block is timed with an ``sg13g2_buf_4`` driving every input and 20 fF on every output, a setup uncertainty of 0.25 ns
(0.34 ns in func_l), a hold uncertainty of 0.05 ns and derates of 0.95 and 1.05. The APB and scan budgets count from the
mean arrival of their clock at the block's own registers, so clock your APB master and your scan interface to meet that
arrival. The ADC and output budgets count from the clock pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Against
     - func_h
     - func_l
     - scan_shift
   * - ``adc_data``, ``adc_marker``
     - the band's ADC clock at its pin
     - valid 0.6 to 3.4 ns after the edge
     - valid 0.6 to 4.5 ns after the edge
     - not timed
   * - ``out_data``, ``out_marker``
     - ``out_clk`` at its pin
     - 4.2 ns left to you before the next edge, hold 0 ns
     - 5.7 ns left to you, hold 0 ns
     - not timed
   * - APB inputs
     - clk_apb at the registers
     - arrive 0 to 9.0 ns after the edge
     - same
     - not timed
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``stat_*``
     - clk_apb at the registers
     - 9.0 ns left to you, hold 0 ns
     - same
     - not timed
   * - ``scan_en``, ``scan_in``
     - clk_scan at the registers
     - ``scan_en`` held low
     - ``scan_en`` held low
     - arrive 0 to 18.0 ns after the edge
   * - ``scan_out``
     - clk_scan at the registers
     - not observed
     - not observed
     - 18.0 ns left to you, hold 0 ns
   * - ``rst_smp_n``, ``rst_apb_n``
     - asynchronous
     - bounded at 8.0 ns from the pin inside the block, no hold check
     - same
     - same
   * - ``test_mode``
     - static
     - 0
     - 0
     - 1

Keep ``test_mode`` static and change it only while both resets are asserted. The APB clock's test mux is a plain kit
multiplexer with no glitch protection.

Latency
-------

The corrected stream leaves the output pins exactly 11 clk_smp cycles after its input reached the ADC pins, in both bands
(specification, section Pipeline and latency, limit 14). That is 92.4 ns in band H and 124.9 ns in band L. The sign-off
bench (``signoff run signoff/tic_top.toml --only bench``) measured it on the RTL: run ``workload`` found 11 cycles in band
H by marker and by data, and run ``band_switch`` compared the band L outputs with their inputs 11 cycles back. The bench
also passed in the release run's whole sign-off of the top.

Reset
-----

Both resets are active low and may be asserted and released asynchronously. Inside the block each passes a synchronizer
in every clock domain that it clears, which applies it on that domain's next clock edge and releases it on the second
edge after the pin, so you need not synchronize either edge. A reset of both stops clk_smp and is applied at once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Minimum low time
   * - ``rst_smp_n`` alone
     - clk_smp and clk_apb
     - 200 ns
   * - ``rst_apb_n`` alone
     - clk_apb and clk_smp
     - 200 ns
   * - both together
     - the above, and the clock muxes' own on clk_adc_h, clk_adc_l, the band clock and clk_scan
     - 200 ns

What each reset clears and keeps is listed in the specification, section Resets. At power-up:

1. Hold ``test_mode`` and ``scan_en`` low, assert both resets, and start all four source clocks.
2. Keep both resets asserted for at least 200 ns with the clocks running. clk_smp and ``out_clk`` are undefined for up to
   40 ns after both resets first assert.
3. Release both resets. The APB slave accepts no transfer during its two-cycle release.
4. Wait until ``STATUS.smp_reset`` (or ``stat_smp_reset``) reads 0. Bridged registers can answer with PSLVERR until
   then, and never after it until the next reset (Thuban-TIC interface, section APB transfers).
5. Write a nonzero value of your own to SCRATCH. Load the harmonic lists and the delay table, which are undefined at
   power-up and survive every later reset, then the turn lengths, MEASURE, STEP, EMPTY, any stored coefficient banks of
   both bands, ``COMMAND.apply`` and CTRL. Check PSLVERR on every bank write and on ``COMMAND.apply``.
6. Clear ``STATUS.smp_reset_seen`` by writing 0x10 to STATUS with PSTRB[0] high.

Before step 6 ``STATUS.smp_reset_seen`` reads 1 or 0 depending on the order in which the resets were released
(specification, section Resets). The procedure is the same either way.

The harmonic lists and the delay table survive a later reset of both with the pins asserted in either order or
together, and the order needs no lead of one pin over the other (specification, section Resets).

After ``rst_smp_n`` is released, ``out_data`` carries zeros for 11 output cycles while the pipeline refills. The bench's
bring-up holds both resets for 300 ns with every clock running and releases them together, except in runs
``smp_reset`` and ``apb_reset``, which release ``rst_smp_n`` 100 ns after ``rst_apb_n``. It then polls
``STATUS.smp_reset`` before its first access, and expects ``STATUS.smp_reset_seen`` to read 1 in those two runs and 0
in the others.

While the block runs, read ``STATUS.smp_reset_seen`` and SCRATCH each time you poll STATUS. A flag of 1 means that the
clk_smp side has been reset since you last cleared it, so the banks of both bands are back at identity and any
measurement has been aborted. In functional mode the flag records every ``rst_smp_n`` pulse of at least the minimum low
time, however short the pulse is against your polling interval. In test mode it can miss a pulse (specification, section
Resets). To recover, wait for ``STATUS.smp_reset`` to read 0, write both bands' banks, write ``COMMAND.apply`` so that
the active band's bank reaches the stream at the next marker, and clear the flag. These are steps 4 to 6 of power-up for
the banks alone, and the window below applies to them as well. The other band's bank is loaded at the next band switch.

``rst_apb_n`` clears the flag. A clk_smp reset that came before or with an ``rst_apb_n``, and that you had not yet read,
then leaves the flag at 0 although the banks are at identity. ``rst_apb_n`` also clears SCRATCH, so SCRATCH reading 0
is your sign of an APB reset. Repeat power-up steps 4 to 6 in full after it, the banks included. What else
``rst_apb_n`` clears is listed in the specification, section Resets.

The clear in step 6 erases the record of every clk_smp reset before it. A ``rst_smp_n`` pulse between your first bank
write in step 5 and the clear returns the banks to identity, and the clear then hides it. A bank write or
``COMMAND.apply`` made during the pulse gets PSLVERR, and you then load the banks again from step 5. A pulse that falls
wholly between two of these writes gives no PSLVERR, and it is lost. If your system cannot accept that window, clear
the flag first instead. After step 4, write 0x10 to STATUS, load as in step 5, and then read STATUS. While bit 4 reads
1, wait for ``STATUS.smp_reset`` to read 0, clear the flag, load the banks again and read STATUS once more. A 0 means
that no reset fell after the last clear, so the load stands.

Band switch
-----------

1. Keep both ADC clocks running, and set the new band's turn length and harmonic list beforehand.
2. Write ``CTRL.band`` with the new band, keeping ``cal_enable`` and ``fill_balanced`` as they were.
3. The band mux stops the old clock on one of its falling edges, and only then starts the new one on a falling edge of
   the new clock, so a switch makes no clk_smp phase shorter than those of steady band H (half a period of clk_adc_h
   in the RTL). The new band's coefficients are applied at once. A measurement in progress is aborted and counted in
   ``MEAS_STATUS`` bits 31:24 if its bank update is not yet written, and its bank is left as it was. Otherwise it is
   counted as completed in bits 15:0, and its band's updated bank is applied when you switch back.
4. Deliver ADC data on the new clock within 64 cycles of its first edge. The output is correct from 64 cycles after that
   edge on, and you discard what comes before.
5. Read ``STATUS.band`` or ``stat_band`` to confirm the band in use. ``stat_band`` may lag by up to three clk_apb cycles.
6. Once one turn of the new band has passed after step 4, clear ``MEAS_STATUS.marker_error`` by writing 0x00020000 to
   MEAS_STATUS with PSTRB[2] high. The first marker of the new band can set it (specification, section Marker faults).
7. Write ``CTRL.band`` again only once the output of this switch is correct, and at least 2 us after the write that
   started it.

The bench's run ``band_switch`` switches H to L and back with data running, on the RTL. Its last mismatch came 42 cycles
after the new clock's first edge, and its shortest clk_smp phases were 4.201 ns high and 4.202 ns low. ``make sdf`` writes
the routed delays of the final database at the slow and fast corners, and ``make sim-band-switch`` runs the same switch on
the final netlist with them. Its result on the release top, from the release run, is listed under Sign-off
status.

The simulation carries the default arc of every cell, every interconnect delay between cells and into the partition
pins, the SRAMs' clock-to-output delays and the partitions' internal delays from their own SDF. The partition's SDF
sees the boundary that its constraints give (an sg13g2_buf_4 on each input and 20 fF on each output), and each SRAM
output bus takes one delay for all its bits. Conditional arcs, timing checks (Icarus evaluates none), interconnect delays
to the output ports and the arcs of the partition's timing model in the top's SDF are not carried. The simulation prints
the same three lists as it runs.

Test mode and scan
------------------

``test_mode`` high selects clk_scan for clk_smp and for the APB registers, and it takes every reset synchronizer out of
the path, so both reset pins act directly on the registers. Only shift is constrained (mode scan_shift). The repository
holds no capture patterns.

There are 30 chains, each with its own ``scan_in`` and ``scan_out`` bit, and no chain crosses a partition boundary.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Flip-flops in the release top
   * - 0
     - the top's APB clock registers
     - 139
   * - 1 to 5
     - the top's sample clock registers
     - 663 or 664
   * - 6i + 6 to 6i + 11
     - chains 0 to 5 of partition i (``u_channel0`` to ``u_channel3``)
     - 321 or 322

Every chain shifts on the rising edge of clk_scan (specification, section Scan), so the longest chain of the release
top takes 664 cycles to load or unload. To shift:

1. Hold both resets low, set ``test_mode`` and ``scan_en`` high with all source clocks running, and keep the resets low
   for at least 200 ns.
2. Release both resets and wait eight clk_scan cycles.
3. Drive ``scan_in`` within 0 to 18.0 ns after each rising edge of clk_scan, and strobe ``scan_out`` from 22.0 ns after
   the edge until the next edge. Both times count from clk_scan's mean arrival at the registers, as the budgets do.

``make sim-scan-tic_top`` flushes a pattern through all 30 chains of the final netlist with this sequence, and it passed on
the release top in the release run.

Views
-----

``make views`` builds every view from the final databases of both levels, and ``make check-views`` reads them back. Nothing
under ``build/`` is committed. The Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C).

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Target
   * - GDS
     - layout of ``tic_top``
     - ``make views``
   * - LEF abstract
     - signal pins on their edge and layer, TopMetal2 supply pins, obstructions on Metal1 to Metal5 and TopMetal1
     - ``make views``
   * - Liberty
     - func_h, func_l and scan_shift, each at slow, typical and fast
     - ``make views``
   * - netlists
     - final netlists of ``tic_top`` and ``tic_channel``
     - ``make views``
   * - SPEF
     - both levels, one file per corner
     - ``make views``
   * - SDC
     - stand-alone constraints for each mode
     - ``make views``
   * - SDF
     - routed delays at slow and fast, for the band switch simulation
     - ``make sdf``, then ``make sim-band-switch``

The flat timing of the hierarchy (``make flat-timing``) meets every mode at both corners, with 0.028 ns less hold slack
than the top's own sign-off on the partitions' views, so time the block flat in your chip from the netlists and SPEF
of both levels. The stand-alone SDC of each mode gives the block's
clocks, case analysis and timing exceptions for that.

Sign-off status
---------------

Release 1.2 (commit 4fa62b4) is the last release whose layout is signed off, with SIGNOFF PASS at both levels in its
release run (30 checks for the partition, 32 for the top). Release 1.3 changes the RTL of the top, so its top has a
layout of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Run
   * - ``tic_channel``
     - SIGNOFF PASS, 30 checks, setup +0.396 ns and hold +0.046 ns
     - ``signoff run signoff/tic_channel.toml -j 4 --release`` in all four release runs of release 1.3, on the partition
       whose GDS equals release 1.1's by digest, laid out again from an empty build folder in the fourth
   * - ``tic_top``, first release run (commit c61f684)
     - SIGNOFF FAIL, 30 checks passed and electrical failed: one output net's slew, 2.542 ns against 2.507 ns at the
       slow corner. Its sample clock reached the top's registers 5.403 ns after the ADC clock pin at the slow corner,
       against the 5.1 ns of section Clocks above
     - ``signoff run signoff/tic_top.toml -j 7 --release``
   * - ``tic_top``, second release run (commit 732d647)
     - SIGNOFF FAIL, 29 checks passed, crossings and mutants failed. Setup +0.094 ns and hold +0.087 ns in every mode
       at both corners, electrical met, and the sample clock at the top's registers 4.071 ns after the ADC clock pin
     - the same
   * - ``tic_top``, third release run (RTL of commit 0638274, flow of commit 8b5b188)
     - SIGNOFF FAIL, 30 checks passed, mutants failed (25 of 30 against 26). Setup +0.012 ns and hold +0.096 ns in
       every mode at both corners, crossings and electrical met, and the sample clock at the top's registers 4.163 ns
       after the ADC clock pin
     - the same
   * - ``tic_top``, fourth release run (RTL of commit 0638274, flow of commit a35db2a)
     - SIGNOFF FAIL, 30 checks passed, mutants failed (25 of 30 against 26). Setup +0.125 ns and hold +0.092 ns in
       every mode at both corners, crossings and electrical met, and the sample clock at the top's registers 4.518 ns
       after the ADC clock pin
     - the same

Release 1.3's top is not signed off: its design bench catches 25 of 30 mutants against the bar of 26, and one of the
five that it misses changes no output, which the sign-off command's proof does not decide. Until it is, use release
1.2's top. The fourth release run carries the two RTL mends that followed the first, the edge copy that takes the
reset synchronizer's last stage, a clock trunk driven from beside the test mux, a repair of the output ports' nets
in each ECO round, and a sample clock tree that keeps the duty cycle from the band mux output on (Release 1.3,
sections Mends after the release run, Second release run, Third release run and Fourth release run).

On release 1.2's top the band-switch netlist simulation with routed delays stays open in the pending list: its
shortest phase is 4.1641 ns at the band mux output and 4.1648 ns at a partition's clock pin (slow) against 4.2015 ns,
as in steady band H, and the output is correct 41 cycles after each switch (42 at fast), in ``make sim-band-switch``.
At a release the mutants' bar binds to the design's own bench. On release 1.3's mended RTL the top's bench catches 25
of 30 against the bar of 26 of 30, with one survivor that changes no output (signoff/pending), and the partition's
own bench catches 28 of 30 of its mutants (Closure round, section Partition bench at a release).
