Run 23: where release 1.2's power goes, and why its clock tree is slow
=====================================================================

This record reads release 1.2 (run 22's clean build of fbbab5a) before
any change. Power comes from sign-off's power check on the bench's
workload (400.8 us, 42,686 cycles of clk), its instance table and the
pin activity that it annotated. ``scripts/power_table.py`` groups the
table; ``make clock-tree`` (``scripts/clock_tree.tcl``) reads the tree's
DEF at ss with placement estimates. Release 1.1's tree was rebuilt from
392dc7b up to the tree step for the comparison; its RTL, constraints and
synthesis equal release 1.2's.

Power by group
--------------

.. list-table:: Sign-off figures, mW
   :header-rows: 1

   * - Group
     - Frozen
     - ECO
   * - Total (``power_mw``)
     - 265.2
     - 267.3
   * - Internal / switching / leakage
     - 158.7 / 50.3 / 0.2
     - 158.8 / 52.3 / 0.2
   * - Clock network
     - 35.5
     - 36.4
   * - Sequential
     - 67.6
     - 67.8
   * - Combinational
     - 34.1
     - 35.0
   * - Macros
     - 128.1
     - 128.1

Sign-off adds the specification's 4 mW for each SRAM (``power.macro_mw``
in the limits) to what the macros' Liberty gives, so 56.0 mW of the macro
figure is fixed. The instance table holds the rest (209.2 mW frozen,
211.3 mW ECO):

.. list-table:: Instance table of the frozen design by kind, mW
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Total
   * - SRAM macros (Liberty)
     - 14
     - 71.67
     - 0.22
     - 72.12
   * - Registers
     - 13,101
     - 62.85
     - 4.69
     - 67.54
   * - Clock buffers
     - 961
     - 13.93
     - 21.42
     - 35.35
   * - Logic and repair buffers
     - 84,859
     - 10.23
     - 23.91
     - 34.13
   * - Clock gates
     - 7
     - 0.05
     - 0.03
     - 0.08

By unit (registers, macros and logic; the tree is the top's): lanes
23.3, 21.9, 20.6 and 19.2; u_analysis 34.6; u_norm 18.2; u_synthesis
18.5; u_frame 1.4; u_regs 1.1; the top 50.3, of which 35.4 is the clock
tree. The ECO's table differs by under 1 mW in every row but the tree
(36.3).

SRAM ports
----------

Every macro draws the same internal power whatever its traffic: 5.457 mW
for each 512x32 and 3.846 mW for each 256x32 in the lanes and the
synthesis engine, 5.539 and 3.846 mW in u_analysis, whose gate is open
slightly longer. Both clock pins of every macro see 98.8 to 100.3 million
rising edges a second, the unit gate's duty, while the selects are low in
most of them: hist's csb1 is high throughout, taps' csb0 and csb1 are low
in 80% and 68% of the time, fft_s's in 34% and 33%. So the energy is paid
per clock edge, 2.73 mW for each port of a 512x32 and 1.92 mW for each
port of a 256x32. The six port-1 clocks that never serve a read (dl_rx,
dl_ref, hist0 to hist3) cost 16.5 mW.

Register banks that hold
------------------------

From the enable pins' activity (share of time high), the banks with a
load enable, by power:

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - mW
     - Enable duty
     - Written
   * - u_norm g_store
     - 2,368
     - 11.95
     - 0.050
     - each of 64 words once a frame, and in every cycle of a clearing
       pass
   * - u_analysis queue storage
     - 512
     - 2.69
     - 0.033
     - one of 16 words at each butterfly result, about 24 times a frame
       each
   * - lane acc_y_out and acc_p_out
     - 468
     - 2.47
     - 0.085
     - once in each 9-cycle position step
   * - lane power_total, first_tap_w, g_out, g_work, hand_out
     - 628
     - 3.28
     - 0.085
     - once in each position step
   * - read capture flops
     - 480
     - about 3.5
     - 0.65 to 0.72
     - at every read

All banks with enables together hold 6,649 bits and 35.6 mW at a
power-weighted duty of 0.18. The multipliers' stage registers and the
lanes' sample delay have no enable and load in every cycle.

The clock tree
--------------

.. list-table:: ``make clock-tree`` at ss, placement estimates
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Tree cells (gates included)
     - 1,267
     - 950
   * - Levels
     - 14
     - 13
   * - Cells
     - inverters and buffers of every family
     - clock buffers only, most of them clkbuf_16
   * - Arrival at the unit gates
     - 1.63 to 2.18 ns
     - 2.31 to 3.24 ns
   * - Mean sink arrival
     - 3.23 ns
     - 4.83 ns
   * - Farthest sink from its unit gate
     - 1.58 to 2.30 mm
     - 1.35 to 1.99 mm
   * - Builder's latency estimate
     - 2.84 to 2.89 ns
     - 4.14 to 4.27 ns
   * - Sign-off mean insertion, ss
     - 3.10 ns
     - 4.54 ns

The tree step of release 1.2 logged::

    [INFO CTS-0934] Sign-off wants the ways from a clock to its registers
      alike, so the tree keeps to the families of sky130_fd_sc_hd__clkbuf_1.
    [WARNING CTS-0946] These families add 39 % to the latency of the tree.

Release 1.1's step printed neither line: on that placement the builder
mixed inverters and buffers. A clkbuf is two inverter stages, so each
level costs about twice a clock inverter's delay. Rebuilt on release
1.2's placement with the cells named (the builder's own figures):

.. list-table::
   :header-rows: 1

   * - Cells given to the builder
     - Cells made
     - Levels
     - Latency
   * - none (release 1.2)
     - 915
     - 13
     - 4.14 to 4.27 ns
   * - clkbuf_2 to clkbuf_16
     - 821
     - 10
     - 3.86 to 4.06 ns
   * - clkinv_4 to 16 and clkbuf_4 to 16
     - 1,043
     - 11
     - 2.97 to 3.12 ns
   * - clkinv_4 to 16
     - 1,264
     - 12
     - 2.96 to 3.12 ns

So the cause of the 4.54 ns is the builder's choice of one cell family,
which costs about 1.1 ns on this placement. The rest of the tree's
length lies in its shape, which both releases share: the seven unit
gates are leaves of a tree over the whole die and are reached only
after 5 to 8 levels, and each gate then drives a second tree as wide as
its unit. u_analysis and u_synthesis reach across the die because the
synthesis engine's coefficient read is registered at both ends
(u_analysis.syn_read_addr stands beside the synthesis engine and
u_synthesis.u_overlap.coefficient beside coef). The lanes reach from the hist row to the taps row.
At ss a clock inverter stage of release 1.1 took 0.2 to 0.3 ns, a clock
buffer stage of release 1.2 0.4 to 0.5 ns and a clock gate about 0.45 ns,
so release 1.2's 13 levels make 4.5 ns.
