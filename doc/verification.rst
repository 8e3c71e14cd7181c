Verification
============

The top-level testbench ``angora_trd_tb`` (tb/angora_trd_tb.sv) drives ``angora_trd`` at its ports only, as the
front end, the satellite demodulator, the combiner and the configuration master would. It is written from
:doc:`plan` and :doc:`interface`, runs in Verilator (``--binary --timing``) and selects its run with ``+test=NAME``.
The core clock period comes from ``+period_ns`` (12.8 ns by default), adc_clk runs at 30.518 ns, sat_clk at
25 ns and scan_clk, in the test-mode check alone, at 40 ns. Each run prints one line per released symbol, then
``BENCH PASS`` or ``BENCH FAIL``.

Stimulus and expected data
--------------------------

As *Designing Digital Signal Processors with RocketChip* (sections "Floating Point" and "Fixed Point") describes,
the fixed-point design is checked against a floating-point model of the same chain. This is done in two steps.
The fixed-point model (model/angora_model/receiver_fixed.py) follows the RTL's arithmetic bit for bit and its
timing to the core_clk edge, and tests/test_model.py holds it to the floating-point model with stated tolerances.
The bench then holds the design to the fixed-point model exactly.

The ADC samples, transmitted symbol indices, expected bits and the fixed-point model's soft bits are read at run
time from ``tests/cases/NAME/`` (see the README there). Samples are sent one adc_clk cycle in eight, which is
4.096 MS/s. The symbol timing that the bench needs for its markers (the first sample of symbol 0 and any timing
jump) is taken from the case's case.txt.

The loops' words reach the NCO and the interpolator on a core_clk edge, and the sample that first uses them
depends on where the FIFO reads fall against that edge. The model therefore times the reads from the bench's
clocks, and every run sends its first sample on the adc_clk edge that case.txt gives as ``feed_adc_edge``
(counted from the first rising edge of adc_clk). A run that reaches the feed after that edge fails, except the
packets run, which keeps the tolerance rule. A run whose case sets BACKOFF or WINDOW away from their reset values
writes TRACK just before the feed, so the workload case runs with WINDOW = 15 in each of its runs.

The bench acts as the satellite demodulator. By default the marker of each symbol is sent on sat_clk 600 samples
after the symbol's last sample has entered, with sat_valid high.

Runs
----

