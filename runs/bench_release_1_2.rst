Bench changes for release 1.2
=============================

Release 1.2 adds ``STATUS.smp_reset_seen`` (bit 4) to the APB slave and raises the ID revision to 0x02, so that ID
reads 0x54494302 (specification, sections Resets and RTL freeze). The top's bench (tb/tic_top_tb.sv and
tb/tic_tb_pkg.sv) changed with it. The bound check modules beside it, the partition's bench and the case data under
tests/cases did not change, and ``signoff run ... --only lock`` passed on them. This record lists the bench's changes
against release 1.1 (commit 2ef05af) check by check, with the checks added at commit 4a32e65 for the Thuban-TIC design
review (section Release 1.2 reset flag), and the sign-off runs that passed with them at commits 4afdcaf and 4a32e65.

Stimulus
--------

The changes to what the bench drives are these:

* Runs ``apb_reset`` and ``smp_reset`` release ``rst_smp_n`` five clk_apb cycles (100 ns) after ``rst_apb_n`` at
  power-up. The other ten runs release both together, as in release 1.1.
* ``pulse_reset`` takes the reset's length, 200 ns unless given, and from commit 4a32e65 a delay of ``rst_apb_n``'s
  release after ``rst_smp_n``'s, 0 unless given.
* The APB master drives ``read_pwdata`` and ``read_pstrb`` on PWDATA and PSTRB during reads. Both are 0 except in one
  check below, so every other read drives what it drove in release 1.1.
* Run ``smp_reset`` ends with the task ``reset_seen_flag``, which keeps the workload_l stream repeating through its
  resets and then requires fresh output data after the last one. From commit 4a32e65 the tasks ``reset_start_reads``,
  ``reset_start_writes`` and ``bridged_reset_edges`` follow it, and then an ``rst_smp_n`` followed by an ``rst_apb_n``.
* From commit 4a32e65 run ``resets_registers`` adds a reset of both pins with ``rst_apb_n`` released 100 ns after
  ``rst_smp_n``, before its register access checks.

Checks amended
--------------

The ID checks are the only release 1.1 checks whose expected value the change alters. All of them read
``ID_VALUE`` from tic_tb_pkg.sv, which went from 0x54494301 to 0x54494302, the value that the interface's register
table now gives. No mask was widened and no check was dropped.

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
     - Release 1.1
     - Release 1.2
   * - ``ID`` after power-up
     - all twelve
     - 0x54494301
     - 0x54494302
   * - ``ID`` after ``rst_apb_n``
     - ``apb_reset``
     - 0x54494301
     - 0x54494302
   * - ``ID read in the first cycle after both resets``, ``ID`` after both resets, ``ID after a write``, ``ID at
       byte address 0x0002``
     - ``resets_registers``
     - 0x54494301
     - 0x54494302

To confirm that nothing else moved, the release 1.1 bench (an export of commit 2ef05af) was run with
``signoff run signoff/tic_top.toml --only bench`` on the release 1.2 APB slave. All twelve runs failed, with 20 errors
in all, and every error was one of the ID checks above::

   resets_registers: ERROR ID (0x0000): read 0x54494302, expected 0x54494301 under mask 0xffffffff

Two release 1.1 checks keep their expected value and now also read the flag: ``STATUS`` in ``resets_registers``
(0x00000000 over all 32 bits after both resets, released together) and ``STATUS after a write`` (0x00000000 after
0xFFFFFFFF is written). The flag reads 0 in both, since a release in the same clk_apb cycle never sets it and the
write is a clear.

Checks added
------------

