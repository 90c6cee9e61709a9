UNBRX plan
==========

UNBRX is the ultra-narrowband burst receiver of an LPWAN base-station baseband chip. It receives four lanes that
carry I and Q of two antennas, aligns them, decimates them by 256 into a 30 ms sample buffer and searches that
buffer for DBPSK bursts. Detected bursts are replayed, tracked symbol by symbol, demodulated, combined over a
frame's three copies and sent east as frames. It is one flat sky130hd block, top module ``unbrx``, with nine SRAM
macros, about 37,000 cells and a core clock of 83.3 MHz fed by four lane clocks.

What is seen at the ports and registers is specified in the interface note (doc/interface.rst).

Units
-----

Data flows from west to east. Each unit is one module in one file. Macros, clock gates, clock multiplexers and
synchronizers sit behind the wrappers ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``clock_mux``,
``sync_cell`` and ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
     - memory
   * - lane_rx (four)
     - lane_clkN and core_clk
     - input register, 16-entry elastic buffer of 17 bits, Gray pointers both ways
     - flip-flops
   * - deskew
     - core_clk
     - aligns the lanes on their markers, forms aligned samples with a block-start flag
     -
   * - conditioner
     - core_clk
     - CIC decimation by 64 and FIR decimation by 4 per channel, DC removal, shift, round and saturate to 8 bits,
       raw capture
     - flip-flops
   * - sample_buffer
     - core_clk
     - 3,072-word circular buffer in six banks, write arbitration, read arbitration and pipeline
     - SB0 to SB5
   * - detector
     - gated core_clk
     - 512-point FFT per antenna per block, bin power, mean, flags, occupied-bin filter, detection queue
     - FFT
   * - engine
     - gated core_clk
     - job scheduler with window admission, NCO, mixers and integrators for HYPOTHESES drift hypotheses per read,
       search and tracking, occupied-bin mask
     - CTX
   * - demodulator
     - gated core_clk
     - DBPSK decision against an averaged reference, antenna sum, header decision, soft-bit combining, frame output
     - SOFT
   * - reg_port
     - core_clk
     - register port, configuration, status, memory test access
     -
   * - clock_reset
     - all
     - scan clock multiplexers, reset synchronizers
     -

The sizing parameter ``HYPOTHESES`` (P) is the number of drift hypotheses evaluated per buffer read. It takes the
values 1, 2 and 4 only, so that every pass over the eight hypotheses is full, and elaboration stops on any other
value.

Datapath arithmetic
-------------------

This section defines every value that the reference model computes. All values are two's complement unless
stated. ``>>>`` is an arithmetic right shift (floor), ``sat_n`` clamps to the signed n-bit range, and ``mod``
gives a non-negative remainder.

Lane alignment
~~~~~~~~~~~~~~

An aligned sample is ``{lane3, lane2, lane1, lane0}``, 64 bits, with a block-start flag that is set when the
lanes' words are their markers. The lanes deliver the same sample index in every aligned sample. The conditioner
sees only aligned samples, from the first one after alignment on.

Conditioner
~~~~~~~~~~~

Each of the four channels (lane 0 to 3) runs the same chain. Let x be the lane word, and j the index of the
aligned sample within its 256-sample block (j = 0 at the block start).

1. CIC: four integrators and four combs, 40 bits each, wrapping. Every aligned sample is added into the
   integrators, x sign-extended to 40 bits, integrator 1 first and each later integrator taking the new value of
   the one before it. When j mod 64 is 63, the fourth integrator's value goes through the four combs (each
   subtracting its input of the previous decimated step), and the CIC output is ``c = comb4 >>> 22``, 18 bits.
   The integrators and combs start at zero at reset.
2. FIR: 16 taps h = (-35, -68, -77, -32, 82, 244, 405, 505, 505, 405, 244, 82, -32, -77, -68, -35), whose sum is
   2,048. With c(q) the CIC outputs in order, at every block end (j = 255, so q mod 4 = 3) the FIR gives
   ``y = sat_18((sum over k = 0..15 of h[k] c(q - k)) >>> 11)``. CIC outputs before the first one are zero.
