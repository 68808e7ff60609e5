Run 34: a coefficient write lost to rst_n, metal revision 2 and the derivative again
====================================================================================

The fault
---------

A COEF write was answered OKAY and then lost when the rst_n pin fell just
after the clk edge T + 2, T being the aclk edge that took the write. The
clk domain took the request at T + 3 (ack and coef_we high), u_analysis
loaded coef_write and coef_enable at T + 4 for the macro write at T + 5,
and the synchronized reset entered just after T + 4. It cleared those two
flops, so port 0's clock gate of u_coef saw its enable low and the macro
never wrote, while the register port had seen ack at the aclk edge T + 4
and answered OKAY. A pin falling one edge earlier also clears ack and
coef_we, and the write is answered SLVERR and not written. One edge later
the macro has written before the reset enters. Only this one cycle breaks
the interface's rule, in every database built so far (the frozen design,
the kit-update ECO, metal revision 1 and the derivative of release 1.5).

Control writes (CTRL, MU, DELTA) take effect at the edge that sets ack, so
rst_n cannot come between their answer and their effect. A clear command
that rst_n follows is answered after its pass has started, and the reset
starts a pass of its own. COEF was the only write with stages behind its
acknowledge.

Fix
---

``eco/metal2/rtl.patch`` takes coef_write and coef_enable off the reset.
While rst_n is asserted coef_we is low and clearing keeps u_analysis's
clock running, so the two are low one edge after the reset enters, and a
write acknowledged before it reaches the macro. The frozen RTL stays as it
is, so the frozen design and the kit-update ECO keep the fault, and so
does metal revision 1, whose masks stand.

``eco/metal2/tb.patch`` adds the bench run ``coef_reset``: for k = 0 to 8
the pin falls 0.5 ns after clk edge T + k for four cycles, and the first
240 outputs after the clearing pass must equal a reference with the new
word if the write was answered OKAY and with the old word if SLVERR. On
metal revision 1's RTL it fails at k = 2 alone::

    rst_n after T + 2: bresp OKAY, outputs equal the old word's reference
    ERROR cycle 34747: write cut by rst_n after T + 2 answered OKAY, but its outputs equal the old word's reference
    cut coefficient writes: 7 answered OKAY, 2 SLVERR
    BENCH FAIL with 1 errors

With the fix, k = 0 and 1 give SLVERR and the old word, and k = 2 to 8
OKAY and the new word, on metal revision 2's RTL and on the derivative's.
The sign-off command allows twelve bench runs, so coef_reset takes the
place of reset_both with seed 2 in both configurations (seed 7 stays).

Metal revision 2
----------------

``make metal2`` starts from metal revision 1's routed database, whose
DEF body was first shown equal to run 33's (sha256 6d84922f5f9ca2ca, as
were the frozen design's 7d9759c1b98e9660 and the kit-update ECO's
b7212b1d47b543d2). The patch needs no logic: each of the two flops has
its RESET_B moved to the tie-high net of the nearest spare cluster::

    METAL edit: u_analysis.coef_write$_DFF_PN0_ takes spare_c45_hi, 111 um away
    METAL edit: u_analysis.coef_enable$_DFF_PN0_ takes spare_c68_hi, 109 um away
    METAL route, edit: 0 unrouted nets, 0 wiring faults, 0 router violations
    METAL wires, route: 7 nets rerouted, 4 of them edited and 3 neighbours moved by the router
    METAL cells, final: 270066 at the start, 270066 now; 0 added, 0 removed, 0 moved, 0 resized
    GDS layers differ: 5 of 52: met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44, met3.drawing 70/20

The first build stopped in the edit, because the chain tracer did not
know the spare flops that metal revision 1 had stitched into chains
behind spare mux2s ("METAL scan: chain 1 passes spare_c40_dff_0"). It now
follows such a flop's mux2 at A1. A second fault was in the make files:
the check of the patch ran the equivalence target with metal revision 2's
SYNTH_DIR on its command line, make passed that setting on to the
recursive make that keeps metal revision 1 up to date, and the frozen
layout began to rebuild from metal revision 2's netlist before it was
stopped. Metal revision 1's files are now made by a make that inherits
no command-line setting. The frozen layout, the ECO and metal revision 1
were then built again and their DEF bodies were equal to run 33's.

Checks of the patch: the patched text netlist is equal to metal revision
2's RTL (eqcheck, EQUIVALENT); the same patch with coef_write tied low
instead is NOT-EQUIVALENT (``make metal2-patch-check-fault``); and metal
revision 1's netlist without the patch is NOT-EQUIVALENT to metal
revision 2's RTL, at u_coef's csb0. ``make metal2-picture`` draws the
four changed nets (``34-metal2-changes.png``).

Whole sign-off of metal revision 2 (``--record``, 34 min), on the build
of commit 38cdc1f::

    SIGNOFF OPEN longyan_ec_metal2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
            fail die_area_um2: 5.7924e+06 (at most 5.6e+06)
        pass setup/func/ss_100C_1v60: 0.36153 ns (at least 0), gen_lane[2].u_lane.u_hist.p0_rdata[8]$_DFFE_PP_/Q to gen_lane[2].u_lane.u_power_mul.ii_high[15]$_DFF_P_/D
        pass hold/func/ff_n40C_1v95: 0.13734 ns (at least 0), gen_lane[2].u_lane.u_update_mul.ri_high[6]$_DFF_P_/Q to gen_lane[3].u_lane.u_power_mul.rr_high[17]$_DFF_P_/SCD
        pass total: 215.1 mW on the run test=workload, mode func, corner tt_025C_1v80
        pass drop/VDD: 0.11872 % (at most 3), 2.14 mV at clkbuf_5_13__f_gen_lane_2__u_lane__00129_ (2409.02, 546.72)

