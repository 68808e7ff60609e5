Run 24: SRAM port clocks, word gates and the tree's cells
=========================================================

Three changes follow the read of run 23: a clock gate in front of every
SRAM port (d89d8bf), a clock gate for each word of the g store and the
analysis result queue (4243b80), and the clock inverters and buffers of
sizes 4 to 16 given to the tree builder (e9f46a4). They were judged on
the build of e9f46a4 at release 1.2's outline of 5.85 mm2, on 8 threads.
Sign-off's power, slack, clocks, electrical, constrained and routing
checks ran on both databases, each with its own ``--out``. The outline
trials that follow led to 5.79 mm2, whose figures close this record;
the whole sign-off follows in run 25.

Power
-----

.. list-table:: Sign-off's ``power_mw`` on the bench workload, mW
   :header-rows: 1

   * - Group
     - Frozen, release 1.2
     - Frozen, this build
     - ECO, release 1.2
     - ECO, this build
   * - Total
     - 265.2
     - 213.7
     - 267.3
     - 215.7
   * - Internal / switching / leakage
     - 158.7 / 50.3 / 0.2
     - 108.3 / 49.1 / 0.2
     - 158.8 / 52.3 / 0.2
     - 108.4 / 51.1 / 0.2
   * - Clock network
     - 35.5
     - 27.8
     - 36.4
     - 28.6
   * - Sequential
     - 67.6
     - 53.7
     - 67.8
     - 53.9
   * - Combinational
     - 34.1
     - 33.9
     - 35.0
     - 34.9
   * - Macros (56.0 of it the specification's 4 mW a macro)
     - 128.1
     - 98.3
     - 128.1
     - 98.3

The targets are 238.7 mW for the frozen design and 240.6 mW for the ECO
(10% below release 1.2); both are met with 25 mW in hand. The three
changes were measured in one build, and the instance table splits them:

.. list-table:: Frozen design's instance table, mW
   :header-rows: 1

   * - Part
     - Release 1.2
     - This build
   * - SRAM macros (Liberty)
     - 72.12
     - 42.33
   * - Port gates (28) and their leaf copies
     - 0.78 (the copies that then drove the pins)
     - 1.32
   * - g store registers
     - 11.95
     - 0.66
   * - Queue registers
     - 2.69
     - 0.14
   * - Word gates (80)
     -
     - 0.28
   * - Clock buffers
     - 35.35
     - 27.16
   * - All registers
     - 67.54
     - 53.65
   * - Logic and repair buffers
     - 34.13
     - 33.94

So the port gates save 29.0 mW, the word gates 13.6 mW and the tree
8.2 mW. Each used port now sees 34 to 89 million edges a second where it
saw 99 to 100, and every unused port 1 none. By unit, lanes 0 to 3 now
draw 18.9, 17.6, 16.1 and 14.7 mW, u_analysis 23.8, u_norm 7.1 and
u_synthesis 14.4.

Clock tree
----------

.. list-table:: ``make clock-latency`` on the routed designs, mean at the registers
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This build
   * - clk at ss (spread)
     - 4.535 ns (0.293)
     - 3.585 ns (0.289)
   * - aclk at ss
     - 4.526 ns
     - 3.749 ns
   * - clk at ff
     - 1.653 ns
     - 1.346 ns
   * - aclk at ff
     - 1.651 ns
     - 1.382 ns
   * - SRAM clock pins at ss
     - 4.512 ns (28 pins)
     - 3.845 ns (22 used ports)
   * - Sign-off's clk arrival at ss, clock skew
     - 4.540, 0.311 ns
     - 3.594, 0.293 ns

Release 1.2's column is run 21's ``make clock-latency`` on the same
database as run 22. aclk's buffers at its port now leave it 0.16 ns
behind clk at ss and 0.04 ns at ff, where release 1.2 had it 0.01 ns
ahead and 0.002 ns behind: the buffers are sized by placement estimates,
and the routed tree of clk came out faster than they foretold. The builder made 906 cells in 12 levels (its own estimate
3.34 to 3.45 ns), against 915 in 13 levels and 4.14 to 4.27 ns. The
port gates hang on leaf copies at most 502 um from them, and their
macros are clocked 0.26 ns after the registers at ss.

The 3.1 ns that we aimed at is not reached. The builder's own figures
on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Cells
     - Latency
   * - clkinv and clkbuf 4 to 16 (adopted)
     - 906
     - 3.34 to 3.45 ns, skew 114 ps
   * - the same with the word gates behind the unit gates (first RTL)
     - 1,150
     - 3.52 to 3.65 ns
   * - the same on release 1.2's netlist, no word gates
     - 1,043
     - 2.97 to 3.12 ns
   * - copies of the unit gates among sinks over 700 um from their
       unit's middle (40 copies, first RTL)
     - 1,171
     - 3.46 to 3.63 ns
   * - word gates marked as leaves, driving their registers directly
     - 1,007
     - 3.11 to 3.27 ns, but 1.17 ns of slew at registers
   * - at most 400 um / 250 um between tree cells
     - 1,613 / 1,787
     - 3.79 to 3.93 / 4.25 to 4.42 ns
   * - gates not balanced (``-no_insertion_delay``)
     - 883
     - 2.04 to 4.24 ns
   * - own trunk: 4 clkbuf_16 over 1.79 mm to the registers' middle,
       the unit gates and two root buffers at its end, a tree on each net
     - about 900
     - mean 4.25 ns at ss by ``make clock-tree`` (3.92 for the adopted)

The unbalanced tree shows what sets the latency: the ungated registers
alone are reached at 2.0 ns, and a unit gate's own tree, which spans its
unit (up to 2 mm), adds 1.5 to 1.9 ns behind the gate. A trunk to gates
in the middle makes the west and east units cross the die twice, and
copies of the gates are themselves leaves of the root tree. The word
gates cost about 0.35 ns of the tree against release 1.2's netlist and
save 13.6 mW.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Setup at ss, func / shift
     - +0.526 / +1.454 ns (+0.406 / +2.020)
     - +0.392 / +1.243 ns (+0.257 / +1.587)
   * - Hold at ss / ff
     - +0.466 / +0.091 ns (+0.453 / +0.114)
     - +0.473 / +0.135 ns (+0.540 / +0.135)
   * - Port skew
     - 0.104 ns
     - 0.098 ns
   * - Clock slew at typical
     - 132 ps
     - 136 ps

Release 1.2's figures are in parentheses. Slack, clocks, electrical,
constrained and routing pass on both; the frozen table of the ECO passes
once its exception for clkbuf_1 swaps, which no longer exist, is gone.
The ECO changed 64 cells (0.06%, 0.43% with the moved swaps) and swapped
851 banned cells. The review's cases (DR-48 to DR-50) hold: every macro
clock pin is clocked, the port gates stand within 12.6 um of their pins,
and the lane banks keep their enables.

Outline
-------

With the new tree in, the two outlines of release 1.2's table were
routed globally once each, with the gaps that run 21 used there:

.. list-table::
   :header-rows: 1

   * - Outline
     - Gaps (um)
     - Overflow at global route
     - Setup at global route
   * - 5.850 mm2 (release 1.2's), this netlist
     - 120, 66, 66, 66, 134
     - 1,193
     - +0.53 ns
   * - 5.792 mm2, 2949.52 x 1963.84 um
     - 116, 62, 66, 66, 129
     - 990 (1,815 in run 21)
     - +0.51 ns (+0.04 in run 21)
   * - 5.598 mm2, 2898.46 x 1931.36 um
     - 104, 56, 58, 66, 104
     - 5,589 (5,801 in run 21)
     - -1.76 ns

The word gates took the load multiplexers off 2,880 bits, and the
netlist lost 0.03 mm2 of cells, so 5.79 mm2 now routes with less overflow
than 5.85 mm2 did. Its detailed routing left no violation, and sign-off's
slack, clock, electrical, constraint and routing checks pass on both
databases, with the ECO keeping 0.35 ns of setup, so 5.79 mm2 is adopted
(9fb02df). 5.60 mm2 overflows as before; the outline and the starting
utilization stay open. The adopted build, commit 9fb02df on 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Power on the workload
     - 214.8 mW (clock 28.4, sequential 53.8, combinational 34.3, macros
       98.3)
     - 216.8 mW
   * - Setup at ss, func / shift
     - +0.509 / +1.833 ns
     - +0.353 / +1.811 ns
   * - Hold at ss / ff
     - +0.462 / +0.084 ns
     - +0.470 / +0.142 ns
   * - clk's mean insertion at ss / ff (sign-off)
     - 3.400 / 1.282 ns
     - 3.491 / 1.314 ns
   * - aclk's at ss
     - 3.468 ns
     - 3.526 ns
   * - Clock skew, port skew
     - 0.300, 0.134 ns
     - 0.330, 0.145 ns
   * - Static IR drop, worst rail
     - 0.083% (1.49 mV)
     - 0.084% (1.51 mV)
   * - Starting utilization
     - 47.8% by ``make util``, 47.3% on the placed rows
     - the same
   * - ECO changes
     -
     - 1,063 swaps (503 moved), 39 hold cells added, 1 cell moved: 0.04%,
       0.55% with the moved swaps

``make clock-latency`` on it gives clk 3.391 ns at ss (3.253 to 3.555)
and 1.274 ns at ff, aclk 3.467 and 1.269 ns, and the 22 used SRAM ports
3.686 and 1.362 ns. The tree builder made 1,040 cells in 13 levels and
reported 3.12 to 3.25 ns; ``make clock-tree`` reads the unit gates at
level 6 to 7. The layout after routing is ``routed.png`` beside this
record.

Not run here
------------

DRC, LVS, antennas, equivalence, the scan shift and the four-state check
wait for the whole sign-off of run 25. Each change was judged in the
combined build, split by the instance table, rather than in a build of
its own.
