Top, routed: channel port budgets, partition pin edges and the scan enable
===========================================================================

Runs top-r3 to top-r5 each took the top from placement to GDS after one set of fixes. None closed setup or
routing; each removed one cause.

Channel ports. In top-r2 the worst paths were the channel outputs, at -128 ps after the clock trees. The top
sees a partition as one cell and times its channel ports from the clock at the ``cclk<N>`` pin, so the
partition's 186 ps of cclk insertion came out of the port's budget, while the partition itself timed the same
outputs from its registers' mean arrival and met them by 150 ps. From top-r3 the partition times the outputs'
maximum from its pin too, and its flow shortened the path by about 50 ps. At the top the outputs still miss by 60
to 90 ps: the tree builder puts a BUFx24 root buffer on each ``cclk<N>`` port net (about 40 ps with the port's
own transition), and the top adds a port buffer (28 ps). The inputs meet setup at the top, but their hold check,
taken from the pin against registers clocked 110 ps later at the fast corner, gave each ``ch<N>_rd_data`` bit
five to six hold buffers at the top, which flat timing then finds costing setup (-266 ps on ``ch2_cmd_ready``).

Partition pin edges. With 84 nm deep partition pins, top-r2's router left 64 M5 spacing faults where its wires
ran past the pins' ends. With 0.4 um pins (top-r3) it dropped vias onto the pins from M6 and shorted to the
partition's own M6 along its edges: 203 faults, 123 of them M6 shorts at y = 65.66 um. A 0.8 um M6 keep-out
along the partition's pin edges (top-r4) took that to 96, and 0.8 um pins (top-r5) to 89, all but nine of them
M5 spacing between a top wire and the pin beside the one it serves, at the partitions' north and south edges.

Scan enable. Flat timing in scan mode missed by 1.2 ns on ``scan_en`` into the partitions' clock gates. In
functional mode ``scan_en`` is held at 0, so repair sized its buffers for load alone, and the top's scan_en net
became a chain of about 60 buffers, 3.5 ns long. Top-r4 repaired setup in scan mode as well: with no scan-mode
path failing at the top (the partitions' views model functional mode only, so the top sees no check behind their
``scan_en`` pins) the repair resized 19,662 cells for area and cost 800 ps of functional setup. That repair was
taken back. The fix needs a scan-mode budget for ``scan_en`` at the partition pins, and is open.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r2
     - top-r3
     - top-r4
     - top-r5
   * - setup slack after the clock trees
     - -128.3 ps
     - -63.8 ps
     - -45.9 ps
     - not recorded
   * - setup slack, extracted, slow corner
     - -175.6 ps
     - -63.6 ps
     - -66.1 ps
     - -89.8 ps (TNS -5.4 ns)
   * - hold slack, extracted, fast corner
     - +6.8 ps
     - +2.1 ps
     - -2.5 ps
     - +6.1 ps
   * - global routing overflow at the end
     - 434
     - 364
     - not recorded
     - 1,036
   * - router violations
     - 64
     - 203
     - 96
     - 89
   * - top's own cells
     - 72,384
     - 72,384
     - 72,384
     - 68,931

Top-r5 also carried the RTL change that gates the return link slices and narrows the request links, which took
the top's own cells from 72,384 to 68,931.
