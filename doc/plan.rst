ANGORA-TRD specification
========================

ANGORA-TRD is the terrestrial-repeater OFDM demodulator of the satellite radio receiver. It takes 12-bit I/Q
samples at 4.096 MS/s, finds and tracks symbol timing, transforms each 1,024-sample symbol, detects QPSK carriers
differentially or against a smoothed channel reference, and releases 4-bit soft bits to the combiner once their
frame meets the satellite TDM frame marker. It is one flat block, ``angora_trd``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, clocked at 78.125 MHz. Ports, packets and registers are in
:doc:`interface`.

Signal
------

The sample rate fs is 4.096 MS/s, one sample every 19.07 core cycles. A symbol is a 128-sample cyclic prefix
followed by a 1,024-sample body, 1,152 samples (281.25 us). The carrier spacing is fs / 1,024 = 4 kHz.

Carriers are numbered by their used index u from 0 to 863. Carrier u sits in transform bin k = u - 432 for
u < 432 and k = u - 431 otherwise, so bin 0 (DC) is unused. Bins are taken modulo 1,024.

.. list-table::
   :header-rows: 1

   * - Kind
     - Used indices u
     - Count
     - Content
   * - Pilot
     - u mod 18 = 0
     - 48
     - Constant value 1 in every symbol
   * - Signalling
     - u = 9 + 72 m, m = 0 to 11
     - 12
     - Bit m of the 12-bit symbol index, differential BPSK
   * - Data
     - all others
     - 804
     - Two bits each, differential QPSK

Every non-pilot carrier is differentially encoded from symbol to symbol: z(n) = z(n - 1) q(n). Signalling carriers
use q = 1 for a 0 bit and q = -1 for a 1 bit. Data carriers map the bit pair (b0, b1) to q as 00 to 1, 01 to j,
11 to -1 and 10 to -j. A symbol carries 1,608 data bits, taken in increasing u with b0 first.

Receive chain
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - adc_fifo
     - ADC input registers, asynchronous FIFO of 16 entries of 24 bits with Gray pointers, drop counter
     - adc_clk / core_clk
   * - nco_mixer
     - 24-bit phase accumulator, quarter-wave sine table, complex mixer
     - core_clk
   * - farrow
     - Cubic Lagrange Farrow interpolator, fractional-delay accumulator, drop/stuff decision, FIFO read enable
     - core_clk
   * - cp_sync
     - Cyclic-prefix correlator, moving sum, peak search, peak angle (CORDIC), acquisition and tracking control
     - core_clk
   * - tbuf_ctrl
     - Ping-pong control, fill writes, correlator delay reads, port-1 arbitration of the transform SRAMs
     - core_clk
   * - fft_engine
     - In-place radix-2 DIF transform, one butterfly a cycle
     - core_clk, gated
   * - detector
     - Carrier reads, differential or coherent detection, reference update, soft-bit demapper, pilot errors
     - core_clk, gated
   * - pilot_loop
     - Common-phase and fine-timing PI loops, NCO offset and Farrow drift
     - core_clk
   * - aligner
     - Index flywheel, soft-bit packing, alignment buffer, marker matching, soft-bit stream
     - core_clk
   * - sat_if
     - Marker sampler and request/acknowledge handshake
     - sat_clk / core_clk
   * - cfg_port
     - Configuration packet parser, register bank, status packets
     - core_clk

No multicycle path is used. A unit that reuses a multiplier over the cycles of one sample registers every step.
Every rounding in the chain adds half an LSB and shifts right arithmetically (round half up).

Number formats
~~~~~~~~~~~~~~

Samples after the mixer and interpolator are 16-bit two's complement I and Q, scaled by 8 against the ADC's 12-bit
values, so the magnitude of a mixer output stays below 23,170. Between full-scale samples the cubic overshoots by up
to a quarter (20,470 on a rail, a magnitude below 29,000), which the transform takes without overflow, since the
magnitude of a butterfly's outputs never exceeds the largest of its inputs. The correlator holds its operands at
its own limit (Correlator). The shared multiplier
width ``MULT_W`` (12 to 16, planned 14) sets the width of sine and twiddle tables, interpolator coefficients and
the operands that the correlator and the detector round their inputs to. Transform buffers always hold 16-bit I
(bits 31:16) and Q (bits 15:0). MULT_W is 14: the first synthesis gave 36,573 cells at 14 and 33,632 at 12, and
with placement's buffers 14 comes nearest the planned 37,000 placed cells (see the run records).

The ADC level in the test cases is an rms of 512 per component (a 12 dB crest factor). A carrier then measures
about 197 after the transform, 49 after rounding to 14 bits, and ``|d|`` about 2,400. The quantization SNR falls from
65 dB at the ADC to 46 dB at the transform output and 36 dB at d, well above the 22 dB that a 25 dB channel leaves.

Mixer and NCO
~~~~~~~~~~~~~

The NCO phase advances by the frequency word F once per sample read from the FIFO, and the mixer multiplies the
sample by exp(-j 2 pi phase / 2^24). The top ten phase bits address a quarter-wave table of 256 entries of
amplitude 2^(MULT_W - 1) - 1, and a read reaches the mixer output six cycles later. F = NCO_START + frac + loop, where NCO_START is the configured start frequency,
frac is the fractional offset (14-bit, wraps into plus or minus 2 kHz, one carrier spacing being 16,384 LSB) and
loop is the common-phase loop's output. frac and loop come from pilot_loop and are registered once on the way. The
phase register and its adder form a single-cycle loop.

Interpolator and timing loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fractional delay mu (20-bit fraction) advances once per interpolator tick by the drift D (20-bit signed,
LSB 2^-20 sample), D = FARROW_DRIFT + the timing loop's output. A tick happens when the FIFO holds a sample. If
mu + D reaches 1, the tick reads a sample and produces no output (drop). If mu + D falls below 0, the tick
produces an output and reads no sample (stuff). Otherwise it reads one sample and produces one output. The
drop/stuff decision and the FIFO read enable close in one cycle. Outputs are the cubic Lagrange interpolation of
the last four mixer outputs at mu, computed by Horner's rule with mu truncated to MULT_W - 1 bits. Ticks are at
least six cycles apart, so one multiplier per rail serves the three Horner steps, and an output leaves 17 cycles
after its tick. The interpolation point trails the newest of the four mixer outputs by two samples.

Transform buffers and the correlator delay
------------------------------------------

The four transform SRAMs form two buffers, A and B. Each buffer is two banks: logical index i (0 to 1,023) lives
in bank parity(i) (the XOR of its ten bits) at word i[9:1], so both operands of every radix-2 pair sit in
different banks. Port 0 only writes and port 1 only reads, in every SRAM.

In tracking the fill buffer takes each new sample at index (f - 128) mod 1,024, where f counts samples since the
last swap. The swap comes after the sample with f = 1,151, which is B samples before the last sample of the
symbol (B is the backoff into the prefix, BACKOFF, 16 after reset). At the swap, the full buffer holds exactly the
transform window, sample 0 at index 0.

The correlator needs r[n - 1,024]. For f of 1,024 or more it reads the fill buffer's port 1 at the index about to
be written, one or more cycles before the write. For f below 1,024 the same sample is the previous buffer's index
f. The correlator reads the previous buffer only while f < B + W, where W (WINDOW, 8 after reset) is the half-width
of the tracking window, at most B - 1. From there until f = 1,024 it pushes zero products, which the delay line
later subtracts again, so the sum stays exact and every sum inside the window holds 128 real products. The
transform of the previous buffer starts at f = B + W + 4, and from then on port 1 of each SRAM has exactly one
user in any cycle. Detection follows the transform and ends well before f = 1,024.

The transform is 10 stages of 512 butterflies. Read address to write-back is six cycles at most, and a stage starts
only after the previous stage's last write, so a transform takes at most 10 x (512 + 6) + 20 = 5,200 cycles. Each
stage halves its outputs with rounding, so the transform gives the DFT divided by 1,024, in bit-reversed order:
a' = (a + b + 1) >> 1 and b' = ((a - b) w + 2^(MULT_W - 1)) >> MULT_W, with twiddles round(2^(MULT_W - 1) sin)
from a quarter-wave table whose peak is held at 2^(MULT_W - 1) - 1. Read to write-back is six cycles at the pins,
each stage takes 518 cycles and the last 520, so a transform takes 5,182 cycles. A read and a write never meet on
one address in one cycle in any SRAM.

