Run 01: first synthesis and placement at full size
==================================================

Netlist from synthesis at LANES = 4 (commit f560fc8), placed on the
planned floorplan by ``make floorplan place`` (commit ea94a6e), 8 threads,
slow corner (ss, 1.60 V, 100 C) with the full SDC, scan flops swapped in
and ten chains stitched. Clocks are ideal at this stage.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - SRAMs
     - Cell area (um2)
   * - 2
     - 57,195
     - 10,290
     - 10
     - 614,567
   * - 3
     - 71,294
     - 11,696
     - 12
     - 738,063
   * - 4
     - 82,952
     - 13,103
     - 14
     - 853,261

Every RTL register is kept (the synthesis script's keep policy). LANES = 4
comes nearest to 90,000 and is the setting we build. The count is before
layout buffers, the clock tree and the scan swap.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3106.84 x 2075.36 um, 6.448 mm2, 1.497:1
   * - Cells after the scan swap
     - 0.935 mm2
   * - Starting utilization
     - 36.8% (target 56%)
   * - Setup WNS / TNS at ss
     - -0.09 ns / -0.33 ns (limit -0.47 ns)
   * - Trial global route
     - 43 gcell edges over the adjusted capacity, all with free tracks
   * - Scan
     - 13,103 flops in 10 chains of 1310 to 1311
   * - Capture flops / address drivers
     - 480 within 23.0 um, 196 within 20.8 um of their pins

The worst path runs from ``gen_lane[0].u_lane.hand_out_valid`` into lane
1's update multiplier, across the gap between two columns.

The starting utilization misses its target. The five turned columns, the
west block and the gaps need 3095.8 um of core width, so the 3:2 outline is
6.45 mm2, while 56% of 0.935 mm2 of cells needs a core of about 5.5 mm2.
The plan's figure rested on 1.1 to 1.2 mm2 of cells. Run 02 tried a
compact arrangement.

Not run here: clock tree, routing, IR drop, sign-off's early check.
