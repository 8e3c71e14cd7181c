ANGORA-TRD interface
====================

ANGORA-TRD (top module ``angora_trd``) takes 12-bit complex baseband samples from the front end, demodulates the
terrestrial repeater's OFDM signal and hands 4-bit soft bits to the combiner once their frame has met the satellite
TDM frame marker. It is configured and observed through an 8-bit in-band packet stream pair. There is no register
bus.

Ports
-----

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output sees 20 fF. Port budgets count from the
mean clock arrival at the registers. Minimum input and output delays on core_clk ports are 0 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - core_clk
     - in
     - 1
     -
     - south, centroid of the core_clk sinks
     -
     - Core clock, 78.125 MHz (12.8 ns)
   * - core_rst_n
     - in
     - 1
     - async
     - south, beside core_clk
     -
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - adc_clk
     - in
     - 1
     -
     - west
     -
     - Front-end clock, 32.768 MHz, asynchronous to core_clk
   * - adc_rst_n
     - in
     - 1
     - async
     - west
     -
     - Front-end reset, active low
   * - adc_i, adc_q
     - in
     - 12 each
     - adc_clk
     - west
     - input 13.7 ns max, 2.0 ns min
     - Sample, two's complement
   * - adc_valid
     - in
     - 1
     - adc_clk
     - west
     - input 13.7 ns max, 2.0 ns min
     - Sample strobe, one adc_clk cycle in eight at 4.096 MS/s; a faster burst fills the 16-entry FIFO, and a
       sample that finds it full is dropped and counted
   * - sat_clk
     - in
     - 1
     -
     - north, east end
     -
     - Satellite demodulator clock, 40 MHz, asynchronous
   * - sat_rst_n
     - in
     - 1
     - async
     - north, east end
     -
     - Satellite-side reset, active low
   * - sat_frame
     - in
     - 1
     - sat_clk
     - north, east end
     - input 11.0 ns max, 1.5 ns min
     - Frame marker, a one-cycle pulse
   * - sat_symbol
     - in
     - 12
     - sat_clk
     - north, east end
     - input 11.0 ns max, 1.5 ns min
     - Symbol index that the marker belongs to
   * - sat_valid
     - in
     - 1
     - sat_clk
     - north, east end
     - input 11.0 ns max, 1.5 ns min
     - Satellite demodulator locked; a marker is taken only while it is high, and one sent while it is
       low is ignored without being counted
   * - sb_tdata
     - out
     - 32
     - core_clk
     - south, east end
     - output 6.4 ns
     - Eight soft bits, soft bit 0 in bits 3:0
   * - sb_tuser
     - out
     - 16
     - core_clk
     - south, east end
     - output 6.4 ns
     - Symbol index (11:0), late (12), overflow (13), coherent (14), locked (15)
   * - sb_tvalid, sb_tlast
     - out
     - 1 each
     - core_clk
     - south, east end
     - output 6.4 ns
     - AXI4-Stream valid; last beat (201st) of a symbol
   * - sb_tready
     - in
     - 1
     - core_clk
     - south, east end
     - input 5.1 ns
     - AXI4-Stream ready
   * - cfg_tdata
     - in
     - 8
     - core_clk
     - south, west part
     - input 5.8 ns
     - Configuration packet byte
   * - cfg_tvalid, cfg_tlast
     - in
     - 1 each
     - core_clk
     - south, west part
     - input 5.8 ns
     - AXI4-Stream valid; last byte of a packet
   * - cfg_tready
     - out
     - 1
     - core_clk
     - south, west part
     - output 5.1 ns
     - AXI4-Stream ready
   * - sts_tdata
     - out
     - 8
     - core_clk
     - south, west part
     - output 5.1 ns
     - Status packet byte
   * - sts_tvalid, sts_tlast
     - out
     - 1 each
     - core_clk
     - south, west part
     - output 5.1 ns
     - AXI4-Stream valid; last byte of a packet
   * - sts_tready
     - in
     - 1
     - core_clk
     - south, west part
     - input 5.8 ns
     - AXI4-Stream ready
   * - scan_clk
     - in
     - 1
     -
     - south, beside core_clk
     -
     - Test clock, 25 MHz, shift only
   * - test_mode
     - in
     - 1
     - static
     - south, beside core_clk
     -
     - Selects scan_clk for every flop, holds resets inactive and deselects the SRAMs; with scan_en low the
       block otherwise works as in func mode
   * - scan_en
     - in
     - 1
     - scan_clk
     - south, beside core_clk
     -
     - Scan shift enable; also opens every clock gate
   * - scan_in
     - in
     - 8
     - scan_clk
     - south, beside core_clk
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - south, beside core_clk
     -
     - Scan chain outputs, tied low in the RTL and driven by the chains after scan insertion