Correlator
~~~~~~~~~~

Each sample gives the product p[n] = r[n] conj(r[n - 1,024]) and the pair power
q[n] = (|r[n]|^2 + |r[n - 1,024]|^2) / 2, with both operands rounded to MULT_W bits. A 128-deep delay line of
products and pair powers feeds the moving sums S[n] = S[n - 1] + p[n] - p[n - 128] and P[n] = P[n - 1] + q[n] -
q[n - 128], which are single-cycle loops. The metric is ``|S|`` by the approximation
``max(|Re|, |Im|) + min(|Re|, |Im|) / 2``. A leaky average E of ``|r|^2`` (time constant 1,024 samples) gives the
reference level: a peak counts when its metric is at least LOCK_THRESHOLD / 256 times 128 E.

The peak search does not keep the largest metric. It keeps the position with the largest selection value
M = ``|S|`` - P, where ``|S|`` is taken here as the larger of ``max(|Re|, |Im|)`` and
``7/8 max(|Re|, |Im|) + min(|Re|, |Im|) / 2`` (within 3% of ``|S|`` at any angle). ``|S|`` never exceeds P, and the two
are equal only where both windows hold the same samples, so on a clean signal M is largest exactly at a symbol's last
sample. ``|S|`` alone is flat over several samples there, because each step of the sum adds or removes one sample's
energy, and its largest value lies up to several samples from the end. An error e of the magnitude weighs P against
``|S|`` by 1 / (1 + e), so M takes the closer approximation: over carrier offsets up to 500 Hz the coarse one moved
a clean peak off the end in 3% of laps of a model of the correlator's arithmetic, the closer one in 0.6%. M is signed, since the
approximation reads up to 0.8% high and M at a clean symbol's end can exceed zero by as much of P. Where the angle
of S lies near a corner of the approximation (near 14 and 45 degrees, carrier offsets near 156, 500 and 844 Hz) a
clean lock can land 1 or 2 samples before the end. Tracked peaks, once the NCO has taken the lock angle, lie on the
end.

Each operand is held within 2^(MULT_W - 2) - 1 after its rounding (4,095), and each product and power is shifted
right by 2 MULT_W - 18 with rounding, so the largest product fits 16-bit I and Q, and each sum is 23 bits. The pair power keeps 16 bits after its halving. The delay line
shifts once a sample on a clock gated by the product strobe. The sums hold S[n] and P[n] nine cycles after the
sample's strobe, and the magnitude registers (mag_*) load from them in that cycle.

Acquisition and lock
~~~~~~~~~~~~~~~~~~~~

Acquisition starts after reset, after a reset of the ADC side, on the command ACQUIRE, on a write that changes
BACKOFF or WINDOW, and on loss of lock. Loss of lock is a miss of the tracked peak (see below) in LOSS_COUNT
consecutive symbols (4 after reset). Entry to acquisition aborts any transform and detection
at once, and the aligner drops the symbol it is packing. The PI loops hold their integrators, and the NCO and
interpolator keep the held rates.

In acquisition the fill buffer is written circularly from wherever its write index stands. After reset the first
sample is written at index 0 of buffer A. The product line and
the sum are cleared on entry, and products are zero until the fill buffer has been written 1,024 times since entry,
so no unwritten or stale word reaches the sum. From then the correlator reads the fill buffer at the index about to
be written. The peak search starts once the sum holds 128 real products and keeps the largest M. It decides
once it has covered 1,152 positions and 128 positions have followed the kept peak, so that a peak near the end of
the search is followed over its top. A kept peak among the first 128 positions of the search may be the falling
side of an earlier symbol end, so once 128 positions have followed it the search starts again at the next
position. A decided peak has therefore been searched 128 positions to either side. A search whose peak fails the
threshold starts again. A peak's position is the count f of the newest sample in the sum, that is
a symbol's last sample. The count f runs modulo 1,152 from the core reset, returns to 0 after each swap and keeps
counting through an entry to acquisition. A sample whose strobe arrives in the cycle of the entry pulse is
dropped from the buffers and the sum but still counted in f. The count f holds while ENABLE is low, whatever
entries arrive then. With the interpolator's
two-sample lag, input sample n (counted from the core reset) has f = (n + 2) mod 1,152 until the first swap.

