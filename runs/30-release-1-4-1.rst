Run 30: release 1.4.1 from a clean checkout
===========================================

A fresh clone of 0855859, with the lock beside it and an empty build
folder, ran ``make signoff`` once, uninterrupted, on eight threads
(1 h 35 min 40 s, status 0). It rebuilt the frozen design, the kit
update ECO and metal revision 1 (edit 10 of run 29) and signed off all
three with our own checks.

Verdicts
--------

::

    SIGNOFF OPEN longyan_ec (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN longyan_ec_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN longyan_ec_metal (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

All three are open on the outline alone::

    fail die_area_um2: 5.7924e+06 (at most 5.6e+06) [open: 5,792,385 um2 against 5,600,000: the metal revision keeps the kit-update database's outline, ...]

The metal revision's record check compares its figures with the row
that run 29 wrote from edit 7 (``record 19 of 19 items passed``).

Base layers
-----------

``make base-compare BASE_REFERENCE=`` the build folder of run 28 (the
clean build of 0ff0c02), on this build::

    PASS DEF body: .../build/layout/longyan_ec.final.def equals .../build/layout/longyan_ec.final.def after the header (2,267,662 lines, sha256 7d9759c1b98e9660)
    PASS DEF body: build/eco/longyan_ec_eco.def equals .../build/eco/longyan_ec_eco.def after the header (2,269,837 lines, sha256 b7212b1d47b543d2)
    GDS layers differ: none of 52
    GDS layers differ: none of 52

The frozen and kit-update databases are release 1.4's. The same GDS
comparison of the frozen GDS against the ECO's, with no layer allowed,
failed as it must (25 of 52 layers differ). The metal revision's DEF
equals that of run 29's edit 10 after the header, so the record and
picture of run 29 describe this build.

Our own checks
--------------

On the frozen design and the ECO as in run 28: outline, keep-outs, pin
sides, routing layers, chains (10 chains of 1310 or 1311 flops), the
scan shift (``SCAN PASS``), the four-state reset check, the SRAM pin
slew, the timing models, the ECO count and ``make spares``; all pass but
the listed starting utilization (47.3%). On the metal revision: the GDS
layer comparison with the ECO's (8 of 52 layers changed: mcon, met1 to
met4, via to via3, all allowed), the changed model's tests, ``make
spares`` against the kit-update DEF and the scan shift through all ten
chains (``SCAN PASS``), chains 1 and 8 each holding one used spare flop
(1,312 and 1,311 flops). Spares used by kind::

    kind      base   used   left
    nand2      194     22    172
    nor2       194     22    172
    inv        194     17    177
    a21oi       97      6     91
    o21ai       97     12     85
    mux2        97     10     87
    buf         97      9     88
    dff         97      2     95
    diode       97      0     97

The metal revision's hand-off views were written into
``build/handoff/longyan_ec_metal``: GDS, LEF, Liberty and SPEF at ss, tt
and ff, the netlist, the SDC of each mode, the pin and strap tables.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Metal revision 1
     - Release 1.4 metal revision (run 28)
   * - Setup at ss, func / shift
     - +0.502 / +1.915 ns
     - +0.363 / +1.757 ns
     - +0.362 / +1.748 ns
     - -2.345 / +1.756 ns
   * - Hold at ss / ff
     - +0.495 / +0.107 ns
     - +0.499 / +0.138 ns
     - +0.499 / +0.137 ns
     - +0.499 / +0.137 ns
   * - Power on the workload
     - 213.1 mW
     - 215.0 mW
     - 215.1 mW
     - 215.2 mW
   * - clk mean insertion at ss
     - 3.469 ns
     - 3.535 ns
     - 3.537 ns
     - 3.541 ns
   * - Clock skew, port skew
     - 0.227, 0.066 ns
     - 0.277, 0.074 ns
     - 0.281, 0.073 ns
     - 0.312, 0.075 ns
   * - IR drop
     - 0.117% (2.10 mV)
     - 0.119% (2.14 mV)
     - 0.119% (2.14 mV)
     - 0.119% (2.14 mV)
   * - Slew and load over, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
     - 63 and 15 pins, 30 nets
   * - Nets rerouted (sign-off's count), cells changed
     -
     - 2,119; 37 added, 450 moved, 914 resized
     - 722; none
     - 1,465; none

The metal revision's insertion delay stays within 0.002 ns of the
kit-update database's. Mutants on its changed RTL: 93.3% (85% in
control logic), the survivors of ``tb/README.rst``.

Release runs
------------

``signoff run --release`` on the same build, one configuration after
another::

    SIGNOFF FAIL longyan_ec (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_metal (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

All three fail on the outline alone, which a release run may not leave
open (23 min 46 s, 23 min 20 s and 23 min 11 s).

CI
--

``.ci/run`` in a clean clone of 0855859, with an empty HOME, beside
``make signoff``: ``ci: 15 passed, 0 failed`` in 20 min 24 s.