Sign-off takes at most twelve runs, so some runs carry two scenarios on one case. overflow_ready is also the
acquisition from reset of the acq_r513_m1900 case, acq_noise also takes the ADC reset in traffic, reset_core
also takes six core resets at the samples' edges, and markers and backpressure also hold the lock on a clean signal
(see "Clean signals" below).

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it does
   * - workload
     - workload
     - Sustained input with WINDOW = BACKOFF - 1 = 15. TRANSFORM is read through a status packet after every
       released symbol and must read exactly 5,182, and the largest value is printed as
       ``FIGURE transform_cycles N``. The run also gives the activity for power.
   * - acq_r0, acq_r1_p1900, overflow_ready
     - acq_r0, acq_r1_p1900, acq_r513_m1900
     - Acquisition from reset at start phases r of 0, 1 and 513 and offsets of 0, +1,900 and -1,900 Hz. Every
       symbol from the first released one is compared, and the first released symbol must be the one that the
       acquisition sequence predicts. acq_r1_p1900 also toggles sb_tready at random. In acq_r0 one symbol in the
       middle of the case carries a corrupted index, and the transmitted index later skips one value (see below).
       overflow_ready holds every marker back until the alignment buffer overflows, with sb_tready high (see
       below). In its case inputs 1,340 and 1,360, near the end of symbol 0, hold full-scale negative I and Q,
       and their copies in the prefix are turned by the carrier offset, so that the lock's sums hold both rails
       at the correlator's operand limit and its PEAK metric, compared exactly, shows the limit.
   * - handoff
     - handoff
     - A 300-sample timing jump. Symbols without the locked flag are allowed between loss of lock and relock and are
       not compared. At least one locked symbol must leave before the jump and two after it. After the relock the
       prefix of symbol 14 holds noise alone over its first 112 samples, so that its tracked peak alone misses;
       symbol 15, detected against it, leaves unlocked too, and the loops must skip both and learn from the next
       as the model does.
   * - coherent
     - coherent
     - DETECT_MODE = 1 from reset, changed to 0 after two released symbols. Exactly one symbol (the
       reference-loading one) must be missing at the change.
   * - reset_core
     - workload
     - core_rst_n alone, asserted in the middle of a released symbol, with a marker in flight and a configuration
       packet half sent. A marker is sent during the reset, and a read packet waits on cfg_t* in the first cycle
       after it. No sample is sent within three adc_clk cycles of either reset edge, and the ADC drop count must
       rise by exactly the number of samples sent during the reset. Six more core resets follow in the traffic,
       each edge next to a sample's edge (see below). The position count of the next lock starts from the first
       sample after the last reset.
   * - acq_noise
     - acq_noise
     - Two locks on noise, each followed by an acquire command, a search on noise cut short by a third command,
       then a lock on the returning signal at +1,500 Hz (see below). Then adc_rst_n alone in mid-traffic, with a
       sample in the first adc_clk cycle after it. STATUS must show acquisition, and the receiver must relock.
   * - reset_sat
     - phase_step
     - sat_rst_n alone, one cycle after a marker is sent, with another marker sent during the reset and one in the
       first sat_clk cycle after it. The case's signal is 2.5 dB stronger than the others (rms 682 per component),
       SOFT_SHIFT is 4, and the carrier phase steps by 2 rad where symbol 6 starts, so the pilot errors of symbol 6
       saturate in the detector and its data bits are wrong. The model gives that symbol's wrong decisions, and the
       loops' kick after it is held to the model through FREQUENCY and DRIFT.
   * - backpressure
     - clean_b29_w3
     - A clean signal at B = 29 with WINDOW written as 3, which acts as 5, the narrowest window, and a skip of
       35 samples after 41 tracked symbols, whose lap across the jump peaks inside the window. sb_tready held low from beat 50 of the first released symbol until six more symbols have ended, then
       released. At least one symbol must be dropped, and the DROPS count must equal the symbols missing from the
       stream.
   * - markers
     - clean_b16_w8
     - A clean signal at the reset configuration whose search from reset starts on the falling side of a peak,
       and a handoff that skips 29 samples after 40 tracked symbols, whose lap across the jump peaks inside the
       window, then a second that skips 13 samples from a symbol's last sample, whose lap passes and whose symbol
       the timing check holds; FREQUENCY and DRIFT must hold through each. An
       early marker (100 samples before the symbol ends), two during packing (280 and 340 samples after), a
       skipped index, a frame with sat_valid low carrying a later index, a second marker two cycles after another
       (dropped and counted), and markers stopped for the last three symbols, which a later index then releases.
   * - packets
     - traffic
     - Reset values, every writable register written and read back with two patterns, writes to read-only and
       unused registers, unknown commands, wrong lengths and responses under sts_tready backpressure. Then a
       burst of 48 zero samples on consecutive adc_clk cycles with ENABLE low, the TRACK writes, the acquire
       command once the receiver has locked again, and the test-mode check. ENABLE stays low until the FIFO has
       drained, so the position count of the first lock must not include the samples that the FIFO took.

Checks
------

The following are checked in every run:

- AXI4-Stream rules on sb_* and sts_*: valid stays high and the payload stays unchanged until the transfer, sb_tlast
  on exactly the 201st beat, sts_tlast on the last byte of each response, and sb_tuser the same on every beat.
- cfg_tready, sb_tvalid and sts_tvalid low at every core_clk edge while core_rst_n is low, and cfg_tready low while a
  response waits for sts_tready.
- Each released symbol's index is one that the case sent, or the one that the index flywheel gives it after an
  index jump, and a locked symbol leaves at most once and only after its last sample was sent. Its coherent flag
  matches the detector mode, and in every run but handoff it carries the locked flag.
- Marker rules. A symbol without flags must have had its own marker sent. A late symbol must have had a later index
  sent first, so a marker that the satellite side never sent is caught. A late flag is an error when the symbol's
  own marker was sent well before any later one. Markers sent while either side is in reset do not count.
- No symbol is missing between the first and the last released one, except where the run expects it, and the last
  complete symbol of the case leaves.
- SYMBOLS, FLAGS and DROPS read through status packets at the end agree with the stream, and STATUS shows the
  receiver locked in the expected mode.
- STATUS is polled every eight samples, and PEAK and FREQUENCY are read as soon as ACQUIRING falls, before the
  first tracked peak can replace the acquisition's peak. Every run must show at least one lock. The figures are
  judged as in the next section.
