Interface
=========

This document gives what you see at the ports and registers of the dequeue batcher, at both levels. A testbench written from it, with the throughput conditions in the specification, can check every output of the block.

Conventions
-----------

Every handshake is valid/ready: a transfer happens on a rising clock edge where both are 1. Once valid is 1 the source holds its data until the transfer. Ports without ready (grants, channel read return) transfer on every edge where valid is 1. Widths are in bits, amounts in bytes, and addresses are byte addresses of 34 bits. A read is always 64 bytes long and 64-byte aligned, so a read address has bits 5:0 at 0. A granule is the 512 bits of one read.

Top level (``dqb_top``)
-----------------------

Clocks and resets
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``bclk``
     - in
     - 1
     - Buffer clock, 1.2 GHz. Clocks the grant, output and every partition's request and return side.
   * - ``brst_n``
     - in
     - 1
     - Block reset, active low, asserted asynchronously, released through a synchronizer on bclk.
   * - ``cclk0`` .. ``cclk7``
     - in
     - 1
     - Channel clocks, 1.2 GHz nominal, asynchronous to bclk and to each other.
   * - ``crst0_n`` .. ``crst7_n``
     - in
     - 1
     - Channel resets, active low, asserted asynchronously.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low.
   * - ``scan_clk``
     - in
     - 1
     - Scan clock, 100 MHz. Replaces every clock when ``scan_mode`` is 1.
   * - ``scan_mode``
     - in
     - 1
     - 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - Shift enable. 0 in functional operation.
   * - ``scan_in[151:0]``, ``scan_out[151:0]``
     - in, out
     - 152
     - Scan chains. Bits 23:0 are the top's own chains, bits 24+16N to 39+16N those of partition N. ``scan_out`` has no function when ``scan_mode`` is 0.

