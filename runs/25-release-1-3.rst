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

A fresh clone of 91a5dde, with the lock beside it and an empty build
folder, ran ``make signoff`` on 8 threads. The frozen design::

    PASS  rtl          7 of 7 items passed, 914 s
    PASS  lvs          11 of 11 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1643 s
    OPEN  goals        3 of 4 items passed
      fail die_area_um2: 5.7924e+06 (at most 5.6e+06) [open: ...]
    SIGNOFF OPEN longyan_ec (not signed off): 29 passed; open: goals;
      not applicable: frozen, rebuilt, levels, faults

Our own checks on it: the floorplan checks pass but the listed starting
utilization (47.3%), the scan shift passes through all ten chains, the
four-state check finds no unknown output in 5,260 cycles, the SRAM pin
slew is at most 0.083 ns, and the ss timing model agrees with flat timing
within 6.0 ps. The figures equal those recorded on 91a5dde's working
build.

The ECO on the updated kit, in the same run::

    PASS  frozen       5 of 5 items passed, 424 s
    PASS  rtl          7 of 7 items passed, 959 s
    PASS  lvs          11 of 11 items passed, 1016 s
    OPEN  goals        4 of 5 items passed
      fail die_area_um2: 5.7924e+06 (at most 5.6e+06) [open: ...]
      pass eco_cells_changed_pct: 0.45374 (at most 5)
    SIGNOFF OPEN longyan_ec_eco (not signed off): 30 passed; open: goals;
      not applicable: rebuilt, levels, faults

Its own checks pass: the kit update's views against the kit, the change
count (834 banned cells swapped, 77 added, 1 moved: 0.08%, 0.46% with
the moved swaps), the timing model and the scan shift through the ECO's
netlist. The run took 67 min 52 s and ended with status 0.

.. list-table:: Release 1.3 against release 1.2 (run 22)
   :header-rows: 1

   * - Figure
     - Frozen 1.2
     - Frozen 1.3
     - ECO 1.2
     - ECO 1.3
   * - Power on the workload
     - 265.2 mW
     - 213.1 mW
     - 267.3 mW
     - 215.1 mW
   * - Clock / sequential / combinational / macro power
     - 35.5 / 67.6 / 34.1 / 128.1
     - 27.8 / 53.6 / 33.3 / 98.3
     - 36.4 / 67.8 / 35.0 / 128.1
     - 28.6 / 53.9 / 34.2 / 98.3
   * - Setup at ss, func / shift
     - +0.406 / +2.020 ns
     - +0.487 / +1.697 ns
     - +0.257 / +1.587 ns
     - +0.356 / +1.494 ns
   * - Hold at ss / ff
     - +0.453 / +0.114 ns
     - +0.498 / +0.116 ns
     - +0.540 / +0.135 ns
     - +0.492 / +0.136 ns
   * - clk's mean insertion at ss / ff
     - 4.540 / 1.658 ns
     - 3.428 / 1.278 ns
     - not recorded
     - 3.534 / 1.312 ns
   * - aclk's mean insertion at ss
     - 4.528 ns
     - 3.298 ns
     -
     - 3.348 ns
   * - Clock skew / port skew
     - 0.311 / 0.150 ns
     - 0.278 / 0.103 ns
     - not recorded / 0.125 ns
     - 0.291 / 0.109 ns
   * - Static IR drop
     - 0.081% (1.46 mV)
     - 0.081% (1.45 mV)
     - 0.083% (1.50 mV)
     - 0.083% (1.50 mV)
   * - Outline
     - 5.850 mm2
     - 5.792 mm2
     - 5.850 mm2
     - 5.792 mm2
   * - Cell area
     - 1.053 mm2
     - 1.004 mm2
     - 1.054 mm2
     - 1.005 mm2

``make clock-latency`` on the same database reads clk's mean at ss as
3.419 ns (spread 0.277 ns) and aclk's as 3.295 ns, so aclk now arrives
0.12 ns before clk where release 1.2 had it 0.01 ns before. The 3.1 ns
aimed at is not reached (run 24).

``signoff run --release``
-------------------------

On the same build, each configuration with its own ``--out``. The frozen
design (23 min 24 s)::

    FAIL  goals        3 of 4 items passed
      fail die_area_um2: 5.7924e+06 (at most 5.6e+06) [open: ...]
    SIGNOFF FAIL longyan_ec (not signed off): 29 passed; failed: goals;
      not applicable: frozen, rebuilt, levels, faults

The ECO (22 min 45 s)::

    SIGNOFF FAIL longyan_ec_eco (not signed off): 30 passed; failed: goals;
      not applicable: rebuilt, levels, faults

The release bars allow nothing open, so the listed outline fails both and
nothing else does. Release 1.3 is the layout and ECO of 91a5dde, with the
documents that follow it; it is not signed off.


CI
--

``.ci/run`` in a clean clone of 91a5dde with an empty HOME, on 4 threads
beside the sign-off run, ended with ``ci: 13 passed, 0 failed`` in
19 min 25 s. A clean clone of b136a4e had passed CI in 20 min 41 s
before its sign-off failed; CI does not run the crossing or RTL checks.