- While the receiver is locked, DRIFT and FREQUENCY are read every 64 samples. In a run with six or more locked
  symbols DRIFT must read other than zero at least once, because the timing loop learns from every locked symbol
  and its error is never free of noise. Where the model follows the run, both must equal the words that case.txt
  gives in its ``loop_words`` line for that sample count, unless a word changes within a sample of the read, and
  a run with two or more locked symbols must make at least one such comparison.

Lock figures
~~~~~~~~~~~~

case.txt gives the model's figures for each lock of the case: the position count of the peak, the metric as
PEAK gives it, the FREQUENCY word and the last searched sample. An acquisition from reset counts positions from
the core reset, so the interpolator's latency of two samples (the newest of its four mixer outputs is two samples
past the interpolation point) adds to the model's count. A re-acquisition from tracking keeps counting from the
last swap, and its search trails the input by that latency.

A modelled lock must be seen no earlier than the model's last searched sample (two samples later for a
re-acquisition) and at most 24 samples after it, so a search that ends early or takes an extra lap fails. Where the
model does not follow the run exactly (the packets run), the search starts elsewhere on the data and may start
again, so the lock may then be seen up to 1,152 samples after the model's last searched sample.

.. list-table::
   :header-rows: 1

   * - Lock
     - Position
     - Metric
     - FREQUENCY
   * - First, as modelled
     - Model's count + 2, within 2
     - Within 0.05%
     - Within 2 LSB
   * - Later, as modelled
     - Model's count, within 2
     - Within 1.5%
     - Within 4 LSB
   * - After a core reset
     - A symbol's last sample counted from the first sample after the reset, + 2, within 3
     - Not judged
     - Within 40 LSB of the carrier offset
   * - After a TRACK write
     - B - 1, within 3
     - Not judged
     - Within 40 LSB of the carrier offset
   * - After an ADC reset
     - Not judged
     - Not judged
     - Within 40 LSB of the carrier offset

case.txt gives the position, PEAK metric and FREQUENCY word of the bit-exact model. Where the model follows the
run (see "Comparison with the model"), each modelled lock must match them exactly, and the bounds in the table
apply only where it does not. The 40 LSB (about 10 Hz) bound covers the spread of the cyclic-prefix angle at 25 dB and with
the second path of the coherent case.

Clean signals
~~~~~~~~~~~~~

The cases clean_b16_w8 and clean_b29_w3 carry 66 and 58 symbols without noise, frequency or sample-rate offset,
at an rms of 512 per component. In clean_b16_w8 input sample 1,140 ends a symbol, so the search from reset covers
inputs 1,149 to 2,300 and starts 9 samples after that peak, on its falling side, where the metric is 9.7% above
the largest metric after it. The search that decides holds its largest metric at input 2,285, 7 samples before the
end at 2,292 (both in the floating-point model), and the lock must take that end. clean_b29_w3 runs at B = 29 with
WINDOW written as 3, so the window is the narrowest that TRACK gives (W = 5), and every one of its tracked peaks
before the jump lies on B - 1.

Both cases then carry a repeater handoff, through which the requirements' Sync paragraph has the loops hold. In
clean_b16_w8 symbol 43 ends at input 50,676, after 40 tracked symbols, and from input 50,696 on, after that lap's
search, every input is the one 29 samples later in the transmitted stream. The next symbol therefore ends at
f = -14, 21 samples below the window (f = 7 to 23). The sums of the lap across the jump straddle it, and their
largest M lies at f = 9, inside the window, where it misses on the floor of M (plan, Acquisition and lock); the
three tracked peaks after it lie on the low edge and miss. Symbols 44 to 46 leave with the locked flag low, and
the receiver locks again after sample 58,099 on symbol 49's end. In clean_b29_w3 the skip is 35 samples, from
input 51,007 on, 20 samples after symbol 43 ends. The lap across the jump peaks 3 samples above B - 1 and misses
on the floor, the three after it miss on the low edge, and lock is lost at the fourth miss and found again after
sample 58,261. On the cp_sync of release 1.5 both laps across the jump pass, symbol 44 leaves locked with 720 and
732 wrong bits, and the loops learn from it (markers fails 1,217 checks and backpressure 876).

