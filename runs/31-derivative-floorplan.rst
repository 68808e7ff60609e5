Run 31: the two-lane derivative's floorplan
===========================================

The derivative (``longyan_ec_lanes2``) was synthesized on the updated kit
at b22f118: 57,469 cells, 10,292 of them registers, 10 SRAMs, and
0.651 mm2 of cells after the scan swap (``make lanes2-util``). At the
specification's 56% that gives a 3:2 die of 2407.56 x 1608.64 um
(3.873 mm2, 56.1% measured). Every arrangement below was placed, given
its clock tree and globally routed by the flow at 4 threads, with the
same netlist, scan chains and spares. The congestion maps come from
``make routing-budget`` on the clock tree's database.

Arrangements at 3.873 mm2
-------------------------

- T: five turned columns, west to east dl_rx over dl_ref, coef over
  fft_a, hist0 over taps0, hist1 over taps1, ovl over fft_s, with both
  lanes' buses facing the middle gap.
- T2: the same columns, with each lane's history and its taps' first port
  turned to the outer gap, so that the middle gap carries only the taps'
  second ports.
- S: coef and fft_a at the west edge, where the streams enter the
  analysis band directly, and the delay lines in the second column. Both
  256x32 macros use two ports, so a 40 um strip must stand west of them
  as east of ovl and fft_s. Its first try, without the west strip,
  stopped at placement with no room within reach for 34 capture flops of
  ovl's second port, which then faced the die edge.

.. list-table:: Global route at 3.873 mm2 (gaps west to east, um)
   :header-rows: 1

   * - Arrangement
     - Gaps
     - Keep-out
     - Overflow (tracks)
     - Setup at ss after the tree
   * - T
     - 66, 62, 100, 62
     - 40 um
     - 35,825
     - -2.94 ns
   * - T2
     - 62, 90, 50, 90
     - 40 um
     - 35,578
     - -2.96 ns
   * - S
     - 62, 56, 76, 56 and 40 west
     - 40 um
     - 43,736
     - -2.58 ns
   * - T
     - 66, 62, 100, 62
     - 15 um
     - 22,128
     - -3.94 ns

All three missed by far, so the outline and the utilization stay open.
The band between two turned 512x32 macros is 207 um tall at this size.
The routing budget of T read 87% of the band's rows filled with logic and
met1 at 113% there, while the gaps' rows held 5 to 49%, because the 40 um
keep-outs along both faces covered most of a 62 to 100 um gap
(``31-congestion-3p87.png``: red is over 100%, yellow over 80%). With
15 um keep-outs the logic spread into the gaps and the overflow fell by
38%, but the band stayed full.

::

    [INFO GRT-9011] Tightest area (2304.6, 483.0) (2332.2, 510.6) um: 681% of what detailed routing can fill; 19.2% of the die is above 100%.
    [WARNING GRT-1285] 1528 nets must cross the edge of the area from (952.2, 0.0) to (1869.9, 1608.6) um, but at these settings the router counts 1143 tracks across it

The setup figures are the worst paths after the tree, before the global
route's repair. The worst of T with 15 um keep-outs ran from a
sdfxtp_1 in lane 1's filter multiplier into 0.20 pF at 2.91 ns slew, a
flop that placement had put far from its loads in the crowded band.

Outline
-------

We then widened the die, with 20 um keep-outs, and sized the gaps from
the ports that face each one (the specification, Two-lane derivative).

.. list-table:: Global route above 56% (20 um keep-outs)
   :header-rows: 1

   * - Arrangement
     - Die
     - Gaps
     - Overflow
     - Edges short
   * - T
     - 4.101 mm2
     - 80, 80, 125, 80
     - 11,532
     -
   * - T
     - 4.297 mm2
     - 95, 95, 140, 95
     - 3,508
     -
   * - T, register port down one gap
     - 4.297 mm2
     - 90, 130, 115, 90
     - 9,454
     -
   * - T2
     - 4.198 mm2
     - 105, 105, 80, 105
     - 5,299
     -
   * - T2
     - 4.297 mm2
     - 115, 115, 80, 115
     - 2,743
     -
   * - T2
     - 4.297 mm2
     - 90, 115, 100, 120
     - 3,010
     - 187
   * - T2
     - 4.333 mm2
     - 124, 124, 62, 124
     - 3,421
     - 3
   * - T2
     - 4.402 mm2
     - 125, 125, 80, 125
     - 1,932
     - 60
   * - T2, 30 um keep-outs
     - 4.402 mm2
     - 125, 125, 80, 125
     - 2,025
     - 359
   * - T2
     - 4.402 mm2
     - 95, 120, 110, 130
     - 2,018
     - 0
   * - T2
     - 4.402 mm2
     - 110, 120, 110, 115
     - 1,170
     - 0
   * - T2
     - 4.502 mm2
     - 130, 135, 85, 135
     - 1,772
     - 0

T2 came out ahead of T at each size. The trial of T2 at 4.297 mm2 with
115, 115, 80 and 115 um gaps was also routed: 43 router violations in
the first pass and 0 at the end, but one pin still over the slew limit
after the route repair's six rounds (setup +0.274 ns, hold +0.419 ns at
ss in the flow). The map of T2 with an 80 um middle
gap showed lane 0's band and the south half of the middle gap over 100%,
where both taps' second ports enter, so the middle gap went to 110 um.
Sending the register port's read channel down the first gap with the
write channel made the overflow worse (9,454), so both stay apart. With
110, 120, 110 and 115 um at 4.402 mm2 the trial routed with 0 router
violations and 0 antenna violations, setup +0.106 ns and hold +0.470 ns
at ss in the flow's route repair, and it was adopted (75fd814).

The adopted build in ``build/lanes2`` (spares at a reach of 155 um)
routes with 890 tracks of global-route overflow, 0 router and 0 antenna
violations, and setup +0.261 ns, hold +0.512 ns at ss in the route
repair, on flow extraction with the updated rules
(``31-congestion-4p40.png``, ``31-routed-lanes2.png``)::

    Route repair, round 1: 0 slew, 0 capacitance, 0 fanout violations; setup 0.261 ns, hold 0.512 ns at ss
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 56% outline (T)
     - Adopted
   * - Die
     - 2407.56 x 1608.64 um, 3.873 mm2
     - 2569.10 x 1713.60 um, 4.402 mm2
   * - Starting utilization
     - 56.1%
     - 38.6% (``make lanes2-util``)
   * - Global-route overflow
     - 35,825 tracks
     - 890 tracks
   * - Band logic density
     - 87%
     - 54%

Spares
------

At a reach of 175 um the spare report put the farthest placed logic cell
199.7 um from a full cluster, against the derivative's target of 190 um,
so the reach went to 155 um: 114 clusters, 1,482 cells (1.95% of the
placed cells). The report's search for the nearest cluster stopped one
ring of buckets early, which the design review found (DR-D5). Corrected,
it reads 175.8 um on the trial at 175 um and 160.8 um on the adopted
layout (run 32).

Not done
--------

The figures are the flow's. Sign-off's figures for the adopted layout are
in the derivative's sign-off record. No arrangement with unturned lane
macros was placed: with two 683 um wide columns it needs at least 2.6 mm
of core width, a die of about 4.5 mm2 before any gap.
