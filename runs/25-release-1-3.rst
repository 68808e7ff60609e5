Run 25: release 1.3 from a clean checkout
=========================================

The first clean sign-off
------------------------

A fresh clone of 0e27733 (run 24's adopted build and its documents) ran
``make signoff`` with the lock beside it and an empty build folder. Its
layout and ECO came out identical to run 24's working build, but the
frozen design's crossing check failed, a check that run 24 had not run::

    FAIL  crossings    2 of 3 items passed
      fail reset/rst_n: aresetn to u_rst_aclk.stage1: stage 1 of 2
        (u_rst_aclk.stage1) must feed one flip-flop of its own clock and
        nothing else, and feeds scan_lockup_8_1, u_rst_aclk.stage2

The scan stitching orders each clock's flops along a serpentine and puts
the aclk flops between two lockup latches in chain 8. It kept a flop
loaded from a port off the end of a chain, but not off the end of the aclk
block, and on the 5.79 mm2 placement that block ended on the aclk reset
synchronizer's first stage, whose output then also fed the lockup latch.
Release 1.2's chain order had passed the check. The run was stopped. The stitching now puts each synchronizer's
second stage right behind its first stage in the chain, moves a pair that
a part's end would split one place earlier, and fails the build if a part
still ends on a first stage (b136a4e).

The changed chain order moved placement, and the repair after the tree
built the logic differently (104,667 placed cells against 98,762). The
rebuild passed the crossing check, and sign-off's figures were recorded
again on it (b136a4e).

The second clean sign-off
-------------------------

A fresh clone of b136a4e passed the crossing check, but the RTL check of
the frozen design could not read the RTL::

    ERROR rtl          0 of 1 items passed
      error run: read_slang: these cells are in no Liberty file and no
        [[macro]]: $mem_v2; read_verilog: ... syntax error

The g store and the result queue were still arrays, each word written
from its own gated clock, and the check's reader took them as memories
with one write clock per word, which it does not map. Each word is now a
register of its own inside its word's block, read through a packed vector
(e9ec50d). Synthesis gives the same 82,886 cells, the bench passes, and
the RTL check passes (7 of 7, 687 s; 3,345 of 40,237 compare points rest
on 20,000 random cycles, the rest are proved). The run was stopped in its
ECO half. The RTL of release 1.3 is frozen at e9ec50d.

The rebuild moved placement once more (99,759 placed cells). Sign-off's
figures were recorded again on it (91a5dde), and ``make signoff`` ran on
that commit.

.. list-table:: The three builds of release 1.3
   :header-rows: 1

   * - Figure
     - 0e27733
     - b136a4e
     - 91a5dde
   * - Setup at ss, frozen / ECO
     - +0.509 / +0.353 ns
     - +0.436 / +0.353 ns
     - +0.487 / +0.356 ns
   * - Hold at ff, frozen / ECO
     - +0.084 / +0.142 ns
     - +0.121 / +0.139 ns
     - +0.116 / +0.136 ns
   * - Power, frozen / ECO
     - 214.8 / 216.8 mW
     - 217.3 / 219.3 mW
     - 213.1 / 215.1 mW
   * - clk's insertion at ss
     - 3.400 ns
     - 3.357 ns
     - 3.428 ns
   * - Cell area
     - 1.030 mm2
     - 1.029 mm2
     - 1.004 mm2

``make signoff`` from a clean checkout
--------------------------------------

@RUN25@
