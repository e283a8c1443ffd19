Nannygai-ACQ specification
==========================

Nannygai-ACQ is the snapshot acquisition engine for the Galileo E1-C pilot
signal. It captures 8 ms of 2-bit complex samples at 4.096 Msps and, for each
of up to 16 satellites, searches a range of 62.5 Hz Doppler bins under both
secondary-code sign hypotheses with a 16,384-point FFT correlation. It reports
the eight strongest code-phase candidates of each satellite on a result
stream. The block is flat, on ASAP7, with 14 SRAM macros and about 50,000
standard cells, clocked at 1.024 GHz (976.5625 ps, 250 times the sample rate).

Revision A0 is closed with spare cells placed. Revision B0 changes three
functions through metal and vias only (see `Revisions`_).

The ports, registers and result words are given in the interface
specification. This document gives the processing, the numeric formats that
the bit-exact model and the RTL share, and the physical plan.

Processing sequence
-------------------

1. After each core reset the twiddle generator fills the twiddle table and
   sets ``TABLE_READY``. A search waits for it.
2. The host writes each satellite's 4,092-chip primary code into the code
   store over the register port.
3. A trigger starts a capture at the next sample strobe. 2,048 strobe words
   (32,768 samples) are written, the first code period into capture macro 0
   and the second into capture macro 1. The time counter value that arrives
   with the first captured strobe is the capture tag. A trigger while a
   capture or search is busy is ignored.
4. When the capture ends (and the table is ready) the search starts. For each
   enabled satellite, in ascending index:

   a. The replica generator writes 16,384 replica samples into the work
      banks. The forward transform follows. A store pass then reads the
      result, conjugates and quantizes it to 4-bit I and Q, and writes it to
      the replica spectrum macros.
   b. For each Doppler bin b from ``BIN_FIRST`` to ``BIN_FIRST + BIN_COUNT -
      1`` with h = +1: the load phase folds and wipes the capture into the
      work banks, the forward transform runs with the spectrum multiplication
      in its last pass, and the inverse transform runs with its last pass
      feeding the detector.
   c. Steps a and b are repeated for h = -1, with the replica twisted (see
      `Hypothesis h = -1`_).
   d. The resolver re-sorts the candidate list and merges duplicates, the
      threshold against the noise floor is applied, and 18 result words leave
      on the result stream. The next satellite starts only when all of them
      have been accepted.

Number formats
--------------

Two roundings are used, both with an arithmetic shift and the identity for a
shift of 0:

* data (butterfly outputs, spectrum multiplication, replica quantization)
  rounds half away from zero: ``rnd(v, s) = (v + 2**(s-1) - [v < 0]) >> s``.
  Rounding half up would add a mean of 1/2 LSB times the rounding rate to
  every spectrum point, and the inverse transform turns that constant into a
  false peak at code phase 0, 29 to 74 times the mean power in pure noise.
* twiddles (CORDIC output and the products that give W**2k and W**3k) round
  half up: ``rnd_up(v, s) = (v + 2**(s-1)) >> s``. Their errors are fixed
  values, not offsets that accumulate.

``bitlen(m)`` is the number of bits of the non-negative integer m
(``bitlen(0) = 0``).

Samples
~~~~~~~

A sample is a 2-bit I code and a 2-bit Q code. Code c stands for the value
``2c - 3`` (-3, -1, +1, +3). In a 64-bit strobe word, sample j (j = 0 is the
earliest) sits at bits ``[4j+3:4j]``, with I at ``[4j+3:4j+2]`` and Q at
``[4j+1:4j]``. Capture sample n (0 to 32,767) is sample ``n mod 16`` of
strobe word ``n / 16``.

Replica
~~~~~~~

