longyan-ec integration notes
============================

longyan_ec is one flat sky130hd block of 99,773 cells with a signal pin,
the 14 SRAM macros among them, clocked by clk at 106.496 MHz and by aclk at
half that rate. These notes give what the chip needs to place, supply, clock
and time it. The figures come from the routed database of the frozen design
of release 1.3 (commit 91a5dde, built again from a clean checkout in
run 25), unless a line says otherwise, and the ports, registers and
protocols are those of the interface specification. The outline goal
stays open as the specification explains under Floorplan.

Views
-----

``make views`` writes the views of the frozen design into
``build/handoff/longyan_ec``, and ``make views-eco`` those of the ECO
database into ``build/handoff/longyan_ec_eco``. Every view is read from the
same routed database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``longyan_ec.gds``
     - the final GDS, with the pins on the drawing datatype as well
   * - Abstract
     - ``longyan_ec.lef``
     - pins, antenna data, and every used layer closed over the die
   * - Netlist
     - ``longyan_ec.v``
     - every cell with a signal pin, antenna diodes included, so that it
       names every net of the SPEF
   * - Parasitics
     - ``longyan_ec_CORNER.spef``
     - extracted with the kit's rules (maximum at ss, nominal at tt,
       minimum at ff), as sign-off extracts
   * - Timing models
     - ``longyan_ec_CORNER.lib``
     - func mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - Constraints
     - ``longyan_ec_func.sdc``, ``longyan_ec_shift.sdc``
     - the block's SDC in each mode, on the built tree
   * - Pin order
     - ``longyan_ec.pins.csv``
     - pin, direction, edge, layer, position along the edge, index
   * - Supply straps
     - ``longyan_ec.straps.csv``
     - net, layer, lower and upper edge, width and centre of every met5
       strap

Outline and pins
----------------

The die is 2949.52 x 1963.84 um (5.792 mm2) with its origin at the
south-west corner, and the core is 5.52 5.44 2944.00 1958.40 um. Signals
route on met1 to met4 only. Every pin sits on the die's edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span along the edge (um)
     - Ports
   * - west
     - 67
     - met3
     - 700.74 to 1282.14
     - clk, rx_data, rx_valid, ref_data, ref_valid
   * - north
     - 107
     - met2
     - 954.73 to 1498.91
     - aclk, s_axi_*
   * - east
     - 33
     - met3
     - 1260.38 to 1282.14
     - tx_data, tx_valid
   * - south
     - 24
     - met2
     - 465.75 to 2400.05
     - rst_n, aresetn, scan_en, scan_mode, scan_in, scan_out

The order of every pin follows. The table is generated from
``longyan_ec.pins.csv`` by ``scripts/pin_table.py``.

.. include:: pin_order.rst

Power
-----

The block's supply pins are its met5 straps, where the chip's straps join
it. There are 146 of them, 74 VSS and 72 VDD, each 1.6 um wide, running
east-west across the whole die and reaching both its east and west edges.
The regular straps alternate VSS and VDD at a pitch of 13.6 um (27.2 um
between straps of one net) on a grid that starts at y = 12.24 um, 6.8 um
above the core. Ten straps lie right over the supply bars of the turned
SRAMs and leave the regular pitch. The seven regular straps within 5 um of
them are dropped, the one at y = 12.24 um among them, so the lowest strap
is a VDD strap at y = 13.33 um. The largest gap between two straps of one
net is 54.4 um, on VDD from y = 488.24 to 542.64 um and from y = 678.64 to
733.04 um; on VSS it is 27.2 um. Note that no VSS strap lies below
y = 66.64 um and no VDD strap above y = 1902.64 um. Below
met5 the grid has the met1 rails and met4 straps, one VDD and one VSS
every 108.56 um, with a strap of each net added in every row piece
narrower than that pitch. The centre of every strap is in
``longyan_ec.straps.csv``.

For IR analysis we take 4 mW for each SRAM, as the specification does. The
specification's limit of 3% per rail holds for the block and the chip's
grid together, because their drops add. Its power grid section shares it
out as 1% (18 mV) for the block and 2% for the chip, and of the block's
18 mV the static drop may use a quarter (4.5 mV). With the block fed over
all of its met5 straps, sign-off read a static drop of 0.081% (1.45 mV) on
the worst rail, VSS, and 1.26 mV on VDD (run 25). That is 8% of the
block's 18 mV and about a third of its static allowance.

On the testbench's workload run (400.8 us: coefficient loading, a
clearing pass and streaming at full rate with the canceller adapting)
sign-off's power is
213.1 mW at typical, of which 98.3 mW are the SRAMs (56 mW of them the
4 mW a macro that the specification takes), 27.8 mW the clock network,
53.6 mW the registers and 33.3 mW the logic (run 25). Release 1.2 drew
265.2 mW on the same workload.

