Run 32: the derivative's sign-off
=================================

The adopted derivative (run 31) was built in ``build/lanes2`` by ``make
lanes2-finish`` at 4 threads, from the files of commit 75fd814, and
signed off twice with ``signoff/longyan_ec_lanes2.toml``. The first run
(17 min 35 s) gave SIGNOFF FAIL on the die-area goal, whose pending row
was not written yet, and on the record, which had no row for the
derivative. The second (18 min 57 s, with ``--record``, on the bench of
commit b9f9065) gave::

    SIGNOFF OPEN longyan_ec_lanes2 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
            fail die_area_um2: 4.4024e+06 (at most 3.89e+06)
        pass setup/func/ss_100C_1v60: 0.45121 ns (at least 0), u_analysis.u_butterfly.b_re[9]$_DFF_P_/Q to u_analysis.u_butterfly.re_sin_high[20]$_DFF_P_/D
        pass hold/func/ff_n40C_1v95: 0.020888 ns (at least 0), u_regs.u_settings.ack$_DFFE_PN0P_/Q to u_regs.u_axi.req$_DFF_PN0_/D
        pass drop/VSS: 0.095 % (at most 3), 1.71 mV at u_norm.post_sh[0]$_DFFE_PP_ (1561.47, 1022.72)
        pass total: 161 mW on the run test=workload, mode func, corner tt_025C_1v80

Every other group passed: DRC (236 KLayout rules), LVS, antennas, slew,
load and fanout at three corners in both modes, the port budgets with the
port registers' skew at 0.193 ns at ss, clocks, crossings, equivalence
and the RTL check, the bench on RTL and both netlists, coverage and
mutants. The RTL check left 2,151 of 31,558 compare points to 20,000
random cycles, as for the four-lane design.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``make lanes2-own-checks``)
     - 7 passed; utilization and outline open (lanes2-util,
       lanes2-outline), the script's line being "Starting utilization:
       38.2% (target 56%)" over the core less the SRAMs and the union of
       their keep-outs on the floorplan DEF
   * - Starting utilization from the netlist (``make lanes2-util``)
     - 38.6% (open)
   * - Scan shift through the ten chains
     - pass, 1029 or 1030 flops each, 0 bits differ
   * - Four-state reset check
     - pass, no unknown output in 5,260 cycles
   * - SRAM pin slew at ss
     - pass
   * - Banned cells in the synthesized and routed netlists and the DEF
     - 0, 0 and 0
   * - Spares
     - 114 clusters, 1,482 cells (1.95%); farthest logic cell 160.8 um
       from a full cluster (limit 190 um), 189.6 um before the search
       was corrected
   * - Timing model against flat timing at ss
     - pass, 848 arcs, largest difference 0.0067 ns
   * - clk insertion at ss (ff), registers
     - 2.913 to 3.344 ns, mean 3.106 ns (1.108 to 1.252 ns, mean 1.166 ns)
   * - aclk insertion at ss (ff)
     - mean 3.287 ns (1.192 ns)

The SDC sets no slew limit on clock paths, so there is no clock slew
limit of our own to measure; sign-off's clock check, which limits the
slew at typical, passed.

The scan shift first failed, because the test held every chain to the
four-lane design's 1,300 to 1,320 flops::

    SCAN FAIL: chain 0: 1030 flops, outside 1300 to 1320

It now takes the range by plusarg, 1,020 to 1,040 flops for the
derivative, and passes.

The spare report searched for the nearest cluster ring by ring in
100 um buckets and stopped once the best distance was within the rings
searched, though a cluster in the next ring can stand one bucket
closer. The design review found it (DR-D5) and checked the corrected
search against every cluster: it reads 160.8 um on this layout (189.6 um
before), 175.8 um on run 31's trial at a reach of 175 um (199.7 um
before), and 190.2 um on the four-lane layout of release 1.4.1 (200.0 um
before). A trial at a reach of 145 um, judged with the old search, was
dropped.

Four-lane databases
-------------------

The frozen, ECO and metal revision 1 databases were rebuilt from a clean
checkout of 38562d7, which holds every change to the shared scripts up to
the adopted arrangement, and compared with release 1.4.1's build (run
30) by ``make base-compare``::

    PASS DEF body: .../build/layout/longyan_ec.final.def equals .../build/layout/longyan_ec.final.def after the header (2,267,662 lines, sha256 7d9759c1b98e9660)
    PASS DEF body: build/eco/longyan_ec_eco.def equals .../build/eco/longyan_ec_eco.def after the header (2,269,837 lines, sha256 b7212b1d47b543d2)
    PASS DEF body: build/metal/longyan_ec_metal.def equals .../build/metal/longyan_ec_metal.def after the header (2,282,615 lines, sha256 6d84922f5f9ca2ca)
    GDS layers differ: none of 52

The scripts changed after 38562d7 are not layout inputs of the four-lane
design (own checks, the scan test, clock reports, the model and the
derivative's own files), except the model, which the metal revision's
copy now patches at an offset. The release run compares all three again.

Weaknesses
----------

- Hold at ff is +0.021 ns on a path inside the register block.
- The spares come to 1.95% of the cells, about twice the plan's 1%; a
  reach of 175 um would give 1.55% with 14 um to spare. 22 of the 114
  spare flops have no chain flop within 118 um (DR-D6).
- The route repair prints hold at ss only, and sign-off's +0.021 ns at
  ff is on the clk to aclk crossing (DR-D8).
- Cancellation on the converge case is 15.00 dB against the four-lane
  design's 18.72 dB, because the case's coupling has a path at 157 us,
  beyond the 94 us that 16 taps cover (``tb/README.rst``).
