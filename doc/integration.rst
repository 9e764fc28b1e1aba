Integration
===========

The dequeue batcher is handed over as one hard block, ``dqb_top``, with its eight channel partitions (``dqb_chan``, instances ``u_chan0`` to ``u_chan7``) placed and routed inside it. The chip carries eight copies. The die is 1,110.402 x 216.0 um and each partition 125.01 x 63.72 um, as derived in the Floorplan section of :doc:`specification`. The LEF abstract of the hand-off is the final word on the outline and on every pin's place and layer. The block's function and budgets are given in :doc:`specification`, and its ports, registers and reset behaviour in :doc:`interface`.

The block is released as 2.1, a new layout of both levels. Against release 2.0 it changes the behaviour around ``brst_n`` and ``presetn`` that :doc:`interface` states, in four places. A controller never owes more than 32 reads, counting those from before a ``brst_n``. ``out_valid``, every partition's ``req_ready`` and grant taking are 0 from the second bclk edge after ``brst_n`` is asserted. The status copies on pclk are reset by ``brst_n``, not by ``presetn``. The macros' setup and hold checks carry the specification's 10% derate in every constraint file, the handed-over ones included. Like 2.0, the release carries placed spare cells at both levels for later changes in metal alone (Spare cells, in the Floorplan section of :doc:`specification`), and ``DROPS<N>`` and ``GRANTS_IGNORED`` hold at all ones instead of wrapping (see Registers in :doc:`interface`). Outline, pins and the partition's abstract keep the places and layers of 1.x and 2.0. The release run (run release-2.1c), ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, gave SIGNOFF PASS at both levels with every project check passing, and ``make handoff`` built the views that you receive, with a list of each level's spare cells. The measured figures below name the run that gave them (``runs/README.rst``). The test weaknesses that remain are listed under Mutants that survive in :doc:`specification`. The views that you receive from ``make handoff`` describe the sources they were built from, so read timing and pin positions from them. Blocks of release 2.0 keep its behaviour at ``brst_n`` and ``presetn``, as the documents at tag ``v2.0`` describe it.

Placement
---------

You place the block with its south edge facing the HBM PHY. Partition N stands over pseudo-channel N, ``u_chan0`` at the west end, in a row 2.16 um above the south edge on a pitch of 136.944 um. Each channel's ports lie on the south edge straight below its partition's own pins, so the channel wires run straight south to the controller.

Two features inside the block are fixed, because the top's build relies on them. Every partition's south edge faces the PHY, which puts its cclk logic and return FIFOs next to its channel pins. Every partition leaves a third of its M6 tracks free, in horizontal bands at the same height in all eight, for the top's return and grant wiring. A partition hardened again must keep both, or the top must be built again.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
   * - south, under partition N
     - ``cclk<N>``, ``crst<N>_n``, ``ch<N>_cmd_valid``, ``ch<N>_cmd_ready``, ``ch<N>_cmd_data[33:0]``, ``ch<N>_rd_valid``, ``ch<N>_rd_data[127:0]``
     - M5
     - 167 a channel, 1,336 in all
   * - south, centre
     - ``bclk``, ``scan_clk``, ``brst_n``
     - M5
     - 3
   * - north, centre
     - ``out_data[511:0]``, with ``out_valid`` and ``out_ready`` in the middle of the row
     - M5
     - 514
   * - west
     - ``grant_valid``, ``grant_queue[9:0]``, ``grant_amount[15:0]``
     - M4
     - 27
   * - west, above the grants
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - M4
     - 83
   * - east
     - ``scan_mode``, ``scan_en``, ``scan_in[151:0]``, ``scan_out[151:0]``
     - M4
     - 306

The block has 2,269 pins. The counts follow from the port widths in :doc:`interface`. Each channel's pins follow the controller's pin order from west to east: ``cclk<N>``, ``crst<N>_n``, ``ch<N>_cmd_valid``, ``ch<N>_cmd_ready``, ``ch<N>_cmd_data`` from bit 0, ``ch<N>_rd_valid``, ``ch<N>_rd_data`` from bit 0. Each stands at the same x as the partition pin that it feeds.

