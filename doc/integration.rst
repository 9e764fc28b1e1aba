Integration
===========

The dequeue batcher is handed over as one hard block, ``dqb_top``, which contains its eight channel partitions (``dqb_chan``) already placed and routed. The chip carries eight copies, one for each group of eight HBM3 pseudo-channels. The planned outline was about 1,030 x 185 um; the placed top measures 1,107 x 189.5 um. The LEF of the hand-off is the final word on the outline and every pin position. The block's function, budgets and floorplan are given in :doc:`specification`, and its ports, registers and reset behaviour in :doc:`interface`.

Placement
---------

You place the block with its south edge facing the HBM PHY. Partition N stands over pseudo-channel N, channel 0 at the west end, and each channel's port pins lie on the south edge directly below its partition, so that the channel wires run straight south to the controller. Grants and APB enter on the west edge, the cell-packer output leaves from the centre of the north edge, and the scan ports are on the east edge.

The block routes signals on M1 to M7 and its power grid on M8 and M9. You route no chip signals over the block. The block's IR-drop analysis assumes supply feeds at bump sites every 50 um on M9, and it takes 3% of each rail from those feeds to the cells (2% in the top's grid and 1% inside a partition). The drop from the package to the bumps is the chip's own. If your bumps are on a different grid, the block's IR drop must be analysed again with your sites.

Two constraints inside the block are fixed, because the top's build relies on them. Every partition's south edge faces the PHY, which puts its cclk logic and return FIFOs next to its channel pins. Every partition leaves a third of its M6 tracks free, in horizontal bands at the same height in all eight, for the top's return and grant spine. A partition hardened again must keep both, or the top must be built again.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - south, under partition N
     - ``cclk<N>``, ``crst<N>_n``, ``ch<N>_cmd_valid``, ``ch<N>_cmd_ready``, ``ch<N>_cmd_data[33:0]``, ``ch<N>_rd_valid``, ``ch<N>_rd_data[127:0]``
     - 167 per channel
   * - south, centre (channel between ``u_chan3`` and ``u_chan4``)
     - ``bclk``, ``brst_n``
     - 2
   * - north, centre
     - ``out_valid``, ``out_ready``, ``out_data[511:0]``
     - 514
   * - west
     - ``grant_valid``, ``grant_queue[9:0]``, ``grant_amount[15:0]``
     - 27
   * - west
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 83
   * - east
     - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in[151:0]``, ``scan_out[151:0]``
     - 307

The block has 2,269 pins. On the south edge each channel's pins follow the controller's pin order from west to east: ``cclk<N>``, ``crst<N>_n``, ``ch<N>_cmd_valid``, ``ch<N>_cmd_ready``, ``ch<N>_cmd_data`` from bit 0, ``ch<N>_rd_valid``, ``ch<N>_rd_data`` from bit 0. Exact positions and layers of every pin are to be filled from the pin placement run, and the LEF gives them.

Port timing is shared between the block and the chip as a fraction of the port's clock period, counted from the clock edge at the port:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - your share (mode ``func``)
   * - channel inputs (``cmd_ready``, ``rd_valid``, ``rd_data``)
     - ``cclk<N>``
     - input delay up to 50%
   * - channel outputs (``cmd_valid``, ``cmd_data``)
     - ``cclk<N>``
     - output delay up to 45%
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``bclk``
     - output and input delay up to 45%
   * - ``grant_valid``, ``grant_queue``, ``grant_amount``
     - ``bclk``
     - input delay up to 40%
   * - APB
     - ``pclk``
     - 50%
   * - scan ports (mode ``scan``)
     - ``scan_clk``
     - 50%

Inside the block these budgets count from the mean clock arrival at the port registers. The insertion delay from each clock pin to those registers is in the Liberty view, and you balance the controller's, packer's and scheduler's clocks against it. The channel outputs are the exception: their 45% counts from the clock at the ``cclk<N>`` pin, as the specification's section on port budgets explains.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``bclk``
     - 1.2 GHz, memory-subsystem PLL at HBM pin rate / 4
     - main clock of the block
   * - ``cclk0`` to ``cclk7``
     - 1.2 GHz nominal, from each pseudo-channel controller
     - asynchronous to bclk and to each other
   * - ``pclk``
     - 100 MHz, control fabric
     - asynchronous
   * - ``scan_clk``
     - 100 MHz
     - test only, replaces every clock when ``scan_mode`` is 1

The block assumes no phase or frequency relation between these clocks. Every crossing is synchronized inside the block. ``cclk<N>`` must be the clock on which controller N launches ``cmd_ready``, ``rd_valid`` and ``rd_data`` and captures the command.

Modes and case analysis
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - SDC
   * - ``func``
     - 0 (case analysis)
     - 0 (case analysis)
     - ``dqb_top.func.sdc``, ``dqb_chan.func.sdc``
   * - ``scan``
     - 1 (case analysis)
     - free, timed on ``scan_clk``
     - ``dqb_top.scan.sdc``, ``dqb_chan.scan.sdc``

In mode ``scan`` every flop is clocked by ``scan_clk`` through the clock muxes, and shift and capture are both timed at 100 MHz. The reset synchronizers hold their outputs inactive, so the block's resets do not act and the chains set every functional flop. In functional operation you tie ``scan_mode`` and ``scan_en`` to 0, and ``scan_out`` is then 0.

