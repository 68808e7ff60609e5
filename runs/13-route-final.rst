Run 13: routed layout with leaf copies on the SRAM clocks
=========================================================

The flow of commit 06cf715 from floorplan to GDS (``make finish``), 8
threads, 2 min 7 s. Sign-off then ran its layout and timing checks on
``build/layout/longyan_ec.final.def`` (6.5 min for eight checks)::

    PASS  grid         7 of 7 items passed, 58 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 133 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8
    PASS  macros       11 of 11 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 227 s
    PASS  slack        45 of 45 items passed, 227 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  clocks       16 of 16 items passed, 380 s
    figures: die_area_um2=6.5323e+06 core_area_um2=6.4754e+06 cell_area_um2=1.0008e+06 wire_length_um=4.5476e+06 period_ns=9.389 setup_slack_ns=0.24797 hold_slack_ns=0.081785

Timing
------

Sign-off's worst slack in each mode and corner, with extracted parasitics
and 5% OCV (ns). Every TNS is 0. SRAM paths are estimates, because their
views are typical only.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss 100C 1.60 V
     - +0.248
     - +0.448
   * - func
     - tt 25C 1.80 V
     - +2.557
     - +0.222
   * - func
     - ff -40C 1.95 V
     - +3.222
     - +0.082
   * - shift
     - ss 100C 1.60 V
     - +1.438
     - +0.536
   * - shift
     - tt 25C 1.80 V
     - +5.069
     - +0.241
   * - shift
     - ff -40C 1.95 V
     - +6.565
     - +0.082

The flow's own final report, from its extraction with both corners loaded,
read setup +0.230 ns and hold +0.131 ns, so it reads hold about 50 ps better
than sign-off; the hold margin of 0.15 ns covers that.

Clock tree
----------

``make clock-latency`` on the final DEF, extracted with the kit's Calibre
rules (maximum at ss, minimum at ff), in ns. The shift mode gives the same
figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - Count
     - Min
     - Mean
     - Max
     - Spread
   * - ss
     - clk registers
     - 12,924
     - 2.856
     - 2.917
     - 3.055
     - 0.199
   * - ss
     - clk SRAM pins
     - 28
     - 2.818
     - 2.876
     - 2.948
     - 0.130
   * - ss
     - aclk registers
     - 179
     - 3.011
     - 3.019
     - 3.032
     - 0.020
   * - ff
     - clk registers
     - 12,924
     - 1.015
     - 1.079
     - 1.123
     - 0.108
   * - ff
     - clk SRAM pins
     - 28
     - 1.037
     - 1.058
     - 1.083
     - 0.047
   * - ff
     - aclk registers
     - 179
     - 1.112
     - 1.115
     - 1.119
     - 0.007

Sign-off's clock figures: skew 0.223 ns, port skew 0.128 ns, worst clock pin
slew 112 ps at tt.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow, derated capacity
     - 38 edges, one track each, no edge without free tracks
   * - Router violations
     - 0 (2,812 after the first round, 0 after the fifth)
   * - Antenna violations after routing
     - 0, with 151 diodes and 920 metal jumpers in the final layout
   * - Wire length
     - 4.55 m, 807,781 vias
   * - Cell area (no fill or taps)
     - 1,000,806 um2

DRC and LVS
-----------

A second sign-off run took the GDS (``build/layout/longyan_ec.gds``, pins
copied to the drawing datatype) through DRC and LVS::

    PASS  lvs          11 of 11 items passed, 974 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed, 1781 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked

What remains
------------

- Sign-off's antenna check does not see the SRAM inputs, because
  ``signoff/longyan_ec.toml`` names the kit's LEF for the macros and not the
  run-time copy with antenna gate area that the flow routes against.
- Metal density was not checked, and the flow adds no metal fill.
- Power and IR drop, which need the testbench's workload, and the checks of
  function, equivalence and constraints were not run here.
