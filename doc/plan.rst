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
although its CIC outputs stay in the FIR history. A block's word is written 107 to 136 core cycles after the last of
the present lanes delivers the block's last sample word at its pins, at any lane skew up to 6 words and at either
speed grade (runs lat1 and lat1f). DC removal and the shift are taken per channel while the word is formed, so
they are changed only between words.

Raw capture, once armed, writes aligned samples whole from the next block start on: sample m goes to buffer
addresses 2m (``{lane1, lane0}``) and 2m+1 (``{lane3, lane2}``), for the programmed number of samples. It does not
move the write pointer. A conditioner word that completes while raw capture runs is dropped, so the write pointer
does not move for those blocks. An arm while a capture runs is ignored, and arming clears the done flag and the
word count. A count written while a capture runs applies to that capture.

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

The queue holds 64 P entries (64, 128 and 256 at P = 1, 2 and 4). An entry waits three blocks for its search
window, so the queue must hold four blocks of the 16 P detections a block that P sustains. A detection that finds
it full is lost and counted, and sets no pending bits. A block that completes while the detector is still busy with
another one is skipped and counted. The pending mask is rebuilt from the entries left in the queue after every pop.
The detector drops bins that are set in the engine's mask or its own pending mask.

Engine
~~~~~~

A search job for a queue entry (k, b) covers samples 512b to 512b + 2,047, the burst's two preamble symbols. A
tracking job for symbol n of a context with start block b covers samples 512b + 1,024n to 512b + 1,024n + 1,023.
A job is ready once its last sample has been written (W > last sample). It is admitted only if its first sample
s0 still has at least S words of slack, ``s0 + 3,072 - W >= S``, where S = ceil(job cycles / 813.8) + 1: 3 for
tracking and 22, 12 and 7 for a search at P = 1, 2 and 4. A ready job that fails admission is dropped and counted.
A dropped track is still handed to the demodulator as an aborted symbol (symbol_abort, no symbol values and no
datapath run), so that a copy in its payload ends in its slot, and its context is then muted or freed as below.
Tracking jobs go first, lowest context first, then the queue head. When the engine takes the queue head it checks
the bin against its mask again, and drops and counts a masked one as suppressed. A queue head that is both
masked and past its slack is refused by admission (ENGINE_DROPPED bits 15:0), not suppressed.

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
demodulator's result.

The demodulator releases a context after symbol 41, after a header that drops the copy (a repeated copy or a bad
header, at symbol 9) and after an aborted symbol. The burst stays on the air until the end of its symbol 41, so a
release at a symbol below 41 mutes the context instead of freeing it. The write-back then sets bit 30 of word 0
with n + 1. A refused track ran no datapath, so it writes only words 0 and 1, with the frequency moved on as for a
muted context below. A muted context stays valid and its bins stay in the mask, so the detector suppresses the
burst's remaining blocks instead of queuing them as a new burst.

A job for a muted context is ready as a track for the same n is, and admission does not apply to it because it
reads no samples. It runs no datapath and offers nothing to the demodulator. It adds 1,024 d to the frequency, the
NCO's change over one symbol, so that the current bin follows the burst's drift as a track's would, and writes
back words 0 and 1 with n + 1. Words 2 and 3 keep their values. Such a job takes the sweep that finds it, about
ten cycles, and a mask rebuild when the current bin moves. Such jobs count in neither ENGINE_SYMBOLS nor
ENGINE_DROPPED, and ENGINE_TRACKED counts only the valid contexts that are not muted. A muted context in CTX stays
muted when the engine reads CTX again on a rising edge of CONTROL bit 2. Its jobs whose windows have passed while
the engine was disabled are ready at once and follow each other.

A context is freed only after its burst's symbol 41, by that symbol's track or by the muted context's job for
n = 41, and only while the detector is idle, that is, while it holds no block that it has taken and not yet
finished flagging. Until then the context stays valid and its bins stay in the mask. The wait is needed because a
burst's last job becomes ready when its last block is written, which is also when the detector takes that block.
Without it a short job would clear the burst's bins before the detector flags the block, whose second half still
holds the burst, and the burst would be queued again at the cost of a failed search. The wait lasts at most one
detector pass per block.

The engine waits for the detector in a state of its own, where mask_busy is low. The detector stops at a flagged
bin while mask_busy is high, so a wait in the write state that leads into a rebuild would deadlock the two.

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

An aborted symbol runs no arithmetic and adds nothing to SOFT. For n from 10 to 41 it ends the copy in its slot as
symbol 41 does, so the values that the copy has already added stay and the frame is sent once the other copies
have finished or the timeout has passed. For n below 10 no slot is touched. In both cases the result releases the
context.

Throughput
----------

A symbol is 10 ms, 1,024 samples per antenna and 833,333 core cycles. The buffer is written once every 813.8
cycles and read at most once a cycle. A search reads its 2,048 words once for each pass of P hypotheses, so it
costs 2,048 x 8 / P cycles (16,384, 8,192 and 4,096 at P = 1, 2 and 4). Tracking reads the symbol once, 1,024
cycles per burst.

The first synthesis of the complete RTL counted 36,191 cells at P = 1, 40,402 at P = 2 and 47,505 at P = 4
(runs/r00_cell_count.rst), so the design is built with P = 1, whose count lies nearest 37,000.

.. list-table:: Load per symbol at P = 1
   :header-rows: 1

   * - load
     - cycles
   * - 64 tracked bursts x 1,024
     - 65,536
   * - 32 new detections x 16,384
     - 524,288
   * - detector, 4 buffer reads of 512 words
     - 2,048
   * - total, 71% of the symbol
     - 591,872

The remaining 29% covers job set-up, context traffic and arbitration. New detections scale with P: 32 at P = 1,
64 at P = 2 and 128 at P = 4, for the same 591,872 cycles.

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
- detector to engine: queue_valid, queue_bin[9], queue_block[32 - 9], analysing (from taking a block until its
  flags are done), queue_pop back; engine_mask[512] and mask_busy to the detector. Configuration detector_enable,
  factor[8], floor[24]; status counters.
- engine to demodulator: symbol_valid, symbol_abort, context[6], symbol_index[6], s0_re, s0_im, s1_re, s1_im
  [16 each], reference[32], previous_decision, header[8], and symbol_ready back; demodulator to engine:
  result_valid, new_reference[32], decision, new_header[8], release (end of burst, dropped copy or aborted symbol).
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

Chip selects and port clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip select is asserted only in a cycle whose access is used: a write that is stored, or a read whose data a
consumer takes. The table gives what drives each one. "Registered" selects come from a flop of the
unit, "decoded" ones from its state in the same cycle. A test access goes out only in a cycle that the unit's own
accesses leave free on that port.

.. list-table:: Chip selects
   :header-rows: 1

   * - macro
     - port
     - driven by
     - asserted for
   * - SB0 to SB5
     - write (csb0)
     - ``bank_write[b]``, registered
     - a conditioner append, a raw capture write, a register-port window write or append, whose address lies in
       bank b (addresses 3,072 and above select no bank)
   * - SB0 to SB5
     - read (csb1)
     - ``bank_read[b]``, registered
     - the granted request of the register port, detector or engine, when its address lies in bank b. Each
       requester asks only for the words it takes: one per register-port read, 512 per antenna of a detector
       load, and 2,048 or 1,024 per pass of an engine job
   * - FFT
     - write (csb0)
     - ``fft_write_enable``, registered
     - each sample of a load, the A and B results of each butterfly, the power code of each bin after antenna 0's
       transform, an FFT test write
   * - FFT
     - read (csb1)
     - ``fft_read_enable``, registered
     - the B and A operands of each butterfly, each bin in the power and sum passes, bins 0 to 511 and bin 0 again
       in the scan, an FFT test read
   * - CTX
     - write (csb0)
     - ``context_write_enable``, decoded
     - the write-back of a track or a new context (4 words), words 0 and 1 of a refused track or a muted
       context, word 0 alone when a context is freed, a CTX test write
   * - CTX
     - read (csb1)
     - ``context_read_enable``, decoded
     - each sweep read (word 0 of all contexts after an enable, word 1 of the valid ones for a mask rebuild, word
       0 of the valid ones to find a ready track), words 0 to 3 of a fetched track (0 and 1 for a refused one or
       a muted context), a CTX test read
   * - SOFT
     - write (csb0)
     - ``soft_write_enable``, decoded
     - the 8 words cleared for a new slot, the byte of each payload symbol, a SOFT test write
   * - SOFT
     - read (csb1)
     - ``soft_read_enable``, decoded
     - the word of each payload symbol before its byte is added, the 8 payload beats of a frame, a SOFT test read

The scan needs bin 511 ahead of bin 0 as well. It does not read it again, because the capture register still
holds it from the last read of the sum pass.

