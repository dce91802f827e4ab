Thuban-TIC design review
========================

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it. Each finding
below comes with the case that fails, and each names the test or run that now covers it. Bench runs are named by their
``+test`` argument of ``tb/tic_top_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The FIR window had no samples of cycle k-1. Partition 0 needs x(4k-2) and x(4k-1), which are lanes 2 and 3 of the
       previous cycle, and at 7 taps one cycle's outputs span 10 samples.
     - high
     - Raw samples of cycles k-1, k and k+1 are kept, and the window is formed one cycle late.
     - bench ``impulse`` (an impulse at x(4k-2) appears in y(4k) with the weight of tap -2); model self-test at 3, 5 and 7 taps
   * - R2
     - An update mixed two coefficient sets in about 16 outputs per lane, because a sample corrected once sits in five
       windows and the taps switched three stages after the gains.
     - medium
     - Every window sample is corrected with the output's set, and an apply tag travels with the data.
     - bench ``apply_step`` (lane 1 gain 1.0 to 1.25, an offset and the taps at one marker, every output compared)
   * - R3
     - Bin sums kept across measurements and a stepped update form a double integrator, so a 1% gain error at step 1/4 still
       swings by 1% after 40 measurements.
     - medium
     - Records and bin sums are cleared at the start of each measurement.
     - bench ``converge_gain`` (1% gain error, residual below 0.05% within 40 measurements)
   * - R4
     - The solver assumed every lane sees the same fill. Four bunches 248 buckets apart in L = 992 all fall in lane 0, so
       magnitude equalization drives lanes 1 to 3 to saturation, and m = 0 reads a fill step as a 19-code offset.
     - high
     - Gain and skew come from the lane bins at listed harmonics, lanes below a programmed fraction of the strongest are
       left out, and offsets come from a programmed range of empty buckets.
     - bench ``converge_bunches`` and ``converge_train`` (gains bounded, offsets within 0.5 code)
   * - R5
     - An APB reset alone in band L cleared the band select to H, so clk_smp switched to 119 MHz while the ADC kept
       88.05 MHz, and the turn lengths were lost.
     - high
     - The band select and the turn lengths are cleared only while both resets are asserted.
     - bench ``apb_reset`` (band L stream with ``rst_apb_n`` pulsed alone: period and stream unchanged)
   * - R6
     - Case analysis on the band register does not pass through the mux's synchronizers, so both ADC clocks reached the
       clk_smp registers in every mode. The test mux had the same fault.
     - medium
     - All four source clocks are defined in every mode, with case analysis on the gating cells' enable pins.
     - ``signoff run --early`` on every level in CI, and the crossings check of the first full run
   * - R7
     - A band switch during accumulation mixed H revolutions of 1,024 buckets with L revolutions of 512 and updated the L
       bank from the mix.
     - medium
     - A band switch aborts the measurement, and the next one starts at the first marker of the new band.
     - bench ``band_abort`` (the L bank is unchanged until a full L measurement ends)
   * - R8
     - Bin sums wrapped at n = 16, L = 4,096, and lost 60 dB images at n = 0, L = 64 under any fixed shift.
     - medium
     - Correlator sums are normalized by their sample count with rounding, and the bin add saturates.
     - model self-test at n = 16, L = 4,096 and at n = 0, L = 64
   * - R9
     - The top SRAMs were placed mirrored, which turned their bottom-edge pins toward the die's north edge, away from 324
       nets that must reach the estimator.
     - medium
     - The top SRAMs are placed R0, pins facing south.
     - the CI floorplan check of macro orientation, and global route of ``tic_top``
   * - R10
     - Sizing the partition core from the first synthesis at 52% ends at 58 to 60% once scan, the tree and repairs are in.
     - medium
     - The core is sized from the expected final area, about 1.3 times the synthesized area, and 52% is measured on the
       final placed design without fill.
     - the CI floorplan check on the placed partition, and the utilization script on the routed one
   * - R11
     - The top's unit estimates summed to about 10,800 cells, not 12,000, and the plan misread the locked cell count.
     - low
     - Unit estimates add up. The locked count is twice the estimate, and sign-off allows 1.5 times that.
     - per-module cell counts of the first synthesis against the unit table, in the runs record
   * - R12
     - The band mux's synchronizers are falling-edge registers on the raw ADC clocks, so "capture registers first" could pull
       them into a chain that has no clock in scan_shift.
     - low
     - The mux synchronizers stay out of the chains. The capture registers headed theirs until they took the rising
       edge in test mode (C1).
     - the CI scan check of chain membership, and the scan shift simulation through every chain

