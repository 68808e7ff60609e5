longyan-ec design review
========================

The plan was reviewed before design work against the requirements alone,
and a second reading of the plan later added three cases. Each finding
below came with a concrete failing case. The table keeps
the case, its severity, what we did and the test or run that shows the fix.
Where that test or run has not been made yet, the entry says so.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-1
     - A frame's windowed sums are written from about 611 cycles before
       its last sample and read by the lanes until about 1120 after it,
       so three frames of 128 words are live in the 256 words of fft_a.
     - serious
     - The lanes read the frame in the FFT's output order (positions),
       so frame n+2's window sums land on each word after frame n's lane
       read of it. fft_a is split in two halves by frame parity, with no
       address map. The plan's word pool is dropped (Specification,
       fft_a use).
     - assertion in ec_analysis in every bench run
   * - DR-2
     - A power recursion with random hist contents after power-up, or a
       reset of P alone, leaves a permanent offset, and g diverges.
     - serious
     - P is summed afresh each frame over the filter samples along the
       lane chain, the divisor has a floor, and a clearing pass zeroes
       hist, taps, dl_rx, dl_ref, ovl and the g store.
     - bench runs ``clear`` and ``reset_both`` (random start state)
   * - DR-3
     - The hand-off write of lane k lands inside the next subband's reads
       on hist's only used port.
     - minor
     - The handed-in sample is written in the ninth cycle of the next
       position and one extra cycle ends the pass (577 cycles).
     - bit-exact compare in ``workload`` and ``converge``
   * - DR-4
     - Restarting the frame count on a missing rx_valid empties 21 output
       slots and loses samples; ref_valid was never checked.
     - serious
     - The grid is fixed while enabled; a missing sample is zero, a second
       is dropped, both are counted per stream, frames never restart.
     - bench run ``slips``
   * - DR-5
     - With rst_n low and aresetn high a coefficient write is answered
       OKAY and lost; aresetn alone lets settings fall into the clk
       domain mid-pass.
     - serious
     - clk registers answer SLVERR while the clk domain is in reset; the
       settings live only in the clk domain, reset only by rst_n.
     - bench runs ``reset_clk``, ``reset_axi``, ``reset_both``
   * - DR-6
     - The kit update bans dlygate4sd1_1 and dlymetal6s2s_1, which have no
       larger drive, and mux2i_1 and clkbuf_1 grow when swapped.
     - serious
     - A fixed swap map to same-footprint cells, then re-timing at both
       corners; mux2i_1 and clkbuf_1 are counted in the frozen database.
     - ``make banned-cells`` on the routed database of run 14: 395
       banned cells (clkbuf_1 373, mux2_1 14, dlygate4sd1_1 6, mux2i_1 2); the
       ECO is not built yet
   * - DR-7
     - aclk's phase against clk at the pins had no budget; clk to aclk
       paths fail hold at ff and aclk to clk paths lose 0.59 ns at ss.
     - serious
     - aclk follows clk by 0 to 0.6 ns at the pins, which the interface
       specification requires. The SDC adds the late 0.6 ns as uncertainty
       on aclk to clk setup and clk to aclk hold, because a source latency
       window is taken at one end on both sides of a check and would also
       charge every AXI port.
     - sign-off timing of run 14 in both modes at ss, tt and ff: worst
       setup +0.213 ns, worst hold +0.047 ns
   * - DR-8
     - A stalled coefficient write while enabled blocks the write that
       would disable the canceller.
     - minor
     - Such a write is answered with SLVERR at once.
     - bench run ``regs``
   * - DR-9
     - SRAM read data pins may carry 27.6 fF, so a capture flop in the band
       overloads half of every read bus.
     - serious
     - Capture flops sit in the wrappers and are placed within about
       150 um of their pins, in gaps that have met4 straps.
     - floorplan check: 480 capture flops, worst 22.8 um from their pin;
       sign-off's electrical check of run 14 passes the dout loads
   * - DR-10
     - The SRAM address and mask pins have a 40 ps transition limit that
       no cell meets at ss.
     - serious
     - Strong drivers next to the pins; the pins are listed under
       [[timing.macro_pin]] with that reason and a limit the SDC holds.
     - ``make sram-slew`` on run 14: 302 pins, worst 0.090 ns at ss, the
       same pins that [[timing.macro_pin]] lists. The views are
       characterized up to 0.04 ns, so SRAM setup and hold at these pins
       are extrapolated estimates
   * - DR-11
     - Seven turned columns cannot reach 56% utilization.
     - serious
     - The outline follows from 56%; the analysis macros stand unturned in
       a west block, and only the lanes and synthesis stand in turned
       columns. Superseded by the six columns of run 05 (DR-19 to DR-28).
     - utilization script and floorplan check
   * - DR-12
     - The north row overfilled the outline and ovl's buses faced the east
       edge.
     - serious
     - Five turned columns east of the analysis block and a 40 um strip
       east of the last one. Superseded by the six columns of run 05.
     - floorplan check
   * - DR-13
     - Horizontal met5 straps cannot join the turned macros' met4 bars.
     - serious
     - A macro grid puts a met5 strap over each turned macro's bar.
     - sign-off grid and IR of run 14: every supply connected, worst
       static drop 0.048% with 4 mW per SRAM
   * - DR-14
     - Port 1's address pins also lie on the port-0 edge.
     - minor
     - Pin sides are taken from the LEF; a used port 1 needs routes in
       both gaps.
     - floorplan check (pin sides)

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-15
     - After aresetn alone the register port's copy of enable is 0 while
       the clk copy is 1, so a coefficient write is accepted while the
       filter bank runs; after rst_n alone the reverse holds.
     - serious
     - There is only one copy of each setting, in the clk domain; the
       register port reads and writes it through the handshake, and a
       coefficient write is judged there.
     - bench runs ``reset_axi`` and ``reset_clk``
   * - DR-16
     - aresetn falling just before a clk edge mid-handshake clears request
       and data flops asynchronously, so the clk copy takes a mixed value;
       rst_n clears SRAM address flops near an edge during a read.
     - serious
     - ec_reset_sync synchronizes assertion as well as release, so every
       flop enters reset after a clock edge and the arcs are timed; the
       clk domain takes a request and its data on the same edge.
     - bench runs ``reset_axi`` and ``reset_both`` (a reset in each cycle
       of a transfer); recovery and removal in timing
   * - DR-17
     - A clear command while running fights the lanes for port 0; a
       disable, load and enable without a clear adds old partial sums to
       the first new outputs.
     - serious
     - Clear is refused while enabled; disable stops every engine; every
       enable runs the clearing pass before the grid is set.
     - bench runs ``clear`` and ``regs``
   * - DR-18
     - The plan's outline rested on 1.1 to 1.2 mm2 of cells; synthesis
       gives 0.932 mm2 after the scan swap, and the column minimum of the
       first arrangement fixed a 6.53 mm2 outline, 35.5% starting
       utilization.
     - serious
     - None found at 56%: three arrangements at about 5.6 mm2 overflowed
       global routing by 20,197 (run 02), 16,914 (run 03) and 29,348
       tracks (run 04) and missed setup by 1.04 to 2.92 ns at placement.
       The nearest, run 04's, routes at 6.22 mm2 (39.9%) and is adopted
       (run 05). The miss stays open with its figure.
     - runs 01 to 05; utilization check

