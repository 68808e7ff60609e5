Run 02: compact floorplan for 56% starting utilization
======================================================

Same netlist as run 01. A trial floorplan (not adopted, run on copies of the
layout scripts) put six turned columns on the north and south edges
(dl_rx and dl_ref in column 0, the lanes in columns 1 to 4, ovl and fft_s in
column 5) and coef and fft_a unturned in the west end of the band. Die
2888.80 x 1928.48 um (5.571 mm2), 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact
     - Run 01
   * - Starting utilization
     - 56.0%
     - 36.8%
   * - Setup WNS / TNS at ss after placement
     - -1.04 / -135.5 ns
     - -0.09 / -0.33 ns
   * - WNS / TNS after trial global route
     - -1.88 / -600.7 ns
     - -0.64 / -53.7 ns
   * - Global-route overflow (met1 to met4)
     - 20,197
     - 43
   * - Worst gcell
     - 441%
     - 108%

The SRAMs cover 67% of that core and block met1 to met4, so every wire
passes through 1.67 mm2. coef and fft_a fill the band under columns 0 and 1
and push the analysis and lane 0 logic east: lane 0's capture flops sit
beside hist0 at x = 920 um while its multipliers were placed at 1450 to
1670 um. Letting cells into the column gaps (10 um soft blockages, or none)
raised the overflow to 31,828 and 71,094.

We keep the planned floorplan. The starting utilization stays open at
36.8% in ``signoff/pending``. With 14 SRAMs routed over on met1 to met4, we
found no arrangement at 56% that leaves the band room to route.
