Run 26: spare cells in the frozen layout
========================================

We added spare clusters to the frozen layout (``flow/spares.tcl``, the
specification's Spare cells section) and took the layout through the
flow and the kit-update ECO twice, with the outline, the RTL and every other
script of release 1.3 unchanged.

Spare flops as sinks of the tree
--------------------------------

The first build made the spare flop of each cluster a scan twin on clk,
so that it would join a chain and a change could use it without any clock
wiring. The 97 clusters came out as planned, but the tree did not::

    release 1.3   [INFO CTS-0010]  Clock net "clk" has 12925 sinks.
                  [INFO CTS-0102]  Path depth 8 - 11
    first build   [INFO CTS-0010]  Clock net "clk" has 13022 sinks.
                  [INFO CTS-0102]  Path depth 10 - 14

The spare flops stand in every gap and strip, where clk's tree had no
ungated sink before (its 644 free-running registers lie in the band), so
the builder reached them with a deeper trunk and then balanced the whole
tree to it. Sign-off's partial run (slack, clocks, electrical, power) read
clk's mean insertion delay at ss as 4.02 ns, past the 3.48 ns that this
release must hold. Hanging the spare flops on the tree after it was built
was measured on release 1.3's layout and rejected: the nearest
free-running clock net is 340 um from a cluster on average and 1.09 mm at
worst.

A tied-off spare flop on a chain was tried on a copy of that layout:
sign-off's constrained check then found 90 scan inputs behind the spare
flops unconstrained::

    FAIL  constrained  17 of 19 items passed
      fail endpoints/func: 90 endpoints are unconstrained:
        dsub_stage[0][14]$_DFF_P_/SCD, ...

Spare flops with their clock tied off
-------------------------------------

The second build, adopted, makes the spare flop a dfrtp_2 with its clock
and D tied low and its reset held off, outside the chains. The tree is as
deep as release 1.3's within one level (9 to 12), the chains are release
1.3's (13,103 flops), and the figures hold:

.. list-table:: Frozen design, sign-off's partial runs at ss and ff
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 25)
     - Flops as sinks
     - Flops tied off
   * - Setup WNS, ss func (ns)
     - +0.487
     - +0.461
     - +0.502
   * - Hold WNS, ff (ns)
     - +0.116
     - +0.121
     - +0.107
   * - clk mean insertion, ss (ns)
     - 3.428
     - 4.022
     - 3.469
   * - Clock skew (ns)
     - 0.278
     - 0.497
     - 0.227
   * - Power on the workload (mW)
     - 213.1
     - 217.6
     - 213.1
   * - Clock network power (mW)
     - 27.8
     - 30.7
     - 27.0

``make spares`` on the adopted build::

    total    1261, 1.25% of the 101,031 placed standard cells
    clusters: 97, 97 with every kind within 50 um of the centre, 13 cells each
    farthest logic cell from a full cluster: 200.0 um, gen_lane\[3\].u_lane._18007_
    spare cell area: 10,559 um2
    starting: 47.3% without the spares, 47.9% with them

The farthest cell lies exactly at the 200 um limit. The clusters are set
for 190 um from their points to the rows' middle lines every 20 um, and a
cell can sit 10 um beside a sample point and a cluster's cells spread a
few micrometres round its point. The margin is therefore nil, not the
10 um that the reach was meant to leave.

A third build, not adopted, followed the review (design review DR-52
and DR-54): three nand2 and three nor2 per cluster, scan-twin spare flops
with every input tied, and a reach of 185 um, 98 clusters of 15 cells.
Its placement came out differently enough that the tree builder made
1,146 cells in 10 to 13 levels (912 in 9 to 12 for the adopted build),
and sign-off read clk's mean insertion at ss as 3.530 ns, setup +0.441 ns
and hold +0.098 ns at ff. We kept the second build, whose tree holds the
3.48 ns, and answered DR-52 in the metal change instead (a spare mux2 in
front of the used flop's D).

Kit-update ECO on the spared layout
-----------------------------------

::

    ECO summary: banned cells 897 before, 0 after
    ECO summary: 897 swaps (889 by the map, 8 to a cell that timing chose, 441 moved), 17 other cells resized
    ECO summary: 38 cells added, 0 removed, 9 moved (swaps aside)
    ECO summary: 0.05% of the placed cells added, removed or moved, 0.48% with the moved swaps

No spare was swapped or moved: every spare kind is one that the update
keeps, and the spares are locked. Sign-off's partial run on the ECO: setup
+0.363 ns at ss (release 1.3: +0.356), hold +0.138 ns at ff (+0.136),
power 215.0 mW (215.1), clk's mean insertion 3.535 ns at ss (3.534). The
ECO's insertion delay is over the 3.48 ns that the frozen design holds, as
it was in release 1.3: the update's 8% more wire capacitance slows the
tree that the ECO keeps.