``bclk``, ``scan_clk`` and ``brst_n`` stand beside each other within 0.5 um of the centre of the south edge, in the channel between ``u_chan3`` and ``u_chan4``, next to the clock muxes at the root of the tree. The layouts up to run top-r6 had ``scan_clk`` on the east edge, so a LEF from those runs is out of date. ``out_data`` spans the reorder buffer's banks at the centre of the north edge, bit 0 at the west.

Routing layers and power
------------------------

The block uses M1 to M7 for signals and M8 and M9 for its power grid. Nothing of the chip routes over the block. The partitions inside use M1 to M6.

The top's grid ends in M8 and M9 straps of 2 um every 12.48 um, and its supply pins are on M9. You connect VDD and VSS from the chip's bumps onto the M9 straps. The block's IR-drop analysis assumes bumps every 50 um on M9, about 21 by 4 sites over the die, and counts the drop from those sites. If your bumps lie on a different grid, the block's IR drop must be analysed again with your sites.

The 3% of each rail is shared between the levels, since their drops add:

.. list-table::
   :header-rows: 1

   * - stretch
     - share
     - at 0.63 V
   * - top, bumps to partition pins
     - 2%
     - 12.6 mV
   * - inside a partition
     - 1%
     - 6.3 mV
   * - together
     - 3%
     - 18.9 mV

