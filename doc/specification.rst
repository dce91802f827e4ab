Thuban-TIC specification
========================

Thuban-TIC corrects the offset, gain and sampling-skew mismatch of the four-way interleaved ADC in a bunch-by-bunch beam
position monitor receiver. Each receiver chip digitizes one pickup button. The ADC delivers four 12-bit sub-ADC words per
cycle of its divided clock, and Thuban-TIC returns four corrected 16-bit samples per cycle with a fixed latency and no
backpressure. It estimates the mismatch blind, from the image spurs that the mismatch creates at revolution harmonics of the
beam's fill pattern, and feeds the estimates back into the correction.

The block is built in IHP SG13G2 for two bands.

.. list-table::
   :header-rows: 1

   * - Band
     - ADC sample rate
     - clk_smp
     - Period
     - Corrected samples
   * - H
     - 476 MS/s
     - 119.00 MHz (clk_adc_h)
     - 8.403 ns
     - 476 MS/s
   * - L
     - 352.2 MS/s
     - 88.05 MHz (clk_adc_l)
     - 11.357 ns
     - 352.2 MS/s

Four identical hardened partitions (``tic_channel``, instances ``u_channel0`` to ``u_channel3``) do the per-sample work, one
for each sub-ADC lane. The top level (``tic_top``) captures the ADC words, broadcasts them to the partitions, runs the
estimator and the APB4 port, and drives the corrected stream. Ports and registers are listed in the Thuban-TIC interface
document. The review of this plan is kept in the Thuban-TIC design review.

Sizing
------

The partition's FIR has ``TAPS`` taps, set in package ``tic_pkg``. The block accepts 3 to 7 taps (odd), and the value used is
the one that brought the partition nearest its first plan of 16,000 cells. Throughput does not depend on ``TAPS``, and the
delay table is ``TAPS`` x 16 bits wide. ``CENTER`` is ``(TAPS - 1) / 2``.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Partition cells, first synthesis (Yosys with Booth multipliers, slow library)
     - Delay-table macros
   * - 3
     - 16,631
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - 5
     - 23,002
     - RM_IHPSG13_1P_256x48_c2_bm_bist and RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 7
     - about 29,400 (two taps of about 3,200 cells each above 5)
     - RM_IHPSG13_1P_256x48_c2_bm_bist and RM_IHPSG13_1P_256x64_c2_bm_bist

``TAPS`` is 3, the nearest to 16,000 cells. Each tap costs about 3,200 cells rather than the planned 2,100, because every tap
has its own corrector (so that a window never mixes coefficient sets) and both of its multipliers are split over two
pipeline stages for the 8.403 ns cycle.

The planned sizes at ``TAPS`` = 3 are those of the synthesis in the flow (ORFS, hierarchical, ``ABC_AREA`` = 1, Booth
multipliers, slow library, counting the buffers that ABC inserts), and they replace the first plan.

.. list-table::
   :header-rows: 1

   * - Level
     - First plan (cells)
     - Planned at ``TAPS`` = 3 (cells at synthesis)
     - Reason
   * - ``tic_channel``
     - 16,000
     - about 24,200
     - Every window sample has its own corrector, the coefficient store keeps shadow, pending and per-stage active
       copies, and the correlator with its sine table and 58-bit complex sums takes about 6,900 cells.
   * - ``tic_top``, own logic
     - 12,000
     - about 24,300
     - The first plan left out the solver's arithmetic (two divisions and a skew product per lane and harmonic, and the
       block-floating shift) and the CORDIC rotation of the lane bins.

The partition count is that of the first synthesis in the flow (24,236 cells), and the top's is sign-off's size check of the
top's synthesis (24,337 cells). Sign-off allows 1.5 times the locked counts of 32,000 cells for the partition and 24,000 for
the top, so both sizes stand inside their limits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - partition ``u_bank0``, ``u_bank1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - revolution record, even and odd buckets
   * - top ``u_bins``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - lane bins, word 4h + i, imaginary part in bits 63:32
   * - top ``u_table_low``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - delay table, taps 0 to 2
   * - top ``u_harmonics``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - harmonic lists, word 64b + h, m in bits 11:0

At 3 taps the delay table fits the 256x48 macro alone, so the 256x32 macro holds the two harmonic lists, which would
otherwise take 1,536 flip-flops and their read multiplexers. At 5 taps and more the table takes a 256x32 (or 256x64) macro
of its own as well. Every SRAM output is registered by a flip-flop next to its pins with no logic in between, because the
two-port read access alone is 6.56 ns of the 8.403 ns cycle at the slow corner. The registers that drive SRAM inputs carry
no asynchronous reset (see Resets).

Sample stream
-------------

The raw sample stream is x(n), with n = 4k + l for clk_smp cycle k and lane l. Cycle k carries x(4k) to x(4k+3) on
``adc_data``, lane l in bits 12l+11 to 12l, in two's complement. ``adc_marker`` is high in the cycle whose lane-0 sample is
bucket zero of a revolution. A revolution of L buckets lasts Lq = L/4 cycles, and L is a multiple of 4 from 64 to 4,096.

Partition i produces y(4k+i) for every cycle k. The output cycle carries y(4k) to y(4k+3) on ``out_data``, lane l in bits
16l+15 to 16l, in two's complement units of 1/16 code. ``out_marker`` is high in the output cycle of an input cycle whose
marker was high.

Correction arithmetic
---------------------

The window of output y(4k+i) holds w_t = x(4k + i + t - CENTER) for t = 0 to TAPS-1. Sample w_t belongs to lane
l_t = (i + t - CENTER) mod 4, and it comes from cycle k-1, k or k+1. Each window sample is corrected with its own lane's
offset and gain, taken from the coefficient set of the output sample, and then filtered.

.. list-table::
   :header-rows: 1

   * - Step
     - Formula
     - Width
   * - Offset
     - d_t = 16 w_t - offset[l_t]
     - 17-bit signed
   * - Gain
     - z_t = sat16((d_t gain[l_t] + 8192) >>> 14)
     - product 33-bit signed
   * - Taps
     - acc = sum over t of h_t z_t
     - 35-bit signed
   * - Output
     - y = sat16((acc + 8192) >>> 14)
     - 16-bit signed

