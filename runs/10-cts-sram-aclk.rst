Run 10: clock tree, SRAM clock pins and the aclk tree
=====================================================

The first tree was built on the placed database of run 01, with the SDC's
func mode, the slow and fast corners and 8 threads. The tree and its repair
take about 30 s. Figures are placement estimates at the slow corner, read
after the tree and its repair.

Cause
-----

The first tree met skew inside each clock, but two things were far off:

- The tree builder gave the 14 SRAMs a tree of their own near the root. Their
  clock pins saw 1.23 ns of latency against 3.3 to 3.6 ns at the flops
  around them, so every SRAM read and write path carried a 2 ns offset.
- aclk's tree of 180 registers had 1.33 ns of latency against 3.4 ns for
  clk. Every path from aclk to clk then needed about 2.7 ns of hold delay,
  and hold repair began at -1.34 ns.

Fix
---

- ``flow/cts.tcl`` takes the SRAM clock pins off their gated nets before the
  tree is built. ``flow/post_cts.tcl`` then drives each pin from a copy of
  the nearest leaf driver of the same gate's tree, fed from the same net.
  A first version hung the pins straight on a leaf, which run 12 undid.
- ``flow/post_cts.tcl`` adds clkbuf_2 cells at the aclk port until the mean
  late latency of aclk's registers is within 0.1 ns of clk's (12 cells).
- The SDC is read again on the built tree, the scan straps are left free so
  that hold repair covers the chains, and timing is repaired with a hold
  margin of 0.15 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - After the fix
   * - clk latency at the registers (ss)
     - 3.36 to 3.45 ns
     - 2.98 to 3.17 ns
   * - SRAM clock pins (ss)
     - from 1.23 ns
     - 2.96 to 3.35 ns
   * - aclk latency (ss)
     - 1.33 to 1.35 ns
     - 2.97 to 2.98 ns
   * - Hold endpoints before repair, worst
     - 435, -1.34 ns
     - 138, -0.40 ns
   * - Hold buffers
     - 348
     - 143
   * - Setup WNS after repair
     - +0.046 ns
     - +0.187 ns

The "after" column is the final tree of run 13, read by ``make
clock-latency`` on the tree's DEF::

    LATENCY func   slow   clk   rise registers  12924    2.977    3.022    3.169    0.193  placement
    LATENCY func   slow   clk   rise macros        28    2.962    3.069    3.352    0.390  placement
    LATENCY func   slow   aclk  rise registers    179    2.970    2.975    2.984    0.014  placement

On the routed layout (run 13) sign-off reads the mean arrival of clk at
2.93 ns and of aclk at 3.01 ns at ss, and 1.09 and 1.11 ns at ff.

Not checked here: the fast corner's tree alone, which the flow repairs
together with the slow one.