Code chip c (0 to 4,091) of satellite s is bit ``c mod 256`` of code store
word ``16s + c / 256``. A bit of 0 stands for +1 and a bit of 1 for -1.
Replica sample k (0 to 16,383) lies in chip ``floor(k*1023/4096)`` and
half-chip ``floor(k*1023/2048)``. The BOC(1,1) subcarrier is +1 on even
half-chips and -1 on odd ones. The replica point is ``I = 64 * code *
subcarrier``, ``Q = 0``. For h = -1 the replica is twisted: with
``t = k >> 9``, the point is ``code * subcarrier * (TC[t], TS[t])``, where
``TC[t] = floor(64*cos(2*pi*t/64) + 0.5)`` and ``TS[t] = floor(64*sin(2*pi*t/
64) + 0.5)`` for t = 0 to 31 (a rotation by ``k/32768`` turn in steps of
1/64 turn).

Fold and carrier wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~~

For bin b (signed 8 bits) and hypothesis h, point n (0 to 16,383) is formed
from capture samples ``x[n]`` and ``x[n+16384]``:

* fold: ``f = x[n] + h * rot(x[n+16384])``, where ``rot`` multiplies by
  ``(-j)**(b mod 4)``, because the second period starts ``b/4`` turns later
  in carrier phase. The components of f lie in -6 to +6.
* carrier bin: ``c_b = b`` for h = +1 and ``c_b = b - 2`` for h = -1, as a
  signed number of at least 9 bits (no wrap at -128).
* carrier phase: ``phi = (c_b * n) mod 65536`` and ``q = phi >> 10``.
* carrier table: ``c = floor(7*cos(2*pi*q/64) + 0.5)`` and
  ``s = floor(7*sin(2*pi*q/64) + 0.5)``.
* wipe: ``I = fI*c + fQ*s`` and ``Q = fQ*c - fI*s`` (multiplication by
  ``exp(-j*2*pi*phi/65536)``). Both lie in -84 to +84.

Hypothesis h = -1
~~~~~~~~~~~~~~~~~

The secondary chip can change where a code period starts, and a capture that
starts inside a code period spans three of them. With chips +1, -1, +1 from
code phase 8,192, the h = +1 fold is zero, and the h = -1 fold is twice the
code before phase 8,192 and minus twice the code after it, so a cyclic
correlation cancels exactly at the true phase. For h = -1 the correlation is
therefore made negacyclic: the folded capture and the replica are both
rotated by ``n/32768`` turn before their transforms, so the wrap of the code
across the fold changes sign. The extra ``n/32768`` turn of the capture is the
same as wiping two bins lower (``c_b = b - 2``), with the fold rotation of bin
b. The output phase of the correlation is rotated by the lag, which the power
does not see. The replica spectrum macros hold one spectrum, so every bin is
searched with h = +1 first, and the replica is built once more, twisted,
before the bins of h = -1.

Each replica's block exponent (its seven pass shifts plus its store shift q)
differs between the plain and the twisted replica. A bin's block exponent
therefore starts from its replica's exponent, so that the powers of both
hypotheses are on one scale for the list and the noise floor.

Work banks
~~~~~~~~~~

A point is 8-bit I and 8-bit Q, two's complement. Point i (0 to 16,383) lies
in word ``w = i / 8`` at bits ``[16(i mod 8)+15 : 16(i mod 8)]``, I in the
upper byte. Word w is held in bank ``w mod 8`` at address ``w / 8``.

Transforms
~~~~~~~~~~

Both transforms are radix-4, in place, with seven passes. ``W = exp(-j*2*pi/
16384)``.

* Forward pass p (0 to 6), decimation in frequency, stride ``S = 4**(6-p)``.
  For each block base B (a multiple of 4S) and offset m (0 to S-1), with
  ``a, b, c, d`` the points at ``B+m``, ``+S``, ``+2S``, ``+3S`` and
  ``k = m * 4**p``::

      y0 = a + b + c + d
      y1 = (a - jb - c + jd) * W**k
      y2 = (a - b + c - d) * W**2k
      y3 = (a + jb - c - jd) * W**3k

