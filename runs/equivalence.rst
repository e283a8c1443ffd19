Equivalence of the RTL with the synthesized netlist
===================================================

``make equivalence`` runs two proofs: the RTL against the synthesized
netlist, with the stages that synthesis writes as hints, and the synthesized
netlist against the placed one. The second proof pairs registers one to one
and has always passed. The first ended inconclusive in CI, which kept the row
``equivalence`` in ``signoff/pending``.

All runs below use one build of the working tree on commit bdb304a (the RTL
of f2b33c7), made with ``make place`` in a build folder of its own: 53,422
synthesized cells with 14,076 registers and 14 SRAM macros, and a placed
netlist from which the check drops 12,390 physical cells. The equivalence
checker ran on 4 threads.

Cause
-----

The reference written from the RTL holds 14,240 register bits and the
netlist 14,076. Synthesis keeps registers by name, and its register record
lists each of the 14,076 as kept under its RTL name, read at the inverted
output of DFFHQNx1. None of them is renamed, merged, retimed or constant. The
other 164 bits were removed by synthesis as unused:

.. list-table::
   :header-rows: 1

   * - RTL registers
     - bits removed
   * - ``u_twiddle.square`` (low and top bits of the partial products)
     - 56
   * - ``u_twiddle.cube`` (low and top bits of the partial products)
     - 48
   * - ``u_butterfly.gen_product[1..3].product`` (top bits of the high products and sums)
     - 36
   * - ``u_capture.period_0.read_data[38:32]``, ``u_capture.period_1.read_data[38:32]``
     - 14
   * - ``u_wipe_fold.bin_held[7:2]``
     - 6
   * - ``u_bank_crossbar.max_magnitude[2:0]``
     - 3
   * - ``u_twiddle_table.read_data``
     - 1

These registers are still read in the RTL, but no output depends on them.
For example, the three low bits of ``max_magnitude`` only feed the
leading-one count in ``fft_control``, where a length of 3 or less gives a
shift and scale of 0. The old job named no claim, which the checker takes as
a comparison register by register. Because other registers read the 164 bits,
that comparison cannot start: the run stopped after 370 s on registers that
have no partner, with no point compared (eq-1 below).

Fix
---

``tools/equivalence.sh`` now writes the first job as the synthesis tool's
help for the reference shows it. Registers are free, and the claim is one-way
replacement: for every power-up state of the netlist, some power-up state of
the RTL makes all outputs and macro pins agree for every input sequence. The
register record of the stages leads the search to the pairs by name. A
register without a partner is allowed there, and the pass shows that nothing
observable depends on it. The second proof still pairs registers one to one.
Both budgets are now 1,200 s (was 1,800). The script prints the number of
removed register bits, the findings of the reference and the wall time of
each proof.

Two reads past the end of an array in ``rtl/bank_crossbar.sv`` (lines 113 and
210) appear as unknowns in the reference. They stay free, so the netlist has
to agree whatever they hold. This is stricter than letting any value pass, and
the proof passes with it.

``make equivalence`` on the build (eq-5):

.. code-block:: text

    equivalence: 164 register bits removed by synthesis, left without a partner
    equivalence: 12390 physical cells dropped, scan_out removed
    equivalence: proving in <build>/equivalence/synth_layout
    equivalence: exit 0 after 6 s
    equivalence: proving in <build>/equivalence/rtl_synth
    equivalence: exit 0 after 31 s
    equivalence: PASS

Both passes come with a certificate that the checker's proof checker
accepted. The first proof compared 2,241 points: 163 output bits, 2,072 macro
input pins and 6 other points.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - proof 1 job
     - result
     - wall time
   * - eq-1
     - as before: register by register, stages as hints
     - inconclusive, exit 2: 164 RTL register bits without a partner, no point compared
     - 370 s
   * - eq-2
     - register by register, unread registers let off
     - job refused, exit 4: the checker takes that setting, and unknowns that let any value pass, only with free registers
     - 0 s
   * - eq-3
     - one-way replacement, free registers, stages as hints
     - equivalent, exit 0, 2,241 points
     - 28 s
   * - eq-4
     - as eq-3 without hints
     - equivalent, exit 0
     - 83 s
   * - eq-5
     - ``make equivalence`` with the new script (both proofs)
     - exit 0, ``equivalence: PASS``
     - 100 s, including a rerun of synthesis

Checks on a bad netlist
-----------------------

One gate of the synthesized netlist was changed in a copy, and the job of
eq-3 was run on it:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - wall time
   * - eq-m1
     - NAND2 to NOR2 at ``_059824_``
     - no answer, exit 2: no relation between the registers found
     - 927 s (budget 1,500 s)
   * - eq-m2
     - AND2 to OR2 at ``_065532_``, which reads ``result_valid``
     - not equivalent, exit 1
     - 820 s
   * - eq-m3
     - as eq-m2, through ``tools/equivalence.sh`` with the placed netlist of the build
     - proof 2 not equivalent (exit 1 after 14 s), proof 1 not equivalent (exit 1 after 778 s); ``equivalence: FAIL``, script exit 1
     - 796 s

Only exit 0 passes, so both mutants fail the check. A faulty netlist kept the
checker busy for 13 to 16 minutes, close to the budget. A run that reaches the
budget ends with no answer, which also fails.

What is not proved
------------------

- Scan: ``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` is taken
  off both designs. Shift and the reset bypass of test mode are outside the
  proof.
- Pulses on clocks and resets and the crossings between ``clk_core`` and
  ``clk_reg`` are not looked at, since the pulse rule of the checker is off for
  two clocks.
- The two clock gates are compared as the enables of their registers.
- The 14 SRAM macros are compared at their pins, not inside.
- The claim is one-way. It covers every power-up of the netlist, but does not
  claim that each behavior of the RTL appears in the netlist.
- The earlier free-register runs that the pending row mentions (no relation
  found within 30 minutes) were not repeated, since their job files were not
  kept. On this build the same kind of claim passes in 28 s.
- No unit-by-unit proof was needed, so none was run.
