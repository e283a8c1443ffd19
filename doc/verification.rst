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
   * - ``+test=reset_results``
     - Loads and triggers the ``seams`` case before TABLE_READY, accepts five
       result words, holds ``result_ready`` low with the sixth pending and
       resets the core alone. Then loads, triggers and searches the same case
       again right after the reset, while the twiddle table refills.
     - ``result_valid`` drops, no stale word appears, every register reads its
       reset value after the reset, and the second search's words equal
       ``expected.hex``.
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
by the workload run, ``multi`` by backpressure, ``seams`` by the seams and
reset_results runs, ``secondary`` by trigger_busy, ``lanes`` twice by
code_write_busy, and ``sidepeak``, ``ties`` and ``noise`` by their own runs.
The sign-off allows at most twelve runs, so the two newer cases share runs
that test the register port during a search.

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
                          "+test=core_reset_handshake", "+test=reset_results",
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
   * - reset_results
     - 453,600
     - 2.3
   * - code_write_busy, lanes case
     - 436,500
     - 3.2
   * - all twelve
     - 3,742,300
     - 20.6

The sign-off limit is 40 seconds for all runs together.

The bench keeps its waits on a few common clock events. A wait on its own
expression at each call site adds a trigger that the simulator evaluates at
every step, and with a few hundred of them the same runs took four times as
long.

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
flag has no run, because it does not exist in A0.

No run reaches a pass shift of 4, which needs a component of -128, so the
butterfly's rounding at that shift is not covered.

Three mutants of the sign-off draw survive every run:

* The sticky bit of the butterfly's output 2, imaginary part, stuck at 1 at
  pass shift 0. It changes an output only for a negative value that is an
  exact half. Shift 0 occurs in the first inverse passes of every case, but
  the bit-exact model gives no such value in any bin of any case.
* Bit 4 of the low partial product of ``2 re im`` in the twiddle square,
  stuck at 1. Evaluated for all 4,096 twiddle lookups, it changes no W**2k,
  so no input at the ports can show it.
* The noise floor without its reset. Its pipeline flags follow inputs that
  are reset, so they clear within six cycles, and the floor key is set again
  at every satellite start, so the ports show no difference.