3. DC removal, with a 28-bit state d starting at zero: ``e = y - (d >>> 10)``, then ``d = d + e``. With DC
   removal disabled, ``e = y`` and d is left alone. e is kept at 20 bits.
4. Shift s (0 to 15): ``r = (e + (s > 0 ? 2^(s-1) : 0)) >>> s``, and the output is ``sat_8(r)``.

One buffer word is written per block, ``{ch3, ch2, ch1, ch0}`` as bytes (antenna 1 Q, antenna 1 I, antenna 0 Q,
antenna 0 I), at the block's last sample. The conditioner accepts one aligned sample every two core cycles at
most, because each of its two integrator chains serves two channels.

The filters run whenever aligned samples arrive; CONTROL bit 0 gates only the buffer writes, so the filter
state stays continuous. A block start resets j, and a block cut short by an early block start gives no word,
although its CIC outputs stay in the FIR history. A block's word is written about 100 to 135 core cycles after its
last sample. DC removal and the shift are taken per channel while the word is formed, so they are changed only
between words.

Raw capture, once armed, writes aligned samples whole from the next block start on: sample m goes to buffer
addresses 2m (``{lane1, lane0}``) and 2m+1 (``{lane3, lane2}``), for the programmed number of samples. It does not
move the write pointer. A conditioner word that completes while raw capture runs is dropped, so the write pointer
does not move for those blocks. An arm while a capture runs is ignored, and arming clears the done flag and the
word count.

Sample buffer
~~~~~~~~~~~~~

The write pointer counts words appended since reset, W (the sample number of the next word). Sample s is stored
at buffer address s mod 3,072, which is bank (s mod 3,072) div 512, word s mod 512. A block is 512 samples
(5 ms) and fills exactly one bank. A block is complete when W reaches a multiple of 512. A symbol is 1,024
samples (10 ms).

Detector
~~~~~~~~

The detector analyses each complete block b (samples 512b to 512b+511).