A track sweep reads one context a cycle and learns whether a track is ready two cycles after each read. When one
is, the sweep issues no read in that cycle, but the two reads issued since the ready context's own are lost (125
CTX reads over the 64 tracks of the workload run). Stopping the sweep at each read would delay every track and was
not done.

The macros' Liberty gives each clock pin the same internal power per edge whatever the chip selects, so each
wrapper puts a ``clock_gate`` on each port (``u_write_clock_gate`` on clk0, ``u_read_clock_gate`` on clk1). Both
take core_clk ahead of every unit gate, so that no gate stands behind another, and open for the port's chip
select together with the enable of the unit gate in front of the wrapper's clock (1 for the sample buffer). scan_en
opens them in shift. A pin thus sees an edge only in the cycle of an access. The read capture register stays on
the unit's clock, and the kit's model keeps the read data on dout1 while clk1 is stopped, until the capture takes
it (tests/unit/lane_wrappers_tb.sv checks this and the edge counts).

``make sram-access`` counts the accesses at the macro pins over the measured symbol of the workload run
(tests/power/sram_access_tb.sv). It fails on a missing count and on an edge that reaches a pin without an access.
In that symbol, with the lanes streaming (615,157 core cycles at P = 1 in the four-state simulator), it counts:

.. list-table:: Macro accesses in the measured symbol
   :header-rows: 1

   * - macro
     - writes
     - reads
   * - SB0
     - 512
     - 1,024
   * - SB1
     - 242
     - 0
   * - SB2, SB3
     - 0
     - 131,072 each
   * - SB4
     - 0
     - 163,840
   * - SB5
     - 0
     - 164,864
   * - FFT
     - 21,504
     - 21,506
   * - CTX
     - 256
     - 6,621
   * - SOFT
     - 0
     - 0

The conditioner writes 754 words into SB0 and SB1 in the symbol, and the detector reads block 6 (SB0) twice. No
tracked symbol of the workload is a payload symbol, so SOFT is idle. Before the change CTX took 6,682 reads, 61 of
them in the cycle of a sweep hit.

Release 1.1 measured the port gates with the lanes stopped, in a symbol of 614,168 cycles without buffer writes.
There the pins took 619,230 edges against 9,798,870 before the gates (1,228,336 a pin but 1,194,374 for FFT and
6,144 for SOFT), and the views' power fell from 35.5 to 2.5 mW (power00 and signoff11). With the lanes streaming
the views give 2.6 mW (signoff12).

Clocks, resets and modes
------------------------

The block has five clock domains, core_clk and one for each lane, and a scan clock that replaces all five in
shift. Every clock is asynchronous to the others.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source and pin
     - period
     - setup uncertainty
     - hold uncertainty
   * - core_clk
     - chip PLL, south edge at the south-west corner
     - 12.0 ns (83.3 MHz)
     - 0.36 ns
     - 0.05 ns
   * - lane_clk0 to lane_clk3
     - the lane's PHY, west edge between the lane's data pins
     - 38.14 ns (26.2144 MHz + 100 ppm)
     - 1.0 ns
     - 0.05 ns
   * - scan_clk
     - tester, south edge beside core_clk
     - 50.0 ns (20 MHz), shift only
     - 0.36 ns
     - 0.05 ns

The lane clocks are timed at the fast end of their range. Budgets below that count lane cycles use the slow end,
38.15 ns. Timing is checked at ss_100C_1v60 with 5% OCV on cells and nets, and hold also at ff_n40C_1v95. The SRAM
macros have a typical view only (1.8 V, 25 C), so they carry a 10% derate each way, and every figure that rests on
that view is marked as an estimate.

Each domain root is a ``clock_mux``, a NAND-NAND multiplexer of kit cells (nand2_4 on each input, nand2_8 at the
output). Its select is scan_mode and scan_en together, so scan_clk reaches the domains only in shift. The
multiplexer can pulse while its select changes, so scan_mode and scan_en must change only while the clocks are
stopped.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks at the domain roots
     - resets
     - constraints
   * - func
     - 0
     - 0
     - core_clk, lane_clk0 to lane_clk3
     - each domain from its own pin
     - constraints/unbrx_func.sdc
   * - shift
     - 1
     - 1
     - scan_clk in all five domains
     - all from core_rst_n
     - constraints/unbrx_shift.sdc
   * - capture
     - 1
     - 0
     - one functional clock pulsed at a time
     - all from core_rst_n, held inactive
     - constraints/unbrx_capture.sdc

The three mode files fix scan_mode and scan_en by case analysis. The flow reads a third file
(constraints/unbrx_flow.sdc) that leaves both pins free and makes scan_clk logically exclusive with the functional
clocks, so that one repair pass sees the functional and the shift paths.

In capture scan_mode stays high, so the resets still come from core_rst_n and the captured pattern is not cleared
through the reset synchronizers. The tester pulses one functional clock at a time, because paths between domains
are bounded only as crossings and would fail hold if two domains captured on one edge. The capture mode times each
domain on its own clock with core_rst_n held inactive; at placement (r18) it meets setup by 0.477 ns and hold by
0.590 ns at ss.

Each domain has its own active-low reset pin (core_rst_n, lane_rst_n0 to lane_rst_n3). A ``reset_sync`` asserts
the domain's reset asynchronously and releases it on the second rising edge of the domain clock after the pin
rises. In scan_mode every ``reset_sync`` passes core_rst_n straight through and the lane reset pins are masked.
Shifting through a synchronizer's flops then cannot reset its domain, so those flops stay on their chains.

A reset that covers only part of a running domain passes through a ``sync_cell`` and acts as a synchronous clear.
Asynchronous assertion is kept for whole domains. Each ``lane_rx`` has two such copies:

- ``u_lane_reset_copy`` carries the lane reset into the core domain. Its output (lane_ready) holds the read
  pointer at zero, and the deskew sees the lane as absent.
- ``u_core_reset_copy`` carries lane_ready back into the lane domain, where it holds the write pointer at zero.
  lane_ready is low while either side is in reset, so the pointers are cleared as a pair, and the write side
  accepts words only once both sides are out of reset.

core_rst_n must stay low until every write side is clear. lane_ready falls with the core reset at once. The lane
then needs two edges of its clock through ``u_core_reset_copy`` and a third to clear the write pointer, and up to
one cycle passes before the first of them. Four cycles of the slowest lane clock take 152.6 ns, so the minimum
pulse is 160 ns. What each reset does at the ports is described in the interface note, section Resets.

Crossings
---------

The four elastic buffers are the only data crossings. Each ``lane_rx`` writes a 16-entry storage array
(``entries``, 16 data bits and the marker) on its lane clock, and the core reads it. A 5-bit Gray write pointer
(``write_gray``) goes into the core and a 5-bit Gray read pointer (``read_gray``) comes back, eight Gray buses in
all.

.. list-table:: Crossings of one lane
   :header-rows: 1

   * - signal
     - direction
     - bits
     - receiver
   * - write_gray
     - lane to core
     - 5
     - u_write_gray_sync
   * - read_gray
     - core to lane
     - 5
     - u_read_gray_sync
   * - lane reset copy
     - lane to core
     - 1
     - u_lane_reset_copy
   * - lane_ready, the core's view of both resets
     - core to lane
     - 1
     - u_core_reset_copy
   * - word_dropped
     - lane to core
     - 1
     - u_drop_sync
   * - entries
     - lane to core
     - 16 x 17
     - deskew, behind the synchronized write pointer

Every receiver but the last is a two-flop ``sync_cell``. A word that finds the buffer full is dropped, and the drop
flag stays high for one lane cycle, which the core samples at least three times. The core cannot infer the drop
from its own fill level, because its pops during the read pointer's synchronizer delay can keep that level below
16.

Every crossing is bounded by ``set_max_delay 6.0 -ignore_clock_latency`` from its source to the first stage, with
its hold check removed (constraints/unbrx_crossings.tcl). Clock groups are not used, because they would drop the
bound as well. The reset pins get the same bound into their synchronizers.

The bound is half a core period. The first stage then samples a new pointer value at most 18 ns after it was
launched, and the second stage one core cycle later, which the budgets below count on. The storage array needs
less. The deskew registers a word two core cycles after the first stage has sampled its pointer at the
earliest, so the array's path has more than 17 ns to spare under the same bound.

The bits of each Gray bus must also arrive within 1.5 ns of each other. Only one bit changes per step, and steps
are at least 24 ns apart (the write side advances at most once a lane cycle, the read side at most every second
core cycle), so a spread of 1.5 ns keeps every change clear of the next. The project's own script reports the delay and
spread of each bus per corner from the routed database.

The read pointer breaks the one-bit rule in one case. A flush after an overflow moves it to the synchronized write
pointer in one step, and the lane may then sample a mixed value for one cycle. That can only make the write side
misjudge full for one cycle while the lane is absent and realigning, and no aligned sample depends on those words.

