Run 11: global routing overflow at the SRAM gaps
================================================

Database of run 10, global routing on met1 to met4, 8 threads. Each trial
took about 15 s for the route and its repairs, and 70 s with floorplan and
placement. Overflow is counted against the derated capacity.

Cause
-----

The first route used the adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to
met4 that halve detailed routing on small tiles. It ended with 2,260 tracks
over on 1,846 gcell edges, and for its last rounds the router had to lay
met3 and met4 off their tracks. The overflow sat in two places:

- horizontally in the band over lanes 0 and 1, where met1 kept only 40% of
  its tracks;
- vertically at the mouth of the 40 um gap between hist3 and ovl. hist3's
  data pins (66 nets) and ovl's write data (68 nets) both faced that gap,
  while every other gap carries one bus.

Trials and fix
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow after repair (edges / tracks)
     - Where
   * - 0.6 / 0.45 / 0.2 / 0.15
     - 1,846 / 2,260, off-track upper layers
     - band at lanes 0 and 1, gap west of ovl
   * - 0.45 / 0.35 / 0.1 / 0.1
     - 145 / 145, off-track upper layers
     - gap west of ovl
   * - same, ovl's write data facing the east strip
     - 561 / 633, on tracks (met2 562)
     - every gap mouth
   * - met2 at 0.2
     - 229 / 247
     - gap west of ovl (158)
   * - register gap 80 um, gap west of ovl 60 um
     - 1,040 / 1,582
     - u_regs moved into the narrowed register gap
   * - register gap 100 um, gap west of ovl 60 um, outline 20 um wider
     - 41 / 41
     - single tracks in lanes 0 and 1

We keep the last one:

- met1 0.45, met2 0.2, met3 0.1, met4 0.1, set in ``flow/global_route.tcl``
  so that the placer does not see them;
- ovl turned so that its write data faces the east strip and its read port
  faces the gap to its west;
- that gap at 60 um (``synthesis_gap``), and the outline that follows from
  the columns, 3127.08 x 2088.96 um (6.53 mm2). The starting utilization
  falls from 36.8% to 35.6%.

The 41 remaining edges are each one track over the derated capacity, in
lanes 0 and 1's multipliers, with free tracks on every edge. We judged them
routable and started detailed routing, which closed with no violations
(run 12). More congestion rounds did not remove them.

Timing at this stage, from the global routes: setup WNS +0.24 ns, hold met
with the 0.15 ns margin after 55 hold buffers. 511 antenna violations were
repaired on the global routes (172 diodes, 79 repeaters).

The chain check now follows 16 levels of buffering, because the new
placement hung one scan input ten inverters deep in a busy flop's output
tree.