The [frozen] table against metal revision 1's DEF passed with the clock
tree kept (0 cells added, removed, resized or moved, 7 nets rerouted).
The bench passed 16 of 16, coverage 20 of 20 and mutants 93.3% (85% in
control logic), with metal revision 1's survivors. ``make metal2-checks``
passed: layers as above, the changed model's tests, spares (none used,
the 100 of metal revision 1 counted neither used nor left) and the scan
shift through the ten chains of 1,310 to 1,312 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision 1 (run 33)
     - Metal revision 2
   * - Setup at ss, func and shift
     - +0.362 ns, +1.748 ns
     - +0.362 ns, +1.748 ns
   * - Hold at ss and ff
     - +0.499 ns, +0.137 ns
     - +0.499 ns, +0.137 ns
   * - Power
     - 215.1 mW
     - 215.1 mW
   * - IR drop
     - 0.119% (2.14 mV)
     - 0.119% (2.14 mV)
   * - Port skew at ss
     - 0.073 ns
     - 0.073 ns
   * - clk mean insertion at ss
     - 3.54 ns
     - 3.54 ns

The derivative
--------------

The derivative applies metal revision 2's patches after metal revision
1's, so its RTL takes the change and its bench the run. It starts from
synthesis on the updated kit, so it was laid out again (``make
lanes2-finish``, 4 threads, from the files of commit fc18abb): 57,353
cells at synthesis (57,469 in release 1.5), global routing with a final
congestion total of 2,218 tracks, and detailed routing with 0 violations.
Its whole sign-off (``--record``, 27 min)::

    SIGNOFF OPEN longyan_ec_lanes2 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
            fail die_area_um2: 4.4024e+06 (at most 3.89e+06)
        pass setup/func/ss_100C_1v60: 0.32903 ns (at least 0), u_analysis.u_butterfly.w_cos[2]$_DFF_P_/Q to u_analysis.u_butterfly.re_cos_low[20]$_DFF_P_/D
        pass hold/func/ff_n40C_1v95: 0.061851 ns (at least 0), u_regs.u_settings.rsp_rdata[27]$_DFFE_PN0P_/Q to u_regs.u_axi.s_axi_rdata[27]$_DFFE_PN0P_/D
        pass total: 161.8 mW on the run test=workload, mode func, corner tt_025C_1v80
        pass drop/VSS: 0.1095 % (at most 3), 1.97 mV at clkbuf_5_2__f_u_analysis__00259_ (940.24, 440.64)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 33)
     - Run 34
   * - Setup at ss, func and shift
     - +0.451 ns, +6.852 ns
     - +0.329 ns, +6.528 ns
   * - Hold at ss and ff
     - +0.491 ns, +0.021 ns
     - +0.440 ns, +0.062 ns
   * - Power
     - 161 mW
     - 162 mW
   * - IR drop
     - 0.095% (1.71 mV)
     - 0.110% (1.97 mV)
   * - Port skew at ss
     - 0.193 ns
     - 0.173 ns
   * - clk insertion at ss, mean (ff)
     - 3.106 ns (1.166 ns), spread 0.431 ns
     - 3.232 ns (1.216 ns), spread 0.389 ns
   * - aclk insertion at ss
     - 3.287 ns
     - 3.569 ns
   * - Starting utilization (netlist, floorplan check)
     - 38.6%, 38.2%
     - 38.5%, 38.2%
   * - Spares
     - 1,482 cells (1.95%), farthest logic cell 160.8 um
     - 1,482 cells (1.93%), farthest logic cell 157.0 um
   * - Mutants, default draw
     - 29 of 30, 17 of 20 in control logic
     - 29 of 30, 17 of 20 in control logic, the same survivors

Our own checks passed on it: floorplan and scan (7 passed, utilization
and outline open as listed), the scan shift through ten chains of 1,029
or 1,030 flops, the four-state reset check, the SRAM pin slew (worst
0.085 ns), no banned cell in either netlist or the DEF, the spares, and
the timing model against flat timing at ss (848 arcs, largest difference
0.0064 ns). The routed picture is ``routed-lanes2.png``.

Release runs and CI
-------------------

``signoff run --release`` on the same build, one at a time (25 min 54 s
and 35 min 34 s)::

    SIGNOFF FAIL longyan_ec_lanes2 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL longyan_ec_metal2 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Each failed on its die-area goal alone, which the release bars do not
allow to stay open; the record check compared the figures with the rows
that the runs above wrote and passed.

``.ci/run`` in a clean clone of c6ea23f (with the lock beside it and an
empty HOME) passed all 28 steps in 31 min 22 s, 1 min 22 s over the
30 minutes aimed at: metal revision 2's bench, coverage and mutants added
about ten minutes to the four-lane list. Its layouts of the frozen design
and the derivative have the same DEF bodies as this build's
(7d9759c1b98e9660 and a9ec19d58e53c6e8), and the routed derivative's
netlist was proved equal to its RTL there.

Not run
-------

``make signoff`` from a clean checkout was not run for these databases. The frozen design, the ECO and metal
revision 1 were not signed off again; their DEF bodies equal run 33's,
whose verdicts stand. The derivative's mutant draws of seeds 1 and 2 and
the spare flops' distance to chain flops (design review DR-D6) were not
measured again.