Clocks
------

clk enters on the west edge (met3, y = 1167.90 um) and aclk on the north
edge (met2, x = 1440.49 um). Each drives its own tree below the engines'
clock gates. The chip must derive aclk from clk so that the rising edge of
aclk reaches its pin 0 to 0.6 ns after the matching clk edge at the clk pin,
at every corner. The block times the paths between the two clocks as
synchronous. Its SDC places aclk at the early end of the window and adds
the other 0.6 ns as uncertainty on the aclk to clk setup check and the clk
to aclk hold check.

Inside the block, every unit and every SRAM port is clocked through a
clock gate, and the words of two register banks load on gates of their
own, so the clock pins of idle memories and registers see no edges. All
gates are open while scan_en is 1. An SRAM macro is clocked one gate delay
after the registers around it (the SRAM column below).

Insertion delay from the pin to the register clock pins, func mode, each
register's latency taken midway between its early and late arrival, with a
sky130_fd_sc_hd__buf_4 driving the clock pin (``make clock-latency`` on
the database of run 25, extracted with the kit's rules at ss and ff), in
ns. The SRAM column counts the 22 used ports; an unused port's clock
stays low in func mode. The typical corner was not measured on this
layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Min
     - Mean
     - Max
     - SRAM clock pins, mean
   * - ss_100C_1v60
     - clk
     - 12,924
     - 3.317
     - 3.419
     - 3.594
     - 3.703
   * - ss_100C_1v60
     - aclk
     - 179
     - 3.287
     - 3.295
     - 3.300
     -
   * - ff_n40C_1v95
     - clk
     - 12,924
     - 1.214
     - 1.270
     - 1.331
     - 1.356
   * - ff_n40C_1v95
     - aclk
     - 179
     - 1.217
     - 1.220
     - 1.223
     -

Release 1.2 had 4.535 ns for clk at ss and 1.653 ns at ff. The chip's
tree must be balanced to these arrivals.

The timing models carry the same trees as min_clock_tree_path and
max_clock_tree_path arcs, against the slew at the clock pin.

Port budgets, drivers and loads
-------------------------------

The block meets these budgets at every corner. Each counts from the mean
clock arrival at the block's registers (the SDC names a reference register
for each clock), so the chip's clock tree must be balanced to that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in func
   * - rx_data, rx_valid
     - clk
     - input delay 4.2 ns
   * - ref_data, ref_valid
     - clk
     - input delay 4.7 ns
   * - tx_data, tx_valid
     - clk
     - output delay 3.8 ns
   * - s_axi_* inputs and outputs
     - aclk
     - input and output delay 9.4 ns
   * - scan_in, scan_out
     - clk
     - a quarter of the period, in both modes

Every input, the clocks included, is timed as driven by a
sky130_fd_sc_hd__buf_4, and every output as driving 10 fF, one buf_4 input
and about 40 um of wire. A stronger load or a weaker driver at the chip
needs the block timed again with the chip's figures.

Timing models
-------------

Each model is written in a session of its own, from the routed database
with its extracted parasitics, in func mode, and from the SDC without its
set_driving_cell lines, so that the chip's own drivers are not counted
twice. Setup and hold arcs of the inputs already hold the block's 5% OCV
derate, and the delay arcs (clock to output) do not: the chip must derate
them by 0.95 early and 1.05 late, as sign-off does. Arcs are tables over
the slew at the clock pin and at the data pin, and over the load on the
outputs.

``make check-model`` (``scripts/check_model.tcl``) times one model inside a
wrapper against flat timing of the same database, arc by arc, with a
tolerance of 20 ps or 2% of the arc, whichever is larger. On the database
of run 25 it passes at each of the three corners. Every model holds the
same 848 arcs as flat timing, and 844 of them agree within 6.0 ps (ss),
3.1 ps (tt) and 2.9 ps (ff).

The other four are the setup arcs of rst_n and aresetn, at both clock
edges. They are plain checks against their clock, while the SDC bounds each
pin's path to its synchronizer by a maximum delay of one period, which a
Liberty arc can't express. Both resets are asynchronous and synchronized on
both edges inside, so the chip need not meet these arcs. The check counts
them and doesn't compare their values.

Resets
------

rst_n resets the clk domain and aresetn the aclk domain. Each is asserted
asynchronously and passes a two-stage synchronizer for both edges, so the
chip may drive them from any source, but both clocks must run while either
is asserted. The minimum lengths are 4 clk cycles for rst_n and 2 aclk
cycles for aresetn. The interface specification gives the behaviour of
each reset alone and of accesses around its release.