.. list-table:: Crossings in r12, placed, at ss with ideal clocks
   :header-rows: 1

   * - figure
     - r12
     - limit
   * - latest Gray bit at its first stage (lane 1 write pointer)
     - 1.55 ns
     - 6.0 ns
   * - widest spread of a Gray bus (lane 1 write pointer)
     - 0.64 ns
     - 1.5 ns
   * - storage array to the deskew
     - 4.72 ns
     - 5.04 ns (6.0 ns less the flop's setup)
   * - core_rst_n to its synchronizer
     - 4.44 ns
     - 6.0 ns

These come from placement parasitics. The spread takes the latest bit with the late derate and the earliest with
the early one, so it is pessimistic. The storage array read moved between 3.1 and 6.0 ns over runs r08 to r13 and
was the path to watch after the clock tree: in route02 the hold buffers that shift mode asked for on it took it
0.30 ns over its bound, until that false hold check was dropped. On the routed database of route09 (``make
gray-check``) the latest Gray bit arrives 0.95 ns after its source clock at ss, 0.47 ns at tt and 0.30 ns at ff,
and the widest spread is 0.23, 0.11 and 0.07 ns.

Lane alignment and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes may arrive up to 6 words apart at the pins. Seen from the core, the phase of each lane clock against the
word adds up to one word, and the write pointer's synchronizer quantizes the arrival by up to one more. The deskew
therefore accepts markers up to 8 words apart.

When the latest lane's marker is seen, the earliest lane's buffer holds at most:

- 9 words, its marker and the 8 words that the deskew allows behind it
- 1 word written but still in the write pointer's synchronizer
- 1 word arriving during the deskew's view and decision cycles
- 3 words arriving before the first pop reaches the write side through the read pointer's synchronizer (two lane
  cycles and the lane clock's phase)

That is about 14 of its 16 entries. The count takes the 8-word allowance whole, so it is pessimistic by up to a
word. After alignment all lanes are popped together, so the earliest lane keeps this fill for as long as the skew
lasts, and two entries stay spare.

Two lane clocks at opposite ends of their range slip by 256 x 200 ppm = 0.05 words per 256-word block. The slip
cannot accumulate. Every lane carries the same sample stream, and a lane whose clock runs faster than the sample
rate drops valid for a cycle now and then, so each lane's phase stays within the word already counted. The core
side never limits the rate, because the deskew can emit one aligned sample every two core cycles (24 ns) against
one word every 38.14 ns at the fastest.

Marker latency
~~~~~~~~~~~~~~

From the lane clock edge that registers the latest lane's marker in its input register to the core edge that
registers the aligned sample, the path takes:

- 1 lane cycle, to the edge that writes the storage array and advances write_gray
- the pointer's wire to the synchronizer (at most 6.0 ns, 1.55 ns in r12), then 2 core cycles at most through
  the synchronizer, whose first stage samples the new value up to a cycle after it arrives
- 2 core cycles through the deskew's lane view register and its aligned sample register
- 1 core cycle more when the view is stale after the previous sample's pop, since the deskew decides only on a
  fresh view

With the conditioner taking a sample every second cycle this is 1 lane and 5 core cycles and the wire, 98.2 ns at
the slowest lane clock plus at most 6.0 ns, against the 3 lane and 5 core cycles (174.5 ns) allowed. Each cycle in
which the consumer holds sample_ready low adds a core cycle. The lane unit testbench (tests/unit/lane_tb.sv), which
drops sample_ready at random, measured 106.7 ns at worst over seeds 1 to 16.

Sample buffer windows
---------------------

The conditioner writes one buffer word for every 256 lane words, 102.4 kS/s per antenna, which is one word every
813.8 core cycles. The 3,072 words of the buffer therefore hold 30 ms, which is a search window of two 10 ms symbols
and one more symbol of slack.

A word is overwritten 3,072 words after it was written. A job reads its window while the conditioner goes on
writing, so its first word must stay intact until the job has read it for the last time. A job of c read cycles
sees ceil(c / 813.8) words written while it runs, and one more word can be in flight when it is admitted. That is
the slack S of the engine's admission rule (section Engine).

.. list-table:: Admission slack
   :header-rows: 1

   * - job
     - read cycles
     - words written meanwhile
     - slack S
     - longest wait once ready
   * - search, P = 1
     - 16,384
     - 20.1
     - 22 words
     - 9.79 ms
   * - search, P = 2
     - 8,192
     - 10.1
     - 12 words
     - 9.88 ms
   * - search, P = 4
     - 4,096
     - 5.0
     - 7 words
     - 9.93 ms
   * - tracking
     - 1,024
     - 1.3
     - 3 words
     - 19.97 ms

A search becomes ready when the last word of its 2,048-word window is written, and its first word then has
1,024 words left before it is overwritten. It stays admissible for 1,024 - S words, the last column. A tracking job
has 2,048 - S words.

The job's reads lose arbitration to the register port and the detector. The slack covers that as well, because a
job reads its first word for the last time at the start of its last pass, not at its end. At P = 2 that is 6,144
cycles in. The detector's loads add at most 1,024 cycles (its two 512-word loads of one 5 ms block), so the first
word is read for the last time by cycle 7,168. Twelve words of slack, less the word in flight, keep it intact for
8,952 cycles. The margin is 1,730, 1,784 and 1,811 cycles for a search at P = 1, 2 and 4, and 604 cycles for
tracking, which also covers the register port's occasional reads.

Floorplan
---------

The outline is fixed at RTL freeze, so that the LEF that the chip top places does not move with later netlists.
It was derived from the frozen netlist (commit 272e16a) with the core holding the cells, the well taps and the
macros at 46% utilization, 1.6 times as wide as it is high:

- cells, 480,870 um2 after synthesis
- macros, 2,467,020 um2 (eight 512x32 macros of 683.10 x 416.54 um and one 256x32 macro of 479.78 x 397.50 um)
- taps, one 0.46 um tap cell every 28 um of each row, 1.64% of the row area outside the macros

The core area is then (480,870 + 2,467,020 x 0.9836) / (0.46 - 0.0164) = 6.554 mm2. Its width, the square root
of 1.6 times the area rounded up to a site, is 3,238.40 um (7,040 sites), and its height, rounded up to whole rows,
2,026.40 um (745 rows). A 10 um margin on each side makes the die 3,258.40 x 2,046.40 um (6.668 mm2, 1.59:1). The
flow snaps the core's lower-left corner to the site and row grid at (10.12, 10.88) um, which leaves a core of
3,237.94 x 2,023.68 um. The floorplan script (flow/die.tcl) sets this outline and reports the utilization of each
netlist against it; the locked limits hold the die area to it as a goal.

The scan swap, the clock tree and repair raise the cell area after the floorplan, so utilization at the end is
a few points above 46% (48.7% routed at the freeze). The macros alone take 37% of the core, and the logic about
17% of the area left to it.

Macros
~~~~~~

.. list-table:: Macro placement in r12 (um)
   :header-rows: 1

   * - macro
     - instance
     - orientation
     - x
     - y
   * - SB0
     - u_sample_buffer.u_bank0.u_macro
     - R0
     - 40.02 to 723.12
     - 46.56 to 463.10
   * - SB1
     - u_sample_buffer.u_bank1.u_macro
     - R0
     - 783.38 to 1,466.48
     - 46.56 to 463.10
   * - SB2
     - u_sample_buffer.u_bank2.u_macro
     - R0
     - 1,526.28 to 2,209.38
     - 46.56 to 463.10
   * - FFT
     - u_detector.u_fft_memory.u_macro
     - R0
     - 2,269.64 to 2,952.74
     - 46.56 to 463.10
   * - SB3
     - u_sample_buffer.u_bank3.u_macro
     - MX
     - 40.02 to 723.12
     - 1,599.06 to 2,015.60
   * - SB4
     - u_sample_buffer.u_bank4.u_macro
     - MX
     - 783.38 to 1,466.48
     - 1,599.06 to 2,015.60
   * - SB5
     - u_sample_buffer.u_bank5.u_macro
     - MX
     - 1,526.28 to 2,209.38
     - 1,599.06 to 2,015.60
   * - CTX
     - u_engine.u_context_memory.u_macro
     - MX
     - 2,269.64 to 2,749.42
     - 1,618.10 to 2,015.60
   * - SOFT
     - u_demodulator.u_soft_memory.u_macro
     - MX
     - 2,558.52 to 3,241.62
     - 1,136.76 to 1,553.30

- The south row is R0, so its read ports (north pins) face the logic. The north row is MX, so its read ports face
  south into the same band.
- Every macro is R0 or MX. Their met4 supply stripes then stay vertical, and the horizontal met5 straps cross them.
- Macros of a row stand 60 um apart, and 30 um from the core edge, because the OpenRAM macros have pins on all four
  sides. Soft blockages cover these channels and the gap between SOFT and CTX, so global placement leaves them
  free while repair buffers may still enter.
- Each macro's top edge sits 0.8 um above a multiple of 6.9 um (463.10 and 2,015.60 um), where the router reaches
  the top pins without overflow.
- SOFT stands at the east end of the band, 30 um from the east core edge and one channel (64.8 um) below CTX.
- The north-east corner, east of CTX and above SOFT, stays empty, which shortens the clock's longest reach. East of
  FFT a strip 319 um wide runs from the core's south edge up to SOFT, in front of the east pins.

Logic band
~~~~~~~~~~

The logic lies in the band between the rows, y 463.10 to 1,599.06 um (1,136 um high). The lane
receivers, the deskew and the conditioner sit at its west end, the buffer controller and read multiplexer at the
banks' centre, the engine along the north row towards CTX, the detector above FFT, and the demodulator, frame
output and register port at the east end below SOFT.

.. list-table:: Register placement in r12, 10th to 90th percentile (um)
   :header-rows: 1

   * - unit
     - registers
     - x
     - y
   * - u_lane_rx0 to u_lane_rx3
     - 337 each
     - 35 to 310
     - inside each lane's region
   * - u_deskew
     - 199
     - 595 to 730
     - 889 to 1,159
   * - u_conditioner
     - 3,229
     - 873 to 1,328
     - 794 to 1,151
   * - u_sample_buffer
     - 411
     - 647 to 2,195
     - 481 to 1,580
   * - u_engine
     - 2,578
     - 1,691 to 2,442
     - 944 to 1,352
   * - u_detector
     - 2,899
     - 2,088 to 2,677
     - 577 to 998
   * - u_demodulator
     - 1,479
     - 1,586 to 2,275
     - 778 to 1,428
   * - u_reg_port
     - 187
     - 2,021 to 2,944
     - 565 to 1,009

The order from west to east holds, but placement at a density of 0.55 packs the logic into the middle of the band.
The demodulator and the register port sit up to 1 mm west of their pins, and the east strip and the band's west
third outside the regions stay nearly empty. This is also why the clock taps below are loaded so unevenly.

Pins
~~~~

Pins follow the data flow. Their coordinates are listed in the integration notes.

- The lanes are on the west edge inside the band, lane 0 southmost, each centred in a quarter of the band height
  (284 um). A lane has 20 pins on met3, 8 um apart, in the order lane_rst_nN, lane_dataN[0] to [7], lane_validN,
  lane_clkN, lane_markerN and lane_dataN[8] to [15], so each clock sits in the middle of its lane.
- The frame stream and the register port (116 pins) are on the east edge on met3, from 30 um above the core's
  south edge to 30 um below SOFT. Spread over those 1,066 um they stand 8.84 um apart (13 tracks of 0.68 um). The
  register port is lowest, with reg_ack at the bottom, and the frame stream above it.
- Clock, reset and scan pins (29) are on the south edge at the south-west corner, on met2, 4.6 um apart from
  x 25 um. core_clk comes first, in the gap west of SB0 where the clock trunk starts north.

Regions and fixed cells
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - where (um)
     - reason
     - runs
   * - lane_region0 to lane_region3, the lane's own registers
     - x 30.12 to 330.12, 137 um above and below the lane clock pin
     - short Gray buses and reset copies
     - r05, r06
   * - deskew_region, the deskew registers
     - x 340.12 to 740.12, the band less 20 um at each side
     - storage array read under the 6.0 ns bound
     - r08, r09
   * - one capture region per macro, its wrapper's read_data registers
     - 10 to 40 um beyond the read edge, the macro's width
     - read data arrive half a cycle before capture, and the macro pins drive little
     - r07, r08
   * - core reset synchronizer, fixed
     - (825.5, 1,031.1), a quarter of the way east in the middle of the band
     - about 2 mm from core_rst_n and 3 mm to the farthest core register
     - r01 to r06
   * - lane reset synchronizers, fixed
     - x 50.1 at the height of each lane clock pin
     - beside their lanes
     - r01, r02

Other cells may still enter a region. The two flops of each fixed synchronizer stand 20 um apart, which leaves room
for the wider scan flops (r12).

The rows that hold the lane 2 and lane 3 reset synchronizers (y 1,177.76 and 1,460.64 um) are not cut at SOFT. The
tap step does not cut a row that already holds placed cells, and the synchronizers are fixed before it. Repair
cells then abut SOFT's west and east edges, where it has pins, and the floorplan check reports the keep-out as
failed (runs/scan_chains.rst). Fixing the synchronizers after the tap step removes this.

Power grid
~~~~~~~~~~

- met1 rails, 0.48 um wide, follow the rows.
- met4 straps run north-south, 1.6 um wide, a VDD and VSS pair every 27.14 um.
- met5 straps run east-west, 1.6 um wide, a pair every 27.2 um, VSS lowest at y 24.48 um and VDD 13.6 um above
  each. They are the block's supply pins.
- The met5 straps run on across every macro and connect to its met4 supply stripes (vccd1, vssd1) at its west and
  east edges, with a 2 um halo.

Signals route on met1 to met4, and met5 carries only the grid.

Compact outline
---------------

The compact derivative, configuration unbrx_compact, lays out the same synthesized netlist (HYPOTHESES = 1, 12
scan chains restitched on its own placement) in a smaller die, with the same constraints, bench and targets, so
that the chip top can take it in place of the release outline. Its limits are unbrx's with the die area held to
at most 5,668,000 um2, 15% below the release outline's 6,667,990 um2. Each outline's figures (die, macro
positions, pin ranges, clock taps, the soft channel's blockage and the floorplan check's utilization window) are
in one file for each configuration, flow/outline/unbrx.tcl and flow/outline/unbrx_compact.tcl, and one set of
layout scripts reads them. The release outline's file holds the figures that the scripts computed before, and its
routed DEF is byte for byte release 1.2's.

Die
~~~

The macro rows set the width. Four 683.10 um macros, three 60 um channels and 30 um to each core edge need
2,972.40 um of core. The flow snaps the core's lower-left corner to (10.12, 10.88) um and its upper-right corner
down to the site grid, so a die 2,993.20 um wide gives a core of 6,463 sites (2,972.98 um) and leaves FFT 30.36 um
from the east core edge; 2,992.52 um would give 6,461 sites and leave 29.44 um, below the 30 um rule. At 1.6:1 the
height is 1,872.32 um, a core of 680 rows (1,849.60 um). The die is then 2,993.20 x 1,872.32 um, 5,604,228 um2,
16.0% below the release outline.

The cells at synthesis, the taps and the macros fill 54.2% of that core at the floorplan (flow/die.tcl), against
45.5% in the release outline. No outline under the area cap can start at the release outline's 46%: the macros
alone take 45% of this core. 54.2% is therefore the compact outline's starting utilization, forced by the area cap,
and the floorplan check's window is set for each configuration: 45 to 52% after placement for unbrx, 53 to 61% for
unbrx_compact. On the compact build the check reads 57.9% after placement and 58.6% routed, and on the release
window it fails (runs/compact01_floorplan.rst).

A smaller outline would need channels narrower than 60 um. Each south macro's write port (72 pins on its south
edge) is reached through the channels and the 30 um strip along the core edge, and each channel takes about 16
side pins as well, so a narrower channel would first have to be shown at global route to carry them without
overflow. The area cap is met with the 60 um channels, so this outline keeps them.