Offsets are signed 16-bit in units of 1/16 code. Gains are unsigned 16-bit with 14 fraction bits (1.0 is 16384). Taps are
signed 16-bit with 14 fraction bits. ``>>>`` is an arithmetic shift (floor), and sat16 clamps to -32768 to 32767. The
identity set has offsets 0, gains 16384, h_CENTER = 16384 and every other tap 0. It is loaded by ``rst_smp_n``.

Pipeline and latency
--------------------

The stages below are counted in rising edges of clk_smp after the falling-edge capture of cycle k.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Register
   * - 0.5
     - top, west
     - falling-edge capture of ``adc_data`` and ``adc_marker``
   * - 1
     - top, west
     - rising-edge retime, drives the broadcast to all partitions
   * - 2
     - partition
     - input register, after a trip of up to 4.3 mm
   * - 3
     - partition
     - input register holds cycle k+1, delay registers hold k and k-1, so the window of cycle k is complete
   * - 4
     - partition
     - offset subtracted, ``TAPS`` samples
   * - 5
     - partition
     - gain partial products d x gain[7:0] and d x gain[15:8]
   * - 6
     - partition
     - products combined, rounded and saturated (z)
   * - 7
     - partition
     - tap partial products z x h[7:0] and z x h[15:8]
   * - 8
     - partition
     - tap products
   * - 9
     - partition
     - adder tree
   * - 10
     - partition
     - rounded and saturated output (``cor_data``)
   * - 11
     - top, east
     - output register, drives ``out_data`` after a trip of up to 4.3 mm

The latency from the ADC pins to the output pins is therefore exactly 11 clk_smp cycles: y(4k+i) is on ``out_data`` in cycle
k+11 when x(4k+i) was on ``adc_data`` in cycle k. The count is fixed by construction. It is the same in both bands, and
neither resets nor coefficient loads change it. The limit is 14 cycles.

Coefficient sets
----------------

Each partition keeps a shadow set, written by the estimator, and the active set that its stages use. An apply command
copies the shadow set into a pending set and starts an apply tag that travels with the data. Offsets switch at edge 4,
gains at edges 5 and 6, and taps at edges 7 and 8, each as the tag passes, so the new set serves every output from one cycle
k0 on and no output mixes two sets. Writes to the shadow set after the tag has started do not disturb the set in flight.

The estimator writes a set in one load: the offsets and gains of all lanes, then each lane's taps, and then the apply
command. A load takes 33 clk_smp cycles at 3 taps and 49 at 7. ``COMMAND.apply`` and the end of a measurement each start
a load that ends with APPLY_MARKER, and a band switch starts one that ends with APPLY_NOW.

.. list-table::
   :header-rows: 1

   * - Apply
     - Cycle k0
   * - APPLY_MARKER
     - the first cycle after the command whose marker reaches the window stage
   * - APPLY_NOW
     - the next cycle at the window stage
   * - a second apply requested before the first one's marker, or during its load
     - the first set from its own k0, and the second from the first marker after its own load, which starts only once
       the first set is in use
   * - band switch while an APPLY_MARKER waits for its marker
     - the new band's set from the APPLY_NOW. A marker during the switch's load can apply a set that mixes values of
       both bands, inside the switch's transient (section Band switch).

After an APPLY_MARKER the estimator starts no load until partition 0's output carries a marker 13 or more clk_smp cycles
after the command, and after any apply command it starts none for 13 cycles. The next load can start in the cycle in
which that marker is on ``out_marker``. A marker that reaches partition 0's output 10 to 12 cycles after the command
already carries the new set, but the next load then waits one more turn. A band switch and ``rst_smp_n`` end the wait.

While no marker arrives, an APPLY_MARKER never takes effect and holds every later load. A later ``COMMAND.apply``
waits, and a measurement stays in its load with ``STATUS.busy`` set, until a marker, a band switch or ``rst_smp_n``.
Clearing ``cal_enable`` does not end the wait, and ``MEAS_STATUS.loader_busy`` reads 0 during it.

Calibration loop
----------------

The loop is closed. Each partition accumulates its own corrected output, so the estimator sees the residual mismatch and
integrates it. The ADC cannot tell a lane gain error from bunches that happen to carry more charge in one lane's
buckets, because bucket b is always sampled by lane b mod 4. You must therefore tell the block whether the present fill
is lane balanced (``CTRL.fill_balanced``). A fill is lane balanced when, at every listed harmonic m, it has no line
at m + kL/4 for k = 1 to 3. Equal charge in every lane is not enough, because a fill with a gap of empty buckets has
such lines, and the solver reads them as mismatch, so the gains and skews settle away from the true ones. Gains and
skews are updated only while ``fill_balanced`` is set. Offsets come from a programmed range of empty buckets and are
updated in every measurement.

A measurement runs as follows while ``CTRL.cal_enable`` is set, in the active band b with Lq = TURN_b, n = MEASURE.turns,
H = MEASURE.count + 1 harmonics and the shifts sg, ss and so of register STEP.

1. The estimator writes Lq, n and the empty range (first, E) to all partitions, clears the 256 words of the bin-sum SRAM and
   starts accumulation. Each partition begins at the first marker at its output for which no apply is pending or in flight,
   and adds y(4j+i) into bucket j of its record for 2^n revolutions. The first revolution writes and later ones add
   (32-bit sums, which cannot overflow at n = 16). Bank 0 holds even buckets, bank 1 odd ones, at address j/2.