At sign-off of release 2.1 (run release-2.1c, static, at the typical corner's 0.7 V) the partition drops 0.70% on VDD and 0.68% on VSS, worst between its two FIFO macros, and the top 1.56% (10.9 mV) on VDD and 1.77% (12.4 mV) on VSS, worst at the credit accumulator's lane-0 register file north of the partitions. Release 2.0 dropped 0.74% and 0.78% in the partition and 1.57% and 1.80% at the top. The top's grid carries an M6 pair along the rows below the partitions, a wide M5 pair in every channel between them, an M5 pair at each row end beside an SRAM that the pitch leaves far from a strap, M7 straps of 0.544 um every 11.412 um and the M8 and M9 straps above. An earlier grid without those rows' pair and channel straps dropped 10.7% (run top-s2).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - relation
   * - ``bclk``
     - 1.2 GHz
     - memory-subsystem PLL at HBM pin rate / 4
     - main clock of the block
   * - ``cclk0`` to ``cclk7``
     - 1.2 GHz nominal
     - pseudo-channel controller N
     - asynchronous to bclk and to each other
   * - ``pclk``
     - 100 MHz
     - SoC control fabric
     - asynchronous
   * - ``scan_clk``
     - 100 MHz
     - tester
     - scan shift and capture only

The block assumes no phase or frequency relation between these clocks, and every crossing is synchronized inside it. ``cclk<N>`` must be the clock on which controller N launches ``cmd_ready``, ``rd_valid`` and ``rd_data`` and captures the command. The reset handshake between a partition's two clock sides needs ``cclk<N>`` above a third of the bclk frequency (about 400 MHz).

Every clock passes a mux at the top that selects ``scan_clk`` while ``scan_mode`` is 1. ``bclk`` and ``pclk`` are muxed at their roots (``u_bclk_mux``, ``u_pclk_mux``), and the muxed bclk drives the top's registers and every partition's ``bclk`` pin, so both levels share one balanced tree. Each ``cclk<N>`` is muxed beside its port (``u_cclk<N>_mux``), straight below partition N's ``cclk`` pin, with no buffer between port, mux and pin. The scan input of that mux hangs on the leaf of the top's bclk tree that drives partition N's ``bclk`` pin, behind two delay cells. In scan mode the partition's short cclk tree then comes out level with its bclk tree: its ``cclk`` pin sees ``scan_clk`` 111 to 116 ps after its ``bclk`` pin at the slow corner and 58 to 60 ps at the fast one (run top-r15).

The clock latency from each clock pin to the registers is in the Liberty view. The targets are the specification's. The figures are the last measured, at the slow corner in mode ``func``:

.. list-table::
   :header-rows: 1

   * - tree
     - target, insertion and skew
     - measured
     - run
   * - bclk over the hierarchy, from the top's root
     - 595 ps, 100 ps
     - 554.1 ps (616.4 ps from the ``bclk`` pin), 60.8 ps
     - top-r19, ``make clock-report``
   * - bclk in a partition, from its pin
     - 350 ps, 80 ps
     - 233.9 ps, 24.5 ps
     - chan-r20, ``make clock-report``
   * - cclk in a partition, from its pin
     - 350 ps, 80 ps
     - 129.3 ps, 47.8 ps (hand-built tree)
     - chan-r20, ``make clock-report``

In scan mode the hierarchy's insertion is 563.7 ps from the top's root and 649.7 ps from the ``scan_clk`` pin beside ``bclk``, with 82.5 ps of skew (run top-r19). On the old east-edge pin it was 851.8 ps (run top-r6).

Port budgets
------------

The block assumes the external delays below, each a fraction of the port's clock period. Minimum delays are 0 at every port. At the channel ports the delay counts from the clock at the ``cclk<N>`` pin, because the top has no cclk registers of its own. At every other port it counts from the clock as the block's port registers see it (their mean arrival), so the block's insertion delay is not taken out of your share, and you align your launching and capturing clock with that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay (yours)
     - counted from
   * - ``ch<N>_cmd_ready``, ``ch<N>_rd_valid``, ``ch<N>_rd_data``
     - ``cclk<N>``
     - input 50%, 416.7 ps
     - ``cclk<N>`` pin
   * - ``ch<N>_cmd_valid``, ``ch<N>_cmd_data``
     - ``cclk<N>``
     - output 45%, 375.0 ps
     - ``cclk<N>`` pin
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``bclk``
     - output and input 45%, 375.0 ps
     - port registers' mean arrival
   * - ``grant_valid``, ``grant_queue``, ``grant_amount``
     - ``bclk``
     - input 40%, 333.3 ps
     - port registers' mean arrival
   * - APB
     - ``pclk``
     - input and output 50%, 5 ns
     - port registers' mean arrival
   * - every data port, mode ``scan``
     - ``scan_clk``
     - input and output 50%, 5 ns
     - port registers' mean arrival

The block keeps the rest of each cycle, less 25 ps of uncertainty. At a channel port the block's part is split between the top and the partition as the specification's Channel port budgets table gives it. The top owns the clock's way from ``cclk<N>`` through its mux to the partition's pin (at most 40 ps late at the slow corner, at least 10 ps early at the fast one) and each data port's buffer and wire (at most 40 ps, at least 5 ps). The partition owns everything from its ``cclk`` pin and repairs hold on the channel inputs alone.

``brst_n``, ``presetn`` and ``crst<N>_n`` are asynchronous. The constraints bound their wires to one 833.3 ps cycle and check no hold on them, because they reach only reset synchronizers.

Every port meets its budget at sign-off in runs top-s7, clean-1, release-1.0, release-1.1, release-2.0 and release-2.1c. The channel command outputs have the least in hand: +14.4 ps at the slow corner in release 2.1 (``ch4_cmd_data[0]``), against +2.3 ps in release 2.0 and +9.9 ps in 1.x. The Liberty views of your build give the arcs that apply.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - constraints
   * - ``func``
     - 0 (case analysis)
     - 0 (case analysis)
     - ``dqb_top.func.CORNER.sdc``, ``dqb_chan.func.CORNER.sdc``
   * - ``scan``
     - 1 (case analysis)
     - free, timed on ``scan_clk``
     - ``dqb_top.scan.CORNER.sdc``, ``dqb_chan.scan.CORNER.sdc``

In functional operation you tie ``scan_mode`` and ``scan_en`` to 0 and hold ``scan_in`` at 0. The functional constraints set ``scan_in`` to 0 by case analysis, so its wires are timed only in scan mode. ``scan_out`` is then 0. In mode ``scan`` every flop runs on ``scan_clk`` through the clock muxes, and shift and capture are both timed at 100 MHz. The reset synchronizers hold their outputs inactive, so the block's resets do not act and the chains set every functional flop.

Scan chains
-----------

The block has 152 chains, 24 of the top's own and 16 in each partition, on ``scan_in[151:0]`` and ``scan_out[151:0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - chains of
   * - 23:0
     - top
   * - 24+16N to 39+16N
     - partition N (``u_chan0`` in 39:24, up to ``u_chan7`` in 151:136)

Chain i of partition N is on bit 24+16N+i. A chain shifts on the rising edge of ``scan_clk`` while ``scan_en`` is 1. The chains are shared out over the clock domains by flop count, so each chain stays within one clock tree and none needs a lockup latch. Once the trees are built, each chain is walked again by clock leaf, so the order of flops in a chain is that of the netlist you receive. No chain ends on a synchronizer's first stage. The reset synchronizer flops and the reset-bypass muxes are the only flops that are not scanned. Every ``scan_out`` is gated by ``scan_mode``. Every flop shifts its inverted output (the kit's scan flop has only QN), so a chain of odd length returns its input inverted.

