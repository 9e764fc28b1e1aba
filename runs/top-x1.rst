Top, static IR drop: where the grid is weak
============================================

Sign-off's IR analysis of run top-r6 gave a worst drop of 74.9 mV (10.7%) on VDD against the top's 2% share, with
0.5% on average. The worst nodes are the M1 rails of the short rows below the partitions and in the 12 um
channels between them, near x = 559 um and y = 1.35 um between ``u_chan3`` and ``u_chan4``. There the top's grid
has only its M5 strap pair at the centre of each channel, 0.12 um wide: the M6 straps start north of the
partitions, so the current of those rows climbs about 65 um of thin M5 before it meets the rest of the grid.

Run top-x1 repeated top-r6 with the top's M5 straps 0.6 um wide and nothing else changed, and compared the two
with the router's own static analysis at the slow corner (a flat activity of 0.1, not sign-off's workload):

.. list-table::
   :header-rows: 1

   * - figure
     - top-r6
     - top-x1
   * - worst drop on VDD, router's analysis
     - 87.6 mV (13.9%)
     - 28.7 mV (4.6%)
   * - average drop
     - 5.1 mV
     - 2.9 mV
   * - setup slack, extracted
     - -83.4 ps
     - -82.2 ps (TNS -7.6 ns)

Wider channel straps take two thirds off the worst drop but not enough. The rows below the partitions also need
feeding from above, for example M6 straps in the channels at several heights joined to an M7 strap in each
channel, or no cells in the strip under the partitions. Top-x1 is not adopted: its M5 straps also widened the
SRAMs' own straps, which that grid shares, and it was not signed off.