clean_b16_w8 then carries a second handoff, of the kind that the floor does not catch (design review, row S33):
symbol 53 ends at input 62,167, four symbols after the new lock, and from that input on every input is the one 13
samples later again. The lap across the jump passes, and symbol 54, detected 13 samples away from its reference,
symbol 53, turns its pilot pairs by 3,457 angle units; the timing check holds it, so it leaves unlocked and the
loops skip it. The laps after it miss on the low edge, lock is lost at the fourth miss and found again after
sample 71,103. On release 1.6, which has no timing check, symbol 54 leaves locked with 715 wrong bits, FREQUENCY
and DRIFT move to 0x0007b9 and 0xffdf0, and the markers run fails 842 checks.

The markers and backpressure runs on these cases must see exactly one lock before the timing jump, within 1
sample of a symbol's last sample, and at least 40 tracked symbols between the first released one and the jump.
Up to the jump no symbol may leave with the locked flag low, and none may be missing except those that DROPS
counts. After each jump the run must see one more lock and two locked symbols after it, as in the handoff run, and
no lock between the two jumps. From the release of the last locked symbol before each jump until the next lock,
the run reads FREQUENCY and DRIFT at every STATUS poll (every eight samples), and each read must equal the first
after that release, so the loops learn nothing from the symbols around the jump. At least 100 such reads must be made. Every lock must also equal the model's, as in
every modelled run.

tests/test_model.py holds the bit-exact model to the same rule over more handoffs than the bench can run: 16
clean handoffs of W + 12 to W + 50 samples either way, 20 samples after a symbol ends, at W = 8 and W = 5 (B = 16),
must each lose lock exactly once, miss every tracked lap from the one across the jump, keep FREQUENCY and DRIFT
and release no locked symbol until the new lock. In at least three of each set the lap across the jump peaks
inside the window. Equal-power echoes of 7 samples at W = 8, 33 at W = 36 and 62 at W = 63 (25 dB, 30 symbols)
must never miss, and handoffs of 300 samples either way at LOCK_THRESHOLD 16 must lose lock after exactly
LOSS_COUNT misses. On the tracking rule of release 1.5 the handoff and threshold tests fail, and a floor of a
fixed 16 E fails the two longer echoes.

For the timing check, 16 clean handoffs of W + 1 to 2W + 4 samples either way, with the first new sample 4
samples before to 2 samples after a symbol's end, at B and W of 16 and 8, 8 and 5, 24 and 11, 20 and 11, 30 and
12, and 14 and 7, must each lose lock once, keep FREQUENCY and DRIFT from the loop update of the last symbol whose
transform window lies before the jump until the new lock, and leave no symbol locked with a wrong decision in
between. The first four are the placements of row S33's cases (skips of 12, 15, 13 and 12 samples). Jumps of 5
and 10 samples either way that keep the end inside a window of W = 12 must be tracked without a miss, leave the
symbol across the jump unlocked, and leave no locked symbol with a wrong decision. Without the timing check (the
detector of release 1.6) 9 of the 16 handoffs and all 4 jumps within the window fail.

FIFO and register checks
~~~~~~~~~~~~~~~~~~~~~~~~

The burst of the packets run must drop at most 48 - 16 samples, since the FIFO takes at least its 16 entries,
and at least 48 - 16 minus the reads that ticks six cycles apart allow during the burst (20). The drops then count
in the DROPS check at the end.

The write side of the FIFO is held from the fall of core_rst_n to the third adc_clk edge after the core reset
is released, which happens on the second core_clk edge after core_rst_n rises. A sample that adc_valid brings in
on one adc_clk edge is written or dropped on the next, and one that meets the held write side is dropped and
counted. The bench applies this rule to every sample it sends. In silicon a sample within the setup and hold
window of either end of the held window may fall on either side of it, and it is counted at most once.

In the six core resets that follow the first one in reset_core, core_rst_n falls 0.3 ns before the edge that
writes a sample, 0.3 ns after it, 0.3 ns after the edge that sends a sample, 0.3 ns after the edge that takes
it, mid-cycle, and 0.3 ns before the next sample is sent. It rises where the write side is then released on the
edge that writes the next sample, or one edge earlier. Over each reset DROPS must rise by exactly the samples
that met the held write side, which are 4, 3, 4, 5, 3 and 3. Copies of adc_fifo.sv, kept outside the repository,
whose held window ends one adc_clk edge later or earlier, or starts one edge later, fail two or three of the six
resets and pass the first reset of the run.

A simulation without delays cannot show a flop that takes a changing enable on its own, so release 1.2's RTL
passes reset_core as well. Its fault is shown by the reset-domain crossing check below.

