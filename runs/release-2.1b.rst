Run release-2.1b: a release run that failed the top's slew and IR drop, and run top-w9, which mends both
=======================================================================================================

Run release-2.1b was the release run of commit 6b01057 (the layouts of run top-w8), made in a fresh clone with an
empty ``build/`` and ``make signoff SIGNOFF_FLAGS=--release``. Both GDS were bit for bit those of the working
builds. The partition was signed off, and the top's sign-off failed two groups:

.. code-block:: text

   SIGNOFF PASS dqb_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst scan_out_8_port61197/Y 0.3691 ns (at most 0.32), scan_out_5_port61189/Y 0.3652 ns (at most 0.32)
         fail slew/scan/SS: 5 pins over; worst scan_out_8_port61197/Y 0.3691 ns (at most 0.32), scan_out_5_port61189/Y 0.3652 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.6451 % (at most 2), 18.5 mV at clkbuf_10_3_0__07040_ (602.154, 164.43)
         fail drop/VSS: 2.5659 % (at most 2), 18 mV at clkbuf_leaf_19__07040_ (602.262, 124.2)

Of the top's other groups, size, structure, bench, design, placement, equiv, coverage, grid, rtl, crossings,
gatesim, macros, mutants, parasitics, slack, corners, power, lvs, drc and routing had passed when the run was
stopped. The remaining groups of the top's sign-off and the project checks were not run.

Slew at the scan outputs
------------------------

The clock tree stage buffers each scan output by hand, since its gate comes from the scan stitch, and keeps the
buffer with dont_touch. The buffer was inserted beside the chain's last flop, so it drove the whole wire to the
east edge alone: ``scan_out_8_port61197`` stood at (416.1, 62.6) um and its port at (1110.4, 143.9) um. The
repairs may not add buffers behind a dont_touch driver, and the routing stage's log warned that four such drivers
stayed over their load limit less the repairs' margin. The five over the slew limit were the port buffers of ``scan_out[5]``, ``[8]``, ``[13]``,
``[56]`` and ``[73]``.

The clock tree stage now moves each hand-inserted output buffer to its port at the top
(``OUTPUT_BUFFER_AT_PORT``), so the long wire lies between the last flop and the buffer, where the repairs
buffer it like any other net.

IR drop in a ROB gap
--------------------

The worst cells lay in the 20 um gap between ROB pairs at x 599.2 to 619.3 um, where the rows run from 601.24 to
617.27 um. The top's M5 pairs repeat every 11.412 um, and in this gap one pair fell at 600.83 um, inside the rows'
keep-out beside the SRAM, where it meets no rail. The rows were fed from the pair at 612.24 um alone, and the
clock tree had put the bclk trunk's largest buffers (``BUFx24`` and ``BUFx16f``, 30 to 36 uW each) at the rows' west
end, about 11 um of rail away. In a map of the drop by 20 um squares that column read 14 to 18 mV, and every other
gap under 10 mV.

The top's grid now adds an M5 pair 1 um inside each row end beside an SRAM where no pair of the pitch lies within
half a pitch of it, so that no rail runs further from a strap than in the open rows: 17 pairs, at the ROB gaps and
outer edges and beside the credit and head-pointer macros. The partition's grid is unchanged.

Run top-w9
----------

Both changes (commit 4f27f3e) gave a new layout of the top. The partition's GDS is unchanged. The router reads
setup +14.5 ps and hold +10.1 ps, with no DRC and no TNS, and the scan input ECO had nothing to do. The spare report
and the hold report pass: 166 clusters (39 for reach, none added in the routing stage), 310.3 um2 or 1.82% of
17,092.2 um2, furthest cell 32.99 um from a cluster. ``signoff run signoff/dqb_top.toml --only electrical,ir``
on it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 654 s
   PASS  ir           2 of 2 items passed, 1420 s
         drop/VDD: 1.5617 % (at most 2), 10.9 mV at u_credit.g_lane[0].u_lane.u_balance.u_macro (104.404, 118.896)
         drop/VSS: 1.7747 % (at most 2), 12.4 mV at u_credit.g_lane[0].u_lane.u_balance.u_macro (104.404, 118.512)

.. list-table::
   :header-rows: 1

   * - figure
     - release-2.1b (top-w8)
     - top-w9
   * - worst slew, slow corner
     - 0.369 ns at ``scan_out[8]``'s buffer (5 pins over 0.32 ns)
     - 0.236 ns, no pin over
   * - IR drop VDD, VSS
     - 2.65%, 2.57% in the ROB gap at x 601 um
     - 1.56%, 1.77% at the credit accumulator's lane-0 register file
   * - router setup, hold
     - +8.6 ps, +10.4 ps
     - +14.5 ps, +10.1 ps
   * - standard-cell area
     - 17,455.8 um2
     - 17,092.2 um2

The release run that follows is run release-2.1c.
