Thuban-TIC interface
====================

This document gives what you see at the ports and registers of Thuban-TIC. The arithmetic, the calibration loop and the
reset rules behind them are in the Thuban-TIC specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Clock
     - Description
   * - ``clk_adc_h``
     - in
     - 1
     - west
     - 
     - ADC divider clock, band H, 119.00 MHz
   * - ``clk_adc_l``
     - in
     - 1
     - west
     - 
     - ADC divider clock, band L, 88.05 MHz
   * - ``adc_data``
     - in
     - 48
     - west
     - clk_adc_h or clk_adc_l
     - sub-ADC l in bits 12l+11 to 12l, two's complement, valid 0.6 to 3.4 ns (H) or 0.6 to 4.5 ns (L) after the clock pin
   * - ``adc_marker``
     - in
     - 1
     - west
     - clk_adc_h or clk_adc_l
     - high in the cycle whose lane-0 sample is bucket zero
   * - ``out_data``
     - out
     - 64
     - east
     - out_clk
     - corrected lane l in bits 16l+15 to 16l, two's complement, 1/16 code
   * - ``out_marker``
     - out
     - 1
     - east
     - out_clk
     - marker of the output cycle
   * - ``out_clk``
     - out
     - 1
     - east
     - 
     - clk_smp forwarded beside the data, the clock on which you capture ``out_data`` and ``out_marker``
   * - ``clk_apb``
     - in
     - 1
     - north
     - 
     - APB clock, 50 MHz, asynchronous to the ADC clocks
   * - ``rst_apb_n``
     - in
     - 1
     - north
     - asynchronous
     - APB-side reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - clk_apb
     - APB4 control
   * - ``apb_paddr``
     - in
     - 16
     - north
     - clk_apb
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - clk_apb
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - north
     - clk_apb
     - byte strobes, honoured on every write
   * - ``apb_pprot``
     - in
     - 3
     - north
     - clk_apb
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - north
     - clk_apb
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - clk_apb
     - transfer done, error
   * - ``stat_band``
     - out
     - 1
     - north
     - clk_apb
     - band in use (0 H, 1 L)
   * - ``stat_busy``
     - out
     - 1
     - north
     - clk_apb
     - a measurement is in progress
   * - ``stat_marker_error``
     - out
     - 1
     - north
     - clk_apb
     - copy of ``MEAS_STATUS.marker_error``
   * - ``stat_smp_reset``
     - out
     - 1
     - north
     - clk_apb
     - the clk_smp side is in reset
   * - ``rst_smp_n``
     - in
     - 1
     - north
     - asynchronous
     - sample-side reset, active low
   * - ``clk_scan``
     - in
     - 1
     - north
     - 
     - scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - north
     - static, changed only while both resets are asserted
     - selects clk_scan for clk_smp, turns the capture registers to the rising edge and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - north
     - clk_scan
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30
     - north
     - clk_scan
     - bits 5:0 top chains, bits 6i+11 to 6i+6 chains of partition i

The stat outputs are registered on clk_apb from synchronized flags, and STATUS bits 0 to 3 read those same registers.
``STATUS.band``, ``busy`` and ``marker_error`` and their stat outputs therefore follow ``CTRL.band`` and MEAS_STATUS
within one clk_smp cycle and three clk_apb cycles. ``STATUS.smp_reset_seen`` has no output of its own.

Data interface
--------------

The ADC drives a new word set on every rising edge of the selected ADC clock. There is no valid signal and no backpressure.
The corrected stream leaves at the same rate, 11 clk_smp cycles after its input, and carries ``out_marker`` where the input
carried ``adc_marker``. You capture it on the rising edge of ``out_clk``, which is clk_smp brought out beside the data.
Output data is valid from the ``out_clk`` edge that launched it until the next edge, less the 4.2 ns (H) or 5.7 ns (L)
that the receiver needs, so the budget holds whatever the insertion delay of the tree, and the receiver follows a band
switch without knowing of it. From the first ``out_clk`` edge after ``rst_smp_n`` asserts alone, and at once when both
resets are asserted, ``out_data`` is 0 and ``out_marker`` is low until the release. After the release the pipeline
refills, so the first 11 output cycles carry zeros.