After the first released symbol of the packets run, a TRACK write of the values already held must leave STATUS
locked. The next symbol's marker is then withheld until the symbol has surely been committed (60 samples past
f = 1,024 of its window), and a TRACK write that changes WINDOW to 7 must show ACQUIRING. The waiting symbol must
not leave within 200 samples, and once its marker is sent it must leave within 100 samples, without flags.

Overflow with sb_tready high
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the overflow_ready run no marker is sent until a symbol has left, and sb_tready stays high, so every
committed symbol waits for its marker. Five committed symbols hold 1,005 of the buffer's 1,024 words, and the
sixth, starting, finds fewer than 201 free words. The first symbol to leave must be the first released one, with
the overflow and locked flags and without the late flag. It must leave after the last sample of the sixth waiting
symbol and at most 400 samples later, because that symbol starts packing when its transform ends, about 290
samples after its last sample. The held markers then go out in order, and every later symbol must leave on its
own marker without flags. No symbol may be dropped or missing, and FLAGS must count exactly one overflow.

In the run the oldest symbol (position 3) leaves 288 samples after the last sample of position 8, and positions 4
to 9 follow on their markers. A copy of the RTL, kept outside the repository, whose packer asks for the overflow
with four committed symbols fails the run, because the oldest then leaves before the sixth symbol has ended.

Acquisition on noise
~~~~~~~~~~~~~~~~~~~~

The acq_noise case holds noise alone, at the full ADC level, until sample 8,080. The run writes LOCK_THRESHOLD = 8
before the first sample, so the search from reset locks on the largest noise peak. An acquire command after input
sample 2,352 starts a second search on noise, which locks too. ACQ is then written back to 0x4_0080, and a
command after sample 5,043 starts a third search. Its positions begin at sample 6,191, and a command after sample
6,915, about 720 positions later and before that search decides, starts the fourth search, which finds the
signal. No lock may be seen between the second and the third command. Every command comes before any symbol is
detected on noise, so the loops learn nothing from it and each lock adds only its peak angle to the held offset.

The fourth search starts at sample 8,063 and has covered 1,152 positions at sample 9,214, 17 samples before the
signal's first symbol ends, when its kept peak is still on the rising side. It goes on until 128 positions have
followed the peak at 9,231 and decides after sample 9,360. A copy of the present cp_sync that decides at the
1,152nd position, as release 1.2 did, locks at 9,214 on the rising side, with PEAK position 0 and metric 17,387
against the model's 17 and 19,420, and fails acq_noise (43 checks) and no other run. A search count that an entry leaves where it was would end that search early, and the lock would come elsewhere. A
copy of the RTL, kept outside the repository, whose search count is not cleared at entry or lock failed the run
that way in its earlier form, when the third command came about 960 positions into the third search: the signal
lock was seen at sample 9,421, and the loops' words and the soft bits of the next symbol differed from the
model's.

The fixed-point model restarts acquisition on a core_clk edge, and the NCO phase of every later sample depends on
that edge. The run therefore waits for the sample 16 before each command, takes the configuration port, sends the
ACQ write where one is due, and sends the command byte so that the block takes it on the core_clk edge that
case.txt gives. It fails when the port comes free too late for that edge. The model restarts three edges after the
byte is taken, and the generator makes sure that no search decides within 40 edges before a command, where the
threshold write would change its outcome. The third command is taken 3 edges after the second core edge that
follows its sample, on edge 134,340, so that its entry pulse meets the strobe of a sample. That sample is dropped
from the buffers but counted in f, and the signal lock's PEAK position shows it.

All three locks are judged as modelled, the first as a first lock and the others as later ones, and the run must
see exactly four locks, the last after the ADC reset. After the last sample FREQUENCY must lie within 40 LSB of
the carrier offset (6,144), and the first released symbol must be the model's first.

.. list-table::
   :header-rows: 1

   * - Lock
     - Position, model and design
     - Metric, model and design
     - FREQUENCY, model and design
   * - First, noise
     - 222 + 2, 224
     - 3,139, 3,139
     - -7,555, -7,555
   * - Second, noise
     - 1,035, 1,035
     - 2,071, 2,071
     - 5,130, 5,130
   * - Third, signal
     - 17, 17
     - 19,420, 19,420
     - 6,147, 6,147
   * - After the ADC reset
     - Not judged, 9
     - Not judged, 17,146
     - Within 40 of 6,144, 6,148