2. For each listed harmonic m = HARMONIC[b][h] the estimator computes the phase step per sample and a skew weight,

   - step = floor((m 2^24 + 2 Lq) / (4 Lq)), a fraction of a turn in units of 2^-24,
   - step4 = 4 step mod 2^24,
   - G = floor(4 Lq 2^28 / (411775 m)), which is L / (2 pi m) with 12 fraction bits,

   and sweeps all partitions. Entries with m = 0, m = Lq or m >= 2 Lq are skipped. Each partition correlates its record with
   exp(-j 2 pi p_j / 2^24), p_j = j step4 mod 2^24, over j = 0 to Lq-1 (see Correlator), and returns a complex result. The
   estimator rotates lane i by the angle -i step with the CORDIC below and writes the rotated result B_i into the bin-sum
   SRAM at word 4h + i, as a saturating add onto the cleared word.
3. If ``fill_balanced`` is set, the estimator solves harmonic h (see Solver).
4. If E > 0 and first + E <= Lq, the partitions sweep the empty range with the phase held at zero, and lane i returns o_i.
   Otherwise o_i = 0.
5. The new coefficients of all four lanes are computed (see Update) and written into the bank of band b in one cycle. Each
   lane's skew then selects a delay-table entry, offsets and gains are loaded into every partition, each partition gets
   the taps of its own lane's entry, and all partitions apply them at the first marker after the load (section
   Coefficient sets). The measurement count is incremented and the next measurement begins.

A marker fault reported by any partition during accumulation aborts the measurement. It is counted, the bank is not
updated, and a new measurement starts. Clearing ``cal_enable``, by a write or by ``rst_apb_n``, aborts a measurement that
has not begun its bank update (step 5) and counts it in ``MEAS_STATUS`` bits 31:24. A measurement in its update completes
and applies its result.

The estimator can run a load for ``COMMAND.apply`` beside a measurement that has not begun its bank update. If
``cal_enable`` is cleared during that load, by a write or by ``rst_apb_n``, the measurement is aborted and counted at
once, and the load runs to its end. The partitions take every write of the load and its apply command, so they apply
the bank as the load read it, whole, at the first marker after the load (section Coefficient sets). The estimator
sends the partitions their abort command in the first cycle after the load, at most one load (33 clk_smp cycles at 3
taps, 49 at 7) after the clear, and a measurement that starts in the meantime drives the partitions only after it.

Software bank accesses and applies are kept off the bank update, so that neither meets a bank that is part updated. A
read or write of a bank register of either band that arrives between the read of lane 0's coefficients and the cycle in
which the bank is written waits, and it is served in the next cycle. The wait lasts at most 63 + 3 (so + sg + ss)
clk_smp cycles with ``fill_balanced`` clear. With it set, the solver's average for each of lanes 1 to 3 adds 90 cycles
(2 for a lane without solver terms), so the longest wait is 468 cycles (STEP 0xFFF). A write that waits lands after
the update and replaces the updated value of its word. A ``COMMAND.apply`` written during the update is served by the
measurement's own load, which applies the updated bank. One whose load started before the update loads the bank as it
stood before.

A measurement takes TURN_b, MEASURE.turns, MEASURE.count, EMPTY and ``fill_balanced`` when it starts. It reads
MEASURE.threshold at each harmonic's solve and STEP at each lane's update, so a write to either during a measurement can
give one update whose harmonics or lanes use different values, and the mean gain is then not kept. Write
MEASURE.threshold, STEP and the active band's TURN only while ``cal_enable`` is clear and ``STATUS.busy`` reads 0.

Lane bins and images
~~~~~~~~~~~~~~~~~~~~

Lane i samples x(4j+i), so its correlation at harmonic m, once rotated by exp(-j 2 pi m i / L), is
B_i = sum over k of X(m + kL/4) exp(j pi k i / 2), where X is the spectrum over one revolution. The four lane bins are the
discrete Fourier transform of the line at m and its three images at m + kL/4, and the images are recovered as
(1/4) sum over i of B_i exp(-j pi k i / 2). On a lane-balanced fill the images hold only mismatch. The solver below works on
the lane bins directly. Correlating each lane's bin with the common line is the same as correlating the images with it, and
it needs no extra transform.

Correlator
~~~~~~~~~~

Each partition keeps a phase accumulator and a quarter-wave sine table, Q[k] = floor(32767 sin(2 pi k / 1024) + 0.5) for
k = 0 to 256. The table index is the top 10 bits of the phase, idx = p[23:14], split into quadrant q = idx[9:8] and
r = idx[7:0].

.. list-table::
   :header-rows: 1

   * - q
     - SIN
     - COS
   * - 0
     - Q[r]
     - Q[256-r]
   * - 1
     - Q[256-r]
     - -Q[r]
   * - 2
     - -Q[r]
     - -Q[256-r]
   * - 3
     - -Q[256-r]
     - Q[r]

Over the sweep, acc_re adds rec[j] COS and acc_im subtracts rec[j] SIN, exactly (58 bits). The result is
round_sh(acc, n + b + 7) with b = ceil(log2(count)), where round_sh(v, s) = (v + 2^(s-1)) >>> s and count is Lq for a
harmonic sweep and E for the empty-bucket sweep (b = 0 for E = 1). The result is saturated to 32 bits. It is the mean of y
scaled by 2^8 count / 2^b, which lies between 2^7 and 2^8, so 60 dB images keep their precision at n = 0 and a full-scale line
at n = 16, L = 4,096 cannot wrap. The scale is the same for every lane of one measurement.

CORDIC
~~~~~~

The rotation of (x, y) by theta, in units of 2^-24 turn, works on X = 16x and Y = 16y (44-bit signed). The quadrant
q = theta[23:22] is taken first: (X, Y) for 0, (-Y, X) for 1, (-X, -Y) for 2 and (Y, -X) for 3. Then z = theta[21:0], and
20 iterations k = 0 to 19 follow. If z >= 0, X, Y and z become X - (Y >>> k), Y + (X >>> k) and z - A[k]. Otherwise they
become X + (Y >>> k), Y - (X >>> k) and z + A[k]. A[k] = round(atan(2^-k) 2^24 / (2 pi)). The result is
sat32(X >>> 4) and sat32(Y >>> 4). The CORDIC gain of about 1.6468 is common to all lanes and is left in.

Solver
~~~~~~

For harmonic h with lane bins B_i:

1. mag_i = max(abs(re), abs(im)) + (min(abs(re), abs(im)) >> 1), and maxmag is the largest mag_i.
2. Lane i qualifies if mag_i > 0 and 256 mag_i >= threshold maxmag, with threshold = MEASURE.threshold. If fewer than two
   lanes qualify, harmonic h is skipped.
3. M is the largest abs(re) or abs(im) over the qualifying lanes, and sft is the least s >= 0 with (M >> s) <= 32767. Each
   qualifying bin is scaled, B'_i = B_i >>> sft.
4. R is the sum of B'_i over the c qualifying lanes, and D = R.re^2 + R.im^2. If D = 0, harmonic h is skipped.
5. For each qualifying lane, U = c B'_i - R, Nre = U.re R.re + U.im R.im and Nim = U.im R.re - U.re R.im.
6. g_i = sgn(Nre) min(floor(abs(Nre) 2^16 / D), 32767) and p_i = sgn(Nim) min(floor(abs(Nim) 2^16 / D), 32767).
7. t_i = clamp((p_i G) >>> 12, -32767, 32767).
8. The lane's sums grow, SG_i += g_i, ST_i += t_i, and its count K_i += 1.

Only lanes above the threshold form the reference R, so an empty lane cannot pull the others. A fill of lanes 0 to 2
alone gives g_i = 0 for all three while every index is 128. Once a skew correction moves an index off 128 (any negative
SKEW selects entry 127 or below), the FIR mixes the empty lane's samples into the other lanes' outputs, and their gains
move. By the arithmetic the move is up to about 0.3% while the index stays within one entry of 128, since at 7 taps the
taps on the empty lane weigh that much there, and it grows with the correction. U sums to zero over the qualifying
lanes, so the mean gain of those lanes is kept.

Every product that the solver forms stays below 2^38, so its multiplier resolves 38 product bits. Each bin part stays below
2^25 in magnitude, since a partition's result is at most 2^8 x 32767 per part and the rotation's gain is below 1.65. The
solver's formal range check proves from bins below 2^29 that each pair of operands fits one of three shapes (below 2^30 by
below 2^8, below 2^20 by below 2^18, or below 2^16 by any 22-bit multiplier).

Update
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - New value
     - Condition
   * - offset_i
     - clamp16(offset_i + round_sh(o_i, 8 + so))
     - every completed measurement
   * - gain_i
     - clamp(gain_i - round_sh(trunc(SG_i / K_i), 2 + sg), 0, 65535)
     - ``fill_balanced`` and K_i > 0
   * - skew_i
     - clamp16(skew_i - round_sh(trunc(ST_i / K_i), ss))
     - ``fill_balanced`` and K_i > 0
   * - index_i
     - clamp(128 + (skew_i >>> 8), 0, 255)
     - always

trunc divides toward zero, and round_sh(v, 0) is v. The steps are rounded rather than floored, because a floored step
turns every small negative error into a whole step up, and the gains of all lanes would then creep upward together. SKEW
is the fractional advance of the lane's correction (see Delay table) in units of 2^-16 sample, and the loop drives it to
minus the lane's sampling skew, which is positive when the lane samples late. A bank write by software takes effect on
the stream only through an apply (``COMMAND.apply``, the update of a measurement, or a band switch).

Delay table
~~~~~~~~~~~

The table has 256 entries of ``TAPS`` taps. Entry k must hold the taps of a fractional advance d = (k - 128)/256
sample, y(n) = x(n + d), so entry 128, the reset index, holds the identity. You load it through APB. Over the window w_t of section
Correction arithmetic, the Lagrange taps h_t = product over s != t of (d - (s - CENTER)) / ((t - CENTER) - (s - CENTER)),
quantized to floor(16384 h_t + 0.5), give that advance. Taps for a delay in the usual sense, y(n) = x(n - d), turn the
skew correction the wrong way, and the loop runs away. The contents survive every reset.

Band switch
-----------

Writing a new value to ``CTRL.band`` switches the sample clock and the coefficient bank.

1. The band mux takes the new select through its own synchronizers. The old source's enable falls on a falling edge of the
   old clock, and only then does the new source's enable rise on a falling edge of the new clock. No clk_smp phase is
   therefore shorter than half a period of the faster source.
2. The estimator ends any measurement in progress. One that has not yet written its bank update is aborted and counted in
   ``MEAS_STATUS`` bits 31:24. Its accumulation records are dropped, and its bank is left as it was. One that has written
   its update and is loading it is counted as completed and keeps its update, which is applied when you switch back to
   its band.
3. It loads the new band's bank into the partitions and applies it at once (APPLY_NOW), not at a marker.
4. The next measurement starts afresh, and its accumulation waits for a marker of the new band.

Output is correct within 64 cycles after the first edge of the new clock. The ADC must be delivering data on the new clock
by then.

Resets
------

Both reset pins may change asynchronously, and each reaches every domain that it clears through a synchronizer of that
domain. A single pin takes effect just after the first rising edge of the domain's clock after it asserts, and it is
released on the second edge after it rises. Either edge moves to the next clock edge when the pin changes inside a
flip-flop's setup and hold window. A reset of both pins stops clk_smp, so it clears every register at once, except the
registers ahead of the harmonic list and delay table SRAMs, which it clears on a clk_smp edge (below), and it is
released like a single pin.

Each pin must be held low for at least 200 ns, alone or together. That covers the assertion and the two-stage release
in clk_apb (20 ns) and in clk_smp in band L (11.357 ns), the synchronous clear of the SRAM-side registers on the second
clk_smp edge after ``rst_smp_n`` asserts, and the clock muxes, which take a reset of both on the next falling edge of
each source clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_smp_n`` alone
     - partitions, estimator state (banks to identity, measurement aborted), output stream (``out_data`` 0, ``out_marker``
       low), bridge
     - register file, band, turn lengths, harmonic lists, delay table, clk_smp period
   * - ``rst_apb_n`` alone
     - APB slave, register file other than band and turn lengths (``cal_enable`` returns to 0, which stops measurements),
       bridge
     - band, turn lengths, banks, harmonic lists, delay table, output stream and clk_smp period
   * - both together
     - everything above, band (to H) and turn lengths (to 1,024 buckets)
     - harmonic lists and delay table

