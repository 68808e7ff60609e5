Run 21: keep-outs by plan, u_regs beside its port, 5.85 mm2
===========================================================

Release 1.1 carried three placement faults: the register port's nets ran
about 1.9 mm from the north pins round hist0 to u_regs in gap 0/1, and
three of their pins broke the slew limit after the kit update; lanes 2 and
3 stood 0.7 to 1.4 mm from their memories in columns 4 and 5; and the
flow's macro step put a 40 um soft blockage all round every SRAM. We read
the causes on release 1.1's placed database, then judged each change at
global route (8 threads for the adopted build, 3 or 4 for trials; the flow
gives the same databases at any fixed count).

Causes in release 1.1
---------------------

Distances are from a unit's cell centroid to the nearest edge of the
macro (Manhattan), and from u_regs to the centroid of its 107 port pins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Centroid (um)
     - To hist
     - To taps
   * - Lane 0
     - 845, 870
     - 421
     - 342
   * - Lane 1
     - 1127, 992
     - 299
     - 668
   * - Lane 2
     - 1455, 995
     - 1,402
     - 826
   * - Lane 3
     - 1796, 1022
     - 1,025
     - 449
   * - u_regs (u_axi, u_settings)
     - 489, 1730
     - 997 um from its pins (874, 1,328)
     -

- u_regs has 107 port nets, 71 nets to u_frame, 55 to u_norm and 51 to
  u_analysis. The 40 um blockages covered gaps 1/2 and 2/3, where its pins
  come down, and the top 40 um of the band under their mouths, so the
  placer took the nearest free rows towards u_frame (gap 0/1 north, where
  u_frame stood) and the nets ran round hist0.
- Lanes 2 and 3 are pulled west by density, not by one net group. u_norm
  exchanges 163 nets with lane 3 (the chain sums and g) and 46 with the
  synthesis engine, so it follows lane 3 east, and the band east of column
  3 cannot hold lanes 2 and 3, u_norm (0.17 mm2) and the synthesis engine
  (0.09 mm2) together. The placer kept the chain's order (analysis, lanes 0
  to 3, u_norm, synthesis) and slid it west. The normalized error reaches
  lanes 0 to 2 through only seven nets each, and the analysis engine's
  feeds go to lane 0 and u_norm, so neither pulls the lanes.
- The narrow gaps held 2,000 to 6,400 um2 of logic each, and the band
  lost 40 um of rows along both rows of macros, about 0.2 mm2.

Trials at 5.90 mm2
------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow at global route
     - Setup at global route / finish (ns)
     - Outcome
   * - Release 1.1 (40 um all round)
     - 2,406
     - +0.48 / +0.39
     -
   * - 10 um keep-out on every face with pins
     - 5,475
     - +0.33 / not run
     - logic in the narrow gaps
   * - 0.5 um per connected pin on each face
     - 4,269
     - -2.57 / not run
     - narrow-gap mouths at 94 to 124% of their vertical tracks
   * - the same, with guides for all four lanes and u_regs
     - 33,840, stopped
     -
     -
   * - the same, with guides for lanes 2, 3 (band strips and gap 4/5) and u_regs
     - 14,776, stopped
     -
     -
   * - the same, every unit guided
     - 18,700, stopped
     -
     -
   * - 40 um all round, guides for lanes 2, 3 and u_regs
     - 12,172
     - -0.35 / not run
     - guide boxes overflowing at 58% cell density
   * - narrow gaps closed, 0.55 um per pin elsewhere, lanes 2, 3 and u_regs guided
     - 10,560, stopped
     -
     - lanes 0 and 1 pushed west, synthesis in the middle
   * - the same, u_regs guided only
     - 7,144
     - -2.74 / not run
     - strips at the core edge and the west channel packed
   * - 40 um on faces towards gaps, channels and core edges, none towards the band
     - 1,559
     - +0.52 / not closed
     - route repair left 8 slew misses on the port nets (u_regs in gap 0/1)
   * - the same, u_regs guided
     - 969
     - +0.36 / +0.43
     - four pin drivers 102 to 106 um from their pins
   * - the same, lanes 2 and 3 guided to the band's east halves
     - 1,168
     - +0.37 / +0.14
     - lanes 2 and 3 within 134 um of their taps, lanes 0 and 1 pushed up to
       0.87 mm west; worst paths in lanes 0 and 1
   * - the same, all four lanes guided
     - 7,736, stopped
     -
     -
   * - u_regs guided, SRAM neighbours fixed until the tree
     - 1,072
     - +0.56 / +0.52
     - neighbours within 17 um

Holding the capture flops and pin drivers fixed until the clock tree
(they were released after global placement before) lets legalization pack
the band's edge round them instead of pushing them out: the worst capture
stands 17 um from its pin instead of 140 um, and the worst driver 16 um
instead of 93 um.

Guides cost more than they gave. A lane packed into a box at 52 to 65%
cell density reads red on the congestion map, while the same lane spread
among other logic in the band routes at 70% band use. Lanes 2 and 3
guided east brought u_norm into the middle of the band and pushed lanes 0
and 1 away from their own memories, so setup at finish fell by 0.29 ns.
The lanes stay unguided; the specification's placement section gives the
reasons.

