Run 29: metal revision 1 edited again on release 1.4's base layers
==================================================================

Release 1.4's metal revision missed setup by 2.345 ns, and 63 pins of its
change were over the slew limit (runs 27 and 28). This record gives the
edits that followed, each built by ``make metal`` on the kit-update
database of release 1.4, which stayed as it was. The last one meets every
limit in the flow's own checks, and its whole sign-off is in run 30.

Base layers
-----------

The frozen and kit-update databases were rebuilt in this work folder from
the release 1.4 flow and compared with those of the clean build of
0ff0c02 (run 28) by ``make base-compare``::

    PASS DEF body: build/layout/longyan_ec.final.def equals .../build/layout/longyan_ec.final.def after the header (2,267,662 lines, sha256 7d9759c1b98e9660)
    PASS DEF body: build/eco/longyan_ec_eco.def equals .../build/eco/longyan_ec_eco.def after the header (2,269,837 lines, sha256 b7212b1d47b543d2)
    GDS layers differ: none of 52
    GDS layers differ: none of 52

The DEF comparison failed, as it must, on the frozen DEF against the ECO
DEF (``COMPONENTS 269804`` against ``270066``).

What limits the compare
-----------------------

The compare needs 32 bits, each into a nand2 and a nor2, and a cluster
has two of each, so it takes the first level of four bits. The bits come
from weak registers (out_word and tx_data are sedfxtp_1 and sdfrtp_1,
0.107 and 0.115 pF at ss), which reach about 310 um with their own
loads. Only five clusters stand that close to the out_word registers,
and fewer to the tx port registers, whose nets already run east to their
port buffers. The spares' own outputs reach 300 um (nor2_2, o21ai_2 and
a21oi_2, 0.08 pF) or 450 um (mux2_2, inv_2, nand2_2, about 0.19 pF).

Edits
-----

.. list-table:: Each edit after the flow's repair, flow extraction at ss
   :header-rows: 1
   :widths: 22 42 36

   * - Edit
     - Change
     - Result
   * - 1 (release 1.4, runs 27 and 28)
     - compare of tx_data mapped by synthesis, gates placed one by one
     - setup -2.345 ns (sign-off), 63 slew and 15 load pins, 30 antenna
       nets, 1,465 nets rerouted
   * - 2
     - compare taken from out_word and registered beside tx_data (new
       register, run && out_slot inside it); 66 gates in 11 groups of one
       cluster each, groups placed by squared wire
     - setup -0.474 ns into rsp_rdata[3] (the read's old D net from an
       o21ai_0 to a cluster 270 um away), 10 nets over, 0 antenna nets
   * - 3
     - run && out_slot left out of the register (it arrives at 8.7 ns);
       tx_valid taken beside its register; the flag, its clear and the
       read in the cluster beside the register block; strong group
       outputs (mux2, inv_2); clusters pinned by hand
     - timing met; 3 nets over: the read's o21ai_0 (1.96 ns), out_word[7]
       and [30] into clusters 330 to 345 um away (1.56 ns, 0.111 pF)
   * - 4
     - the read folded into B1 of the read mux's last gate; bits given to
       groups by the length of their nets
     - timing met; out_word[18] and [20] into cluster 61 (0.118 and
       0.114 pF, 1.64 and 1.59 ns)
   * - 5
     - two far groups fed through the near clusters' buf_8, inv_2 and
       a21oi, the high part's combine in cluster 81
     - the near groups' outputs over the mux2's reach into cluster 81
       (0.27 pF); 4 nets over
   * - 6
     - edit 4 with cluster 61's group fed by three inv_2 and an a21oi
     - the a21oi's 190 um net at 0.080 to 0.09 pF against 0.078, and a
       moved neighbour over the antenna ratio
   * - 7
     - the high sign bit moved to the inverted group, so that four inv_2
       and four buf_8 repeat eight bits and no a21oi repeats one; the
       spare flop's scan neighbour may not drive a port
     - timing met, 0 nets over a limit, 0 antenna nets; 780 nets
       rerouted (174 edited); whole sign-off: clock slew at tt 154.3 ps
       against 150 ps on the twelve sinks of the leaf that the spare flop
       tx_word_full took 213 um away, all else met
   * - 8
     - the spare flop and its final gate in cluster 48, 118 um from the
       chain flop coef_addr_stage[1][7], whose leaf has three sinks
     - flow clean; sign-off's clock check: 154.9 ps at tt on that leaf's
       four sinks
   * - 9
     - the flop in cluster 63, 8 um from coef_addr_stage[0][7]; its
       scan mux2 from cluster 52
     - the final a21oi's 273 um net to that mux at 0.09 pF against 0.078
   * - 10 (adopted)
     - the flop, its final gate and its scan mux in cluster 40, 23 um
       from the chain flop dsub_stage[0][3] (clkbuf_8 leaf)
     - timing met, 0 nets over a limit, 0 antenna nets; 685 nets
       rerouted (177 edited); sign-off's clock check passes