Second review
-------------

A second reading of the plan against the requirements found the cases below. Each was checked on the design as it stands,
and the table gives the result.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Bucket b is always sampled by lane b mod 4, so an ideal ADC with 10% more charge in lane 1's bunches gives the same
       samples as a 10% gain error in sub-ADC 1. The loop would lower lane 1's gain and report equal charges.
     - high
     - Gains and skews are updated only while ``CTRL.fill_balanced`` says that the fill is lane balanced. Offsets, taken
       from empty buckets, are updated always.
     - bench ``unbalanced`` (ideal ADC, lane 1 bunches 10% heavier, ``fill_balanced`` = 0: gains and skews unchanged)
   * - S2
     - With lanes 0 to 2 filled and lane 3 empty, images formed from all four bins show a gain error of +1/3 on every
       filled lane, and the gains run to their limit.
     - high
     - The reference is formed only from lanes above the threshold, and a harmonic with fewer than two such lanes is
       skipped.
     - bench ``unbalanced`` (lane 3 empty over 16 measurements, gains within 0.2%); model self-test of the skip rule
   * - S3
     - The output was timed against clk_smp, whose phase no port gave the receiver. With 4.5 ns of insertion delay a
       receiver on clk_adc_h misses the 4.2 ns budget by about 1 ns, and it cannot see a band switch.
     - medium
     - clk_smp is forwarded on ``out_clk`` beside the data, and ``out_*`` are constrained against that port.
     - sign-off timing of ``out_*`` against ``out_clk`` in func_h and func_l at both corners
   * - S4
     - An asynchronous reset assertion just after a clock edge changed the SRAM address inside the macro's hold window,
       which could write a wrong delay-table entry that no later reset repairs.
     - medium
     - Registers that drive SRAM pins have no asynchronous reset and clear synchronously. The table survives every reset.
     - ``scripts/check_sram_inputs.tcl`` on each synthesized netlist; bench ``smp_reset`` reads the table back
   * - S5
     - At 3 taps the delay table needs only the 256x48 macro, which left the 256x32 macro without a function, while the
       harmonic lists took 1,536 flip-flops and their read multiplexers in the register file.
     - low
     - The harmonic lists are held in the 256x32 macro. They survive resets and are loaded by software.
     - bench ``resets_registers`` (harmonic list access), and the size check of sign-off
   * - S6
     - Floored update steps turn every small negative error into a whole step upward, so the gains of all lanes creep up
       together (0.6% over 200 measurements in the model).
     - medium
     - The update steps are rounded (round_sh).
     - model self-test of the bank update, and the bank sequences of every calibration run of the bench

Capture clocking in test mode
-----------------------------

