UNBRX interface
===============

UNBRX takes four 16-bit lanes from two antennas' link PHYs and sends demodulated frames east on a 32-bit stream.
A request/acknowledge register port configures it, reads its status and gives test access to every memory.
This note describes what is seen at the ports and registers. The arithmetic behind each value is in the plan
(doc/plan.rst, section Datapath arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge of the die
   * - core_clk
     - in
     - 1
     - 83.3 MHz, 12.0 ns
     - south, south-west corner
   * - core_rst_n
     - in
     - 1
     - asynchronous, active low
     - south, south-west corner
   * - lane_clk0 to lane_clk3
     - in
     - 1
     - 26.2144 MHz +/-100 ppm each
     - west
   * - lane_rst_n0 to lane_rst_n3
     - in
     - 1
     - asynchronous, active low
     - west
   * - lane_data0 to lane_data3
     - in
     - 16
     - lane_clkN
     - west
   * - lane_valid0 to lane_valid3
     - in
     - 1
     - lane_clkN
     - west
   * - lane_marker0 to lane_marker3
     - in
     - 1
     - lane_clkN
     - west
   * - frame_data
     - out
     - 32
     - core_clk
     - east
   * - frame_valid, frame_last
     - out
     - 1
     - core_clk
     - east
   * - frame_ready
     - in
     - 1
     - core_clk
     - east
   * - reg_req, reg_write
     - in
     - 1
     - core_clk
     - east
   * - reg_addr
     - in
     - 14
     - core_clk
     - east
   * - reg_wdata
     - in
     - 32
     - core_clk
     - east
   * - reg_rdata
     - out
     - 32
     - core_clk
     - east
   * - reg_ack
     - out
     - 1
     - core_clk
     - east
   * - scan_clk
     - in
     - 1
     - 20 MHz, shift only
     - south, south-west corner
   * - scan_mode, scan_en
     - in
     - 1
     - static in each mode
     - south, south-west corner
   * - scan_in, scan_out
     - in, out
     - 12
     - scan_clk
     - south, south-west corner

All inputs are sampled on the rising edge of their clock and all outputs change after it.

Lanes
-----

Lane 0 carries antenna 0 I, lane 1 antenna 0 Q, lane 2 antenna 1 I and lane 3 antenna 1 Q, as 16-bit two's
complement words. A word is taken on a rising edge of lane_clkN with lane_validN high. lane_markerN is high with the
first word of each 256-word block and is ignored while lane_validN is low. The four lanes carry one sample stream
at 26.2144 MS/s, so a marker arrives on each lane every 256 words, and the lanes may be up to 6 words apart. A lane
whose clock runs fast holds lane_validN low for a cycle now and then.

The block aligns the lanes on their markers and forms one aligned sample of four words. The first aligned sample
after alignment is a marker word on every present lane. Lanes whose markers arrive up to 8 words apart, as seen by
the core, are aligned. The allowance is the 6-word skew, one word of lane phase and one word of synchronizer
quantization. From then on the block counts the aligned samples, and a block starts 256 samples after the previous
block start. A block starts earlier only at a sample where every lane in the aligned samples shows its marker,
which means that the whole stream has lost a word.

A lane is absent while it is in reset, or when it has no word while another present lane already holds 9 or more
words. The aligned samples then carry zero in the absent lane's field and keep the other lanes' rate, so the sample
buffer keeps its time base. An absent lane that delivers words again rejoins at its first marker. To let a late
lane join, the present lanes stop at their next marker and wait until the returning lane's marker is at the head
of its buffer, for at most 8 words. The backlog then drains at the rate that the conditioner accepts, one aligned
sample every two core cycles. A returning lane whose marker does not arrive within the 8 words stays out of the
aligned samples (present but not aligned) and sets its skew error, and the present lanes go on.

A lane buffer that overflows drops the incoming word, sets the lane's sticky overflow error and realigns that lane
alone: it becomes absent and rejoins at its next marker. The lane side flags each dropped word to the core through
a synchronizer of its own, because the fill level that the core sees can stay below 16 while the core pops.

A present lane has slipped when its word at a block start is not a marker, or when it shows its marker at any other
sample. A lane that lost or repeated a word therefore cannot move the block start. The slipped lane leaves the
aligned samples with a skew error, reads zero and is counted in LANE_ABSENT, while the other lanes go on without a
gap. It rejoins at its next marker that is in time for a block start. A lane that repeated a word shows its marker a
word after the block start that caught it; it rejoins at that block start, once its marker arrives, or at the next
block start; which of the two is free. An early marker is kept at the head of the lane's buffer until the block
start, unless it waits past the 8-word window, so a lane that lost a word normally misses only the samples up to the
next block start. When no lane shows its marker 256 samples after the previous
block start, every lane leaves in this way and the lanes align again as after reset. A lane whose first word after
reset comes just after its own marker cannot be told from a late lane, so it is waited for and may set its skew
error. Software clears LANE_STATUS once the lanes are aligned. A marker that arrives more than 8 words after the
others sets the lane's sticky skew error.

Frame stream
------------

A frame is nine 32-bit beats with valid/ready flow control. A beat is transferred on a rising edge of core_clk with
frame_valid and frame_ready both high. frame_valid rises without waiting for frame_ready. While frame_valid is high
and frame_ready is low, frame_data, frame_last and frame_valid hold. frame_last is high on the ninth beat.

.. list-table:: Frame beats
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - 31:26
     - frame tag
   * - 0
     - 25:23
     - copies received, bit i for copy i+1
   * - 0
     - 22:0
     - zero
   * - 1 to 8
     - 8j+7:8j
     - soft value of payload symbol 4(beat-1)+j, signed, summed over the copies received and saturated to -128..127

A positive soft value stands for bit 0 (no phase change) and a negative one for bit 1.

Bursts and frames
-----------------

A transmitter sends each frame three times, as three bursts on different frequencies, in any order and possibly
overlapping in time. Each burst is 42 DBPSK symbols of 10 ms (1,024 buffer samples):

.. list-table::
   :header-rows: 1

   * - symbols
     - content
   * - 0 and 1
     - preamble, constant phase, used by the search
   * - 2 to 9
     - header, 8 bits MSB first: bits 7:6 copy index (1, 2 or 3), bits 5:0 frame tag
   * - 10 to 41
     - payload, 32 bits

A burst starts on a block boundary (a multiple of 512 buffer samples, counted from reset), and its frequency lies
within the 512 bins of the detector. Timing recovery within a block is not done.

The frame tag selects one of 64 soft-bit slots in SOFT. The copies of a frame are matched by their tag. A slot opens
when the first copy's header is decided, and its 32 values are cleared then. Each payload symbol of each copy adds
its soft value into the slot with saturation. A copy whose index is already recorded in the open slot, or whose slot
is waiting to be sent, is dropped and counted. A copy with index 0 is dropped and counted as a bad header. The frame
is sent when all three copies have finished their payload, or when at least TIMEOUT blocks have passed since the
slot opened and no copy is still in its payload. The slot is free again once the frame's last beat has been
accepted. Frames waiting to be sent leave in order of slot number, lowest first.

A copy whose tracking is refused by window admission is dropped and counted in ENGINE_DROPPED. If it was in its
payload, it counts as finished, and the values that it has already added stay in the slot. A refused symbol adds
nothing to SOFT and is not counted in ENGINE_SYMBOLS.

A copy that is dropped at its header, as a repeated copy or a bad header, or whose tracking is refused keeps its
context until the end of the burst's symbol 41. The context is muted (CTX word 0 bit 30): its bins stay masked and
follow the burst's drift, so the detector does not find the burst's remaining blocks as a new burst, but nothing
more of the copy is demodulated. A muted context is not counted in ENGINE_TRACKED, and its later symbols add
nothing to ENGINE_SYMBOLS or ENGINE_DROPPED.

A context is freed after the burst's symbol 41 and only while the detector holds no block that it has taken and
not yet finished, so its bins stay masked until the detector has analysed or skipped the burst's last block. The
burst is therefore not detected again from that block. A burst that is tracked stays counted in ENGINE_TRACKED
until its context is freed.

Register port
-------------

The port uses a four-phase handshake on core_clk. reg_addr, reg_write and reg_wdata must be stable from two core
cycles before reg_req rises until reg_ack rises. The block answers each request by raising reg_ack, with reg_rdata
valid for a read, and keeps reg_ack high until reg_req falls. reg_req may rise again once reg_ack has fallen.
reg_rdata is zero while reg_ack is low. A write to a read-only address, or to an address that holds nothing, is
ignored and acknowledged, and a read of such an address returns zero.

Counted in rising edges of core_clk from the first one that sees reg_req high, reg_ack rises on the 3rd for a
register, on the 5th for a window write or a write to BUFFER_APPEND, on the 6th for a CTX or SOFT read and on the
8th for a sample buffer or FFT read, while nothing else uses that memory. A buffer write waits behind a
conditioner write or raw capture (section Where requests meet). While its unit runs, an FFT access waits for a
cycle in which the detector does not use the memory: the detector reads it on every cycle of an antenna's
transform, so the wait reaches about 4,600 cycles. A CTX access waits at most about 70 cycles, for a sweep of the
64 contexts and a job's fetch, and a SOFT access a few cycles, for the demodulator's own reads and writes.

Addresses are word addresses.

.. list-table:: Address map
   :header-rows: 1

   * - address
     - content
   * - 0x0000 to 0x003F
     - control and status registers
   * - 0x1000 to 0x1BFF
     - sample buffer, 3,072 words (buffer address = reg_addr - 0x1000)
   * - 0x2000 to 0x21FF
     - FFT memory, 512 words
   * - 0x2200 to 0x22FF
     - context memory (CTX), 256 words
   * - 0x2400 to 0x25FF
     - soft-bit memory (SOFT), 512 words

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - CAPABILITY
     - read
     - 31:16 0x5542, 7:4 METAL_REVISION, 3:0 HYPOTHESES
     - 0x5542000P
   * - 0x01
     - CONTROL
     - read/write
     - 0 conditioner writes the buffer, 1 detector enable, 2 engine enable, 3 DC removal enable, 11:8 output
       shift
     - 0x0000_0A0F
   * - 0x02
     - RAW_CONTROL
     - read/write
     - 0 arm (write 1; reads as the busy flag), 26:16 sample count minus 1 (0 to 1,535)
     - 0x05FF_0000
   * - 0x03
     - RAW_STATUS
     - read
     - 0 busy, 1 done, 27:16 words written
     - 0
   * - 0x04
     - LANE_STATUS
     - read, write 1 to clear
     - 3:0 present (out of reset and delivering words), 7:4 overflow (sticky), 11:8 skew error (sticky), 15:12
       aligned (in the aligned samples)
     - 0
   * - 0x05
     - LANE_ABSENT
     - read
     - 8i+7:8i number of times lane i became absent, saturating at 255
     - 0
   * - 0x08
     - BUFFER_WRITTEN
     - read
     - 11:0 words written since reset, saturating at 3,072
     - 0
   * - 0x09
     - BUFFER_SAMPLE
     - read
     - 31:0 sample number of the next word to be written (words written since reset)
     - 0
   * - 0x0A
     - BUFFER_APPEND
     - write
     - 31:0 word written at the write pointer, as the conditioner writes
     - 
   * - 0x10
     - DETECT_FACTOR
     - read/write
     - 7:0 threshold factor K
     - 16
   * - 0x11
     - DETECT_FLOOR
     - read/write
     - 23:0 minimum bin power
     - 256
   * - 0x12
     - DETECT_BLOCKS
     - read
     - blocks analysed
     - 0
   * - 0x13
     - DETECT_QUEUED
     - read
     - detections queued
     - 0
   * - 0x14
     - DETECT_SUPPRESSED
     - read
     - flagged bins dropped because the bin was masked
     - 0
   * - 0x15
     - DETECT_OVERRUN
     - read
     - 15:0 detections lost to a full queue, 31:16 blocks skipped because the detector was busy
     - 0
   * - 0x16
     - DETECT_QUEUE
     - read
     - 8:0 entries in the queue, at most 64 a hypothesis (64 P)
     - 0
   * - 0x20
     - DRIFT_STEP
     - read/write
     - 7:0 drift step
     - 4
   * - 0x21
     - SEARCH_THRESHOLD
     - read/write
     - 15:0 search energy threshold, in units of 65,536
     - 64
   * - 0x22
     - ENGINE_DROPPED
     - read
     - 15:0 jobs refused by window admission, 31:16 detections refused for lack of a free context
     - 0
   * - 0x23
     - ENGINE_SEARCHES
     - read
     - 15:0 searches done, 31:16 searches failed (below the threshold); a search that meets the threshold but
       finds no free context counts as done, not failed, and in ENGINE_DROPPED bits 31:16
     - 0
   * - 0x24
     - ENGINE_TRACKED
     - read
     - 6:0 contexts in use that are not muted
     - 0
   * - 0x25
     - ENGINE_SYMBOLS
     - read
     - tracked symbols done
     - 0
   * - 0x26
     - ENGINE_STATUS
     - read
     - 0 busy (a job running or ready, or the engine looking for one), 1 the detection queue holds an entry
     - 0
   * - 0x30
     - SOFT_SHIFT
     - read/write
     - 3:0 soft value shift
     - 8
   * - 0x31
     - FRAME_TIMEOUT
     - read/write
     - 9:0 timeout in blocks
     - 512
   * - 0x32
     - FRAMES_SENT
     - read
     - frames whose last beat was accepted
     - 0
   * - 0x33
     - FRAME_DROPS
     - read
     - 15:0 copies dropped on a busy or repeated slot, 31:16 bad headers
     - 0

Bits not listed read 0, and a read of BUFFER_APPEND returns 0.

ENGINE_STATUS bit 0 rises with CONTROL bit 2 and stays 1 until the engine has done every ready job and found no
other. A job is ready once its window has been written, so a queue head that waits for its window is no ready job
and sets bit 1 alone. The bit is also 1 while the engine looks for a job after a block end or a new queue entry,
which takes under 100 cycles, and while a disabled engine finishes its job.

Counters wrap at their width unless saturation is stated. The reset value of CAPABILITY carries HYPOTHESES in bits
3:0 and the metal revision in bits 7:4, which reads 0 in the base layout. Each metal-only change of the layout
raises it by one and is listed below. Writes to CONTROL bits 1 and 2 take effect between jobs: a unit that is
disabled finishes its current block or job and then takes no new one. A block that completes while the detector
is disabled is neither analysed nor counted. A write to DRIFT_STEP, SEARCH_THRESHOLD, SOFT_SHIFT, DETECT_FACTOR,
DETECT_FLOOR or FRAME_TIMEOUT while the unit that reads it is at work gives the work under way the old value, the
new one or a mix of the two.

Memory access
-------------

The sample buffer window is read and written at any time. A window read returns the word as it is when the read is
granted on the buffer's read port. A window write goes to the addressed word and leaves the write pointer alone.
A write to BUFFER_APPEND writes the word at the write pointer and advances it exactly as a conditioner output does,
so it counts towards BUFFER_WRITTEN, BUFFER_SAMPLE and the block and symbol events. The test load of the buffer
uses it, with CONTROL bit 0 clear.

The FFT, CTX and SOFT windows are for test. A read returns the stored word and a write replaces it whole. They
are defined while the owning unit is disabled and idle (CONTROL bit 1 for FFT, bit 2 for CTX, and for SOFT the
engine disabled and no frame waiting). An access while the unit runs is carried out between the unit's own
accesses, and its outcome relative to them is free.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - conditioner write and register-port window or append write to the buffer in one cycle
     - the conditioner's write goes first and the register write one cycle later; both land, so a register write
       to the same address leaves the register's data
   * - raw capture and a register-port buffer write
     - raw capture goes first, the register write waits for a free cycle
   * - reads of the buffer by the register port, the detector and the engine in one cycle
     - fixed priority: register port, then detector, then engine; each gets the word as stored when its read is
       granted, and a loser retries in the next cycle
   * - a buffer read and a write to the same address in one cycle
     - the read returns the old or the new word; the order is free
   * - register-port read of a context word while the engine writes it
     - the read waits for the write and returns the new word
   * - register-port read of a SOFT word while the demodulator updates it
     - the read returns the word either before or after the update; the order is free
   * - two copies of one frame adding to the same soft value
     - the additions are applied one after the other in the order the engine finishes the symbols; saturation
       makes the result depend on that order only when a sum saturates

Context memory layout
---------------------

Context c (0 to 63) occupies CTX words 4c to 4c+3.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31
     - valid
   * - 0
     - 30
     - muted: the copy was released before its burst's last symbol
   * - 0
     - 29:21
     - bin of the detection
   * - 0
     - 20:18
     - drift hypothesis h
   * - 0
     - 17:12
     - next symbol index n
   * - 0
     - 11:0
     - start block b, low 12 bits (the burst starts at sample 512 b)
   * - 1
     - 31:8
     - NCO frequency word f
   * - 1
     - 7:0
     - header bits decided so far
   * - 2
     - 23:0
     - NCO phase
   * - 2
     - 24
     - previous decision
   * - 3
     - 7:0, 15:8
     - reference of antenna 0, real and imaginary
   * - 3
     - 23:16, 31:24
     - reference of antenna 1, real and imaginary

Bits not listed are zero. A context is loaded through the register port while the engine is disabled. On the
rising edge of CONTROL bit 2 the engine reads all 64 contexts before it takes a job, so contexts loaded through the
register port are tracked. A context read with bit 30 set stays muted until its symbol 41, and its words 2 and 3
are not used. The start block is compared with the current block number modulo 4,096.

A core reset leaves no context valid in the engine, although CTX keeps its words, and the engine reads them again
on the next rising edge of CONTROL bit 2. CONTROL bit 2 is set at reset, so leaving reset is no rising edge. CTX
holds unknown words after power-up, so software writes word 0 of all 64 contexts before it first raises the bit.

SOFT memory layout
------------------

Slot t (0 to 63) occupies SOFT words 8t to 8t+7. Byte j of word 8t+i holds the value of payload symbol 4i+j.

Resets
------

Each clock domain has its own reset. A reset is asserted asynchronously and released on the domain's clock
through a two-stage synchronizer.

- core_rst_n must stay low for at least 160 ns (four lane cycles) with the lane clocks running, so that every
  lane's write side is cleared before the core's read side leaves reset.
- core_rst_n resets the whole core domain: lane read sides, deskew, conditioner, sample buffer pointers and counts,
  detector, engine, demodulator and registers. Memory contents are kept. Every lane's write side is held empty
  from the moment the reset reaches it (two lane cycles) until two lane cycles after the core is out of reset.
  reg_ack and frame_valid stay low during the reset.
- lane_rst_nN resets lane N's input register and write side. Its copy reaches the core two core cycles later and
  clears the lane's read side there, and the lane becomes absent. The other lanes and the core go on. The lane
  accepts words again two core cycles and two lane cycles after both sides are out of reset, and after a core reset
  likewise two core and two lane cycles after core_rst_n rises.
- No port accepts a transfer while the logic behind it is in reset: lane words are dropped while either side of
  the lane is in reset, reg_req is not answered and frame_valid stays low during a core reset. A request that is
  high in the first cycle after the core reset ends is answered normally.

In scan mode (scan_mode high) every domain's reset is taken from core_rst_n, and the lane reset pins are ignored.

Scan
----

With scan_mode and scan_en high, the five clock roots are switched to scan_clk and the twelve chains shift from
scan_in to scan_out. Chains 0 to 3 hold lanes 0 to 3, and chains 4 to 11 the core domain. With scan_en low the
functional clocks are selected again, so capture is done with one functional clock pulsed at a time. In the RTL
the scan_in inputs are unread and scan_out is driven low. The chains are stitched in the layout.

Metal revisions
---------------

A late fix can be made in the metal layers alone, on the spare cells of the base layout. Each such revision is
its own hand-off and raises CAPABILITY bits 7:4 (METAL_REVISION). Everything not listed here behaves as in
revision 0.

.. list-table::
   :header-rows: 1

   * - METAL_REVISION
     - configuration
     - CAPABILITY
     - change
   * - 0
     - unbrx, unbrx_compact, unbrx_fast
     - 0x5542000P
     - base layout
   * - 1
     - unbrx_eco1 (release outline, 83.3 MHz)
     - 0x5542001P
     - both halves of DETECT_OVERRUN saturate at 65,535 instead of wrapping

In revision 1, DETECT_OVERRUN bits 15:0 stop at 65,535 while further detections are lost to a full queue, and
bits 31:16 stop at 65,535 while further blocks are skipped. Either half that has stopped stays at 65,535 until a
core reset, and the other half counts on. The queue, the detections and the other counters are unchanged.
