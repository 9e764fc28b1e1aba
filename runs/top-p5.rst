Top, placement without fences and a registered pick allowance
=============================================================

Run top-p5 is the first placed top that meets setup at the slow corner. Two causes were removed.

The link stages' regions act as fences, and repair buffers joined the region of the stage that drove them. The placed DEF of top-p4 showed the worst request link running east from x = 775 to 940 um, back west to 791, east again to 939 and on to its far slice at 989: about 550 um of wire for 215 um of distance, with the turning buffer inside the stage's fence. About 5,000 repair buffers had joined region groups. The flow now deletes the groups and regions right after global placement, so the regions still set each stage at its point on the link and the repeaters then lie along the straight line.

The bundle former's allowance of picks (``accept``) was logic fed by the pick register, 22 levels into the first pick level. It is now a register that counts its own cycle's allowance as a pick in flight, so it never allows a pick that the old rule would refuse; the pick rules and the re-pick time of 8 cycles are unchanged. In the ROB each lane now registers its own one-hot grant per port, so a port's pop is an OR of four flops next to its input buffer instead of two registers fed across the ROB.

.. list-table::
   :header-rows: 1

   * - figure
     - top-p4
     - flow change alone
     - top-p5
   * - worst setup slack
     - -132.0 ps
     - +27.0 ps
     - +16.2 ps
   * - total negative slack
     - -5.5 ns
     - 0
     - 0
   * - request link, middle stage to far slice
     - -132.0 ps
     - +222.7 ps
     - met
   * - return link, middle stage to ROB
     - -127.5 ps
     - +93.4 ps
     - met
   * - ``pick_valid`` to the first pick level
     - -104.7 ps
     - 
     - +39.5 ps
   * - top logic cells, inverters and buffers aside
     - 55,416
     - 55,416
     - 54,807

The worst path of top-p5 runs from ``u_rob.head_next`` to ``head_known_dropped`` at +16.2 ps. The bench figures are unchanged: ``granules_per_cycle`` 0.9985, ``single_queue`` 0.500, return latency 13.8 cycles.

Detailed placement no longer keeps the link cells inside their boxes, so the link strip's routing congestion is to be read at global routing. Not run: clock tree, routing, hold and every sign-off check after placement.