After power-up the clock muxes' own flip-flops settle on the first falling edge of each source clock, so clk_smp and
``out_clk`` are undefined for up to one period of the slowest source (40 ns of clk_scan) after both resets first assert.
Every output is defined from then on.

A reset of both pins stops clk_smp and ``out_clk`` low within one period of the selected ADC clock, and both restart on
clk_adc_h within 100 ns of the release. The SRAM-side registers, and the registers ahead of the harmonic list and delay
table SRAMs, therefore clear on the one rising edge of clk_smp that can come before the stop, or else on the first edge
after the restart, and not within the 200 ns.

While ``test_mode`` is high, each reset pin passes around its synchronizers and clears the registers of the table above
directly, so a tester may pulse a reset with the clocks stopped. Every register with an asynchronous reset, the
bridge's handshake flags among them, is then clear before the next clock edge (the SRAM-side registers below clear on
the edges that follow), and an APB transfer set up while the clock is still stopped completes with the register's value
once the clock runs (bench run ``impulse``). A pulse given in test mode while clk_scan runs is asynchronous to it and
can disturb what the reset keeps.

While the clk_smp side is in reset, an APB access to any register behind the bridge completes with PSLVERR, reads zero and has
no effect. The APB slave's own copy of ``rst_apb_n`` asserts at the end of the clk_apb cycle in which the pin asserts,
and the slave accepts no transfer from then until the end of its two-cycle release. A transfer set up in the cycle in
which ``rst_apb_n`` asserts is cleared with the slave, and it starts again after the release while PSEL stays high.

The APB slave judges the clk_smp side's reset by its own synchronized copy of ``rst_smp_n``. The copy asserts at the
end of the clk_apb cycle in which the pin asserts and is released on the second clk_apb edge after the pin's release.
``STATUS.smp_reset`` is registered from it, so it follows the copy one clk_apb cycle later at both ends of a reset.
After ``rst_smp_n`` asserts in clk_apb cycle c, ``STATUS.smp_reset`` reads 1 from cycle c+2 on. The outcome of a
bridged transfer at each end of a reset is listed in the Thuban-TIC interface, section APB transfers (bench run
``smp_reset``).

Because ``rst_smp_n`` returns the banks to identity and clears the estimator's state, the APB side keeps a record of
it in ``STATUS.smp_reset_seen`` (bit 4). A pulse shorter than software's polling interval would otherwise leave no
trace in STATUS, and the block would run on with identity coefficients. A transfer to a clk_apb register takes effect
at the end of its setup cycle (the first cycle with PSEL high), and a read returns the register as it stands in that
cycle. The flag behaves as follows:

* It is set at the end of every clk_apb cycle in which ``STATUS.smp_reset`` is 1, so it rises one cycle after
  ``STATUS.smp_reset``. A read set up in the first cycle in which ``STATUS.smp_reset`` is 1 returns ``smp_reset`` 1
  with ``smp_reset_seen`` 0, and every later read returns ``smp_reset_seen`` 1 until the flag is cleared. Release 1.2
  keeps this lag (section RTL freeze).
* It is cleared at the end of the setup cycle of a write of 1 to bit 4 of STATUS with PSTRB[0] high, if
  ``STATUS.smp_reset`` is 0 in that cycle. The other bits of the write are ignored, and a write to STATUS completes
  without error, as in release 1.1.
* The set takes priority. A write set up in a cycle in which ``STATUS.smp_reset`` is 1 leaves the flag set, and this
  includes the last such cycle at the end of a reset. A write set up in cycle c or c+1, after ``rst_smp_n`` asserts in
  cycle c, still sees ``STATUS.smp_reset`` 0 and clears the flag, and the reset sets it again at the end of cycle c+2.
* ``rst_apb_n`` clears it. A clk_smp reset that came before or with an ``rst_apb_n`` and that software has not read
  therefore leaves no record, although the banks are at identity.

The flag sees a clk_smp reset only at the edges of the APB side's clock. In functional mode it records every
``rst_smp_n`` pulse of at least the minimum length, because the synchronized copy stays asserted until the second
clk_apb edge after the release. In test mode the APB side runs on clk_scan and the reset pins pass around the
synchronizers, so a pulse is recorded only if ``rst_smp_n`` is still low at a rising edge of clk_scan and the clock
then gives one more edge. A pulse given with the clocks stopped leaves the flag as it was.

After a reset of both pins in functional mode the flag depends on the order of release. Each pin reaches the APB slave
through its own two-stage synchronizer on clk_apb, and the one of ``rst_apb_n`` holds the slave, ``STATUS.smp_reset``
and the flag clear. Each synchronizer takes a release at the first clk_apb edge after it, or at the next edge when the
release falls inside a flip-flop's setup and hold window. If the synchronizer of ``rst_smp_n`` takes its release at a
later edge than that of ``rst_apb_n``, the slave sees the clk_smp side in reset and the flag reads 1 by the time
``STATUS.smp_reset`` reads 0. Otherwise ``STATUS.smp_reset`` never reads 1 and the flag reads 0. The flag therefore
reads 1 when ``rst_smp_n`` is released more than one clk_apb period plus that window after ``rst_apb_n``. It reads 0
when both are released in one clk_apb cycle outside the window, or when ``rst_apb_n`` is released later than
``rst_smp_n`` by more than the window. Between these cases either value can appear, and the power-up procedure in
Thuban-TIC integration (section Reset) holds for both.