The partition's 16 chains hold 219 to 393 flops and the block's 152 chains 219 to 831 (runs chan-r20 and top-r19). ``make scan-shift-chan`` and ``make scan-shift-top`` shift patterns through every chain of a netlist; they pass 16 of 16 and 152 of 152 chains on those routed netlists.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Functional flops take the synchronized reset synchronously, and every port acts on a reset within two edges of its domain's clock (see Resets in :doc:`interface`). No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``brst_n``
     - Clears every bclk flop of the top and of all partitions (balances, head pointers, pending work, reorder buffer, counters). It reaches each partition's cclk side through a synchronizer, where a command already presented completes its handshake before the FIFO pointers are reset. Channel port registers and the count of reads outstanding at the controller are not cleared, and the reads still owed count against the limit under Channel ports in :doc:`interface`, so new commands wait until enough of them have returned. After release the top clears its memories in 256 bclk cycles, and grants are lost until ``STATUS.ready`` is 1. Status reads give the reset state while ``brst_n`` is asserted.
   * - ``crst<N>_n``
     - Resets channel N's cclk side, port registers and outstanding count included. ``ch<N>_cmd_valid`` falls at once, without waiting for a cclk edge. However short the pulse, the bclk side then takes the channel down and drops its reads until the drain is done and the release is seen on bclk. Other channels are not affected.
   * - ``presetn``
     - Returns ``CTRL`` to its defaults, which reach bclk through the configuration handshake, and traffic goes on under them. Clears ``STATUS.saturated``. Counters on bclk keep their values, and status reads after the release return them.

To bring the block up:

#. Start ``bclk``, every ``cclk<N>`` and ``pclk`` with ``brst_n``, every ``crst<N>_n`` and ``presetn`` asserted, and ``scan_mode`` and ``scan_en`` at 0.
#. Release ``presetn`` and write ``CTRL`` (``bundle_size``, ``chan_enable``, ``bank_map``). APB accesses complete while ``brst_n`` is asserted, and the bclk side takes the written ``CTRL`` after the release of ``brst_n``, before ``STATUS.ready`` rises.
#. Release ``crst<N>_n`` of each channel whose controller is ready, and ``brst_n``, in either order.
#. Keep every ``cclk<N>`` running until ``STATUS.chan_down`` is 0 for that channel and ``STATUS.ready`` is 1.
#. Start granting.

The block relies on you for these:

- Reset controller N together with ``crst<N>_n``, so that no command issued before the reset returns after it.
- Keep ``cclk<N>`` running through a ``brst_n`` until partition N has acknowledged it. A partition whose cclk side has not acknowledged keeps its request port closed, and reads to that channel then hold up the dispatcher for every channel. To stop a channel's clock, assert ``crst<N>_n`` first. The channel then goes down and its reads are dropped.
- Let controller N take a command that is presented on its port, also while ``brst_n`` is asserted, because the partition finishes that handshake before it resets its FIFO pointers. If the controller cannot take it, assert ``crst<N>_n``.
- Return exactly four beats for every command taken, in command order, and none for a command not taken. Returns have no back-pressure.
- Configure ``CTRL`` before you grant. Grants sent while ``STATUS.ready`` is 0 are lost, and ``GRANTS_IGNORED`` counts those that Grant port in :doc:`interface` names. A change of ``bundle_size`` under traffic is allowed.
- Write ``CTRL`` again after a ``presetn`` alone, because it returns the defaults (``bundle_size`` 4, every channel enabled, ``bank_map`` 0). After a ``brst_n`` alone the bclk side takes the written ``CTRL`` again before ``STATUS.ready`` rises.
- Expect no granule for a dropped read. A channel reset or a disabled channel drops reads, and ``DROPS<N>`` counts them.
- Read all ones in ``DROPS<N>`` or ``GRANTS_IGNORED`` as at least that many events. Both counters stop there until ``brst_n``. Blocks of release 1.0 wrap to 0 instead.

