Partition, first routing: via drops on the FIFO macros' pins
=============================================================

Run chan-r1 took the partition through the clock trees, hold repair in both modes, global and detailed routing.
Timing was met at once, with +22.0 ps of setup slack and +5.4 ps of hold slack on extracted wires, but the
detailed router stopped with 258 violations that it could not remove ("the count no longer falls").

Every violation lay at x = 67.8 um, the pin edge of the return FIFO's low macro (orientation R0). The high macro,
mirrored, had none. The macros' signal pins are 24 nm deep on M4, and with the R0 macro at x = 67.824 um an M5
track (offset 12 nm, pitch 48 nm) ran through every pin, as did an M3 track. The router dropped vias onto the pins
from above, and the vias' M4 enclosure reached the macro's M4 supply rails and obstruction 48 nm inside the edge:

.. code-block:: text

   Metal Spacing  net:u_ret_fifo._0219_ inst:u_ret_fifo.u_low.u_macro  (67.859, 22.944) - (67.924, 22.968) M4
   Short          net:VSS net:net2929                                  (67.872, 21.503) - (67.897, 21.505) M4
   Cut Short      net:_5260_ net:_5278_                                (67.824, 10.816) - (67.848, 10.848) V5

The mirrored macro's pins lay between tracks, so the router reached them along M4. The floorplan now moves
every SRAM east by the least step, under 0.43 um, that keeps all M3 and M5 tracks out of its edge pins (the low
macro went to x = 67.836 um). The same rule places the top's SRAMs.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-r1
     - chan-r2
   * - router violations after detailed routing
     - 258
     - 0
   * - setup slack, extracted, slow corner
     - +22.0 ps
     - +19.4 ps
   * - hold slack, extracted, fast corner
     - +5.4 ps
     - +7.9 ps

The hold margin was first 15 ps. That put 3,871 hold buffers into the partition, 3,182 of them on the scan
chains' QN to SI links, whose typical slack at the fast corner was +12 ps before repair. With a margin of 5 ps
the count fell to 1,593, about 2.9% of the standard-cell area.