* Inverse pass p (0 to 6), decimation in time, stride ``S = 4**p`` and
  ``k = m * 4**(6-p)``, with ``b' = b * conj(W**k)``, ``c' = c *
  conj(W**2k)``, ``d' = d * conj(W**3k)``::

      y0 = a + b' + c' + d'
      y1 = a + jb' - c' - jd'
      y2 = a - b' + c' - d'
      y3 = a - jb' - c' + jd'

The forward transform leaves spectrum index ``digitrev4(i)`` at point i, and
the inverse transform takes that order back to natural order.

Butterflies run in this order: block bases ascending, then offsets ascending.
Twiddle products are exact; the sums and products are kept at full precision,
and each output component is ``rnd(v, 17 + s)`` for a product with a twiddle
(17 fraction bits) and ``rnd(v, s)`` for an output without one. When k = 0
the twiddle is exactly 1 and the product is not rounded twice.

Block floating point. Let M be the largest ``|I|`` or ``|Q|`` written by the
step before a pass (the load phase, or the previous pass, after the spectrum
multiplication where there is one). The pass shift is ``s = max(0, bitlen(M)
- 4)``. Every output then fits in 8 bits, because a radix-4 butterfly grows a
component by at most ``4*sqrt(2)``. The block exponent E of a bin is its
replica's exponent plus the sum of the 14 pass shifts of its forward and
inverse transforms. The replica's exponent is the sum of its 7 pass shifts
plus its store shift q (see `Replica spectrum`_).

Twiddles
~~~~~~~~

The twiddle table holds entry ``T[k] = (C, S)`` for k = 0 to 2,047, as two
19-bit two's complement numbers with 17 fraction bits
(``C ~ 2**17 * cos(2*pi*k/16384)``), in bits ``[37:19]`` and ``[18:0]`` of
the 39-bit word (bit 38 is 0).

The twiddle generator computes each entry by CORDIC in rotation mode:

* angle unit ``2**-26`` turn, so ``z0 = k << 12``.
* constants ``A[i] = floor(atan(2**-i) / (2*pi) * 2**26 + 0.5)`` for i = 0
  to 19.
* ``x0 = floor(0.6072529350088813 * 2**21 + 0.5)``, ``y0 = 0``.
* 20 iterations i = 0 to 19: if ``z >= 0`` then ``x, y, z = x - (y >> i),
  y + (x >> i), z - A[i]``, else ``x, y, z = x + (y >> i), y - (x >> i),
  z + A[i]`` (arithmetic shifts).
* ``C = rnd_up(x, 4)``, ``S = rnd_up(y, 4)``.

The generated table is within 2 LSB of ``2**17 * cos`` and ``2**17 * sin``
for every k (checked by the model's tests).

The lookup for ``0 <= k < 4096`` gives ``W**k = Wr + j*Wi``:

* k < 2048: ``Wr = C[k]``, ``Wi = -S[k]``.
* k = 2048: ``Wr = 92682``, ``Wi = -92682``.
* k > 2048: with ``k' = 4096 - k``, ``Wr = S[k']``, ``Wi = -C[k']``.

``W**2k = cmul(W**k, W**k)`` and ``W**3k = cmul(W**2k, W**k)``, where
``cmul`` rounds each component of the exact product with ``rnd_up(v, 17)``.
The inverse uses the conjugates of these three values.

Replica spectrum
~~~~~~~~~~~~~~~~

After the replica's forward transform, with M the largest component written
by its last pass and ``q = max(0, bitlen(M) - 3)``, each point becomes
``R = (clamp(rnd(I, q)), -clamp(rnd(Q, q)))``, clamped to -7 to +7. Point i
of the replica spectrum is held in macro ``i / 8192``, word ``(i mod 8192) /
32``, bits ``[8(i mod 32)+7 : 8(i mod 32)]``, R's I in the upper nibble.

Spectrum multiplication
~~~~~~~~~~~~~~~~~~~~~~~

In the last forward pass, whose twiddles are all 1, each butterfly output Y
(already scaled) at point i becomes ``Z = Y * R[i]`` with each component
``rnd(v, 4)``. The components of Z lie in -80 to +80.

Detector
~~~~~~~~

The last inverse pass produces, for m = 0 to 4,095 in order, the correlation
at code phases ``4096q + m`` in lane q (q = 0 to 3). It is not written back.

* Power ``P = I*I + Q*Q`` (15 bits). The power exponent of the bin is ``X =
  2E``.
* Key of a power: 0 if P = 0, else a 7-bit exponent ``X + lz + 14`` above a
  15-bit mantissa ``P << (14 - lz)``, where lz is the position of P's leading
  one. Comparing keys as 22-bit integers compares ``P * 2**X`` exactly.
* Lane windows. Each lane holds its first eight powers. After its own 4,096
  powers it is fed the next lane's first eight (lane 3 is followed by lane
  0), so that it evaluates the centers m = 4 to 4,099. A center at lane
  position m stands for code phase ``(4096q + m) mod 16384``, and every
  phase is evaluated exactly once.