At lock the angle of S at the peak, which is unambiguous to half a carrier spacing, is added to the NCO's total
offset (frac plus the common-phase loop's integrator), and the result is wrapped into plus or minus 2 kHz around
NCO_START: frac takes the wrapped sum and the integrator is cleared. Repeated acquisitions on noise therefore
cannot walk the NCO by a whole carrier.

The first swap comes at the first window end, (peak - B) mod 1,152, after the last searched position; if it
has already passed when the search decides, the swap waits one more lap. That
first window was written circularly from an arbitrary index r, so it is not transformed. It serves only as the
delay for the next lap, read at index (f + r) mod 1,024 for f below 1,024. The next window is written from f = 0
and transformed, and its detection only loads the reference. Its soft bits, symbol index and pilot errors are
dropped. The loops and the soft-bit output resume from the symbol after it. The locked flag is set by the first
tracked peak that passes, which is the lap that fills the reference-loading window, and falls at each miss. A change
of detector mode also starts with one reference-loading symbol.

In tracking the period stays 1,152 samples. The expected peak is at f = B - 1 of each lap, and the search covers
f = B - 1 - W to B - 1 + W. Fine timing is left to the pilot loop and the interpolator, so the window never moves
by a whole sample while locked. A tracked peak misses when its metric is below the threshold, when it lies on an
edge of the window, because the symbol's end may then lie outside it, and when its M lies more than (W + 4) E
below the M of the last peak that passed (the lock's or a tracked one). A miss leaves its symbol with the locked
flag low, and the loops skip that symbol, since they learn only from symbols whose tracked peak passed. A symbol
whose pilots show a timing step against its reference (Detection) leaves with the flag low too, and the loops skip
it, whether its tracked peak passed or not; that check counts no miss. So does the symbol after a miss or after a
symbol that the check held, since it is detected against that symbol.

The third rule is for the lap whose sums straddle a timing jump (a repeater handoff, or a FIFO overflow that drops
samples). A product r[n] conj(r[n - 1,024]) matches only when r[n - 1,024] lies after the jump and r[n] no later
than the shifted symbol's end. After a skip of d samples (a path d samples shorter) placed a samples after a
symbol's end, with a greater than W, every sum of the next window therefore holds about 128 - a - d matching
products, wherever it lies, so M is flat over the window, some (a + d) E below a symbol end's, and its largest
value lands wherever the ripple of the unmatched products puts it. A jump placed closer to the end leaves M flat
over the lower part of the window and falling above it. A jump to a longer path leaves the window on the rising
side of the next end, where M grows towards the high edge, and the largest M lies on that edge in most laps.

An equal-power echo D samples late lowers M at the tracked peak by about D / 2 E, because D products of the sum,
split between its two ends, match in one path only, so with D < W the echo stays more than W / 2 E above the
floor. The floor follows the M of the peaks that pass, so noise, which lowers M by about 128 E N / (S + N) at every
lap, moves the floor with it. A change of the signal itself costs the one lap whose sums straddle it: a step of
the input level by about 4.5 dB or more, or an echo that appears at once. A rise of the noise level that lowers M
by more than (W + 4) E at once makes every later lap miss until loss of lock and a new lock, and a smaller rise is
followed.

A timing slip of W + 12 samples or more out of the window, placed after a lap's search, therefore misses from the
lap across it, whichever way it goes, and every later lap misses too, on an edge, below its threshold or below
the floor. A skip of W + 1 to about 2W + 4 samples placed within a few samples of a symbol's end leaves M close
enough to a symbol end's that the lap across it can pass, since to the sums of one lap a jump looks like a second
path: both lose matching products at the two ends of the sum, and no floor tells them apart (row S33). The symbol
detected in that lap, however, lies d samples away from its reference, the symbol before the jump, so its pilot
pairs turn by d samples' worth, and the timing check of Detection holds it: it leaves with the locked flag low,
and the loops skip it. The laps after it lie on the new timing, so their peaks fall on an edge or below the floor
and miss until loss of lock, and the loops hold until the next lock, whichever way the jump goes and wherever it
falls. Within the window, a jump of 5 samples or more near a symbol's end leaves the symbol across it unlocked by
the check, and tracking goes on. A jump inside a symbol's transform window splits that symbol, whose lap then
misses or whose pilots the check holds, and the symbol after it, detected against it, leaves unlocked too.

What is not caught: a jump of 1 to 4 samples within the window, whose symbol leaves locked with most of its
decisions wrong and whose pilot errors the loops take, and in noise now and then one of 5 or 6 samples (rows S34
and S38); in coherent mode, the symbols after a held one, whose smoothed reference takes several symbols to follow
the new timing, so that the loops take its lag as timing error (row S39); a jump of 53 to 61 samples either way
(or 110 to 118, or 167 to 175), which turns the pilot pairs by less than the limit since 1,024 / 18 samples is
their alias, and of which skips of 53 to 61 samples pass the lap across when W is about 32 or more (row S33); and,
after a slip of up to W + 8 samples, noise that puts the largest M of a later lap just inside the edge, where it
passes (row S35). The symbols of such later laps lie on the new timing with their references, so the check does
not hold them.

W is at least 5 and B at least 6. On a clean signal the lock lies on the symbol's last sample or up to 2 samples
before it (Correlator), and every tracked peak on that sample, clear of both edges (rows S20, S23 and S27). An
echo moves the tracked peak over the span between the two paths' ends, so W must exceed the longest echo delay
that is to be tracked without misses, and B must exceed W (row S29). Rows S32 to S37 give the figures of the floor
in the bit-exact model and in the review's model.

Detection
---------

After the transform the detector reads the 864 used carriers in increasing u, each at buffer index
bitrev(k mod 1,024), with the reference R(u) from the reference SRAMs (carrier u in u_ref(u mod 2) at word u / 2).
For each carrier X it forms d = X conj(R), with both operands rounded to MULT_W bits.

- Differential mode (DETECT_MODE = 0): the new reference is X.
- Coherent mode: the new reference is R q + (X - R q) / 2^SMOOTH, where q is the decision (1, j, -1 or -j nearest
  to d; 1 on pilots), so the reference is a smoothed estimate of channel and previous phase.
- A reference-loading symbol writes R = X and produces nothing else.

Soft bits: s0 = Re d + Im d and s1 = Re d - Im d, each shifted right by SOFT_SHIFT with rounding and saturated to
4 bits (-8 to 7). A positive soft bit means a 0 bit. Signalling bit m is 1 when Re d < 0. The coherent decision q
follows the signs of s0 and s1 before the shift, zero counting as positive: both positive give 1, s0 positive and
s1 negative j, both negative -1, otherwise -j; on signalling carriers q is the sign of Re d. Operands drop their
16 - MULT_W low bits with rounding.

The detector reads one carrier a cycle, so a symbol takes 864 cycles of reads. Soft bits leave ten cycles after
their read, and one CORDIC serves both pilot angles, so the errors follow the last read by about 100 cycles. Pilot errors: the
common-phase error is the angle of the sum of d over the 48 pilots; the timing error is the angle of the sum of
d(u + 18) conj(d(u)) over the 46 pilot pairs that do not cross DC. Both are 14-bit angles (pi = 8,192).

Timing check: a symbol detected t samples away from its reference turns each pilot pair by 2 pi x 18 t / 1,024,
288 angle units a sample. A symbol whose timing error lies more than 1,296 (4.5 samples) from zero either way was
detected across a timing jump, against a reference at other timing, so its decisions and pilot errors have no
meaning. A symbol is good when cp_sync is locked as it ends and its timing error lies within the limit, and a
reference-loading symbol is good when cp_sync is locked as its detection starts. A symbol leaves locked only when
it is good and its reference, the symbol before it, was good too: one detected against a symbol whose lap missed
or that the check held is no better, and a jump inside a transform window leaves exactly that pair. Any other
symbol leaves with the locked flag low, and the loops skip it. The symbol's end (sym_end) therefore comes with its
pilot errors, and the aligner commits it then, with its locked flag.

In tracking the timing error stays far inside the limit: in the bit-exact model, over 20 runs of 30 symbols at
each of W = 5 and 8, the largest magnitude was 296 at 8 dB, 657 at 5 dB and 1,067 at 3 dB, and 806 at 5 dB with
an equal-power echo 7 samples late at W = 8; no symbol was held by the check in any of these runs. A sample-rate
offset of 200 ppm adds about 66. A miss in noise costs the symbol after it too: in the same runs 10 of 535
released symbols left unlocked at 5 dB and W = 8 (6 missed laps), 26 of 520 at W = 5 (25 missed laps), and at 3
dB 36 of 530 and 106 of 503 (23 and 87).

Pilot loops
~~~~~~~~~~~

Two PI loops update once per released symbol. The common-phase loop drives the NCO offset and the timing loop the
interpolator's drift. Gains are powers of two (CPE_KP, CPE_KI, TIM_KP, TIM_KI). Each update adds e / 2^KI to a
saturating integrator with eight fraction bits (16 integer bits for the phase loop, 19 for timing), and the output
is (e >> KP) plus the integrator's integer part, where e is the 14-bit pilot error of Detection (pi = 8,192). The
phase loop's output is in the frequency word's LSB and is added to frac. The timing loop runs on the negated timing
error, and its output is in D's LSB. The loops learn only from symbols that leave locked: their integrators hold
in acquisition, on reference-loading symbols, while the tracked peak misses, on symbols that the timing check
holds and on the symbol after either, and never take an unknown value.

Alignment
---------

An index flywheel gives every symbol its index: it counts one a symbol, is loaded from the received index after
acquisition or a mode change, and is reloaded only when two consecutive received indices agree with each other
(the second one greater by one) and not with it. A single corrupted index therefore cannot misroute a symbol. The
aligner keeps the last four markers, so a marker may arrive up to four symbols ahead of its own.

The packer writes one 32-bit word of eight soft bits at a time into the alignment buffer (u_aln0 and u_aln1, 1,024
words in one circular buffer, word w in u_aln(w mod 2) at w / 2). A symbol is committed at sym_end, which
follows its 201st word with its pilot errors and locked flag, and the stream reads committed words only, so a
marker that arrives while its symbol is being packed, or before its pilot errors are ready, waits for the commit.
The oldest committed symbol leaves when the marker with its index has arrived (before or after the commit). If a
marker with a later index (1 to 2,047 ahead, modulo 4,096) arrives first, the symbol leaves at
once with the late flag. Kept markers are compared with the oldest waiting symbol in every cycle, and a release
forgets every kept marker that is not later than the released symbol. A symbol is leaving from the cycle it is
released, on its own marker, a later one or the overflow, even while the stream still sends an earlier symbol. If
the packer, starting a symbol, finds fewer than 201 free words, the oldest symbol that is still waiting leaves at
once with the overflow flag (one that is already leaving keeps its flags), and if backpressure keeps its words from
being freed in time, the new symbol is dropped whole and counted. An aborted symbol is dropped: the packer returns
its write pointer, word count and partly filled word to the last commit. No symbol waits for ever, and no word is overwritten before it has been
read.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Role
     - Port 0 (write)
     - Port 1 (read)
   * - u_tbuf_a0, u_tbuf_a1
     - Buffer A, banks 0 and 1
     - Fill, butterfly write-back
     - Butterfly, correlator, detector
   * - u_tbuf_b0, u_tbuf_b1
     - Buffer B, banks 0 and 1
     - As A
     - As A
   * - u_ref0, u_ref1
     - Reference, 16-bit I and Q per carrier, carriers split by parity
     - Detector update
     - Detector
   * - u_aln0, u_aln1
     - Alignment buffer, 1,024 words of eight soft bits
     - Packer
     - Stream

Every SRAM sits behind the wrapper ``trd_sram`` (macro instance ``u_macro``), which deselects both ports while
test_mode is high. Read data appears after the falling edge and is captured at the next rising edge by plain
flip-flops (``rd_data_q``) beside the dout1 pins, on the ungated tree, with no enable and no reset. A read request
presented in cycle c is on the wrapper's rd_data in cycle c + 2. The wrapper asserts that no read and write meet on
one address in one cycle.

Unit boundaries
---------------

All signals below are on core_clk, active high, and registered at their source unless marked. A pulse is high for
one cycle. Every unit also has ``clk`` (its clock, from the top's clock mux) and ``rst_n`` (the synchronized core
reset, active low). The shared constants are in ``trd_pkg``.

Samples and front end
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - fifo_rd_en
     - 1
     - farrow
     - adc_fifo
     - Read one entry; only while fifo_avail (combinational from the accumulator's decision)
   * - fifo_avail
     - 1
     - adc_fifo
     - farrow
     - The FIFO holds at least one entry
   * - fifo_data
     - 24
     - adc_fifo
     - nco_mixer
     - Head entry, I in 23:12, Q in 11:0; the read in cycle c shows the next entry from c + 1
   * - fifo_rd_en (copy)
     - 1
     - farrow
     - nco_mixer
     - Qualifies fifo_data in the same cycle
   * - mix_valid, mix_i, mix_q
     - 1, 16, 16
     - nco_mixer
     - farrow
     - Mixer output, a fixed number of cycles after the read
   * - smp_valid, smp_i, smp_q
     - 1, 16, 16
     - farrow
     - cp_sync, tbuf_ctrl
     - Interpolated sample; at most one every 4 cycles
   * - adc_restart
     - 1 (pulse)
     - adc_fifo
     - cp_sync
     - The ADC side has been reset; the FIFO is empty again
   * - adc_drops
     - 8
     - adc_fifo
     - cfg_port
     - Samples dropped on the ADC side (FIFO full or held in reset), Gray count synchronized into core_clk

Acquisition and transform
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - acq_active
     - 1
     - cp_sync
     - pilot_loop, detector, aligner, cfg_port
     - Acquisition in progress; loops hold
   * - acq_abort
     - 1 (pulse)
     - cp_sync
     - detector, aligner
     - Entry to acquisition; abort detection and drop the symbol being packed
   * - lock_pulse, lock_angle
     - 1, 14
     - cp_sync
     - pilot_loop
     - Lock declared; angle of S at the peak (pi = 8,192), valid with the pulse
   * - locked
     - 1
     - cp_sync
     - detector, cfg_port
     - Tracking, and the last tracked peak was not a miss
   * - peak_metric, peak_pos
     - 16, 11
     - cp_sync
     - cfg_port
     - Last peak's metric (``|S| >> 4``, saturated) and position f
   * - sym_ready, sym_ref_load
     - 1 (pulse), 1
     - tbuf_ctrl
     - detector
     - A transformed symbol can be read; with sym_ref_load it only loads the reference
   * - det_rd_en, det_rd_index
     - 1, 10
     - detector
     - tbuf_ctrl
     - Read logical index of the transformed buffer; not registered at source
   * - det_rd_data
     - 32
     - tbuf_ctrl
     - detector
     - Data of the read issued TBUF_RD_LATENCY (4) cycles earlier
   * - det_done
     - 1 (pulse)
     - detector
     - tbuf_ctrl
     - The detector's last read of this symbol has been issued
   * - transform_cycles
     - 13
     - fft_engine
     - cfg_port
     - Cycles the last transform took

Detection, loops and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - err_valid, err_cpe, err_timing
     - 1 (pulse), 14, 14
     - detector
     - pilot_loop
     - Pilot errors of a released symbol (pi = 8,192); the loops take them only when the symbol leaves locked
   * - sym_locked
     - 1
     - detector
     - aligner, pilot_loop
     - The symbol leaves locked: cp_sync locked, its timing error within 1,296 of zero and its reference good
       (Detection); valid with sym_end and err_valid, and the loops take err_valid only with it
   * - loop_freq
     - 24
     - pilot_loop
     - nco_mixer, cfg_port
     - frac plus the common-phase loop output, signed, added to NCO_START
   * - loop_drift
     - 20
     - pilot_loop
     - farrow, cfg_port
     - Timing loop output, signed, added to FARROW_DRIFT
   * - soft_valid, soft_data
     - 1, 8
     - detector
     - aligner
     - Two soft bits, s0 in 3:0 and s1 in 7:4; 804 per symbol
   * - sym_begin
     - 1 (pulse)
     - detector
     - aligner
     - A symbol's soft bits follow
   * - sym_end, sym_rx_index, sym_coherent
     - 1 (pulse), 12, 1
     - detector
     - aligner
     - All soft bits of the symbol have been sent and its pilot errors are ready (with err_valid); received
       index and mode
   * - marker_valid, marker_index
     - 1 (pulse), 12
     - sat_if
     - aligner
     - A frame marker has arrived
   * - marker_drops
     - 8
     - sat_if
     - cfg_port
     - Markers dropped on the satellite side, Gray count synchronized into core_clk
   * - symbol_drops, symbols_sent, late_count, overflow_count
     - 8, 16, 8, 8
     - aligner
     - cfg_port
     - Saturating counters

Configuration
~~~~~~~~~~~~~

cfg_port drives each register field of :doc:`interface` as an output named ``cfg_`` and the field's name in lower
case (for example cfg_backoff, cfg_nco_start), plus the pulse cfg_acquire. Register fields keep their value until
written; a write takes effect in the next cycle, except that the detector takes DETECT_MODE, SOFT_SHIFT and SMOOTH
when a symbol's detection starts. A write to them during a detection therefore applies from the next symbol, and
after a change of DETECT_MODE that next symbol is the reference-loading one.

Floorplan
---------

The block is a 4:1 rectangle with its long edges east-west, sized for 46% utilization at the floorplan, counting
the macros. The frozen figures come from run r05: standard cells with their scan flops take 490,654 um2 and the
eight macros 2,276,308 um2 (8 x 683.1 x 416.54 um), so the core is 6.015 mm2. With 10 um margins and the row
grid of 2.72 um, the die is 4,961.28 x 1,240.32 um and the core 4,940.86 x 1,218.56 um (448 rows). The floorplan
keeps those 448 rows for later RTL, which fills them at a higher utilization (47.2% routed in release 1.7, by
scripts/check_floorplan.py on the final DEF).

The macros stand in two rows of four with their 683.1 um edges east-west. The south row is unrotated (R0) and the
north row mirrored (MX), so each macro's port-1 edge faces the centre channel and its port-0 edge the die edge.
Their lower edges lie at y = 67.26 and 750.36 um, which puts each top edge 0.8 um above a multiple of 6.9 um, and
leaves a centre channel of 266.56 um. Columns are 80 um apart, because each macro has pins on all four sides.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Contents
   * - 0 to 1,020
     - Port wires of the ADC interface only
   * - 1,020 to 1,480
     - The correlator's delay line (6,144 flops on eight clock gates), y = 357 to 877 um
   * - 1,480 to 1,769
     - Front end: adc_fifo, nco_mixer, farrow, the rest of cp_sync and cfg_port, against the macros' west ends
   * - 1,769 to 3,215
     - Buffer A (u_tbuf_a0 south, u_tbuf_a1 north) and buffer B; tbuf_ctrl and fft_engine in the centre channel
   * - 3,295 to 4,741
     - Reference (u_ref0, u_ref1) and alignment (u_aln0, u_aln1); detector, pilot_loop and aligner in the channel
   * - 4,741 to 4,961
     - Soft-bit stream out, sat_if

The ADC pins are on the west edge between y = 480 and 760 um, the satellite pins on the north edge at its east
end, the soft-bit stream on the south edge at its east end, and the configuration and status pair on the south edge
between x = 1,250 and 1,750 um, next to cfg_port. core_clk enters on the south edge in the middle of the column gap
nearest the centroid of its sinks, so that its trunk climbs the gap to the centre channel without passing under a
macro, and the test pins stand beside it. The adc_clk domain (the FIFO's write side, the ADC input registers and
their reset synchronizer) is held in a region at the east side of the west region (x = 1,500 to 1,755 um,
y = 480 to 760 um), so that its clock tree stays short. The correlator's delay line is held in a region west of
it (x = 1,020 to 1,480 um, y = 357 to 877 um). Left free, the placer spread its shift flops along the
strips above and below the macro rows, up to 1,600 um apart, so that each of its eight clock gates drove
flops across half the die. In the region each gate drives about 200 x 400 um.

The outline is fixed by the 46% utilization and the 4:1 ratio, and the eight macros take 3,050 um of its length,
so about 1,700 um of the west end is left after the macro columns. The rest of the logic stays in the centre
channel beside the macros that it reads and writes, because every unit there is tied to its SRAMs by 32 to 64
wires a port, and moving a unit west would lengthen those wires and the clock tree by the same distance. The
delay line has only its 48-bit input and output and the clock, so it is the unit that can use the west area. Macros have a 10 um halo and soft blockages at the mouths
of the column gaps. Repair caps every net at 500 um of wire. Signals use met1 to met4.

Each SRAM's 32 read-capture registers (``rd_data_q``) stand in one row 12 um beyond its port-1 edge, in the
centre channel, centred on its dout1 pins and in their order, so that no dout1 wire is longer than about 50 um and
none needs a repair buffer. Placed with the rest of the logic, 149 of the 256 read wires had a repair buffer (run
r30's baseline), and the worst read at tt of run r29a passed three on a wire over the 500 um cap. Two rows centred
on the pins still left 113 wires over dout1's capacitance limit (run r30). The rows join the clock tree's latest branch, so tbuf_rd
has no late offset (Skew schedule).

The power grid has met1 rails, vertical met4 straps in the channels and the west region, and horizontal met5 straps
across the whole die and over the macros, joined to the macros' met4 rings. It is fed at the block edges (met5
strap ends on the west and east edges, met4 strap ends on the north and south edges), which are the power sources
at sign-off. Static IR drop is at most 3% per rail with 5 mW for each SRAM.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 92c7fdf, whose netlist synthesizes to 35,537 cells (10,607 registers) with
492,599 um2 of standard cells after the scan swap. At 46% utilization with the macros and a 4:1 outline this
gives a die of 4,961.28 x 1,240.32 um (6.154 mm2) and a core of 4,940.86 x 1,218.56 um (6.021 mm2), with 448
rows. The die area joined the specification's limits then. Later changes to the RTL go through the same review.
Releases 1.3 to 1.6 changed the RTL and were new runs from it on the same outline, which the floorplan holds at
its 448 rows whatever the cell area: release 1.6's netlist synthesizes to 40,039 cells by sign-off's count (12,954
registers before the scan swap), and release 1.7's has 12,955 registers.

SRAM timing views
~~~~~~~~~~~~~~~~~

The kit gives sky130_sram_2kbyte_1rw1r_32x512_8 one Liberty view, at tt_025C_1v80. The block is signed off on that
view derated to each corner, which is the requirements' SRAM timing basis. Views measured from the macro's
extracted layout are the analysis of record: every release times its final layout with them and lists their
misses, but they are no input to sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Content
   * - Derated (``SRAM_VIEWS=derated``, the default)
     - ``scripts/sram_derated.py``
     - The kit's view with its delay and transition tables scaled by the standard cells' median delay ratio to
       tt: 2.136 at ss_100C_1v60, 1.0 at tt_025C_1v80 and 0.671 at ff_n40C_1v95
   * - Measured
     - ``make sram-views`` (runs r22 and r23)
     - Tables measured at each corner from transistor-level runs of the extracted macro

The ratio is the median, over every delay table of the kit's sky130_fd_sc_hd Liberty, of the table's centre
entry at the corner against the same entry at tt. The constraints' 5% OCV comes on top, so an SRAM delay is taken
as 2.243 (late) and 2.029 (early) times typical at ss, and 0.637 (early) and 0.705 (late) times typical at ff. Figures that rest on the
derated view are estimates, because the view is typical only.

.. list-table::
   :header-rows: 1

   * - Step
     - SRAM view
   * - Synthesis, placement, clock tree, repair and routing
     - The derated view, with each input's setup and hold check raised to the measured view's where that is
       stricter (``SRAM_INPUT_CHECKS=measured``)
   * - CI's flow, which builds no measured views
     - The derated view alone (``SRAM_INPUT_CHECKS=derated``)
   * - Sign-off
     - The derated view alone
   * - ``make sram-paths``, which ``make signoff`` runs after the sign-off command on the same build
     - The measured views, on the final layout, with every miss listed
   * - ``make sram-models``
     - Sign-off's judgement of the measured views against the macro's layout, run on its own and not part of
       ``make signoff``

The derated view gives every input 0.103 ns of setup and -0.056 ns of hold, while the macro's own clock driver
delays its flops' clock by 0.26 to 0.57 ns, which makes the measured hold 0.28 ns at ff (run r23). Release 1.1's
layout, repaired on the derated view alone, misses the measured hold into the macros by 0.13 ns on 19 address
pins at ff (run r25), so the flow repairs hold and setup into the macros against the stricter of the two checks.
The read out of the macro is timed on the derated view, since no repair shortens it (SRAM clock below).

The measured views are built in four steps:

- ``make sram-extract`` extracts the kit's layout with Magic (capacitance with couplings, no resistance). The
  replicated bit-cell array is an empty cell in that run, since Magic flattens the whole array into every level
  above it, and its parts (bit cell, replica columns, dummy rows) are extracted alone.
- ``scripts/sram_char_read.py`` assembles port 1's read in the extracted bank: the periphery of both ports and
  all wiring as extracted, the extracted replica column and dummy rows, real bit cells on the two rows that are
  read, and multiplied bit cells for the rest of each column. It measures clk1 falling to dout1 on every bit
  (dout1[0] is the farthest from port 1's control logic), dout1's earliest change after clk1 rises, and the
  clock pulse widths.
- ``scripts/sram_char_inputs.py`` measures setup, hold and capacitance of every input on the macro's extracted top
  level, the bank replaced by its input load.
- ``scripts/sram_liberty.py`` writes a view for each corner in the kit's structure with the measured tables.
  dout1 gets a second arc, from the rising edge of clk1, whose delay is dout1's earliest change, so that static
  timing holds a late read capture to it.

Neither view is committed, since both come from the kit's data. The measured figures, at a clk1 slew of 0.06 ns
and dout1 loads of 2 to 25 fF (runs r22 and r23), against the kit's typical view:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Kit, tt (ns)
   * - clk1 falling to dout1 rising (ns)
     - 9.22 to 10.05
     - 5.40 to 5.92
     - 4.09 to 4.16
     - 0.38 to 0.53
   * - dout1's earliest change after clk1 rising (ns)
     - 4.55 to 4.80
     - 2.79 to 2.90
     - 2.00 to 2.06
     - none
   * - dout1's transition, rising / falling (ns)
     - 1.76 to 1.80 / 2.49 to 4.48
     - 1.38 to 1.41 / 0.65 to 1.27
     - 1.16 / 0.38 to 0.67
     - 0.002 to 0.016
   * - Setup / hold, worst input, data rising (ns)
     - -0.45 / 0.50
     - -0.32 / 0.35
     - -0.26 / 0.28
     - 0.103 / -0.056
   * - Shortest clk1 low / high phase (ns)
     - 10.30 / 4.8
     - 6.15 / 6.4 (2.0 fails)
     - 4.35 / 2.0
     - 0.978 / 0.978
   * - Shortest clk0 low / high phase (ns)
     - 4.8 / 6.4 (2.0 fails)
     - 2.9 / 1.4
     - 2.4 / 1.4
     - 0.978 / 0.978

At ss the read was measured with the low phase stretched to 12.8 ns, since it had not resolved in 6.4 ns. The
pulse widths had one round of widths each, so most are the smallest passing width of a coarse sweep with the
failing width below it in record r22. A stored 0 needs no read: dout1 falls while the precharge runs in the high
phase, and where the column is kept that fall is over before clk1 falls. The writer gives the falling read those
figures where they are positive and 0 ns where they are not (ff, and tt at the smallest load): later than
measured, which is safe for setup, while the rising-edge arc carries dout1's earliest change for hold. Transition
and earliest-change tables that dip by a few ps as the load or slew grows are evened out conservatively, and a
larger dip is refused. The views of the first timing run (r25) took the kit's pulse widths where none was measured
yet and 6.45 ns for clk1's low phase at ss, a lower bound.

The kit view's default output limit of 0.5 ns stays in both views, although the macro's own output gives dout1
more than that at any load in the measured ones. The constraints hold dout0 and dout1 to 1.5 ns.

The macro's 0.04 ns slew limit on its address and mask pins lies outside its own tables and no cell meets it. Both
views leave it out, and the flow holds those pins to the view's default of 0.5 ns.

Each view leaves out part of the macro's behaviour:

.. list-table::
   :header-rows: 1

   * - View
     - Left out
   * - Derated
     - The view is the kit's flat typical estimate. Its read is a tenth to a fifteenth of the macro's own at the
       same loads (run r22), and derated it is still about a tenth at ss. Its setup and hold are flat on every
       input and of the wrong sign, its pulse widths are 0.978 ns, and it has no arc for dout1's change after
       clk1 rises, so that hold is taken from ``make sram-hold`` (Skew schedule below).
   * - Measured
     - As record r22 lists them: the replicated array's own metal (port strips, metal3), not estimated; wiring
       across cell boundaries, estimated from a 6 x 6 piece of the array and carried 11% to 16% too heavy on the
       bit lines; wire resistance, supply drop and local mismatch, not simulated, each of which makes the read
       slower; the bit cells off the two read rows, taken as two multiplied cells a column (at most 5 ps); and
       port 0's read (dout0), which is scaled from dout1, not measured. The pulse widths come from one coarse
       round of widths each. The input decks of record r23 run without the bank switching and on two bits of
       each bus, and leakage and internal power are the kit's typical figures. Sign-off's judgement of the views
       (``make sram-models``) has not run to the end in three runs, since its logic decks need about two days.

SRAM clock
~~~~~~~~~~

The RTL clocks each macro's clk0 and clk1 with core_clk itself, at 50% duty, on the sram_clk group. Port 1 reads
in the low phase of clk1. The sense enable fires from the replica bit line after the falling edge and drops again
when clk1 rises, and dout1 has no latch, so the read must resolve inside the macro's own low phase. A skew
schedule moves both edges of that phase together and cannot lengthen it.

.. list-table:: clk1 phases that the macro needs (run r22) against core_clk at 78.125 MHz and 50% duty
   :header-rows: 1

   * - Corner
     - Shortest low phase (ns)
     - Shortest high phase (ns)
     - Shortest cycle (ns)
     - core_clk (ns)
   * - ss_100C_1v60
     - 10.30
     - 4.8
     - 15.1
     - 6.4 + 6.4
   * - tt_025C_1v80
     - 6.15
     - at most 6.4 (2.0 fails)
     - at most 12.55
     - 6.4 + 6.4
   * - ff_n40C_1v95
     - 4.35
     - 2.0
     - 6.35
     - 6.4 + 6.4

At ss the two phases add up to 15.1 ns against the 12.8 ns period, however the period is split, so one read per
macro per core cycle is not possible at ss. With the measured views, sign-off's minimum-period check misses by
2.3 ns on all eight macros (run r28). The transform needs that rate. It reads two words in every cycle from the
two macros of its buffer (5,120 butterflies in at most 5,200 cycles) while port 0 takes the write-back, so the
four transform macros that the requirements fix cannot carry the in-place radix-2 transform at half the read
rate. At tt and ff the macro's phases fit the 50% clock.

A clock chopper in front of each clk1 pin (core_clk AND NOT a delayed core_clk), which would have lengthened the
low phase at the cost of the high phase, was specified and reviewed (design review S9 to S18). It is not built.
Its delay chain had to leave the high phase at ff and the low phase at ss above their minima with 20% margin,
which works only where L + 2.53 H stays below 10.67 ns, and at ss L alone is 10.30 ns (design review S9).

Closing the read at ss needs one of three changes, each a decision for the chip team:

.. list-table::
   :header-rows: 1

   * - Option
     - Change
     - Cost
   * - Half-rate reads, twice the transform macros
     - Each macro's clk1 runs at half the core_clk rate (12.8 ns low and 12.8 ns high), and each transform buffer
       is split into four banks, so that the butterfly still reads two words a cycle.
     - Eight transform macros in place of four, twelve SRAMs in all against the requirements' eight. The four
       macros add 1.14 mm2, which at the floorplan's 46% utilization takes the core from 6.0 mm2 to about
       8.5 mm2 (standard cells of run r05). The buffers' banking, the port-1 arbitration and the wrapper change
       after the RTL freeze, and the constraints gain a divided clock for clk1.
   * - A core clock of at most about 66 MHz at ss
     - core_clk runs at a period of at least 15.1 ns (10.30 + 4.8 ns), so that clk1 is low for at least
       10.30 ns and high for at least 4.8 ns of it.
     - The requirements' 78.125 MHz falls to 66.2 MHz at most. That figure needs a clock low for 68% of the
       cycle. At 50% duty the low phase binds, and the period is 20.6 ns (48.5 MHz). Neither figure leaves
       margin for the coarse pulse-width sweeps or for dout1's wire. A sample then takes 16.2 or 11.9 core
       cycles in place of 19.07, still more than the interpolator's six, and the transform and detection still
       end before f = 1,024. Constraints, repair and the skew schedule are derived again at the new period.
   * - A faster macro
     - An SRAM macro whose port-1 read resolves inside the 6.4 ns low phase at ss.
     - The requirements fix eight 512x32 macros, and the block uses the kit's macros only. No other macro has
       been characterized. A new one needs the extraction and transistor-level runs of records r22 and r23
       (about five hours at six runs at once), and a new floorplan, wrapper and views.

SRAM antenna view
~~~~~~~~~~~~~~~~~

The macro's LEF states no antenna figures. The flow's copy of it gives each input pin a gate area of 0.06 um2,
and sign-off reads the same copy, so that the nets into the macros are judged like any other. The figure is an
assumed gate area, not one taken from the macro's layout.

The router's antenna repair runs after global and after detailed routing, with its own check. That check counts
the driver's diffusion on every net. Sign-off's check counts none where a net reaches a macro's met4 pin from the
metal below it after a long met4 run elsewhere on the net, and in run r20 it found six such nets over the met4
side-area ratio that the router's check had passed. The flow therefore checks the routed layout as sign-off reads
it, with OpenROAD's check, and places a buf_2 4 um outside the macro's edge for each macro pin that it finds
(``flow/antenna.tcl``). The pin then has a net of a few microns, and the long run ends on the buffer's input,
which both checks judge with its driver's diffusion. Only the new buffers move, and only their two nets are
routed again. The repaired layout must check clean, or the stage fails. The six buffers of run r20 sit on
write-data pins, whose paths have more than 7.8 ns of setup slack at ss.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - core_clk
     - Chip PLL
     - 12.8 ns
     - Everything else
   * - adc_clk
     - Front-end decimator
     - 30.518 ns, asynchronous
     - ADC input registers, FIFO write side
   * - sat_clk
     - Satellite TDM demodulator
     - 25 ns, asynchronous
     - Marker sampler
   * - scan_clk
     - Test controller
     - 40 ns
     - Every flop in shift

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks timed
   * - func
     - 0
     - 0
     - core_clk, adc_clk, sat_clk
   * - shift
     - 1
     - 1
     - scan_clk through the three clock muxes

Each functional clock passes a clock mux (``trd_clock_mux``) that selects scan_clk while test_mode is high. Clock
gates (``trd_clock_gate``, sky130_fd_sc_hd__sdlclkp) stop the transform and detector datapaths when idle, clock
the correlator's 6,144-flop delay line once a sample (768 flops a gate), and open on scan_en. Crossings use ``trd_sync`` (two flops) and the Gray FIFO. Crossings and reset inputs carry a maximum
delay of one core period with the hold check removed.

Clock tree
~~~~~~~~~~

The core_clk tree is built by script (``flow/clock_trunk.tcl``), not by the tree builder, which had put the clock
mux in the channel, copied it, and padded every branch to the depth of the gated ones (3.97 ns of insertion in
run r10). Its levels are:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placed
   * - Mux
     - ``u_core_clk_mux`` (mux2_4)
     - At the core_clk pin, on the south edge in the column gap between the transform buffers
   * - Mux driver
     - One clkbuf_16
     - Beside the mux. It takes the mux's whole load: the root and the three gate feeds.
   * - Root
     - Two clkinv_16, one for each half of the trunk
     - Beside the mux. Each drives a riser up the column gap and its half's first node.
   * - Trunk
     - Three levels of clkinv_16, eight taps
     - Each node at the middle of its span of the channel, on the channel's centre line. The span runs from the
       1st to the 99th percentile of the sinks' x positions. A node that drives more than six taps and tap
       copies gets copies of its own, fed from its input, beside shares of at most six of them.
   * - Gate feed
     - Two clkinv_16 for each group of gates within 400 um
     - One beside the mux and one at the group's centroid. Each gate stands at the centroid of its flops.
   * - Gate driver
     - One clkbuf_16 after each gate
     - Beside the gate
   * - Middle
     - clkinv_16, at most eight leaves each
     - At the centroid of its leaves. A tap or gate driver with more than four of them gets copies, fed from
       its own input, beside the further groups.
   * - Leaf
     - clkinv_8 or clkbuf_8, at most 24 sinks within 250 um (width plus height)
     - At the centroid of its sinks. Registers and macro clock pins are split at the median of the longer side
       until a group fits. The leaf inverts or not so that every sink sees the rising edge.
   * - Offset
     - One clkbuf_8 on each leaf net that holds registers of a late group (Skew schedule below)
     - Beside those registers, which it alone drives; port registers stay on the leaf

At ss a clkinv_16 takes 0.13 to 0.23 ns into 50 to 200 fF, where a clkbuf_16 takes 0.30 to 0.46 ns, and 900 um
of met3 adds only about 0.2 pF, so the trunk is made of inverters without repeaters. One root inverter for both
halves took 0.52 ns into 0.53 pF on the maximum extraction at ss, and its 0.57 ns of slew cost the next level
another 0.58 ns (run r32), so each half has its own. The node over the centre of the channel drove the four and
eight copies of its two taps over 1,800 um of wire, 0.7 ns at ss, and after routing that tap set the base at
3.31 ns with the latest sink at 3.60 ns; split in two, the same placement gave a base of 2.90 ns and the latest
sink at 3.24 ns (layouts outside the record, on the SRAM view's own input checks). A gate and its driver take
about 0.6 ns longer than a tap, which is why the gates have a feed of their own from the mux instead of
hanging on the trunk. The branches (each tap, tap copy and gate) are balanced at the tree stage on placement
estimates, with delay cells (clkbuf_2 or clkdlybuf4s15 to s50) at each branch input, to within 0.08 ns of the
latest branch that has none. Those estimates left branches up to 0.4 ns off the routed maximum extraction at ss,
early in one run and late in the next, so the route stage balances them again on the extracted wires, in two
rounds ahead of its last hold repair. In each round a branch's delay cells change master, go or are added, and
a branch cell may be weakened, a cell going only where the branch then lands nearer the target. The delay cells of
each late offset change size together, or go where the buffers alone land nearer the plan. Each round's changes
are routed and extracted again before the next. An ECO stage then balances the branches once more on the final
wires, by changing each delay cell's master among cells of one width, so that no cell moves and only those cells'
nets are routed again (run r13). From routing on, each corner is timed on its own extraction, with the kit's maximum
rules at ss, nominal rules at tt and minimum rules at ff, as in sign-off: the last hold repair, the routed branch
balance, the final reports, the skew schedule and the paths on the measured SRAM views. adc_clk and sat_clk keep trees from the tree builder, from their pins.

The mux is a mux2_4, held at the pin by the RTL. Driving the four inverters of the root and the gate feeds
(0.17 pF) it took 0.87 ns and passed 0.77 ns of slew to them at ss, which cost the root another 0.3 ns (run r14,
3.535 ns of insertion). With the clkbuf_16 beside it, whose input is 7.5 fF, the mux and the buffer together
take 0.78 ns to the root's input and the tree lands 0.35 ns earlier everywhere (run r15).

Skew schedule
~~~~~~~~~~~~~

core_clk enters on the south edge at the centroid of its sinks and runs a trunk east and west through the centre
channel. Insertion at ss is at most 3.5 ns for every sink, scheduled groups included, and skew outside the groups is
at most 0.6 ns (0.5 ns on adc_clk and sat_clk, with insertion at most 3.0 ns). Each group's offset is measured
against the mean insertion of the unscheduled core_clk registers at ss, is at most 2.5 ns, and must land within
0.3 ns of plan. Three rules bound the plan:

- A late offset is at most 3.5 ns minus the base insertion minus 0.3 ns, so that it lands inside the insertion
  limit wherever it is tapped. Larger gains come from early groups taken from trunk taps nearer the root.
- A read-capture group (tbuf_rd, ref_rd) is at most 1.09 ns later than the SRAM group (sram_clk) at ff and
  2.73 ns at ss, from the measured hold of dout1 below.
- No group splits a single-cycle loop, since a loop cannot borrow from itself.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Buys
     - Pays
   * - sram_clk
     - clk0 and clk1 of the eight SRAMs
     - Address and write data routed round the macros
     - The half-period read
   * - tbuf_rd
     - dout1 capture of the transform SRAMs (128)
     - The half-period read
     - Capture to bank mux
   * - ref_rd
     - dout1 capture of the reference SRAMs (64)
     - The detector's read
     - Capture to detector datapath
   * - nco_lut
     - Registers after the NCO's sine table
     - The lookup out of the phase loop
     - Mixer input stage
   * - farrow_coef
     - Registers after the drop/stuff decision
     - The coefficient path out of the mu loop
     - Horner stage
   * - corr_mag
     - Registers after the moving sum
     - Magnitude and peak compare
     - Peak search stage

The SRAM's Liberty times dout1 from the falling edge of clk1 only and gives no hold time after the next rising
edge, so the hold was measured with the kit's transistor netlist of the macro (run r11). Port 1's control logic,
decoders and data path were simulated in full. Four columns for each of two bits carried the array's device
load, and the deck had no wiring, which gives the shortest hold. A stored 1 starts to fall 1.33 ns after clk1
rises at ff and 3.26 ns at ss (first 10% departure, 3.1 fF on dout1), once the sense enable drops and the
precharge reaches the sense amplifier. A stored 0 holds until the next read. A read-capture group may therefore
land after sram_clk by at most that hold, less sdfxtp_1's hold at the capture flops' clock slew (-0.036 ns at ff,
-0.129 ns at ss), less a margin of a fifth of the hold (at least 0.1 ns). The margin is that size because the
figure rests on one weakly driven node in the sense amplifier whose local variation was not simulated. The
bound is 1.09 ns at ff and 2.73 ns at ss (rounded down), and the ff figure binds. ``make sram-hold`` repeats the measurement.

The same deck reads in 3.1 to 3.9 ns after the falling edge at ss (2.1 to 2.7 ns at tt), where the Liberty gives
0.39 to 0.48 ns at tt, so the read path's slack at ss is smaller than the derated Liberty shows. This is an
estimate from a deck without wiring, and it is listed as an open risk in the design review.

The schedule was first planned from the placed timing at ss (run r05, ideal clocks), re-derived on the routed
layout of the scripted tree (run r13), again once the mux driver had taken the tree 0.35 ns earlier (runs r15 and
r16), and for release 1.2 on the routed layout with the read captures beside their SRAMs (runs r30 and r31). The
limits that bound it are those above: a late offset lands within 3.5 ns of insertion wherever it is tapped, a read
capture within the bound that dout1's hold sets, and no group splits a single-cycle loop.

On the derated basis the paths that limit the block at ss lie outside every group. In release 1.1 (run r21) they
were ``u_tbuf_ctrl.lap_pos`` to a transform buffer's rd_addr (+0.320 ns), the butterfly's product to the write
data (+0.450 ns) and an operand to a product in u_cp_sync (+0.485 ns). In release 1.6 (run r35), with every
corner timed on its own extraction, the worst are sb_tready into the aligner's sent count, the mixer's products and
the butterfly's write data, outside the groups:

.. list-table:: Worst setup paths at ss on the flow's maximum extraction of run r35 (derated SRAM view, 5% OCV)
   :header-rows: 1

   * - From
     - To
     - Slack (ns)
     - Group
   * - ``sb_tready`` (input port)
     - ``u_aligner.symbols_sent``
     - +0.153
     - none
   * - ``u_nco_mixer.sample_q_c``
     - ``u_nco_mixer.q_cos_d``
     - +0.240
     - none
   * - ``u_fft_engine.u_butterfly.product_ic``
     - ``u_tbuf_ctrl.wr_data``
     - +0.255
     - none
   * - ``u_cp_sync.power``
     - ``u_cp_sync.delta_power``
     - +0.457
     - none

None of these registers is in a group, and the schedule adds none for them. Sign-off, which times the port path
against the port budget from the tree's mean arrival, gave +0.296 ns as the worst setup slack in run r35 and
+0.399 ns on release 1.7's layout (run r36). The offsets buy
slack where each group is short. The table gives the worst setup slack at ss and hold slack at ff into and out of
each group on the routed layout of r36 (release 1.7) as built, and what its offset buys, from the schedule
report. The base insertion there is 2.909 ns, so a late offset may reach 3.5 - 2.909 - 0.3 = 0.291 ns, more than
the 0.2 ns planned for ref_rd and farrow_coef.

.. list-table:: Scheduled groups on the routed layout of run r36 (maximum extraction at ss, minimum at ff)
   :header-rows: 1

   * - Group
     - Registers
     - Setup in / out at ss (ns)
     - Hold in / out at ff (ns)
     - Planned / achieved offset (ns)
     - Bought at ss (ns)
     - Reason
   * - sram_clk
     - 8 macros
     - 7.609 / 4.064
     - 0.090 / 6.502
     - 0 / -0.000
     - +0.000
     - Limited on the way out (the reads); an early offset broke the skew, clock-pin slew and pulse-width
       targets (run r29b)
   * - tbuf_rd
     - 128
     - 4.064 / 7.904
     - 0.172 / 0.172
     - 0 / +0.128
     - +0.128
     - A late offset's buffer took the captures beside u_tbuf_a0 over the insertion limit (run r30)
   * - ref_rd
     - 64
     - 4.638 / 10.216
     - 0.211 / 0.228
     - +0.2 / -0.040
     - -0.040
     - Limited on the way in. The buffers alone land it 0.240 ns short of its plan, inside the 0.3 ns tolerance
   * - nco_lut
     - 28
     - 2.276 / 4.744
     - 0.236 / 0.184
     - 0 / +0.016
     - +0.016
     - Limited on the way in, with no room for a late offset that keeps its registers in the insertion limit
   * - farrow_coef
     - 15 (u_farrow.mu_*)
     - 3.882 / 9.950
     - 0.179 / 0.179
     - +0.2 / +0.345
     - +0.345
     - Limited on the way in
   * - corr_mag
     - 114
     - 9.233 / 3.469
     - 0.162 / 0.141
     - 0 / +0.111
     - -0.111
     - Limited on the way out; an early offset is not built

On the maximum extraction core_clk's insertion is 3.262 ns on the latest sink and its worst clock-pin slew at tt
0.122 ns, but its skew outside the groups is 0.669 ns, over the 0.6 ns target (run r36): six detector flops on two
leaves with few sinks beside their middle cell land at 2.58 to 2.63 ns, and the gated detector branch, whose middle
cell drives its leaves over 1,250 um of wire, at 3.25 ns. Sign-off's clocks check passes on the same layout. A leaf that drives
a macro clock pin is a clkinv_16, since a clkinv_8 leaf with u_tbuf_b1's clk0 and 14 registers gave that pin
0.154 ns (run r34). The route stage's two rounds bring the branches near their first
round's target. A branch whose fastest delay cell still leaves it late keeps that cell where removing it would
leave the branch further off, and a gate with no delay cell left stays where it lands.

On the derated view the reads into tbuf_rd and ref_rd have 4.2 ns and more of setup at ss, so the derated basis
asks no lateness of them. The measured views do, at tt (below), and there the late offset would help by its own
size, but on tbuf_rd it costs the insertion limit, so the transform buffers' captures give it up; the placement
beside the pins gained more than the 0.3 ns that release 1.1 planned there (run r30).

A late offset is a clock buffer (clkbuf_8) on each leaf net that drives the group's registers there, alone or fed
by a delay cell. In r16 the buffer alone came nearest each plan; a delay cell adds at least 0.3 ns more. Port
registers stay at the base, since port budgets count from the mean arrival and sign-off holds each register that
meets a port within 0.5 ns of it. The first flop of a scan chain, which scan_in reaches, is one:
``u_tbuf_a0.rd_data_q[1]`` stood 0.60 ns from the mean with the offset in run r17, and 0.34 ns without it in
run r18. A first trial with clkbuf_4 buffers, and nco_lut also planned 0.2 ns late, gave 0.19 ns of clock-pin
slew at tt on the reference captures and put nco_lut's registers at 3.45 ns of insertion (0.48 ns achieved); it
is recorded in run r16. The read captures stay far inside the measured bound: in r35 tbuf_rd lands 0.312 ns
before to 0.128 ns after its SRAM at ss and 0.130 ns before to 0.053 ns after at ff, and ref_rd 0.112 to 0.296 ns
and 0.034 to 0.103 ns after, against at most 2.73 and 1.09 ns.

The achieved offsets, insertions, read captures and hold-cell share of the routed layout are in :doc:`schedule`,
which ``make schedule`` writes from the final layout.

The schedule with the measured SRAM views
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table above was derived on the kit's typical view, derated. With the measured views (runs r22, r23) the read
captures are derived again from two bounds. A read that clk1's falling edge starts and the next rising edge of
core_clk captures needs the capture clock to land after the macro's clk1 by at least the read time less the
6.4 ns low phase plus the flop's setup and the 0.4 ns uncertainty, and by at most dout1's earliest change after
clk1 rises less the flop's hold, less a fifth of that difference as margin. The same offset, built of cells, is
about 0.68 times as long at ff as at tt and 1.78 times as long at ss (core_clk's insertion in run r26: 1.124,
1.658 and 2.948 ns).

.. list-table:: Bounds on the read capture's lateness after the macro's clk1 (slowest bit, 25 fF on dout1)
   :header-rows: 1

   * - Corner
     - Read (ns)
     - At least (ns)
     - At most (ns)
     - Shortest clk1 low phase (ns)
   * - ss_100C_1v60
     - 10.05, with a 12.8 ns low phase
     - 10.05 - 6.4 + 0.2 + 0.4 = 4.25
     - 4.55 + 0.13 - 0.93 = 3.75
     - 10.30, over the 6.4 ns that core_clk gives
   * - tt_025C_1v80
     - 5.92
     - 5.92 - 6.4 + 0.17 + 0.4 = 0.09
     - 2.79 + 0.04 - 0.56 = 2.27
     - 6.15
   * - ff_n40C_1v95
     - 4.16
     - none
     - 2.00 + 0.04 - 0.40 = 1.63
     - 4.35

At ss no capture offset helps: the macro resolves a read of 1 only with a low phase of at least 10.30 ns, and
dout1 has no latch to hold a word that was not resolved when clk1 rose. Were the low phase long enough, the
capture would still need 4.25 ns of lateness, over the 2.5 ns offset limit and over the earliest change that
bounds it from above. At tt a window is open. On the worst read at tt in release 1.3 (run r32,
``u_tbuf_b1.u_macro/dout1[3]`` to ``u_tbuf_b1.rd_data_q[3]``, -0.623 ns on the measured views with 5% OCV),
clk1 falls at the macro 2.160 ns after the clock edge and the macro takes 6.147 ns to dout1 at 11 fF, with no
repair cell on the wire, while the capture flop's clock rises 1.812 ns after the edge, 0.35 ns before the
macro's clk1. A capture about 0.65 ns later would meet the read, and would stay within the 1.09 ns bound at ff
(about 0.45 ns there). It is not built: a late offset on tbuf_rd took u_tbuf_a0's captures over the 3.5 ns
insertion limit (run r30), and the early sram_clk trunk of run r24 broke the skew, clock-pin slew and pulse-width
targets (run r29b). The read at tt therefore stays a listed miss of the analysis, 256 of 256 bits, against
1.373 ns placed with the logic (runs r29 and r30) and 0.731 ns in run r28, whose flow sized the capture path on
the measured views.

``make schedule`` holds each capture to both bounds: the earliest capture to the least lateness that the
sign-off view's read needs (``capture_after_sram_least``; none at ss or ff on the derated view, whose read ends
within the low phase), and the latest to the bound of ``make sram-hold`` at ss and ff, which the deck without
wiring gives and which is tighter than the measured views' (2.73 against 3.75 ns at ss, 1.09 against 1.63 ns at
ff). The measured read's lateness shows as the read setup of ``make sram-paths``.

References
----------

- P. Rigge and B. Nikolić, *Designing Digital Signal Processors with RocketChip*, CARRV 2018: section "AXI-4
  Stream + Diplomacy" for the ready/valid handshake of the soft-bit and packet streams, sections "Floating Point"
  and "Fixed Point" for checking a fixed-point implementation against a floating-point model, and section "OFDM
  Baseband Example" for the receive chain of cyclic-prefix timing, frequency correction, prefix stripping and
  transform.