Outline
-------

With the keep-outs and the u_regs guide (and, in the last two rows, the
fixed neighbours), the narrow gaps stay at 62 to 66 um, since they carry
wires only, and the end gaps shrink.

.. list-table::
   :header-rows: 1

   * - Outline (mm2)
     - Gaps (um)
     - Overflow
     - Setup at global route / finish (ns)
   * - 5.598
     - 104, 56, 58, 66, 104
     - 5,801, stopped
     -
   * - 5.696
     - 112, 60, 62, 66, 114
     - 5,772, stopped
     -
   * - 5.743
     - 106, 66, 66, 66, 122
     - 2,663
     - -3.49, stopped in routing
   * - 5.792
     - 118, 63, 66, 66, 126
     - 2,148
     - -0.63, stopped at 1,086 router violations
   * - 5.792
     - 112, 66, 66, 66, 129
     - 3,093
     - +0.02, stopped
   * - 5.792
     - 116, 62, 66, 66, 129
     - 1,815
     - +0.04, stopped
   * - 5.850
     - 124, 62, 66, 66, 134
     - 1,161
     - +0.41 / +0.44 (neighbours released, 10 too far)
   * - 5.850
     - 120, 66, 66, 66, 134
     - 915
     - +0.44 / +0.45, neighbours within 16 um
   * - 5.850, adopted (u_regs guide to ovl)
     - 120, 66, 66, 66, 134
     - 1,098
     - +0.51 / +0.37

At 5.79 mm2 and below the band overflows or the detours take setup below
what the ECO needs, so 5.85 mm2 (2962.40 x 1974.72 um) is adopted, 0.8%
below release 1.1's outline. The specification's 5.6 mm2 and 56% stay
open.

The review of the changed sections (DR-39 to DR-47 in the design review)
found that the u_regs guide ended 75 um short of ovl, west of gap 2/3, so
the write channel's registers stood up to 430 um west of their pins and
one port net ran 1,486 um to its input buffer. The adopted build runs the
guide to ovl. Its port nets now reach their farthest sink within
1,134 um of the pin (median 738 um, 9 over 1 mm), against about 1.9 mm in
release 1.1, and setup at finish came out 0.08 ns lower, within the spread
that gap splits gave.

Adopted build
-------------

The adopted build (commit 34bc36f, 8 threads) against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 21
   * - Outline
     - 5.899 mm2
     - 5.850 mm2
   * - Global-route overflow
     - 2,406
     - 1,098
   * - Band rows, logic in them
     - 1.074 mm2, 0.757 mm2 (70.5%)
     - 1.054 mm2, 0.741 mm2 (70.3%)
   * - Band use met1 / met2 / met3 / met4
     - 76.0 / 60.3 / 75.0 / 52.4%
     - 71.1 / 57.6 / 73.0 / 48.6%
   * - SRAM neighbours at placement, worst capture / driver
     - 139.6 / 93.0 um
     - 15.6 / 14.2 um
   * - u_regs centroid from its port pins
     - 997 um
     - 783 um
   * - Lanes 0 to 3, centroid to hist / taps (um)
     - 421/342, 299/668, 1402/826, 1025/449
     - 480/344, 318/769, 1328/756, 1005/434
   * - Setup at finish (flow)
     - +0.39 ns
     - +0.37 ns
   * - Sign-off setup at ss, frozen / ECO
     - +0.461 / +0.332 ns
     - +0.406 / +0.257 ns
   * - Sign-off slew misses after the ECO
     - 3
     - 0
   * - Cell area, wire length (sign-off)
     - 1.067 mm2, 5.22 m
     - 1.053 mm2, 4.95 m

The ECO swapped 797 banned cells, resized 12 others and added 37 (0.04% of
the placed cells, 0.38% with the swaps that moved); sign-off's slack and
electrical groups on it (``signoff run --only electrical,slack``) found no
slew, load or fanout miss, so the two slew rows left ``signoff/pending``
(its check reported that nothing failed under them). The ECO's cost to
setup is 0.149 ns here against 0.129 ns in release 1.1.

Scan-enable tree
----------------

We traced the scan-enable tree once on release 1.1's routed database: 811
cells for 13,110 sinks, built by timing-driven placement. The leaves carry
about 16 sinks each at 40% of their drivers' load limit, whatever the
local density, and cells that drive only other tree cells hold 21 of its
211 mm of wire, so the tree is not one tree spread over the die. A
regional plan with full leaves would need about 310 cells and a single
tree filled the same way about 290: the saving would come from filling the
leaves, it is 0.25% of the cell area, and such a tree would have to be
built before timing-driven placement. The tree stands as placement builds
it (specification, Scan).

Not done
--------

- No lane is guided; DR-43 and DR-44 list the lanes' long history wires
  that remain.
- The outline trials below 5.85 mm2 used the neighbours released after
  global placement, and the 5.79 mm2 trials were stopped at global route.
- The scan-enable tree was not rebuilt.
