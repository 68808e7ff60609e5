Run 12: first routed layout, clock pin slew
===========================================

Database of run 11 through detailed routing, fill, the final report and the
GDS merge, 8 threads. The whole flow from floorplan to GDS took 2 min 14 s.
Sign-off ran its slack, electrical and clocks checks on the final DEF.

Detailed routing started from 2,800 violations and reached none after five
rounds, in 11 s. Antenna violations on the detailed routes were cured with
metal jumpers and diodes, and check_antennas then found none.

Sign-off passed slack and electrical and failed clocks::

    PASS  slack        45 of 45 items passed, 164 s
    FAIL  clocks       14 of 16 items passed, 314 s
            fail slew/func/tt_025C_1v80: 163.05 ps (at most 150), u_analysis.u_coef.p1_rdata[29]$_DFFE_PP_/CLK; 13 of 13105 pins over
    figures: period_ns=9.389 setup_slack_ns=0.24646 hold_slack_ns=0.087515

Cause
-----

The 13 pins are the capture flops of coef's read port. Their leaf also
drove the clock pins of coef and fft_a's read ports, hung there in run 10,
and the two pins' wires slowed its edge. Six more SRAM clock pins, more than
200 um from any leaf, had a clkbuf_4 of their own and reached 300 ps at tt,
which the register check does not count.

Fix
---

Each SRAM clock pin now gets a copy of the nearest leaf driver, fed from
that leaf's input net and standing beside it, and drives the pin alone
(``flow/post_cts.tcl``). The leaves keep their own loads.

.. list-table::
   :header-rows: 1

   * - Figure (tt)
     - Pins on leaves
     - Leaf copies (run 13)
   * - Worst register clock pin slew
     - 163 ps
     - 112 ps
   * - Worst SRAM clock pin slew
     - 303 ps
     - 112 ps (coef's read port)

The SRAM figures come from our own read of the final DEF at tt, with the
kit's nominal Calibre rules; the register figures are sign-off's.
