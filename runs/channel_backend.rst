Partition back end
==================

The partition was taken from its placed database through the clock tree, routing and GDS by ``make tic_channel-final``
(flow/tic_channel/backend.mk), and judged by ``signoff run signoff/tic_channel.toml`` (logs in build/signoff/tic_channel).

Clock tree and routing
----------------------

The tree from the ``clk_smp`` pin has clusters of 8 sinks and a buffer every 100 um, 481 buffers in all, which keeps every
net within the kit's fanout limit of 8. Setup read -0.603 ns at global route before repair and -0.060 ns after it. Global
routing ended with no overflow on any layer, and detailed routing left no marker after two rounds of antenna repair.

The first sign-off run failed ``electrical: port_buffers``::

   92 ports meet logic with no buffer or pad between: bin_busy, bin_im[0] ...

and read fast-corner hold at +0.007 ns after repair at the flow's 0.05 ns margin. The clock tree stage now buffers every
input and output port (181 buffers), and global-route repair uses twice the hold margin. The second run passed both.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - Value
   * - setup slack, slow corner, func_h / func_l / scan_shift
     - +0.496 / +2.940 / +12.888 ns
   * - hold slack, fast corner, all modes
     - +0.048 ns
   * - clock latency, slow corner
     - 1.781 ns
   * - clock skew at the registers
     - 0.165 ns
   * - port skew
     - 0.132 ns
   * - clock slew
     - 58.5 ps
   * - router violations, DRC markers
     - 0, 0
   * - utilization (cells and macros over the core)
     - 51.3%
   * - placed cells, logic cells at synthesis
     - 26,879, 22,787
   * - wire length
     - 1,169,453 um (Metal2 350k, Metal3 462k, Metal4 269k, Metal5 88k)

The checks size, placement, structure, antenna, crossings, equiv, grid, parasitics, electrical, corners, slack, routing,
constrained, exceptions, clocks, macros, sdc, lvs, drc and rtl passed. The checks that simulate the bench (bench, coverage,
mutants, gatesim, power and ir) could not build it, because the partition's configuration lacked the top's three SRAM
kinds that the top-level bench simulates around it. They were added, and those checks are run again.

Partition bench and whole run
-----------------------------

The top's bench cannot see the partition's own ports, and five of the partition's surviving mutants changed only
those (``bin_busy`` and the window marker without reset, the sweep state folded into idle, ``empty_first`` without
reset or written without ``cfg_write``). tests/tic_channel_tb.sv drives the partition alone, as the top does, and
checks its stream, the reset values before any clock edge, ``bin_busy``, ``bin_ready`` and ``bin_error`` through
accumulations, sweeps, aborts and marker faults, and that configuration takes ``cfg_write``. It is listed under
``[[extra_bench]]``, which counts for mutants and coverage but not at a release. It later became the partition's
design bench (Closure round, section Partition bench at a release).

The whole run, ``signoff run signoff/tic_channel.toml -j 4`` at commit bd122ad, ended SIGNOFF PASS (29 checks passed).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mutants
     - 28 of 30 and 20 of 20; by the top's bench alone 25 of 30 (83.3%) and 18 of 20 (90.0%). Survivors: the
       correlator clock gate's test enable held high (the gate then passes every edge, which scan shift needs; in
       function the registers behind it that run without an enable, the factor shifter and the partial product, are
       reloaded in each sweep before they count, and the top's extra bench checks the gated clock against its
       enables) and ``track`` without reset (after a reset it can add one extra partial at the next sweep's start, and
       that partial is 0, since the reset clears the record word)
   * - coverage
     - 99.0% of lines and 98.7% of branches by the top's bench alone
   * - setup, hold
     - +0.496 ns, +0.048 ns
