Candidate list clear and overrun flag: metal ECOs of B0 to E0
==============================================================

Two faults of the RTL that B0, C0 and D0 share were mended by
``eco/list_overrun.patch`` and built into each layout by a metal ECO from
spare cells. A0 keeps the first fault (it has no OVERRUN flag).

Cause
-----

After a satellite's 18th word the resolver stays in STOP, turning the ring
of the eight list entries, the list's candidate register and the detector's
peak register, until its slot counter ends the revolution, up to ten cycles.
The sequencer starts the next enabled satellite a few cycles after the last
word is accepted, and that start cleared only the eight entries. Entries
still in the candidate or peak register were shifted into the new list.
Between searches the detector group's clock gate can stop the ring in that
turn, and the next search's first satellite inherits the entries in the same
way. The repair clears both registers with the list.

OVERRUN was set in the CONTROL write's access cycle against that cycle's
busy flags, while the capture accepts the trigger a cycle later from the
trigger register. A SEARCH_BUSY that fell between the two cycles gave both
a capture and OVERRUN (STATUS 0xB). The flag is now set from the trigger
register against the same busy flags that the capture reads.

The ECOs
--------

``make b0-gds``, ``c0-metal``, ``d0-metal`` and ``e0-metal`` at commit
cac485b, each on its revision's routed database as the build rebuilt it
(A0's equal to its digest). Figures are the flow's own, on extracted wires.

.. list-table::
   :header-rows: 1

   * - revision
     - spare cells
     - nets routed
     - router violations
     - setup SS before / after
     - hold FF before / after (func, shift)
   * - B0 (on A0)
     - 24: the tie-low, 18 gates and a scan flop for the flag, 4 for the clear
     - 46
     - 0
     - +75.3 / +75.3 ps
     - +10.1, +10.1 / +10.0, +10.1 ps
   * - C0
     - 5: an inverter on the trigger register, 4 for the clear
     - 13
     - 0
     - +47.4 / +47.4 ps
     - +11.0, +10.4 / +10.9, +10.4 ps
   * - D0
     - 5
     - 12
     - 0
     - +16.5 / +16.5 ps
     - +14.5, +10.1 / +14.7, +10.1 ps
   * - E0
     - 5
     - 14
     - 0
     - +35.2 / +35.2 ps
     - +10.9, +10.5 / +10.6, +10.5 ps

Every spare cell lies within 19.0 um of the register it serves (B0), 16.9
um (C0), 11.6 um (D0) and 16.0 um (E0). At the changed endpoints the ECO
logs give, at SS for setup and FF for hold: the peak register +76.6, +100.6
and +226.1 ps setup and +80.5, +64.7 and +104.1 ps hold in C0, D0 and E0
(+248.5 and +56.9 ps in B0); the candidate register at least +417.5 ps setup
and +58.3 ps hold; the flag at least +370.6 ps setup and +48.8 ps hold.

The project's equivalence run (``tools/equivalence.sh``) proves the ECO
netlists of C0, D0 and E0 equal to their patched RTL, through the patched
synthesized netlist, and finds C0's ECO netlist not equivalent to C0's
unpatched netlist, as it must.

First form of the C0, D0 and E0 ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO of C0, D0 and E0 built the flag's whole next state from spare
cells, as B0 does, and moved the synthesized flag's D pin to it (23, 19 and
23 spare cells). It closed with the same worst slacks, but its decode loaded
the register map's address decode in D0 and the register bridge's address
flops in C0 and E0 with wires to the spare groups. D0's control register
check failed:

::

    check control_slack: FAIL worst 87.8 ps into 162 endpoints of the control registers
      (u_control_registers.access_read_data[0]$_DFFE_PP_/D from u_register_bridge.held_address[4]$_DFFE_PP_/QN),
      at least 100 ps at SS

The path runs through the AND4x1 of address bits 7 to 4, whose load rose to
14.8 fF with the spare NAND2 14 um away (128.7 ps, slew 189.8 ps). E0's
check fell from +195.0 to +112.7 ps. Synthesis forms the flag's set as an
OA21 (D0) or OA211 (C0, E0) of the two busy flags and the CONTROL write's
decode, so the ECO now moves that gate's decode inputs to the trigger
register's output through one spare inverter and leaves the rest of the
flag's logic as synthesized.

.. list-table::
   :header-rows: 1

   * - control register check, SS
     - before the ECO
     - first ECO
     - ECO of cac485b
   * - D0 (bar 100 ps)
     - +166.1 ps
     - +87.8 ps
     - +166.1 ps
   * - E0 (bar 100 ps)
     - +195.0 ps
     - +112.7 ps
     - +194.9 ps

Own tests
---------

``make units`` at commit f1853d5 passed all seven benches. The list and
overrun bench (doc/verification.rst, Candidate list and overrun bench)
passed its three tests on the RTL of B0, C0 and D0 and saw both faults in
all three tests on each revision's placed sources.

Sign-off
--------

The whole sign-off of each revision was run with ``--record`` after its own
checks, one at a time.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - setup SS
     - hold FF (shift)
     - IR drop
     - power, energy
     - mutants
   * - signoff-b0-4
     - faad795
     - SIGNOFF PASS, 29 checks
     - +86.9 ps
     - +7.9 ps
     - 1.20%
     - 110.3 mW, 38,831 nJ
     - 28 of 30, 19 of 20
   * - c0-signoff-6
     - cac485b
     - SIGNOFF OPEN, 27 checks passed, mutants open (``tool:`` row)
     - +55.2 ps
     - +9.6 ps
     - 1.21%
     - 73.9 mW, 26,021 nJ
     - 25 of 30, 19 of 20
   * - d0-signoff-2
     - cac485b
     - SIGNOFF OPEN, 27 checks passed, mutants open (``tool:`` row)
     - +23.9 ps (d0-signoff-1 +24.5)
     - +7.4 ps
     - 1.17%
     - 85.0 mW, 25,116 nJ
     - 25 of 30, 19 of 20
   * - e0-signoff-2
     - cac485b
     - SIGNOFF OPEN, 27 checks passed, mutants open (``tool:`` row)
     - +48.0 ps
     - +7.0 ps
     - 1.38%
     - 74.5 mW, 26,242 nJ
     - 25 of 30, 19 of 20

Every figure of c0-signoff-6 and e0-signoff-2 equals that of the run before
the ECO (c0-signoff-5, e0-signoff-1), as does every figure of d0-signoff-2
but its setup slack, +23.9 ps from result_ready into ``results_done``
against +24.5 ps. B0's setup slack is +86.9 ps against +86.3 ps in its
release run release-b0-1. The mutants rows of C0, D0 and E0 stay open with
``tool:`` rows, with the same survivors as before (doc/verification.rst).

Not checked
-----------

The locked bench cannot show either fault, so the sign-off's mutants check
would not catch a mutant of the new logic; none of the four draws placed
one there. No release run has judged the repaired B0 to E0, and
``release/e0_views/`` still holds E0's models from release 1.3, before the
ECO. The list and overrun bench was run with Verilator, as the other unit
benches are, and not with the team's simulator.