The capture registers were moved to the rising edge in test mode (specification, sections Clocking, ADC capture window
and Scan), because scan_en reached them only 2 ns before their falling edge in shift and missed its setup by 0.543 ns
at sign-off (Top back end, section Third final top). A reviewer who had no part in the change read it against the
requirements and the changed specification, and ran small timing sessions on the kit's Liberty and an Icarus simulation
of the capture unit with the kit's cell models. The change itself was found equivalent in func_h and func_l, with the
timing sense resolved by case analysis and no exception missing. The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The kit has only a single-drive XNOR. Its rising output, the capture edge, passes the clock pin slew limit of
       150 ps at the typical corner with about 40 um of wire, and nothing placed it beside its register.
     - medium
     - Global placement puts each capture XNOR 5 to 27 um from its register, and the tree stage fails if one lies more
       than 40 um away after its port buffers are placed.
     - the tree stage's check; sign-off clock pin slew at typical
   * - C2
     - The flow's repairs hold test_mode low, so paths into the capture registers' scan inputs, same-edge paths in shift,
       got no hold repair, and shift hold already missed by up to 0.197 ns.
     - medium
     - The tree stage repairs hold once more in a session of its own on the scan_shift constraints, at both corners.
     - sign-off hold in scan_shift at slow and fast; flat timing in scan_shift
   * - C3
     - The ECO still repaired scan_en against 2 ns to the falling-edge capture registers, a requirement that no mode has
       any more.
     - medium
     - That repair step was removed.
     - sign-off setup in scan_shift at the scan-enable pins
   * - C4
     - No test clocks the capture registers with test_mode high: a netlist that tied the XNOR to the functional
       polarity would pass the bench and the equivalence check, which holds test_mode low.
     - medium
     - The bench's ``impulse`` run sets test_mode under both resets, drives ADC words on clk_scan and checks every
       output 12 clk_scan cycles later (one more than in function, since capture and retime take the same edge). With
       the XNOR tied to the functional polarity it fails (best lag 11). The scan shift simulation covers the netlist.
     - bench ``impulse``; ``make sim-scan-tic_top`` on the final netlist
   * - C5
     - test_mode reaches the capture clocks and the APB clock mux directly, so changing it while the clocks run gives
       runt pulses (seen in the reviewer's simulation) and a capture in mid-cycle.
     - low
     - The specification and the interface allow test_mode to change only while both resets are asserted.
     - specification, section Clocking
   * - C6
     - The scan scripts took any XNOR as a buffer on its A input.
     - low
     - They take only the capture unit's XNORs, which sit behind a wrapper of their own.
     - the CI scan check and the scan shift simulation
   * - C7
     - The XNOR adds 0.07 to 0.09 ns at the slow corner to the capture clock, which narrows the ADC hold margin.
     - low
     - Accepted: the capture registers stay inside the tree stage's 4.2 ns guard.
     - the ECO's ADC path report; sign-off ADC setup and hold in func_h and func_l

Top outline and spare cells
---------------------------

The north strip went from 520 um to 490 um and the top gained spare cells (specification, sections Floorplan and Spare
cells). A reviewer who had no part in the change read the changed sections against the requirements, and the run
record behind them (Top outline). The arithmetic of the outline and the track estimate was found right. The findings
follow, with the run that covers each. Where that run has not been made yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - No trial routed the 490 um strip cleanly: the trials stopped at the tree, on the partition's placed views, and
       their global routes allowed overflow (1,374 at 490 um after three iterations). Nothing was routed in detail.
     - high
     - The specification states that the outline stands only once the flow's own global route and detailed route
       of it are clean.
     - the routing stage at 490 um with the routed partition's views (30 iterations, no overflow allowed), then
       detailed routing and DRC: both clean in the release 1.1 run, whose sign-off passed DRC (Top back end, section
       Release 1.1 run)
   * - O2
     - The estimate leaves about 20 tracks in hand at the SRAM row, against about 140 at 520 um, for hold buffers,
       repeaters and later metal changes.
     - high
     - Stated in the specification. The release stays at the smallest strip that routes and signs off, and the strip
       goes up if the detailed route or the ECO runs out of tracks.
     - detailed routing and the ECO at 490 um; the release 1.1 run, where the ECO's two rounds routed to 0 markers
       and 0 antenna violations
   * - O3
     - The track estimate counts only the SRAM grid's straps against the layers' pitch; via stacks of the supply
       straps, pin access at the SRAM and partition pins and the clock routes are left out, and at 490 um the cuts read
       fewer wires (at most 1,581) than the estimate's capacity while overflow was still 1,374.
     - medium
     - Accepted as an estimate. It is bracketed by the trials at 450 um (overflow 24,861) and 490 um, and judged by
       the flow's global route.
     - congestion report of the routing stage at 490 um
   * - O4
     - The specification quoted about 1,700 crossing wires and a 30% density without saying where they were measured.
     - low
     - It now gives the range measured at the trials' cuts (1,480 to 1,713) and the density over the core's rows.
     - specification, section Floorplan
   * - O5
     - The goal of 7,500,000 um2 was missed, and none of the three attempts at 380 um cut the demand itself: most
       crossing wires are the estimator's own. The attempt without derating is a bound, not a usable setting.
     - medium
     - Listed as open in the README with its best figure (8,009,560 um2) and cause. A trial that groups the
       estimator beside its SRAMs was not run.
     - Top outline; README, Status
   * - O6
     - The 48-bit broadcast and the 64-bit returns share the strip's tracks and may detour, and the trials give only
       setup at placement in func_h; the trunk detour report was not run at 490 um.
     - high
     - The routing stage reports each trunk net's global route against its bounding box at every run.
     - trunk report of the routing stage at 490 um; sign-off timing in every mode and corner at the release 1.1 run
   * - O7
     - The placer's layer adjustments changed along with the strip, with no control run of 520 um on the new flow.
     - low
     - A 520 um run on the new flow (commit 2352766, light adjustments in the placer, spare cells) routed globally
       without overflow (Metal3 49.1%, Metal5 31.8%, 6.01 m of wire in 58 s).
     - Top outline
   * - O8
     - The number of spare cells was neither stated nor checked against a plan; the final stage only compares it with
       placement's own count.
     - medium
     - The spare record gives the count per cluster and in all from the placement at 490 um.
     - spare record of the run at 490 um; the final stage's count
   * - O9
     - The mix had no delay cell for a hold fix.
     - medium
     - Each cluster now holds a ``sg13g2_dlygate4sd3_1``. AND and OR come from NAND, NOR and inverters, a constant one
       from an inverter on a tie-low, and a flip-flop without reset from a spare one with its reset tied high.
     - Metal-only ECO trial: the ID revision changed from 0x01 to 0x02 in metal alone with a spare inverter on its
       tie-low (a constant one) and a spare mux with one input on its tie-low (an AND), every cell unchanged and the
       base layers equal by XOR. The delay cell was not used
   * - O10
     - No cluster seemed to cover the west end, which holds capture, the clock muxes and the reset synchronizers.
     - low
     - The first strip cluster stands inside the west end's region; the specification says so.
     - spare record and density map of the run at 490 um
   * - O11
     - Spare flip-flops with their clock and reset tied may read as unconstrained endpoints or break the structure,
       equivalence or crossing checks at sign-off.
     - medium
     - On a small database, sign-off's checks passed with tied spare gates and flip-flops, and a structure [[allow]]
       that named them failed as matching no finding. The top's own sign-off raised none either (structure 7 of 7,
       equivalence, crossings and constrained passed in the release 1.1 run).
     - sign-off of the top at the release 1.1 run; the floorplan and scan check leaves only tied spare flip-flops off
       the chains
   * - O12
     - "dont_touch, so that no ECO changes them" contradicts their use, and a spare flip-flop needs a clock leaf and the
       right reset within the tree's budgets, which nothing plans.
     - medium
     - The specification now says that an ECO lifts dont_touch from each spare it uses. Clock and reset for a spare
       flip-flop are left to that ECO.
     - Metal-only ECO trial: the ECO lifted dont_touch from the two spares that it used, and their tie net kept its
       mark. No spare flip-flop was clocked. The nearest clock leaf with room stands 122 to 221 um from the flip-flops
       of the APB, registers and estimator clusters, and within 100 um of 2 of the 26 (clk_smp only)
   * - O13
     - The names of the regular clusters and of the spare tie cells were not defined, so an ECO or the count could mix
       them with the flow's own tie cells.
     - low
     - The specification names them (``strip_<index>``, ``spare_<cluster>_tie_<index>``).
     - the final stage's count
   * - O14
     - Whether the partitions sit on the vertical track grid was not stated.
     - low
     - The floorplan places them on the 0.48 um track grid and the 3.78 um row grid; the specification says so.
     - the floorplan check and DRC of the routed top