Floorplan changes for 56%
-------------------------

Each new arrangement was reviewed before its runs, against the
requirements and the changed floorplan section, with the same rules: a
concrete failing case for every finding. DR-19 to DR-24 come from the
review of run 03's arrangement, DR-25 to DR-28 from that of run 04's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-19
     - The register port (107 wires) and hist1's data bus (66) come down
       the 67 um gap east of hist1: 174 wires against 168 derated tracks.
     - serious
     - The read channels of the port come down the gap west of hist1, the
       rest east of it; in run 05 those gaps are 95 and 101 um.
     - floorplan check (pin sides); congestion map of run 05
   * - DR-20
     - With ovl, fft_s and taps3 in column 5, three read buses sit in the
       east strip and return with tx through two 26 um channels (82 of 85
       and 88 of 94 tracks).
     - serious
     - Run 03 swapped ovl and hist3 and still overflowed, 90% of it on
       routes over the SRAMs behind that island. Run 04 puts only
       single-port macros at the die edges and turns the middle macros
       back, so their buses face 77 to 129 um channels.
     - runs 03, 04 and 05
   * - DR-21
     - coef's second port faces the west strip, so its bus to synthesis
       returns through a channel; run 03's worst path (-2.27 ns) starts
       there.
     - minor
     - coef stands unturned with both buses facing the channels.
     - run 05 timing
   * - DR-22
     - ec_norm in the middle of the band makes the partial sums double
       back over lane 2.
     - minor
     - No fence: the placer puts ec_norm where its paths close; every hop
       is registered and run 05 meets setup.
     - run 05 timing
   * - DR-23
     - A macro with a used second port flush with the core edge has that
       port's control pins in 2.25 um of core, with no row for drivers.
     - minor
     - Such macros stand 20 um in from the core's north or south edge.
     - floorplan check (SRAM neighbours: drivers at most 52 um away)
   * - DR-24
     - The west and east pins fit their channels only at one per met3
       track.
     - minor
     - Pin regions reach 12 um past the channel ends; the channels of run
       05 are 129 um.
     - floorplan check (pin sides)
   * - DR-25
     - The 58 um gap east of hist1 carries the port's write channels,
       hist1's data and ovl's write data: 169 nets against 149 tracks.
     - serious
     - The read address channel joins the read data west of hist1, and the
       gap grew to 66 um (101 um in run 05).
     - congestion map of run 05
   * - DR-26
     - Straps over the turned macros' bars cannot all keep 5 um from a
       13.6 um grid of regular met5 straps.
     - serious
     - The grid script drops every regular met5 strap within 5 um of a bar
       strap; the specification says so.
     - sign-off grid and IR
   * - DR-27
     - The second port's control pins of coef and fft_s face the core edge
       with no rows within 100 um.
     - minor
     - Both stand 25 um in from the core edge (at 20 um the row cutter
       dropped the 15 um pieces), with extra met4 straps there.
     - floorplan check (SRAM neighbours, routing layers)
   * - DR-28
     - Strips behind the end columns' turned macros lead nowhere, and
       hold the clock pins of their unused second ports.
     - minor
     - The turned macros stand flush with the core edge, so no strip is
       left. The unused ports' clock pins stay on the clock, as the
       frozen wrapper ties them, at the cost of a short branch each.
     - run 05 clock tree; sign-off clocks

