Run 18: release 1.0, from a clean checkout
==========================================

``make signoff`` from a clean checkout
--------------------------------------

A fresh clone of commit eda9c63, with an empty build folder, ran ``make
signoff`` in 75 min 20 s and ended with status 0. It synthesized and laid
out the frozen design on 8 threads, built the ECO, and ran both sign-off
configurations (default thread count) with our own checks on each. The
clone had no copy of the lock beside it, so sign-off's lock check had
nothing to compare (N/A); the runs in the working checkout below compare it. Both
databases came out equal to those of runs 16 and 17 in every figure that
sign-off records::

    SIGNOFF OPEN longyan_ec (not signed off): 28 passed; open: goals;
      not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN longyan_ec_eco (not signed off): 29 passed; open: goals;
      not applicable: lock, rebuilt, levels, faults

Each configuration's one open item is the outline, 6,223,605 um2 against
5,600,000, listed in ``signoff/pending``.

Our own checks, as ``make signoff`` printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO database
   * - Floorplan and scan structure (``own-checks``)
     - 8 passed, 1 failed: util, 39.9% against 56%, listed as pending
     - the same placement
   * - Scan shift through every chain
     - PASS, 10 chains of 1,310 or 1,311 flops
     - PASS, 10 chains, 0 bits differ
   * - Four-state reset check
     - PASS, no unknown output in 5,260 cycles
     - not run (same RTL and netlist function)
   * - SRAM pin slew
     - PASS, 302 pins, worst 0.096 ns at coef wmask0[2], limit 0.150 ns
     - not run
   * - Kit update's views against the kit
     -
     - PASS
   * - Banned cells and ECO count
     -
     - PASS, 0 banned, 63 of 105,252 cells (0.06%)
   * - Timing model at ss against flat timing
     - PASS, 848 of 848 arcs, largest difference 8 ps
     - PASS, 848 of 848 arcs, largest difference 7 ps

``signoff run --release``
-------------------------

In the working checkout, on the same databases, with the lock compared:
at commit 49ca0c8, ``signoff run signoff/longyan_ec.toml --release -v -j
12`` (31 min 37 s)::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 6.2236e+06 (at most 5.6e+06) [open: ...]
    SIGNOFF FAIL longyan_ec (not signed off): 29 passed; failed: goals;
      not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/longyan_ec_eco.toml --release -v -j 12`` (38 min 55 s)::

    PASS  lock         1 of 1 items passed, 0 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 6.2236e+06 (at most 5.6e+06) [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL longyan_ec_eco (not signed off): 30 passed; failed: goals;
      not applicable: rebuilt, levels, faults

The release bars allow nothing open, so the listed outline fails them.
Every other check passes, the record check included (every recorded
figure within its band of ``runs/signoff.csv``). Release 1.0 is therefore
not signed off: the outline and the starting utilization stay open, as
runs 02 to 05 record.
