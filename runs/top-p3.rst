Top, placement regions for the link stages
==========================================

Run top-p3 tried to hold each register stage of the long links at its share of the way between the link's two ends, with regions computed from the floorplan (partition centres, the dispatcher's gap, the bank row, the link strip, the output lanes). It ended at -263.4 ps and -26.9 ns, against -266.8 ps and -29.8 ns before.

.. list-table::
   :header-rows: 1

   * - try
     - result
     - cause
   * - every hinted region as overlapping boxes
     - legalization failed, 20,698 sites short
     - a site belongs to one region, so boxes inside the ROB's box had no sites
   * - strip shared out without overlap
     - global placement failed, one region at 581%
     - two stages with nearly the same centre split their overlap badly
   * - regions for the ROB's input buffers, write registers and output too
     - -1757.7 ps
     - regions act as fences, and the ROB's unnamed gates joined none, so the fence pushed the crossbar outside
   * - link, stage, dispatcher and reset regions only
     - -263.4 ps, -26.9 ns
     - kept

The worst paths after it:

::

   -263.4  request link, near slice to middle stage 0 (176 um, about 950 ps of repeaters)
   -246.9  request link, middle stage 1 to the far slice
   -226.8  u_rob bank_owner -> gen_bank[*].write_data (22 levels, 289 ends)
   -176.5  u_rob bank_owner -> write_word
   -158.3  u_rob port_granted -> port_pop (23 levels)
   -140.8  configuration middle stage -> partition leaf

The request links now take far longer than their length needs, most likely because the strip is fenced from end to end and the repeaters that repair adds join no region. The ROB's crossbar and arbitration remain deep. Both are open; the fixes that follow from them are repeater room in the strip and a write side with fewer, registered selections.

Not run: clock tree, routing, hold and every sign-off check after placement.
