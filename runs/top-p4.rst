Top, two write ports per ROB lane
=================================

After run top-p3 the deepest paths left in the top were the ROB's write crossbar and arbitration: one registered round-robin arbiter and one 8:1 selection of 128-bit beats for each of the sixteen banks, with 22 to 23 levels from the registered owner to the bank's write register and to the input buffers' pops. The same logic was most of the top's excess cells.

Each lane (beat number) now has two registered write ports instead. Each port selects one of the eight inputs whose head beat is for that lane, and writes one of the lane's four banks through a 2:1 choice at the bank. The two ports of a lane own disjoint pairs of bank groups that rotate every cycle, so no bank takes two writes in one cycle, and a write that meets the read-out waits in its register. Entries and write registers load through clock gates instead of enable muxes.

.. list-table::
   :header-rows: 1

   * - figure
     - top-p3
     - top-p4
   * - top logic cells, inverters and buffers aside
     - 62,739
     - 55,416
   * - ROB cells
     - 42,404
     - 32,227
   * - worst setup slack
     - -263.4 ps
     - -132.0 ps
   * - total negative slack
     - -26.9 ns
     - -5.5 ns
   * - ``granules_per_cycle`` (``top test=workload``)
     - 0.9985
     - 0.9985
   * - return latency (``top test=apb``)
     - 13.8
     - 13.8

No write-side path of the ROB fails now. The worst paths left:

::

   -132.0  u_dispatch request link, middle stage -> far slice (15 levels, mostly repeaters)
   -127.5  return link middle stage -> u_rob.request_head (19 levels, about 670 ps of repeaters)
   -104.7  u_bundle.u_pick.pick_valid -> l1_group (22 levels)
    -47.1  u_rob port_granted -> port_pop (21 levels)

The link paths are wire between register stages that the placer leaves far apart. The cell count is still 1,416 over the ceiling of 54,000.

Not run: clock tree, routing, hold and every sign-off check after placement.