.. list-table:: Macro placement, compact outline (um)
   :header-rows: 1

   * - macro
     - orientation
     - x
     - y
   * - SB0, SB1, SB2, FFT
     - R0
     - 40.02, 783.38, 1,526.28, 2,269.64, each 683.10 wide
     - 46.56 to 463.10
   * - SB3, SB4, SB5
     - MX
     - 40.02, 783.38, 1,526.28, each 683.10 wide
     - 1,412.76 to 1,829.30
   * - CTX
     - MX
     - 2,269.64 to 2,749.42
     - 1,431.80 to 1,829.30
   * - SOFT
     - MX
     - 2,270.10 to 2,953.20
     - 950.46 to 1,367.00

- Rows, orientations, channels and edge gaps are the release outline's, and every top edge lies 0.8 um above a
  multiple of 6.9 um (463.10, 1,829.30 and 1,367.00 um); the floorplan script stops on a macro off the site grid or
  off that grid.
- The north row's tops stand on the last grid line at least 30 um below the core's top (1,860.48 um), and SOFT one
  64.8 um channel below CTX, 29.9 um from the east core edge, as in the release outline.
- The band between the rows is y 463.10 to 1,412.76 um, 949.66 um high against 1,136 um. The routed cells (about
  0.71 mm2) fill about 28% of it outside SOFT, against about 20% in the release outline.