Edits 2 to 6 and 9 were stopped at the flow's repair, since each left
nets over a limit that the next edit removed. Edit 7 went through a whole
sign-off (below), whose only miss outside the outline moved the spare
flop; edits 8 and 10 through sign-off's timing, clock, electrical,
antenna, frozen and routing checks. The mapping of the adopted edit is in
the specification (Metal revision, Compare mapping) and in
``eco/metal/full_scale.v``; ``29-metal-changes.png`` shows edit 10's used
spares in red and the 177 nets whose pins changed in blue (29 mm of
wire, 54 mm in release 1.4).

The adopted edit
----------------

The worst paths at ss in the flow's timing, func mode::

    out_word[31] -> inv_2 (c76) -> inv, nand2, a21oi, mux2 (c61) -> nand2, o21ai, a21oi (c52)
      -> a21oi, scan mux2 (c40) -> spare_c40_dff_0/D (tx_word_full)    slack +2.419 ns
    spare_c40_dff_0 -> buf_8 -> set (c69) -> buf_8 -> flag (c72)       slack +4.448 ns
    aclk read -> u_regs._0645_ (B1 through c72) -> rsp_rdata[3]/D       slack +2.224 ns
    clk_ready -> ID bit (c77) -> s_axi_rdata[0]/D                        slack +0.388 ns
    tx_valid -> port (3.8 ns output delay)                               slack +3.089 ns

The flow's summary::

    METAL summary: spares used a21oi 6 buf 9 dff 2 inv 17 mux2 10 nand2 22 nor2 22 o21ai 12
    METAL summary: 0 antenna violations in the design
    METAL wires, repair round 1: 685 nets rerouted, 177 of them edited and 508 neighbours moved by the router
    METAL checks, repair round 1: 0 nets over a slew, load or fanout limit (0 of the change),
      0 antenna nets, 0 ends of the change under the hold margin of 0.15 ns

The repair connected four spare buf_8: on the set term to the flag
(1.3 mm), on the low part's result, on the north group's "not all ones"
and on tx_word_full's output. Fourteen clusters hold the change. The two
used spare flops are stitched behind ``dsub_stage[0][3]`` (23 um away)
and ``u_frame.ref_missing[0]`` (10 um away), and take those flops'
leaves. The high part's result reaches the final gate at 0.075 pF
against the a21oi's 0.078 pF in the flow's extraction, the change's
closest margin.

The patched netlist was proved equal to the changed RTL, and the check
on a patch with two inputs of one gate swapped found the difference
(tools/README.rst, Metal revision). The changed RTL passed the sign-off
bench (16 of 16), with the new assertion that tx_full_scale describes
the word on tx_data. ``make metal-checks`` passed on edit 7: the layer
comparison (8 of 52 layers, all allowed), the changed model, the spares
(99 used, at least 85 of 97 and 172 of 194 of each kind left) and the
scan shift through all ten chains.

Whole sign-off of edit 7
------------------------