Each STATUS check below reads STATUS and compares bit 0 (``smp_reset``), bit 4 (``smp_reset_seen``) and the reserved
bits 31:5. Bits 1 to 3 are left to the checks that compared them in release 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Expected bit 4, bit 0
     - What it shows
   * - ``apb_reset``, ``smp_reset``
     - ``STATUS after power-up with rst_smp_n released last``
     - 1, 0
     - the flag reads set after power-up when ``rst_smp_n`` is released after ``rst_apb_n``
   * - the other ten
     - ``STATUS after power-up with both resets released together``
     - 0, 0
     - a release in the same cycle leaves it clear
   * - ``apb_reset``
     - ``STATUS before rst_apb_n, smp_reset_seen still set from power-up``
     - 1, 0
     - it stays set over 16 us of programming and bank writes
   * - ``apb_reset``
     - ``STATUS after rst_apb_n, smp_reset_seen cleared``
     - 0, 0
     - ``rst_apb_n`` clears it
   * - ``apb_reset``
     - ``STATUS after the register checks that follow rst_apb_n``
     - 0, 0
     - nothing sets it again while ``rst_smp_n`` stays high
   * - ``smp_reset``
     - ``STATUS after software cleared smp_reset_seen`` (0x10 with PSTRB 0001 after the coefficients are loaded)
     - 0, 0
     - the power-up procedure of the integration notes clears it
   * - ``smp_reset``
     - ``STATUS after rst_smp_n, smp_reset_seen set``
     - 1, 0
     - two resets of the clk_smp side set it, one of them with accesses during the reset
   * - ``smp_reset``
     - ``STATUS read 1`` to ``4 after the last rst_smp_n``, 10 cycles apart
     - 1, 0
     - reads leave it set
   * - ``smp_reset``
     - ``STATUS after writing 0xFFFFFFEF``, ``STATUS after writing 0x10 with PSTRB 1110``
     - 1, 0
     - a write with bit 4 clear or PSTRB[0] clear leaves it set
   * - ``smp_reset``
     - ``STATUS read with PWDATA 0x10 and PSTRB 1111``, then ``STATUS after a read with PWDATA 0x10 and PSTRB 1111``
     - 1, 0
     - a read is no write, even with the strobes high
   * - ``smp_reset``
     - ``STATUS after writing 0x10 to`` 0x0000, 0x0008, 0x000C, 0x0014, 0x0024, 0x0044 and 0x0084, PSTRB 0001
     - 1, 0
     - only the STATUS address clears it; each address differs from 0x0004 in another bit of PADDR[7:2]
   * - ``smp_reset``
     - ``STATUS after writing 0x110 to TURN_H``
     - 1, 0
     - TURN_H (0x0104) has the PADDR[7:2] of STATUS, but sits behind the bridge
   * - ``smp_reset``
     - ``STATUS after writing 0x10 with PSTRB 0001``, ``STATUS 10 cycles after the clear``
     - 0, 0
     - a write of 1 to bit 4 with PSTRB[0] clears it, and it stays clear
   * - ``smp_reset``
     - ``poll before a short rst_smp_n``, then ``stat_smp_reset`` low at the next poll and ``poll 1000 ns after the
       one before a 200 ns rst_smp_n``
     - 0, 0, then 1, 0
     - a reset shorter than the polling interval sets it, while ``STATUS.smp_reset`` reads 0 at both polls
   * - ``smp_reset``
     - ``STATUS.smp_reset`` reads 1 during an 800 ns ``rst_smp_n``, then ``STATUS after writing 0x10 during
       rst_smp_n`` and ``STATUS after the long rst_smp_n``
     - 1, 1, then 1, 0
     - a write of 1 while the clk_smp side is still in reset leaves it set
   * - ``smp_reset``
     - five writes of 0x10 with PSTRB 0001, started on the 2nd to 6th clk_apb edge after ``rst_smp_n`` rose, each
       followed by ``STATUS after writing 0x10 N cycles after rst_smp_n rose``
     - ``stat_smp_reset`` 1 ns before the edge that takes the write, then 0
     - set wins over clear in the same cycle. Every write completes without PSLVERR, and the five must include
       exactly one write in the last cycle of ``smp_reset`` and at least one that clears
   * - ``smp_reset``
     - ``no fresh data on the output after the last rst_smp_n``
     - 
     - the stream recovers after these resets

Run ``smp_reset`` printed the outcome of the five writes::

   [43864.100 ns] smp_reset: writes around the release: 2 left the flag set (1 in the last cycle of smp_reset), 3 cleared it

Checks added for the design review
----------------------------------