Area recovery
-------------

The changed floorplan, routing budget and power grid sections were
reviewed against the requirements before release 1.1, with the routed
database of the adopted 5.90 mm2 layout at hand for concrete cases (gap
mouths, the thinner grid's drop, logic in the gaps, the kit update on the
new wires).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-29
     - The plan allows a quarter of the block's 18 mV for static drop,
       but fed only at the block's east and west edges the met5 straps
       drop about 15 mV at mid-die, and the flow's own analysis reads
       9.4 mV. The met4 pitch is not what sets it.
     - serious
     - The specification gives the drop with each met5 strap fed along its
       length (sign-off, 1.22 mV), and the integration notes ask the chip
       to cross the block with its own straps. Not fixed in the block.
     - sign-off IR of run 20; no run of the chip
   * - DR-30
     - Routed crossings fill the mouths of gaps 0/1 north (105% of the
       tracks left after adjustments and straps), 1/2 north and 4/5 north,
       mostly with logic that the placer put in the gaps and that does
       not serve the SRAMs, which leaves an ECO no reserve there.
     - minor
     - None in this release. The detailed router ends with 0 violations
       and the ECO rerouted its nets there clean.
     - runs 19 and 20 (router and antenna checks)
   * - DR-31
     - The gap sizing leaves out the register port: its 107 north pins
       come down gaps 1/2 and 2/3, which puts gap 2/3 north at 201 nets
       against 177 tracks.
     - minor
     - None in this release; the gap routes. Moving part of the port to
       gap 3/4 is left as a lever.
     - run 19 routing
   * - DR-32
     - The flow's macro step puts a 40 um soft blockage round every SRAM,
       which global placement treats as full, so no gap under 80 um gets
       logic from it, and the utilization figures count rows it cannot
       fill.
     - serious
     - Closed by run 21: the floorplan script sets the keep-outs itself
       (40 um towards gaps, channels and core edges, none towards the
       band) and the macro step adds none. Keep-outs that let logic into
       the narrow gaps overflowed their mouths, so the narrow gaps carry
       wires only, and the starting utilization still counts their rows
       (DR-47).
     - run 21 (trials and adopted layout)
   * - DR-33
     - The capture flops and address drivers are released after global
       placement: at finish 18 read bits are captured 151 to 176 um from
       their pins and six drivers stand up to 119 um away.
     - minor
     - The specification gives the finish figures; every read pin stays
       under 21 fF against 27.56 fF. Holding the cells fixed through
       routing is left as a lever.
     - sign-off electrical of run 20
   * - DR-34
     - At ss the SRAM din0 pins see up to 0.47 ns of slew, csb0 and web0
       0.21 ns and the clocks 0.33 ns, not the 0.10 ns that the plan gave.
     - minor
     - The specification gives these figures, and every SRAM timing
       figure is marked as an estimate.
     - review of run 19
   * - DR-35
     - The kit update's capacitance on the new wires takes setup from
       +0.395 to +0.286 ns in the flow's timing and adds six slew misses
       (1.52 to 1.54 ns against 1.5).
     - minor
     - The ECO repairs slew and load before timing.
     - ECO sign-off of run 20
   * - DR-36
     - The plan kept release 1.0's 129 um for the end columns' channels;
       the layout has 101.4 um.
     - minor
     - Corrected.
     - floorplan check
   * - DR-37
     - The block's share is 18 mV at 1.8 V, but ss runs at 1.60 V, where
       1% is 16 mV.
     - minor
     - The specification gives both.
     - none needed
   * - DR-38
     - The requirements take 4 mW per SRAM for IR analysis, but the power
       that the IR figures rest on may not use it.
     - minor
     - Sign-off's power check gives the SRAMs 128 mW in all from their
       Liberty and activity (9.2 mW each on average), above 4 mW, so its
       drop is on the safe side of the requirement's.
     - sign-off power of run 20

