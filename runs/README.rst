Runs
====

``runs.csv`` holds one line per run: the stage reached, setup WNS and TNS
at ss, hold WNS, global-route overflow, router DRC count and cell area.
Each run that decided something has a short record here.

- ``01-first-placement.rst``: first synthesis and placement at full size
- ``02-compact-floorplan.rst``: a compact floorplan for 56%, not adopted
- ``03-end-columns.rst``: six turned columns with three macros in each end
  column, not adopted (its scripts as ``03-end-columns.patch``)
- ``04-unturned-middles.rst``: unturned middle macros and single-port
  macros at the die edges, the nearest of the three at 56%
- ``05-outline-raised.rst``: the arrangement of run 04 widened until it
  routes, 6.22 mm2, adopted
- ``10-cts-sram-aclk.rst``: the clock tree, with the SRAM clock pins and
  aclk matched to the register tree
- ``11-grt-sram-gaps.rst``: global-route overflow at the SRAM gaps, and the
  wider gap west of ovl
- ``12-route-clock-slew.rst``: the first routed layout, and the clock pin
  slew that the SRAM pins caused on a leaf
- ``13-route-final.rst``: the routed layout, timing in both modes at three
  corners, clock latency and routing figures
- ``14-first-signoff.rst``: the first whole sign-off, its three failures
  and their fixes
- ``15-signoff-pass.rst``: the whole sign-off passes on the routed design
- ``16-signoff-adopted.rst``: the whole sign-off at the adopted outline,
  and the antenna fix at the SRAM write data pins
- ``17-eco-signoff.rst``: the ECO on the updated kit, where it changed
  cells (``17-eco-changes.png``), its whole sign-off, and why the ECO's
  own setup figure differs from sign-off's
- ``18-release.rst``: release 1.0, ``make signoff`` from a clean checkout
  and ``signoff run --release`` on both configurations
- ``19-area-recovery.rst``: the band's routing budget, the sparser met4
  grid, gaps sized from the SRAM pins and a 0.40 ns repair margin, the
  trial outlines from 5.60 to 5.94 mm2, the adopted 5.90 mm2
  (``19-congestion.png``, and ``19-congestion-5p75.png`` for 5.75 mm2),
  and the route repair that its sign-off called for
- ``20-release-1-1.rst``: release 1.1, ``make signoff`` from a clean
  checkout, the ECO's slew repair, ``signoff run --release`` and CI
- ``21-placement.rst``: the SRAM keep-outs set by the floorplan, u_regs
  guided to its port, the unit guide trials, and the outline at 5.85 mm2
  (``21-congestion.png``)
- ``22-release-1-2.rst``: release 1.2, ``make signoff`` and ``signoff run
  --release`` from a clean checkout, and CI
- ``23-power-read.rst``: release 1.2's power by group, unit, SRAM port
  and register bank, and why its clock tree is slow
- ``24-power-recovery.rst``: the SRAM port clocks, the word gates and the
  tree's cells, the tree trials, and the outline at 5.79 mm2
- ``25-release-1-3.rst``: release 1.3, the two clean sign-offs that failed
  (crossings, the RTL check) and their fixes, ``make signoff`` and
  ``signoff run --release`` from a clean checkout, and CI
- ``26-spare-cells.rst``: spare clusters in the frozen layout, why their
  flops are not clock sinks, and the kit update ECO on the spared layout
- ``27-metal-revision.rst``: metal revision 1 in spare cells and wiring on
  the kit-update database, and why it misses timing
  (``27-metal-changes.png``: the used spares and the new nets)
- ``28-release-1-4.rst``: release 1.4, ``make signoff`` and ``signoff run
  --release`` from a clean checkout with the three configurations, and CI
- ``29-metal-edits.rst``: metal revision 1 edited again on release 1.4's
  base layers, from the first cluster mapping to the adopted one, the
  whole sign-off of edit 7 and the cause of release 1.4's IR drop
  (``29-metal-changes.png``: the used spares and the new nets)
- ``30-release-1-4-1.rst``: release 1.4.1, ``make signoff`` and
  ``signoff run --release`` from a clean checkout with the three
  configurations, the base layers against release 1.4's, and CI
- ``31-derivative-floorplan.rst``: the two-lane derivative's
  arrangements judged at global route at the 56% outline and above, the
  adopted one at 4.402 mm2 (``31-congestion-3p87.png``,
  ``31-congestion-4p40.png``, ``31-routed-lanes2.png``)
- ``32-derivative-signoff.rst``: the derivative's whole sign-off, our own
  checks on it, and the four-lane databases held to release 1.4.1's
- ``33-release-1-5.rst``: release 1.5, ``make signoff`` and ``signoff run
  --release`` from a clean checkout with the four configurations, the
  base layers against release 1.4.1's, and CI
- ``34-coefficient-write.rst``: a COEF write lost to rst_n, metal
  revision 2 on metal revision 1's database and its whole sign-off
  (``34-metal2-changes.png``: the changed nets), and the derivative laid
  out again with the mend and signed off (``routed-lanes2.png``)
- ``signoff.csv``: the figures of run 26's build (``longyan_ec`` and
  ``longyan_ec_eco``), of run 29's edit 7 (``longyan_ec_metal``) and of
  run 34 (``longyan_ec_metal2`` and ``longyan_ec_lanes2``), written by the
  sign-off command (``--record``)

RTL freeze
----------

The RTL of release 1.3 is frozen at commit e9ec50d, the last change to
``rtl/``, and declared so with run 25. The port clocks and word gates
(with e9ec50d's form of the word registers) were its only changes since
the freeze at 799471e (run 15), which every run from 14 to 23 built
from.
