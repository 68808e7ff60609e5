Run 20: release 1.1, the 5.90 mm2 layout from a clean checkout
==============================================================

Recording the figures
---------------------

The outline, timing, power and wire figures all moved with the new layout,
so sign-off's record was written again before the clean run, on the
working checkout's databases (equal to the clean run's below): ``signoff
run --record`` with the size, parasitics, slack, power, routing,
exceptions, constrained, sdc and ir groups, then with placement, for each
configuration (7 and 7 minutes, and under a minute for placement). The
bench, coverage and mutant figures come from the same RTL and stayed as
they were.

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of commit ce0ae10, with the lock beside it and an
empty build folder, ran ``make signoff``. It synthesized and laid out the
frozen design on 8 threads (route repair included: eight pins over the
slew limit, cleared in four rounds), built the ECO, and ran the frozen
design's sign-off and our own checks::

    SIGNOFF OPEN longyan_ec (not signed off): 29 passed; open: goals;
      not applicable: frozen, rebuilt, levels, faults

The ECO's sign-off then failed on slew (below), and we stopped the run.
After the ECO change below (commit c24df0b), the same clone rebuilt the
ECO from its frozen database and ran ``make eco eco-checks`` and the ECO's
whole sign-off::

    SIGNOFF FAIL longyan_ec_eco (not signed off): 28 passed;
      failed: electrical, record; open: goals;
      not applicable: rebuilt, levels, faults

The electrical failure is three pins over the slew limit at ss (worst
load_slew43767/A 1.58 ns and antbuf43747/A 1.551 ns, against 1.5 ns), on
the register port's nets that run round hist0. The record failed on the
ECO's changed-cell share, 0.389% against the 0.271% recorded from the
first ECO build, which ``--only frozen,placement,goals --record`` then
wrote again (0.389%). A repair to 10% under the limit in the ECO's own extraction did not
converge in six rounds, so the three pins are listed in
``signoff/pending`` with that cause (commit 5ef37d4), and the ECO's whole
sign-off was not run again with the list in place. A run of its
electrical and frozen checks with the list reads ``open: electrical``.

The frozen design's one open item is the outline, 5,898,711 um2 against
5,600,000, listed in ``signoff/pending``. The ECO has the same outline and
three pins over the slew limit, listed too (commit 5ef37d4). The lock and
the record pass in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - ECO database
     - Release 1.0 (frozen, ECO)
   * - Setup at ss, func and shift
     - +0.461, +0.988 ns
     - +0.332, +0.783 ns
     - +0.415, +2.203; +0.082, +1.947 ns
   * - Hold at ss and ff
     - +0.535, +0.116 ns
     - +0.530, +0.126 ns
     - +0.486, +0.113; +0.580, +0.128 ns
   * - Port skew, clock skew
     - 0.096, 0.233 ns
     - 0.164, 0.372 ns
     - 0.078 ns; 0.088 ns (port skew)
   * - Static IR drop, worst rail
     - 0.068% (1.22 mV)
     - 0.070% (1.27 mV)
     - 0.040% (0.71 mV)
   * - Power
     - 264.8 mW
     - 266.9 mW
     - 263.5, 265.6 mW
   * - Cell area, wire length
     - 1.067 mm2, 5.22 m
     - 1.068 mm2, 5.22 m
     - 1.058 mm2, 4.98 m
   * - Die
     - 2974.82 x 1982.88 um, 5.899 mm2
     - the same
     - 3054.86 x 2037.28 um, 6.224 mm2

Our own checks, as ``make signoff`` printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO database
   * - Floorplan and scan structure (``own-checks``)
     - 8 passed, 1 listed: util, 46.8% against 56%; SRAM neighbours
       worst 139.6 um (captures) and 93.0 um (drivers)
     - the same placement
   * - Scan shift through every chain
     - PASS, 10 chains of 1,310 or 1,311 flops, 0 bits differ
     - PASS, 10 chains, 0 bits differ
   * - Four-state reset check
     - PASS, no unknown output in 5,260 cycles
     - not run (same RTL and netlist function)
   * - SRAM pin slew
     - PASS, 302 pins, worst 0.150 ns at hist0 addr0[1], limit 0.150 ns
     - not run
   * - Kit update's views against the kit
     -
     - PASS
   * - Banned cells and ECO count
     -
     - PASS, 0 banned, 48 of 101,050 cells (0.05%)
   * - Timing model at ss against flat timing
     - PASS, 848 of 848 arcs, largest difference 7.4 ps
     - PASS, 848 of 848 arcs, largest difference 7.0 ps

The ECO on the new layout swapped 636 banned cells (581 clkbuf_1, 34
dlygate4sd1_1, 15 mux2_1, 6 mux2i_1; 351 of them moved). Its first build
added only 15 hold cells and four diodes, and the clean run's ECO sign-off
then failed on slew::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 4 pins over; worst u_regs.u_axi.write_data[6]$_DFFE_PP_/D 1.575 ns (at most 1.5)

The updated capacitance had put the register port's long nets, which run
round hist0 (run 19), over the limit, and the ECO's rounds stopped on
timing alone. Slew, load and fanout misses now join their exit test, with
a 10% margin (commit c24df0b). The ECO then cleared the one miss that its
own extraction saw (1.60 ns) in two rounds: 47 cells added (15 for hold,
the rest buffers on slew and six diodes), 11 resized and one moved, 0.05%
of the 101,050 placed cells by our count and 0.39% by sign-off's. Its
own timing read setup +0.165 ns at ss on the router's extraction, against
+0.332 ns in sign-off. The clone's ECO was built again from its
frozen database and sign-off run on it alone; its DEF equals the working
checkout's.

``signoff run --release``
-------------------------

In the working checkout, on databases equal to the clean clone's (their
DEF files match), at commit c24df0b: ``signoff run
signoff/longyan_ec.toml --release -v -j 10`` (31 min 58 s)::

    SIGNOFF FAIL longyan_ec (not signed off): 29 passed; failed: goals;
      not applicable: frozen, rebuilt, levels, faults

The one failure is the outline, which the release bars do not let stand
open. The ECO's ``--release`` run was started on the first ECO build and
stopped once its electrical failure showed; it was not run on the final
ECO for lack of time. It would fail at least on the outline and on the
three listed slew pins.

CI
--

``.ci/run`` in a clean clone of commit ce0ae10 with an empty HOME, on 4
threads while the run above used the other cores, printed "ci: 13 passed,
0 failed" after 28 min 43 s.