Scan
----

In shift mode scan_mode and scan_en are 1 and both clocks run at 25 MHz
(40 ns). The ten chains run from scan_in[i] to scan_out[i]. Chains 0 to 2
hold 1311 flops and chains 3 to 9 hold 1310 (run 25). The aclk flops sit
in the middle of chain 8 between two lockup latches, so every chain starts
and ends on clk. Each scan_out leaves through an AND with scan_mode and is
low in operation. The reset synchronizers are bypassed while scan_mode is 1.
Scan ports are timed against clk with a quarter of the period in both modes
(``longyan_ec_shift.sdc`` for shift).

What rests on estimates
-----------------------

- The SRAM macros have typical Liberty views only. Their delays are derated
  by 10% early and late at every corner, and every figure through an SRAM
  is an estimate, including the models' arcs that pass one.
- The kit characterizes the SRAM address and mask pins up to 0.04 ns of
  slew, which no sky130hd cell meets at ss. The block repairs them to
  0.15 ns, and the worst of the 302 pins reaches 0.083 ns at ss on the
  flow's extraction (run 25, ``make sram-slew``).
  SRAM setup and hold at those pins are therefore extrapolated beyond the
  tables. Their slew on sign-off's extraction was not measured on this
  layout.

ECO database
------------

The ECO database (run 25) takes the frozen design onto the foundry's late
kit release, as the specification describes under ECO. We derive the
release's views from the installed kit with ``make kit-update``. They are
Liberty at the three corners without the six banned cells (mux2_1,
mux2i_1, mux4_1, clkbuf_1, dlygate4sd1_1 and dlymetal6s2s_1), and
extraction rules and layer RC with the wire capacitance raised by 8% on
met1 to met3 and by 5% on met4 and met5. The ECO's parasitics and timing
models are written with these views, for a chip on the same release.

The ECO swaps every banned cell by a fixed map to a cell of the same
function, repairs timing on the updated views in up to three rounds, which
may resize a swapped cell again, and routes the changed nets again. The
RTL, the constraints, the outline, the pins and their order and the met5
straps stay those of the frozen design, and the ECO's pin and strap tables
are identical to the frozen ones. The figures below come from the ECO's
own summary and from ``make eco-count``, which compares the two DEF files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
   * - Banned cells before
     - 834 (751 clkbuf_1, none of them in the clock tree, 64
       dlygate4sd1_1, 11 mux2_1, 8 mux2i_1)
   * - Banned cells after
     - 0
   * - Swaps
     - 834, all to the map's cell, of which 378 moved to the nearest
       free site
   * - Other cells resized
     - 5, by the timing repair
   * - Cells added
     - 77 (64 buf_1, 3 buf_2, 4 buf_4, 3 clkbuf_2 and 3 antenna diodes),
       the buffers in place of the banned small delay cells
   * - Cells removed
     - 0
   * - Cells moved, swaps aside
     - 1
   * - Added, removed or moved
     - 78 of the 99,759 frozen placed cells (0.08%), 0.46% with the moved
       swaps, against the specification's 5%

``make views-eco`` writes the ECO's views into
``build/handoff/longyan_ec_eco`` under the name longyan_ec_eco, with the
same files as the frozen design's. Its parasitics are extracted with the
updated rules and its timing models are written on the updated Liberty,
with the SRAMs on the kit's typical views as before. The netlist holds
99,850 cells with a signal pin. ``make check-model-eco`` passes on the
database of run 25 at each of the three corners, with all 848 arcs present
and the largest difference from flat timing 6.1 ps (ss), 3.2 ps (tt) and
2.9 ps (ff).

On the updated kit, sign-off's slack and electrical checks on the ECO
database (run 25) find no slew, load or fanout miss. Setup is +0.356 ns at
ss and the worst hold +0.136 ns, so the ECO's setup margin is 0.36 ns where
the frozen design has 0.49 ns on the kit as installed. In shift mode setup
is +1.494 ns and hold +0.136 ns. On the workload its power is 215.1 mW
against the frozen design's 213.1 mW. The ECO's own repair reads its
timing on the router's extraction, on which its summary gives setup
+0.189 ns at ss.

Spare cells and metal revisions
-------------------------------

Both databases hold 97 clusters of spare cells (1,261 cells, 10,559 um2,
1.25% of the placed cells), so that a later change of function costs the
metal masks alone. Every placed logic cell stands within 200 um of a full
cluster. The spares' inputs are tied to a tie cell of their cluster and
their outputs are open, so they draw leakage only, and their flops'
clocks are tied off. ``make spares`` reports them.

