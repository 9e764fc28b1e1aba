Partition, first placements
===========================

The first placed partition (run chan-p1, ``BANK_QUEUE_DEPTH`` 4, 17,807 cells) missed the clock by 757.9 ps, with a total of -240,355 ps. Almost all of it came from one cause. The cclk scan mux was written as a behavioural mux, and synthesis merged it into one OA222 gate, ``(~sm | sclk) & (sm | cclk) & (sclk | cclk)``. Case analysis on ``scan_mode`` cannot disable the scan clock through that form, so in mode ``func`` the timer carried ``scan_clk`` to every cclk flip-flop and timed cclk-to-scan_clk paths whose edges lay 0.4 ps apart.

::

   Startpoint: u_ret_fifo... (rising edge-triggered flip-flop clocked by cclk)
   Endpoint:   u_ret_fifo... (rising edge-triggered flip-flop clocked by scan_clk)
   slack (VIOLATED)                                   -757.9

The clock mux wrapper now instantiates an inverter and an AO22 cell of the kit, so the select stays a separate pin and the case analysis reaches the clock pins. With only that change, in a scratch build, the worst slack became -165.6 ps. Every remaining miss started at ``cfg_enable``, which fed the drop and issue logic of all sixteen bank queues through about 20 levels. The configuration inputs are now registered where they enter the partition.

The first synthesis also fixed the bank-queue depth. ``BANK_QUEUE_DEPTH`` moves the partition's size most:

.. list-table::
   :header-rows: 1

   * - depth
     - cells
   * - 2
     - 12,099
   * - 3
     - 15,033
   * - 4
     - 17,753
   * - 5
     - 20,632
   * - 6
     - 23,267

Depth 6 is nearest the planned 24,000 cells and is the RTL's default. With it, the registered configuration and the kit-cell clock mux, run chan-p2 placed with positive slack. Run chan-p3 adds a reset to the registered configuration and a defined value for the bank-queue pointer codes past the last slot; it places at +39.1 ps with 23,348 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-p1
     - chan-p2
   * - cells after synthesis
     - 17,807
     - 23,322
   * - worst setup slack
     - -757.9 ps
     - +41.3 ps
   * - total negative slack
     - -240,355 ps
     - 0
   * - utilization after placement
     - 60%
     - 57.9%
   * - scan chains
     - 16
     - 16, of 219 to 393 flops

Not run at this stage: clock tree, routing, hold repair and every sign-off check after placement.