Hand-off views
--------------

``make handoff`` copies the views of both levels from their routed databases into ``build/handoff/chan`` and ``build/handoff/top``, puts the hold report beside them, and writes a ``README.rst`` there that names the commit and gives each file's source and date.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - Layout with the kit's cell layouts merged in, and at the top the routed partition's layout for its eight instances. The kit's SRAM macros have no layout and stay empty cells.
   * - ``NAME.lef``
     - Abstract: outline, pins and routing blockages. The partition's leaves its M6 bands open for the top.
   * - ``NAME.v``
     - Netlist after routing.
   * - ``NAME.slow.lib``, ``NAME.typical.lib``, ``NAME.fast.lib``
     - Timing view as one cell at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), with propagated clocks and extracted wires.
   * - ``NAME.slow.spef``, ``NAME.typical.spef``, ``NAME.fast.spef``
     - Parasitics of every net.
   * - ``NAME.MODE.CORNER.sdc``
     - Constraints of each mode (``func``, ``scan``) and corner (``slow``, ``typical``, ``fast``), which stand alone.
   * - ``NAME.readback.txt``
     - The constraints read back with the netlist, SPEF and Liberty above, against the working constraints on the routed database.
   * - ``hold_report.rst``
     - Hold report of both levels (see below).

Each Liberty view is written in a router session of its own, with one corner's libraries loaded, from the level's functional constraints with the ``set_driving_cell`` lines removed, since a view would otherwise count the driver into every arc. The partition's view also gives ``crst_n`` an arrival on cclk and leaves ``scan_en`` and ``scan_mode`` free, so that it carries the shift arcs as well. The top's view reads each partition by the partition's view of the same corner. It holds ``scan_mode`` and ``scan_en`` at 0 and carries functional arcs only, so you time scan mode at the chip against the 50% budgets above.

The kit has one set of extraction rules, so the three SPEF files of a level are one extraction written under each corner's name, and the corners differ in their cell libraries alone. The kit's SRAM and register-file macros have a typical view only, which the constraints derate by 10% at every corner. Every figure in the views that rests on a macro is therefore an estimate, and so is every arc of the top's views through a partition.

The working constraints in ``constraints/`` set each port delay from the layout's mean clock arrival at the port registers, through ``at_mean_arrival`` in the ``sdc.tcl`` of the sign-off installation. The handed-over constraints need neither. They are written back from the working ones on the routed level, one corner at a time, with each port delay set against the register clock pin whose arrival lies nearest that mean (``-reference_pin``). That pin differs between corners, and with it the clock path that it shares with a port's register, so each corner has its own file. Times are in ps and loads in fF. ``make handoff`` reads every file back with the handed-over netlist, SPEF and Liberty in a session that sources nothing else, and compares the slack at every timed endpoint with the working constraints on the routed database. It fails on a difference above 0.5 ps, and writes the comparison to ``NAME.readback.txt``.

Hold report
-----------

``make hold-report``, which ``make signoff`` runs, writes ``build/report/hold_report.rst``. ``make handoff`` copies it to ``build/handoff``, and builds it first if it is missing or older than the routed databases. It gives each level's hold-buffer area against its budget and the worst hold slack for each clock pair in each mode at both corners. On the layouts of runs chan-r20 and top-r19, hold buffers take 4.43% of the partition's standard-cell area against its 8% and 2.33% of the top's against its 10%.