The registers that drive SRAM pins (address, data, mask and enables) have no asynchronous reset. They are cleared
synchronously from a registered copy of the reset. ``rst_smp_n`` alone clears their sources just after a clk_smp
edge, so at that edge they take the access in progress whole, and at the next they clear. ``rst_apb_n`` alone clears
the request path ahead of them just after one clk_smp edge as well. A reset of both clears the last stage of every
synchronizer at once, so most of the clk_smp side clears between edges. The registers ahead of the harmonic list and
delay table SRAMs are cleared instead from an edge copy of the last stage of the ``rst_smp_n`` synchronizer on clk_smp,
which no reset clears at once: the estimator's measurement sequence, banks, loader, register access and registered
copy of the reset, and the delay table's access registers. The copy takes the last stage at every clk_smp edge, so
that the first stage feeds the last stage alone. Under ``rst_smp_n`` alone it asserts one clk_smp edge after the last
stage, so the registers that it clears run one cycle longer than the rest of the clk_smp side and leave reset one
cycle after it. Under a reset of both, in either order or at once, it asserts at the first clk_smp edge after the
last stage clears. In test mode it passes ``rst_smp_n`` through, as the last stage's output does. The registers that it clears can take a partly cleared value at the edge at
which it asserts, but they clear just after it, so the SRAM input registers, which sample them, take a whole access at
that edge and clear at the next. If clk_smp stops before an edge comes, nothing ahead of the SRAMs moves until the
first edge after the restart, which takes whole values. Neither pin alone nor both together, asserted in either order
or at once, can therefore disturb the harmonic lists or the delay table, and no SRAM input register takes a partly
cleared value. This rests on the order of the clears at that edge: the last stage's clear reaches the copy over one
wire, before any clear through the last stages, the reset tree and a clear-to-output delay reaches the data input of a
register that the copy clears. The bin-sum SRAM's input registers can take a partly cleared value under a reset of
both, and the SRAM can then write one wrong word. Every measurement clears all 256 words before it reads a bin, and
the bins have no value after a reset (Thuban-TIC interface, section Registers).

Clocking
--------

clk_adc_h and clk_adc_l both run. The band mux (``u_band_mux``) selects one of them, and a second glitch-free mux
(``u_test_mux``) selects clk_scan when ``test_mode`` is 1. Its output is clk_smp, which clocks every partition, the top's data
path, the estimator and the register file. clk_apb clocks the APB slave and the bridge's APB half. Each mux gates its sources
with kit cells, so the timing constraints can hold exactly one source by case analysis on the gating cells' enable pins. The
constraints create ``clk_smp`` as a generated clock at the band mux output in func_h and func_l.

Each partition stops its correlator's clock with a kit clock gate (sg13g2_slgcp_1) while the correlator is idle. The gate's
test enable is test_mode or scan_en, so while either is high the gate stays open and the correlator's registers take every
clk_smp edge, as scan shift needs. With both low, the gated clock runs only in cycles whose enable was high at the rising
edge. The top has no clock gate of its own.

``test_mode`` may change only while ``rst_smp_n`` and ``rst_apb_n`` are both asserted. It reaches the capture registers'
clock cells and the APB clock mux directly, so a change while the clocks run can give a runt pulse. With both resets
asserted the registers that it reaches are held in reset, and the change is harmless.

One tree serves both bands. Its insertion delay from the ADC clock pins must stay within 5.1 ns, and its skew within 0.7 ns
over every clk_smp register and SRAM clock pin of the top and all four partitions, at both corners and in both bands.

ADC capture window
~~~~~~~~~~~~~~~~~~

The ADC words are captured on the falling edge of clk_smp. Each capture register takes its clock through an XNOR
with test_mode, so it sees the inverted clk_smp while test_mode is low and the clock itself while test_mode is high. In
shift the capture registers therefore take the rising edge of clk_scan like every other register, and scan_en has the
whole scan budget to reach them. With capture clock latency Lc from the ADC clock pin, input delay
d from the data pin to the capture register, setup time ts and hold time th, the capture edge must fall after the latest data
change and before the next one.

.. list-table::
   :header-rows: 1

   * - Band
     - Setup condition
     - Hold condition
     - Window for Lc (d = 0.3 ns, ts = 0.15 ns, th = 0.05 ns)
   * - H, 8.403 ns
     - 3.4 + d + ts + 0.25 <= 4.2015 + Lc
     - 4.2015 + Lc + th + 0.05 <= 8.403 + 0.6 + d
     - -0.1 to 5.0 ns
   * - L, 11.357 ns
     - 4.5 + d + ts + 0.34 <= 5.6785 + Lc
     - 5.6785 + Lc + th + 0.05 <= 11.357 + 0.6 + d
     - -0.4 to 6.2 ns

With the 5% derates applied to the clock and data paths, the band H hold condition limits Lc to about 4.6 ns at the slow
corner. At the fast corner the tree is faster, so both conditions gain margin. The tree must therefore put the capture
registers between about 0.5 and 4.5 ns after the ADC clock pin. If the tree's latency grows past that, delay is added on the
ADC inputs, and none is removed from the tree. No timing exception is needed.

Floorplan
---------