Release 1.2 reset flag
----------------------

Release 1.2 adds ``STATUS.smp_reset_seen`` and raises the ID to 0x54494302 (specification, sections Resets and RTL
freeze). A reviewer who had no part in the change read the changed specification, interface and integration notes
against the requirements, the APB slave and the top's bench, and ran nothing. The findings follow, with the test or run
that now covers each. Bench checks named below are those of the run record Bench changes for release 1.2, and each new
one was seen to fail on a faulty copy of the APB slave. The RTL is kept as it is throughout, because release 1.2 is
built as a metal-only revision whose spare cells carry the flag's logic exactly as the RTL stands. F11 is the change
itself, and the specification's RTL freeze section cites it as the report that calls for the change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Software loads the banks and then clears the flag, as the integration notes asked. A ``rst_smp_n`` pulse that
       falls between two of the bank writes returns the earlier ones to identity without any PSLVERR, and the clear
       then erases its record. The notes placed the window only between the last load and the clear, and offered two
       procedures without saying which one applies.
     - medium
     - Load, then clear, stays the rule of power-up and recovery, as the change asks. The integration notes state the
       window from the first bank write to the clear, and have software check PSLVERR on every bank write and on
       ``COMMAND.apply``. Clearing first, loading and reading STATUS again, with a reload while bit 4 reads 1, is given
       as the option for a system that cannot accept the window.
     - bench ``smp_reset``: the power-up clear after the load, and PSLVERR on bridged writes during ``rst_smp_n``.
       Neither order is run with a reset inside the load. The loss in the window follows from the clear that F3's
       checks cover, and the clear-first order rests on the set between two polls that F11's check covers
   * - F2
     - ``rst_smp_n`` sets the flag, and an ``rst_apb_n`` before software's next poll clears it, so the flag reads 0
       with the banks at identity. Both pins released together, or ``rst_apb_n`` last, give the same. The notes said
       only that ``rst_apb_n`` leaves the banks as they were.
     - medium
     - The specification and the notes say that the flag is no record across ``rst_apb_n``. Software keeps a nonzero
       value of its own in SCRATCH, which ``rst_apb_n`` clears, and after SCRATCH reads 0 it repeats power-up steps 4
       to 6 with the banks. The interface lists the case under Requests that meet.
     - bench ``smp_reset``: ``STATUS after rst_smp_n and then rst_apb_n, smp_reset_seen cleared``, with SCRATCH 0 and
       a bank gain at identity (fails on a slave whose flag survives ``rst_apb_n``); ``resets_registers``: STATUS 0
       after both resets released together, and after ``rst_apb_n`` released 100 ns after ``rst_smp_n``
   * - F3
     - A write of 0x10 is set up in the last cycle in which ``STATUS.smp_reset`` is 1 and completes in the first
       cycle in which it is 0. The RTL decides in the setup cycle and keeps the flag, while a model built on the
       access phase would clear it. A write set up as a reset begins clears the flag, which is set again one cycle
       later. Neither meeting was described.
     - medium
     - The interface states once that ``STATUS.smp_reset`` in the write's setup cycle decides, that a clear takes
       effect at the end of that cycle, and that a 1 sets the flag again from the next cycle on. Requests that meet
       has a row for a clear at the end of a reset and one for a clear as it begins.
     - bench ``smp_reset``: the five writes around the release, and the five writes of 0x10 around the start of a
       reset, the one set up in the cycle in which ``rst_smp_n`` asserts included (fails on a slave that applies the
       clear one cycle later over a set taken on the rising edge of ``STATUS.smp_reset``)
   * - F4
     - The interface gave bit 4 a reset value of 0, which a register-reset check would expect after power-up, while
       the specification requires 1 when ``rst_smp_n`` is released well after ``rst_apb_n``.
     - low
     - The Reset column reads 0 while ``rst_apb_n`` is asserted, then set by the order of release, with a note that
       points to the specification.
     - bench, every run: STATUS after power-up (1 in ``apb_reset`` and ``smp_reset``, 0 in the other ten);
       ``resets_registers``: 0 after ``rst_apb_n`` released last
   * - F5
     - Two pins released in one clk_apb cycle, but inside a flip-flop's setup and hold window, can release their
       synchronizers an edge apart, so the flag can read 1 where the specification said 0. The bound was given as
       20 ns, and in test mode clk_scan (40 ns) runs the APB side with no synchronizers.
     - low
     - The specification gives the rule in functional mode by the edges at which the two synchronizers take their
       releases: 1 when ``rst_smp_n`` is released more than one clk_apb period plus that window after ``rst_apb_n``,
       0 when both are released in one cycle outside the window or ``rst_apb_n`` later by more than it, and either
       value in between.
     - bench: ``rst_smp_n`` 100 ns after ``rst_apb_n`` at power-up (1), both together (0), and ``resets_registers``
       with ``rst_apb_n`` 100 ns after ``rst_smp_n`` (0, fails on a slave whose ``STATUS.smp_reset`` resets to 1).
       Releases inside the window are not simulated, because RTL simulation has no metastability
   * - F6
     - In test mode a tester pulses ``rst_smp_n`` with the clocks stopped. The bypass clears the clk_smp side at
       once, the registered ``STATUS.smp_reset`` never captures the pulse, and the flag stays 0, while the notes
       promised a 1 however short the reset.
     - low
     - The specification says that the flag sees a reset only at the edges of the APB side's clock. It records every
       pulse of the minimum length in functional mode, and in test mode only a pulse that covers a clk_scan edge
       followed by one more. The notes say that in test mode it can miss a pulse.
     - none. The test-mode case is a limit of the flag, not a function to hold the design to, and no run reads bit 4
       in test mode. The functional-mode record is covered by ``smp_reset``
   * - F7
     - The change asks for the flag to be set whenever ``STATUS.smp_reset`` reads 1, but a read in the first cycle
       of a reset returns 0x01, so software that tests only bit 4 sees the reset one read later.
     - low
     - The RTL is kept, because release 1.2 is a metal-only revision of the release 1.1 layout whose spare cells carry
       the flag's logic exactly as the RTL stands, and the lag loses no reset, since the next read returns the flag
       set. The specification states the lag exactly (set at the end of every cycle in which ``STATUS.smp_reset`` is
       1), and its RTL freeze section records it as settled for release 1.2.
     - bench ``smp_reset``: four STATUS reads around the start of a reset, the one set up in the first cycle of
       ``STATUS.smp_reset`` returning 0x01 (fails on a slave that also sets the flag from the synchronized reset)
   * - F8
     - The slave refuses bridged transfers on its synchronized copy of ``rst_smp_n``, which ``STATUS.smp_reset``
       follows one cycle later. A transfer set up in the last cycle in which ``STATUS.smp_reset`` reads 1 completes
       normally, and one set up as ``rst_smp_n`` asserts gets PSLVERR while it still reads 0. The interface keyed
       the refusal on ``STATUS.smp_reset``, and power-up step 4 said that PSLVERR lasts until it reads 0.
     - low
     - The interface's APB table keys the refusal on the slave's copy of ``rst_smp_n``, and the specification and the
       interface give the one-cycle lag at both ends. Step 4 says that PSLVERR can occur until ``STATUS.smp_reset``
       reads 0, and never after it.
     - bench ``smp_reset``: bridged reads of CTRL around both ends of a reset, one refused in the access phase while
       ``STATUS.smp_reset`` read 0 and one served in its last cycle (fails on a slave that refuses on
       ``STATUS.smp_reset``)
   * - F9
     - After a reset, software rewrites the band H bank and skips ``COMMAND.apply``, so the values reach the stream
       only at the next measurement's update, or never with ``cal_enable`` at 0. The band L bank stays at identity.
     - low
     - The recovery procedure writes both bands' banks, then ``COMMAND.apply``, then clears the flag.
     - bench ``apply_step`` (bank writes and ``COMMAND.apply`` reach the stream at one marker). The recovery as a
       whole is not run
   * - F10
     - The metal-only revision keeps the flag's flip-flop off the scan chains, which neither the Scan nor the Spare
       cells section said. Nothing had checked the revised netlist against the RTL, and gate-level simulation of
       release 1.2 had not been run.
     - medium
     - For release 1.2 the Scan section named the flag's flip-flop as a spare on no chain, which the floorplan and scan
       check names with its reason, and said that its stuck-at faults and those of the spare cells that feed only its
       D input cannot be tested by scan. Spare cells named its clock and reset nets. Release 1.3 is laid out from its
       RTL, and the flip-flop is on a chain (specification, section Scan).
     - the top's sign-off in the release 1.2 run at commit 4fa62b4, as on the revised top built in steps before it
       (run record Metal-only ECO of release 1.2, section Release run): equivalence and the rtl check against the new
       RTL pass, gate-level simulation of the new bench passes (24 of 24), and the floorplan and scan check names the
       flip-flop off the chains with its reason
   * - F11
     - A ``rst_smp_n`` pulse shorter than software's polling interval leaves no trace in STATUS, since
       ``STATUS.smp_reset`` reads 0 at both polls, and the block runs on with identity coefficients. The RTL and the
       bench changed for it before the specification defined the flag, and the RTL change cited no report.
     - medium
     - ``STATUS.smp_reset_seen`` holds every clk_smp reset that the APB side sees until software clears it, and the
       ID revision is 0x02. This row is the report that the specification's RTL freeze section cites for the change.
     - bench ``smp_reset``: a 200 ns ``rst_smp_n`` between two polls 1,000 ns apart, with ``STATUS.smp_reset`` 0 at
       both and ``smp_reset_seen`` 1 at the second, and the other flag checks of the run record Bench changes for
       release 1.2