Clock domains and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 12.8 ns
     - Everything not listed below
   * - adc_clk
     - 30.518 ns, asynchronous
     - ADC input registers, FIFO write side, drop counter
   * - sat_clk
     - 25 ns, asynchronous
     - Marker sampler, drop counter
   * - scan_clk
     - 40 ns
     - Every flop while test_mode is high

Each functional clock passes a clock mux that selects scan_clk while test_mode is high. test_mode changes only with
the clocks stopped. Each domain has its own active-low reset, asserted asynchronously and released through a
two-flop synchronizer that test_mode holds inactive. A sample or marker in the first two cycles of its own clock
after its reset input rises is dropped and not counted.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core_rst_n
     - All core state returns to its reset value, and the FIFO's write side is held in reset (samples are dropped and
       counted on the ADC side). cfg_tready, sb_tvalid and sts_tvalid are low during reset. A marker that the
       satellite side raised during the reset is acknowledged but not taken when the reset ends. Acquisition starts
       when the reset ends.
   * - adc_rst_n
     - The FIFO is emptied on both sides, the ADC input registers clear, and the core enters acquisition. Samples
       that arrive during the reset are dropped without being counted, and the ADC drop counter clears.
   * - sat_rst_n
     - A marker in flight is lost, unless the core has already seen its request, and then it is taken with its own
       index. The symbol waiting for a lost marker leaves late (on the next marker) or on overflow.
       Markers that arrive during the reset are not taken and not counted, and the marker drop counter clears.

Soft-bit stream
---------------

Each released symbol is 201 beats on sb_tdata, each beat eight soft bits in carrier order (soft bit 0 of the beat
in bits 3:0). sb_tlast marks the 201st beat. sb_tuser is the same on every beat of a symbol.

.. list-table::
   :header-rows: 1

   * - sb_tuser bits
     - Field
     - Meaning
   * - 11:0
     - index
     - Symbol index from the index flywheel
   * - 12
     - late
     - A kept marker with a later index arrived before this symbol's own
   * - 13
     - overflow
     - Released because the packer needed its words
   * - 14
     - coherent
     - Detected in coherent mode
   * - 15
     - locked
     - The receiver was locked when the symbol was detected, the symbol's pilots show no timing step of more
       than 4.5 samples against its reference, and its reference, the symbol before it, met the same two
       conditions

A soft bit is a 4-bit two's complement value; a positive value means a 0 bit. A symbol detected while the tracked
peak misses (before loss of lock) leaves with the locked flag low, and so does a symbol detected across a timing
jump of 5 samples or more, whose pilot pairs turn by more than the plan's timing check allows, and the symbol
after either of them, which is detected against it. Symbols dropped on entry to acquisition are not
counted in DROPS; only symbols dropped for want of buffer space are. sb_tvalid stays high, and sb_tdata,
sb_tuser and sb_tlast stay unchanged, until the beat is taken with sb_tready.

Configuration and status packets
--------------------------------

Packets are byte streams on cfg_t* (in) and sts_t* (out), ended by tlast. Multi-byte values are sent least
significant byte first.

.. list-table::
   :header-rows: 1

   * - Command byte
     - Packet
     - Length
     - Response on sts
   * - 0x01
     - Write: 0x01, register, four data bytes
     - 6
     - None
   * - 0x02
     - Read: 0x02, register
     - 2
     - 0x82, register, four data bytes
   * - 0x03
     - Acquire: 0x03
     - 1
     - None

Unused register bits read as zero, and a field reads back as written. STATUS reads 0x2 (acquiring) after reset,
and the other read-only registers read zero until their first event.