Scan chains
-----------

The block has 152 chains, on ``scan_in[151:0]`` and ``scan_out[151:0]``. Bits 23:0 are the top's 24 chains, and bits 24+16N to 39+16N are the 16 chains of partition N (``u_chan0`` in 39:24 up to ``u_chan7`` in 151:136). Chain i of partition N is on bit 24+16N+i. Each chain shifts on the rising edge of ``scan_clk`` while ``scan_en`` is 1, and the scan ports use half of the ``scan_clk`` period on each side. Each chain's flops share one clock tree, because the chains are shared out over the clock domains by flop count, so no chain needs a lockup latch, and no chain ends on a synchronizer's first stage. Every flop inverts the data it shifts (the kit's scan flop has only an inverted output), so a chain of odd length returns its input inverted. The chain lengths of the routed block are given below; ``make scan-shift-chan`` and ``make scan-shift-top`` shift patterns through every chain of a netlist and check them.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops each
   * - top bits 0 to 21
     - bclk
     - 831
   * - top bit 22
     - bclk
     - 823
   * - top bit 23
     - pclk
     - 238
   * - partition chains 0 to 13
     - bclk
     - 393
   * - partition chain 14
     - bclk
     - 383
   * - partition chain 15
     - cclk
     - 219

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. What each does alone is specified in :doc:`interface`. To bring the block up:

#. Start ``bclk``, every ``cclk<N>`` and ``pclk`` with ``brst_n``, every ``crst<N>_n`` and ``presetn`` asserted, and ``scan_mode`` and ``scan_en`` at 0.
#. Release ``presetn`` and write ``CTRL`` (``bundle_size``, ``chan_enable``, ``bank_map``). A write takes effect on bclk within 8 pclk cycles.
#. Release ``crst<N>_n`` of each channel whose controller is ready, and ``brst_n``, in either order.
#. Keep every ``cclk<N>`` running until ``STATUS.chan_down`` is 0 for that channel and ``STATUS.ready`` is 1. The memory clear takes 256 bclk cycles after the release of ``brst_n``.
#. Start granting.

The block relies on you for these:

- Keep ``cclk<N>`` running through a ``brst_n`` until partition N has acknowledged it. A partition whose cclk side has not acknowledged keeps its request port closed, and reads to that channel then hold up the dispatcher for every channel. To stop a channel's clock, assert ``crst<N>_n`` first. The channel then goes down and its reads are dropped.
- Let controller N take a command that is presented on its port, also while ``brst_n`` is asserted, because the partition finishes that handshake before it resets its FIFO pointers. If the controller cannot take it, assert ``crst<N>_n``.
- Return exactly four beats for every command taken, in command order, and none for a command not taken. Returns have no back-pressure.
- Configure ``CTRL`` before you grant. Grants sent while ``STATUS.ready`` is 0 are ignored and counted in ``GRANTS_IGNORED``. A change of ``bundle_size`` under traffic is allowed.
- Write ``CTRL`` again after a ``presetn`` alone, because it returns the defaults (``bundle_size`` 4, every channel enabled, ``bank_map`` 0) and traffic goes on under them.
- Expect no granule for a dropped read. A channel reset or a disabled channel drops reads, and ``DROPS<N>`` counts them.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - corners or modes
   * - GDS
     - ``dqb_top`` with the partitions merged, ``dqb_chan``
     - none
   * - LEF abstract
     - ``dqb_top``, ``dqb_chan``
     - none
   * - Liberty timing model
     - ``dqb_top``, ``dqb_chan``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist (Verilog, after routing)
     - ``dqb_top``, ``dqb_chan``
     - none
   * - SPEF
     - ``dqb_top``, ``dqb_chan``
     - one per corner
   * - SDC
     - ``dqb_top``, ``dqb_chan``
     - ``func`` and ``scan``

The Makefile builds every view from the routed databases. Timing in the Liberty views rests on the kit's typical-only SRAM views with a 10% derate, so it is an estimate.

Hold report
-----------

The hand-off includes a hold report for each level. It gives the hold-buffer area against the level's budget, and the worst hold slack for each clock pair in each mode, at both corners.

.. list-table::
   :header-rows: 1

   * - level
     - hold-buffer area
     - share of standard-cell area
     - budget
   * - ``dqb_chan``
     - to be filled by the sign-off run
     - to be filled by the sign-off run
     - under 8%
   * - ``dqb_top``
     - to be filled by the sign-off run
     - to be filled by the sign-off run
     - under 10%

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - launch and capture clock
     - worst hold slack, SS and FF
   * - ``dqb_chan``
     - ``func``
     - ``bclk`` to ``bclk``, ``cclk`` to ``cclk``
     - to be filled by the sign-off run
   * - ``dqb_chan``
     - ``scan``
     - ``scan_clk`` to ``scan_clk``
     - to be filled by the sign-off run
   * - ``dqb_top``
     - ``func``
     - ``bclk`` to ``bclk``, ``cclk<N>`` to ``cclk<N>``, ``pclk`` to ``pclk``
     - to be filled by the sign-off run
   * - ``dqb_top``
     - ``scan``
     - ``scan_clk`` to ``scan_clk``
     - to be filled by the sign-off run