Release 1.3 estimator and resets
--------------------------------

The faults below were found in release 1.2 after its release, each with the case that fails on its RTL. The
specification's RTL freeze section cites these findings as the report that calls for each change of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F12
     - A ``COMMAND.apply`` whose APPLY_MARKER waits for its marker is followed by a second apply, by software or by a
       measurement. The second load starts at once and rewrites the shadow sets, so the marker applies a set that
       mixes the two lane by lane and tap by tap, and every output up to the next marker is wrong.
     - high
     - The estimator starts no load while an APPLY_MARKER waits, until partition 0's output carries a marker 13 or
       more cycles after the command, and none within 13 cycles of any apply command. Each set is applied whole, the
       later one at the first marker after its own load.
     - bench ``apply_step``, its check of two applies before one marker: three trials with the second
       ``COMMAND.apply`` 10, 20 and 30 cycles before the marker, every output from the first apply to one turn after
       the second compared with the correction arithmetic of one whole set
   * - F13
     - A ``COMMAND.apply`` during a measurement's bank update starts a load while the update writes one lane per pass,
       so for one turn the stream takes a set with lane 0's new offset beside the old offsets of lanes 1 to 3.
     - medium
     - The update writes the 12 words of the band's bank in one cycle, once the loader is idle. Software bank accesses
       wait from lane 0's read to that cycle (at most 468 clk_smp cycles), and a ``COMMAND.apply`` during the update is
       served by the measurement's own load.
     - bench ``apply_step``, its check of software applies during the bank updates of measurements: 150 back-to-back
       ``COMMAND.apply`` writes while every measurement moves all four offsets, the offsets on the stream changing
       only at a marker and in all four lanes at once, and no more sets switched in than measurements completed
   * - F14
     - A band switch during a measurement's bank update ends the update after some lanes are written. Band H's bank
       reads 0 -745 -672 -642 where -561 -745 -672 -642 was written, the measurement counts as aborted, and a switch
       back applies that bank. A switch during the load leaves the whole update behind a measurement counted as
       aborted.
     - medium
     - A switch before the bank is written leaves it untouched and counts an abort. One during the measurement's load
       counts the measurement as completed and keeps its update.
     - bench ``band_abort``, its check of band switches during the bank update of a measurement: switches 75, 110 and
       145 cycles before the count, an aborted measurement leaving band H's bank as written and a completed one its
       whole update
   * - F15
     - ``MEASURE.count`` lowered below the harmonic index during a measurement is met again only after the 6-bit index
       wraps. A measurement of four harmonics then sweeps all 64 list entries in about 146,000 cycles, and its update
       moves the gains by several percent.
     - high
     - ``MEASURE.count`` is taken when a measurement starts, with TURN_b, ``MEASURE.turns``, EMPTY and
       ``fill_balanced``. A new count takes effect at the next measurement.
     - bench ``resets_registers``, its check of ``MEASURE.count`` lowered during a measurement: the count lowered from
       3 to 0 while the second harmonic is swept, the measurement counted within four times the cycles up to its first
       harmonic's bins, and list entry 4 never swept
   * - F16
     - A single reset pin clears the bridge's request registers, the register file's forwarded request and the
       sources of the SRAM input registers asynchronously, each as its branch of the reset tree arrives, while
       registers that this reset keeps load from them. An edge
       between the arrivals loads a mix of the request and zeros, so a TURN_H write can set ``CTRL.band``, or a write
       can land on another delay-table entry, harmonic list entry or bank register, with no sign to software.
     - high
     - Only a reset of both pins clears the last stage of a reset synchronizer at once. A single pin clears the first
       stage and, in functional mode, asserts the synchronizer's output at the next clock edge, so the logic that it
       clears changes only at a clock edge of its domain.
     - ``make check-reset-crossings-tic_top`` (``scripts/check_reset_crossings.py`` on the top's synthesized
       netlist): it fails on release 1.2's netlist with 4178 paths under ``rst_smp_n`` and 1234 under ``rst_apb_n``,
       and passes on release 1.3's with only the synchronizers' designed sampling stages allowed. The clears that
       then start at a clock edge must settle within the cycle: ``make reset-clear-timing`` times them through the
       clear and preset arcs on the flat final netlists, and the top's ECO rounds repair them in clear sessions
       (Release 1.3, section Reset clear timing)
   * - F17
     - A bridged write is set up in the clk_apb cycle at whose end ``rst_smp_n`` asserts. ``apb_pready``,
       ``apb_pslverr`` and the slave's ``waiting`` flag each take the slave's asynchronous copy of ``rst_smp_n`` through their
       own logic and can resolve apart. The write can then complete as OKAY although the bridge was cleared and the
       write is lost, and a second PREADY with PSLVERR can follow.
     - medium
     - The slave's copy of ``rst_smp_n`` is the last stage of its synchronizer, which in functional mode changes only
       at a clk_apb edge, so the three flip-flops decide from one registered sample. The bridge's response register is cleared by
       ``rst_apb_n`` only, so a response that the slave takes at the edge at which its copy asserts keeps the value
       read.
     - ``make check-reset-crossings-tic_top``, as for F16. In release 1.2 the copy is a register that ``rst_smp_n``
       clears asynchronously, so the paths into the slave's three flip-flops are among those under ``rst_smp_n``