* A center is a window maximum when ``P(n) > P(n-d)`` and ``P(n) >= P(n+d)``
  for d = 1 to 4 (the strongest of its nine-power window, the earliest on a
  tie). Two maxima of one lane therefore lie at least five positions apart,
  and a peak and its BOC side peaks at ``n+-2`` give one maximum.
* Each lane holds its maximum in a pending register. Every cycle the oldest
  pending maximum, and the lowest lane among those of equal age, goes to the
  insertion loop. At most four maxima arrive in any five cycles, so a maximum
  leaves within four cycles, before its lane can find the next one. Every
  window maximum is offered to the list, in the order of its window position
  and then its lane.
* Insertion. The list holds at most eight entries in descending order. Each
  candidate is compared with each listed entry as ``{key, tie, ~phase}``
  against ``{key, 0, ~phase}`` (22 + 1 + 14 bits). It is inserted ahead of
  the first listed entry that it strictly exceeds, or at the end of a list
  that is not full, and the last entry drops off a full list. The tie bit is
  1 in A0, so a new candidate equal in key to a listed one goes ahead of it.
* Each entry holds its key, its power P, code phase, bin, hypothesis, X, and
  the powers at phases ``n-2`` and ``n+2`` (its half-chip neighbors).
* The list is cleared when a satellite starts and is kept across its bins and
  hypotheses. The start also clears the candidate register and the peak
  register, which with the eight entries form the resolver's ring, because
  the resolver may still turn the ring for up to ten cycles after the
  previous satellite's last result word, or have been stopped in that turn
  by the group's clock gate between searches. A0 clears the entries alone,
  so a satellite that starts during such a turn can inherit up to two entries
  of the satellite before it. A0 keeps this fault; B0 and later revisions
  clear all ten registers.
* Noise floor. For each bin and hypothesis, ``F`` is the sum of its 16,384
  powers. Its floor key has the exponent ``X + lz(F)`` and the 15 bits of F
  from its leading one down as mantissa (truncated, and 0 if F = 0). The
  satellite's floor is the smallest floor key over its bins and hypotheses
  whose F is not 0. A bin with F = 0 (a capture whose two periods cancel)
  would otherwise set the floor to 0 and mark every candidate detected. With
  no such bin the floor key stays at its start value, ``2**22 - 1``.
  The floor key is therefore the mean power on the key's scale.

Resolver and threshold
~~~~~~~~~~~~~~~~~~~~~~

No entry can sit on a BOC side peak of a stronger main peak, because a side
peak lies two positions from its main peak, inside the window. The resolver
therefore moves no entry. After the satellite's last bin it sorts the list by
key, descending, keeping list order among equal keys, and removes an entry
whose phase equals that of an entry ahead of it (the same peak found in
another bin or hypothesis). Removed entries leave invalid slots at the end.