The design review's section Release 1.2 reset flag named cases that no check covered. Commit 4a32e65 adds the checks
below. The sweeps around the start of a reset count clk_apb cycles from a reference edge, assert ``rst_smp_n`` 5 ns
into cycle 0 to 4, and set up the access in cycle 3. Each takes ``stat_smp_reset`` 1 or 2 ns before an edge as the
value of ``STATUS.smp_reset`` in that cycle, as the writes around the release do.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Expected
     - What it shows
     - Finding
   * - ``smp_reset``
     - four STATUS reads, ``rst_smp_n`` asserted in cycle 0 to 3, each compared by ``STATUS read set up in cycle 3,
       rst_smp_n asserted in cycle N``, after a clear
     - bit 0 as ``stat_smp_reset`` in the setup cycle, bit 4 as it in the cycle before
     - the read set up in the first cycle of ``smp_reset`` returns 0x01, and the four must include exactly one such
       read
     - F7
   * - ``smp_reset``
     - five writes of 0x10 with PSTRB 0001, ``rst_smp_n`` asserted in cycle 0 to 4, each followed by ``STATUS right
       after writing 0x10 set up in cycle 3`` and ``STATUS after the reset asserted in cycle N``
     - 0x11 right after, then 0x10
     - a clear set up in any cycle around the start of a reset leaves the flag set. The five must include exactly one
       write whose setup cycle is the one in which ``rst_smp_n`` asserts
     - F3
   * - ``smp_reset``
     - three CTRL reads, ``rst_smp_n`` asserted in cycle 2 to 4
     - PSLVERR with PRDATA 0 and PREADY in the access phase where ``rst_smp_n`` was low before the setup cycle ended,
       else an in-flight outcome
     - a read set up in the cycle in which ``rst_smp_n`` asserts is refused while ``STATUS.smp_reset`` still reads 0,
       exactly once
     - F8
   * - ``smp_reset``
     - four CTRL reads set up on the 1st to 4th clk_apb edge after ``rst_smp_n`` rose
     - PSLVERR only with ``stat_smp_reset`` 1 in the setup cycle, else the CTRL value
     - exactly one read set up in the last cycle of ``smp_reset`` is served, and at least one is refused
     - F8
   * - ``smp_reset``
     - ``poll before rst_smp_n and rst_apb_n``, then a 200 ns ``rst_smp_n``, 5 cycles, a 200 ns ``rst_apb_n`` and
       ``STATUS after rst_smp_n and then rst_apb_n, smp_reset_seen cleared``, ``SCRATCH after rst_smp_n and then
       rst_apb_n`` and ``bank H lane 0 gain after rst_smp_n and then rst_apb_n``
     - STATUS 0, SCRATCH 0, gain 0x4000
     - ``rst_apb_n`` erases the record of an unread clk_smp reset, the banks stay at identity, and SCRATCH shows the
       APB reset
     - F2
   * - ``resets_registers``
     - ``STATUS after both resets with rst_apb_n released 100 ns after rst_smp_n``
     - 0, 0
     - releasing ``rst_apb_n`` last leaves the flag clear
     - F2, F4, F5

Run ``smp_reset`` printed the outcome of the sweeps::

   [45824.100 ns] smp_reset: reads around the start of a reset: 1 returned smp_reset 1 with smp_reset_seen 0
   [51484.100 ns] smp_reset: bridged reads: 1 refused while smp_reset read 0 at the start, 1 refused and 1 served with smp_reset 1 at the end

Checks seen to fail
-------------------

Each new check was made to fail on a faulty APB slave. A copy of the slave in a scratch folder outside the repository
took the fault's number from a plusarg. The bench of commit 4afdcaf was built once with it, by sign-off's Verilator
5.046 command line but with the C++ compiled at -O0 to shorten the build, and run as ``smp_reset`` and ``apb_reset``. With no fault, both runs printed ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Fault
     - ``smp_reset``
     - ``apb_reset``
     - First failing check
   * - bit 4 reads 0 (the release 1.1 STATUS)
     - 23 errors
     - 2 errors
     - ``STATUS after power-up with rst_smp_n released last``
   * - ID 0x54494301
     - 1
     - 2
     - ``ID``
   * - clear wins over set
     - 1
     - pass
     - ``STATUS after writing 0x10 3 cycles after rst_smp_n rose, in the last cycle of smp_reset``
   * - clear without PSTRB[0]
     - 11
     - pass
     - ``STATUS after writing 0x10 with PSTRB 1110``
   * - clear without PWDATA[4]
     - 12
     - pass
     - ``STATUS after writing 0xFFFFFFEF``
   * - clear at any local address
     - 8
     - pass
     - ``STATUS after writing 0x10 to 0x0000``
   * - clear on bridged addresses as well
     - 1
     - 1
     - ``STATUS after writing 0x110 to TURN_H``
   * - clear on reads as well
     - 9
     - pass
     - ``STATUS after a read with PWDATA 0x10 and PSTRB 1111``
   * - flag without ``rst_apb_n``
     - pass
     - 2
     - ``STATUS after rst_apb_n, smp_reset_seen cleared``
   * - flag follows ``STATUS.smp_reset`` (not held)
     - 22
     - 2
     - ``STATUS after power-up with rst_smp_n released last``

