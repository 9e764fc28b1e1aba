Run top-r19: scan enable tree and output margin
===============================================

Run top-r19 is the top's layout at commit 9ee3b8a, built from the placement of run top-r18 with the partition of
run chan-r20 unchanged (its routed database, GDS and views came out bit for bit the same). Two project checks on
run top-r18 had shown weaknesses that the sign-off command does not see.

Scan enable of the top's own flops
----------------------------------

Flat timing in mode ``scan`` met setup by 31.6 ps on top-r18 and missed it by 294.7 ps on top-r16, always on
``scan_en`` into a scan flop of the credit accumulator:

.. code-block:: text

   worst  setup  31.6  scan_clk  scan_clk  scan_en  u_credit.g_lane[2].u_lane.pending[53]$_DFFE_PP_/SE

The path had over 60 buffers in series between the port buffer and the flop, each 30 to 110 ps, from 5,607 ps to
past 9,000 ps of a 10 ns cycle whose first half is the tester's. Placement repairs the design in functional mode,
where ``scan_en`` is held at 0, so its timing repair rebuffered that net for fanout alone and strung its buffers
into chains. The scan stage's repair then found the target out of reach and changed nothing.

The clock tree stage now takes the 2,046 buffers of that net out and drives the 19,403 scan enable pins of the
top's own flops and clock gates from a tree built by location (``flow/scan_enable_tree.tcl``): groups of at most
24 pins, split at the median of the longer side, with a BUFx4 at each group's centre, then the same for the
buffers, at most 10 a group, up to one root, 1,171 buffers in five levels. The partitions' branch is unchanged.

Cell-packer outputs in flat timing
----------------------------------

Flat timing missed functional setup by 5.7 ps on ``u_rob.output_read_lane[2]`` to ``out_data[256]``, which the
top's own analysis met by 49.2 ps. The port's budget counts from the register nearest the clock's mean arrival,
and at the top that reference was the clock pin of ROB bank 14, beside the output stage:

.. code-block:: text

                      63.1 1380.0   clock reconvergence pessimism
                    -375.0 1005.0   output external delay
                              49.2   slack (MET)

Without that credit the worst cell-packer output missed by 13.9 ps (``out_data``, slow corner, CRPR off: -13.9,
-5.7, +6.3 and +36.4 ps at the 1st, 6th, 21st and 101st path), while the channel command outputs, timed from the
``cclk<N>`` ports, lost nothing. Flat timing picks its reference among all the registers of the hierarchy and
credited only about 8 ps. The clock tree and routing stages now repair ``out_*`` 70 ps inside the budget
(``flow/output_margin.tcl``, setting ``OUTPUT_REPAIR_MARGIN``), which stands for the credit of 63 ps, and set the
constraints' budget again before they report.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-r18
     - top-r19
   * - flat timing, ``func`` setup, slow corner
     - -5.7 ps (``out_data[256]``)
     - +15.2 ps (``ch3_rd_data[94]``)
   * - flat timing, ``func`` hold, fast corner
     - +7.1 ps
     - +8.1 ps
   * - flat timing, ``scan`` setup, slow corner
     - +31.6 ps (``scan_en``)
     - +803.6 ps (``crst3_n``)
   * - flat timing, ``scan`` hold, fast corner
     - +7.1 ps
     - +8.1 ps
   * - scan stage, worst setup before its repair
     - -53.6 ps at 100 ps margin
     - +797.4 ps
   * - routing stage, WNS and WHS (``func``, extracted)
     - +9.9 ps, +7.1 ps
     - +9.8 ps, +10.1 ps
   * - router faults after detailed routing
     - 0
     - 0
   * - global-route overflow
     - 515
     - 581
   * - standard-cell area
     - 16,927 um2
     - 16,967 um2
   * - top hold-buffer share, SLVT share
     - 2.07%, 4.37%
     - 2.33%, 5.73%
   * - bclk over the hierarchy, skew and insertion from the root (slow)
     - 58.0 ps, 550.4 ps
     - 60.8 ps, 554.1 ps
   * - scan_clk over the hierarchy, skew and insertion from the root (slow)
     - 85.6 ps, 565.5 ps
     - 82.5 ps, 563.7 ps

The scan shift simulation (152 of 152 chains), the clock report and the hold report pass on this layout. The
whole sign-off on it is run top-s7.