In the model the held offset after the two noise locks is +1,253 Hz. Without the wrap at lock it would be
-2,747 Hz, and the signal lock would land at -2,500 Hz, a whole carrier off. A copy of the RTL, kept outside the
repository, whose frac is 24 bits wide and never wraps failed the run in its earlier form, which sent the commands
on the sample count and judged the locks within the tolerances of the table above. FREQUENCY then read -12,728
after the second noise lock and -10,250 after the signal lock, and every symbol after the signal lock carried an
index that the case never sent. That copy was not run against the present form.

Test mode
~~~~~~~~~

At the end of the packets run the functional clocks stop low, test_mode rises with scan_en low, and scan_clk runs
at 40 ns. Every flop then runs on scan_clk and the resets are held off, so the block keeps its state. A read of
DROPS through cfg_t* and sts_t*, driven and judged on the falling edge of scan_clk, must return the value read
just before. adc_valid is then held high for 64 scan_clk cycles, and the ADC drop count must rise by at most
64 - 16 and at least 64 - 16 - 64 / 6 - 2.

Comparison with the model
~~~~~~~~~~~~~~~~~~~~~~~~~

Every locked symbol is compared with the case by its index. A soft bit above zero is a 0, below zero a 1, and zero
is an erasure. Every hard decision must equal the transmitted bit, except in a symbol that case.txt lists under
``bit_errors_expected`` (symbol 6 of the phase_step case), whose wrong decisions the model gives. Where soft.hex
holds the symbol, its 1,608 soft bits must equal the model's exactly, as long as the model follows the run. It
stops following at a reset, at a register write that it does not model (the TRACK writes of the packets run), and
in the packets run as a whole, because the model takes neither the FIFO burst nor the CONTROL writes before the
feed. The ACQ writes and acquire commands of acq_noise land on core_clk edges that the model
knows, so it follows them. There the older tolerance rule applies where the detector mode matches the case: at most 8
erasures (0.5%) and a mean absolute difference of at most 0.3 LSB from the model. The rule is the function
``compare_symbol`` in the testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Soft bits compared exactly
     - Tolerance rule or not compared
   * - workload, acq_r0, acq_r1_p1900, overflow_ready, reset_sat, backpressure, markers
     - Every released symbol
     - None
   * - handoff
     - Every locked symbol
     - Symbols without the locked flag around the jump are not compared
   * - coherent
     - Every released symbol, in both modes, since the model changes mode where the run's write lands (a few
       samples after the second symbol has left on its marker)
     - None
   * - reset_core
     - Symbols released before the reset
     - Tolerance after the reset, whose timing the model does not follow
   * - acq_noise
     - Symbols released before the ADC reset (one, position 3), with the three locks and the loops' words up to it
     - Tolerance after the ADC reset
   * - packets
     - None
     - Tolerance throughout, because of the burst

The loops' words and the lock figures are held to the model under the same condition. With the exact rule, a
change of one soft bit in one symbol fails the run, so sub-LSB changes anywhere in the chain show at the ports,
including those that reach them only through the loops' words.

Each of these checks was seen to fail once on a bad input, from a changed copy of the acq_r0 case that was not
kept: one soft bit flipped in soft.hex, one DRIFT word changed in ``loop_words``, ``feed_adc_edge`` set to an
edge that had passed when the feed started, and ``bit_errors_expected`` holding a word that is not a number.

Corrupted index
~~~~~~~~~~~~~~~

In the acq_r0 case the signalling carriers of symbol 6 carry index 0x417 in place of 0x017 (bit 10 flipped), and
every other symbol carries its own index. case.txt names the symbol in its ``corrupted_index`` line, which the
acq_r0 run must find. Markers carry the true indices, so the flywheel must give symbol 6 the index 0x017.

In the same case the transmitted index steps from 0x018 to 0x01a at symbol 8, and case.txt gives the step in its
``index_jump`` line, which must agree with symbols.hex. Symbol 8 disagrees with the flywheel, which gives it the
counted index 0x019. Symbol 9 then carries 0x01b, one more than the index received just before it, so the
flywheel must reload and give it 0x01b. Markers carry the transmitted indices, so symbol 8 waits for a marker 0x019
that never comes and leaves late when marker 0x01a arrives.

The bench applies the flywheel rule to the received indices (symbols.hex, with the corrupted one in its place),
from a flywheel loaded before symbol 6, and gets the index that each symbol must leave with. Each locked symbol of
the run is matched to a position by time, since it leaves on its marker, after its own last sample and before the
next symbol's last sample. Its index must equal the flywheel's for that position. The corrupted symbol must leave
exactly once, with the locked flag and without the late or overflow flag, at most 100 samples after its own marker
was sent. Symbol 8 must leave exactly once, with the late flag.