1. Load antenna 0: sample n (0 to 511) of the block gives ``I = byte0``, ``Q = byte1``, sign-extended to 12 bits,
   written as ``{8'b0, Q, I}`` with byte mask 0111 at FFT address ``bitreverse9(n)``.
2. Transform: nine radix-2 decimation-in-time stages s = 0 to 8, in place. In stage s, for each group start
   g (a multiple of 2^(s+1)) and each j from 0 to 2^s - 1, with a = g + j, b = a + 2^s and twiddle index
   k = j 2^(8-s):

   - ``Wr = round(2047 cos(2 pi k / 512))`` and ``Wi = round(-2047 sin(2 pi k / 512))``, rounded half away from
     zero;
   - ``tr = (Wr Br - Wi Bi + 1024) >>> 11`` and ``ti = (Wr Bi + Wi Br + 1024) >>> 11``;
   - at stages 0 to 3: ``A' = A + t`` and ``B' = A - t``; at stages 4 to 8: ``A' = (A + t) >>> 1`` and
     ``B' = (A - t) >>> 1``, real and imaginary parts alike;
   - each part is then ``sat_12``.

   Stages write with mask 0111, so byte 3 keeps its value at every address. Bin k ends at address k.
3. Power of antenna 0: ``p0 = I^2 + Q^2`` (24 bits) per bin, stored in byte 3 (mask 1000) as an 8-bit float:
   for p0 below 8 the code is p0; otherwise, with e = floor(log2 p0) (3 to 23), the code is
   ``{e - 2 (5 bits), (p0 >> (e - 3)) & 7 (3 bits)}``. The code decodes to p0 below 8, and otherwise to
   ``(8 + mantissa) << (exponent - 1)``.
4. Load antenna 1 (``I = byte2``, ``Q = byte3`` of the buffer word) and transform it the same way.
5. Bin power ``p(k) = decode(byte3) + I1^2 + Q1^2`` (25 bits). The mean is ``m = (sum over k of p(k)) >> 9``.
6. Bin k is flagged when ``p(k) > K m``, ``p(k) > FLOOR``, ``p(k) >= p(k-1)`` and ``p(k) > p(k+1)``, with
   neighbours taken modulo 512. Only one of two equal neighbouring peaks is flagged.
7. Bins are taken in order 0 to 511. A flagged bin k whose occupied-bin mask bit is set is dropped and counted as
   suppressed. Otherwise it is queued as (k, b) and the detector's own pending mask gets bits k-1, k and k+1
   (modulo 512).

The queue holds 64 entries. A detection that finds it full is lost and counted. A block that completes while the
detector is still busy with another one is skipped and counted. The pending mask is rebuilt from the entries
left in the queue after every pop. The detector drops bins that are set in the engine's mask or its own pending
mask.

Engine
~~~~~~

A search job for a queue entry (k, b) covers samples 512b to 512b + 2,047, the burst's two preamble symbols. A
tracking job for symbol n of a context with start block b covers samples 512b + 1,024n to 512b + 1,024n + 1,023.
A job is ready once its last sample has been written (W > last sample). It is admitted only if its first sample
s0 still has at least S words of slack, ``s0 + 3,072 - W >= S``, where S = ceil(job cycles / 813.8) + 1: 3 for
tracking and 22, 12 and 7 for a search at P = 1, 2 and 4. A ready job that fails admission is dropped and counted;
a dropped track frees its context. Tracking jobs go first, lowest context first, then the queue head. When the
engine takes the queue head it checks the bin against its mask again, and drops and counts a masked one as
suppressed.

NCO, mixer and integrator, for one hypothesis h:

- phase and frequency are 24-bit words, wrapping; the drift is ``d = (2h - 7) DRIFT_STEP``;
- for each sample in order: ``c = round(511 cos(2 pi i / 256))`` and ``s = round(511 sin(2 pi i / 256))`` with
  i the top 8 bits of the phase; for each antenna with sample bytes I and Q,
  ``re = I c + Q s`` and ``im = Q c - I s`` are added into 30-bit accumulators; then
  ``phase = phase + f`` and ``f = f + d``;
- at the end of each symbol (1,024 samples) the symbol value is ``S = acc >>> 12`` (16 bits) per part and
  antenna, and the accumulators restart at zero.

A search starts every hypothesis at phase 0 and ``f = k << 15`` and runs them in 8/P passes of P hypotheses over
the 2,048 samples. Its energy is ``E(h) = sum over antennas and both symbols of (Sre^2 + Sim^2)``. The best h has
the largest energy, the lowest h on a tie. The search succeeds when ``E(best) >= SEARCH_THRESHOLD x 65,536`` and a
context is free. The lowest free context then gets the bin k, h = best, the phase and frequency of hypothesis best
after the 2,048 samples, n = 2, the start block b, previous decision 0, header 0 and the reference
``R = sat_8((S0 + S1) >>> 9)`` per part and antenna, from that hypothesis' two preamble symbols.

A tracking job runs the context's own hypothesis from its stored phase and frequency over symbol n, and hands
the symbol values to the demodulator with the context. It writes back the new phase, frequency, n + 1 and the
demodulator's result, or frees the context when the demodulator ends the burst.

The context's current bin is ``((f + 2^14) >> 15) mod 512``. The engine's occupied-bin mask holds bins k-1, k
and k+1 (modulo 512) of the current bin of every valid context and of the job in progress. It is rebuilt from the
contexts after every change of the set or of a current bin, and the detector waits while a rebuild runs.

Demodulator
~~~~~~~~~~~

For symbol n of a context with references R0 and R1 (8 bits per part) and previous decision a:

- ``z = sum over antennas of (Sre Rre + Sim Rim)``;
- the decision is ``a' = (z < 0)``;
- ``v = sat_8(z >>> SOFT_SHIFT)``, negated (and saturated) when a is 1, so v is the differential soft value of
  symbol n;
- ``T = sat_8((a' ? -S : S) >>> 8)`` per part and antenna, and ``R = R + ((T - R) >>> 2)``.

Symbols 2 to 9 give header bits ``v < 0``, shifted in MSB first. After symbol 9 the header selects the slot, as the
interface note describes. Symbols 10 to 41 add v into the slot's value 4i+j at SOFT word 8 tag + (n - 10) div 4,
byte (n - 10) mod 4, with ``sat_8``. After symbol 41 the burst ends and the context is freed.

Throughput
----------

A symbol is 10 ms, 1,024 samples per antenna and 833,333 core cycles. The buffer is written once every 813.8
cycles and read at most once a cycle. A search reads its 2,048 words once for each pass of P hypotheses, so it
costs 2,048 x 8 / P cycles (16,384, 8,192 and 4,096 at P = 1, 2 and 4). Tracking reads the symbol once, 1,024
cycles per burst.

.. list-table:: Load per symbol at P = 2
   :header-rows: 1

   * - load
     - cycles
   * - 64 tracked bursts x 1,024
     - 65,536
   * - 64 new detections x 8,192
     - 524,288
   * - detector, 4 buffer reads of 512 words
     - 2,048
   * - total, 71% of the symbol
     - 591,872

The remaining 29% covers job set-up, context traffic and arbitration. New detections scale with P: 32 at P = 1,
64 at P = 2 and 128 at P = 4.

Unit boundaries
---------------

Signals between units, all on core_clk or its gated copies unless stated. Widths in brackets.

- clock_reset: in core_clk, lane_clk[4], scan_clk, scan_mode, scan_en, core_rst_n, lane_rst_n[4]; out
  core_clock, lane_clock[4] (after the scan multiplexers), core_reset_n and lane_reset_n[4] (released on their own
  clock).
- lane_rx to deskew: word_available, head_data[16], head_marker, fill_level[5] (0 to 16, as the core sees it),
  lane_in_reset; deskew to lane_rx: pop, flush.
- deskew to conditioner: sample_valid, sample_data[64], sample_block_start, and sample_ready back. Status to
  reg_port: lane_present[4], lane_aligned[4], lane_overflow[4], lane_skew_error[4], lane_absent_count[4 x 8];
  clears overflow_clear[4] and skew_clear[4] from reg_port.
- conditioner to sample_buffer: append_valid, append_data[32]; raw_write_valid, raw_write_address[12],
  raw_write_data[32]. Configuration from reg_port: conditioner_enable, dc_enable, output_shift[4], raw_arm
  (pulse), raw_count[11]; status raw_busy, raw_done, raw_words[12].
- sample_buffer read port, for requester r in register port (0), detector (1) and engine (2): read_request,
  read_address[12] to the buffer, read_grant back in the same cycle, and read_valid back four cycles after the
  grant with the shared read_data[32]. A requester holding read_request gets one word a cycle while it wins.
- sample_buffer write ports from reg_port: window write (request, address[12], data[32], done) and append
  (request, data[32], done). Status out: sample_count[32] (W), written_count[12], block_done (pulse when W becomes
  a multiple of 512).
- detector to engine: queue_valid, queue_bin[9], queue_block[32 - 9], queue_pop back; engine_mask[512] and
  mask_busy to the detector. Configuration detector_enable, factor[8], floor[24]; status counters.
- engine to demodulator: symbol_valid, context[6], symbol_index[6], s0_re, s0_im, s1_re, s1_im [16 each],
  reference[32], previous_decision, header[8], and symbol_ready back; demodulator to engine: result_valid,
  new_reference[32], decision, new_header[8], release (end of burst or dropped copy).
- register-port test access to FFT, CTX and SOFT: request, write, address, write data, and done with read data,
  one access at a time.

Memories
--------

.. list-table::
   :header-rows: 1

   * - name
     - macro
     - role
     - port 0 (read/write)
     - port 1 (read)
   * - SB0 to SB5
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - sample buffer banks
     - conditioner, raw capture and register-port writes
     - detector, engine and register-port reads
   * - FFT
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - in-place FFT, I and Q in bytes 0 to 2, power code in byte 3
     - butterfly and load writes
     - butterfly and power reads
   * - CTX
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 64 contexts of 4 words
     - context write-back
     - context fetch, mask rebuild
   * - SOFT
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 64 soft-bit slots of 8 words
     - read-modify-write and clearing
     - frame read-out

The macros register address and control on the rising edge and give read data after the falling edge, so every
read port ends in a capture register beside the macro's output pins. The sample buffer read pipeline is: address
register (cycle 0), macro read (1), bank capture register (2), 6:1 select (3) and copies at the detector and engine
inputs (4).