APB transfers
-------------

The slave follows APB4 with 32-bit data. Registers at 0x0000 to 0x00FF sit on clk_apb and answer with no wait state. A
transfer to one of them takes effect at the end of its setup cycle (the first cycle with PSEL high), and a read returns
the register as it stands in that cycle. Every other address is served through the bridge in clk_smp. The slave holds
``apb_pready`` low until the clk_smp side answers, which takes about four clk_apb cycles and four clk_smp cycles, more
when the estimator holds an SRAM or the bank registers. A measurement's bank update holds the bank registers for up to
468 clk_smp cycles (specification, section Calibration loop). Unmapped addresses read 0, ignore writes and give no
error.

.. list-table::
   :header-rows: 1

   * - Condition
     - ``apb_pready``
     - ``apb_pslverr``
     - Effect
   * - ``rst_apb_n`` asserted (from the end of the cycle in which it asserts) or in its release
     - 0
     - 0
     - none, the transfer waits
   * - clk_apb register
     - 1 in the access phase
     - 0
     - done
   * - bridged register, clk_smp side running
     - 1 once answered
     - 0
     - done
   * - bridged register, set up while the slave's copy of ``rst_smp_n`` is asserted
     - 1 in the access phase
     - 1
     - none, reads 0
   * - bridged register, set up in the cycle in which ``rst_smp_n`` asserts
     - 1 after one wait state
     - 1
     - none, reads 0
   * - bridged transfer whose answer reaches the slave in the cycle in which ``rst_smp_n`` asserts
     - 1 in the next cycle
     - 0
     - done
   * - any other bridged transfer in flight when ``rst_smp_n`` asserts
     - 1 within a few clk_apb cycles
     - 1
     - may or may not have taken effect

