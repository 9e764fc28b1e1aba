Run release-2.1c: the release run of 2.1
========================================

Commit 4f27f3e carries the four mends for release 2.1 (``runs/reset-2.1.rst``), the scan input hold ECO of the
top's routing stage (``runs/top-w4.rst``), the spare placement and reach step (``runs/top-w6.rst``), and the scan
output buffers and grid of run top-w9 (``runs/release-2.1b.rst``), with ``signoff/pending`` empty. The run was made
in a fresh clone with an empty ``build/``, with ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``.

The first invocation of ``make signoff`` built both levels, gave SIGNOFF PASS for the partition, and ran every
project check, all of which passed. The top's sign-off in it was killed by the kernel's out-of-memory killer,
because a local CI run had been started beside it. ``make signoff SIGNOFF_FLAGS=--release`` was then run again in
the same clone. Its stage stamps found the layouts of the first invocation unchanged, so it built nothing, and it
ran both sign-offs and the project checks again. The spare report's outputs were up to date from the first
invocation, where it had passed at both levels, so the second invocation did not run it again. The second
invocation took 86 minutes and ended with exit 0, and ``make handoff`` then ended with exit 0.

.. code-block:: text

   SIGNOFF PASS dqb_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dqb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan shift: dqb_chan: 16 of 16 chains shift, 219 to 393 flops, 6104 scan flops, 35 spare flops
   scan shift: dqb_top: 152 of 152 chains shift, 219 to 832 flops, 68187 scan flops, 388 spare flops
   xcheck: pass         (both levels at RTL and on the routed netlists)
   FLAT TIMING PASS
   CLOCK REPORT PASS
   HOLD REPORT PASS
   counter-saturation: pass (RTL and routed netlists)
   equivalence: routed dqb_chan and dqb_top proved equal to their RTL, exit 0, spares in
   spare report: pass (dqb_chan), pass (dqb_top)     (first invocation)
   floorplan check: all pass (both placed levels)
   MACRO DERATE PASS (both levels, both modes)
   SDC READ-BACK PASS (both levels, in make handoff)

Both sign-off reports carry ``"release": true`` and list no check as not run. The lock check was not applicable
because the clone had no lock folder beside it. ``signoff run --only lock`` at both levels in the working
checkout, on the same limit files, passed. Both GDS are bit for bit those of the working builds: the partition's
that of runs chan-w6 and release-2.1, the top's that of run top-w9. The DRC deck judged 36 of the partition's 91
windows and 493 of the top's 2,464, all clean.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - dqb_chan
     - dqb_top
   * - setup, slow corner, ``func``
     - +9.3 ps (``cmd_ready`` into the return FIFO's count)
     - +14.4 ps (``ch4_cmd_data[0]``); +29.2 ps between registers
   * - setup, slow corner, ``scan``
     - +787.2 ps
     - +835.0 ps
   * - hold, fast corner, ``func`` and ``scan``
     - +11.4 ps, +11.4 ps
     - +8.5 ps (``grant_amount[0]``), +5.7 ps (``scan_in[151]``)
   * - static IR drop VDD, VSS
     - 0.70%, 0.68%
     - 1.56%, 1.77%
   * - cells synthesized, placed
     - 23,098, 28,749
     - 68,717, 126,282
   * - hold-buffer share of area, SLVT share of cells
     - 4.41%, 3.20%
     - 1.78%, 5.01%
   * - flat timing, ``func`` setup and hold, ``scan`` setup and hold
     - not applicable
     - +16.0, +8.1, +301.4, +8.8 ps
   * - bclk skew over the hierarchy, ``func`` and ``scan``
     - not applicable
     - 83.0 ps, 94.8 ps (limit 100 ps)
   * - spares
     - 28 clusters, 59.2 um2 (1.37%), furthest cell 16.7 um
     - 166 clusters, 310.3 um2 (1.82%), furthest cell 33.0 um
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 16 of 20

Against release 2.0 the top's setup is +14.4 ps (+2.3), its hold +8.5 ps in ``func`` and +5.7 ps in ``scan``
(+9.6 and +8.7). The thinnest margin, the top's scan-mode hold at ``scan_in[151]``, is read at least 6 ps worse by
sign-off than by the router's extraction, which gave the scan input ECO nothing to do at its 12 ps target. The bclk skew over
the hierarchy in scan mode, 94.8 ps, is the closest of the clock figures to its limit.
