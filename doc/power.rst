Power plan of revision C0
=========================

Revision C0 carries B0's function at no more than 85 mW on the workload run
(the whole ``test=workload`` run of the bench, at TT), and no more than
29,900 nJ over that run. This plan says where A0's power goes, what C0
changes and why, and what each change is expected to save before any layout
of C0 exists.

Where A0's power goes
---------------------

The figures below come from the power check of A0's whole sign-off run
signoff-6 (``make signoff`` on a clean clone of commit 3532aa9, whose layout
the release builds reproduce exactly), tabled by
``scripts/power_breakdown.py``. The workload run takes 352.1 us; the check
reads the activity of every pin from it.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - total (``power_mw``)
     - 110.3
   * - SRAMs, fixed estimates of the configuration (``power.macro_mw``)
     - 34.0
   * - SRAMs, Liberty internal power on each clock edge
     - 39.4
   * - sequential cells
     - 20.3
   * - clock tree (buffers and the two clock gates)
     - 8.2
   * - combinational cells
     - 8.4
   * - of the instances: internal, switching, leakage
     - 61.3, 13.1, 1.9

The fixed 34.0 mW cannot change. The 39.4 mW can: each SRAM's Liberty view
charges about 1.35 pJ for a rising and a falling edge of its clock pin,
whether its chip enable is high or not, and every SRAM's clock runs nearly
all the time while the SRAMs are seldom accessed:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - mW each
     - clock pin runs
     - chip enable high
   * - 8 work banks
     - 2.79
     - 96.0%
     - 10.2%
   * - 2 replica spectrum memories
     - 2.78
     - 96.0%
     - 2.4%
   * - 2 capture memories
     - 2.89
     - 100%
     - 2.8%
   * - code store
     - 2.89
     - 100%
     - 0.01%
   * - twiddle table
     - 2.83
     - 96.0%
     - 61.1%

(The banks, the spectrum memories and the twiddle table sit behind the FFT
group's clock gate, which is closed for 4% of the run.)

By unit, after the SRAMs, the registers of the butterfly (3.7 mW), the bank
crossbar (3.6), the twiddle generator (3.3) and the detector (2.8) take the
most. The SRAM wrappers' read-data registers, 1,894 flip-flops clocked in
every cycle, take 2.5 mW.

What C0 changes
---------------

Step 1, SRAM clock gates (the reason for each change is the power check of
signoff-6 above):

- Each SRAM wrapper gets two clock gates (``clock_gate``, the ICG cell, test
  enable on ``scan_en``). The macro's gate is open in every cycle in which
  the macro is accessed (chip enable high) and in the cycle after a read, in
  which its read data is taken. The read-data register's gate is open in the
  cycle after a read. A one-bit register on the wrapper's free clock holds
  "read in the last cycle"; with no reset of its own, it is known from the
  first edge after reset, since the chip enables are reset.
- The wrappers keep their clocks as in A0 (the banks, the twiddle table and
  the spectrum memories behind the FFT group's gate; the capture and code
  memories on the core clock), so each gate opens only where A0's clock ran.
- Two gates and not one, so that the layout can clock the macro ahead of its
  pin registers (the macros' inputs need 50 ps of hold) while the read-data
  registers stay balanced with the rest of the tree. The macro's gate is
  hung on the register tree one level above its pin registers' leaf, as A0's
  macro buffer is, and sized up (``c0/flow/cts.tcl``).

Function: the macro's model sets its read data unknown on an edge with chip
enable low, and the read-data register takes the word on the edge after a
read; C0 removes edges only where chip enable is low and no word is taken,
so the read-data register holds the word where A0's took the unknown value.
The bench of revision B0, run on C0's RTL, passes (16 items, 88 s).

Estimate before layout, from signoff-6's figures:

.. list-table::
   :header-rows: 1

   * - part
     - A0 mW
     - C0 estimate mW
     - basis
   * - SRAM fixed estimates
     - 34.0
     - 34.0
     - the configuration's figures
   * - SRAM internal
     - 39.4
     - 4.5 to 8.2
     - each macro's power scaled by its new clock duty: chip enable alone,
       up to twice it (a read adds the next cycle), at most its old duty
   * - read-data registers
     - 2.5
     - 0.2
     - clocked only in the cycle after a read
   * - clock tree
     - 8.2
     - about 7.2
     - the leaves of the 1,894 read-data registers run behind their gates
   * - rest
     - 26.2
     - 26.2
     - unchanged
   * - total
     - 110.3
     - 72 to 76
     - 25,300 to 26,800 nJ over the same 352 us

Further steps, if step 1 misses either goal:

- Register groups whose enables are mostly low: the butterfly, the crossbar,
  the twiddle generator and the detector hold 10,073 registers without an
  enable; gate them where their data is held for several cycles.
- Data that toggles while unused: hold the butterfly's and multiplier's
  operands when their results are not taken.
- The tree's own power: fewer, larger leaf clusters where skew allows.

Each step is judged by the power check of a whole sign-off run of C0 and
recorded in ``runs/``.

Result of step 1
----------------

C0's whole sign-off run c0-signoff-5 (``make c0-signoff
SIGNOFF_FLAGS=--record`` on c0-layout-7, the layout of the flow as
committed; ``runs/c0_power.rst``) gives 73.9 mW and 26,021 nJ over 352.1 us
on the B0 bench's whole workload run, inside the estimate and under both
goals (85 mW and 29,900 nJ), which its goals check passes; the IR drop at
that power is 0.90% on VDD and 1.21% on VSS. No further step was needed for
power. Against A0's release run release-a0-2, in mW:

.. list-table::
   :header-rows: 1

   * - component
     - A0
     - C0
   * - total
     - 110.3
     - 73.9
   * - internal
     - 61.3
     - 26.5
   * - switching
     - 13.1
     - 11.6
   * - leakage
     - 1.87
     - 1.85
   * - clock
     - 8.2
     - 7.1
   * - sequential
     - 20.3
     - 17.8
   * - combinational
     - 8.4
     - 7.4
   * - macro
     - 73.4
     - 41.5

The SRAMs' internal power fell from 39.4 to 7.6 mW, the sequential power by
2.5 mW and the clock tree's by 1.1 mW. Energy fell from 38,831 to 26,021 nJ.
Before the lock named the B0 bench's run, the same figures came from probes
of the power check alone (c0-power-1 to c0-power-5); the last of them, on the
same layout, gave the same figures.