The checks of commit 4a32e65 were made to fail the same way, on a new copy of the slave in another scratch folder.
The bench of that commit was built with it as above and run as ``smp_reset``, ``apb_reset`` and ``resets_registers``.
With no fault, all three printed ``BENCH PASS``. Every check of the table above failed on one of the faults, and three
of the five faults fail no check but the new ones. The SCRATCH and bank gain reads of the fifth row and the clear
before each read of the first were not made to fail, since they repeat release 1.1 checks and the checks above.

.. list-table::
   :header-rows: 1

   * - Fault
     - ``smp_reset``
     - ``apb_reset``
     - ``resets_registers``
     - First failing new check
   * - flag without ``rst_apb_n``
     - 1 error
     - 2 errors
     - pass
     - ``STATUS after rst_smp_n and then rst_apb_n, smp_reset_seen cleared``
   * - set only on the rise of ``STATUS.smp_reset``, with a clear decided in its setup cycle but applied one cycle
       later, over the set
     - 3
     - pass
     - pass
     - ``STATUS right after writing 0x10 set up in cycle 3, rst_smp_n asserted in cycle 3``
   * - flag also set from the synchronized reset, so that it rises with ``STATUS.smp_reset``
     - 1
     - pass
     - pass
     - ``STATUS read set up in cycle 3, rst_smp_n asserted in cycle 2`` (read 0x13)
   * - bridged transfers refused on ``STATUS.smp_reset`` instead of the synchronized reset
     - 2
     - pass
     - pass
     - ``CTRL read set up after rst_smp_n asserted (smp_reset 0)`` (PSLVERR after 3 cycles), then the sweep's count
   * - ``STATUS.smp_reset`` resets to 1
     - 1
     - 2
     - 3
     - ``STATUS after rst_smp_n and then rst_apb_n, smp_reset_seen cleared`` in ``smp_reset``, and ``STATUS after
       both resets with rst_apb_n released 100 ns after rst_smp_n`` in ``resets_registers``, after two release 1.1
       checks

Sign-off runs
-------------

At commit 4afdcaf, 4 threads::

   signoff run signoff/tic_top.toml --only lock,design,bench,coverage,mutants -j 4 -v

``--release`` cannot be combined with ``--only`` (``SIGNOFF ERROR: a release runs every check: drop --only``), and a
whole release run needs the release 1.2 layout. The run therefore used the ordinary bars, which for coverage and
mutants are the same percentages. The difference at a release is that the extra bench (the bound check modules with
runs ``impulse`` and ``converge_gain``) no longer counts, and the report gives the figures by the design's bench alone
in its notes. Those meet the bars::

   PASS  coverage     3 of 3 items passed, 544 s
           pass lines: 99.05 % (at least 90), 2085 of 2105 covered
           pass branches: 98.44 % (at least 90), 1073 of 1090 covered
           note: lines: 99.0% by the design's own bench alone, which is what binds at a release
           note: branches: 98.4% by the design's own bench alone, which is what binds at a release
   PASS  bench        18 of 18 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 1143 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL tic_top (not signed off): 5 passed

Lock passed 3 of 3 (0 of 59 locked files changed) and design 14 of 14. All twelve runs printed ``BENCH PASS``, and
the twelve took 31.8 s of simulation together, within the 40 s that sign-off allows. Every line and branch of the
APB slave was covered.