A packet with another command byte, or whose length is wrong for its command, is discarded up to its tlast and
answered with the two-byte error packet 0xFF, first byte. A write to a read-only or unused register is ignored. A
read of an unused register returns zero. Responses leave in the order of their requests. cfg_tready is low while a
response waits for sts_tready, so a request never overtakes a response.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x00
     - CONTROL
     - 0: ENABLE, 1: DETECT_MODE
     - 0x1
     - RW
     - ENABLE low holds the receiver in acquisition with the correlator idle; DETECT_MODE 1 is coherent
   * - 0x01
     - NCO_START
     - 23:0
     - 0
     - RW
     - Start frequency word, signed, 2^24 LSB per sample rate
   * - 0x02
     - ACQ
     - 15:0 LOCK_THRESHOLD, 19:16 LOSS_COUNT
     - 0x4_0080
     - RW
     - Peak threshold in 1/256 of 128 E; tracked misses before loss of lock (0 acts as 1). A low threshold
       lets acquisition lock on noise. A tracked window far from any symbol end, whose sums hold no matching
       product, misses at any threshold, since its M lies far more than (W + 4) E below the last passed peak's: after handoffs of
       300 samples either way at 25 dB, lock was lost after exactly LOSS_COUNT laps at thresholds of 8 to 48 in
       the bit-exact model. The lap across a skip of W + 1 to about 2W + 4 samples near a symbol's end can still
       pass, and its symbol then leaves unlocked by the timing check (plan, Acquisition and lock)
   * - 0x03
     - TRACK
     - 6:0 BACKOFF, 14:8 WINDOW
     - 0x0810
     - RW
     - B (6 to 64, smaller values act as 6) and W (5 to B - 1, smaller values act as 5 and larger ones as
       B - 1); a write that changes either restarts acquisition. A tracked peak on an edge of the window
       misses, so W must exceed the longest echo delay to be tracked without misses. A tracked peak whose M lies
       more than (W + 4) E below the last passed peak's misses too. Whatever the window shows, a symbol whose
       pilots show a timing step of more than 4.5 samples against its reference leaves unlocked, as does the symbol
       after it, and the loops skip both (plan, Detection)
   * - 0x04
     - LOOP
     - 3:0 CPE_KP, 7:4 CPE_KI, 11:8 TIM_KP, 15:12 TIM_KI
     - 0x6_3_5_2
     - RW
     - Right shifts of the PI gains
   * - 0x05
     - DETECT
     - 3:0 SOFT_SHIFT, 5:4 SMOOTH
     - 0x1A
     - RW
     - Soft-bit scaling; coherent smoothing shift
   * - 0x06
     - FARROW_DRIFT
     - 19:0
     - 0
     - RW
     - Start drift of the interpolator, signed, LSB 2^-20 sample per sample
   * - 0x10
     - STATUS
     - 0: LOCKED, 1: ACQUIRING, 2: DETECT_MODE
     -
     - RO
     - Receiver state
   * - 0x11
     - FREQUENCY
     - 23:0
     -
     - RO
     - loop_freq
   * - 0x12
     - DRIFT
     - 19:0
     -
     - RO
     - loop_drift
   * - 0x13
     - PEAK
     - 15:0 metric, 26:16 position
     -
     - RO
     - Last search's peak, in acquisition or tracking, whether it passed the threshold or not: the metric
       (``|S| >> 4``, saturated) and position f of the position that the search kept (plan, Correlator)
   * - 0x14
     - SYMBOLS
     - 15:0
     -
     - RO
     - Symbols sent, saturating, counted when a symbol's last beat is taken
   * - 0x15
     - DROPS
     - 7:0 ADC samples, 15:8 markers, 23:16 symbols
     -
     - RO
     - Drop counters; the first two wrap, symbols saturate
   * - 0x16
     - FLAGS
     - 7:0 late, 15:8 overflow
     -
     - RO
     - Symbols sent with each flag, saturating, counted when a symbol's last beat is taken
   * - 0x17
     - TRANSFORM
     - 12:0
     -
     - RO
     - Cycles the last transform took

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Transform SRAM port 1
     - Correlator, butterfly, detector
     - Never together: the schedule of the specification gives each cycle one user, and the RTL asserts it
   * - Any SRAM, ports 0 and 1
     - Write and read of one address in one cycle
     - Never happens; the wrapper asserts it
   * - Alignment buffer
     - Packer write and stream read of one word
     - The stream reads committed words only, and the packer writes only freed words
   * - Register bank
     - A write packet and an internal update of a status register in one cycle
     - Status registers are read-only, so no conflict; a read returns the value of the cycle in which its packet's
       last byte was taken
   * - FIFO
     - Write when full
     - The sample is dropped and counted
   * - Marker handshake
     - A marker while the previous one is still in flight
     - The new marker is dropped and counted on the satellite side. At the rated clocks a marker at least 8 sat_clk
       cycles after the last one taken is always taken