Metal revision 1 (``longyan_ec_metal``) is made on the kit-update
database. It adds STATUS.CLIPPED
and reads ID 0x4C590101 (interface, Register map). It changes no cell,
fill, pin, port, strap or outline of the kit-update database, only wires
and vias from mcon to met4, so the chip needs no change at the boundary:
the pin order, the supplies, the clocks and the budgets above hold as
they are, and only the views change. ``make metal-views`` writes them
into ``build/handoff/longyan_ec_metal`` under the name longyan_ec_metal.

Metal revision 1 of release 1.4.1 gives SIGNOFF OPEN on the updated kit
on the outline alone, which it shares with the other two (run 30): setup
at ss +0.362 ns, hold at ff +0.137 ns, power 215.1 mW, IR drop 0.119%,
clean DRC, LVS and antennas, slew and load within the kit's limits, and
the port budgets, with the port registers' skew at 0.073 ns. Its compare
and flag stand in spare clusters round the tx port registers and beside
the register block; tx_valid's register gains one gate 33 um away, and
no other port register gains a load.

Metal revision 2 (``longyan_ec_metal2``) is made on metal revision 1 and
is the one the chip is built from. A COEF write answered OKAY then always
reaches the coefficients, also when rst_n falls during it (interface,
Resets); the frozen design, the kit-update database and metal revision 1
can lose one such write. It ties the reset pins of two registers to spare
tie cells, changes met1, via, met2, via2 and met3 and nothing else, and
reads the same ID as metal revision 1. Pins, supplies, clocks and budgets
hold as they are. ``make metal2-views`` writes its views into
``build/handoff/longyan_ec_metal2``. Its whole sign-off (run 34) gives
SIGNOFF OPEN on the outline alone, with the figures of metal revision 1:
setup at ss +0.362 ns, hold at ff +0.137 ns, power 215.1 mW, IR drop
0.119% and port skew 0.073 ns.

Two-lane derivative
-------------------

``longyan_ec_lanes2`` is a block of its own for sites whose coupling paths
are short. Its ports, protocols, clocks, resets, modes, port budgets,
drivers and loads are those above, and its top module is also named
longyan_ec, so the chip instantiates one product or the other. What
differs at the boundary:

.. list-table::
   :header-rows: 1

   * - Item
     - Four lanes
     - Two lanes
   * - Taps per subband, coupling span
     - 32, 187 us
     - 16, 94 us
   * - ID register
     - 0x4C590100, 0x4C590101 after metal revisions 1 and 2
     - 0x4C590200 (STATUS.CLIPPED present)
   * - Die
     - 2949.52 x 1963.84 um (5.792 mm2)
     - 2569.10 x 1713.60 um (4.402 mm2), core 5.52 5.44 2563.58 1708.16 um
   * - Kit
     - frozen on the kit as released, then the kit update by ECO
     - the updated kit from synthesis on
   * - West pins (met3)
     - 700.74 to 1282.14 um
     - 678.98 to 1033.94 um: ref_data and ref_valid from 678.98 to
       999.94, clk at 965.94, rx_valid at 1001.98, rx_data from 1000.62 to
       1033.94
   * - North pins (met2)
     - 954.73 to 1498.91 um
     - aclk and the write and response channels from 929.89 to 1049.49
       um, the read channels from 1466.25 to 1575.73 um
   * - East pins (met3)
     - 1260.38 to 1282.14 um
     - tx_valid at 992.46, tx_data from 968.66 to 1012.86 um
   * - South pins (met2)
     - 465.75 to 2400.05 um
     - rst_n, aresetn, scan_en and scan_mode from 965.31 to 1019.13 um,
       scan_in and scan_out from 422.51 to 2516.43 um

``make lanes2-views`` writes its views, named longyan_ec_lanes2, into
``build/lanes2/handoff/longyan_ec_lanes2``: GDS, LEF, netlist, SPEF and
Liberty at the three corners extracted and timed with the kit update's
rules and Liberty, the SDC of each mode, and the pin and strap tables,
which give every pin's position. Its supply pins are met5 straps every
13.6 um across the die, as above. Every placed logic cell stands within
190 um of a full spare cluster (114 clusters, 1,482 cells).

The derivative carries metal revision 2's change in its RTL and was laid
out again for it (run 34). The placer sets its pins within fixed regions,
so their positions on the west, east and south edges differ from release
1.5's, and a chip must take the new LEF and pin table. Its whole sign-off
gives setup at ss +0.329 ns, hold at ff +0.062 ns, the port budgets with
the port registers' skew at 0.173 ns at ss, clk's mean insertion delay
3.23 ns at ss and 1.22 ns at ff, power 162 mW on the workload and an IR
drop of 0.110%. Its outline goal is open, as the specification explains
under Two-lane derivative.
