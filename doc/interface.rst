Nannygai-ACQ interface
======================

This is what you see at the ports of Nannygai-ACQ and in its registers. It is
complete enough to verify the block from. The processing and the numeric
formats are in the specification, under Number formats.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - clk_core
     - 1
     - in
     -
     - south
     - core clock, 976.5625 ps
   * - rst_core_n
     - 1
     - in
     -
     - south
     - core domain reset, active low, asynchronous
   * - clk_reg
     - 1
     - in
     -
     - south
     - register port clock, 7.8125 ns
   * - rst_reg_n
     - 1
     - in
     -
     - south
     - register domain reset, active low, asynchronous
   * - sample_strobe
     - 1
     - in
     - clk_core
     - west
     - sample word valid
   * - sample_data
     - 64
     - in
     - clk_core
     - west
     - 16 samples of 2-bit I and Q
   * - time_count
     - 48
     - in
     - clk_core
     - west
     - chip time counter
   * - fwd_strobe
     - 1
     - out
     - clk_core
     - east
     - sample_strobe, 3 cycles later
   * - fwd_data
     - 64
     - out
     - clk_core
     - east
     - sample_data, 3 cycles later
   * - result_valid
     - 1
     - out
     - clk_core
     - east
     - result word valid
   * - result_data
     - 64
     - out
     - clk_core
     - east
     - result word
   * - result_ready
     - 1
     - in
     - clk_core
     - east
     - result word accepted
   * - reg_req
     - 1
     - in
     - clk_reg
     - south
     - request level
   * - reg_write
     - 1
     - in
     - clk_reg
     - south
     - 1 for a write
   * - reg_addr
     - 8
     - in
     - clk_reg
     - south
     - register address
   * - reg_wdata
     - 32
     - in
     - clk_reg
     - south
     - write data
   * - reg_ack
     - 1
     - out
     - clk_reg
     - south
     - acknowledge level
   * - reg_rdata
     - 32
     - out
     - clk_reg
     - south
     - read data, valid while reg_ack is high
   * - scan_en
     - 1
     - in
     -
     - south
     - scan shift enable, 0 in functional use
   * - test_mode
     - 1
     - in
     -
     - south
     - bypasses the reset synchronizers, 0 in functional use
   * - scan_in
     - 16
     - in
     -
     - south
     - scan chain inputs
   * - scan_out
     - 16
     - out
     -
     - south
     - scan chain outputs

Inputs are sampled on the rising edge of their clock. Outputs change only
after a rising edge of their clock.

Resets
------

Each reset is synchronized in two stages. If ``rst_core_n`` falls between
clk_core edges e0 and e1, the core domain is in reset at edge e3 and later.
If it rises between edges e0 and e1, the core domain is still in reset at
edge e2 and is out of reset at edge e3, the first edge at which any core
input is accepted. The register domain follows the same rule on clk_reg
edges with ``rst_reg_n``. Keep each reset low for at least three edges of its
clock, with the clock running.

A core reset alone:

* returns every register to its reset value, aborts a capture or search,
  clears the candidate list, drops ``result_valid`` and discards any result
  word not yet accepted;
* clears ``TABLE_READY`` and restarts the twiddle table fill; TABLE_READY
  rises within 41,100 clk_core cycles of the end of the reset;
* holds ``fwd_strobe`` low from edge e3 after the fall until the forward path
  refills after the reset, and ignores ``sample_strobe`` and
  ``result_ready`` while in reset;
* holds a register request until the core is out of reset; the access is then
  performed once. The core half of the register bridge (request
  synchronizer, acknowledge level and read data hold) is not cleared by the
  core reset. If the core had already performed the access and raised its
  acknowledge, the acknowledge is completed normally (it is never cut short)
  and the read data is the value read at the access. A write acknowledged
  before or during a core reset is lost with the reset;
* keeps the code store contents (an SRAM), and clears the CODE_DATA staging
  word.

Note that a core reset is the only way to stop a search, and that forwarded
words are dropped while the core is in reset. Reset the core only when the
tracking channels can lose those words.

A register domain reset alone:

* drops ``reg_ack`` and clears ``reg_rdata`` to 0;
* leaves every core register, capture, search and result unchanged;
* aborts a handshake in progress. The access is then performed at most once:
  it took effect if the core had seen the request before the reset, which
  you cannot tell from the port. After the reset ends, ``reg_req`` must be
  seen low before a new request is accepted.