Placement by data flow
----------------------

The keep-out and unit-guide subsections and the floorplan section were
reviewed against the requirements before release 1.2, with the databases
of run 21's trial at 5.90 mm2 (keep-outs and u_regs guide, neighbours
released after global placement) and of the lane guide trials at hand.
The kit update was estimated by scaling every extracted wire capacitance
by 1.08, which gave release 1.1's figures of DR-35 exactly and read about
10% below its ECO sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-39
     - The u_regs guide ended 75 um short of ovl, west of gap 2/3, so the
       write channel's registers stood 300 to 430 um west of their pins
       and s_axi_awaddr[6] ran 1,486 um unbuffered to an input buffer
       beside u_regs: 1.176 ns of slew at ss in the flow, about 1.43 ns
       with the kit update (release 1.1's worst pin read 1.43 ns there and
       1.575 ns in the ECO's sign-off).
     - serious
     - The guide now runs from hist0 to ovl, under both gap mouths.
     - ECO sign-off slew of run 22
   * - DR-40
     - After global placement, legalization moved four second-port
       address drivers in gap 3/4 to 102 to 106 um from their pins, over
       the floorplan check's 100 um, once the band's edge filled with
       logic.
     - serious
     - The capture flops and drivers stay fixed until the clock tree
       (worst 16 um at placement).
     - floorplan check of run 21
   * - DR-41
     - The repair after the clock tree puts an inverter pair between the
       pin and the capture flop on 54 read bits in gap 3/4. The floorplan
       check looks one cell ahead and runs at placement only, so it would
       not see these bits after the tree.
     - minor
     - None. Read paths keep 3.1 ns of slack; the check is a placement
       check.
     - none
   * - DR-42
     - Lane 3's chain sum into u_norm's error subtract is the worst setup
       path (+0.43 ns in the flow, about +0.18 ns with the kit update on
       the kit's rules), and 2,707 of u_norm's cells stand in gap 4/5
       south, where the 51 um passage beside fft_s uses 54 of 55 met4
       tracks.
     - minor
     - None in this release; the ECO's sign-off shows what the update
       costs.
     - ECO sign-off setup of run 22
   * - DR-43
     - The lane 2 and 3 guides tried in run 21 took in the mouths of gaps
       3/4 and 4/5, where four second-port read buses and both histories
       enter the band, and other units' buses crossed them (ovl's data for
       synthesis, 109 nets; fft_s's read data, 60 nets; taps1's read bus
       to lane 1, 48 nets). The specification gave only cell density as
       the reason against them.
     - minor
     - The specification gives the crossings too.
     - run 21 (lane guide trials)
   * - DR-44
     - Unguided, lanes 2 and 3 read hist2 and hist3 from 1.3 and 1.0 mm
       away; their history buses take about 156 mm of band wire (45 mm
       with the guides), and a hist2 read bit runs 2.17 mm.
     - minor
     - None; the guides that shortened them cost more (run 21).
     - run 21
   * - DR-45
     - With the kit update, 11 pins on 10 nets come within 1.39 to
       1.47 ns of the 1.5 ns slew limit, most of them on lanes 2 and 3.
     - minor
     - The ECO repairs slew with a 10% margin in its own extraction.
     - ECO sign-off electrical of run 22
   * - DR-46
     - The gap 2/3 mouth carries 158 nets, 88% of the tracks that the
       gaps were sized to fill to 70%; release 1.1 had 135.
     - none
     - None; global routing leaves 4 tracks of overflow there.
     - run 21 routing budget
   * - DR-47
     - The starting utilization counts the rows under keep-outs: over the
       rows open to placement it is about 66%, against 46.8% over all
       rows.
     - minor
     - The specification gives both figures.
     - make util; run 21

Clock gating and the SRAM port clocks
-------------------------------------

The planned SRAM port gates and register-bank gates were reviewed before
their RTL was committed, against the requirements and the specification's
Memories, Clocks, resets and modes, Clock tree and Scan sections, with
release 1.2's sign-off reports and a one-macro test netlist in the timer.
The cases worked without a fault were the hist read issued ahead of LS,
the clearing pass and its last write, a coefficient write while disabled,
scan shift and capture, rst_n in mid-frame, hold at ff into the macros,
the capture flops' setup, the gates' enable timing, the ECO's hold repair
and the gated g store and queue words.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-48
     - An unused port's clock pin tied low is a register clock pin with
       no clock, because the macro's Liberty times csb1 and addr1 against
       clk1. The timer reports it as unclocked whatever case analysis or
       disabled arcs are set, so sign-off's constrained check fails in
       both modes on the six single-port macros.
     - serious
     - No clock pin is tied. The unused port keeps a gate whose enable
       is its select, tied low, so it passes edges in shift only, with
       the port deselected.
     - sign-off constrained check of run 24
   * - DR-49
     - The layout took the macro clock pins off before the tree and hung
       them on leaf copies; with a gate in front of each pin that search
       finds no register below the gate and the build stops. Where the
       gates stand was not planned.
     - minor
     - The gates' clock pins come off and are hung instead. Each used
       port's gate stands beside its clock pin from placement on, and
       the floorplan check measures it.
     - own check SRAM neighbours of run 24
   * - DR-50
     - Bank gates hung on leaf copies like the port gates would start
       every path from the bank one gate late, 0.37 to 0.8 ns at ss; the
       lane banks acc_y_out, first_tap_w, hand_out and g_work start paths
       with 0.75 to 0.95 ns of slack.
     - minor
     - The bank gates stay on their unit's tree for the builder to
       balance, and the lane banks keep their data enables.
     - setup of run 24

Spare cells and the metal revision
----------------------------------

The spare-cell plan and metal revision 1 were reviewed before the spares
were committed, against the requirements, the specification's Floorplan, Clocks,
resets and modes, Clock tree, Scan, Kit update and ECO sections and the
interface's register map, on release 1.3's layout and on the first trial
builds with spares (run 26), with a mapping of the CLIPPED compare onto
the spare kinds and a one-row placement of conb_1 beside each spare kind.
The cases worked without a fault were hold at ff from the tx port
registers into the flag (about 0.2 ns kept), shift and capture through a
used spare that is a scan flop, STATUS bit 3 through the existing
rsp_rdata register and handshake, the flag and a clearing pass in one
cycle (not reachable from the ports), rst_n in mid-frame, the kit
update's banned cells among the spare kinds, the ECO leaving the locked
spares in place, conb_1 spacing (npc.2), the count (1.26% of the cells),
unused spares in the equivalence, LVS and constrained checks, and power
with 97 more clock sinks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-51
     - Spare flops on clk as sinks of the tree: 97 clusters, half of them
       outside the band and up to 380 um from any register. The tree
       builder reached them with a deeper trunk and balanced the whole
       tree to it, and clk's mean insertion at ss rose from 3.43 to
       4.02 ns against the 3.48 ns that the release must hold.
     - serious
     - The spare flops' clocks are tied off in the base layers. A change
       that uses one joins its clock in metal to the nearest leaf of
       clk's free-running tree.
     - run 26 (3.47 ns with tied clocks)
   * - DR-52
     - A flop with a tied clock cannot stay in a chain (the trial that
       kept them in chains failed the constrained check on 90 scan
       inputs), so a used spare flop would be outside every chain and
       the block no longer fully scanned.
     - serious
     - The metal change that uses a spare flop also puts a spare mux2 of
       its cluster in front of its D, with scan_en as select, and
       stitches it into the chain of its nearest neighbour on the same
       clock, right behind that neighbour.
     - scan shift simulation of the metal revision's netlist
   * - DR-53
     - With tied clocks the used spare becomes a new sink of a leaf, and
       the metal revision's frozen check of the clock tree covers sinks.
     - minor
     - The metal revision lists the used spare flop under the frozen
       check's exceptions, with the reason, and records the leaf.
     - sign-off frozen check of the metal revision
   * - DR-54
     - CLIPPED's compare maps to about 65 two-input gates, and the tx
       port registers stand in the band 0.7 to 0.9 mm from the east
       pins. With two nand2 and two nor2 per cluster the change takes
       every nand2 of the 15 nearest clusters, out to 590 um, though it
       uses only 30 of 194 block-wide.
     - serious
     - Not fixed in the base layers. Three of each per cluster moved the
       placement enough that the tree came out 0.06 ns slower, over the
       3.48 ns held (run 26). The patch reuses existing nets and takes
       the smaller of the new cone and a function of the old D, and its
       gates are placed by the half perimeter of their nets. The half
       rule is held block-wide, as the spare-cell plan states, and the
       depletion round the tx port registers is recorded. CLIPPED keeps
       its definition, and no bank is laid out for this one change.
     - make spares after the metal change
   * - DR-55
     - The flag's D pin is small (0.126 um2): a D net over about 225 um
       on met3 or met4 breaks the antenna rule, and a diode from another
       cluster is 250 um away.
     - minor
     - The spare flop is chosen near the logic that drives it, and the
       metal flow checks antennas and connects a free spare diode where
       one is needed.
     - sign-off antenna check of the metal revision
   * - DR-56
     - The flow's repair commands add, resize and remove cells and touch
       the clock tree, which breaks the base layers.
     - minor
     - The metal flow repairs only by connecting free spares and fails
       on any cell that changes.
     - sign-off frozen check of the metal revision
   * - DR-57
     - The router does not keep to the touched nets: in the kit-update
       ECO 1,655 nets taken out became 2,580 rerouted.
     - minor
     - nets_rerouted is recorded against the patch's own nets, with the
       layers that changed.
     - sign-off frozen check and the GDS layer comparison
   * - DR-58
     - A layer by layer comparison of the GDS files has no pass rule, and
       every reconnection of a spare's li1 pin changes mcon and met1.
     - minor
     - ``make metal-layers`` fails on a change to any layer but mcon,
       met1 to met4 and via to via3.
     - GDS layer comparison of the metal revision
   * - DR-59
     - The kit-update database already has 3.53 ns of clk insertion at
       ss, and its tree is frozen, so the metal revision cannot reach
       3.48 ns.
     - minor
     - 3.48 ns is held by the frozen design. The ECO and the metal
       revision report their own figure, listed as open.
     - sign-off clocks check of each configuration

Metal revision 1, second edit
-----------------------------

The edit of release 1.4.1 was reviewed before its adoption, against the
requirements, the specification's Spare cells and Metal revision
sections, runs 27 and 28 and the planned mapping, on its first builds.
The cases worked without a fault were the flag path through the 1.3 mm
set wire (+4.31 ns at ss after its buffer), the STATUS read (+6.79 ns),
tx_valid's output budget with the set term 33 um from its register
(3.18 to 3.09 ns of slack), hold at ff into the used spare flops and
their chain neighbours (0.338 ns or more), their places in chains 8 and
9, the longest new net's antenna ratio (124 against 3,313, with a free
diode 21 um away), the slew of the worst moved neighbour (1.43 ns), the
spares left by kind (at least 85 of 97 and 172 of 194), the compare's
gates on 917,504 words, and a cycle model of the registers over 584,016
cycles with resets, ENABLE toggles, slips and clears, in which
``tx_valid & tx_word_full`` equalled the full-scale compare of tx_data
and the flag set in the same cycle as release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-60
     - The out_word registers (sedfxtp_1, 0.107 pF at ss) cannot reach
       the group clusters 333 to 343 um away: out_word[18] and [20] into
       cluster 61 read 0.118 and 0.114 pF and 1.64 and 1.59 ns, and the
       repair found no free buf_8 near them, since the far group's
       repeaters had taken those of the near clusters.
     - serious
     - Bits go to groups by the length of their nets. The group beyond
       reach takes its bits through four inv_2 of the near clusters, the
       high sign bit with them, so that no weak a21oi repeats a bit; the
       other far group takes four buf_8.
     - run 29 (edit 7: no out_word net over), sign-off electrical check
       (run 30)
   * - DR-61
     - The read of STATUS bit 3 as an OR with the old D of rsp_rdata[3]
       makes that D's driver, an o21ai_0, reach a cluster 128 um away:
       0.036 pF and 1.96 ns against 0.03 pF and 1.49 ns.
     - serious
     - The flag is folded into B1 of that o21ai (``eco/metal/status_read.v``),
       whose driver is a nand2_1 beside it; the o21ai keeps its short D
       net.
     - run 29 (edit 4 on), sign-off electrical check (run 30)
   * - DR-62
     - The spare flop tx_word_full took the mux2 of a neighbouring
       cluster and a tx port register as its chain neighbour: that
       register's Q took a 422 um branch (0.033 to 0.101 pF, output
       slack 2.73 to 1.65 ns), and the eight tx registers on its leaf got
       their clock 0.118 ns later.
     - minor
     - A used spare flop's chain neighbour may not drive a port, itself
       or through up to three buffers or inverters
       (``flow/metal_scan.tcl``), and the flop stands in a cluster away
       from the tx port registers.
     - run 29 (edits 7 to 9), sign-off port budgets (run 30)