Grant port (bclk, west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``grant_valid``
     - 1
     - A grant in this cycle.
   * - ``grant_queue[9:0]``
     - 10
     - Queue number, 0 to 1,023.
   * - ``grant_amount[15:0]``
     - 16
     - Credit in bytes. 0 is legal and changes nothing.

There is no ready. A grant is accepted in every cycle while the block is out of reset, grants to one queue on consecutive cycles included. ``GRANTS_IGNORED`` counts the grants from the 6th bclk cycle after ``brst_n`` is released until ``STATUS.ready`` is 1. Grants while ``brst_n`` is asserted, and before that cycle, are lost and not counted.

Output port (bclk, north edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``out_valid``
     - out
     - 1
     - A granule is presented.
   * - ``out_ready``
     - in
     - 1
     - The cell packer takes it.
   * - ``out_data[511:0]``
     - out
     - 512
     - The granule. Bits ``128*b+127:128*b`` hold beat ``b`` of the read, so bytes ``16*b`` to ``16*b+15`` of the 64.

Granules leave in the order in which their reads were issued (the order of ROB slots). A read that was dropped produces no granule and does not hold up later ones.

APB port (pclk, west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out, following AMBA APB without ``pprot`` and ``pstrb``. Once the APB side is out of reset, ``apb_pready`` is 1 in every access phase (no wait states). An access to an address not in the register map, or with ``apb_paddr[1:0]`` not 0, completes with ``apb_pslverr`` = 1, reads 0 and writes nothing. A write to a read-only register is ignored without an error. ``apb_pready`` is 0 while ``presetn`` is asserted and at the first three rising pclk edges after its release, while the reset synchronizer releases, so the first access after ``presetn`` completes at the fourth rising edge at the earliest. Accesses complete while ``brst_n`` is asserted.

Channel ports (cclk<N>, south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

One per pseudo-channel N = 0 to 7, under partition N. The pins are placed from west to east in this order, which is the controller's:

.. list-table::
   :header-rows: 1

   * - order
     - port
     - dir
     - width
     - description
   * - 1
     - ``cclk<N>``
     - in
     - 1
     - Channel clock.
   * - 2
     - ``crst<N>_n``
     - in
     - 1
     - Channel reset.
   * - 3
     - ``ch<N>_cmd_valid``
     - out
     - 1
     - A read command is presented.
   * - 4
     - ``ch<N>_cmd_ready``
     - in
     - 1
     - The controller takes it.
   * - 5
     - ``ch<N>_cmd_data[33:0]``
     - out
     - 34
     - Read address, bit 0 first.
   * - 6
     - ``ch<N>_rd_valid``
     - in
     - 1
     - A return beat is present.
   * - 7
     - ``ch<N>_rd_data[127:0]``
     - in
     - 128
     - Return beat, bit 0 first.

The controller returns every accepted command as exactly four beats, beats 0 to 3 in order, and the reads in the order of their commands. Beats may have gaps between them. There is no back-pressure on the return. The partition presents the next command only while the controller owes it fewer than 32 reads, which is what its return FIFO can hold (128 beats). Reads taken before a ``brst_n`` count until they have returned, so the controller never owes more than 32 reads, old and new together. A partition presents at most one command every four cclk cycles: after a command transfer, ``cmd_valid`` stays 0 for at least three cclk cycles.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - [3:0] ``bundle_size``, reads per bundle, 1 to 8, default 4. A write of 0 is stored as 1, and of 9 to 15 as 8. [15:8] ``chan_enable``, one bit a channel, default 0xFF. [17:16] ``bank_map``, default 0.
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - [0] ``ready``: the block is out of reset and its memories are cleared. [1] ``saturated``: a grant would have taken a balance past 2^24 - 1, and its excess was lost (sticky, write 1 to clear). [15:8] ``chan_down``, one bit a channel that is down.
   * - 0x008
     - ``GRANTS_IGNORED``
     - RO
     - [31:0] grants lost after ``brst_n``, counted as given under Grant port. Holds at 0xFFFF_FFFF. Cleared by ``brst_n`` only.
   * - 0x010 + 4N
     - ``DROPS<N>``
     - RO
     - [15:0] reads of channel N completed as dropped. Holds at 0xFFFF. Cleared by ``brst_n`` only.

``GRANTS_IGNORED`` and ``DROPS<N>`` count every event exactly up to all ones and then stop there until ``brst_n``, so a counter that reads all ones means at least that many events. Release 1.0 let both wrap to 0, where a channel that had dropped 65,536 reads read as healthy again.

Fields not named read as 0 and ignore writes. Registers are held on pclk. ``CTRL`` reaches bclk, and ``STATUS``, ``GRANTS_IGNORED`` and ``DROPS<N>`` come back from it, through a request and acknowledge handshake that carries each as one word. A ``CTRL`` write, and a write of 1 to ``saturated``, take effect on bclk within 8 pclk cycles of the write's last APB cycle. A saturation after a clear has taken effect sets ``saturated`` again. A status register read gives a copy taken on bclk at most 8 pclk cycles before the read. A write of ``CTRL`` while the handshake is busy is carried in its next round, and the last value written wins.

The handshake and its copies of the status are reset with the block, by ``brst_n``, and not by ``presetn``. While ``brst_n`` is asserted a status read gives the bclk side's reset state: ``ready`` 0, ``saturated`` 0, ``chan_down`` all ones, and ``GRANTS_IGNORED`` and ``DROPS<N>`` 0. A ``CTRL`` write made then takes effect after the release, before ``STATUS.ready`` rises.

Bank mapping
^^^^^^^^^^^^

``bank_map`` selects which address bits give the bank (16 banks) inside a channel. The channel is always address bits 8:6.

.. list-table::
   :header-rows: 1

   * - ``bank_map``
     - bank
   * - 0
     - ``addr[12:9]``
   * - 1
     - ``addr[13:10]``
   * - 2
     - ``addr[14:11]``
   * - 3
     - ``addr[12:9] ^ addr[16:13]``

Credit and reads
^^^^^^^^^^^^^^^^

Each queue q has a byte balance of 24 bits and a head pointer. After ``brst_n`` every balance is 0 and queue q's head pointer is ``(q << 24) | (q[6:0] << 6)``: queue q owns the 16 MB region whose address bits 33:24 equal q, and starts at granule q[6:0] of it. The start offset puts queues that start together on different channels (address bits 8:6) and banks.

- A grant adds its amount to the queue's balance. A balance that would pass 2^24 - 1 stays at 2^24 - 1 and sets ``saturated``. The excess credit is lost.
- A queue is eligible when its balance is at least ``bundle_size`` x 64 bytes. The bundle former picks eligible queues in round-robin order, over groups of 32 queues and within each group, and never picks a queue again before the debit of its last pick has been applied.
- A pick issues ``bundle_size`` reads (the size is taken at the pick) at consecutive 64-byte addresses from the head pointer, and lowers the balance by ``bundle_size`` x 64. The head pointer advances by that much. Address bits 23:6 wrap within the queue's region, and bits 33:24 never change.
- Each read takes the next ROB slot, 0 to 1,023 in turn, as its tag. Reads are not issued while all 1,024 slots are in use. A slot is free again once its granule has left its bank for the output stages, which hold up to six granules.
- No debit takes a balance below 0. Credit is conserved: once traffic stops, every queue's balance equals the sum of its grants less 64 bytes per read issued to it, unless ``saturated`` was set.
- A change of ``bundle_size`` applies to picks made after it takes effect. A queue whose balance no longer covers the new size is not picked. Reads already issued are not affected.

Which eligible queue is picked first, and how reads of different queues interleave, is free. Within one queue the reads are issued, and their granules leave, in address order.

Channels and drops
^^^^^^^^^^^^^^^^^^

A read goes to the partition of channel ``addr[8:6]``. The partition places it in the queue of its bank, issues it to the controller when that bank is ready (16 bclk cycles after the bank's previous command was issued), first the ready bank whose head has waited longest at the front of its queue, and labels the returning beats with its tag.

A read is dropped, completing its ROB slot without data, when its channel is disabled (``chan_enable`` bit 0) or down at the time it reaches the partition or while it waits in a bank queue, and when a channel reset takes its command or its return away (see Resets). Each dropped read counts once in ``DROPS<N>``. A disabled channel issues no new commands. Commands already issued return and deliver their granules.

Resets
^^^^^^

All functional flip-flops take their reset synchronously from a per-domain synchronizer, whose assertion is asynchronous, so every port acts on a reset within two edges of its domain's clock. The reset handshake between a partition's bclk and cclk sides assumes that cclk runs at more than a third of the bclk frequency (above about 400 MHz).

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``brst_n``
     - Clears every bclk flip-flop of the top and of all partitions: balances, head pointers, pending work, ROB, counters. Call the first rising bclk edge after the assertion edge 1. From edge 2 on, ``out_valid`` and every partition's ``req_ready`` are 0 and no grant is taken, until the block's reset is released. A grant at edge 1 may still be taken, and the reset then clears it. Each partition's cclk side sees ``brst_n`` through a synchronizer: a command already presented on the channel port stays presented until the controller takes it, and is counted as outstanding. Then the cclk side resets its FIFO pointers and acknowledges. The count of reads owed by the controller is kept. The cclk side discards every beat still owed for those reads as it arrives (four beats a read, less those already received), and writes only the beats of later reads into the return FIFO, so a second ``brst_n`` discards exactly the reads still owed. The bclk side of a partition keeps ``req_ready`` at 0 until that acknowledge arrives, unless ``crst_n`` has taken the channel down, and then issues again while reads from before the reset may still be owed. Its new commands wait in the command FIFO until the controller owes fewer reads than the limit under Channel ports. After release the top clears its balance and head-pointer memories in 256 bclk cycles. Until the clear is done the block is in reset and ``STATUS.ready`` is 0.
   * - ``crst<N>_n``
     - Resets channel N's cclk side, port registers and outstanding count included, and must also reset the channel's controller, so that no command issued before the reset returns after it. The cclk side stays in reset from the assertion until the bclk side has drained and come up again after that same reset. ``ch<N>_cmd_valid`` falls as soon as ``crst<N>_n`` is asserted, without waiting for a cclk edge, so the controller never takes a command that the partition no longer counts. However short the pulse, the bclk side then takes the channel down: every read in its tag FIFO, its bank queues and every read that arrives complete as dropped, and both FIFOs stay in reset until that drain is done and ``crst<N>_n`` has been released and seen on bclk. Then the channel comes up and issues again. While it is down ``cmd_valid`` is 0, ``rd_valid`` is ignored, and ``STATUS.chan_down`` bit N is 1. Other channels are not affected. A read whose return the reset cuts short may have delivered some of its beats before its drop. Those beats carry the read's tag, and the ROB discards them when the drop completes the slot. A ``crst<N>_n`` pulse that lies wholly inside a ``brst_n`` pulse is not seen on bclk, which is harmless because the reset handshake follows ``brst_n`` anyway.
   * - ``presetn``
     - Returns ``CTRL`` to its defaults, which the next rounds of the handshake carry to bclk, and traffic goes on under them. Clears ``STATUS.saturated``. Counters on bclk are not cleared, and their copies on pclk are kept, so a status read in the first access after the release returns the current counts, with ``ready`` as it is on bclk.

A transfer in the first cycle after a reset ends is accepted, on every port, as soon as the logic behind the port is out of reset: grants once ``STATUS.ready`` is 1, commands on the channel port once the channel is up and the controller owes fewer reads than the limit under Channel ports, APB accesses once ``apb_pready`` is 1 (see APB port).

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Grants to one queue on consecutive cycles
     - Every grant is added. The balance is the sum, as if the grants came far apart.
   * - A grant and a debit of one queue in the same or adjacent cycles
     - Both are applied. The order is free; saturation is judged on the result of each addition.
   * - Grants or debits of the two queues that share a balance word (q and q ^ 1)
     - Each queue's half is written alone. Neither changes the other.
   * - Two partitions return beats to one ROB bank in one cycle
     - Both are written, in either order. Each lane has two write ports, so with k partitions on one bank the last write waits about k - 1 cycles, one more where a write meets the read-out, and a partition sees ``ret_ready`` at 0 only once the top's input buffer for it is full.
   * - A ROB read-out and a return write to one bank in one cycle
     - The read-out goes first. The write waits a cycle.
   * - A read to a channel that is down or disabled
     - It completes as dropped and counts in ``DROPS<N>``. Later reads of other channels are not held up by it.
   * - A change of ``bundle_size`` while picks are being made
     - Picks made before it takes effect keep the old size; picks after it use the new one.

Channel partition (``dqb_chan``)
--------------------------------

The partition's ports are those of one channel and the links to the top. All ports but the channel port are on bclk.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``bclk``, ``brst_n``
     - in
     - 1
     - Buffer clock (already muxed with ``scan_clk`` at the top) and the block reset, synchronous to bclk from the top's reset tree.
   * - ``cclk``, ``crst_n``
     - in
     - 1
     - Channel clock (already muxed with ``scan_clk`` at the top) and channel reset, as ``cclk<N>`` and ``crst<N>_n``.
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[33:0]``, ``rd_valid``, ``rd_data[127:0]``
     - 
     - 
     - The channel port, as at the top, on cclk.
   * - ``req_valid``, ``req_ready``, ``req_addr[33:0]``, ``req_tag[9:0]``
     - in, out, in, in
     - 
     - Read requests from the dispatcher.
   * - ``ret_valid``, ``ret_ready``
     - out, in
     - 1
     - Return handshake.
   * - ``ret_data[127:0]``
     - out
     - 128
     - A beat of a read. Free while ``ret_valid`` is 0: it can change then, for example to a stale beat as the last waiting beat leaves.
   * - ``ret_tag[9:0]``, ``ret_beat[1:0]``
     - out
     - 12
     - The read's ROB slot and the beat number. Free while ``ret_valid`` is 0, as ``ret_data``.
   * - ``ret_drop``
     - out
     - 1
     - The read with this tag is dropped. Sent once per dropped read, with ``ret_beat`` 0 and ``ret_data`` 0. It is 0 while ``ret_valid`` is 0.
   * - ``cfg_enable``
     - in
     - 1
     - The channel's ``chan_enable`` bit.
   * - ``cfg_bank_map[1:0]``
     - in
     - 2
     - ``bank_map``.
   * - ``sts_down``
     - out
     - 1
     - The channel is down (reset, drain, or waiting for the cclk side's reset acknowledge).
   * - ``sts_drop_count[15:0]``
     - out
     - 16
     - Reads completed as dropped since ``brst_n``, holding at 0xFFFF (release 1.0 wrapped).
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - As at the top. The partition has no ``scan_clk`` pin: in scan mode its ``bclk`` and ``cclk`` pins carry the scan clock.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - The partition's 16 chains.

Returns of issued reads leave in issue order, four beats each, except a read whose return a channel reset cuts short, which can leave fewer beats and then its drop. Drops may come before, between or after them in any order. ``req_ready`` is 0 while ``brst_n`` is asserted and until the cclk side has acknowledged its reset, unless ``crst_n`` has taken the channel down. ``req_ready`` is also 0 while the two-entry request buffer is full. The buffer passes reads to their bank queues in arrival order, and its oldest read waits there while its bank queue is full. ``cfg_enable`` and ``cfg_bank_map`` may change at any time and act on requests that arrive after the change.
