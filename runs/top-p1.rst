Top, first placements
=====================

The first placed top (run top-p1, 75,253 cells of its own) missed the clock by 322.3 ps, with a total of -421.7 ns over 4,460 endpoints. The partitions were placed from the abstract of the placed partition and timed by its slow-corner view. Most of the miss was wire, not logic: single-cycle paths ran across the 1,110 um die through chains of 20 or more repeaters.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - unit
     - start to end
     - gates
     - repeaters
   * - -322.3
     - ROB
     - ``entry_data`` to a bank's data pins
     - 4
     - 22
   * - -320.2
     - return link
     - ``gen_return[0].u_link.main_data`` to itself
     - 2
     - 23
   * - -307.2
     - ROB
     - ``read_group`` to ``entry_data``
     - 7
     - 29
   * - -297.3
     - configuration crossing
     - partition 7 status to ``snapshot``
     - 2
     - 21
   * - -250.6
     - configuration crossing
     - ``cfg_chan_enable`` to partition 7
     - 1
     - 19
   * - -198.8
     - ROB output
     - ``out_ready`` to 377 output flops
     - 
     - 

The RTL was changed at the cause. Each ROB bank got its own write register, so the macro pins are driven from flops beside it. Arbitration grants are registered and the input buffers pop a cycle later, so the pop no longer depends on the read-out. The output alternates between two entries, so ``out_ready`` drives seven flops instead of 1,024. The return, request, configuration and status links got register stages, so that no wire between registers spans more than about 250 um. The return latency grew from 11.9 to 13.8 bclk cycles (target 16), and ``granules_per_cycle`` stayed at 0.9985.

.. list-table::
   :header-rows: 1

   * - figure
     - top-p1
     - top-p2
   * - top cells after synthesis
     - 75,253
     - 82,238
   * - worst setup slack
     - -322.3 ps
     - -266.8 ps
   * - total negative slack
     - -421.7 ns
     - -29.8 ns

In top-p2 the placer did not spread the new stages along their links, and the ROB's input buffers gathered at the two ends of the bank row, so the crossbar wire to the far lane stayed about 400 um long. A trial in a scratch copy of the flow with rough placement regions reached -69.3 ps and -0.94 ns, so the next step is placement guidance derived from the floorplan.

Not run: clock tree, routing, hold and every sign-off check after placement.
