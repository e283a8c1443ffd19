Revision sources and metal ECOs
===============================

Revision B0 is a metal-only respin of the A0 layout. The A0 RTL, bench and
design file stay as they are, and ``make`` keeps building A0 from them. The
sources that B0, C0 and D0 were placed from exist only as copies in the build
folder, made from the A0 files and ``eco/b0.patch`` (and for C0 and D0 their
own files, laid over). Each revision's RTL is that copy with a second patch,
``eco/list_overrun.patch``, which every layout takes by a metal ECO from
spare cells. A0 keeps the two faults that this patch mends in B0 and later
(the candidate list below); A0 has no OVERRUN flag.

Making the copy
---------------

::

    make b0-sources            # build/b0/src and build/b0/design.json
    make b0-synth              # build/b0/synth/nannygai_acq.v
    make BUILD=/some/folder b0-synth

``b0-sources`` copies ``rtl/``, ``tb/`` and ``design.json`` into
``$(BUILD)/b0/src`` and applies the patch there with ``patch -p1`` and no
fuzz. A patch that does not apply cleanly stops the build and removes the
copy. ``scripts/b0_sources.py`` then writes ``$(BUILD)/b0/design.json``, the
copy's design file with every ``rtl/`` and ``tb/`` path pointing into the copy
and given relative to the repository root (``build/b0/src/rtl/...`` for the
default build folder, ``../../...`` for a folder outside the checkout). The
bench's data folder, ``tests/cases``, the model and the specification are
left where they are, because the bench reads its cases from the root.

``b0-synth`` runs synthesis on the copy's file list exactly as the A0 rule
does. Synthesis reads each wrapper that has a cell view in ``flow/cells`` as
that view, so ``rtl/tie_low.sv`` becomes ``flow/cells/tie_low.v``, a
``TIELOx1_ASAP7_75t_R`` whose pin L drives the tie net.

Both stages are redone when the content of their inputs changes: the copy on
any file under ``rtl/`` or ``tb/``, ``design.json`` and the patch, synthesis
on the copy's files, the cell views, the synthesis script and the
constraints.

The B0 sign-off configuration names the design file as
``$build/b0/design.json`` and the synthesized netlist as
``$build/b0/synth/nannygai_acq.v``. Paths in a design file are read from the
repository root, which is why the rewrite keeps them relative.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/tie_low.sv``
     - new wrapper ``tie_low`` with output ``low``
   * - ``rtl/nannygai_acq.sv``
     - ``u_tie_bit`` is a ``tie_low``, so the tie bit of new candidates is 0
   * - ``rtl/control_registers.sv``
     - register ``overrun``, read as STATUS[3]
   * - ``tb/nannygai_acq_tb.sv``
     - OVERRUN checks in the ``trigger_busy`` run, and B0 expected words for
       every case
   * - ``design.json``
     - ``rtl/tie_low.sv`` in the file list, ``+revision=b0`` on every run

Tie bit
~~~~~~~

The candidate list compares ``{key, tie, ~phase}`` of a new candidate against
``{key, 0, ~phase}`` of each listed entry. With the tie bit at 0 a new
candidate of equal key goes ahead only with a lower code phase, so the
earliest code phase wins and an equal phase keeps the listed entry. Only the
driver of the one net changes; ``rtl/tie_high.sv`` stays in the file list but
has no instance in B0.

OVERRUN
~~~~~~~

::

    set   = write_access & (access_address == ADDRESS_CONTROL) & access_write_data[0] & (capture_busy | search_busy)
    clear = write_access & (access_address == ADDRESS_STATUS) & access_write_data[3]

