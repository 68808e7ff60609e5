Run 33: release 1.5 from a clean checkout
=========================================

A fresh clone of d70b631, with the lock beside it and an empty build
folder, ran ``make signoff`` once, uninterrupted (2 h 8 min 48 s, status
0). It rebuilt the frozen design, the kit update ECO, metal revision 1
and the two-lane derivative, and signed off all four with our own checks
on each. ``signoff run --release`` then ran on each on that build.

Verdicts
--------

::

    SIGNOFF OPEN longyan_ec (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN longyan_ec_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN longyan_ec_metal (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN longyan_ec_lanes2 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

All four are open on their die-area goal alone, which ``signoff/pending``
lists::

    fail die_area_um2: 5.7924e+06 (at most 5.6e+06)
    fail die_area_um2: 4.4024e+06 (at most 3.89e+06)

The record check compared every figure with ``runs/signoff.csv`` and
passed on all four, the derivative's against the row that run 32 wrote.
Our own checks passed on each, with the starting utilization open on
both products (47.3% and 38.2% by the floorplan check) and the
derivative's outline:

- floorplan and scan checks: 8 passed on the four-lane design, 7 on the
  derivative, the rest pending
- scan shift through every chain of the frozen, ECO, metal revision and
  derivative netlists, the four-state reset check of both RTLs, SRAM pin
  slew, the timing models against flat timing, the kit update's views
  and the ECO's count
- spares: 190.2 um and 160.8 um from the farthest logic cell to a full
  cluster, against 200 and 190 um
- no banned cell in the derivative's synthesized and routed netlists or
  its DEF

The derivative's final DEF equals that of run 32's build after the
header (``scripts/def_body.py``, 1,757,270 lines), and its figures are the
same (setup +0.451 ns at ss, hold +0.021 ns at ff, 161 mW, IR
drop 0.095%, port skew 0.193 ns, clk insertion 3.11 ns at ss).

Base layers
-----------

``make base-compare BASE_REFERENCE=`` the build folder of run 30 (the
clean build of 0855859), on this build::

    PASS DEF body: .../build/layout/longyan_ec.final.def equals .../build/layout/longyan_ec.final.def after the header (2,267,662 lines, sha256 7d9759c1b98e9660)
    PASS DEF body: build/eco/longyan_ec_eco.def equals .../build/eco/longyan_ec_eco.def after the header (2,269,837 lines, sha256 b7212b1d47b543d2)
    PASS DEF body: build/metal/longyan_ec_metal.def equals .../build/metal/longyan_ec_metal.def after the header (2,282,615 lines, sha256 6d84922f5f9ca2ca)
    GDS layers differ: none of 52
    GDS layers differ: none of 52
    GDS layers differ: none of 52

The frozen, kit-update and metal revision 1 databases are release
1.4.1's, through every change that the derivative made to the shared
scripts.

Release runs
------------

``signoff run --release`` on the same build, one run at a time::

    SIGNOFF FAIL longyan_ec (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_metal (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_lanes2 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Each failed on the die-area goal alone, which the release bars do not
allow to stay open. The runs took 24 min 45 s, 26 min 0 s, 26 min 48 s and
21 min 37 s.

CI
--

CI ran ``.ci/run`` in a clean clone of f3987e9 with an empty HOME, both
products' lists side by side: 27 of 27 steps in 17 min 59 s. The commits
from f3987e9 to d70b631 changed documents, the spare report's search and
the derivative's targets comment.
