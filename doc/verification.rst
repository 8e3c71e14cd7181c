Verification
============

The top-level testbench ``angora_trd_tb`` (tb/angora_trd_tb.sv) drives ``angora_trd`` at its ports only, as the
front end, the satellite demodulator, the combiner and the configuration master would. It is written from
:doc:`plan` and :doc:`interface`, runs in Verilator (``--binary --timing``) and selects its run with ``+test=NAME``.
The core clock period comes from ``+period_ns`` (12.8 ns by default), adc_clk runs at 30.518 ns and sat_clk at
25 ns. Each run prints one line per released symbol, then ``BENCH PASS`` or ``BENCH FAIL``.

Stimulus and expected data
--------------------------

The ADC samples, transmitted symbol indices, expected bits and the fixed-point model's soft bits are read at run
time from ``tests/cases/NAME/`` (see the README there). Samples are sent one adc_clk cycle in eight, which is
4.096 MS/s. The symbol timing that the bench needs for its markers (the first sample of symbol 0 and any timing
jump) is taken from the case's case.txt.

The bench acts as the satellite demodulator. By default the marker of each symbol is sent on sat_clk 600 samples
after the symbol's last sample has entered, with sat_valid high.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it does
   * - workload
     - workload
     - Sustained input with WINDOW = BACKOFF - 1 = 15. TRANSFORM is read through a status packet after every
       released symbol, and the largest value is printed as ``FIGURE transform_cycles N``. It must not exceed
       5,200. The run also gives the activity for power.
   * - acq_r0, acq_r1_p1900, acq_r513_m1900
     - same name
     - Acquisition from reset at start phases r of 0, 1 and 513 and offsets of 0, +1,900 and -1,900 Hz. Every
       symbol from the first released one is compared, and the first released symbol must be the one that the
       acquisition sequence predicts. acq_r1_p1900 also toggles sb_tready at random.
   * - handoff
     - handoff
     - A 300-sample timing jump. Symbols without the locked flag are allowed between loss of lock and relock and are
       not compared. At least one locked symbol must leave before the jump and two after it.
   * - coherent
     - coherent
     - DETECT_MODE = 1 from reset, changed to 0 after two released symbols. Exactly one symbol (the
       reference-loading one) must be missing at the change.
   * - reset_core
     - workload
     - core_rst_n alone, asserted in the middle of a released symbol, with a marker in flight and a configuration
       packet half sent. A marker is sent during the reset, and a read packet waits on cfg_t* in the first cycle
       after it. The ADC drop count must rise by the number of samples sent during the reset (or one more).
   * - reset_adc
     - workload
     - adc_rst_n alone in mid-traffic, with a sample in the first adc_clk cycle after it. STATUS must show
       acquisition, and the receiver must relock.
   * - reset_sat
     - traffic
     - sat_rst_n alone, one cycle after a marker is sent, with another marker sent during the reset and one in the
       first sat_clk cycle after it.
   * - backpressure
     - workload
     - sb_tready held low from beat 50 of the first released symbol until six more symbols have ended, then
       released. At least one symbol must be dropped, and the DROPS count must equal the symbols missing from the
       stream.
   * - markers
     - workload
     - An early marker (100 samples before the symbol ends), two during packing (280 and 340 samples after), a
       skipped index, a frame with sat_valid low carrying a later index, a second marker two cycles after another
       (dropped and counted), and markers stopped for the last three symbols, which a later index then releases.
   * - packets
     - traffic
     - Reset values, every writable register written and read back with two patterns, writes to read-only and
       unused registers, unknown commands, wrong lengths, responses under sts_tready backpressure, and the acquire
       command once the receiver has locked.

Checks
------

The following are checked in every run:

- AXI4-Stream rules on sb_* and sts_*: valid stays high and the payload stays unchanged until the transfer, sb_tlast
  on exactly the 201st beat, sts_tlast on the last byte of each response, and sb_tuser the same on every beat.
- cfg_tready, sb_tvalid and sts_tvalid low at every core_clk edge while core_rst_n is low, and cfg_tready low while a
  response waits for sts_tready.
- Each released symbol's index is one that the case sent, and a locked symbol leaves at most once and only after its
  last sample was sent. Its coherent flag matches the detector mode, and in every run but handoff it carries the
  locked flag.
- Marker rules. A symbol without flags must have had its own marker sent. A late symbol must have had a later index
  sent first, so a marker that the satellite side never sent is caught. A late flag is an error when the symbol's
  own marker was sent well before any later one. Markers sent while either side is in reset do not count.
- No symbol is missing between the first and the last released one, except where the run expects it, and the last
  complete symbol of the case leaves.
- SYMBOLS, FLAGS and DROPS read through status packets at the end agree with the stream, and STATUS shows the
  receiver locked in the expected mode.

Comparison with the model
~~~~~~~~~~~~~~~~~~~~~~~~~

Every locked symbol is compared with the case by its index. A soft bit above zero is a 0, below zero a 1, and zero
is an erasure. The symbol passes when every hard decision equals the transmitted bit, at most 8 of its 1,608 soft
bits (0.5%) are erasures, and, where soft.hex holds the symbol and the detector mode matches the case, the mean
absolute difference from the fixed-point model's soft bits is at most 1.0 LSB. The rule is the function
``compare_symbol`` in the testbench.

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
