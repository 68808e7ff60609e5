Run 22: release 1.2, the 5.85 mm2 layout from a clean checkout
===============================================================

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of commit fbbab5a, with the lock beside it and an empty
build folder, ran ``make signoff`` without a stop in 77 min 41 s and ended with status 0. It
synthesized and laid out the frozen design on 8 threads (route repair:
nothing to repair), built the ECO on the updated kit, and ran both whole
sign-offs with our own checks on each::

    SIGNOFF OPEN longyan_ec (not signed off): 29 passed; open: goals;
      not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN longyan_ec_eco (not signed off): 30 passed; open: goals;
      not applicable: rebuilt, levels, faults

The databases equal those of run 21's working build (the same figures in
every item that sign-off records, and the record check passes). The one
open item of each is the outline, 5,849,911 um2 against 5,600,000, listed
in ``signoff/pending``. The ECO's slew rows of release 1.1 are gone: its
electrical check finds no pin over a limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - ECO database
     - Release 1.1 (frozen, ECO)
   * - Setup at ss, func and shift
     - +0.406, +2.020 ns
     - +0.257, +1.587 ns
     - +0.461, +0.988; +0.332, +0.783 ns
   * - Hold at ss and ff
     - +0.453, +0.114 ns
     - +0.540, +0.135 ns
     - +0.535, +0.116; +0.530, +0.126 ns
   * - Port skew, clock skew
     - 0.150, 0.311 ns
     - 0.125, 0.355 ns
     - 0.096, 0.233; 0.164, 0.372 ns
   * - Mean clock insertion at ss, clk
     - 4.54 ns
     - 4.68 ns
     - 3.10 ns
   * - Static IR drop, VDD and VSS
     - 0.081% (1.46 mV), 0.069% (1.24 mV)
     - 0.083% (1.50 mV) worst
     - 0.068% (1.22 mV) worst
   * - Power
     - 265.2 mW
     - 267.3 mW
     - 264.8, 266.9 mW
   * - Cell area, wire length
     - 1.053 mm2, 4.95 m
     - 1.054 mm2, 4.95 m
     - 1.067 mm2, 5.22 m
   * - Die
     - 2962.40 x 1974.72 um, 5.850 mm2
     - the same
     - 2974.82 x 1982.88 um, 5.899 mm2

Our own checks, as ``make signoff`` printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO database
   * - Floorplan and scan structure (``own-checks``)
     - 8 passed, 1 listed: util, 47.4% against 56%; SRAM neighbours
       worst 15.6 um (captures) and 14.2 um (drivers)
     - the same placement
   * - Scan shift through every chain
     - PASS, 10 chains of 1,310 or 1,311 flops, 0 bits differ
     - PASS, 10 chains, 0 bits differ
   * - Four-state reset check
     - PASS, no unknown output in 5,260 cycles
     - not run (same RTL and netlist function)
   * - SRAM pin slew
     - PASS
     - not run
   * - Kit update's views against the kit
     -
     - PASS
   * - Banned cells and ECO count
     -
     - PASS, 0 banned, 38 of 99,045 cells (0.04%)
   * - Timing model at ss against flat timing
     - PASS, 848 of 848 arcs
     - PASS, 848 of 848 arcs, largest difference 9.0 ps

The ECO swapped 797 banned cells (702 clkbuf_1, 76 dlygate4sd1_1, 15
mux2_1, 4 mux2i_1), resized 12 others, added 37 (30 for hold, 4 diodes)
and moved one; its own extraction read setup +0.156 ns and no slew, load or
fanout miss after one round.

``signoff run --release``
-------------------------

On the same build, ``signoff run --release -v -j 12`` on each
configuration, one after the other (frozen 33 min 21 s, ECO 36 min 14 s)::

    SIGNOFF FAIL longyan_ec (not signed off): 29 passed; failed: goals;
      not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_eco (not signed off): 30 passed; failed: goals;
      not applicable: rebuilt, levels, faults

The release bars do not let the outline stand open, so both fail on it
alone.

Views and CI
------------

``make views`` and ``make views-eco`` in the working checkout wrote the
hand-off views of both databases from run 21's build, which equals this
one, and the pin table and integration notes follow them. The timing
models pass against flat timing at all three corners (largest difference
9.0 ps at ss). ``.ci/run`` in a clean clone of commit 78ef8bb with an
empty HOME, on 4 threads beside the run above, printed "ci: 13 passed, 0
failed" after 21 min 9 s.

Not done
--------

- The clock tree of this layout is 1.4 ns longer at ss than release 1.1's
  (specification, Clock tree); we did not find why the tree builder chose
  it, and did not try to change it in this release.
- No lane is guided (run 21).
