Runs top-w6 to top-w8: the partition's hold-buffer count, spare reach at the top, and a scan input port that swapping could not mend
=====================================================================================================================================

Run release-2.1 failed two project checks (``runs/release-2.1.rst``). The hold report stopped on the partition's
routing stage, whose netlist held 216 new hold buffers against 214 in the router's log, and at the top three
repair buffers lay 36.1 to 39.8 um from the nearest spare cluster, over the 36 um bound. These runs mend both. Each
is ``make final-chan final-top THREADS=8`` in the working checkout from the saved stages, followed by
``make spare-report`` and ``make hold-report``.

Hold buffers that the partition's log did not count
---------------------------------------------------

A probe repeated the partition's routing stage on its scan-hold database and counted the hold buffers after each
command. The setup repair on global routes added three (``hold7223``, ``hold7229``, ``hold7230``) where its log
reported one. Run with ``-verbose``, the same repair prints a second, finishing round that the plain log leaves out:

.. code-block:: text

   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   ...
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ...
   [INFO RSZ-0040] Inserted 4 buffers.

The setup repairs of the clock tree, scan hold and routing stages now run with ``-verbose`` (commit 90b8ce7). The
partition's GDS is unchanged (the same sha256 as run chan-w6), and its routing log now reports 1, 2, 22 and 191
hold buffers, the 216 of its netlist. The hold report passes on it.

Spare reach at the top
----------------------

The three far buffers of release-2.1 came from the placement stage's setup repair, which ran after the spares had
been placed. Run top-w6 (commit 6f83459) places the spares after that repair. The placement then has 166 clusters,
39 of them for reach, and the spare report found one cell beyond the bound:

.. code-block:: text

   Limit on the distance to a cluster: 36.0 um, 1 cells beyond it
     38.29 um: load_slew48959 (BUFx5_ASAP7_75t_R, bclk) at 323.14 176.72 um

That buffer lay within reach at placement, at 334.4, 186.3 um. The clock tree stage's setup repair moved it 21 um
(it moved 346 cells off the sagging rails and along late paths), and the scan hold and routing stages moved cells
by up to 7 um more. No reach at placement allows for that. From run top-w7 on (commit f7622a0) the routing stage
sources the spare script again before it routes, with the clusters in place as anchors, and adds clusters without
flops by the same rule for every cell that then lies beyond 33 um, port buffers left out. It added 3 clusters at
the top and none in the partition. A first try counted every buffer on the supply nets as a port buffer and added
nothing, because the walk from the ports started from VDD and VSS too; the walk now skips supply nets.

Scan input hold after the new placement
---------------------------------------

In run top-w6 the scan port ECO found the path from ``scan_in[151]`` to ``u_chan7/scan_in[15]`` at -5.9 ps of
scan-mode hold and left it at -2.5 ps after swapping the port buffer to RVT. The scan hold stage had repaired it on
placement estimates, which read +34.4 ps: the estimates put 10.9 fF on the port buffer's net where extraction gives
5.5 fF, and 25 ps more delay on the path. The ECO now runs the router's hold repair in scan mode on the routed
database for the ends under 5 ps, aims them at 12 ps and routes the change (commit 67fe89c). In run top-w7 the
repair added 26 hold buffers, 3 on the port's path and 23 on paths that already met 5 ps, some of them functional.
With ``-hold_missed_only`` (run top-w8) it added one.

.. code-block:: text

   scan_in[151]     scan_in_151_port61056                BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
   scan_in[151]     hold -4.8 -> -1.5 ps
   swapped 1 cells; 1 ports still under 12 ps
   after the repair 0 ports under 12 ps

Results
-------

Router figures are on its extraction, mode ``func`` unless named. The top's cell area is the spare report's
standard-cell area.

.. list-table::
   :header-rows: 1

   * - figure
     - release-2.1
     - top-w6
     - top-w7
     - top-w8
   * - top setup, router
     - +14.4 ps
     - +14.5 ps
     - +8.6 ps
     - +8.6 ps
   * - top hold, router
     - +7.9 ps
     - +10.3 ps
     - +10.4 ps
     - +10.4 ps
   * - ``scan_in[151]`` hold, scan mode, router, after the ECO
     - +12.7 ps
     - -2.5 ps
     - +38.7 ps
     - +14.8 ps
   * - hold buffers added by the ECO
     - 0
     - 0
     - 26
     - 1
   * - spare clusters at the top
     - 161
     - 166
     - 169
     - 169
   * - furthest cell from a cluster, top
     - 39.82 um
     - 38.29 um
     - 32.53 um
     - 32.53 um
   * - top standard-cell area
     - 17,187.3 um2
     - 17,447.5 um2
     - 17,457.7 um2
     - 17,455.8 um2
   * - hold report
     - stops on the partition's count
     - not run
     - passes
     - passes

In run top-w8 the hold report gives the partition 2,384 hold buffers (4.41% of its standard-cell area) and 3.20%
SLVT cells, and the top 7,743 (3.64%) and 6.32%. The spare report gives the partition 28 clusters (59.2 um2,
1.37%) and the top 169 (315.1 um2, 1.81%). The floorplan checks of both placed levels pass. The three new clusters
cost the top's setup 5.9 ps on the router's figures. Not run on these layouts in the working checkout: sign-off and
the other project checks, which the release run does from a clean clone (run release-2.1b).
