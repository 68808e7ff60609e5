Run 27: metal revision 1 on the kit-update database
===================================================

Metal revision 1 (STATUS.CLIPPED and ID 0x4C590101) was built by
``make metal`` on run 26's kit-update database, with the patches of
``eco/metal``. It keeps every cell, but it does not meet timing, slew or
antennas, and this record gives the figures and the cause.

Function
--------

The changed RTL passes sign-off's function checks: design 14 of 14, bench
16 of 16 (the twelve runs of the changed bench), coverage 20 of 20 and
mutants 27 of 30 (17 of 20 in control logic), the survivors being those
listed in ``tb/README.rst``. ``make metal-patch`` found the changed and new
registers by sweeping a miter of the two netlists::

    metal_patch: 14084 points in the base netlist, 14085 in the new one; 2 not proved equal by sweeping
    metal_patch: u_regs.u_axi.s_axi_rdata[0]: or takes 5 gates
    metal_patch: u_regs.u_settings.rsp_rdata[3]: or takes 3 gates
    metal_patch: u_frame.clipped: cone takes 66 gates
    metal_patch: 74 gates, 1 flops, 2 reconnected pins: a21oi 3, dff 1, inv 6, nand2 31, nor2 30, o21ai 4

``make metal-patch-check`` proved the patched netlist, on spares of the
kit-update netlist, equal to the changed RTL (a pass, about 10 minutes on
eight threads), and its failing run on a patch with two inputs of one gate
swapped ended with a difference. The checker's own verdict lines are kept
in ``tools/README.rst`` (Metal revision).

Layout
------

The edit took 75 spares and a mux2 for the used flop's scan input, and
stitched the flop into a chain behind ``coef_addr_stage[1][1]``, 102 um
away (chain lengths 1311 and 1310). Every stage found the 270,066
instances of the kit-update database unchanged: 0 added, 0 removed, 0
moved, 0 resized.

.. list-table:: Three routes of the same edit, figures of the flow's own
   timing after repair unless marked
   :header-rows: 1

   * - Figure
     - As committed for the release (new nets on met1 and met2 first,
       antennas left to the repair)
     - New nets on met1 to met4, antennas left to the repair
     - As the release, with the router's antenna bridges (commit c2250b1)
   * - Nets rerouted (edited, neighbours)
     - 1,406 (178, 1,228)
     - 680 (144, 536) before repair
     - 1,299 (163, 1,136); sign-off 1,366
   * - Layers changed
     - mcon, met1 to met4, via to via3
     - the same
     - the same
   * - Setup at ss, func, into the CLIPPED flop
     - -2.702 ns (and -0.020 ns at a lane register)
     - -7.986 ns before repair
     - -2.50 ns; sign-off -2.034 ns
   * - Hold at ff
     - +0.147 ns
     - +0.144 ns
     - +0.145 ns; sign-off +0.137 ns
   * - Nets of the change over slew or load
     - 24
     - 23
     - 22
   * - Antenna nets
     - 30
     - 13
     - 0
   * - Spares used
     - nand2 31, nor2 30, inv 6, a21oi 3, o21ai 4, mux2 1, dff 1,
       buf 19, diode 15
     - the same logic, buf 15, diode 8
     - the same logic, buf 17, diode 1

The picture beside this record (``27-metal-changes.png``, the met1 to met4
route) shows the used spares in red and the wiring of the 165 nets whose
pins changed in blue, 44 mm in all. The compare of the 32 tx port bits takes 61 two-input gates,
and with two nand2 and two nor2 in a cluster they come from 15 clusters
spread over 600 um of the band's east end and the gaps beside it. Nets of
a spare nor2_2 reach 0.3 pF (up to 1.5 mm of wire) against its 0.09 pF
limit, slews reach 5 ns at ss before repair, and the path from the tx
port registers through the compare to the flag takes 11 to 16 ns at ss,
depending on the route and the repair. The tx port registers themselves
now drive the compare's long branches, and their Q nets reach 2.8 ns of
slew. The spare buffers that the repair connected (15 to 19 of 97) left
22 to 24 nets over a limit, because no free buf_8 stood near the others.

The cause is the one that the design review's DR-54 found: two nand2 and
two nor2 per cluster are too thin for a cone of this size, and their
spread costs far more than the gates. The build with three of each per
cluster, which would have halved the spread, moved the placement and the
clock tree past the 3.48 ns held (run 26). Not tried for lack of time: a
mapping that spreads the cone over every logic kind of a cluster
(mux2, a21oi and o21ai stay nearly unused), spare buffers on the tx port
bits before the compare, and a placement of the cone's gates cluster by
cluster rather than gate by gate.

Not run here: sign-off on this database. The whole sign-off of the
metal revision is in run 28.
