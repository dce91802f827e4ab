First synthesis
===============

The first synthesis of both levels set ``TAPS`` and measured each unit against the plan's estimates. Synthesis ran in ORFS
(hierarchical, ``ABC_AREA = 1``, Booth multipliers, slow library) with the partition as a black box at the top. Counts
include the buffers that ABC inserts. The floorplan stage removes them again (1,440 in the partition).

Setting TAPS
------------

A flat Yosys synthesis of the partition, mapped to the slow library, gave the counts below.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells, plain multipliers
     - Cells, Booth multipliers
   * - 3
     - 18,588
     - 16,631
   * - 5
     - 26,775
     - 23,002

Three taps lie nearest the 16,000-cell plan, so ``TAPS`` is 3. Each tap costs about 3,200 cells against the planned 2,100.
The ORFS synthesis of the same RTL at 3 taps gave 24,236 cells, since its script maps for delay and keeps the hierarchy.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (5 taps)
     - Synthesized (3 taps)
   * - ``tic_channel_input``
     - 600
     - 459
   * - ``tic_correct``
     - 4,200
     - 6,705
   * - ``tic_fir``
     - 6,500
     - 6,019
   * - ``tic_coefficients``
     - 600
     - 2,646
   * - ``tic_accumulator``
     - 600
     - 939
   * - ``tic_correlator`` with its sine table
     - 3,000
     - 6,944
   * - ``tic_channel_control``
     - 300
     - 331
   * - ``tic_turn``
     - 
     - 113
   * - total
     - 16,000
     - 24,236

The correctors and the coefficient store are larger than planned because every window sample has its own corrector and
the coefficients keep shadow, pending and per-stage active copies. The correlator's complex multiply-accumulate over a
32-bit record word is split into 32 x 8 steps, and its 58-bit accumulators take most of the rest.

Top units
---------

The first top synthesis gave 40,528 cells. The harmonic lists in flip-flops (12,534 cells with the register file) and a
solver that kept a copy of every lane bin (12,199 cells) took most of it. The lists moved into the 256x32 macro and the
solver became lane-serial, which gave the second column.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - First synthesis
     - After the change
   * - ``tic_registers`` and ``tic_apb_slave``
     - 3,400
     - 12,874
     - 1,267
   * - ``tic_apb_bridge``
     - 300
     - 429
     - 429
   * - ``tic_estimator`` (own logic)
     - 6,800
     - 8,581
     - 8,335
   * - ``tic_solver`` with divider and multiplier
     - (in the estimator)
     - 12,199
     - 9,081
   * - ``tic_cordic``
     - (in the estimator)
     - 3,849
     - 3,697
   * - ``tic_delay_table``
     - 600
     - 460
     - 460
   * - ``tic_capture``, ``tic_output``, ``tic_turn``
     - 650
     - 282
     - 288
   * - clock muxes, reset synchronizers, wrappers
     - 180
     - about 250
     - about 250
   * - total
     - 12,000
     - 40,528
     - 23,784

The top's own logic is about twice its estimate. The locked cell count is 24,000, and sign-off's size check allows 1.5
times that, so the figure stands inside the limit. The estimate left out the solver's arithmetic (two divisions and a
skew product per lane and harmonic, and the block-floating shift) and the CORDIC rotation of the lane bins.
