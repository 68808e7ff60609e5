Run 28: release 1.4 from a clean checkout
=========================================

A fresh clone of 0ff0c02, with the lock beside it and an empty build
folder, ran ``make signoff`` once, uninterrupted, on eight threads. The
frozen layout and its ECO came out identical to run 26's adopted build
(the final DEF is the same apart from its header), and the metal revision
was built from the patches as run 27 describes, with the flow as
committed then (new nets on met1 and met2 first, antennas left to the
repair).

Verdicts
--------

::

    SIGNOFF OPEN longyan_ec (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN longyan_ec_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_metal (not signed off): 26 passed; failed: antenna, slack, electrical, goals, record; not applicable: rebuilt, levels, faults

The run took 2 h 16 min (8,182 s) and ended with status 2, as it must
while any configuration is not signed off. The metal revision's failures,
from its report::

    fail nets: 30 nets break an antenna rule: gen_lane[3].u_lane._00170_ on met3 at
      sram_drive_gen_lane_3_u_lane_u_taps_u_macro_din0_4_/A (ratio 465.96, at most 400.00), ...
    fail slew/func/ss_100C_1v60: 63 pins over; worst sram_drive_gen_lane_3_u_lane_u_hist_u_macro_din0_29_/A
      2.805 ns (at most 1.5), spare_c78_nor2_1/B 2.42 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 15 pins over; worst u_synthesis.tx_data[6]$_DFF_PN0_/Q 187.6 fF (at most 115.4)
    fail setup/func/ss_100C_1v60: -2.3448 ns (at least 0), u_synthesis.tx_data[2]$_DFF_PN0_/Q to
      spare_c67_dff_0/D; 1 of 30619 endpoints miss, by 2.345 ns in all
    fail die_area_um2: 5.7924e+06 (at most 5.6e+06)
    error run: runs/signoff.csv has no row for longyan_ec_metal: run once with --record, and commit it

The outline row and the metal revision's other rows were added to
``signoff/pending`` after the release commit (d4430ce and the commit of
this record), so the release run read the outline as a failure. The
record was not made, because the figures will move with a fix.

Our own checks on the frozen design pass but the listed starting
utilization (47.3%): outline, macro orientation, keep-outs, pin sides,
routing layers, SRAM neighbours, scan chains (10 chains of 1310 or 1311
flops), the scan shift through all ten chains of the routed netlist
(``SCAN PASS``), the four-state reset check (``XPROP PASS``), the SRAM
pin slew, the timing models at three corners and ``make spares``
(``PASS spares``). On the ECO: the kit update's views, the ECO count
(0.05% added, removed or moved, 0.48% with the moved swaps), its timing
model, the scan shift of its netlist and ``make spares`` against the
frozen DEF (no spare used, swapped or moved). On the metal revision: the frozen check holds the base layers,
pins, pin order, outline and ports (5 of 5), with 0 cells added, removed,
moved or resized and 1,465 nets rerouted; equivalence with the changed
RTL's netlist and the RTL check pass; the GDS layer comparison finds 8 of
52 layers changed (mcon, met1 to met4, via to via3), all of them allowed;
the changed model's tests pass; ``make spares`` against the kit-update
DEF finds 110 spares used (nand2 31, nor2 30, inv 6, a21oi 3, o21ai 4,
mux2 1, buf 19, dff 1, diode 15) and at least half of each kind left;
the scan shift passes through all ten chains, chain 7 now holding the
used spare flop (1,311 flops). ``28-metal-changes.png`` shows the used
spares and the 178 nets whose pins changed (54 mm of wire).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Metal revision 1
     - Release 1.3 (frozen, ECO)
   * - Setup at ss, func / shift
     - +0.502 / +1.915 ns
     - +0.363 / +1.757 ns
     - -2.345 / +1.756 ns
     - +0.487 / +1.697, +0.356 / +1.494 ns
   * - Hold at ss / ff
     - +0.495 / +0.107 ns
     - +0.499 / +0.138 ns
     - +0.499 / +0.137 ns
     - +0.498 / +0.116, +0.492 / +0.136 ns
   * - Power on the workload
     - 213.1 mW
     - 215.0 mW
     - 215.2 mW
     - 213.1, 215.1 mW
   * - clk mean insertion at ss
     - 3.469 ns
     - 3.535 ns
     - 3.541 ns
     - 3.428, 3.534 ns
   * - Clock skew, port skew
     - 0.227, 0.066 ns
     - 0.277, 0.074 ns
     - 0.312, 0.075 ns
     - 0.278 / 0.103, 0.278 / 0.109 ns
   * - IR drop
     - 0.117% (2.10 mV)
     - 0.119% (2.14 mV)
     - 0.119% (2.14 mV)
     - 0.081%, 0.083%
   * - Cell area
     - 1.027 mm2
     - 1.028 mm2
     - 1.028 mm2
     - 1.004, 1.005 mm2

The IR drop rose from 0.081% to 0.117% with the same grid. We did not
look into why; it stays far below the block's 1% share.

Release runs
------------

``signoff run --release`` on the same build, one configuration after
another, the metal revision's beside the ECO's::

    SIGNOFF FAIL longyan_ec (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_metal (not signed off): 26 passed; failed: antenna, slack, electrical, goals, record; not applicable: rebuilt, levels, faults

The frozen design and the ECO fail on the outline alone (28 min 6 s and
28 min 11 s), the metal revision on the same items as in ``make
signoff`` (28 min 10 s). A first ECO release run was stopped after a few
minutes so as not to run beside the metal revision's sign-off inside
``make signoff``, and started again after it.

CI
--

``.ci/run`` in a clean clone of 1ef93ed (the release commit with the
metal revision's function checks making the updated kit's views first),
with an empty HOME and four threads, beside this run: ``ci: 15 passed,
0 failed`` in 25 min 48 s. The first CI run, on 0ff0c02, stopped at the
metal revision's function checks, whose configuration names the updated
kit's Liberty, which CI had not made yet.
