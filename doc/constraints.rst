Constraints
===========

The block is timed in two modes, each with its own SDC in ``constraints/``:
functional (``func.sdc``) and scan shift (``shift.sdc``). Times are in ps and
loads in fF, the units of the ASAP7 libraries. Both files source the sign-off
command's SDC procedures, which turn ``at_mean_arrival`` into a reference pin once
the clock tree is built, so that port budgets count from the mean clock
arrival at the registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty (setup, hold)
   * - clk_core
     - 976.5625 ps
     - 10 ns
     - 30 ps, 8 ps
   * - clk_reg
     - 7,812.5 ps
     - 10 ns
     - 30 ps, 8 ps

Cells and nets carry 5% derates early and late. The SRAM macros have a
typical view only and carry 10%.

Port budgets
------------

The functional budgets are the specification's (interface specification,
Ports; integration notes, Timing budgets). The scan ports get 200 ps in
functional mode, where they only keep the chains' ends constrained. In shift
mode every port gets 2 ns of tester time against its own clock. Chains 0 to
14 and their scan ports belong to clk_core, and chain 15 to clk_reg.

Exceptions
----------

Each exception below stands in the SDC with its reason above it.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason and proof
   * - ``set_case_analysis`` on scan_en and test_mode
     - both
     - The chip ties both low in functional use and drives both high while
       shifting.
   * - ``set_false_path -to`` every scan flop's SI pin
     - func
     - Proof: each scan flop is an SDFHx1, whose next state is
       ``SE ? SI : D`` by its Liberty function. Every SE pin follows the
       scan_en port through buffers and an even number of inverters, or is
       tied low (spare flops), which ``make check-scan-enable`` proves on the
       routed netlist (``b0-check-scan-enable`` for B0). With
       ``CHECK_FAULT=1`` the script first moves one SE pin onto the test_mode
       net, and it then fails and names that flop. scan_en is held at 0
       by the case analysis of this mode, so SI never reaches a flop's
       state and no path that ends at SI can be sensitized. The library's SI
       checks carry no condition on SE, which is why they are cut by hand.
       Shift mode times these paths in full, and the flow repairs their hold
       in a session of its own.
   * - ``set_max_delay -ignore_clock_latency`` of one core period and
       ``set_false_path -hold`` between clk_core and clk_reg
     - both
     - The register port's request and acknowledge levels cross through
       two-flop synchronizers, and address, write data and read data are held
       while their level is up, so they are sampled at least two cycles after
       they settle. The bound keeps every crossing wire within one core
       period.
   * - ``set_max_delay`` and ``set_false_path -hold`` from rst_core_n and
       rst_reg_n
     - func
     - Each reset port reaches only the first stage of its synchronizer.

The sign-off command lists the clock-domain crossings with their schemes in
``signoff/nannygai_acq.toml``.

Revision D0
-----------

D0 has SDC files of its own, ``d0/constraints/func.sdc`` and
``d0/constraints/shift.sdc``, so that the files that the released revisions'
digests hold stay as they are. They are C0's constraints with clk_core at
813.802 ps in mode func (1.2288 GHz); uncertainty, derates, port budgets in
ns and the shift mode's clocks are unchanged. The crossing bound between
clk_core and clk_reg and the bound from the reset ports stay at 976.5625 ps,
restated in ns: the register port's handshake samples the held address and
data two cycles after they settle in either clock, and a reset port reaches
only the first stage of its synchronizer, so neither depends on the core
period. The exceptions are C0's with the same reasons and proofs; the
false path to the SI pins is proved on D0's routed netlist by
``make d0-check-scan-enable`` (15,235 scan flops: 14,831 SE pins from
scan_en, 404 tied low).

Revision E0
-----------

E0 reads C0's constraints, ``constraints/func.sdc`` and
``constraints/shift.sdc``, unchanged: the same clocks, uncertainty, derates,
port budgets and exceptions, with the same reasons and proofs. The port
budgets count from E0's own mean clock arrival, so E0's smaller outline
changes none of them. The false path to the SI pins is proved on E0's
routed netlist by ``make e0-check-scan-enable`` (14,451 scan flops: 14,091
SE pins from scan_en, 360 tied low).