The same command ran at commit 4a32e65 with the checks added for the design review, its output in a scratch folder.
Only documents were committed while it ran, so the RTL, the bench and the design file were those of 4a32e65::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 582 s
   PASS  coverage     3 of 3 items passed, 588 s
           pass lines: 99.05 % (at least 90), 2085 of 2105 covered
           pass branches: 98.44 % (at least 90), 1073 of 1090 covered
           note: lines: 99.0% by the design's own bench alone, which is what binds at a release
           note: branches: 98.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1201 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL tic_top (not signed off): 5 passed

The draw of mutants was the same as at 4afdcaf, and so were the survivors. The twelve runs took 37.7 s of simulation
together. The two runs that changed took 0.51 s (``smp_reset``) and 1.21 s (``resets_registers``), against 0.40 s and
1.45 s before. Most of the rise came from runs whose code did not change, ``converge_gain`` (11.8 s to 15.4 s) and
``unbalanced`` (5.3 s to 7.2 s), so it reflects the load on the machine during the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, commit 4afdcaf
     - Release 1.2, commit 4a32e65
   * - bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - throughput H, L (MS/s); latency (cycles)
     - 476.02, 352.21; 11
     - 476.02, 352.21; 11
     - 476.02, 352.21; 11
   * - lines, branches by the design's bench
     - 99.0%, 98.4%
     - 99.0% (2085 of 2105 with the extra bench), 98.4% (1073 of 1090)
     - 99.0% (2085 of 2105 with the extra bench), 98.4% (1073 of 1090)
   * - mutants caught, all, design's bench alone (with the extra bench)
     - 26 of 30 (29 of 30)
     - 26 of 30 (29 of 30)
     - 26 of 30 (29 of 30)
   * - mutants caught, control logic, design's bench alone
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - simulated time of ``smp_reset``, ``apb_reset``, ``resets_registers``
     - 36.2 us, 50.6 us, not recorded
     - 44.2 us, 50.9 us, 157.5 us
     - 53.2 us, 50.9 us, 158.3 us
   * - simulation time of the twelve runs
     - not recorded
     - 31.8 s
     - 37.7 s

The release 1.1 figures are those of the release 1.1 run, except the simulated times, which come from a bench run of an
export of commit 2ef05af.

What stays open
---------------

The surviving mutants are those of release 1.1: 16, 25, 28 and 30 of the whole draw, whose reasons the Closure round
record gives, and 95 of the control draw (the divider's leading-zero skip stuck at 0). Reading the divider, mutant 95
takes every leading zero bit through the full subtract step instead of skipping it, which gives the same quotient
later. No run checks the solver's timing, so no test was added for it in this change. The draw put no mutant in the
new flag logic. The APB slave's one mutant, the SCRATCH write enable stuck at 0, was caught by ``smp_reset``. The
fault trials above stand in for the flag.

The writes around the end of a reset, and every sweep of commit 4a32e65, take ``stat_smp_reset`` as the reference for
``STATUS.smp_reset``. The two are one register in the RTL, and the checks would need another reference if they were
ever split. The sweeps also hold the design to its exact cycle at each end of a reset, as the specification now
states it, so a netlist that moved the flag or the refusal by one cycle fails them.

The bench does not release the two pins within one clk_apb period plus a flip-flop's setup and hold window of each
other, where the specification allows either value of the flag. RTL simulation has no metastability, so such a run
would show only one of the two. ``rst_apb_n`` released last is checked from commit 4a32e65.

The clear-first order of the integration notes, and a reset inside a bank load, are not run as sequences. Run
``smp_reset`` now ends 6.8 us short of its 60 us watchdog.

Gate-level simulation was not run. The netlists in the build are release 1.1's, which read ID 0x54494301 and have no
flag, so the new bench fails on them until the release 1.2 netlist exists.

The sign-off configuration in the working tree carried an uncommitted ``[frozen]`` table during both runs. The frozen
check, which that table configures, was not among the five run here.

Bench as released
-----------------

Release 1.2 was signed off with the bench of commit 4a32e65, which is unchanged at the release commit 4fa62b4 (git blob
837fe8a6 for tb/tic_top_tb.sv and b71ef95f for tb/tic_tb_pkg.sv). The bench is held at these contents from release
1.2 on, as it was at release 1.1 before this change; a later change to it needs a functional change of the design
that calls for it, recorded as this one is.
