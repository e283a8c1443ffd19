First sign-off pass
===================

The sign-off command ran its logic, timing, layout and deck groups on the
routed design of commit 15be318 (``--only logic,timing,layout,decks``). The
bench was not yet complete, so the function group was left out.

Passed: size, placement, structure, grid, equivalence with the synthesized
netlist, LVS, macros, parasitics, corners, power, routing, clocks and
exceptions. Functional setup and hold met at SS, TT and FF. Failed, with the
fix that followed:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - fix
   * - crossings
     - 1,038 crossings with no entry
     - the register port's synchronizers, reset synchronizers and held data
       listed with their schemes
   * - slack
     - hold/shift/FF -48.6 ps, 150 endpoints, on SI pins
     - hold repair in shift mode in a session of its own after the tree
   * - electrical
     - 9 hold buffers over the 320 ps slew limit at SS
     - repair_design after the repair of global routing
   * - ir
     - VDD 6.19%, VSS 6.32% (limit 3%)
     - see the power grid record
   * - constrained
     - clk_core to clk_reg unbounded at the first SI of chain 15
     - scan_in[15] and scan_out[15] timed against clk_reg
   * - sdc
     - scan ports in functional mode and every port in shift mode had delays
       that no limit entry gives
     - port budgets for those cases in the project's configuration
   * - rtl
     - 14,400 loops through ``u_bank_crossbar.result_group``, 561 registers
       unproved
     - the result group is written from its sources instead of through a
       run-time index
   * - drc
     - V6.S.1-2-3 (5,414) and M7.W.2 (8) in the grid's via arrays
     - see the power grid record

The DRC deck ran on 160 of 800 windows. Coverage, mutants, gate-level
simulation and the bench were not run in this pass.