No port accepts a transfer while the logic behind it is in reset.

Sample port
-----------

A word is transferred at each rising clk_core edge with ``sample_strobe``
high. Words must be at least two cycles apart. ``time_count`` is sampled with
it.

``fwd_strobe`` and ``fwd_data`` repeat ``sample_strobe`` and ``sample_data``
exactly three clk_core edges later, on every cycle and whatever the engine
does. While the core is in reset only the strobe is cleared. A word sampled at edge e is on
``fwd_data`` after edge e+2 and until edge e+3.

Register port
-------------

The port is a four-phase handshake in the clk_reg domain:

1. You set ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and
   raise ``reg_req``. Hold them until ``reg_ack`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``.
   ``reg_rdata`` is valid from then until ``reg_ack`` falls.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You may raise ``reg_req`` again after
   ``reg_ack`` is seen low.

An access takes a few clk_reg cycles (four in the RTL). Addresses are word
addresses. Undefined addresses read 0 and ignore writes, reading a write-only
register gives 0, and writes to read-only registers are ignored. Register
bits outside a field read 0, and a write stores only the field. After a
register-domain reset, a request is accepted once ``reg_req`` has been low at
the last edge in reset or at any later edge.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ID
     - R
     - [31:0] 0x4E41_4351
     - 0x4E41_4351
   * - 0x01
     - CONTROL
     - W
     - [0] TRIGGER: 1 starts a capture
     - 0
   * - 0x02
     - STATUS
     - R
     - [0] TABLE_READY, [1] CAPTURE_BUSY, [2] SEARCH_BUSY, [3] OVERRUN
       (revision B0 only; reads 0 in A0)
     - 0
   * - 0x03
     - SAT_ENABLE
     - RW
     - [15:0] satellite s is searched when bit s is 1
     - 0x0000
   * - 0x04
     - BIN_RANGE
     - RW
     - [7:0] BIN_FIRST, signed; [15:8] BIN_COUNT, 0 counts as 1
     - 0x0000_0100
   * - 0x05
     - THRESHOLD
     - RW
     - [3:0] detection margin over the noise floor, in powers of 2
     - 4
   * - 0x06
     - CODE_ADDR
     - RW
     - [10:7] satellite, [6:3] word, [2:0] 32-bit chunk
     - 0
   * - 0x07
     - CODE_DATA
     - W
     - [31:0] chips ``32*chunk`` to ``32*chunk + 31`` of the word
     -
   * - 0x08
     - TAG_LOW
     - R
     - [31:0] capture tag bits 31:0
     - 0
   * - 0x09
     - TAG_HIGH
     - R
     - [15:0] capture tag bits 47:32
     - 0
   * - 0x0A
     - BIN_CYCLES
     - R
     - [31:0] cycles of the last completed bin and hypothesis
     - 0

In revision B0, OVERRUN is set when a TRIGGER is ignored because CAPTURE_BUSY
or SEARCH_BUSY is high, and is cleared by writing STATUS with bit 3 set. A
TRIGGER is either accepted, and starts a capture with OVERRUN unchanged, or
ignored and flagged, never both. Other
writes to STATUS are ignored, as are all writes to STATUS in A0. When a set
and a clear meet in one cycle, the set wins.

``CAPTURE_BUSY`` is high from the accepted trigger until the last capture
word is written. ``SEARCH_BUSY`` is high from then, also while the search waits
for TABLE_READY, until the last result word of the search has been accepted,
and falls within 20 clk_core cycles of that acceptance. ``BIN_CYCLES`` counts from the first load
cycle of a bin and hypothesis to the end of its detection, including the seam
windows.

Code store loading
~~~~~~~~~~~~~~~~~~

A write to CODE_DATA stores its data in chunk ``CODE_ADDR[2:0]`` of a
256-bit staging word (data bit j is chip ``32*chunk + j`` of the word), and CODE_ADDR then counts up by one (wrapping from
0x7FF to 0). A write to chunk 7 writes the staging word into code store word
``CODE_ADDR[10:3]``. Write the eight chunks of each word in order. Chips 4,092
to 4,095 of a satellite are not used.

Capture and search
~~~~~~~~~~~~~~~~~~

Writing CONTROL with TRIGGER set arms the capture. The first strobe at or
after the second clk_core edge after the write takes effect starts it. That
strobe's ``time_count`` becomes the capture tag (TAG_LOW, TAG_HIGH), which is
valid from the end of the capture. After 2,048 strobe words the search starts
as soon as TABLE_READY is high. It searches the satellites enabled in
SAT_ENABLE, over BIN_COUNT bins from BIN_FIRST, and both hypotheses. For each
satellite every bin is searched with h = +1 first, then with h = -1, so a
satellite takes about ``68,000 + 2 * BIN_COUNT * 60,000`` cycles (BIN_COUNT
= 0 counts as 1).
SAT_ENABLE, BIN_RANGE and THRESHOLD are copied when the search starts, which
is when TABLE_READY is high after the capture, so values written while the
search waits for TABLE_READY are used. Bins
count modulo 256 as signed 8-bit numbers, so BIN_FIRST = 127 with two bins
searches bins 127 and -128, and reports them so.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - TRIGGER while CAPTURE_BUSY or SEARCH_BUSY
     - ignored; capture, tag and search go on unchanged
   * - TRIGGER before TABLE_READY
     - the capture runs; the search waits for TABLE_READY
   * - SAT_ENABLE, BIN_RANGE or THRESHOLD written during a search
     - stored at once; the running search keeps the values copied at its
       start, and the next search uses the new ones
   * - CODE_DATA written while SEARCH_BUSY
     - ignored, and CODE_ADDR does not count, so no host write reaches the
       code store while the replica generator reads it. A write whose access
       falls in the cycle where SEARCH_BUSY rises or falls may go either way:
       wait for SEARCH_BUSY to read low before loading codes.
   * - CODE_DATA written while CAPTURE_BUSY alone
     - performed; the capture does not use the code store
   * - CODE_ADDR written while SEARCH_BUSY
     - stored
   * - result_ready low at the end of a satellite
     - the engine stalls before the next satellite; nothing is lost
   * - SAT_ENABLE is 0 at the search start
     - SEARCH_BUSY falls within 20 clk_core cycles, with no result words
   * - register read of TAG_LOW, TAG_HIGH during a capture
     - the previous capture's tag until the capture ends

Result stream
-------------

A word is transferred at each rising clk_core edge with ``result_valid`` and
``result_ready`` both high. ``result_valid`` and ``result_data`` come
straight from registers beside the east pins. While ``result_valid`` is high and
``result_ready`` low, ``result_valid`` and ``result_data`` hold. While
``result_ready`` is high, each word of a satellite follows the one before
within 12 clk_core cycles.

Each searched satellite gives 18 words, in this order: header, noise floor,
then for rank r = 0 to 7 a candidate word and a neighbor word. Every word
reports the satellite's own correlation. A0 is the exception: a satellite
that starts while the resolver still turns the ring after the satellite
before it can list up to two of that satellite's entries (specification,
Detector). B0 and later revisions do not.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - [63:62]
     - 2'b01
   * -
     - [61:58]
     - satellite
   * -
     - [57:54]
     - number of detected candidates, 0 to 8
   * -
     - [47:0]
     - capture tag
   * - noise floor
     - [63:62]
     - 2'b00
   * -
     - [61:58]
     - satellite
   * -
     - [21:0]
     - floor key
   * - candidate
     - [63:62]
     - 2'b10
   * -
     - [61:58]
     - satellite
   * -
     - [57:55]
     - rank r
   * -
     - [54]
     - valid
   * -
     - [53]
     - detected
   * -
     - [52]
     - hypothesis, 1 for h = -1
   * -
     - [51:44]
     - Doppler bin, signed
   * -
     - [35:22]
     - code phase
   * -
     - [21:0]
     - key
   * - neighbor
     - [63:62]
     - 2'b11
   * -
     - [61:58]
     - satellite
   * -
     - [57:55]
     - rank r
   * -
     - [51:45]
     - power exponent X
   * -
     - [44:30]
     - power at code phase - 2
   * -
     - [29:15]
     - power at code phase + 2
   * -
     - [14:0]
     - power at code phase

Bits not listed are 0. An invalid rank has every field after the rank at 0.