- SOFT now spans the whole width of CTX. The soft blockage of the channel between them would cover CTX's capture
  region entirely, and global placement stopped there, the region's cells needing 90 times its free rows. The
  channel is therefore blocked only up to 40 um below CTX, which leaves the capture region its rows; in the
  release outline the memories overlap over SOFT's width alone and the whole channel stays blocked.

Pins and regions
~~~~~~~~~~~~~~~~

- Lanes on the west edge over the band, lane 0 lowest, each centred in a quarter of it (237.4 um), in the release
  order and pitch.
- The frame and register ports (116 pins) take the east edge from the band's foot to SOFT's foot, y 463.10 to
  950.46 um, at 4.08 um (6 tracks). FFT leaves only 30.36 um of core east of it, so no pin stands below the band.
- Clock, reset and scan pins on the south edge from x 25.12 um, as in the release outline.
- The lane, deskew and capture regions and the fixed synchronizers follow the band by the release outline's
  rules: the lane regions reach 113.7 um above and below each lane clock pin (137 um in the release outline), and
  the core reset synchronizer stands at (753.4, 937.9) um.

Clock taps
~~~~~~~~~~

The trunk and the H-tree keep their structure and their arms' shares of the core width and band height (743.2,
371.6, 237.4, 185.8 and 118.7 um). With the release outline's rules, SOFT's 15 um clearance moves the east
quadrant's level 2 node 2.5 um south to y 935.46 um and folds its north level 3 arm onto it, so two pairs of taps
coincide 5.4 um apart and 30 distinct taps remain, eight of them crowded below SOFT. The trunk script now fails when
two taps stand within 50 um of each other, and it does so on this outline with the release rules
(runs/compact02_early_clock.rst).

The compact outline's file places that quadrant's two level 3 arm ends itself, at (2,518.57, 699.28) and
(2,704.38, 699.28) um: halfway between the band's foot and SOFT's clearance, half a level 4 arm either side of
their node. Their branches, built with arms of full length, put the quadrant's eight taps on a grid of four columns
185.8 um apart (x 2,332.8 to 2,890.2 um) and two rows 237.4 um apart (y 580.6 and 818.0 um) below SOFT, and no two
of the 32 taps stand closer than 185 um.

Root to tap the wire is about 9% shorter than in the release outline, since the trunk's 452 um up to the band does
not shrink, and most of each clkinv_16 stage's delay is intrinsic. On the first compact floorplan the latest tap
input arrives at 2.223 ns at ss, against 2.292 ns in the release outline, 0.069 ns earlier, which puts the expected
routed insertion at about 3.62 ns against 3.8 ns (release 1.2: 3.69 ns).

Routed, core_clk reaches 3.52 ns at ss with 0.64 ns of skew (1.97 and 0.37 ns at tt, 1.35 and 0.26 ns at ff):
the ECO's balance aims at the latest group, which the shorter routed wires bring lower. On the first routed
build the skew was 0.85 ns, because legalization had pushed one widened delay cell 132 um from its tap; the ECO
now returns such a cell to its place (runs/compact03_clock_and_route.rst).

Speed grade
-----------

The 100 MHz speed grade, configuration unbrx_fast, is the same function, RTL, outline, pins and targets with
core_clk at 10.0 ns, for a chip whose PLL and packet processor run faster. The chip top can take either grade in
the release outline. Its limits are unbrx's with core_clk's period at 10.0 ns in func and the standard cells'
power over the full-load symbol held to 60.0 mW, the 0.60 nJ per core cycle of the 83.3 MHz grade.

.. list-table::
   :header-rows: 1

   * - item
     - unbrx, unbrx_compact
     - unbrx_fast
   * - core_clk period, uncertainty
     - 12.0 ns; 0.36 ns setup, 0.05 ns hold
     - 10.0 ns; the same
   * - core_clk insertion and skew at ss; lane clocks, scan_clk and Gray buses
     - at most 3.8 and 0.7 ns; as specified
     - the same
   * - frame and register port budgets
     - ns from the mean clock arrival
     - the same ns
   * - func scan port budgets
     - half the period, 6.0 ns
     - half the period, 5.0 ns
   * - outline, pins, macros
     - release outline (unbrx), compact outline
     - release outline
   * - standard-cell power, full-load symbol with the lanes streaming
     - at most 50.0 mW
     - at most 60.0 mW
   * - SRAM power
     - at most 72.0 mW
     - the same
   * - full-load symbol
     - at most 833,000 cycles
     - the same cycles
   * - marker to aligned sample
     - 3 lane plus 5 core cycles, 174.4 ns
     - 3 lane plus 5 core cycles, 164.4 ns

Each grade's SDCs set core_clk's period and source the shared bodies (constraints/func_mode.tcl,
capture_mode.tcl and flow_mode.tcl), which also put the func and capture scan port budgets at half the period.
The fast configuration has its own design file, design_fast.json, which gives the bench core_clk at 10.0 ns and
sets the grade's RTL define UNBRX_FAST, and its own modes. Synthesis, placement, the tree's repair and the ECO all
read the grade's flow SDC, and the grade builds in build/fast, in the release outline's file.

Structures that only the fast grade would need, and that add registers or power, go behind UNBRX_FAST, so that the
83.3 MHz netlist keeps its released power (1.16 and 1.24 mW under the 50.0 mW goal). None was needed. The
released layout fails 685 endpoints at 10.0 ns, but it was synthesized and repaired for 12.0 ns; synthesized at
10.0 ns, the same RTL maps its adders to faster structures for 4% more cells and meets 10.0 ns after placement,
the tree and routing (runs/fast01_timing.rst). The define therefore guards no code at this release, and the
three grades share the RTL.

Spare cells and metal-only changes
----------------------------------

Every build carries a base for late logic fixes in the metal layers alone: clusters of spare cells, a revision
field that metal can set, and decap in the free row sites. A metal-only change then leaves every base layer as
it is, so the chip keeps its base masks.

Spare cells
~~~~~~~~~~~

A cluster holds 18 cells and one tie cell, about 160 um2:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - inv_2, nand2_2, nor2_2, nand4_1, sdfrtp_1
     - 2 each
   * - buf_2, nand3_1, nor3_1, nor4_1, a21oi_1, o21ai_1, mux2_1, xor2_1
     - 1 each
   * - conb_1 (tie cell)
     - 1

The tie cell's LO pin holds every gate input and the flops' D, SCD, SCE and CLK low, and its HI pin holds the
flops' RESET_B high, so the flops stay out of reset and never clock. Outputs are open. A cluster's cells are named
spare_N_KIND_I, its tie cell spare_N_tie and its tie nets spare_N_low and spare_N_high. One tie cell serves the
cluster's 48 low pins, at most 0.16 pF against the 1.92 pF that conb_1 may drive, and neither the Liberty nor the
SDC sets a fanout limit.

