Clock tree skew
===============

Sign-off measured 64 ps of skew at the registers of clk_core (signoff-5),
against the plan's 30 ps, and 323 ps of insertion delay against 300. The tree
builder's own report of that build (cts.log) reads::

    CTS-0901  Latency 348.1 - 358.6 ps, skew 10.5 ps, largest slew at a register 43.7 ps
    CTS-0928  By the timer the registers of clk_core lie 64.6 ps apart, over all ways and edges,
              derates included. That passes -max_skew.

So the tree itself was balanced to 10.5 ps, with no skew spent on timing
(``-max_skew 25``, no useful skew), and the spread came after it.
``scripts/clock_arrivals.tcl`` lists every register's arrival on the routed
and extracted design of commit bdb304a, at SS without derates, grouped by what
lies above its leaf buffer:

.. list-table:: Arrivals at SS without derates, layout of bdb304a
   :header-rows: 1

   * - branch
     - registers
     - earliest
     - latest
     - mean
   * - no clock gate above
     - 2,486
     - 295.7 ps
     - 312.0 ps
     - 303.7 ps
   * - behind a clock gate
     - 11,186
     - 298.5 ps
     - 351.0 ps
     - 307.9 ps
   * - leaf buffer's parent also drives an SRAM clock pin
     - 324
     - 308.2 ps
     - 359.7 ps
     - 317.7 ps

The latest registers (``u_capture.period_1.read_data``,
``u_butterfly.term_sum``) hang on leaf buffers whose parent net also carried an
SRAM clock pin. The flow hangs each SRAM on the parent of its pin registers'
leaf buffer, so that the macro is clocked one buffer earlier for its input
hold. That pin and its wire loaded the parent buffer after the tree was
balanced, and every leaf buffer on the same net came up to 50 ps late. This
was an imbalance, not skew spent on purpose.

Each SRAM now gets a buffer of its own, a copy of that parent buffer on the
parent's input net. The macro keeps its early clock, and the other leaf
buffers keep the load that the tree builder balanced. A larger cluster size
with BUFx16f cells, tried for the insertion delay, gave a longer tree (369 to
385 ps) and was dropped.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before (signoff-5)
     - after (signoff-6, commit 3532aa9)
   * - spread of register arrivals, SS, no derates
     - 75.8 ps
     - 44.6 ps
   * - spread of register arrivals, FF, no derates
     - 55.1 ps
     - 23.2 ps
   * - sign-off clock skew
     - 64 ps
     - 26.8 ps
   * - sign-off clock latency (mean at SS)
     - 323 ps
     - 329.7 ps
   * - setup slack, func, SS
     - +45.6 ps
     - +86.9 ps
   * - hold slack, func, FF
     - +13.9 ps
     - +10.2 ps
   * - hold slack, shift, FF
     - +9.1 ps
     - +7.9 ps

The spread without derates is the tree's imbalance; the 5% early and late
derates on about 320 ps of insertion add some 30 ps on top, which no tree can
remove. The insertion delay stays over the plan's 300 ps: the tree has eight
levels of buffers for 13,996 sinks at the 60 ps clock slew limit, and its
mean at SS is 330 ps (246 ps at TT, 200 ps at FF). Port budgets count from the
mean arrival, so the chip's tree absorbs it (integration notes, Clocks and
resets).