The partition is a near-square core sized from its expected final area. Synthesis leaves 290,034 um2 of standard cells once
the synthesis buffers are removed. Scan, the clock tree, port buffers and hold repair grow that by a factor of 1.275: the
routed partition of commit bd122ad filled 51.3% of its 1,142.40 x 1,145.34 um core, so its final cells took
0.513 x 1,308,436 - 301,300 = 369,930 um2, 1.275 times the synthesized area. With the two
record SRAMs (301,300 um2) the core is (1.275 x 290,034 + 301,300) / 0.52 = 1,290,560 um2. Its side is rounded up to the
placement site in width and to the row in height, which gives a core of 1,136.16 x 1,137.78 um inside a 10 um margin and a
partition of 1,156.16 x 1,157.78 um (1,338,600 um2, inside the partition's outline goal of 1,345,000 um2).

The utilization target is 52%, measured on the final placed design as cells and macros over the core, without fill. It
must lie between 51.7% and 53.0%. Below 51.7% the partition's outline passes 1,345,000 um2 with the present cells, SRAMs and
the 10 um margin. The upper bound is there because routing closure of the partition has been shown only below 53.0%, and no
denser partition has been routed.

Bank 0 sits at the north-west corner (R0, pins facing south) and bank 1 at the south-west corner (MX, pins facing north).
The accumulator and correlator fill the band between their pin edges, and the input registers, correctors, FIR and output
registers take the east column under the ports. Every pin is on the north edge east of the SRAMs, grouped by interface,
with ``clk_smp`` in the middle of the pin region. Rows stop 20 um short of each SRAM.

.. list-table::
   :header-rows: 1

   * - Top dimension
     - Value (um)
     - Derivation
   * - width
     - 4,745
     - 2 x 10 margin + 2 x 20 edge strip + 4 x 1,156.16 partition + 3 x 20 channel = 4,744.64, rounded up to 1
   * - height
     - 1,688
     - 2 x 10 margin + 20 south strip + 1,157.78 partition + 490 north strip = 1,687.78, rounded up to 1
   * - north strip
     - 490
     - horizontal tracks for about 1,700 wires across the SRAM row: 4.05 x 490 - 262 = 1,722

The die is 4,745 x 1,688 um (8,009,560 um2, inside the top's outline goal of 8,200,000 um2). The rounding is shared
between the two edge strips. With the die rounded up to 10 um, strips of 22.7 um left a sliver of rows beside each core
edge that the supply straps in the strips' middle could not reach.

The strip's height is set by its horizontal tracks, not by its cells, which fill about 30% of the core's rows at
490 um. Every wire that runs east or west takes Metal3 or Metal5, no top net can route over the partitions, and each
SRAM blocks Metal3 over its whole height. The trials' global routes crossed the middle of the strip with 1,480 to
1,713 wires at each 500 um cut, most of them the estimator's own, so the strip is sized for 1,700, and a
cut through the SRAM row of a strip S um tall offers 0.8 (S - 118.78) / 0.42 Metal3 and 0.9 S / 0.42 Metal5 tracks,
less about 36 under the SRAM grid's straps, at the routing stage's layer adjustments: about 4.05 S - 262. That needs
S of at least 485 um. Global routes of trial placements overflowed at 380 um (116,138), also with the SRAMs moved to the
west end (76,629) and with no derating of Metal3 and Metal5 (8,428), and at 450 um (24,861), and nearly cleared at
490 um (1,374 after three iterations), so the strip is 490 um (Top outline). That leaves about 20 tracks in hand at
the SRAM row, against about 140 at 520 um, so the outline stands only once the flow's own global route (30 iterations,
no overflow allowed) and detailed route of it are clean. Both were clean, and release 1.1 signed off at this outline
(Top back end, section Release 1.1 run). A 380 um strip, for a die of 7,487,610 um2, is out of reach
with the SRAMs and the estimator as they are. The strip was first 330 um and then 520 um in release 1.0. The
partitions are placed on the 0.48 um grid of the vertical tracks and the 3.78 um grid of the rows.

The four partitions sit in one row along the south edge in lane order, west to east, 20 um apart. The three top SRAMs are
placed R0 (pins facing south) in the middle of the north strip, 60 um apart, with the estimator under them. The ADC pins
are on the west edge beside the capture registers, reset synchronizers and clock muxes, which global placement holds in a
250 um region at the west end. The output pins and ``out_clk`` are on the east edge, and the APB, status, reset, scan and
test pins on the north edge.

The broadcast runs from the retime registers at the west end to the input registers of partition 3, about 4.3 mm, in one
cycle. The partition's input budget is half the period (4.20 ns in band H), and its outputs leave the same half to the
top's registers. The reset port has 40% of the period outside the partition (3.36 ns in band H), because the reset reaches
every flip-flop through a tree of about 2.9 ns inside it.

Spare cells
~~~~~~~~~~~

The top carries spare cells, so that a later functional change or hold fix can be made in the metal layers alone.
They are laid in clusters of 21 after placement and legalized with the rest.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 3 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 2 each
   * - ``sg13g2_xor2_1``, ``sg13g2_buf_2``, ``sg13g2_buf_8``, ``sg13g2_dlygate4sd3_1`` (hold delay)
     - 1 each
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop with reset)
     - 2
   * - ``sg13g2_tielo`` for the inputs, at most 8 inputs each
     - 6

Five clusters sit at the mean place of the logic that a change is likeliest to touch: estimator control
(``u_estimator/state*``, ``loader_state*``), solver sequencing (``u_solver/state*``, ``term_count*``), the register file
(``u_registers``), the APB slave and bridge (``u_apb_slave``, ``u_bridge``), and the output stage (``u_output``). The
others, named ``strip_<index>``, stand every 400 um or so along the middle of the band between the partitions and the
SRAMs, the first inside the west end's region, except within 200 um of one of the five. Each cell is named
``spare_<cluster>_<cell>_<index>``, each tie cell ``spare_<cluster>_tie_<index>``, and the tie cells that the flow adds
for the design's own constants are not named so. Inputs are tied low through the tie cells of their cluster, outputs
are open, and cells and tie nets are dont_touch, so that no repair changes them; an ECO lifts dont_touch from each spare
that it uses. The flip-flops are held in reset with their clock low and stay off the scan
chains. The final stage fails when the count of spare and tie cells differs from placement's.

A metal-only revision connects spares without moving any cell. A flip-flop that it uses stays off the scan chains,
because stitching it in would move scan wiring of the layout below it, and the floorplan and scan check passes such a
flip-flop only where the revision lists it with its reason. Release 1.3 is laid out from its RTL and uses no spare, so
every spare is free.

Power
~~~~~

Each partition has Metal1 rails, Metal5 straps over the SRAMs' Metal4 supply pins, and TopMetal1 straps, which are its
supply pins. The top adds TopMetal2 straps over the whole die as its supply pins. Its TopMetal1 pitch is an odd number of
half partition pitches, so a strap of each net runs down every channel and edge strip and joins the north strip's grid to
the partitions. Signals route on Metal2 to Metal5 at both levels. The 3% static drop per rail is shared as 2% inside a
partition and 1% in the top.

RTL freeze
----------

The RTL was frozen at the commit "Keep the band across rst_smp_n in the estimator and pipeline its bank update and
solver". From then on, every change to rtl/ must cite the report that calls for it, and coverage runs in CI.