The slave judges the clk_smp side's reset by its own synchronized copy of ``rst_smp_n``, which asserts at the end of
the clk_apb cycle in which the pin asserts and is released on the second clk_apb edge after the pin's release.
``STATUS.smp_reset`` follows the copy one clk_apb cycle later at both ends of a reset. A bridged transfer set up in the
cycle in which ``rst_smp_n`` asserts is therefore refused one cycle late, one set up in the next cycle gets PSLVERR
although ``STATUS.smp_reset`` still reads 0 in that cycle, and one set up in the last cycle in which
``STATUS.smp_reset`` reads 1 completes normally. Once ``STATUS.smp_reset`` reads 0, no bridged transfer gets PSLVERR
until the next reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Cleared by
   * - 0x0000
     - ID
     - RO
     - 31:0 0x54494303 (revision 0x03, release 1.3)
     - 
     - 
   * - 0x0004
     - STATUS
     - RO, bit 4 W1C with PSTRB[0]
     - 0 smp_reset, 1 band, 2 busy, 3 marker_error, 4 smp_reset_seen (a clk_smp reset has been seen since the last clear)
     - smp_reset_seen 0 while ``rst_apb_n`` is asserted, then set by the order of release (note below)
     - ``rst_apb_n`` (smp_reset_seen)
   * - 0x0008
     - SCRATCH
     - RW
     - 31:0
     - 0
     - ``rst_apb_n``
   * - 0x0100
     - CTRL
     - RW
     - 0 band (0 H, 1 L), 1 cal_enable, 2 fill_balanced
     - 0
     - band by both resets, the rest by ``rst_apb_n``
   * - 0x0104
     - TURN_H
     - RW
     - 10:0 buckets per revolution Lq in band H, writes clamped to 16 to 1,024
     - 1024
     - both resets
   * - 0x0108
     - TURN_L
     - RW
     - 10:0 Lq in band L, clamped as TURN_H
     - 1024
     - both resets
   * - 0x010C
     - MEASURE
     - RW
     - 4:0 turns n (writes above 16 read 16), 13:8 harmonic count - 1, 23:16 lane threshold
     - 0x00400000
     - ``rst_apb_n``
   * - 0x0110
     - STEP
     - RW
     - 3:0 gain shift sg, 7:4 skew shift ss, 11:8 offset shift so
     - 0x00000222
     - ``rst_apb_n``
   * - 0x0114
     - EMPTY
     - RW
     - 9:0 first empty bucket, 26:16 empty count E
     - 0
     - ``rst_apb_n``
   * - 0x0118
     - COMMAND
     - WO
     - 0 apply (load the active bank and apply it at the next marker)
     - reads 0
     - 
   * - 0x011C
     - MEAS_STATUS
     - RO, bit 17 W1C
     - 15:0 measurements completed (counted when the updated bank has been loaded, or when a band switch meets the
       measurement after its bank is written), 16 busy, 17 marker_error, 18 loader busy (1 while a load is written, 0
       while its apply waits for a marker), 31:24 measurements aborted before their bank is written, by a marker fault,
       a band switch or a clear of ``cal_enable`` (both counts wrap)
     - 0
     - ``rst_smp_n`` (counts, busy), ``rst_apb_n`` (marker_error)
   * - 0x0200 + 0x40 b + 0x10 i
     - OFFSET
     - RW
     - 15:0 offset of lane i, band b, signed, 1/16 code
     - 0
     - ``rst_smp_n``
   * - 0x0204 + 0x40 b + 0x10 i
     - GAIN
     - RW
     - 15:0 gain, 14 fraction bits
     - 0x4000
     - ``rst_smp_n``
   * - 0x0208 + 0x40 b + 0x10 i
     - SKEW
     - RW
     - 15:0 fractional advance of the correction, signed, 2^-16 sample
     - 0
     - ``rst_smp_n``
   * - 0x020C + 0x40 b + 0x10 i
     - INDEX
     - RO
     - 7:0 delay-table entry of the present skew
     - 128
     - 
   * - 0x1000 + 0x100 b + 4 h
     - HARMONIC
     - RW
     - 11:0 harmonic number m of list entry h (0 to 63) in band b
     - undefined at power-up
     - never
   * - 0x8000 + 0x20 e + 4 t
     - TABLE
     - RW
     - 15:0 tap t of delay-table entry e, signed, 14 fraction bits
     - undefined at power-up
     - never
   * - 0xA000 + 8 (4 h + i)
     - BIN_RE
     - RO
     - 31:0 real part of lane i's bin for list entry h
     - cleared at each measurement start
     - 
   * - 0xA004 + 8 (4 h + i)
     - BIN_IM
     - RO
     - 31:0 imaginary part
     - cleared at each measurement start
     - 

Band b is 0 for H and 1 for L. Reserved bits read 0 and ignore writes.

``STATUS.smp_reset_seen`` is set at the end of every clk_apb cycle in which ``STATUS.smp_reset`` is 1, so it rises one
cycle after that bit. It stays set until you write 1 to bit 4 with PSTRB[0] high (for example 0x10). The value of
``STATUS.smp_reset`` in the write's setup cycle decides. If it is 0, the flag is cleared at the end of that cycle. If
it is 1, the flag stays set. From the next cycle on, a ``STATUS.smp_reset`` of 1 sets the flag again. ``rst_apb_n``
clears the flag and holds it clear. After a reset of both pins its value depends on the order in which the pins were
released (specification, section Resets). Release 1.1 read bit 4 as 0 and had ID 0x54494301.

Requests that meet
------------------