Two-lane derivative
-------------------

The plan's derivative section was reviewed against the requirements
before design work. Its four rows, and what answers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-D1
     - The die-area goal rested on an estimate of 0.64 mm2 of starting
       cells, where the first synthesis at LANES = 2 and the scan swap
       give about 0.647 mm2, which at 56% needs a 3.87 mm2 die.
     - serious
     - The goal is 3.89 mm2, derived in the locked limits, and our own
       script measures the 56%.
     - first synthesis on the updated kit, 57,469 cells and 0.651 mm2
       after the scan swap, 56.1% at 3.873 mm2 (``make lanes2-util``,
       run 31)
   * - DR-D2
     - The size check allows 1.5 times the 120,000-cell figure, so up to
       180,000 cells.
     - minor
     - None: the figure is a ceiling of twice the estimate, and the
       planned size is held by the count at first synthesis.
     - first synthesis, 57,469 cells against about 60,000 (run 31),
       sign-off size check 56,910 of 120,000 (run 32)
   * - DR-D3
     - The 3% IR-drop limit leaves the chip no share.
     - minor
     - None: the block is one level, so its limit is 3%; the
       specification's 1% share stays a design aim.
     - sign-off IR drop 0.095% (run 32)
   * - DR-D4
     - The starting-utilization script stops on 10 SRAMs, and its
       minimum width, like the floorplan check, comes from the four-lane
       design's six columns and gaps.
     - serious
     - Both take the macro count, columns, gaps and pin regions from each
       design's floorplan targets; the four-lane databases are held to
       release 1.4.1's.
     - ``make lanes2-own-checks`` in CI, ``make check-floorplan-fault``,
       ``make base-compare`` (run 32)