Reset of both pins
------------------

The fault below was found in release 1.3 after its release run, with the case that fails on its RTL. The
specification's RTL freeze section cites it as the report that calls for the change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F18
     - Both reset pins are asserted together, or the second within a clk_smp period of the first. ``both_reset_n``
       clears the last stage of every synchronizer at once, so ``smp_reset_n`` falls between clk_smp edges and clears
       the delay table's held access (``pending``, ``pending_write``, ``pending_entry``, ``pending_data``,
       ``pending_strb``), the estimator's register access, measurement sequence, loader and banks and the reset copies
       ahead of the harmonic list and delay table SRAMs, each as its branch of the reset tree arrives. The SRAM input
       registers, which have no reset, sample them at the next clk_smp edge, which the specification allows before
       clk_smp stops, or at the first edge after the restart. Between the arrivals they take enable and write 1 with a
       partly cleared entry and data, and the SRAM writes that word, which nothing repairs and software does not see.
       The specification's rule that ``rst_smp_n`` lead ``rst_apb_n`` by 40 ns avoided the case only by limiting a
       reset order that the requirements allow.
     - high
     - ``u_reset_smp`` gives an edge copy of its last stage (``stage_edge``), which takes the last stage at every
       clk_smp edge and which ``both_reset_n`` does not clear, so it asserts at a clk_smp edge under every order of the
       pins, one edge after the last stage under ``rst_smp_n`` alone, and is released one edge after it. The first
       stage feeds the last stage alone, as the reset scheme asks. Test mode passes the pin through. The estimator's measurement sequence, banks, loader, register access and reset copy, and the whole
       delay table, are cleared from it, with their reset values. The SRAM input registers then sample only registers
       that change at a clk_smp edge. The 40 ns rule is withdrawn.
     - ``make check-reset-crossings-tic_top``, whose third event asserts both pins together: on release 1.3's netlist it
       finds 55 SRAM input registers of the harmonic list and delay table that sample a cleared source (659 paths),
       beside the 76 bin-sum SRAM input registers and 4 clock mux retiming registers that it allows with their
       reasons, and it passes on the mended netlist. ``make check-reset-crossings-demo`` fails the check on seven
       netlist copies that each break one allowance's premise, two of them with one SRAM input source put back on
       the old reset