Release 1.2 changes the RTL of release 1.1 (commit 2ef05af) in the APB slave alone. The report that calls for the
change is finding F11 of the Thuban-TIC design review (section Release 1.2 reset flag): ``rst_smp_n`` clears the
coefficient banks and the estimator's state, and a reset pulse shorter than software's polling interval left no trace
in STATUS, so the block ran on with identity coefficients. The change adds ``STATUS.smp_reset_seen`` (section Resets)
and raises the ID revision to 0x02, so that ID reads 0x54494302. The bench's changes for the flag and the ID, check by
check, and the sign-off runs that passed with them are in the run record Bench changes for release 1.2. Release 1.2
is a metal-only revision of the release 1.1 layout, on its spare cells, built by the flow at commit 4fa62b4.

The flag is set from the register behind ``STATUS.smp_reset``, so it rises one clk_apb cycle after that bit (section
Resets). Setting it from the synchronized reset as well would remove the lag. Release 1.2 kept the lag because its
metal-only revision carried the flag's logic exactly as the RTL stood, and release 1.3 keeps it because it costs
software no more than one read (Thuban-TIC design review, finding F7).

Release 1.3 changes the RTL of release 1.2 (commit 4fa62b4) in the estimator, the reset synchronizers and the bridge,
and raises the ID revision in the APB slave to 0x03, so that ID reads 0x54494303. The reports that call for the
changes are findings of the Thuban-TIC design review (section Release 1.3 estimator and resets):

- The estimator starts no load while an apply waits for its marker (F12, section Coefficient sets).
- A measurement writes its bank update in one cycle, and software bank accesses and applies are held off the update
  (F13, section Calibration loop).
- A band switch leaves a bank untouched unless the measurement's update is already written, and then counts the
  measurement as completed (F14, section Band switch).
- A measurement takes ``MEASURE.count`` when it starts (F15, section Calibration loop).
- In functional mode each reset pin alone asserts its clears at the first clock edge after it, because only a reset of
  both pins clears the last stage of a reset synchronizer at once (F16, section Resets).
- The APB slave judges a bridged transfer from the last stage of its synchronizer of ``rst_smp_n``, and the bridge's
  response register is cleared by ``rst_apb_n`` only (F17, section Resets).

The flow lays release 1.3 out afresh from its RTL at both levels for their sign-off. It is not a metal-only revision.

After release 1.3's release run, the RTL changes in the reset synchronizer, the top and the estimator, and the ID stays
0x54494303. Two reports call for the changes.

- Finding F18 of the Thuban-TIC design review (section Reset of both pins): a reset of both pins cleared the sources of
  the harmonic list and delay table SRAMs' input registers between clk_smp edges, so a write issued as it asserted
  could land on another entry, and the 40 ns lead of ``rst_smp_n`` that the specification asked for to prevent it
  limited a reset order that the requirements allow. The synchronizer of ``rst_smp_n`` on clk_smp now gives an edge
  copy of its last stage, which no reset clears at once, and the estimator's registers ahead of those SRAMs, with the
  delay table's, are cleared from it, so a reset of both in either order or at once leaves every list and table entry
  as it was (section Resets).
- A finding on release 1.3's RTL: clearing ``cal_enable``, by a write or by ``rst_apb_n``, while a ``COMMAND.apply``
  load ran beside a measurement sent the partitions their abort command in place of the load's shadow write or apply
  command of that cycle, while the loader moved on. The partitions then applied a set that kept one coefficient of the
  set before, or the apply was lost, against "no output mixes two sets" (section Coefficient sets) and the row of
  ``COMMAND.apply`` in Thuban-TIC interface, section Requests that meet. The bench run ``apply_step`` clears
  ``cal_enable`` 0 to 13 idle clk_apb cycles after such a ``COMMAND.apply``, and failed on the earlier RTL in 5 of its
  14 trials at 3 taps and 11 of 14 at 7 taps, one of which lost the apply. The estimator still aborts the measurement
  at once, but holds the partitions' abort command until the loader is idle, and holds the measurement's own commands
  behind it (section Calibration loop). A band switch, which restarts the loader, still sends its abort at once.
- A finding of the sign-off's reset crossing check on release 1.3's second layout: the edge copy took the first
  stage of its synchronizer beside the last stage, and two flip-flops that sample a first stage can resolve a release
  of ``rst_smp_n`` a cycle apart. The copy now takes the last stage, so it asserts and releases one clk_smp edge after
  it under ``rst_smp_n`` alone (section Resets).

Scan
----

Scan chains are stitched inside each level, six per partition and six at the top, each to its own pair of top-level
``scan_in`` and ``scan_out`` bits. Every chain holds fewer than 1,000 flip-flops, and no chain crosses a partition
boundary. In test mode every scan flip-flop shifts on the rising edge of clk_scan, the capture registers included, so
the chains are ordered by location alone. The band mux's synchronizers run on the raw ADC clocks and stay out of the
chains.

Apart from the spare flip-flops, which stay off the chains while they are spares (section Spare cells), every scan
flip-flop is on a chain, the one behind ``STATUS.smp_reset_seen`` included. The floorplan and scan check fails on any
other scan flip-flop that is on no chain.

Marker faults
-------------

A turn counter follows the marker at the top (on the broadcast) and in each partition (at its output). It counts cycles since
the last marker, from 0 to Lq-1 of the active band. A marker that arrives while the count is not Lq-1 is early, and the count
restarts at 0. A count of Lq-1 with no marker in the next cycle is a missing marker, and the count wraps to 0 anyway. Either
fault sets the sticky flag ``MEAS_STATUS.marker_error`` and the ``stat_marker_error`` output, and a fault during accumulation
aborts the measurement.

After ``rst_smp_n`` every counter starts at the first marker. A band switch or a write to the active band's TURN leaves
the top's counter running from its old count, so the first marker after it can be early, or missing, and set
``marker_error`` although the marker stream is sound. Clear the flag one turn after the switch or the write (Thuban-TIC
integration, section Band switch).
