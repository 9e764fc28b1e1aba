Scan mode across the hierarchy
==============================

Run top-s2 left scan mode at the top partly untimed, and flat timing missed scan setup by 279.6 ps:

.. code-block:: text

   FAIL  constrained  fail endpoints/scan: 128 endpoints are unconstrained: scan_out[100], scan_out[101] ...
                      fail crossings/scan: scan_clk to cclk0: no bound on the paths to u_chan0/cmd_ready, u_chan0/rd_data[0] and 129 more ...
                      fail inputs: 8 inputs are cut in every mode: scan_in[103], scan_in[119] ...

Diagnosis
---------

The partition's timing view was written from its functional constraints, with ``scan_mode`` and ``scan_en`` held
at 0. It had no arc to its scan outputs, none from its scan inputs, none for ``scan_en``, and its channel ports
were timed against ``cclk`` only. In scan mode the partition's own cclk mux selected its ``scan_clk`` pin, which the
top could not see, so the top's constraints made ``cclk<N>`` exclusive with ``scan_clk`` and the channel ports'
paths lost their bound. Flat timing's -279.6 ps was ``scan_en`` into ``u_chan1``'s clock gates behind the fanout
tree that placement built for every scan flop of the top: 4.7 ns of buffer chain from the port.

The scan clock entered on the east edge, 290 ps of wire from the root muxes at the south centre, so the hierarchy's
insertion from the ``scan_clk`` port was 851.8 ps against the 595 ps that the plan states from the root.

Fix
---

- The cclk scan mux moved to the top, beside each ``cclk<N>`` port (reviewed, rows R16 to R20 of the design review).
  The partition has no ``scan_clk`` pin; both its clock pins carry scan_clk in scan mode.
- The partition's view is written with ``scan_en`` and ``scan_mode`` free, so one view carries the shift arcs of
  both modes. The top holds both controls by case analysis in each mode.
- Each mux's scan input hangs on the leaf of the partition's ``bclk`` pin behind a chain of delay cells, which keeps
  the partition's cclk tree near its bclk tree in scan mode. Five cells (run top-r11) brought the cclk pin too
  late: the channel inputs took hold buffers in scan mode that cost 39 ps of functional setup, and one shift path
  into a partition missed hold by 7.1 ps. Three cells since run top-r12.
- The partitions' ``scan_en`` pins get a branch of their own from the port buffer, with repeaters, instead of the
  fanout tree of the top's flops. ``scan_en`` has 25% of the scan cycle inside a partition.
- ``scan_clk`` enters at the centre of the south edge beside ``bclk``.
- The clock report measures the hierarchy's insertion from the root mux's output as well as from the port, and a
  partition's scan-mode skew in each of its two trees.

.. list-table::
   :header-rows: 1

   * - figure
     - before (top-s2, top-r6)
     - after
   * - sign-off ``constrained``, mode scan
     - 128 scan outputs unconstrained, 8 scan inputs cut, 8 channel crossings unbounded
     - see the whole sign-off's record
   * - setup, ``scan_en`` into the partitions
     - -279.6 ps (flat); -204.6 ps in sign-off (top-r7, before the branch)
     - +605.6 ps (flat, top-r11)
   * - scan-mode hold, sign-off
     - -0.8 ps (one end)
     - -7.1 ps on ``scan_in[151]`` into ``u_chan7`` (top-r11, five cells); see top-r12