An entry is detected when its key exceeds the floor key with ``THRESHOLD``
added to its exponent (saturating at 127).

Cycle budget
------------

At POINTS_PER_CYCLE = 4 one radix-4 butterfly completes per cycle. A bank word
holds 8 points, so a pass moves 2,048 words in and 2,048 words out, and the
bank interface alternates one word read and one word write every cycle. At
most one bank is accessed in any cycle, so no bank schedule can conflict.

.. list-table::
   :header-rows: 1

   * - phase of one bin and hypothesis
     - cycles
   * - load, fold and wipe at 8 points per cycle
     - 2,048
   * - forward transform, 7 passes of 4,096
     - 28,672
   * - inverse transform with detection, 7 passes
     - 28,672
   * - pass turnaround, at most 40 for each of 14 passes
     - 560
   * - detector seam windows, pending maxima and drain
     - about 24
   * - total, against the limit of 64,000
     - about 59,970 (59,796 measured by the bench)

POINTS_PER_CYCLE is a parameter of the top. Only 4 is implemented; 2 and 8
stop elaboration. The limit scales as ``64000 * 4 / POINTS_PER_CYCLE``.

Each of the two replicas of a satellite adds 2,048 load cycles, one forward
transform and a 2,048-cycle store pass, about 34,000 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - sample_port
     - input registers for samples and time counter, three-stage forward path
   * - capture
     - trigger, capture tag, capture macro writes and load-phase reads
   * - code_store
     - code store macro and its load path from the registers
   * - replica_gen
     - code and BOC(1,1) subcarrier at 8 samples per cycle
   * - wipe_fold
     - fold across periods with the hypothesis sign, carrier wipe-off
   * - fft_control
     - pass sequencer, addresses, bank schedule, block exponent
   * - bank_crossbar
     - work bank interface, read and write word assembly, pipelined crossbar
   * - butterfly
     - radix-4 butterfly, twiddle multiplication, block floating-point scaling
   * - twiddle
     - table generator, lookup, octant folding, W**2k and W**3k
   * - spectrum_multiplier
     - replica spectrum store and multiplication
   * - detector
     - powers, noise floor, lane windows, candidate insertion loop
   * - peak_resolver
     - re-sort, duplicate merge, threshold
   * - result_stream
     - result words and valid/ready handshake
   * - search_control
     - satellites, bins and hypotheses, busy state, cycle counter
   * - control_registers
     - register map in the core domain
   * - register_bridge
     - four-phase port, handshake crossing to the core domain

SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrappers:
``sram_capture``, ``sram_bank``, ``sram_spectrum``, ``sram_code``,
``sram_twiddle``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. Every macro
output is registered beside its pins before any logic.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - organization
   * - capture
     - fakeram7_2048x39
     - 2
     - one code period each, 8 samples (bits 31:0) a word
   * - FFT work banks
     - fakeram_256x128
     - 8
     - 8 points of 8-bit I and Q a word
   * - replica spectrum
     - fakeram7_256x256
     - 2
     - 32 points of 4-bit I and Q a word
   * - code store
     - fakeram7_256x256
     - 1
     - 16 words per satellite
   * - twiddles
     - fakeram7_2048x39
     - 1
     - eighth-wave cosine and sine, 19 bits each

The macros are single-port, with all pins on one long edge on M4 and one
typical Liberty view. Timing on them carries a 10% derate, and figures that
rest on their views are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core
     - clk_core
     - 976.5625 ps
     - 10 ns
   * - register port
     - clk_reg
     - 7.8125 ns, asynchronous to clk_core
     - 10 ns

Uncertainty is 30 ps for setup and 8 ps for hold in every mode, with 5% OCV
on cells and nets and 10% on the macros. Each domain has its own active-low
reset port, synchronized in two stages by reset_sync and used as a
synchronous reset, because ASAP7 scan flops have no asynchronous reset. In
test_mode the synchronizers are bypassed. Full scan uses SDFHx1, which has
only QN, so chains invert. Chains never mix clocks. Clock gates (ICGx1 behind
clock_gate) have SE on scan_en and are enabled while their domain is in
reset, so that every gated flop sees the synchronous reset.