Copies of the RTL kept outside the repository fail the run. With a flywheel that never loads the last received
index, symbol 9 leaves as 0x01a, a second time for position 8. With a flywheel that takes every received index,
symbol 6 waits for a marker 0x417 that never comes and the output stops after symbol 5. The run also fails when
case.txt has no ``corrupted_index`` or ``index_jump`` line, or when ``index_jump`` names another symbol than
symbols.hex does. These copies of the case were not kept.

What the bench cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench reaches nothing inside the design. The one-user-per-cycle rule of the transform SRAMs' port 1 and the
rule that no read and write meet on one SRAM address are asserted in the RTL, and a failed assertion fails the
run. An uncommitted word read from the alignment buffer is seen only as a soft-bit mismatch.

Four-state run
--------------

tb/fourstate_tb.sv runs the design in the four-state simulator for 160,000 core cycles from reset, with the traffic
case's samples, a marker for each symbol and a few configuration packets, through lock and the first released
symbols. From the fourth core cycle of reset on, cfg_tready, sb_tvalid, sb_tlast, sts_tvalid, sts_tlast and scan_out
must never be unknown, and sb_tdata, sb_tuser and sts_tdata must be known whenever their valid is high. It prints
``FOURSTATE PASS`` and is run by ``make fourstate`` (tb/fourstate.mk). With ``+skip_core_reset`` the core reset is
never asserted, and the run must fail.

Reset-domain crossings
----------------------

scripts/check_reset_crossings.py elaborates the RTL with Yosys (read_slang) into flip-flops and gates and
traces the reset of every register, through the reset synchronizers, to core_rst_n, adc_rst_n and sat_rst_n. A
register without reset is taken into the domain of its own clock's reset, since nothing in it is meant to outlive
that reset. The check finds every register whose data or enable cone holds a register that some reset clears
while leaving the destination alone. Such a crossing passes when it enters the first flop of a trd_sync whose
output reaches only the second flop, or when scripts/reset_crossings.toml lists it with a reason. Any other
crossing fails the check, and so do a listed crossing that matches nothing, RTL that does not elaborate and a
register whose clock or reset cannot be traced. It is run by ``make reset-crossings``, a part of ``make ci``.
Sign-off's crossing check leaves reset-domain crossings out, so the two do not overlap.

.. list-table::
   :header-rows: 1

   * - Destination (domain)
     - Sources (reset that clears them)
     - Form
   * - u_adc_fifo.u_drop_sync (adc_rst_n)
     - u_adc_fifo.write_ready, wr_bin, g_rd_sync (core_rst_n)
     - synchronizer
   * - u_adc_fifo.g_drop_sync, g_wr_sync, u_adc_ready_sync (core_rst_n)
     - u_adc_fifo.drop_gray, wr_gray, u_adc_reset_sync (adc_rst_n)
     - synchronizer
   * - u_sat_if.g_drop_sync, u_req_sync (core_rst_n)
     - u_sat_if.drop_gray, req_q (sat_rst_n)
     - synchronizer
   * - u_sat_if.u_ack_sync (sat_rst_n)
     - u_sat_if.ack_q (core_rst_n)
     - synchronizer
   * - u_adc_fifo.entries (adc_rst_n, no reset of its own)
     - u_adc_fifo.write_ready, wr_bin, g_rd_sync (core_rst_n)
     - listed: a word whose write a core reset cuts short is written again before it can be read

On release 1.2's adc_fifo.sv the check fails on drop_bin and drop_gray. Only adc_rst_n clears them, and they took
their enable from write_ready, wr_bin and the read pointer's synchronizers, which core_rst_n clears. The chains of
the reset synchronizers are not crossings, since both flops of each share one reset, and the clock gates and
cfg_port see only registers of the core_clk domain.