The clusters stand on a grid of 200 um over the core, so no point of the standard-cell area lies more than 141 um
(half the grid's diagonal) from one. A second grid on the corners of the first covers the logic band from the
middle of the last sample-buffer bank of the south row to the middle of the FFT memory, where the register port's
read logic, the buffer's read multiplexers and the units' control are placed. A point on a macro, its keep-out or
the soft channel is dropped, and one on a capture region or within 15 um of a blocked area moves to the nearest
free place. Every cluster keeps 40 um from the early clock's taps and trunk cells, where the local trees crowd.
A stretch of a capture region that no cluster reaches within 150 um gets a cluster of its own beside the region.
flow/spares.tcl finds all of this by query from the outline's core, macros, blockages and regions.

.. list-table::
   :header-rows: 1

   * - build
     - clusters
     - spare cells
     - area (um2)
     - farthest register from a cluster
   * - unbrx, unbrx_fast
     - 108
     - 2,052
     - 17,567
     - 142 um (unbrx); 487 um in unbrx_fast, for three write-mask flops in the strip under the FFT memory
   * - unbrx_compact
     - 81
     - 1,539
     - 13,175
     - 296 um; 38 registers lie over 150 um away, 32 of them the context memory's read registers

The clusters are placed and fixed before global placement, as the early clock is, so placement packs the logic
round them. Their cells and tie nets are marked dont_touch, so repair, the tree builder and the routed stage's
repair never size, buffer, move or remove them. They are on no scan chain, because the scan swap and stitch take
only the synthesized registers, and on no clock tree, since their clock pins are tied. The sign-off
configurations name them nowhere: a tied input raises no structure finding, and a flop that feeds nothing is no
compare point. The project's own scripts leave them out by name, each for its reason:

- the placed check, because the tied clock pins read as unclocked registers; it checks instead that every spare
  and revision cell is fixed and that every spare input is still on its own cluster's tie net;
- the floorplan check's chain and scan-enable counts, because the spare flops are scan flops on no chain;
- the netlist that equivalence compares, from which spares that feed nothing are removed, so that the spares
  that an ECO wires in stay.

Revision field
~~~~~~~~~~~~~~

CAPABILITY bits 7:4 (METAL_REVISION) come from four conb_1 cells, u_reg_port.u_revision0 to 3, behind
rtl/revision_bit.sv. Each bit's net is on the cell's LO pin in the base, so the base reads 0. Synthesis keeps the
cells by name. The layout holds them and their nets before the flow's tie repair, which would put a new tie
beside each load, and fixes each at the free site nearest the read logic that it drives once global placement has
placed that logic. A new revision moves a bit's net to the HI pin of the same cell.

Decap
~~~~~

The fill step places decap_12, decap_8, decap_6, decap_4 and decap_3 in the free row sites ahead of fill_2 and
fill_1. A conb_1 beside some cells breaks the kit's npc.2 rule, so every free site next to a tie cell takes a
fill_1 first, and the decap goes round it. The release outline takes about 255,000 decap cells (3.04 mm2) and
28,100 plain fill cells, and the compact outline about 171,000 (2.01 mm2) and 26,600. Decap has supply pins only
and is not a spacer in the kit's LEF, so the floorplan check counts it with fill, not with the cells.

Metal-only ECO procedure
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change is its own configuration. The frozen design's RTL and scripts stay as they are, so ``make``
rebuilds the base's routed database. The RTL, model and bench changes are patches in eco/NAME, which ``make
eco-src`` applies to a copy (build/eco1/src for unbrx_eco1); that copy is synthesized with the base's settings as
the reference for equivalence, and its bench, unit benches and model tests are the ECO's tests. The ECO script
then runs on a copy of the base's routed database in four sessions:

#. An access probe lists the spare outputs and revision HI pins that the router cannot reach past the base's
   wires. Such spares are not used.
#. The edit finds the logic to change by query, not by name: for unbrx_eco1, the two counters' registers by
   their RTL names, and each counter's increment net as the net nearest the registers that lies in the next-state
   cone of all sixteen, carries none of their outputs and reaches no other register, macro or port. Its active
   value is confirmed by case analysis on the counter's next state. The nearest free clusters are then taken, a
   spare being free while every input is still on its cluster's tie net. Each pin moves with its dont_touch
   mark lifted and set again, and only the nets whose pins changed lose their wires. The script stops if any cell
   was added, removed, moved or resized.
#. The touched nets are routed on met1 to met4 in a session read from DEF, in which every other net is held as
   special wiring. Routed in place, the router moved the wires of one to five other nets in trials.
#. The new wires are written back into the patched database, and every touched net is compared with the router's
   result and every other net with the base's DEF. The flow's final report, GDS merge and extraction follow.

The sign-off configuration includes the base's limits and adds a [frozen] table: start is the base's routed DEF,
keep is base_layers, pins, pin_order, outline and clock_tree, and layers is met5 and via4, the grid. met1 to met4
are left out of that list because the ECO rewires them; the frozen figures judge them instead, with cells added,
removed, moved and resized held to 0 and the number of rerouted nets to the ECO's own, whose names its record
lists. The next ECO takes the clusters that are still free; a cluster that gave up inputs keeps its other cells
on the tie net.

unbrx_eco1 gates each counter's increment with an all-ones detect. Each half of a counter, eight neighbouring
registers, takes one cluster: two nand4 on four outputs each, a nor2 that flags the half full, and a buf_2 to drive
the wire to the gate. The first version, a nor4 driving that wire, reached 3.8 ns of slew at ss against the SDC's
0.75 ns, so the seven cells a counter first planned became eleven. Two nand2 and an inverter of a cluster beside
the increment net join the halves and gate the increment. The two counters take 22 spares from five clusters and
reroute 62 nets.

Clock structure
---------------

core_clk enters at the south-west corner, far from most of its sinks, and its insertion may not exceed 3.8 ns at ss,
which matches the packet processor's. The structure follows the multi-tap scheme of the reference document "Structured Clocks:
H-Tree & Multi-Tap" (sections Multi-Tap Clock Flow and Building an Early Clock). A fixed trunk and H-tree carry the
clock to 32 taps, and a local tree below each tap, rebuilt on every run, reaches the sinks. The trunk and H-tree are
built by script right after the floorplan (flow/clock_trunk.tcl) and marked do-not-touch.

- The scan clock multiplexer and the first trunk inverter stand at the core_clk pin.
- Three clkinv_16 form the trunk, 1,012 um north on met4 to the band's centre line and then twice 808 um east on
  met3 to the centre of the band, (1,640.8, 1,031.1) um.
- Five levels of clkinv_16 form the H-tree. Its arms are a quarter and an eighth of the core width, a quarter of
  the band height, a sixteenth of the width and an eighth of the height (815, 408, 284, 204 and 142 um). Each
  level has one inverter for each arm, so an inverter drives one arm and the two inverters at its end.
- The 32 taps stand in 8 columns and 4 rows, each in the middle of its share of the band, with one clkbuf_16 each.
- Trunk and H-tree make eight inversions, so the taps see the clock's own polarity. Their nets carry a rule of
  double spacing on met3 and met4, and every clock net above the leaves is held to met3 and met4.

SOFT covers one level-4 node and its branch. The script moves that node south, below the memory, and builds its
branch from there with arms of full length. Two taps that still fall on the memory move 121 and 140 um.

Local trees
~~~~~~~~~~~

The tree stage (flow/cts.tcl) builds the local trees below the taps, and the tree builder makes only the lane
trees.

- Each clock gate of the RTL is copied for every cluster of at most 8 of its flops within 60 um, and the copy
  stands at the cluster's centre (1,561 copies of the 67 gates in release 1.1). A gate copy is a leaf.
- Free flops and the macros' clock pins form leaves of at most 16 sinks, each with a clock buffer.
- The leaves of a tap go in groups of at most 12 of one kind to tap drivers (clkbuf_16 at first) on the tap's
  H-tree arm. The tap buffer drives the group nearest to it. A heavy tap thus gets up to 18 drivers in parallel,
  where a single buffer with a middle level below it would cost a stage.
- The drivers and leaves are then sized, and early groups get a delay cell, so that every group reaches the latest
  register of the fastest build. The ECO stage after routing does the same again on the extracted wires, with
  sizes alone.

Gated and free branches thus have the same stages: the arm inverter, a tap driver and a leaf.

Insertion
~~~~~~~~~

The stage delays come from the ss Liberty. Before the 5% late derate, clkinv_16 takes 0.26 to 0.27 ns into
0.2 pF, about 1 mm of wire, and sdlclkp_4 takes 0.45 to 0.50 ns into 8 flops. The figures below are from the
routed and extracted database of route08 (max RC at ss, the SDC's derates).

.. list-table:: core_clk insertion at ss (ns)
   :header-rows: 1

   * - segment
     - planned
     - route08
   * - scan clock multiplexer, nand2_4 into nand2_8
     - 0.33
     - 0.33
   * - trunk, three clkinv_16
     - 1.0
     - 0.78
   * - H-tree, five clkinv_16 levels
     - 1.4
     - 1.05 to 1.39
   * - total to the tap drivers
     - 2.73
     - 2.16 to 2.50
   * - tap driver and leaf, with balance delay
     - 0.9
     - 0.9 to 1.3
   * - latest register
     - 3.63
     - 3.64

The arm inverters of heavy taps carry up to 18 drivers and arrive up to 0.34 ns after those of light taps. The
balance spends that difference on delay cells below the light taps.

Skew
~~~~

Of the 0.7 ns skew budget, OCV takes its share first. Sinks under different taps share the path up to the
output of the trunk's last inverter, about 1.1 ns. Below it, launch and capture may differ by 5% each way, which
takes about 0.25 ns. The spread of the latest registers of the local tree groups takes the rest. In route08 it
was 0.42 ns on the routed wires before the ECO's balance and 0.35 ns after it, which gives 0.61 ns of skew at ss,
0.36 ns at tt and 0.25 ns at ff. With the 1,561 gate copies of release 1.1 (run signoff11), core_clk reaches 3.69 ns
of insertion with 0.65 ns of skew at ss, 2.08 and 0.36 ns at tt, 1.42 and 0.24 ns at ff.

Routing moved the groups apart because the placement estimate of the wires is optimistic by 8 to 10% for the
clock nets, and more where a short arm carries many drivers. The first routed runs also showed two causes that
the flow now avoids: the router left 420 um of an H-tree arm on met1, where it took 0.14 ns of wire delay, and
the double-width rule raised the first arm's load from 0.22 to 0.29 pF.

Lane clocks
~~~~~~~~~~~

Each lane clock drives only its own region beside its pins, with about 315 flops. The root multiplexer (0.33 ns)
and two buffer levels come to about 1.4 ns, against 3.0 ns of insertion and 0.5 ns of skew. The tree builder
makes these trees below each lane's multiplexer. In route10 they reach 1.23 to 1.69 ns of insertion with 0.11 to
0.18 ns of skew at ss.

The lane ports are timed against their lane clock at the pin, so the lane registers are not balanced against the
core registers. In shift, scan_clk reaches the core registers about 3.9 ns after its pin and the lane registers
about 2 ns earlier, beyond the 1.5 ns that port registers of one clock may lie from their mean. The sign-off
configuration lists the lane receivers and lane reset synchronizers as registers clocked apart for pin timing,
because the lane ports carry no data in shift. route09 had instead put a delay cell at each lane root, which
raised the lane insertion to 2.88 ns in functional mode as well (runs/route10_lane_roots.rst).

In shift, scan_clk reaches every domain through the same multiplexers and trees. No chain crosses a domain, so the
five domains need not be balanced against each other. scan_clk itself has a clkbuf_8 at its pin, because
repair leaves a clock net alone and its 1,600 um to the multiplexers exceeded the 0.75 ns slew limit.

Scan
----

Scan is full. After the floorplan every flop is rebuilt as its scan twin with SCE on scan_en and SCD held low
(flow/scan_swap.tcl), and after global placement the flops are stitched into 12 chains by location
(flow/scan_stitch.tcl). The clock gates are sdlclkp cells whose test enable is scan_en, so gated flops shift too.

.. list-table:: Chains in r12
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 3
     - lane_clk0 to lane_clk3
     - 315
   * - 4 to 11
     - core_clk and its gated copies
     - 1,379 or 1,380

- No chain crosses a domain. The core flops are cut into eight slices of equal count from west to east.
- Each chain is a nearest-neighbour tour from its scan pins, taken backwards, so that it ends on the flop nearest
  scan_out. The last flop's output to scan_out is the one path of a chain that functional mode times, at half a
  core cycle.
- No chain ends on a synchronizer's first stage, which would put a metastable flop on scan_out.
- The reset synchronizers stay on their chains, which the scan_mode bypass of the resets makes safe.

The longest chain took 1,380 x 50 ns = 69 us to load at 20 MHz in r12. In the signed-off builds of release 1.0
(run signoff04) and release 1.1 (run signoff11) the core chains hold 1,295 (chain 4) and 1,296 flops (chains 5 to
11) and the lane chains 315 each, so loading takes 1,296 x 50 ns = 65 us. The gates of release 1.1 added no flop,
and each of them is open through shift, so every gated flop shifts.

The shift simulation (make scan-sim, and make scan-sim-final on the routed netlist) runs in shift mode with the
lane resets asserted. It floods every chain with zeros, ones and zeros, measures each chain's length, and then
shifts random bits, checking scan_out and the output of every flop at each edge, so every flop, the reset
synchronizers included, holds a 0 and a 1. The checks it was seen to fail are in runs/own_checks.rst.

Shift is timed as its own mode. There every flop takes SCD, so no data crosses between domains through a D pin,
and the shift SDC drops the hold checks that scan_clk would put on the synchronizer inputs and on the storage
array reads into the deskew (the lane and core trees differ by about 2.4 ns at ss). The per-edge check of every
flop's output in the shift simulation covers these exceptions.

Power
-----

Static IR drop must stay within 3% of the supply on each rail, 48 mV at 1.60 V, with each SRAM counted at 4 mW
(36 mW and 22.5 mA for the nine). In a hierarchy the limit is shared out between the levels, since their drops add.
UNBRX is flat, so it takes the whole 3%, measured from its own supply pins. The chip top budgets its drop to those
pins separately.

The met5 straps carry the current across the block. A strap across the core has 0.0285 ohm/sq x 3,261.4 um / 1.6 um
= 58.1 ohm. Fed at both ends and loaded evenly, it drops I R / 8 at its middle, so 48 mV allows 6.6 mA a strap,
about 490 mA over the 74 VDD straps. That is a ceiling for the met5 level alone, because met4, the rails and the
vias take their share of the 48 mV and the load is not even.

The sign-off command takes the power from the workload run's activity on the routed netlist at tt, over the
symbol at full load (from the bench's symbol_start_ns to symbol_end_ns, 615,155 core cycles). The four lanes
stream through that symbol, as in operation, and the conditioner appends their words to the buffer. The command
reports the macros' power as two parts: what the SRAM views give on the workload, and the fixed 4 mW a macro that
the configuration adds to each of the nine for the IR drop assumption above. The goals hold the standard cells'
power (power_mw less macro_power_mw) to 50.0 mW and the macros' figure to 72.0 mW.

.. list-table:: Power over the full-load symbol at tt (mW)
   :header-rows: 1

   * - part
     - release 1.0, lanes stopped (power00)
     - release 1.1, lanes stopped (signoff11)
     - release 1.2, lanes streaming (signoff12)
   * - SRAM views on the workload
     - 35.5
     - 2.5
     - 2.6
   * - SRAM, 4 mW a macro added by the configuration
     - 36.0
     - 36.0
     - 36.0
   * - flops
     - 36.0
     - 13.7
     - 17.5
   * - clock gates and their leaf copies
     - 9.7
     - 7.4
     - 8.2
   * - clock buffers and inverters
     - 14.6
     - 11.3
     - 12.3
   * - logic
     - 5.3
     - 6.3
     - 10.9
   * - standard cells (cell_power_mw)
     - 65.6
     - 38.7
     - 48.8
   * - total (power_mw)
     - 137.1
     - 77.2
     - 87.4

Release 1.2 has release 1.1's layout, so its column differs only by the streaming lanes, which add 10.1 mW: 0.9 mW
in the four lane trees, 2.3 mW in the lane receivers, whose 1,088 elastic-buffer flops take every lane edge, 0.5 mW
in the deskew and 6.3 mW in the conditioner (runs/power_operating_load.rst). The same bench on release 1.0's
layout gives 75.7 mW in the standard cells. The table counts clock buffer cells that repair put on data nets as
logic, so its 1.0 and 1.1 columns differ slightly from release 1.1's documents.

Release 1.0 clocked nearly every flop on every edge, whether or not its value changed: a flop costs about 3 uW
at 83.3 MHz, and a leaf of the clock tree about 1.1 uW more for each flop it drives. The register group gates
(section Register group gates) stop the clock of the groups that hold, and the macro port gates (section Chip
selects and port clocks) stop the SRAM clock pins, whose power in the views does not depend on the chip selects.
flow/power_report.py sums the sign-off instance table by unit, register group and cell class, and runs/power
holds its reports.

The conditioner's arrays (section Register group gates) are weighed at the operating load. In the routed netlists,
with logic counted to the units that it feeds, the conditioner grew from 7,571 cells and 131,452 um2 in release 1.0
to 14,142 cells and 188,178 um2: 6,062 logic cells, mostly the multiplexers (44,000 um2), and 509 gate copies
(11,100 um2), nearly all of the growth in cell area from 653,583 to 710,365 um2. With the lanes streaming it takes
8.9 mW against 19.1 mW on release 1.0's layout, a saving of 10.2 mW, as with the lanes stopped. The gated flops fall
from 16.8 to 2.2 mW while the multiplexers raise the logic from 2.3 to 4.8 mW. Without the arrays the standard cells
would take about 59 mW at the operating load, above the 50.0 mW goal, so the arrays stay, and their area fits the
fixed outline.

The static drop is 0.42 mV (0.023% of the supply) in signoff12, as in signoff11, fed at the 74 met5 pin shapes of
each rail. A chip top that feeds the straps only at their ends would see more, which the integration notes leave to
its own budget.

Clock gates
~~~~~~~~~~~

The detector, the engine and the demodulator run on copies of core_clk behind latch-based gates (``clock_gate``,
an sdlclkp_4). A gate's enable is its unit's registered ``clock_request`` together with the events that wake the
unit from the free-running side, and scan_en forces every gate open. The top level also holds the engine's gate
open whenever CONTROL bit 2 is set, so the engine's clock stops only while the engine is disabled. Each macro port
has a gate of its own as well, which opens only for that port's accesses (section Chip selects and port clocks).

A unit is idle when every condition of its row below holds. Once it has been idle for three core cycles, its gate
enable must be low, so that no clock edge reaches it until a wake event comes. The demodulator needs all three
cycles, because its open-slot flag and its clock request each follow the slot ring by one register.

.. list-table:: Idle conditions of the gated units
   :header-rows: 1

   * - unit
     - idle when
     - wake events
   * - detector
     - phase IDLE, detection queue empty, no FFT test access under way, no wake event
     - block_done, an FFT test request
   * - engine
     - CONTROL bit 2 low, and low in the top level's and the engine's copies of it, state IDLE, no CTX reload
       pending, no CTX test access under way, detection queue empty, no wake event
     - CONTROL bit 2 set or changed, queue_valid, a CTX test request
   * - demodulator
     - state IDLE, every slot free (so no copy is open and no frame waits or is being sent), no SOFT test access
       under way, no wake event
     - symbol_valid, a SOFT test request

A gate that stays open while its unit is idle changes nothing at the ports and costs only power. The gate check
(tb/unbrx_gates_tb.sv) is a top around the testbench that reads these conditions and the three enables inside the
design at every falling edge of core_clk, and fails the run on an enable that is high after three idle cycles.
``make gate-check`` runs it with ``+test=frames +seed=8`` and ``+test=admission +seed=6``. Sign-off cannot take
it as an extra bench, because its mutant check simulates a flattened netlist that keeps none of the names that
the gate check reads.

Register group gates
~~~~~~~~~~~~~~~~~~~~

Most flops of release 1.0 held their value on most edges and still took the clock: a flop costs about 3 uW at
83.3 MHz whether or not it changes. Each register group that changes on a minority of cycles now has a gate of its
own, whose enable is the condition under which some register of the group can take a new value. The rules:

- Every gate is a ``clock_gate`` whose clock is core_clk ahead of the unit gates, so that no gate stands behind
  another. In a gated unit the enable includes the unit gate's enable (``detector_wake``, ``engine_wake`` or
  ``demodulator_wake``), so the group's clock never runs while its unit's clock is stopped.
- Every gated register keeps its own write condition and reset. A gate that stays open therefore costs only power,
  as with the unit gates, and a gate is closed on exactly the cycles on which its group holds.
- The test enable of every gate is scan_en, as for the unit gates. Every gate is open throughout shift, so every
  gated flop shifts. In capture (scan_en low) a gate follows its functional enable, computed from the loaded
  state, as the unit gates do.
- A gate pays where its group has 16 flops or more and is open on a minority of cycles at full load.

.. list-table:: Register group gates
   :header-rows: 1

   * - gate
     - open on a cycle with
     - registers
     - flops
   * - ``u_detector.u_queue.u_storage_clock_gate``
     - ``detector_wake`` and a push taken by the queue (``accept_push``)
     - entry_bin, entry_block
     - 2,048
   * - ``u_engine.u_mask.u_mask_clock_gate``
     - ``engine_wake`` and a mask clear or set (``clear``, ``set``)
     - mask
     - 512
   * - ``u_conditioner.u_fir.u_history_clock_gate``
     - a push into the history (``push``)
     - history (64 entries of 18 bits)
     - 1,152
   * - ``u_conditioner.u_fir.u_multiply_clock_gate``
     - ``running`` or a valid operand, partial or product stage
     - operand, coefficient, partial, product, accumulator
     - 150
   * - ``u_conditioner.u_fir.u_fir_value_clock_gate``
     - ``sum_done``
     - fir_value, fir_channel
     - 20
   * - ``u_conditioner.u_comb.u_low_delay_clock_gate``
     - ``low_running``
     - low_delay, low_value, borrow
     - 341
   * - ``u_conditioner.u_comb.u_high_delay_clock_gate``
     - ``high_running``
     - high_delay, high_value
     - 340
   * - ``u_conditioner.u_comb.u_cic_values_clock_gate``
     - ``high_running`` with ``high_slot[1:0]`` = 3
     - cic_values
     - 72
   * - ``u_conditioner.u_output.u_error_clock_gate``
     - ``fir_valid``
     - error, error_dc, error_channel
     - 23
   * - ``u_conditioner.u_output.u_dc_level_clock_gate``
     - ``error_valid``
     - dc_level and its rounding stage
     - 138
   * - ``u_conditioner.u_output.u_word_clock_gate``
     - ``rounded_valid``
     - word (append_data)
     - 32
   * - ``u_conditioner.u_sample_clock_gate``
     - a sample taken (``accept``)
     - sample
     - 64
   * - ``u_conditioner.u_decimated_low_clock_gate``, ``u_decimated_high_clock_gate``
     - decimation steps 5 and 6, and 6 and 7
     - decimated_low, decimated_high
     - 80 each
   * - ``u_conditioner.g_chain[g].u_integrator.g_stage[k].g_entry[i].u_low_state_clock_gate``, and
       ``u_high_state_clock_gate`` (32 gates)
     - ``active[k]`` (``active[k + 1]`` for the high half) in the cycles whose ``slot[0]`` is i
     - one integrator entry each
     - 20 each, 640 in all
   * - ``u_write_clock_gate``, ``u_read_clock_gate`` of each SRAM wrapper (18 gates)
     - the port's chip select, with the unit gate's enable for FFT, CTX and SOFT
     - the macro's clk0 or clk1 pin
     - 1 pin each

The conditioner's FIR history and comb delays were rings that turned every cycle, paced by the free-running
``slot`` counter, so they could not hold still. Because a ring has 16 places and ``slot`` advances once a cycle
from the same reset, ring place k always equals a fixed array entry (k + slot) mod 16. The rings are now arrays
read at entry ``slot`` and written only when a value enters, and the integrator's head and tail pairs are two
entries selected by ``slot[0]`` in the same way. A sequential equivalence run (k-induction) proved the rebuilt
conditioner equal to the old one at its ports. The arrays need read multiplexers and hold multiplexers, about
3,900 cells after synthesis. In the routed netlist the conditioner's logic grew by 6,062 cells (section Power
weighs them).

With the lanes streaming, as in the workload's measured symbol, the history gate is open on 0.5% of cycles, the
comb gates on 7.4% and the integrator entries on 30% each. With the lanes stopped every conditioner gate stays
closed.

Every gate of the RTL becomes leaves in the local trees, as the unit gates do (section Local trees): one copy for
each cluster of at most 8 of its sinks, in place of a leaf buffer, so a gated branch has the same stages as a free
one and the insertion does not grow. The 67 gates of the RTL have 1,561 copies. A closed copy still costs about
2.3 uW at its clock pin and an open one about 10 uW, against about 17.7 uW for a leaf buffer of 16 flops.

A gate placed higher, in place of a tap driver with leaf buffers below it, saves only where its copies are mostly
closed, since an open gate driving leaf buffers costs about what its copies cost. Over the full-load symbol the
mostly closed copies (detector queue storage, demodulator, engine mask and the conditioner's gates, about 1,100
copies) take 2.6 mW of the 38.7 mW in the standard cells (signoff11), which bounds the gain. We kept every gate at
leaf level, because a gate copy drives far less than the clkbuf_16 tap drivers, so a gated driver would need a
stage more or a slower one on the heaviest taps, where core_clk has about 0.1 ns of insertion left at ss.

Timing-critical paths
---------------------

Figures below are from r12, placed, at ss with ideal clocks. On the routed database of route09 every path
meets its constraint at ss with the clock trees built, the worst by 0.16 ns (core_rst_n into its
synchronizer, under its 6.0 ns bound) and the worst core_clk path by 0.67 ns.

- Buffer reads. The macros give read data 0.38 to 0.53 ns after the falling edge (typical view, an estimate), and
  the bank capture register must take it by the next rising edge, after its own setup of about 1.0 ns and the
  0.36 ns uncertainty. Each capture register therefore sits in the region beside its macro's read pins, and the
  macro's read pins may drive at most 0.028 pF (typical view). The worst read path had 2.77 ns to spare (SB3, an
  estimate). The clock pins of the macros are sinks of the core tree, so their skew against the capture registers
  also comes out of this half cycle.
- FFT multiply. Two 12 x 12 multipliers form the real part of the twiddle product in one cycle and the imaginary
  part in the next. Each forms its product in two stages from 12 x 6 half products. The sum of products with its
  rounding constant, and then the butterfly add, halving and saturation, each end in a register. The detector's
  worst path was a status counter with 0.66 ns to spare.
- Engine mixer. The NCO phase, the sine and cosine look-up, the partial products of the 8-bit by 10-bit complex
  mix and their sums are pipelined, so the 28-bit symbol integrators hold the only loop. That loop was the worst
  core path of r12, 0.37 ns to spare.
- Conditioner. The 40-bit CIC integrators are split in 20-bit halves a cycle apart with a registered carry, so each
  loop holds a 20-bit add. The conditioner's worst path was its FIR accumulator, 0.65 ns to spare.
- Register fan-out. The register port sits at the east end, and its configuration registers drive the units
  directly, up to 1.5 mm away, with no register stage on the way. Configuration reached the conditioner's output
  stage with 1.16 ns to spare and the detector's threshold with 1.80 ns, and status came back into reg_rdata with
  1.47 ns. Configuration changes only between jobs or words, but these are timed as single-cycle paths, and no
  multicycle path is taken on them.