The register bridge passes a request level from clk_reg to clk_core through
sync_2ff and returns an acknowledge level the same way. Address, write data
and read data are held while their level is up, so they cross as qualified
data.

Floorplan
---------

The outline is 1.3:1, long side east-west, at 53% starting utilization
(standard-cell area after scan insertion plus macro area, over the core
area). The macros take 29,776 um2 (8 x 1,404.5 for the banks, 3 x 3,387.0
for the 2048x39 macros and 3 x 2,793.0 for the 256x256 macros). The core side
follows from the synthesized cell area A: ``core area = (A + 29,776) / 0.53``,
width ``sqrt(1.3 * core area)``. At A = 10,000 um2 the core is about 75,000
um2, 312 by 240 um. The core is 2.16 um inside the die.

Macros are placed west to east, by role, without rotation (R0 or MY):

* West: a pin strip of 8 um for the sample and time inputs, then the capture
  pair, vertically centered. Capture macro 0 is mirrored (MY) so that the pin
  edges of the two face one 14 um channel, which holds capture and
  wipe_fold.
* Center, after an 8 um gap: the eight work banks in a north row at the top
  edge and a south row at the bottom edge. Each row is two mirrored pairs
  (MY then R0) whose pin edges face a 16 um channel that holds the bank
  registers, and the pairs are 4 um apart. The band between the rows holds
  the crossbar, butterfly and spectrum multiplier. With two rows of 84 um it
  is ``H - 168`` um tall, about 70 um.
* East of the banks: a 14 um channel, which holds the twiddle unit and ends
  the band, then the twiddle macro (R0, pins west), vertically centered.
* Then, after 12 um: replica spectrum macro 0 at the top edge and macro 1 at
  the bottom edge, pins west, and the code store in the south-east corner,
  pins west. The detector, resolver and result stream take the east strip
  between them, beside the result pins.

The width needed is about 299 um, so the core must be at least 68,500 um2 at
1.3:1, which holds for a cell area of 6,500 um2 or more at 53%. A smaller
netlist stops the floorplan stage with a message.

Pins: samples and time counter on the west edge; forwarded samples and the
result stream on the east edge between 38% and 95% of the height; the register
port and rst_reg_n on the south edge under the east macros; rst_core_n and the
scan ports on the south edge in the west half; clk_core at the middle of the
south edge and clk_reg at 80% of its width. Signal pins are on M4 (west,
east) and M5 (south).

Keep-outs: rows are cut 2 um around each macro. Global placement holds the
band, the bank channels and the two mouths of the bank field at 50% density
and the capture channel at 60%; the legalizer then works without them.