The flag is cleared by the core reset, set by ``set`` and otherwise cleared by
``clear``, so a set wins over a clear in the same cycle. This ``set`` reads
the CONTROL write in its access cycle, a cycle before the capture decides on
the trigger. ``eco/list_overrun.patch`` replaces it (below), and B0's RTL,
layout and sign-off carry the replaced form. STATUS reads
``{28'd0, overrun, search_busy, capture_busy, table_ready}``. The layout
builds the same function from spare cells, so the RTL must not be
restructured.

A set and a clear can only meet in one access cycle if one access writes
both CONTROL and STATUS. Each register access carries one address, so the
two conditions exclude each other at the ports and the priority cannot be
seen from the bench. It is fixed by the order of the two branches.

Bench at revision B0
~~~~~~~~~~~~~~~~~~~~

With ``+revision=b0`` the bench reads ``expected_b0.hex`` instead of
``expected.hex`` in every case, because the tie bit changes the list order in
most cases, not only in ``ties``. The ``trigger_busy`` run also checks, in
this order: OVERRUN reads 0 after reset and after a trigger while idle, a
CONTROL write without TRIGGER during a capture leaves it at 0, a trigger
during the capture sets it, a STATUS write without bit 3 leaves it, one with
bit 3 clears it, each of three triggers during the search sets it again and
a STATUS write clears it, the capture of an idle trigger leaves it at 0, and
a core reset clears it after a trigger while a capture is armed. The runs
without result words (``registers``, ``forward``, ``core_reset_handshake``)
carry the plusarg only so that every B0 run names its revision.

Every case folder has its ``expected_b0.hex``, written by the case generator
with tie bit 0.

Candidate list clear and overrun flag
-------------------------------------

``eco/list_overrun.patch`` applies to the placed sources of B0, C0 and D0
alike (``make b0-patched``, ``c0-patched``, ``d0-patched``; each copy is
``$(BUILD)/REV/patched/``, synthesized by ``make REV-patched-synth`` for the
sign-off's equivalence checks). E0 is C0's netlist, so its RTL is C0's copy.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/detector.sv``
     - a satellite's start clears the peak register and, through the list's
       ``peak_valid`` input, the list's candidate register, together with the
       list entries
   * - ``rtl/control_registers.sv``
     - OVERRUN is set from the trigger register's output against the busy
       flags of that cycle

After a satellite's last result word the resolver turns the ring of the
eight entries, the candidate register and the peak register for up to ten
more cycles, and the detector group's clock gate can stop it in that turn
when SEARCH_BUSY falls. The next satellite, in the same search or the next
one, may start while entries sit in the candidate or peak register. Clearing
both registers at the start keeps every entry of the previous satellite out
of the new list, wherever the ring stands. D0's own candidate list takes its
candidate register's input from the same port, so the one change covers it.

The capture accepts a trigger from the trigger register, against the busy
flags of that cycle. The flag now reads the same register and flags, so a
trigger is either accepted (a capture starts, OVERRUN unchanged) or ignored
and flagged, never both. ::

    set   = trigger & (capture_busy | search_busy)
    clear = write_access & (access_address == ADDRESS_STATUS) & access_write_data[3]

Neither change moves SEARCH_BUSY, which still falls within 20 clk_core
cycles of the acceptance of a search's last result word.

The metal ECOs
~~~~~~~~~~~~~~

``flow/eco_b0.tcl`` builds B0's three changes on A0's routed database, and
``flow/eco_list_overrun.tcl`` builds this patch on the routed databases of
C0, D0 and E0 (``make c0-metal``, ``d0-metal``, ``e0-metal``, stage folder
``metal``, from which the final files are taken). Both use the spare cell
procedures of ``flow/eco_spares.tcl``:

* the D input of ``u_detector.peak_valid`` and of
  ``u_detector.list.candidate_valid`` is ANDed with the complement of
  ``det_satellite_start`` by a spare NAND2 and INV each, beside the flop;
* in B0, the overrun flag's next state ``~reset & (trigger & busy | flag &
  ~clear)`` is built from spare cells beside the trigger register, from the
  trigger register's output, the two busy flops, the register bridge's held
  access and the core reset, with a spare scan flop for the flag;
* in C0, D0 and E0, synthesis forms the flag's set as an OA21 (D0) or OA211
  (C0, E0) of the two busy flags and the CONTROL write's decode. The ECO
  moves that gate's decode inputs to the trigger register's output through
  one spare inverter, so the flag keeps its flop, hold and clear logic, read
  path and scan position. Should a netlist have no such gate, the script
  builds the whole next state from spares, as for B0.

Only the changed nets are routed again, on M2 to M7. The records of each ECO
(spare cells used, routed nets, slack before and after) are in the run
record of the candidate list and overrun repair.

Changing the patch
------------------

Make the copy, edit the files under ``$(BUILD)/b0/src``, and write the patch
again from a fresh copy of the A0 files, one file at a time, with
``a/`` and ``b/`` labels so that it applies with ``-p1``::

    diff -u --label a/rtl/control_registers.sv --label b/rtl/control_registers.sv OLD NEW

A new file is diffed against ``/dev/null``. Run ``make b0-sources`` afterwards
to see that it applies. ``eco/list_overrun.patch`` is written the same way
against the copy in ``$(BUILD)/b0/src``, and must also apply to C0's and D0's
copies (``make c0-patched d0-patched``).

The layout change
-----------------

The B0 layout is not built from the B0 RTL. ``flow/eco_b0.tcl`` edits the
routed A0 database: it moves the tie bit's load to a spare tie-low net,
wires the overrun flag from spare cells that A0 placed and gates the D inputs
of the candidate and peak registers, then routes the changed nets again on M2
to M7. The specification's section on revisions
gives the logic. ::

    make b0-gds          # build/b0/eco, build/b0/final/nannygai_acq.gds
    make b0-compare      # layer comparison with A0's GDS
    make b0-signoff      # the own checks and the sign-off run of B0

The sign-off configuration ``signoff/nannygai_acq_b0.toml`` proves the B0
layout against the synthesized B0 RTL (``b0-patched-synth``) and the B0 RTL, and
freezes A0's placement, base layers, pins, outline, ports and clock tree.
``scripts/compare_layers.py`` compares the two GDS files: placed cells, their
drawings, and the wiring layer by layer. It fails when a layer below M1
differs.
