Runs chan-v1 to chan-v4 and top-v1 to top-v7: spare cells on the new base
=========================================================================

These runs laid out both levels again with the saturating counters in the RTL and the spare-cell stage
(``flow/spares.tcl``) in the placement stage, at 8 threads a stage. They settled where the stage runs, how it places
the clusters at the top, and the scan-mode hold margin of the partition. Figures before sign-off are the router's.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clusters, spare area
     - WNS after placement, trees, routing (ps)
     - hold after trees, scan hold, routing (ps)
     - outcome
   * - chan-v1
     - spares right after global placement
     - 28, 59.6 um2
     - -2.5, +5.0, +23.6
     - +6.2, +7.7, +9.7
     - sign-off passed; scan hold at FF +9.0 ps
   * - chan-v2
     - scan-mode hold margin 12 ps
     - 28, 59.6 um2
     - -2.5, +5.0, +33.2
     - +6.2, +12.0, +7.5
     - not signed off
   * - chan-v3
     - spares after the placement's repairs
     - 28, 59.6 um2
     - -2.5, +9.0, +31.9
     - +5.8, +12.0, +9.1
     - sign-off failed only ``record`` (cell area 2.1% and wire length 3.1% over 1.1's)
   * - chan-v4
     - cells that global placement left in a halo counted where legalization puts them
     - 28, 59.6 um2
     - -2.5, +12.5, +29.6
     - +6.5, +12.1, +8.9
     - sign-off passed (setup +14.8, hold +8.1 in both modes at FF)
   * - top-v1
     - spares right after global placement
     - 119, 231.3 um2
     - +43.6, +6.9, +9.0
     - +6.4, +6.5, +8.9
     - no clusters in the channels between partitions, where the link repeaters come in later
   * - top-v2
     - spares after the placement's repairs
     - 127, 246.1 um2
     - +55.5, +8.7, +10.5
     - +6.4, +7.2, +9.6
     - 19 sign-off checks passed (drc and the rest not run); 2,684 cells more than 36 um from a cluster, up to 140.6 um
   * - top-v3
     - clusters added until every logic cell lies within 34 um of one, and a bclk flop in every cluster
     - 163, 330.0 um2
     - +27.0, +3.2, +4.4
     - +5.6, +7.2, +10.1
     - 189 cells beyond 36 um, 158 of them in the rows under the partitions
   * - top-v4
     - grid clusters only where 150 cells stand, reach 30 um
     - 176, 356.2 um2
     - +63.2 (placement only)
     - not run
     - more area, dropped
   * - top-v5
     - the ports counted for reach, 34 um
     - 188, 345.2 um2
     - +36.3 (placement only)
     - not run
     - spare area 2.0%, dropped
   * - top-v6
     - reach 32 um, flops only beside registers of their domain
     - 171, 317.1 um2
     - +55.5, +8.7, +10.5
     - +7.2, +7.2, +9.9
     - 2 cells at 39.5 um: global placement had them in a partition's halo, outside the reach
   * - top-v7
     - cells in a halo counted where legalization puts them (with chan-v4)
     - 176, 326.0 um2
     - +59.0, -0.1, +2.2
     - +7.6, +8.0, +10.3
     - spare report passes: largest distance 33.9 um; the base of release 2.0

Where the stage runs
--------------------

Right after global placement (chan-v1, top-v1) the stage saw no repeaters, so the top's squares in the channels
between the partitions, which hold the links' repeaters once placement's repair has run, had too few cells for a
cluster. The stage now runs after that repair and before legalization.

Clusters at the top
-------------------

A cluster in every square of 40 logic cells left 2,684 routed cells of top-v2 further than the 36 um of the
specification's bound, up to 140.6 um. They stood in sparse squares, in the rows under the partitions and at the die
edges. The stage now adds clusters where logic still lies beyond its reach of every cluster, in the square that
holds most of it. Three kinds of cell are now measured but not bounded, each for a reason given in the Spare cells
section of the specification: cells with no domain of the level, the buffers between a port and its first logic
cell (8,796 at the top, added at every port by the clock tree stage), and the cells in the rows under the
partitions (1,533 at the top), where no spare may stand. The first attempt at the port-buffer rule took only the
buffers on a port's own net and left 29 hold buffers of the cell-packer outputs at up to 41.7 um (top-v6).

A bclk flop in every cluster (top-v3) raised the spare area to 1.92%, and taking the ports into the reach (top-v5)
to 2.0%. Flops now stand only in squares with registers of their domain, so the largest distance from a cell to a
spare flop of its own domain is a figure, not a bound (73.8 um on bclk, 135.8 um on pclk, for repair buffers on long
wires far from any register). The reach is 32 um, 4 um inside the bound, because legalization and the later stages
move and add cells. Two inverters of top-v6 lay 39.5 um from a cluster: global placement had left them in the halo
of ``u_chan0``, which the stage then skipped, and legalization put them just outside. Such cells now count at the
nearest point outside the halo.

Scan-mode hold of the partition
-------------------------------

The thinnest figure of 1.x was the partition's scan-mode hold at FF, +0.3 ps from ``u_ret_fifo.write_gray[2]`` into
``u_ret_fifo.u_write_ptr_sync.meta[2]``. In scan mode both trees carry scan_clk, the cclk tree is about 100 ps shorter
than the bclk tree, and these crossings need hold buffers that functional mode does not. Only the scan-hold stage
repairs them, on placement parasitics, and routing took 4.7 ps of its 5 ps margin. That stage now keeps
``SCAN_HOLD_MARGIN`` = 12 ps in the partition (the router's scan-mode hold went from +7.7 to +12.0 ps, chan-v2). In
chan-v4 the partition's scan-mode hold at FF is +8.1 ps at sign-off, on a shift path inside the bank queues, the
same as in functional mode. The synchronizer paths are no longer the worst.

Area and timing
---------------

The spares cost the partition 1.38% and the top 1.89% of their standard-cell area. Cell area and wire length of the
partition grew by 1.8% and 2.2% against release 1.1, and its sign-off setup slack rose from +9.5 to +14.8 ps. At
the top the router's worst setup after routing fell from +10.5 (top-v6) to +2.2 ps (top-v7) on the channel outputs
``ch<N>_cmd_data``, whose arc through the partition comes from the partition's layout: the partition of chan-v4 puts
its command data out 14 ps later than that of release 1.1 (its own output slack at SS +68.5 against +82.4 ps).
