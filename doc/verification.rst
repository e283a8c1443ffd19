Verification
============

The top-level testbench, ``tb/nannygai_acq_tb.sv``, drives Nannygai-ACQ only
at its ports and checks it against the interface specification and the
result words of the bit-exact model in ``tests/cases``. It instantiates the
block once, as ``dut``, with its default parameters. A second module,
``tb/forward_checker.sv``, checks the forward path. The bench reads the case
files with ``$readmemh`` from the repository root and writes no file.

Each run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` as its
last line, or with ``BENCH FAIL`` and a non-zero exit. Every failed check
prints one ``FAIL`` line with the check, the simulation time, and the expected
and observed values. A run stops after 20 failed checks, and a watchdog ends
any phase that overruns its cycle budget.

How the bench drives the block
------------------------------

``clk_core`` runs at the period given by ``+period_ns`` (976.5625 ps by
default) and ``clk_reg`` at 7.8125 ns, started 0.3 ns later. Every input
changes on the falling edge of its clock, and every output is read on the
falling edge, so each rising edge samples settled values. Both resets are low
from time 0 and are released after four clk_reg cycles.

``time_count`` counts every clk_core cycle from a random 48-bit start. A
capture is started by a CONTROL write with TRIGGER set while no strobe is
sent. The first strobe after the acknowledge therefore starts the capture,
and its ``time_count`` is the tag that the bench inserts into the header
words of ``expected.hex`` before it compares them. Strobe words are at least
two cycles apart.

The register port is driven by one process that performs the four-phase
handshake for every access. Between accesses it drives random values on
``reg_addr``, ``reg_wdata`` and ``reg_write`` while ``reg_req`` is low.

Checks in every run
-------------------

These monitors start once the power-on resets have acted and stay on for the
whole run, across every reset that the runs apply.

.. list-table::
   :header-rows: 1

   * - monitor
     - what it checks
   * - forward path
     - ``fwd_data`` equals ``sample_data`` of three edges earlier on every
       cycle, also while the core is in reset. ``fwd_strobe`` equals
       ``sample_strobe`` of three edges earlier, and is 0 when the core was in
       reset at any of the three edges.
   * - result stream
     - Each word transferred with ``result_valid`` and ``result_ready`` high
       equals the next expected word. A word that is not due (extra or stale)
       fails. While ``result_valid`` is high and ``result_ready`` low,
       ``result_valid`` and ``result_data`` hold. ``result_valid`` is 0 at
       every edge at which the core is in reset.
   * - register handshake
     - ``reg_ack`` rises only with ``reg_req`` high and falls only with
       ``reg_req`` low, so it is never cut short. ``reg_rdata`` is stable
       while ``reg_ack`` is high. ``reg_ack`` and ``reg_rdata`` are 0 at every
       edge at which the register domain is in reset.

The in-reset edges follow the interface specification: a domain is in reset
at edge k when its reset port was low at edge k-2.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run does
     - what it checks
   * - ``+test=workload``
     - Waits for TABLE_READY, loads the code of satellite 5, configures the
       ``workload`` case (bins -1 and 0), triggers and streams 2,048 words one
       every two cycles, and collects 18 result words.
     - Result words equal ``expected.hex``. CAPTURE_BUSY, SEARCH_BUSY, the
       tag registers and CODE_ADDR after each satellite's code. Prints
       ``FIGURE cycles_per_bin N`` from BIN_CYCLES after the search, and
       fails unless N lies between 59,392 (load and 14 passes) and 64,000.
   * - ``+test=registers``
     - Reads every register after reset, the first read in the first clk_reg
       cycle out of reset. Writes walking ones, all ones, zeros and random
       values to each RW register, writes the read-only and write-only
       registers, counts CODE_ADDR across its wrap, and writes and reads all
       245 undefined addresses. Then resets the register domain alone at 37
       offsets across a CODE_DATA write, and once in mid-traffic with a
       capture armed.
     - Reset values, field widths, write-only reads of 0, ignored writes,
       aliasing of undefined addresses. Across a register reset: the write is
       performed at most once (CODE_ADDR counts by 0 or 1), never when the
       reset acted before the request was sampled, always when the
       acknowledge came first. A request held across the reset is not
       accepted before ``reg_req`` is seen low. Core registers and the armed
       capture survive the reset.
   * - ``+test=forward``
     - Sends random strobes with gaps of 2 to 6 cycles and random data on
       every cycle, while idle, during a capture and during a search. Resets
       the core alone 12 times in mid-traffic, 4 times with strobes at the
       edges around the end of the reset, and once for 300 cycles.
     - The forward path on every cycle. At least two strobes sampled at the
       first edge out of reset are forwarded. STATUS shows the search aborted
       by the resets.
   * - ``+test=backpressure``
     - Searches the ``multi`` case (satellites 0 and 15). ``result_ready`` is
       held low for 20,000 cycles once the first word is valid, then random
       in stretches of up to 400 cycles. During the search it writes
       SAT_ENABLE, BIN_RANGE and THRESHOLD, writes CODE_ADDR and eight
       CODE_DATA words aimed at satellite 15, and resets the register domain
       in mid-handshake. A second search then runs with SAT_ENABLE 0.
     - Result words equal ``expected.hex``, so nothing is lost in the stall
       and the running search keeps its copied settings and its code. The
       written settings read back at once, CODE_ADDR does not count, and the
       register reset leaves STATUS, settings and tag unchanged. The search
       of no satellite ends within 1,000 cycles with no result word.
   * - ``+test=seams``, ``+test=sidepeak``, ``+test=ties``, ``+test=noise``
     - Runs each case from reset to results, with strobe gaps of 2 to 3, 2 to
       4, 2 and 3 to 5 cycles.
     - Result words equal the case's ``expected.hex``. With
       ``+revision=b0`` the ties run compares ``expected_b0.hex`` instead
       (this fails on A0, because the tie rule differs).
   * -
     - After the sidepeak case, the sidepeak run searches bin 0 (BIN_COUNT 0,
       which counts as one bin) of a capture that the bench builds from the
       loaded code. Both code periods are equal, and quarter s of each holds
       a weaker copy at delay D and a stronger one at D + 4 (I = 2a - b,
       Q = -3b), with D = 1500, 8190, 10500 and 16382, one pair in each lane,
       across the seam of lanes 1 and 2 and across the wrap. P(D) is then
       above P(D - 4) to P(D + 3) and below P(D + 4). The next satellite is
       searched too, loaded with the same code rotated by 1,023 chips, whose
       replica is the first one shifted by exactly 4,096 points.
     - Checked without the model: ranks 0 to 3 are the four phases D + 4, no
       two listed phases are four or fewer apart, every entry is of bin 0
       and h = +1 (the h = -1 fold of equal periods is zero), each key
       follows from its power and X, each power is above the power at
       ``n-2`` and at least the power at ``n+2``, keys fall with rank, and the
       detected bits and the header count follow from the floor word and
       THRESHOLD. The rotated satellite's 18 words equal the first
       satellite's with every phase 4,096 higher, because the transforms
       keep the shift exact (the spectra differ only by factors of 1, -j, -1
       and j).
   * - ``+test=trigger_busy +case=secondary``
     - Searches the ``secondary`` case (bins -1 to 1, chips +1 -1 +1 from
       phase 8192). Writes TRIGGER at capture word 600 and three times during
       the search, with random strobes running through the search. A search
       with SAT_ENABLE 0 follows.
     - STATUS stays CAPTURE_BUSY or SEARCH_BUSY alone, the tag registers keep
       the first tag, and the result words equal ``expected.hex``, so the
       h = -1 peak survives the sign change inside the capture. A trigger
       after the search starts a new capture with a new tag.
   * - ``+test=core_reset_handshake``
     - Resets the core alone for 3 to 9 cycles at offsets from -64 to +136
       core cycles (step 3) around a read of BIN_RANGE, a write of BIN_RANGE
       and a CODE_DATA write. The read-back request follows as soon as the
       reset ends.
     - A read returns the old value or the reset value, never a mix: the
       reset value when the reset acted before the request was sampled, the
       old value when the acknowledge came first. A write is lost (reset
       value, CODE_ADDR 0) or performed once after the reset (new value,
       CODE_ADDR 1), with the same two decided cases. Every class of offset
       is reached.
   * - ``+test=reset_results +case=halves``
     - Loads and triggers the ``halves`` case before TABLE_READY, accepts
       five result words, holds ``result_ready`` low with the sixth pending
       and resets the core alone. Then loads, triggers and searches the same
       case again right after the reset, while the twiddle table refills.
     - ``result_valid`` drops, no stale word appears, every register reads its
       reset value after the reset, and the five words before the reset and
       all words of the second search equal ``expected.hex``. Both searches
       therefore check the floor word that the negative exact half of the
       case decides.
   * - ``+test=code_write_busy +case=lanes``
     - Searches the ``lanes`` case (one bin, two lanes peaking in one cycle)
       and, while SEARCH_BUSY is high, writes CODE_ADDR and then CODE_DATA
       chunks that are the complement of the satellite's code: chunks 0 to 7
       of word 12 as soon as STATUS shows the capture end (during the replica
       load), chunk 7 alone of word 6 in the h = +1 bin, chunks 0 to 7 of
       word 12 as soon as BIN_CYCLES shows the last h = +1 bin done (during
       the load of the twisted replica), chunks 3 to 7 of word 9 in the
       h = -1 bin, and chunks 0 to 7 of word 2 while the first result word
       is held by ``result_ready`` low for 4,000 cycles. Then captures the same
       samples again without touching the code store, and finally writes
       CODE_ADDR and one CODE_DATA chunk with the engine idle.
     - After each group of writes CODE_ADDR reads the value written to it
       (CODE_DATA did not count it) and STATUS still shows SEARCH_BUSY, so
       the writes met the search. Both searches' words equal
       ``expected.hex``, so no chunk 7 reached the store. Once idle,
       CODE_DATA counts CODE_ADDR up by one again.

Every case in ``tests/cases`` is searched by at least one run: ``workload``
by the workload run, ``multi`` by backpressure, ``seams`` by its own run,
``secondary`` by trigger_busy, ``lanes`` twice by code_write_busy, ``halves``
twice by reset_results, and ``sidepeak``, ``ties`` and ``noise`` by their own
runs. The sign-off allows at most twelve runs, so the three newer cases share
runs that test the register port or a core reset during a search. Without
``+case``, reset_results searches ``seams``.

Options
-------

.. list-table::
   :header-rows: 1

   * - plusarg
     - effect
   * - ``+test=NAME``
     - the run, ``workload`` if absent
   * - ``+period_ns=P``
     - clk_core period in ns
   * - ``+reg_period_ns=P``
     - clk_reg period in ns, 7.8125 if absent
   * - ``+seed=N``
     - seed of the bench's random choices
   * - ``+revision=b0``
     - ties run against ``expected_b0.hex``
   * - ``+case=NAME``
     - case of the ``trigger_busy`` and ``reset_results`` runs, ``seams`` if
       absent, and of the ``code_write_busy`` run, ``lanes`` if absent
   * - ``+sweep_step=N``
     - offset step of the core reset sweep, 3 if absent

How to run the bench
--------------------

The sign-off bench check builds the bench with Verilator and runs every
entry of ``bench.plusargs`` in ``design.json`` from the repository root,
adding ``+period_ns=0.9765625``. ``make bench`` runs that check. The bench
entry is:

.. code-block:: json

   "bench": {"top": "nannygai_acq_tb",
             "files": ["tb/forward_checker.sv", "tb/nannygai_acq_tb.sv"],
             "plusargs": ["+test=workload", "+test=registers", "+test=forward",
                          "+test=backpressure", "+test=seams", "+test=sidepeak",
                          "+test=ties", "+test=noise",
                          "+test=trigger_busy +case=secondary",
                          "+test=core_reset_handshake",
                          "+test=reset_results +case=halves",
                          "+test=code_write_busy +case=lanes"]}

To run it yourself, build it with the RAM models that overwrite on a write
(the kit's own models OR the write data into the old word) and run from the
repository root:

.. code-block:: sh

   RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
       --top-module nannygai_acq_tb --Mdir build/tb/obj -o bench \
       tests/units/front/models/*.sv $RTL tb/forward_checker.sv tb/nannygai_acq_tb.sv
   build/tb/obj/bench +test=registers +period_ns=0.9765625

The build takes about a minute on four threads. The bench also runs
unchanged in the four-state simulator, where every run passes as well.

Detector unit bench
-------------------

``tests/units/detector`` tests the detector, the peak resolver and the result
stream together against the bit-exact model, with lane words driven straight
into the detector and random idle cycles between them in most bins. Run it
from the repository root:

.. code-block:: sh

   python3 tests/units/detector/run_tests.py --build build/detector

It writes the case files into the build folder with ``make_cases.py``,
builds the benches with Verilator, prints a line for each case and ends with
the count of passed and failed checks. After each bin the bench compares
every list entry (key, code phase, power, the powers at ``n-2`` and ``n+2``,
bin, hypothesis and exponent) and the floor key with the model, and after
each satellite its 18 result words.

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - power_keys
     - every 15-bit power at four block exponents, through ``power_key``
   * - random, full_scale, high_exponent
     - noise with BOC-shaped peaks, full-scale points, exponents up to 49
   * - seams
     - peaks at and across every lane seam and the wrap, and four maxima in
       each of the last two windows, so four are pending when the seam ends
   * - window_edges
     - pairs of peaks 1 to 5 positions apart, equal, later stronger by one
       LSB and earlier stronger by one LSB, inside a lane, across a seam and
       across the wrap
   * - pending_order
     - maxima of one key with tie bit 1, so the list shows their arrival
       order: two lanes in each window with ages staggered against the lane
       order, every lane at every fifth position, and every lane in the last
       two windows
   * - ties_new_ahead, ties_listed_kept
     - equal keys across lanes, bins and exponents with tie bit 1 and 0
   * - side_peaks_merges
     - BOC side peaks beside their main peak, stronger powers two to four
       positions away, flat tops, and one peak found in two bins, which the
       resolver merges
   * - sparse
     - single non-zero powers, a key equal to the threshold, and silent bins
   * - stall_reset
     - ``result_ready`` held low for long stretches and a reset in
       mid-stream

Four altered copies of the expected files must fail: one result word bit,
one list key bit, the tie bit of a satellite, and two adjacent entries of
equal key swapped in pending_order.

All unit benches
----------------

The detector, FFT and front-end benches run from one make target, which
``tests/units/units.mk`` defines for the top-level Makefile to include:

.. code-block:: sh

   make units
   make -f tests/units/units.mk units BUILD=build

It runs ``tests/units/detector/run_tests.py``,
``tests/units/fft/run_fft_tests.sh`` and ``tests/units/front/run_units.sh``
one after another, each with its own folder under ``$(BUILD)/units`` and its
log in ``$(BUILD)/units/NAME.log``. It prints every line of each bench with
the bench's name in front, the verdict and time of each bench, and the total
time. All three benches always run, and the target fails at the end if any
of them failed. ``UNITS_THREADS`` (4 if not given) sets the build threads of
the FFT and front-end benches. The detector script always builds with four.

The whole target took 134 s on four threads while other jobs shared the
machine (``make -f tests/units/units.mk units``): 26 s for the detector,
29 s for the FFT and 79 s for the front end, whose seven benches are each
built on their own. The detector passes 16 checks, the FFT 36 and the front
end 7.

The FFT and front-end benches follow the third design review. Their vector
generators start a correlation's block exponent from the last replica job's
exponent and wipe h = -1 two bins lower, the replica bench holds the twist
input at 0, and the search sequencer bench expects every bin with h = +1
before the bins with h = -1. The twisted replica has no unit bench of its
own, so only the top-level cases check it, through their h = -1 results.

Each bench was seen to fail on a wrong expected value. In a copy of
``tests/units`` beside links to the other folders of the repository, each
vector generator was changed to write one wrong value: bit 0 of result word
3 (the first candidate word) of every satellite in the detector cases, bit 0
of lane word 100 of FFT correlation jobs 1 and 2, and the last bit of word 10
of each replica in the front-end vectors. The target then ended with
``units: FAIL: detector fft front`` and exit status 2. The detector failed 11
cases, the FFT 4 checks (the lanes of jobs 1 and 2, of job 1 after a reset
and before a reset in a job) and the front end its replica bench. The
detector and FFT scripts also repeat this on every run with their own
altered expectations (four altered case files, four ``+break`` runs), and
count those as checks. The front-end script has no such run.

Unit benches of D0
~~~~~~~~~~~~~~~~~~

``make units`` also runs three benches of D0's RTL, each in its own folder:

* ``d0_fft``: the FFT unit bench (``tests/units/fft/run_fft_tests.sh``) with
  ``FFT_RTL_OVERLAY=d0/rtl``, which takes D0's butterfly, twiddle products,
  spectrum multiplier and FFT control in place of the files of the same
  name. Its vectors are the same, since D0's stages change when a value
  arrives, not the value. It passes 36 checks. With a copy of D0's files whose
  twiddle lead is 2 cycles in place of 1, it fails 15 of 36.
* ``d0_candidates`` (``tests/units/d0_candidates/run_tests.sh``): C0's
  candidate list and D0's side by side on the same stimulus, eight seeds of
  2,000,000 cycles each in five stimulus modes (bursts, sparse, gaps, list
  rotation and mixed), with keys drawn from a few values so that equal keys
  and equal phases are frequent, both tie bits, clears and rotations. It
  compares every entry of the two lists in every cycle, allowing D0's one
  cycle of latency. It passes 9 of 9 (eight seeds and the build).
  ``CANDIDATES_FAULT=tie`` (the tie bit selects the other rule), ``phase``
  (equal keys ordered by the higher phase) and ``head`` (only the compare
  with the current candidate takes the other rule) each fail 8 of 9.
* ``d0_result`` (``tests/units/d0_result/run_result_tests.sh``): C0's result
  stream and D0's side by side, fed the same words under seven patterns of
  result_ready (always, low, toggling, toggling late, long stalls, random,
  mostly high) and three of offered words, four seeds. It checks that the
  words leave in the same order and with the same contents, that valid
  holds with its word until taken, that results_done follows the last word,
  that a reset empties the skid entry, and that D0's word_ready never
  follows result_ready within a cycle (a probe shows that C0's does). It
  passes 501 of 501 checks. The faults
  ``D0_RESULT_FAULT=drop_skid`` (the skid entry never fills),
  ``registered_ready`` (ready registered plainly, with no skid entry),
  ``combinational_ready`` (result_ready reaches word_ready) and
  ``overwrite_held`` (the output register loads while held) fail 164, 215,
  210 and 116 of 501.

The figures are from runs of each script on commit 62a4d15, with and
without each fault; ``make units`` in the release 1.2 build passed all six
benches.

Candidate list and overrun bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make units`` also runs ``tests/units/list_overrun/run_tests.sh``, a bench
of the RTL top ``nannygai_acq`` with the front-end benches' SRAM models, on
six source trees: the RTL of B0, C0 and D0 (their placed sources with
``eco/list_overrun.patch``), which must pass every test, and the placed
sources themselves, which must fail every test in the way each fault
predicts. ``make_cases.py`` writes the cases from the bit-exact model with
tie bit 0 into the build folder, and also the words that the model gives
when the first one or two entries of the satellite before stay in the list,
so that a failure names the leak it saw.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - checks
   * - ``list_one_search``
     - satellites 0 and 4, bin 0, THRESHOLD 4, satellite 0 at phase 3,000
       and 0.4 of the noise level, result_ready high
     - all 36 words; SEARCH_BUSY falls within 20 cycles of the last word's
       acceptance
   * - ``list_two_searches``
     - satellite 14 alone on a capture of satellite 14, then satellite 2
       alone on a new capture that again holds only satellite 14
     - all 18 words of each search
   * - ``overrun_sweep``
     - empty searches (SAT_ENABLE = 0), a second CONTROL write whose access
       lands at each of the 41 cycles from 20 before to 20 after the first
       cycle with SEARCH_BUSY low
     - STATUS after each write is 0x3 (accepted, OVERRUN 0) or 0x9 (ignored,
       OVERRUN 1); the sweep must hit the last SEARCH_BUSY cycle

On the placed sources of B0, C0 and D0, 17 of the 36 words of the first
test differ, and satellite 4 reports 1 detected candidate: its words equal
the model's with satellite 0's first two entries left in the list, because
satellite 4 starts 7 cycles after satellite 0's last word with both the
candidate and the peak register holding entries. In the second test the
clock gate stops the ring in its turn, and 17 of the 18 words of satellite
2 differ, with satellite 14's strongest entry at rank 0. In the sweep only
the access in the last cycle of SEARCH_BUSY gives STATUS 0xB. On the RTL of
the three revisions every test passes, SEARCH_BUSY falls 13 cycles after
satellite 4's last word (17 - n for satellite n last, read from the
sequencer), and the access in the last SEARCH_BUSY cycle gives 0x3.

The bench was also seen to fail on a sweep that misses the fault's cycle, on
a latency limit of 12 and on a missing case folder, and the script on a
missing design file, a broken source, a time-out and a repaired tree
expected to fail. The figures are from ``make units`` at commit f1853d5,
which passed all seven benches (list_overrun 168 s including six builds).

The bench sees the list fault only where the ring stands when the next
satellite starts, which depends on the satellites' distance and the
result_ready pattern. Both tests end their first satellite at ring slot 0; a
gap of more than five satellites in one search, or a second search starting
on a satellite other than 0 to 2, would not show it. The sweep covers empty
searches with result_ready high, at an exact 8:1 ratio of the two clocks, so
it does not exercise an arbitrary phase between them.

Run times
---------

Measured one after another on one core, with the bench built as the sign-off
check builds it, while other jobs shared the machine:

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - seconds
   * - workload
     - 360,700
     - 1.7
   * - registers
     - 73,900
     - 0.2
   * - forward
     - 50,400
     - 0.4
   * - backpressure
     - 464,200
     - 2.4
   * - seams
     - 242,100
     - 1.1
   * - sidepeak, with the window pairs
     - 629,800
     - 3.0
   * - ties
     - 241,100
     - 1.6
   * - noise
     - 245,200
     - 1.8
   * - trigger_busy, secondary case
     - 488,900
     - 2.5
   * - core_reset_handshake
     - 55,900
     - 0.4
   * - reset_results, halves case
     - 453,600
     - 2.3
   * - code_write_busy, lanes case
     - 436,500
     - 3.2
   * - all twelve
     - 3,742,300
     - 20.6

The sign-off limit is 40 seconds for all runs together. The reset_results
row was measured with the seams case. With the halves case the run takes 8
more cycles (453,628) and, measured twice each on the same build with the
machine loaded by other jobs, 2.9 to 3.5 s against 2.4 to 3.2 s with seams.

The bench keeps its waits on a few common clock events. A wait on its own
expression at each call site adds a trigger that the simulator evaluates at
every step, and with a few hundred of them the same runs took four times as
long.

Mutants
-------

The sign-off's mutants check runs every bench run on each mutant of its
draw. The ``halves`` case was generated for one of them, the sticky bit of
butterfly output 1, imaginary part, stuck at 1 at pass shift 0
(``round_output`` in ``rtl/butterfly.sv``). The mutants report names that bit
``u_butterfly.output_im[63]``, which is output 1 and not output 2, because the
flattened array holds output 0 in its top bits. The mutant rounds a negative
exact half up instead of away from zero, so it changes an output only when a
pass at shift 0 forms such a value at that output, and no other case has
one. The generator tries noise seeds until the model gives a negative exact
half whose rounding changes a result word. With seed 601 one value of
inverse pass 2 is such a half, and rounding it up changes the floor word
from ``240000000023698e`` to ``240000000023698c``. With the mutant applied,
the reset_results run fails on the floor word of both of its searches, in A0
and in B0. With this case, the mutants check (``--only mutants``) catches 29
of 30 mutants and 19 of 20 in control logic for A0, and 28 of 30 and 19 of
20 for B0.

The sign-off proves some mutants equivalent or sets them aside by its own
rules. Every other mutant of both draws is caught, except three, which change
no output in any cycle:

* Bit 4 of the low partial product of ``2 re im`` in the twiddle square
  (``u_twiddle.square.re_low_im_low[4]``), stuck at 1. It adds 16 to
  ``re im`` before the rounding to 17 fraction bits, so it can change W**2k
  only where that bit is 0 and the product lies within 16 of a rounding
  step. The square only sees values that the lookup forms: a table entry
  (C, -S), its mirror (S, -C), the diagonal constant or exactly 1, which are
  4,097 distinct values. The generator writes the model's table, which the
  FFT unit bench compares word for word. For none of the 4,097 values does
  the mutant change W**2k, and W**3k is formed from W**2k, so no output can
  show it. You can repeat the evaluation from the ``model`` folder:

  .. code-block:: python

     import acq_model as am

     table = am.twiddle_table()
     values = {(c, -s) for c, s in table} | {(s, -c) for c, s in table}
     values |= {(am.TWIDDLE_DIAGONAL, -am.TWIDDLE_DIAGONAL), (1 << 17, 0)}

     def doubled(re, im, bit4):
         high_re, low_re, high_im, low_im = re >> 10, re & 0x3FF, im >> 10, im & 0x3FF
         low = low_re * low_im | (bit4 << 4)
         middle = high_re * low_im + low_re * high_im
         return ((high_re * high_im << 20) + (middle << 10) + low + (1 << 15)) >> 16

     print(len(values), [v for v in values if doubled(*v, 0) != doubled(*v, 1)],
           all(doubled(*v, 0) == am.cmul(v, v)[1] for v in values))

  It prints ``4097 [] True``: no value changes, and without the mutant the
  formula gives the model's W**2k. With the mutant in a copy of the RTL, the
  FFT unit bench and every top-level run pass.

* The noise floor's reset in test mode (``u_core_reset.rst_n`` stuck at 1 in
  ``~rst_n``, only where it feeds ``u_detector.floor.rst``). The reset
  synchronizer passes ``~rst_n`` only while ``test_mode`` is 1. With
  ``test_mode`` at 0, as in functional use, the floor's reset is the
  synchronized one in both designs, so no functional run can tell them
  apart. In test mode the floor would have no reset. Its six pipeline flags
  each follow the flag before them, and the first follows the detector's
  ``power_valid``, which is reset, so all six are 0 within seven cycles of
  the start of a reset. Before that they can only load the zero count, the
  bin key and the floor key once more, and add to the total. The zero count
  and the bin key are loaded again before every use, the total restarts at
  the first power of every bin, and the floor key is set to all ones at
  every satellite start, before any bin of that satellite. Only that satellite's
  resolver and result words read it, and a satellite start comes at least a
  whole capture after a reset, so nothing loaded before it reaches an
  output. With the floor's reset tied to 0 in every mode in a copy of the
  RTL, which is a larger change than the mutant, every run still passes,
  also the forward run with its 12 core resets during a search.

* In B0 only, the detector's pending-age increment
  (``pending_age[q] + 3'd1`` with bit 0 of the constant inverted), so that
  every age stays 0 and the lowest pending lane is always served first. The
  detector serves one pending maximum in every cycle in which one waits,
  whatever their order. A stretch of such cycles starts after a cycle in
  which none waited, so five of them would serve five maxima found in five
  consecutive cycles. At most four are found in any five cycles, one a lane,
  because maxima of one lane lie at least five positions apart. Every
  stretch therefore ends within four cycles, and every maximum leaves before
  its lane can find the next one, so the mutant changes only the order in
  which the maxima of one bin enter the list. With the tie bit at 0 that
  order does not matter. The list compares ``{key, 0, ~phase}`` with
  ``{key, 0, ~phase}``, the maxima of one bin all have different phases,
  and an equal key and phase can only belong to an entry of an earlier bin,
  which stays ahead in either order. The list after each bin, the resolver's
  input and the result words are therefore the same. In A0, where a later
  equal key goes ahead, the ties run catches this mutant. With the mutant in
  a copy of the RTL, the detector unit bench fails only its pending_order
  case, which uses tie bit 1, and passes ties_listed_kept, its case with tie
  bit 0.

Mutants of C0
~~~~~~~~~~~~~

C0's draw (the whole sign-off runs c0-signoff-1 on c0-layout-4 and
c0-signoff-3 on c0-layout-7, ``runs/signoff_c0.txt``; the RTL is the same)
caught 25 of 30, one short of the bar of 26, and 19 of 20 in control logic,
with the same five survivors in both.
Two survivors are those of B0 above (the twiddle square's bit and the
detector's pending-age increment). The three others lie in C0's new SRAM
clock-gate logic, and each changes only when a gate opens, never a value
that reaches an output:

* ``~write_enable`` stuck at 1 in a bank's ``read_pending``, and
  ``write_enable`` stuck at 0 in a spectrum memory's: the read-data register's
  gate also opens in the cycle after a write. The register then takes the
  macro's output after the write, which the model sets to the old word of the
  address; the bank crossbar and the spectrum multiplier take read data only
  in the cycle after a read, as in A0, whose register takes a word in every
  cycle.
* A capture memory's ``read_pending`` stuck at 1: both of its gates stay
  open, so the macro and its read-data register are clocked in every cycle,
  as in A0 and B0, whose function C0 keeps.

The locked bench observes the block at its ports only, so no run of it can
see a gate that opens too often; the effect is power alone (about 0.3 to 2
mW each).

The sign-off command replaces a mutant that its proof shows to change no
output, and sets aside one that changes only a RAM's pins while idle or
reads that no output uses; a survivor is one that neither decides in time.
Its records of the five survivors, read in the mutants folder of
c0-signoff-3 and of c0-mutants-p60 (below):

* ``mutants.csv`` gives each the verdict ``survived`` with no run, as for
  any mutant that no run catches, and says nothing of how its proofs ended.
* Each mutant that no run catches gets a reachability run on a miter of
  the outputs, with the macros cut out (``proofs/spreadN.log``), and a
  sequential equivalence proof (``proofs/proofN.log``), each under
  ``prlimit --cpu=20`` (their ``.log.cmd`` files). The reachability run
  decides the proved ones: it ends with ``Property proved`` for mutants 0,
  8 and 110, which the CSV lists as equivalent.
* For the survivors, the reachability run ended as follows (the same in
  both runs). Mutants 2, 19, 20 and 94: an empty log, and the proof began
  20 s after it, at the CPU limit. Mutant 22: still searching at 9.8 s
  (c0-signoff-3) and 12.2 s (c0-mutants-p60) of its own time when the limit
  stopped it. Mutant 24, the twiddle square's bit: ``Output 1 of miter
  "spread" was asserted in frame 8`` after 0.3 s, a difference at an output
  in a model where the twiddle table's read data are free inputs.
* The equivalence proof of each of the five left an empty log, which names
  no verdict and no difference.

Verdicts: mutants 2, 19, 20, 22 and 94 survive because the proof is
undecided at its time-out. Mutant 24 survives on a difference that the
design cannot produce: the square only ever sees the 4,097 values that the
table holds, and for none of them does the mutant change W**2k (B0 section
above), while the proof lets the table's output take any value. For
mutant 2, the reasoning of the B0 section shows that no output can change,
and for 19, 20 and 22 the list above does. No port can show any of the
five, so no test at the ports, of the locked bench or an own one, can catch
them.

One run of the mutants check alone with a larger patience (c0-mutants-p60:
``signoff run signoff/nannygai_acq_c0.toml --only mutants`` from a copy of
the project whose C0 configuration sets ``patience = 60`` in place of 4, on
the layout of c0-signoff-4; nothing else changed) drew the same 30 and 20
mutants, caught the same 25 and 19, proved the same two and one
equivalent, set the same one aside, and left the same six survivors
(5 + 1 in control), with the same ends of their proofs as above. It took
689 s. Its proof command lines still carry ``prlimit --cpu=20``, the same
as at patience 4: the patience does not reach the proofs' limit in this
machine's sign-off command (version 1.6d), so a larger patience cannot
decide them. This is why the
mutants row of ``signoff/pending`` starts with ``tool:``, and the
project's clock-gate bench stands in for the three gate survivors.

The project's own clock-gate bench (``make c0-gate-bench``,
``tests/c0_gates/c0_gates_tb.sv``) sees them. It drives each of the five
SRAM wrappers with random reads and writes over eight words, counts the
rising edges of the macro clock and the read-data clock in every cycle, and
checks them against a reference kept from its own stimulus: the macro clock
exactly in a cycle that accesses the macro or follows a read, the read-data
clock exactly in a cycle that follows a read, both in every cycle with the
test enable high; it also checks each read word against a reference memory
and that the read data hold otherwise. On C0's wrappers it makes 68,000
checks and passes. With ``C0_GATE_FAULT=bank``, ``spectrum`` or ``capture``
it runs on wrappers that carry one of the three survivors above, and fails
with 1,584, 1,646 and 7,291 failed checks. It runs in ``make c0-signoff``
before the sign-off command. It cannot count for sign-off's mutants check:
it reaches inside the wrappers, which a bench of that check may not, and an
extra bench does not count at a release.

The pending row of C0's mutants (``signoff/pending``) therefore reads as a
tool limitation: the sign-off command cannot decide these survivors on a
design of this size within a limit that its patience does not change, and
``make c0-gate-bench`` is the check that stands in for the three gate
survivors. A release run of C0 fails on this one check.

Mutants of D0
~~~~~~~~~~~~~

D0's draw is a new one on D0's RTL (C0's files with D0's six in place of
those of the same name). It was read in the mutants folder of the mutants
check alone (d0-mutants-1: ``signoff run signoff/nannygai_acq_d0.toml
--only mutants -j 4``, 607 s) and of the whole sign-off d0-signoff-1. The
draw over all modules holds 33 mutants: 3 proved equivalent and replaced
(0, 1 and 9), 25 of the other 30 caught, one short of the bar of 26. The
draw in control logic holds 22: one proved equivalent (110), one set aside
by rule (100, a RAM's idle pins), 19 of the other 20 caught (bar 14).

Every mutant drawn in D0's own files is caught or proved equivalent:
twiddle_product (2), spectrum_multiplier (3), candidate_list (6, 97, 98),
butterfly (13, 103), result_stream (28) and fft_control (91, 93, 102, 111
caught; 1 equivalent). The six survivors are C0's six, in files that D0
does not change, with the same changes:

.. list-table::
   :header-rows: 1

   * - D0 mutant
     - C0 mutant
     - change
     - end of the reachability run (``proofs/spreadN.log``)
   * - 4
     - 2
     - detector, ``pending_age[q] + 3'd1`` with bit 0 of the constant
       inverted
     - empty log; the proof started at the CPU limit
   * - 19
     - 19
     - a bank's ``~write_enable`` stuck at 1 in ``read_pending``
     - still searching at 6.7 s of its own time
   * - 20
     - 20
     - a spectrum memory's ``write_enable`` stuck at 0 in ``read_pending``
     - still searching at 6.2 s
   * - 22
     - 22
     - a capture memory's ``read_pending`` stuck at 1
     - still searching at 17.7 s
   * - 24
     - 24
     - the twiddle square's ``re_low_im_low[4]`` stuck at 1
     - ``Output 1 of miter "spread" was asserted in frame 10`` after 0.11 s
   * - 94 (control)
     - 94
     - ``u_core_reset.rst_n`` stuck at 1 in ``~rst_n`` where it feeds the
       noise floor's reset
     - ``Output 0 of miter "spread" was asserted in frame 3`` after 1.42 s
       (C0's run left this log empty)

The equivalence proof of each (``proofs/proofN.log``) left an empty log,
under ``prlimit --cpu=20`` as in C0. ``mutants.csv`` gives each the verdict
``survived`` with no run. The arguments of the sections above hold
unchanged, since every file they rest on is C0's: the detector's pending
maxima and the noise floor (``detector.sv``, ``noise_floor.sv``,
``reset_sync.sv``), the twiddle square (``complex_square.sv``, which sees
only the table's 4,097 values; the frame-10 difference needs the table's
read data free) and the SRAM wrappers (``sram_bank.sv``,
``sram_spectrum.sv``, ``sram_capture.sv``). The reset survivor acts only
with ``test_mode`` at 1 and touches only the floor's six pipeline flags,
which follow the reset ``power_valid`` and so are 0 within seven cycles.
The frame-3 difference is the check's own finding on its reduced model,
with macros and instances cut out and every register starting at zero;
no output is named in the log. D0's candidate list feeds the floor
nothing, and the skid buffer does not pass on a floor word of a search
that a reset ends. No port can therefore show any of the six, and no test
at the ports can catch them. The own clock-gate bench (``make
c0-gate-bench``) runs on the same three wrappers and fails on each of the
three gate survivors; ``make d0-signoff`` runs it before the sign-off
command. D0's mutants row of ``signoff/pending`` therefore starts with
``tool:``, as C0's does, and a release run of D0 fails on this check.

C0's ``tool:`` row was tried again (c0-mutants-2: the mutants check alone,
``--only mutants -j 6``, on a new build of the same C0 sources, 477 s,
command version 1.6d as before): the same
draw, 25 of 30 and the same six survivors, with the proofs still under
``prlimit --cpu=20``.

The ``tool:`` rows were tried again on the patched RTL of each revision, in
the whole sign-off runs of the list and overrun ECOs (command version 1.6d,
``runs/list_overrun.rst``). B0's draw (signoff-b0-4) caught 28 of 30 and
19 of 20, with B0's three survivors above, and passes. C0's (c0-signoff-6)
and D0's (d0-signoff-2) left the same five survivors, under the same
numbers, and the same control survivor, 25 of 30 and 19 of 20, so both rows
stand. E0's (e0-signoff-2) is C0's draw again, with the same result. No
mutant of the four draws lies in the lines that the patch changes
(``mutants/mutants.csv`` of each run).

Mutants of E0
~~~~~~~~~~~~~

E0 holds no RTL of its own: its design file, sources, bench and mutant draw
are C0's. Its draw was read in the mutants folder of the whole sign-off
e0-signoff-1 (``mutants/mutants.csv`` and every survivor's
``proofs/spreadN.log`` and ``proofs/proofN.log``). It is C0's draw with C0's
numbers: over all modules 0 and 8 proved equivalent and replaced, 25 of the
other 30 caught (bar 26); in control logic 110 proved equivalent, 100 set
aside by rule (a RAM's idle pins), 19 of the other 20 caught (bar 14).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - end of the reachability run (``proofs/spreadN.log``)
   * - 2
     - detector, ``pending_age[q] + 3'd1`` with bit 0 of the constant
       inverted
     - empty log; the proof started at the CPU limit
   * - 19
     - a bank's ``~write_enable`` stuck at 1 in ``read_pending``
     - empty log
   * - 20
     - a spectrum memory's ``write_enable`` stuck at 0 in ``read_pending``
     - empty log
   * - 22
     - a capture memory's ``read_pending`` stuck at 1
     - still searching at 15.4 s of its own time
   * - 24
     - the twiddle square's ``re_low_im_low[4]`` stuck at 1
     - ``Output 1 of miter "spread" was asserted in frame 8`` after 0.13 s
   * - 94 (control)
     - ``u_core_reset.rst_n`` stuck at 1 in ``~rst_n`` where it feeds the
       noise floor's reset
     - ``Output 0 of miter "spread" was asserted in frame 3`` after 1.38 s

The equivalence proof of each left an empty log under ``prlimit --cpu=20``,
and ``mutants.csv`` gives each the verdict ``survived`` with no run. The
survivors are C0's, in the same files, so the arguments of the C0 and D0
sections hold unchanged: no port can show any of the six, and no test at
the ports, in the locked bench or outside it, can catch them. The frame-8
and frame-3 differences come from the check's reduced model, with the
twiddle table's read data free and every register starting at zero, as
read for D0. The own clock-gate bench (``make c0-gate-bench``) fails on
each of the three gate survivors and runs in ``make e0-signoff`` before the
sign-off command. E0's mutants row of ``signoff/pending`` therefore starts
with ``tool:``, as C0's does; its first text named the detector survivor by
D0's number (4), and was corrected to C0's (2) after e0-signoff-1. A
release run of E0 fails on this check.

Assumptions
-----------

Where the interface specification leaves room, the bench takes these
readings:

* Register bits outside a field read 0, and a write stores only the field.
* After a register reset, a request counts as seen low if ``reg_req`` was
  low at the last edge in reset or later. A request raised in the first
  cycle out of reset is therefore accepted, and one held high across the
  whole reset is not.
* ``fwd_data`` follows ``sample_data`` on every cycle, not only on strobes,
  and also while the core is in reset.
* The search of no satellite ends "at once" when SEARCH_BUSY is clear within
  1,000 cycles of the capture end, against about 188,000 cycles for the
  shortest search of one satellite.
* A search cannot be started again on a capture that is already stored,
  because TRIGGER always starts a new capture. The code_write_busy run
  therefore repeats a search by capturing the same samples again, and
  expects the same words with the new tag.
* CODE_DATA and CODE_ADDR writes during a search are made only while STATUS
  shows SEARCH_BUSY before and after them. A write whose core access falls
  on the edge where SEARCH_BUSY rises or falls is not tested, because that
  edge cannot be placed from the ports to within one access.

Not covered
-----------

The bench runs in functional mode only: ``scan_en``, ``test_mode`` and
``scan_in`` stay 0 and ``scan_out`` is not checked. The B0 capture-overrun
flag is checked only by the B0 bench, in its trigger_busy run, because it
does not exist in A0. The locked bench passes on the placed sources of B0,
C0 and D0, so none of its runs shows the list fault or the overrun race.
Only the list and overrun unit bench checks the ring clear and the flag's
set, and the sign-off's mutants check, which runs the locked bench alone,
is not expected to catch a mutant of either. The sign-off allows at most
twelve runs, so no run of its own was added for them.

No run reaches a pass shift of 4, which needs a component of -128, so the
butterfly's rounding at that shift is not covered.

Two mutants of the A0 draw and three of the B0 draw survive every run.
Each changes no output in any cycle, for the reasons given in Mutants:

* A0 and B0: bit 4 of the low partial product of ``2 re im`` in the twiddle
  square, stuck at 1.
* A0 and B0: the noise floor's reset in test mode.
* B0 only: the pending-age increment of the detector.
