Run clean-1: make signoff from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit 75b1d45 with an empty ``build/``, alone on the machine. It
synthesized both levels, built the partition and the top to GDS and timing views, ran the sign-off command at each
level and then the project's own checks. It ended with exit 0 after 76 minutes. The partition's and the top's GDS
came out bit for bit the same as those of runs chan-r20 and top-r19, so the figures of those runs stand for this
one.

.. code-block:: text

   SIGNOFF PASS dqb_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3171 s
   PASS  routing      6 of 6 items passed, 3556 s
   PASS  sdc          32 of 32 items passed, 3646 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dqb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   xcheck: pass (4 runs: both levels at RTL and on the routed netlists)
   FLAT TIMING PASS (69 s)
   CLOCK REPORT PASS (59 s)
   HOLD REPORT PASS

The partition's sign-off took about 6 minutes and the top's 61 minutes, most of it in DRC, routing and the timing
groups that run beside them. The hold report reads the layouts at commit ``75b1d45``.

Worst slack at sign-off, ps:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``dqb_chan``
     - ``func``
     - +9.5
     - +119.6
     - +173.2
     - +28.8
     - +17.5
     - +7.8
   * - ``dqb_chan``
     - ``scan``
     - +1,158.4
     - +1,562.6
     - +1,788.5
     - +11.7
     - +3.1
     - +0.3
   * - ``dqb_top``
     - ``func``
     - +9.9
     - +141.4
     - +214.3
     - +29.2
     - +16.7
     - +6.3
   * - ``dqb_top``
     - ``scan``
     - +867.8
     - +861.8
     - +858.3
     - +29.2
     - +16.7
     - +6.3

The top's setup figures in mode ``func`` are those of its channel outputs (``ch3_cmd_data[21]``), whose budget is
shared with the partition; its paths between registers meet by 38.2 ps at the slow corner. The partition's scan
hold at the fast corner, +0.3 ps on a shift path within its return FIFO's pointer, is the thinnest figure of the
block.

Own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - ``func`` setup +15.2 ps, hold +8.1 ps; ``scan`` setup +803.6 ps, hold +8.1 ps
   * - clock report, slow corner
     - partition bclk 24.5 ps skew and 233.9 ps insertion, cclk 47.8 and 129.3; hierarchy bclk 60.8 ps and
       554.1 ps from the root (616.4 ps from the port), ``scan_clk`` 82.5 ps and 563.7 ps (649.7 ps from the port)
   * - hold report
     - hold buffers 4.43% of the partition's standard-cell area (under 8%), 2.33% of the top's (under 10%); SLVT
       3.81% and 5.73% of cells (at most 32%)
   * - scan shift
     - 16 of 16 and 152 of 152 chains
   * - four-state reset check
     - passes at RTL and on both routed netlists
   * - IR drop at sign-off
     - partition 0.61% VDD, 0.63% VSS (within 1%); top 1.57% VDD, 1.79% VSS (within 2%)

Every group ran. The DRC deck runs on a sample of windows, 36 of the partition's 91 and 493 of the top's 2,464,
drawn by the run's seed. Draws of their own on the same GDS (``signoff run --only drc --seed N``) passed as well:
seeds 2 and 3 on the partition (runs chan-d2, chan-d3) and seed 2 on the top (run top-d2, 35 minutes), three
draws of 36 partition windows and two of 493 top windows in all, which may overlap; the rest of the windows have
not been checked. The release run (``signoff run --release``) was not made, because ``signoff/pending`` still
holds three rows of test weaknesses that no legal run can show.

Run clean-2, on commit 135f06c
------------------------------

The commits after 75b1d45 touched only the benches (the counter wrap bench), the four-state bench runner, the
Makefile's ``bench`` target and documents. ``make signoff`` ran again from a fresh clone of commit 135f06c, alone
on the machine, and ended with exit 0 after 70.5 minutes. Both GDS were bit for bit those of clean-1, and every
figure above was repeated:

.. code-block:: text

   SIGNOFF PASS dqb_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dqb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   xcheck: pass (4 runs)
   FLAT TIMING PASS (50 s)
   CLOCK REPORT PASS (52 s)
   HOLD REPORT PASS

The partition's sign-off took 7 minutes and the top's 55. The hold report reads the layouts at commit
``135f06c``.