One whole ``signoff run --record`` of edit 7 in this work folder::

    SIGNOFF FAIL longyan_ec_metal (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record; open: goals; not applicable: rebuilt, levels, faults
        fail pending/*: nothing fails under the pending row longyan_ec_metal:antenna: remove the row
        fail slew/func/tt_025C_1v80: 154.32 ps (at most 150), spare_c49_dff_0/CLK; 12 of 13107 pins over

Antennas, slack, slew and load passed, and failed only on the rows that
``signoff/pending`` still held for them, as did the record, which this
run wrote into ``runs/signoff.csv``. Its figures: setup at ss +0.361 ns
(func) and +1.748 ns (shift), hold at ff +0.137 ns, power 215.1 mW, IR
drop 0.119%, clk's mean insertion at ss 3.537 ns (the ECO's 3.535 ns),
port skew 0.111 ns, 831 nets rerouted by sign-off's count, 0 cells
added, removed, moved or resized, DRC and LVS clean, mutants 93.3%. The
clock slew miss moved the spare flop to edit 8.

Sign-off's checks of edit 10
----------------------------

``signoff run --only clocks,slack,electrical,antenna,frozen,routing,equiv,timing``
on the adopted edit::

    SIGNOFF PARTIAL longyan_ec_metal (not signed off): 12 passed; not run: lock, design, bench, ...
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       7 of 7 items passed

Setup at ss +0.362 ns (func) and +1.748 ns (shift), hold at ff +0.137 ns,
clk's mean insertion at ss 3.537 ns (the kit-update database's 3.535 ns),
port skew 0.073 ns, 722 nets rerouted by sign-off's count, 0 cells
added, removed, moved or resized. ``make metal-checks`` passed: the
layer comparison, the changed model, the spares (100 used, at least 85
of 97 and 172 of 194 of each kind left) and the scan shift through all
ten chains.

Layers
------

Every layer from mcon to met4 still changes. The new nets are routed
globally on met1 and met2, but with every other net held the detailed
router left 650 to 810 violations round the cells of the change, and
routed again with the neighbours beside them free. Those 508 neighbours
move on met1 to met4 and their vias, so the revision needs eight masks:
mcon and met1 for the spares' pins, via to via3 and met2 to met4 for the
moved neighbours. Holding the neighbours as special wiring had left
about 600 violations in release 1.4 (run 27).

IR drop of release 1.4
----------------------

Run 28 read 0.117% (2.10 mV) against release 1.3's 0.081% on the same
grid. Release 1.3 (91a5dde) was rebuilt for this and gave run 25's
figures again (213.08 mW, 0.0805%, 1.449 mV) with ``signoff run --only
power,ir``, and both databases were read rail by rail:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Worst drop
     - 1.449 mV on VSS at (433.8, 1441.6), under clkbuf_7_1__f_clk
       (86.5 uW, 64 um from its VSS via stack)
     - 2.098 mV on VDD at (2404.0, 546.7), under
       clkbuf_5_13__f_gen_lane_2__u_lane__00129_ (clkinv_16, 96.3 uW)
   * - Worst on VDD
     - 1.262 mV at (2405, 715.4)
     - 2.098 mV; 1.772 mV at (2404, 1384.5) under the lane 3 tree's
       clkinv_16 (103.6 uW)

The power grid and the rows are identical in the two. The channel east of
the lane 2 and 3 taps SRAMs is 118.7 um wide, and its VDD met1 rails are
fed by one met4 strap, at x = 2506.4, so each rail's west end is a stub of
102.9 um (26.8 ohm). Release 1.4's placement put the two clkinv_16 at the
first site of that stub, 97.4 um from the strap: 53.5 uA over 25.4 ohm
alone gives 1.36 mV. In release 1.3 nothing above 30 uW sat that far out
on those rails. With the two inverters' power set to zero the same
database reads 1.27 mV, and with them 50 um further east 1.40 mV. The
spare cells draw 3.4 nW in all and stand on neither rail; they changed
the placement, from which the lane trees were built again. A build
without spares, which would show that step alone, was not run. The grid
script adds a missing strap only in row pieces narrower than the 108.56
um pitch, so this channel keeps its stub. The drop stays at 0.12%
against the block's 1% share, and no change was made.

Not run here: sign-off (run 30), the scan shift and the GDS merge of
edits 2 to 6.