A register that keeps its value through its own domain's reset on purpose is listed in the file as kept, with its
reason. Any register of its next-value cone that the reset clears can take its reset value at the reset's edge on
its own, so a kept register passes only when a register that no reset clears holds it at that edge: for some value
of that register, its next value is its present value whatever the other bits of the cone. The check enumerates the
cone (at most 16 bits) to show it. The one kept register is u_sat_if.index_q, which sat_rst_n leaves alone because
a request that the reset cuts short can still be taken. Its load waits for req_hold_q, req_q one sat_clk cycle
earlier, which no reset clears. On release 1.3's sat_if.sv, whose load read frame_q, valid_q, req_q and ack_sat
alone, the check fails on index_q (``make negative``), since clearing req_q and ack_sat at the reset's edge could
open the load while a second marker was sampled. The check does not show that req_hold_q holds the value that
blocks the load whenever an index is pending; that follows from req_q falling only on ack_sat, at least two
sat_clk cycles before ack_sat falls.

Checks on broken inputs
-----------------------

``make negative`` runs the floorplan and scan check, the scan shift, the four-state run, the reset-domain crossing
check, the cell count and the flow log check once on the placed build and once on each of 14 copies broken on
purpose. Among them are a macro off its grid, a turned macro, a pin on the wrong edge, a layout without scan flops,
crossed scan chains, a status register without reset, an adc_fifo.sv whose drop counter takes its enable
straight from the write side, a cell master that no LEF
defines, an unconstrained endpoint and an error line in the log. It passes only when every check passes the good
input and fails each broken copy with the expected line, since a crash fails a check too. It runs in under a
minute and is part of ``make ci``. The results are in run record r12.
The checks that read a routed build (the schedule report, the hand-off constraints read back, the capture bound)
were broken by hand on routed builds and are not in ``make negative``: run r12 records them, run r16 the
schedule report's read-capture plan rule, run r20 the antenna stage's final check, which failed on the
routed layout of run r18, and run r28 the schedule report's least lateness of the read capture, which failed on
the layouts of runs r27 and r28, passed on r27's with its ss bound lowered in a copy of the settings, and stopped
the report when the settings gave no ss value.

Known gaps
----------

- The four-state run has no watchdog of its own; a hang is caught only by the time limit of the CI part that runs
  it. Its option ``+unknown_input``, which drives an unknown input, still passes, so the run does not show that an
  unknown input reaches an output.
- A lock on noise that tracks long enough to detect symbols is not simulated. The loops would then learn from
  noise, and symbols with unknown indices would leave. acq_noise sends its acquire commands before the first
  detection on noise.
- acq_noise resets the ADC side after the first released symbol, so it compares only that symbol exactly.
- No run checks that a symbol that is already leaving keeps its flags when the packer needs its words.
- No bench run carries an equal-power echo, since its nulls make decisions wrong that the runs compare with the
  transmitted bits. The echo tests of the floor of M run on the bit-exact model alone.
- The handoff, echo, noise and threshold figures of design review rows S26 and S32 to S37 come from model runs
  outside the project (the bit-exact model, or the review's own floating-point model), which are not kept.
- The clean-signal rates of the design review (row S20) come from scripts outside the project, which are not
  kept: 80,000 clean laps through the correlator's integer arithmetic (mixer at phase 0, interpolator at mu = 0, no
  loop updates), and 400 clean 46-symbol runs of the bit-exact model, all without carrier offset. So do the 400
  clean runs of the bit-exact model with the present edge rule (row S27), half of them at carrier offsets.
- Mutants (seed-0 draw on the RTL of release 1.7, run r36): 29 of 30 drawn over all modules are caught (26
  needed) and 18 of 20 in control logic (14 needed), with one more set aside by sign-off (a write-data register
  of the alignment buffer loaded while idle). Line coverage is 1,469 of 1,477 and branch coverage 612 of 622. Among the branches not reached is the wrap of f at 1,151 in the cycle of an entry pulse (tbuf_ctrl). Mutant 21,
  which changes the correlator's held negative I of the current sample, survived until acq_r513_m1900 put
  full-scale samples into the lock's sums. The survivor over all modules sets bit 11 of TRANSFORM to 0, which
  it is in every run, since a transform always takes 5,182 cycles and an aborted one leaves the register alone.
  The survivor in control logic loads decide_metric in every cycle rather than at the end of a search, which
  changes nothing. The best metric changes only at a searched position. Acquisition searches no position while a
  decision is pending, and in tracking the next window is a symbol away, while a decision takes the vectoring
  CORDIC's 14 steps. A TRACK write that moves the window restarts acquisition, which drops the pending decision.
  The second survivor in control logic drops the pilot-pair steps from the detector's empty pipeline, which
  changes nothing either: the last pilot is carrier 846, so its pair's four steps end 13 cycles before the last
  carrier, 863, reaches the stage that starts them, and no symbol's drain can begin while they run.