Signals use M1 to M7 (routing from M2, with M1 for pin access), and clocks M5
to M7. Power uses M1 and M2 rails, then straps that turn direction on every
layer: M5 (0.12 um) every 5.4 um, M6 (0.288 um) every 10.8 um, M7 (0.544 um,
under the layer's 640 nm width limit) every 10.8 um, and M8 and M9 (2.0 um,
the layers' width limit) with two straps of each net in every 12.5 um, and
M5 straps every 5.4 um over each macro's M4 supply pins. The M5 pitch keeps
every M2 rail run short, since the worst drop sat at heavy clock buffers at
row ends beside the macros. The M9 straps are the block's supply pins. VDD bumps are assumed every 50 um at 25 um
plus multiples of 50 in both directions and VSS bumps at multiples of 50, each
a 16 um pad over the M9 straps of its net. With 3 mW for each fakeram7 macro
and 2 mW for each fakeram_256x128, sign-off reads a static drop of 1.2% at the
typical corner, under the 3% limit.

Spare groups sit on a grid whose pitch is the smaller of 34 um and the pitch
that gives 3.2% of the cell area in spares, so that every cell lies within 30
um of one even where a group is pushed aside by a macro. One more group sits
in the detector and one in the control registers.

Scan: 16 chains. clk_reg's flops form chain 15. clk_core's flops are cut by x
into 15 columns whose lengths differ by at most one, each ordered by y.

The clock root is at the middle of the south edge. Each SRAM clock pin has a
buffer of its own, a copy of the parent of its pin registers' leaf buffer on
the same input net, so the macro is clocked about 40 ps early, which gives the
macros' 50 ps input hold without hold buffers, and the leaf buffers keep the
load that the tree was balanced for. Insertion delay is planned at 300 ps or
less and skew at 30 ps or less; the built tree has 27 ps of skew and a mean
insertion of 330 ps at SS (run record "Clock tree skew").

Timing budgets
--------------

A period of 976.5625 ps less 30 ps of uncertainty, about 120 ps of
clock-to-output, 40 ps of setup and 5% OCV leaves about 760 ps of logic and
wire per stage at SS, 0.63 V, 100 C.

* SRAM read: 218 ps of access, 240 ps with the derate, into a register at the
  pins; the crossbar follows in two stages.
* Sample forward: three registers across about 300 um.
* Insertion loop: eight key comparisons, a priority select and a shift in one
  cycle, planned at 650 ps or less. It is never pipelined, because that would
  change which peaks survive.
* Register port: 3.5 ns of 7.8 ns at each side.

RTL freeze
----------

The RTL was frozen at commit b26a237 and reopened for the findings 27 to 32
of the third design review (negacyclic h = -1, window maxima, the replica
exponent). It is frozen again at commit f2b33c7. A later change needs a reason
from a sign-off report, a review or a failing test, named in its commit.

Revisions
---------

A0 places spare groups on a grid of about 40 um, so that no cell lies farther
than 30 um from one. A group is about 5 um2: four scan flops, four each of
NAND2, NOR2 and INV, two each of XOR2, XNOR2, AOI22, OAI22 and BUF, and tie
cells. Inputs are tied, outputs open, and spare flops neither clocked nor
stitched.

B0 changes three functions with spare cells and metal only:

1. Ties. The tie bit of new candidates moves to a spare TIELO, so a listed
   entry is kept against a new one of equal key unless the new one has the
   lower code phase.
2. A sticky capture-overrun status flag, set by a trigger that the capture
   ignores because a capture or search is busy, and cleared by writing one.
3. The list clear. A satellite's start clears the candidate and peak
   registers together with the list (see the detector above).

The B0 RTL is the A0 RTL with the two patches in ``eco/``. The layout change
is a script on the routed A0 database (``flow/eco_b0.tcl``), which edits only
connections of cells that A0 placed:

* the inverter that reads the tie bit moves from the kept TIEHI cell's net to
  the tie-low net of the nearest spare group (5.7 um away), so the insertion
  loop's timed paths are those that A0 already closed with the tie net held
  at 0.
* the overrun flag is one spare scan flop and 18 spare gates of the groups in
  and beside the control registers. With ``T`` the trigger register's output,
  ``next = ~rst & (T & busy | flag & ~clear)``, where busy is CAPTURE_BUSY or
  SEARCH_BUSY in the same cycle and clear is a STATUS write with bit 3 set.
  The capture accepts the trigger from ``T`` against the same busy flags, so
  a trigger is either accepted or flagged. The STATUS decode reuses the
  register map's decode of address bits 7 to 2. The read data register's
  bit 3 takes ``flag`` on a STATUS access. The flop hangs on the trigger
  register's clock leaf, which no clock gate stops, and enters the trigger's
  scan chain just ahead of it.
* the list clear is a spare NAND2 and INV at each of the peak register and
  the list's candidate register, which AND the register's D input with the
  complement of the satellite start.

Only the changed nets are routed again, on M1 to M7, so every layer below M1
stays identical to A0's.
