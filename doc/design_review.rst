Design review
=============

The plan was reviewed before design work against the requirements and the plan alone. Each finding below was shown with a concrete failing case, and the plan was changed before the RTL was written. Changes to the architecture made later were reviewed the same way and are listed after R9.

Bench runs are named by their plusarg. ``top`` is ``dqb_top_tb`` and ``chan`` is ``dqb_chan_tb``, so ``top test=workload`` is the top testbench run with ``+test=workload``. The Murphi models are described in :doc:`models`.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A grant arrives in every cycle (64 bytes, round robin over eight queues, ``bundle_size`` 1). Every pass of the balance pipeline carries a grant, so no debit is ever applied, no read is issued, ``out_valid`` stays 0 and the balances saturate. In general the output was limited to ``bundle_size`` times the share of cycles without a grant.
     - high
     - A pick issues its reads at once and marks the queue pending. The debit rides the queue's next grant pass, or takes a free cycle from the debit queue of the queue's balance lane. As built, the debit queue is searched by queue number, so a debit that a grant pass has taken is removed at once and never uses a cycle of its own.
     - credit model, ``top test=grant_every_cycle``
   * - R2
     - Grants of q5 +100, q9 +50 and q5 +30 arrive on consecutive cycles. The second pass of q5 reads the balance before the first has written it, and the forwarding register then holds q9, so q5 ends at 30 instead of 130. A debit followed two cycles later by a grant to the same queue is lost the same way.
     - high
     - The add stage forwards from all three younger passes whose writes have not reached the memory, matched on the full queue number, newest first. A read of the register file in the cycle of a write to the same word returns the old word.
     - credit model (same-queue passes 1, 2 and 3 cycles apart), ``top test=forwarding``
   * - R3
     - The second level of the pick still sees a queue's eligible bit in the cycle after it was cleared and picks the queue twice. A grant's write-back that read the balance before the debit sets the bit again. Two bundles are read against one bundle's credit and the balance wraps below 0.
     - high
     - A 1,024-bit pending map masks the pick. Only the debit pass clears it, and a grant's write-back never re-arms a pending queue. The pick also masks the queues held in its own stage registers. An assertion checks that no debit takes a balance below 0.
     - credit model, assertion in RTL and both benches, ``top test=single_queue``
   * - R4
     - Head pointers are in single-port macros and every bundle reads and writes one. With ``bundle_size`` 1 and every active queue in one macro the output is 0.5 granule per cycle.
     - medium
     - Head pointers are interleaved over the four macros by q[1:0]. The throughput target is stated for ``bundle_size`` of 2 or more, and the limit is stated in the specification.
     - ``top test=same_macro`` measures the limit, ``top test=workload`` the target
   * - R5
     - One hot queue is picked again only after its debit, about every 6 to 7 cycles, so one queue at ``bundle_size`` 4 gives at most 0.57 to 0.67 granule per cycle. As built the re-pick time is 8 cycles, and one queue at size 4 gives 0.5.
     - medium
     - None in the design, because the bound follows from allowing one debit in flight per queue. The specification states the condition: eligible queues whose bundles add up to 8 or more within the re-pick time.
     - ``top test=single_queue`` measures the rate against the bound
   * - R6
     - ``brst_n`` cleared the cclk port registers asynchronously. A command presented with ``cmd_valid`` 1 is withdrawn just before the controller's edge, which may still take it while the outstanding count misses it. Its beats are then labelled with the first new tag, every later granule of the channel is shifted, and the return FIFO can overflow.
     - high
     - ``brst_n`` reaches the cclk side only through a synchronizer and acts on a cclk edge. A presented command completes its handshake and is counted, and then the FIFO pointers are reset. Port registers and the outstanding count are reset only by ``crst_n``, and the discard counts the beats still owed for the reads outstanding at the controller.
     - ``chan test=brst_wait``, ``chan test=brst_returns``, ``top test=brst_wait``, each checking every later granule
   * - R7
     - A change of ``bundle_size``, by APB or by ``presetn`` returning the default, acts on eligible bits set under the old size. Going from 1 to 4, queue 7 with 100 bytes is picked for 256 bytes before the sweep reaches it, and the balance wraps.
     - high
     - Every eligible bit is cleared in the cycle the new size takes effect. The size is latched with each pick, and each queue is evaluated again at its next pass or by the sweep.
     - ``top test=bundle_change``, by APB and by ``presetn``, checking that credit is conserved
   * - R8
     - A one-cycle ``crst4_n`` pulse with 32 tags in the tag FIFO is seen on bclk for about three cycles, so three tags are dropped and 29 stale ones stay. The next return is written to a stale slot, the new slot never completes, and the output stops.
     - high
     - On any channel reset the bclk side drops every tag up to the tag FIFO's write pointer and every queued or arriving request, and holds both FIFOs in reset until the drain is done and ``crst_n`` is released.
     - tag-order model with a channel reset, ``chan test=crst_pulse`` and ``top test=crst_pulse``, each with a request in the first cycle after the channel comes up, and ``top test=resets``, which resets every channel alone under traffic
   * - R9
     - The top's tree was to balance its own registers to the partition pins. Partition leaves then lag the top's registers by a partition's insertion (160 to 350 ps), beyond the 100 ps skew on bclk over the hierarchy. A bclk scan mux in each partition would also put top and partition registers on different trees in scan mode.
     - high
     - The top's registers are balanced to the partitions' leaves, using each partition's clock latency from its timing view. bclk is muxed with ``scan_clk`` once at the top's root, and partitions mux only cclk. A claimed cap of about 317 ps on insertion from the 45% output budget does not hold, because port budgets count from the mean clock arrival at the port registers.
     - ``make flat-timing`` and ``make clock-report``, bclk and scan_clk over all levels in both modes: 60.8 ps and 82.5 ps of skew, 554.1 ps and 563.7 ps from the root (runs top-r19 and clean-1)
   * - R10
     - Every queue's head pointer started at 0 after ``brst_n``, so all queues read the same addresses and delivered each other's data.
     - high
     - Queue q's pointer starts in its own region at ``(q << 24) | (q[6:0] << 6)``, so that queues starting together also fall on different channels and banks. It advances in address bits 23:6 and wraps inside the queue's own 16 MB region, and bits 33:24 never change.
     - ``top test=workload`` and ``top test=hot_queue``, with channel models whose data is derived from the address and a reference model that checks each granule's queue and address
   * - R11
     - Grants to one queue in every cycle left no free cycle, so the debit FIFO filled with other queues' debits, picks stopped, and reads of every queue stopped.
     - high
     - Fixed in the credit design by balance lanes per macro, each with its own debit FIFO, and by merging consecutive grants to one queue, as given in :doc:`credit`.
     - credit model, ``top test=hot_queue``
   * - R12
     - After ``brst_n`` a partition's bclk side could restart before its cclk side had reset the FIFO pointers. Stale beats were then read out with tag 0.
     - high
     - The cclk side acknowledges its pointer reset through a synchronizer, and the bclk side keeps ``req_ready`` at 0 until the acknowledge arrives, unless ``crst_n`` has taken the channel down.
     - tag-order model, ``chan test=brst_wait`` with a slow cclk, ``chan test=brst_returns`` and ``top test=brst_wait``, each with a request in the first cycle ``req_ready`` is 1 and the first return taken at once
   * - R13
     - Grants in every cycle to different queues of one balance macro (queues 256m to 256m+255) leave that macro's lane no free cycle. Debits of the lane's other queues wait, its debit queue fills and picks of queues in that lane stop until the grants pause.
     - medium
     - None in the design: each lane has one write port a cycle, and a grant never waits. The specification states the limit, and :doc:`credit` gives its measured rate.
     - ``top test=grant_every_cycle`` drives grants into one lane every cycle while other queues of the lane hold credit, and checks credit and order; no run holds the rate to a figure
   * - R14
     - In scan mode the top fed each partition's ``scan_clk`` pin straight from the port, while the partition's ``bclk`` pin hangs at the end of the top's bclk tree (375 ps in run ``top-r1``). The partition's cclk registers then ran about 350 ps ahead of its bclk registers and of the top's, so every scan capture path from the cclk side to the bclk side needed that much hold delay, and the channel ports sat far from the mean arrival of the tester's clock.
     - high
     - The top drives every partition's ``scan_clk`` pin from the muxed bclk root, so that in scan mode the cclk trees hang on the bclk tree.
     - flat timing in scan mode (``make flat-timing``) and the scan-mode arrivals of ``make clock-report``; ``top test=scan_clock`` runs every partition's channel side from the muxed bclk root in RTL
   * - R15
     - The top sees a partition as one cell and times its channel ports from the clock at the ``cclk<N>`` pin, while the partition timed them from its registers' mean arrival, 186 ps later. Outputs that met the partition's 45% by 150 ps missed the top's by 128 ps (run ``top-r2``), and inputs took about 120 ps of hold buffers at the top's fast corner.
     - high
     - Each channel port's budget is split between the levels in the specification's Channel port budgets table, and the partition's constraints hold it to its share for maximum and minimum delay, so that the partition alone repairs its channel inputs' hold. The channel clock's mux drives the partition's pin straight, the partition's cclk tree is built by hand, and the port buffers stand in rows laid under the partitions.
     - runs ``top-r3``, ``top-r5`` and ``top-r11`` (``runs/ports.rst``); the top's sign-off; ``make flat-timing``
   * - R16
     - The channel clock's scan mux moves from the partition to the top, beside each ``cclk<N>`` port, so that one partition view serves both modes. Fed from the top's muxed bclk root, a partition's ``cclk`` pin would see scan_clk at the root's time plus the wire to its mux, while its ``bclk`` pin waits for the end of the top's bclk tree. With the partition's cclk tree cut to about 90 ps against its bclk tree's 230 ps, its cclk registers would run from 60 ps behind to 300 ps ahead of its bclk registers, differently in each partition, and the partition's own scan-mode sign-off, which puts both pins at one arrival, would not see the hold misses on its cclk to bclk capture paths.
     - high
     - Each mux's scan input hangs on the leaf net of its partition's ``bclk`` pin behind a chain of delay cells, so the ``cclk`` pin sees scan_clk about as much later than the ``bclk`` pin as the partition's bclk tree is longer than its cclk tree. Five cells made it too late (channel inputs took hold buffers in scan mode, run top-r11), three left the cclk registers 105 ps after the top's earliest (run top-r12); two cells put them level (run top-r13). The partition's scan-mode constraints put both pins at one arrival, so its own sign-off repairs its cclk to bclk paths for the whole difference of its trees; the paths between its trees at the top's arrivals are timed by flat timing in scan mode.
     - partition sign-off in mode ``scan``; scan-mode arrivals at each partition's pins in ``make clock-report``; ``make flat-timing`` in scan mode; ``top test=scan_clock``, which moves traffic through every channel clock mux on scan_clk alone
   * - R17
     - With ``scan_en`` and ``scan_mode`` free in the partition's timing view, the view carries setup and hold checks on the partitions' ``scan_in`` pins in functional mode too, which no case analysis on ``scan_en`` removes.
     - medium
     - None needed: in functional mode the top holds its ``scan_in`` ports at 0 by case analysis, and the partitions' ``scan_in`` pins hang on those ports only, so no check on them is timed.
     - sign-off ``constrained`` in mode ``func``; the flow's check for untimed endpoints
   * - R18
     - The channel ports look unbounded in the top's scan mode, since their delays refer to ``cclk<N>``, which the new mux stops.
     - medium
     - None needed: the top's scan-mode constraints put every data port, the channel ports included, on scan_clk at 50%. The unbounded crossings of run ``top-s2`` came from ``cclk<N>`` reaching the partitions' channel registers through their views, which the mux at the top now prevents.
     - sign-off ``constrained`` in mode ``scan``
   * - R19
     - The budget table splits the outputs' 45% of cclk between the levels, but 45% is the controller's share; the block's is the other 55%.
     - low
     - None needed: the table splits the block's 55% (458.3 ps less the 25 ps uncertainty) and 50% of cclk, as the partition's constraints do.
     - Channel port budgets in :doc:`specification`
   * - R20
     - The specification and the interface document still describe the partition's own cclk mux and its ``scan_clk`` pin.
     - low
     - Both documents describe the mux at the top, the partition without a ``scan_clk`` pin, and the port budgets from the pin.
     - :doc:`specification`, :doc:`interface`
   * - R21
     - ``CTRL`` holds ``bundle_size`` 3, channel 5 disabled and ``bank_map`` 2 when ``brst_n`` alone is pulsed under traffic. The bclk copy of the configuration returns to its defaults, while ``CTRL``, which only ``presetn`` resets, still reads the written values. Grants after ``STATUS.ready`` would then be picked in bundles of 4, issued to channel 5 and placed in banks by ``addr[12:9]`` until a handshake round brought the word back.
     - high
     - None needed: the configuration handshake runs its rounds back to back, so the bclk side takes the word again within a few pclk cycles of the release, well inside the 256-cycle memory clear that keeps ``STATUS.ready`` at 0.
     - ``top test=resets``, which reads ``CTRL`` back after ``STATUS.ready`` and checks the read counts at that size, that channel 5 takes no command, and that each channel spaces 32 reads of one ``bank_map`` 2 bank by the bank cycle
   * - R22
     - A ``crst4_n`` pulse of 0.25 ns comes while four reads are outstanding at the controller. If the controller is not reset with the channel, their late beats arrive after the pulse, the cleared outstanding count lets them into the return FIFO, and they are delivered under the tags of the first reads issued after the channel comes up.
     - high
     - None in the design: the specification requires ``crst<N>_n`` to reset the channel's controller too. Both benches assert that no beat reaches a channel port without a command taken since that channel's last reset, and check that no beat (partition) or granule (top) of a read that the reset cut short appears once the channel is up.
     - assertion ``late_beat`` in both benches, with sub-cycle pulses in ``chan test=first_access``, ``chan test=random`` and ``top test=resets``
   * - R23
     - Channel 2 is disabled in mid-traffic while its controller holds commands and its bank queues hold reads. A read already issued that is then dropped loses its granule, and a queued read issued after the disable breaks the rule that a disabled channel issues no new commands.
     - medium
     - None needed: the bank queues drop their reads while ``cfg_enable`` is 0, and commands already in the command FIFO are issued and return. The benches check each outcome, and ``DROPS<N>`` against the reads that gave no granule.
     - ``chan test=disable`` and ``top test=crst_pulse``, where the scoreboard fails on any dropped read whose command the controller took with no channel reset since
   * - R24
     - A partition's controller takes every command at once and returns each read 1,500 cclk cycles after its command. 32 reads are issued and taken, so the controller owes 32, and ``brst_n`` is pulsed for 4 bclk cycles. The bclk side comes up about 20 ns after the release with an empty tag FIFO and issues 32 more reads at once, so the controller owes 64, beyond the 32 that the return FIFO holds. The 6-bit count of reads owed then reads 0, a second ``brst_n`` discards nothing, and the first read after it returns the data of the very first read.
     - high
     - The cclk side lets the next command out of the command FIFO only while the controller owes fewer than 32 reads, counting the reads from before a ``brst_n``, which are discarded as they return. New commands wait in the command FIFO, so the controller never owes more than 32 reads and a second ``brst_n`` discards exactly the reads still owed.
     - ``chan test=owed_reads``
   * - R25
     - ``brst_n`` is asserted between two bclk edges while granules are presented and ``out_ready`` is 1. The reorder buffer and its output stage take their reset from a leaf of the reset tree, three flops behind the synchronizer, so ``out_valid`` stays 1 up to the fourth edge and the packer takes a granule at each edge. After a pulse of one to three cycles the granule taken at the fourth edge, of a read issued before the reset, leaves after the release. Grants and every partition's ``req_ready`` lag the reset the same way.
     - high
     - The tree gives each destination a hold, the AND of its root, branch and leaf flops, which falls at the first bclk edge after the synchronizer asserts and rises with the leaf. It gates ``out_valid``, the reorder buffer's take of ``out_ready`` and the credit accumulator's grant input, and drives each partition's ``brst_n`` pin. A partition's hold also takes a reset synchronizer of its own beside the partition, which asserts with ``brst_n``, so the pin falls at once and the partition's registered ``req_ready`` is 0 from the first edge. From the second edge after the assertion no granule, request or grant is taken until the block's reset is released, and a grant taken at the first edge is cleared by the reset.
     - ``top test=brst_output``

The review also recomputed these figures and found no fault:

- partition area, 3,442 um2 at 52% in 115 x 58 um
- width of the row of partitions and of the die
- pin counts on each edge of the top and of the partition
- the scan bit ranges of the top and the eight partitions
- tracks for the request and return links at the busiest cut west of the ROB, 378 wires against 302 free M6 tracks over a partition and 728 in the link strip
- the IR-drop split, 12.6 mV for the top and 6.3 mV in a partition at 0.63 V
- the return latency, 14 cycles with the lane-select register, against 16
- ROB bank occupancy at one granule per cycle, each bank busy about half its cycles (a read every fourth cycle and, on average, a write every fourth)
- the return space reserved by 32 tag FIFO entries against 128 return FIFO beats
