Top power grid, designed by region
==================================

Sign-off's static IR analysis of run top-r6 gave a worst drop of 10.7% on both rails (74.9 mV) against the top's
2%, in the four rows under the partitions and in the 12 um channels between them:

.. code-block:: text

   FAIL  ir  fail drop/VDD: 10.696 % (at most 2), 74.9 mV at load_slew104352 (558.873, 1.35)
             fail drop/VSS: 10.691 % (at most 2), 74.8 mV at load_slew104306 (558.873, 1.62)

Diagnosis
---------

Those rows reached the upper grid only through the 0.12 um M5 pair at each channel's centre, which met the M6
straps 66 um north, above the partitions. Run top-x1 widened every M5 strap to 0.6 um and took the router's
estimate from 13.9% to 4.6%: wider straps alone do not get there, because the current still climbs the channel
from its south end.

Each version below was judged first with the router's static analysis on the placed top of run top-r7 (the
grid ripped up and laid again, a flat activity of 0.1, cell and macro powers from their Liberty views), which
reads higher than sign-off's workload activity. The worst cell is the worst standard cell; the SRAM figure is the
worst macro pin.

.. list-table::
   :header-rows: 1

   * - grid
     - worst, all pins
     - worst cell, strip
     - worst cell, channels
     - worst cell, north
     - mean, all pins
   * - top-r6 grid (run top-x1's record)
     - 13.9%
     - not split
     - not split
     - not split
     - 0.8%
   * - M6 pair under the partitions (top-r7)
     - 7.77%
     - 0.79%
     - 3.20%
     - 4.56%
     - 1.15%
   * - and a 0.6 um M5 pair in each channel
     - 7.77%
     - 0.59%
     - 1.01%
     - 4.53%
     - 1.09%
   * - and M5 straps every 5.7 um instead of 11.4
     - 9.88%
     - 0.57%
     - 0.95%
     - 5.04%
     - 0.88%
   * - channel pair, M7 straps 1.088 um
     - 6.67%
     - 0.54%
     - 0.96%
     - 3.34%
     - 0.91%
   * - and M6 straps 0.576 um north of the partitions
     - 5.79%
     - 0.54%
     - 0.90%
     - 3.06%
     - 0.78%
   * - and M8, M9 straps of 2 um every 12.48 um (adopted)
     - 4.59%
     - 0.50%
     - 0.86%
     - 2.61%
     - 0.54%

   * - M7 straps of 0.544 um every 11.412 um, a pair over each partition's centre (top-r16)
     - 4.15%
     - 0.53%
     - 0.86%
     - 2.69%
     - 0.54%

The last row was measured on the placed top of run top-r15, with the rows under the partitions laid, the
others on that of run top-r7. The worst pins of every version are the credit accumulator's register-file macros, whose Liberty power the
router takes far above the 1.0 mW that sign-off counts. Halving the M5 pitch made them worse, because the core's
straps then crowd the SRAMs' own M5 grid.

Fix
---

The adopted grid (``flow/power_grid.py``, ``flow/dqb_top/config.mk``, derived in the specification's Power and
IR drop section): an M6 pair of 0.288 um along the rows under the partitions, meeting every M7 strap and every M5
stub there; a 0.6 um M5 pair in each channel beside the cell straps; M6 straps of 0.576 um every 10.8 um north of
the partitions; M7 straps of 1.088 um every 22.464 um; M8 and M9 straps of 2 um every 12.48 um. The rows under the
partitions were laid again at the same time (see :doc:`ports`), so the strip now carries the channel ports'
buffers and muxes.

Sign-off
--------

Run top-q1 (the layout of run top-r11, M7 straps of 1.088 um every 22.464 um) gave 4.2% on VDD, at the centre of
``u_chan6``: sign-off draws a partition's current from its M6 pins at its centre, and there the nearest M7 pair was
10 um away. Elsewhere the worst was 2.45% at (160.1, 133.7) um, between two of the credit accumulator's macros,
where no M7 strap fell and the core's M6 pieces had no way up but M5. The M7 pitch was then made to divide the
partition pitch with a pair over every partition's centre, an M7 pair was added in each gap between side-by-side
SRAMs that the pitch misses, and the M6 straps were run up to the north edge (run top-r15). Run top-s3 on that
layout gave 1.69% on VDD (11.8 mV at 0.7 V) and 1.92% on VSS (13.4 mV), within the top's 2%. Its M7 straps of
1.088 um broke the kit's widest M7 wire (0.64 um), so they are 0.544 um every 11.412 um since run top-r16.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
   * - top-s2 (top-r6 grid)
     - 10.70%
     - 10.69%
   * - top-q1 (top-r11)
     - 4.19%
     - 4.27%
   * - top-s3 (top-r15)
     - 1.69%
     - 1.92%