Several requesters share the bank registers, the harmonic lists, the delay table and the bin-sum SRAM, and the resets
meet software's use of ``STATUS.smp_reset_seen``. Where two requests meet on one address or resource, the outcome is as
below.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB access to a harmonic list, the delay table or the bin SRAM while the estimator uses it
     - the estimator goes first, and the APB access waits with ``apb_pready`` low
   * - APB write to a table entry during a load that reads that entry
     - order free: the load uses either the old or the new taps, never a mix within one tap
   * - APB write to a bank register during a measurement, before its bank update
     - the update starts from the written value, so both take effect
   * - APB access to a bank register during a measurement's bank update
     - the access waits with ``apb_pready`` low until the bank is written, and a write then replaces the updated value
       of its word
   * - ``COMMAND.apply`` during a measurement or a load
     - served by the next load, which starts once the loader is free and the set of the apply before it is in use,
       with the bank as it then stands. During a bank update the measurement's own load serves it, with the updated bank.
   * - two applies before one marker (``COMMAND.apply`` or a measurement's own, in either order)
     - each set is applied whole, the first at that marker and the later one at the first marker after its own load
   * - band switch during a measurement
     - a measurement whose bank update is not yet written is aborted and leaves its bank as it was, one that is loading
       its update counts as completed, and the new band's bank is applied at once
   * - band switch during an APB access
     - the access completes normally, the bridge waits for the new clock
   * - APB write to a harmonic list entry during a measurement
     - order free: the sweep of that entry uses either the old or the new harmonic number
   * - APB read of a bin during a measurement
     - returns the word as it stands, zero after the clear at the measurement start
   * - write of 1 to ``STATUS.smp_reset_seen`` set up in the last cycle in which ``STATUS.smp_reset`` reads 1
     - the set wins and the flag stays set, while a write set up one cycle later clears it
   * - write of 1 to ``STATUS.smp_reset_seen`` set up in the cycle in which ``rst_smp_n`` asserts or in the next one
     - the write sees ``STATUS.smp_reset`` 0 and clears the flag, and the reset sets it again at the end of the second
       cycle after the one in which it asserts, so the reset is recorded
   * - ``rst_smp_n`` wholly between two bank writes of a load
     - the writes before it are lost and neither write gets PSLVERR, but the flag records the reset until you clear it
   * - ``rst_smp_n``, then ``rst_apb_n`` or both together, before you read STATUS
     - ``rst_apb_n`` clears the flag, which then reads 0 with the banks at identity, and SCRATCH reads 0

Partition ports
---------------

The partition ``tic_channel`` has all its pins on its north edge. Every output comes from a flip-flop, and every input except
the clock, reset and test pins is registered at the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_smp``
     - in
     - 1
     - sample clock, clk_scan in scan_shift
   * - ``rst_smp_n``
     - in
     - 1
     - reset from the top, asserted and released on clk_smp edges (asserted at once by a reset of both, and the pin
       itself in test mode)
   * - ``chan_id``
     - in
     - 2
     - lane index i, tied at the top
   * - ``smp_data``, ``smp_marker``
     - in
     - 48, 1
     - broadcast raw samples and marker
   * - ``cfg_write``
     - in
     - 1
     - writes ``cfg_data`` to address ``cfg_addr``
   * - ``cfg_addr``
     - in
     - 5
     - 0 to 3 offsets, 4 to 7 gains, 8 to 8+TAPS-1 taps, 16 Lq, 17 n, 18 first empty bucket, 19 empty count
   * - ``cfg_data``
     - in
     - 24
     - 
   * - ``cfg_command``
     - in
     - 3
     - 1 APPLY_MARKER, 2 APPLY_NOW, 3 ACCUMULATE, 4 SWEEP (``cfg_data`` = step4), 5 SWEEP_EMPTY, 6 ABORT
   * - ``cor_data``, ``cor_marker``
     - out
     - 16, 1
     - corrected sample y(4k+i) and its marker
   * - ``bin_valid``
     - out
     - 1
     - one-cycle pulse when a sweep result is ready
   * - ``bin_re``, ``bin_im``
     - out
     - 32 each
     - last sweep result, held
   * - ``bin_busy``, ``bin_ready``, ``bin_error``
     - out
     - 1 each
     - accumulating or sweeping, record complete, marker fault in the last accumulation
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - scan chains

ACCUMULATE, SWEEP and SWEEP_EMPTY are ignored while the partition is busy, and sweeps are ignored until a record is
complete. APPLY_MARKER and APPLY_NOW are taken at any time; an armed partition then starts its accumulation only at a
marker with no apply pending or in flight (specification, section Calibration loop). ABORT stops any accumulation or
sweep and clears ``bin_ready``, ``bin_error`` and ``bin_busy``.