The derivative's floorplan was then reviewed before its release, against
the requirements, the specification's Two-lane derivative section and the
candidate arrangements of run 31, on the adopted build. The cases worked
without a fault were the packing at 4.402 mm2 (39.40 um east of the last
column, every top edge on the 6.9 um lines, met5 straps over the bars at
least 10.12 um apart, every row piece with taps), the read data to the
capture flops (at most 15.1 um, about 4 fF against 27.6 fF), the
normalized error and partial sums between the lanes and u_norm (at most
1,053 um between registers), the stream from the west pins to the east
pins (the tx port registers 34 to 154 um from their pins), the chains
with a used spare flop (1,031 flops, inside the scan test's range), IR
drop with ten macros at 4 mW (2.7 mV per rail if fed through the gaps
alone), the pin regions and the east strip, and the four-lane databases,
which no changed file after 38562d7 feeds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-D5
     - The spare report's search for the nearest cluster stops one ring of
       100 um buckets early, so it reads 189.6 um on the adopted layout
       where the worst is 160.8 um, and 199.7 um, a failure, on the trial
       at a reach of 175 um where the worst is 175.8 um. The reach was cut
       from 175 to 155 um on that figure (86 clusters became 114).
     - serious
     - The search goes on while a nearer cluster can stand in the next
       ring. The reach stays at 155 um, where the derivative was signed
       off, with 29 um to spare; 175 um would give 1.55% of the cells with
       14 um. The four-lane figure is 190.2 um, not 200.0 um.
     - ``make lanes2-spares`` and ``make spares`` (run 32)
   * - DR-D6
     - 22 of the 114 spare flops stand more than 118 um from any chain
       flop (up to 363.6 um), mostly in the strips beside the turned
       macros; a metal change hangs a used flop on its neighbour's leaf,
       and stubs of 118 and 213 um broke the clock slew limit in run 29.
     - minor
     - None for now: no metal change is planned on the derivative. Listed
       in the README.
     - review only
   * - DR-D7
     - The lane logic stands about one column west of its memories, so
       lane 1's history read data runs up to 1,498 um from its capture
       flops, at the plan's 1.5 mm limit, and the mouth of gap 3/4 is at
       100.7% of its vertical tracks.
     - minor
     - None for this build: setup is +0.329 ns at ss (+0.451 ns in run
       32). The specification states the positions and the guide to
       judge first if margin is needed.
     - sign-off slack (runs 32 and 34), routing budget (run 31)
   * - DR-D8
     - The flow prints hold at ss only after routing (+0.512 ns), while
       sign-off finds +0.021 ns at ff on the clk to aclk crossing, less
       than the 35 to 50 ps by which the flow was seen to read hold
       better.
     - minor
     - Open: the route repair should report and repair hold at ff. Hold
       repair without the two banned delay cells used buf_1,
       dlygate4sd2_1, dlygate4sd3_1 and clkdlybuf4s cells. The layout of
       run 34 gives +0.062 ns at ff on the same crossing.
     - sign-off hold at ff (runs 32 and 34)
   * - DR-D9
     - Run 32 gave the floorplan check's 38.2% as a figure on the placed
       rows; it is over the core less the SRAMs and their keep-outs.
     - minor
     - The record quotes the script's line and its basis.
     - run 32 record
