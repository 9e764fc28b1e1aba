Specification
=============

The dequeue batcher (``dqb_top``) turns per-queue credit grants from the router's scheduler into 64-byte reads of the deep buffer, spreads the reads over eight HBM3 pseudo-channels, and hands the returned data to the cell packer in the order in which the reads were issued. It serves 1,024 virtual output queues and eight 32-bit pseudo-channels at 4.8 Gb/s, and it delivers one 512-bit granule per bclk cycle. The router has two HBM3 stacks and carries eight of these blocks.

The block is built in the ASAP7 kit as one top level and eight copies of one hardened channel partition (``dqb_chan``, instances ``u_chan0`` to ``u_chan7``). What you see at the ports and registers is specified in :doc:`interface`. The credit accumulator and bundle former are described cycle by cycle in :doc:`credit`, and the Murphi models that check the tag order and the credit pipeline in :doc:`models`. Figures called estimates below rest on the plan or on the typical-only SRAM views, and the run that measures them replaces them in the run table.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells
     - SRAMs
   * - top
     - ``dqb_top``
     - 1
     - 69,000 (planned 18,000, corrected at RTL freeze)
     - 24
   * - partition
     - ``dqb_chan``
     - 8 (``u_chan0`` to ``u_chan7``)
     - 24,000 each (23,321 at ``BANK_QUEUE_DEPTH`` 6)
     - 2 each

The top's planned 18,000 cells were an estimate made before any unit was written. At RTL freeze the synthesized units gave about 69,000, and the plan was corrected to that figure, with nothing padded or cut. The sign-off ceiling is twice the corrected figure. The cells of each unit, as synthesis counts them with its buffers (``build/top/1_synth.counts`` of the RTL at commit e0e262f):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - what sets the size
   * - reorder buffer with the output stage (``u_rob``)
     - 32,880
     - 9,337
     - done and dropped bits for 1,024 slots, per-lane write arbitration over eight inputs, the 512-bit output with its two entries, and the register in front of each of the 16 banks
   * - credit accumulator (``u_credit``)
     - 13,533
     - 3,350
     - the eligibility bitmap of 1,024 bits, the pending map, four balance lanes with forwarding from three passes, and the debit FIFOs
   * - bundle former (``u_bundle``)
     - 6,160
     - 841
     - the two-level pick over 32 groups of 32 and the bundle queue of eight head pointers
   * - dispatcher and request links (``u_dispatch``)
     - 4,738
     - 1,662
     - register slices with two-entry skid buffers to each partition
   * - return links (``gen_return``)
     - 7,550
     - 3,420
     - register slices of 141 bits from each partition to the reorder buffer, more for the far channels
   * - APB and configuration (``u_apb``, ``u_cfg_sync``, ``gen_span``)
     - 1,873
     - 706
     - the configuration and status words, their handshake across pclk and bclk, and the slices that carry them to the partitions
   * - clock muxes, reset synchronizers and reset tree
     - 68
     - 31
     - 
   * - top-level glue
     - 2,723
     - 0
     - gates that synthesis left outside the units
   * - total
     - 69,525
     - 19,347
     - 

Top units:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``dqb_apb``
     - pclk
     - APB slave with the configuration (bank mapping, channel enables, bundle size), status and counters
   * - ``dqb_cfg_sync``
     - pclk and bclk
     - Carries the configuration to bclk as one word by request and acknowledge, and the status back. Its rounds and its pclk copies of the status are reset by ``brst_n`` through a synchronizer on pclk, not by ``presetn``
   * - ``dqb_credit``
     - bclk
     - Grant register, balance pipeline (read, add with forwarding, write), eligibility bitmap of 1,024 bits
   * - ``dqb_bundle``
     - bclk
     - Round-robin pick over eligible queues in two pipelined levels (32 groups of 32), pending map and debit FIFO, head-pointer read and advance, ROB slot allocation, read generation
   * - ``dqb_dispatch``
     - bclk
     - Channel select from the read address, register slices with two-entry skid buffers to each partition
   * - ``dqb_rob``
     - bclk
     - Eight return inputs, two registered write ports per lane (beat number) each choosing among the eight inputs, done and dropped bits for 1,024 slots, in-order read-out, 512-bit output from two entries filled in turn, so that ``out_ready`` drives only a few flops

Partition units:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``chan_req``
     - bclk
     - Request port with a two-entry in-order buffer, bank number from the configured bank mapping
   * - ``chan_bank_queues``
     - bclk
     - 16 per-bank FIFOs of ``BANK_QUEUE_DEPTH`` entries, each holding a 34-bit address and a 10-bit tag
   * - ``chan_sched``
     - bclk
     - Busy timer per bank (bank cycle of 16 bclk cycles), oldest-ready pick across banks, issue into the tag FIFO and the command FIFO
   * - ``chan_tag_fifo``
     - bclk
     - Issue-order tag FIFO of 32 entries
   * - ``chan_cmd_fifo``
     - bclk to cclk
     - 8-entry flop FIFO with Gray pointers, command port register, at most one command in 4 cclk cycles, and the next command only while the controller owes fewer than 32 reads
   * - ``chan_ret_fifo``
     - cclk to bclk
     - Return port register, 128-entry FIFO with Gray pointers, count of reads outstanding at the controller (reset only by ``crst_n``), which bounds the command FIFO, and discard of the reads still owed after a bclk reset
   * - ``chan_ret_out``
     - bclk
     - Reads beats from the return FIFO and attaches tag, beat number and drop flag

``BANK_QUEUE_DEPTH`` is the parameter that moves the partition's size most. It is planned at 4 and may be set from 2 to 6 after the first synthesis to bring the partition nearest 24,000 cells. The chosen value is the module's default, because the top never overrides a partition parameter. A shallower queue lowers the throughput under bank conflicts.

SRAMs, clock gates, clock muxes and synchronizers are used only through their wrappers in ``rtl/common``.

Data flow
---------

In normal operation a read passes these steps:

#. A grant (queue, amount, valid) enters on the west edge into the grant register. The credit accumulator adds the amount to the queue's 24-bit byte balance. Grants have no ready. One is taken every cycle, grants to one queue on consecutive cycles included.
#. A queue is eligible when its balance covers one bundle (``bundle_size`` x 64 bytes). The bundle former picks eligible queues in round-robin order, marks each pick pending, reads the queue's head pointer, issues ``bundle_size`` reads at consecutive 64-byte addresses and writes the advanced pointer back. The size is latched at the pick.
#. The debit of the pick is applied later by the credit pipeline, and that pass clears the pending mark. A pending queue is never picked.
#. Each read takes the next ROB slot (0 to 1,023 in turn) as its 10-bit tag. The dispatcher sends it to the partition of channel ``addr[8:6]``.
#. The partition places the read in the queue of its bank. The scheduler issues the head of the ready bank whose head has waited longest at the front of its queue (a head exposed by a pop counts as older than one that arrived in the same cycle), writes its tag into the tag FIFO and its address into the command FIFO, which crosses to cclk and presents it on the channel port.
#. The controller returns four 128-bit beats per read, in command order. They cross back through the return FIFO, and the partition labels each beat with the tag at the head of the tag FIFO and its beat number.
#. The ROB writes each beat into its slot and lane. The read-out takes the slots in order, skips dropped ones, and presents one granule per cycle on ``out_data``.

The credit pipeline carries one queue update a cycle and forwards each result that has not reached the balance memory, matched on the full queue number, newest first. Debits wait in a FIFO of picked queues and ride the queue's next grant pass or a free cycle. The pick stages mask a queue until its pending bit is visible, and a change of ``bundle_size`` clears every eligible bit in the cycle it takes effect. These rules, and the per-macro lanes that keep a queue granted every cycle from holding up the debits of other queues, are given in :doc:`credit`.

A dropped read is a ROB slot that completes without data. The partition sends it once with ``ret_drop`` set, the ROB marks the slot done and dropped, and the read-out skips it, so later granules keep their order and the output never waits for a read that will not return.

SRAMs
-----

The block holds 40 SRAMs, all of them the kit's fake macros.

.. list-table::
   :header-rows: 1

   * - unit
     - macro
     - count
     - words x bits
     - outline (um)
     - clocks
     - contents and address
   * - ``dqb_credit``
     - ``fakeregfile_128x64``
     - 4
     - 128 x 64
     - 8.36 x 33.6
     - both ports on bclk
     - Two balances a word. Queue q is in macro q[9:8], word q[7:1], half q[0], written by mask.
   * - ``dqb_bundle``
     - ``fakeram7_256x34``
     - 4
     - 256 x 34
     - 8.93 x 42.0
     - bclk
     - One head pointer a word. Queue q is in macro q[1:0], word q[9:2].
   * - ``dqb_rob``
     - ``fakeram_256x128``
     - 16
     - 256 x 128
     - 16.72 x 84.0
     - bclk
     - Four bank groups of four lanes. Slot s is in bank group s[1:0], word s[9:2], and beat b of the slot is in lane b.
   * - ``chan_ret_fifo`` (x8)
     - ``fakeregfile_128x64``
     - 2 a partition, 16 in all
     - 128 x 64
     - 8.36 x 33.6
     - write on cclk, read on bclk
     - One 64-bit half of each beat in each macro. The entry is the FIFO pointer's bits 6:0.

The kit gives these macros one Liberty view each, at the typical corner (0.7 V, 25 C). Their timing arcs carry a 10% derate at both analysis corners, so the 218 ps clock-to-output is timed as 240 ps and the 50 ps setup and hold as 55 ps. Every figure that rests on these views is an estimate. The register file's behaviour on a read in the same cycle as a write to the same word (same clock) is not stated by the kit, so the wrapper and model return the old word, and the credit pipeline forwards around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``bclk``
     - top port, memory-subsystem PLL at HBM pin rate / 4
     - 833.3 ps
     - The top, and the request, bank-queue, tag and read-out side of each partition
   * - ``cclk0`` to ``cclk7`` (``cclk`` at the partition)
     - top ports, one per channel controller
     - 833.3 ps nominal
     - Read side of the command FIFO, write side of the return FIFO, channel port registers
   * - ``pclk``
     - top port, SoC control fabric
     - 10 ns
     - APB registers
   * - ``scan_clk``
     - top port, south edge beside ``bclk``
     - 10 ns
     - All flops in mode ``scan``

All functional clocks are asynchronous to each other. A signal crosses between them only through a two-flop synchronizer, as a Gray-coded pointer through a synchronizer, or as a data word held stable under a synchronized qualifier. Every crossing is bounded by a maximum delay of one bclk period (833.3 ps), so that the bits of a Gray pointer reach the synchronizer within one sampling period of each other and a held word is stable before its qualifier is seen.

Each clock passes a clock mux at the top that selects ``scan_clk`` when ``scan_mode`` is 1. bclk is muxed once, at the top's root, and the muxed clock feeds the top's registers and every partition's ``bclk`` pin, so top and partition registers share one balanced tree in both modes. pclk is muxed at the top. Each channel clock is muxed at the top beside its ``cclk<N>`` port, straight below its partition's ``cclk`` pin, so a partition has no clock mux and no ``scan_clk`` pin, and one timing view of it serves both modes. The scan input of each channel clock mux hangs on the leaf of the top's bclk tree that drives the partition's ``bclk`` pin, behind a chain of two delay cells. In scan mode the ``cclk`` pin then sees scan_clk about as much later than the ``bclk`` pin as the partition's bclk tree is longer than its cclk tree (111 to 116 ps against 116 ps at the slow corner, 58 to 60 ps against 58 ps at the fast one, run top-r15), so the registers of both trees come out level with each other and with the rest of the block. In a partition's own scan mode ``scan_clk`` is defined on both its ``bclk`` and ``cclk`` pins at one arrival, so its sign-off repairs its cclk to bclk paths for the whole difference of its trees. The paths between the two trees at the top's arrivals are timed by flat timing in scan mode, and the clock report gives both pins' arrivals. Clock gates are ICG wrappers whose test enable is ``scan_en``.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - timed clocks
   * - ``func``
     - 0 (case analysis)
     - 0 (case analysis)
     - bclk, cclk0 to cclk7, pclk
   * - ``scan``
     - 1 (case analysis)
     - free
     - ``scan_clk`` at 100 MHz on all flops, shift and capture

The partition has 16 chains and the top 24 for its own flops. The top brings the partitions' chains out to its ports.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains of
   * - 23:0
     - top
   * - 39:24
     - ``u_chan0``
   * - 55:40
     - ``u_chan1``
   * - 71:56
     - ``u_chan2``
   * - 87:72
     - ``u_chan3``
   * - 103:88
     - ``u_chan4``
   * - 119:104
     - ``u_chan5``
   * - 135:120
     - ``u_chan6``
   * - 151:136
     - ``u_chan7``

Partition N's bits are 24+16N to 39+16N, and partition chain i is top bit 24+16N+i.

Every chain stays inside one clock tree: the chains are shared out over the clock domains by flop count, so no chain passes from one tree to another and none needs a lockup latch. Once the trees are built, each chain is walked again leaf by leaf, so that most shift paths join two flops on one leaf of the tree and need no hold delay for the skew between leaves. No chain ends on the first stage of a synchronizer. The reset synchronizer flops and the reset-bypass mux are the only flops that are not scanned. The bypass holds each synchronized reset inactive while ``scan_mode`` is 1, so that the chains alone set every functional flop. Chain lengths are fixed by the scan insertion run.

``scan_en`` enters on the east edge beside ``scan_clk`` and passes one port buffer. From there a branch of its own drives the eight partitions' ``scan_en`` pins, which must see it within the top's quarter of the scan cycle, and a buffer tree drives the top's own scan flops and clock gates (about 19,400 pins). The tree is built by location after the clock trees: the pins are split at the median of the longer side of their box until each group has at most 24, every group gets a buffer at its centre, and the buffers are grouped the same way, at most 10 a group, up to one root. That gives five levels of buffers, which the scan stage's repairs then size and repeat on the long wires. Placement had buffered this net for fanout alone in functional mode, where it is constant, and left chains of over 60 buffers (run top-r18).

Each scan output's port buffer stands at its port on the east edge, and the repairs buffer the wire from the chain's last flop to it. Left beside that flop, the port buffers drove up to 850 um of wire alone, where the repairs may not add buffers, and five of them broke the 320 ps slew limit at sign-off (run release-2.1b).

Resets
------

Each reset is asserted asynchronously and released through a reset synchronizer in its domain. Functional flops take the synchronized reset synchronously, because the kit's scan flops have no asynchronous reset. Every port acts on a reset within two edges of its domain's clock. For ``brst_n`` the holds of the reset tree, described below, see to that.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - what it does alone
   * - ``brst_n``
     - bclk, whole block
     - Clears every bclk flop of the top and of all partitions, distributed as a synchronous reset through a pipelined tree. After the synchronizer each destination has a root, a branch and a leaf flop, and the top's units are reset by their leaf. Each destination also gets a hold, the AND of its root, branch and leaf, which falls at the first bclk edge after the synchronizer asserts and rises with the leaf. The holds gate ``out_valid``, the reorder buffer's take of ``out_ready`` and the credit accumulator's grant input, and each drives a partition's ``brst_n`` pin. A partition's hold also takes a reset synchronizer of its own, placed in the link strip beside the partition, which asserts with ``brst_n``. The pin therefore falls at the assertion, and the partition's ``req_ready``, which comes from registers, is 0 from the first edge. Every leaf and hold releases on the same edge. ``brst_n`` reaches each partition's cclk side through a synchronizer and acts there on a cclk edge (see the sequence below), and it resets the configuration crossing's rounds and pclk status copies through a synchronizer on pclk. Channel port registers and the count of reads outstanding at the controller are not cleared.
   * - ``crst0_n`` to ``crst7_n``
     - one channel
     - Resets that partition's cclk side, port registers and outstanding count included. However short the pulse, the bclk side then takes the channel down (see below). Other channels are not affected.
   * - ``presetn``
     - pclk
     - Returns ``CTRL`` to its defaults. The configuration handshake carries them to bclk in its next rounds and traffic goes on under them. It clears ``STATUS.saturated``. Counters on bclk keep their values, and so do their copies on pclk, because ``presetn`` does not reset the handshake.

After ``brst_n`` the block comes up in this order:

#. The holds of the reset tree keep ``out_valid`` and every ``req_ready`` at 0 and take no grant, from the edge that Resets in :doc:`interface` gives until the leaves release. Grants are lost, and ``GRANTS_IGNORED`` counts only those that Grant port in :doc:`interface` names.
#. Each partition's cclk side sees the reset through its synchronizer. A command already presented on the channel port stays presented until the controller takes it, and is counted as outstanding. Then the cclk side resets its FIFO pointers and returns an acknowledge to bclk through a synchronizer.
#. The partition's bclk side keeps ``req_ready`` at 0 until that acknowledge arrives, unless ``crst_n`` has taken the channel down. This keeps the bclk side from restarting while the cclk pointers still hold old values, which would send stale beats with tag 0.
#. The cclk side keeps its count of reads owed by the controller and discards their beats as they return (four beats a read, less those already received). Only the beats of later reads are written into the return FIFO.
#. The bclk side issues again as soon as it has the acknowledge, while reads from before the reset may still be owed. The command FIFO lets the next command out onto the channel port only while the controller owes fewer than 32 reads, so new commands wait there until enough old reads have returned. The controller never owes more than 32 reads, old and new together, and a second ``brst_n`` discards exactly the reads still owed.
#. After release the top clears its memories in 256 bclk cycles. All balances become 0, and queue q's head pointer becomes ``(q << 24) | (q[6:0] << 6)``, so each queue reads only the 16 MB region whose address bits 33:24 equal q. The pointer advances in bits 23:6 and wraps inside that region. Until the clear is done ``STATUS.ready`` is 0.

A channel reset takes its channel down. The bclk side completes as dropped all tags up to the tag FIFO's write pointer, all bank-queue entries and any request that arrives, and holds both FIFOs in reset until that drain is done and the released ``crst_n`` has been seen on bclk. Only then does the channel come up and issue again. The drop messages of the drained reads may still leave after that, among the returns of new reads. While it is down ``cmd_valid`` is 0, ``rd_valid`` is ignored and ``STATUS.chan_down`` shows the channel.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - port
     - refused while
     - first transfer accepted
   * - grants
     - ``brst_n`` asserted or memories clearing (``STATUS.ready`` 0). These grants are lost, and ``GRANTS_IGNORED`` counts them as Grant port in :doc:`interface` gives
     - the first cycle with ``STATUS.ready`` 1
   * - partition request
     - ``brst_n`` asserted, or waiting for the cclk side's acknowledge unless ``crst_n`` has taken the channel down
     - the first cycle with ``req_ready`` 1
   * - channel command
     - ``crst_n`` asserted, the channel down, or the controller owing 32 reads
     - the first command after the channel comes up
   * - channel return
     - the channel down (beats ignored)
     - the first beat of a command issued after it came up
   * - output
     - ``brst_n`` asserted (``out_valid`` 0 from the edge that Resets in :doc:`interface` gives)
     - the first granule of a read issued after the reset
   * - APB
     - ``presetn`` asserted, and after its release until ``apb_pready`` rises (APB port in :doc:`interface`)
     - the first access with ``apb_pready`` 1

At the limits
-------------

.. list-table::
   :header-rows: 1

   * - condition
     - behaviour
   * - All 1,024 ROB slots in use
     - No read is issued. Picks wait, and balances keep accumulating.
   * - Tag FIFO full (32 reads)
     - The scheduler issues no command. Its occupancy reserves the return space, because 32 reads fill the 128 beats of the return FIFO, so a return never overflows.
   * - A bank queue full
     - The read waits in the request buffer, and later reads wait behind it there and in the dispatcher.
   * - Controller owes 32 reads
     - The command FIFO holds its next command until a read has returned. Outside the recovery from ``brst_n`` the tag FIFO's limit is reached first.
   * - Debit FIFO full (16 picks)
     - Picks wait.
   * - A grant would take a balance past 2^24 - 1
     - The balance stays at 2^24 - 1, the grant's excess is lost, and ``STATUS.saturated`` is set (sticky, write 1 to clear).
   * - ``out_ready`` held at 0
     - The ROB fills, then reads stop, then the partitions' queues and FIFOs fill and commands stop. Returns of commands already issued still have their slots. Nothing is lost, and grants still add to balances up to saturation.
   * - Channel disabled (``chan_enable`` bit 0)
     - No new command is issued. Reads arriving or waiting in its bank queues are dropped. Commands already issued return and deliver their granules.
   * - Channel down (``crst_n``)
     - Reads of the channel in flight, queued or arriving are dropped until it comes up.
   * - Dropped read
     - Its slot completes without data, counts once in ``DROPS<N>``, and is skipped at read-out.

Throughput
----------

One pseudo-channel carries 32 bits at 4.8 Gb/s, which is 19.2 GB/s, or 153.6 GB/s for eight. One 64-byte read per four cclk cycles at 1.2 GHz is also 19.2 GB/s, so the partition's command rate matches its channel. One granule per bclk cycle is 76.8 GB/s, half of the eight channels together.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - holds when
   * - ``cclk_per_read`` (partition)
     - at most 4.0
     - Requests spread over at least four banks, so that a bank is ready within its 16-cycle bank cycle, and cclk is no faster than bclk, since the return port carries one beat per bclk cycle.
   * - ``granules_per_cycle`` (top)
     - at least 0.99
     - Reads use at most half of the channel bandwidth, ``bundle_size`` is 2 or more, and the queues that are eligible within one re-pick time have bundles adding up to 8 or more.

Two limits of the credit design set those conditions:

- A queue is picked again only after its debit pass, 8 cycles after the previous pick at the earliest (:doc:`credit`). One queue alone therefore gives at most ``bundle_size`` granules per 8 cycles, 0.5 granule per cycle at the default size of 4 (0.500 in the top bench's ``test=single_queue`` run), so one granule a cycle needs eligible queues whose bundles add up to 8 or more in that time.
- Each bundle reads and writes its queue's head pointer in one single-port macro. With ``bundle_size`` 1 and all active queues in one macro (one value of q[1:0]) the output is at most 0.5 granule per cycle. The head pointers are interleaved over the four macros by q[1:0], and the target is stated for ``bundle_size`` of 2 or more.

Grants to one queue in each cycle do not stop reads of other queues. The credit design keeps such a queue in its macro's lane and merges its consecutive grants, so that lane keeps three free cycles in four and the other lanes keep all of theirs for their debits (see :doc:`credit`).

A grant in every cycle to different queues of one balance macro (queues 256m to 256m+255) leaves that macro's lane no free cycle. Debits of the lane's other queues then wait until the grants pause, and picks of queues in that lane stop once its debit queue is full. This is a limit of the design with one write port per macro, and :doc:`credit` gives its measured figures.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - checks
   * - SS
     - 0.63 V, 100 C
     - setup and hold, both modes
   * - FF
     - 0.77 V, 0 C
     - hold, both modes
   * - SRAM views
     - TT, 0.7 V, 25 C
     - used at both corners with a 10% derate

Uncertainty is 25 ps for setup and 10 ps for hold. On-chip variation is 5% on cells and nets, applied late on the launch path and early on the capture clock, with the common part of the clock path credited back.

Register to register
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - bclk period
     - 833.3
   * - less setup uncertainty
     - 808.3
   * - less 5% derate on a full-cycle data path (808.3 x 0.05 / 1.05)
     - 769.8
   * - less 5% on about 100 ps of clock branch on each side not shared by launch and capture
     - 759.8

About 760 ps remain for clock-to-output, logic, wire and setup. The paths that set the cycle are the credit add (balance register, 4:1 forwarding mux, 24-bit add with saturation, write-data register), the two-level round-robin pick, SRAM read data into a register, and the register slices on the long top links.

An SRAM's derated clock-to-output of 240 ps leaves 568 ps of the 808.3 ps for wire and the setup of the register that takes it, so SRAM outputs are always registered before logic. A path into an SRAM pin has 808.3 - 55 = 753.3 ps before derate.

Hold
^^^^

At FF a DFFHQNx1 flop of the kit has a clock-to-output of about 35 ps (33 ps after the early derate). Against a derated SRAM pin hold of 55 ps plus 10 ps uncertainty, a flop and a macro clocked at the same moment fall about 32 ps short, which is one HB4xp67 (about 35 ps at FF) per input pin. The top has about 2,700 SRAM input pins (ROB 16 x 138, head pointers 4 x 44, balances 4 x 80 with the write masks driven from two flops per macro), and a buffer for each would take about 276 um2, more than the top's hold-buffer budget of about 216 um2. Most of that margin must therefore come without a buffer per pin, from macro clock pins placed early within the skew budget or from hold delay shared ahead of the fanout of the ROB's lane buses. The read-data paths can afford an early macro clock, because they have about 500 ps of slack. A partition's 288 macro input pins need about 29 um2 at worst, well inside its budget.

Functional hold is repaired after the clock trees and again on the router's extraction. Scan-mode hold is repaired in a stage of its own before routing, on placement estimates, which read long wires as slower than extraction does, so that stage keeps a margin (12 ps in a partition, 5 ps at the top). The scan input ports of the top run long wires to the partitions' pins, so the routing stage ends with an ECO that times each port's buffer chain in scan mode on extracted wires and, where it ends under 12 ps of hold, swaps its buffers for the RVT flavour of the same footprint. Those buffers are timed in scan mode alone, and the swap needs no new routing. Where the swap is not enough, the router's hold repair adds buffers in scan mode to the ends under 5 ps, aims them at 12 ps, and routes the change. Sign-off read one such path 10 ps worse than the router (run top-w4), and placement estimates read another 37 ps better than extraction (run top-w6).

Return latency
^^^^^^^^^^^^^^

From the last beat of a read at a partition's south port to ``out_valid``, without contention, the target is 16 bclk cycles:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - port register, FIFO write and pointer update (cclk)
     - 2
   * - two-flop synchronizer and phase
     - 3
   * - empty compare, read-address register, SRAM read, read-data register
     - 2
   * - return register slices to the ROB (farthest partition)
     - 3
   * - write arbitration, write register, bank write, done bit
     - 3
   * - head check, bank read, lane-select register, output register
     - 3
   * - total (target 16)
     - 16

The two cclk cycles are counted as bclk cycles at the nominal rate. The planned total was 14. The register stages added on the long links and in front of each ROB bank, so that no wire between registers spans more than about 250 um, take two more. The top bench measures 13.8 cycles for a read whose last beat meets no contention (``top test=apb``, FIGURE ``return_latency_cycles``), because the partition's return path takes about 6 bclk cycles where 7 are counted above. It rests on the SRAM estimates.

Ports
^^^^^

Port budgets count from the mean clock arrival at the port's registers, so insertion delay does not come out of them. The registers of one port must therefore stay close to their mean, within the skew budget of their domain.

The constraints name the register nearest that mean as the reference, and the timer credits the clock path that a launching register shares with it. At the top that reference stood beside the output stage, so the cell-packer outputs met their budget with up to 63 ps of such credit and missed it by 13.9 ps without it (run top-r18). Flat timing, whose reference lies elsewhere, gives little of the credit. The top's repairs therefore hold ``out_data`` and ``out_valid`` 70 ps inside their budget, and the constraints keep the budget itself.

The channel ports are the exception at the top. The top sees each partition as one cell, whose timing view carries the partition's cclk tree inside its arcs, and has no registers on cclk of its own, so it times the channel ports from the clock at its ``cclk<N>`` port. Each channel port's budget is therefore split between the levels in the table under Channel port budgets, and the partition times its channel ports from the clock at its own ``cclk`` pin, for maximum and minimum delay, with the top's share taken out. The partition alone repairs hold on its channel inputs, and the top adds no delay to them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside (less 25 ps)
   * - ``ch<N>_cmd_ready``, ``ch<N>_rd_valid``, ``ch<N>_rd_data``
     - cclk<N>
     - input 50%, 416.7 ps
     - 391.7 ps
   * - ``ch<N>_cmd_valid``, ``ch<N>_cmd_data``
     - cclk<N>
     - output 45%, 375.0 ps
     - 433.3 ps
   * - ``out_valid``, ``out_data``, ``out_ready``
     - bclk
     - output and input 45%, 375.0 ps
     - 433.3 ps
   * - ``grant_valid``, ``grant_queue``, ``grant_amount``
     - bclk
     - input 40%, 333.3 ps
     - 475.0 ps
   * - APB
     - pclk
     - 50%, 5 ns
     - 4.975 ns
   * - scan ports (mode ``scan``)
     - ``scan_clk``
     - 50%, 5 ns
     - 4.975 ns

Channel port budgets
^^^^^^^^^^^^^^^^^^^^

The die's external delays are 50% of cclk on the inputs and 45% on the outputs, counted from the clock at the ``cclk<N>`` port. Between that port and the partition, the top owns two stretches: the clock's way from the port through its scan mux to the partition's ``cclk`` pin, and each data port's way between the die pin and the partition pin through the top's port buffer. Both are a few microns long, because each channel's ports and its mux stand straight below the partition's pins. The partition owns everything from its ``cclk`` pin: its cclk tree, the port registers and the logic to and from its pins. Its outputs leave straight from the command port register, and its inputs enter the return port register and the handshake logic before any macro.

.. list-table::
   :header-rows: 1

   * - stretch
     - owner
     - slow corner, late (ps)
     - fast corner, early (ps)
   * - ``cclk<N>`` port to the partition's ``cclk`` pin (mux and wire)
     - top
     - at most 40
     - at least 10, at most 20
   * - die pin to partition pin, or back (port buffer and wire)
     - top
     - at most 40
     - at least 5

The partition's constraints hold it to the rest, in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - at the die
     - top's share
     - partition's constraint
   * - ``cmd_ready``, ``rd_valid``, ``rd_data``
     - setup
     - input 50%, 416.7
     - data 40 late
     - input delay 456.7 from the registers' mean clock arrival, since ports' setup budgets count from there
   * - ``cmd_ready``, ``rd_valid``, ``rd_data``
     - hold
     - input 0
     - data 5 early, clock 20 late, both at the fast corner
     - input delay -55 from the registers' mean clock arrival: -15 from the clock at the pin, less the cclk tree's mean insertion at the fast corner (40), where hold binds; repaired inside the partition
   * - ``cmd_valid``, ``cmd_data``
     - setup
     - output 45%, 375.0
     - data 40, clock 40, both late
     - output delay 455 from the registers' mean clock arrival, so 353.3 of the cycle from there after 25 of uncertainty; the budget would allow the cclk insertion on top
   * - ``cmd_valid``, ``cmd_data``
     - hold
     - output 0
     - data 5 early, clock 10 early
     - output delay 0 from the registers' mean clock arrival; the top's 15 ps are left as margin

The partition's cclk tree is built by hand in one level, a leaf cell for each group of about 28 registers along the south strip, all driven straight from the pin, because its 223 sinks lie in one row of cells. The stock tree builder took five levels and 183 ps for them (run ``chan-s8``), which the inputs' hold repair then had to match.

Clock trees and cells
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - tree
     - insertion
     - skew
   * - cclk in a partition, from its ``cclk`` pin
     - 350 ps
     - 80 ps
   * - bclk in a partition, from its ``bclk`` pin
     - 350 ps
     - 80 ps
   * - bclk over the hierarchy, from the top's root
     - 595 ps
     - 100 ps over all registers of the top and the partitions

The top's trunk to the partition pins may take 595 - 350 = 245 ps. The top's registers are balanced to the partitions' leaves, not to their pins, using each partition's clock latency from its timing view, because partition insertion alone (160 to 350 ps) exceeds the 100 ps hierarchy skew.

.. list-table::
   :header-rows: 1

   * - limit
     - partition
     - top
   * - hold buffers, share of standard-cell area
     - under 8% (about 230 um2 of 2,880 um2)
     - under 10% (about 216 um2 of 2,160 um2)
   * - SLVT cells, share of all cells
     - at most 32% (about 7,700 of 24,000)
     - at most 32% (about 5,760 of 18,000)

The areas are estimates at 0.12 um2 a cell and are replaced by the synthesized areas.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - result
   * - partition cells
     - 24,000 x 0.12 um2
     - 2,880 um2
   * - partition macros
     - 2 x 8.36 x 33.6 um
     - 562 um2
   * - partition area at 52%
     - 3,442 / 0.52
     - 6,619 um2
   * - partition outline at 2:1
     - width sqrt(2 x 6,619)
     - 115 x 58 um
   * - die width
     - 8 x 115 + 7 x 12, and about 13 um at each end
     - about 1,030 um
   * - die height
     - partition 58, link strip 20, ROB bank 84, output stage and edge 23
     - about 185 um
   * - ROB block
     - 8 mirrored pairs of 2 x 16.72 um
     - 268 x 84 um and the channels between pairs

The first synthesis and placement replaced these estimates, and they are the outline that the RTL freeze fixes. With ``BANK_QUEUE_DEPTH`` 6 the partition synthesizes to 23,224 cells of 3,369.8 um2, and its two FIFO macros take 561.8 um2. At 52% utilization that needs a core of 7,561 um2, which at 2:1 and in whole rows of 0.27 um is 122.85 x 61.56 um. With 1.08 um between core and die on every side, the partition's outline is 125.01 x 63.72 um.

The top's die follows from that outline. Eight partitions on a pitch of 136.944 um (the outline plus a channel of 11.934 um, the widest under 12 um that keeps the partitions' pins on the top's tracks) and 13.392 um at each end make 1,110.402 um. The partitions stand 2.16 um above the die's south edge, the link strip above them is 36 um high, the ROB's banks 84 um, and the output strip 30 um, which snapped to whole rows makes a height of 216.0 um. The core is 1,108.242 x 213.84 um, and cells, macros and partitions fill 41.9% of it. The strips were 20 and 19 um high at first; global routing then overflowed in both (run top-r1).

The eight partitions stand in a row along the south edge, in channel order from west to east, all in orientation R0, with channels of 12 um between them. Each partition's south edge faces the PHY, and the top's channel ports lie straight below the partition's own. Inside a partition the cclk logic lies along the south edge, and the two return-FIFO macros sit at the south centre, mirrored so that their pins face one shared channel. Bank queues and scheduler fill the north half beside the request and return pins.

North of the row, a strip 36 um high holds the register slices and repeaters of the request and return links. Above it the ROB's sixteen banks stand in eight mirrored pairs at the centre, under the output pins. The credit accumulator and bundle former, with their eight macros, lie west of the ROB near the grant and APB pins. The dispatcher lies between the bundle former and the centre of the row.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power. Each partition leaves a third of its M6 tracks free in horizontal bands at the same height in all eight, for the top's return and grant spine. At the M6 pitch of 64 nm a 58 um partition has 906 tracks, so 302 are kept free. The 36 um strip adds about 1,300 horizontal tracks on M4 and M6. The spine's repeaters and register slices stand in the 12 um channels.

bclk enters at the centre of the south edge. The top's tree drives the eight partition pins through a balanced trunk and delays its own registers to match the partitions' leaves.

Spare cells
^^^^^^^^^^^

Both levels carry placed spare cells, so that a later functional change can be made in metal alone. Spares sit in clusters on a grid, each cluster with its own tie cells, every input tied low and every output open. A change takes a gate from the nearest cluster, lifts its inputs off the tie net and wires it in. The plan below sets the mix of a cluster, the pitch of the grid and the total, and ``flow/spares.tcl`` places them after global placement.

The mix follows the gates that a functional change of this block needs. Release 1.1 made two status counters saturate, which took 4-input ANDs and ORs for the all-ones detects, a NOR2 to join them and an OR2 to hold the count. Other likely changes are an enable or a clear added to a register, a multiplexed source, a comparison and a polarity fix.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - use
   * - ``INVx1``
     - 2
     - 0.087
     - polarity, and with a NAND or NOR any 2-input function
   * - ``BUFx4``
     - 1
     - 0.102
     - a new load or a detour longer than 41 um
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.350
     - 2-input logic, enables and clears
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - 0.175
     - a held term without inversion, as 1.1's OR2
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.292
     - an and-or term in one stage
   * - ``AO22x1``
     - 1
     - 0.131
     - a 2:1 multiplexer with one inverter (the kit's libraries have no multiplexer)
   * - ``XOR2x1``
     - 1
     - 0.175
     - a comparison, a parity or a counter bit
   * - ``AND4x1``, ``OR4x1``
     - 1 each
     - 0.204
     - wide detects, as 1.1's all-ones detects
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 0.087
     - the cluster's tie net, and a spare constant 1
   * - ``SDFHx1`` with its own ``TIELOx1``
     - 1 a clock domain
     - 0.408
     - a new register bit, on the domain's clock net

A cluster's logic takes 1.60 um2, and each flop with its tie 0.41 um2. The flop is the design's own scan flop, so its clock, scan input and enable pins are those of every other register. It joins no scan chain, and its D, SI and SE pins sit on its tie net, so a bit added by a metal change is not scanned. Each flop's clock pin is on its domain's clock net before the clock trees are built, so a change that uses it never touches a tree. In the partition the domains are bclk and cclk, and at the top bclk and pclk.

The pitch follows from the longest wire that a change can add and still close at SS. A spare joins a path by a detour out to its cluster and back. The detour may take 100 ps at SS, which is about the slack that the counter paths changed by release 1.1 had (71 to 137 ps). A path with less slack than that needs a new layout, not a metal change. With the kit's wire figures averaged over M2 to M4 (34.3 ohm and 0.176 fF a um), a 1x gate's drive at SS (5.1 ps a fF, from the NAND2x1 tables) and 0.6 fF of pin load, each leg of length d takes 5.1 (0.176 d + 0.6) + 0.0343 d (0.088 d + 0.6) ps, and the spare gate itself about 20 ps. Two legs and the gate reach 100 ps at d = 36 um. With ``BUFx4`` driving the way back (1.28 ps a fF and 30 ps of its own) the limit is 34 um, so the buffer pays only beyond 41 um. A cluster at the centre of a square of side p lies within p of every cell in it, measured along the wires, so the squares may be at most 36 um wide, and no cell of the level's own domains may lie further than 36 um from its nearest cluster.

The total follows from the area. About 1.5% of the standard-cell area is set aside (release 1.1 had 4,234 um2 in a partition and 16,968 um2 at the top, so about 64 and 255 um2). A square that holds at least 40 of the level's logic cells after the placement's repairs gets one cluster, at the centre of that logic, so spares stand where there is logic to change, and none stand over the partitions or in empty parts of the top. Where logic still lies further than 32 um (33 um at the top) from every cluster, more clusters are added, each at the centre of the uncovered logic of the square that holds most of it, until none is left. The later stages' repairs add cells and move others off sagging rails and along late paths, by up to 21 um at the top's clock tree stage, so the routing stage, before it routes, adds clusters by the same rule for every cell that then lies beyond that reach, port buffers left out. These clusters have no flop. The 3 to 4 um under the bound leave room for legalization and for the cells that the repairs on routed wires add. A square with registers of a domain gets a flop of that domain beside them. Cells that belong to no domain of the level are measured but not held to the bound, and so are two more kinds: the port buffers, which the clock tree stage adds at every port after the spares are placed and which carry no logic, and at the top the cells in the rows under the partitions (the channel ports' buffers and clock muxes, and repair buffers), where no spare may stand because the rows lie in the partitions' keep-out.

.. list-table::
   :header-rows: 1

   * - level
     - squares
     - clusters
     - flops
     - spare area
   * - partition, pitch at most 17.6 um
     - 7 x 4 of 17.55 x 15.39 um
     - 28
     - 35: one in each cluster on bclk, and 7 on cclk along the south strip
     - 59.2 um2, 1.37%
   * - top, pitch at most 34 um
     - 32 x 6 of 34.63 x 35.64 um
     - 166, 39 of them added for reach (none in the routing stage)
     - 108: 101 on bclk, 7 on pclk
     - 310.3 um2, 1.82%

The partition's logic is dense, so its squares are finer than the 36 um bound: at 17.6 um its 28 clusters spend about the 1.5%, and every cell lies within 17 um of one. The top's logic is spread thin over a large die, so its squares are close to the bound and 39 clusters are added for reach. Its clusters follow the credit accumulator, bundle former, dispatcher, link slices and their repeaters in the channels, ROB write and read logic, output stage and APB registers. The table gives the routed layouts of release 2.1 (run release-2.1c). The distances measured on them are in the README and in each hand-off.

Power and IR drop
-----------------

The top's grid runs M8 and M9 over the die and joins each partition's M6 straps. IR drop is analysed with feeds at bump sites every 50 um on M9 (about 21 by 4 sites over the die).

The top's own cells and macros draw about 150 mW at the slow corner by the router's estimate with an activity of 0.1, about 240 mA at 0.63 V over a core of 1,108 x 214 um, and each partition about 21 mW of its own (its sign-off run). Three regions of the top are fed differently, and each got the straps that its current needs:

- North of the partitions (about 1,108 x 144 um, nearly all of the top's current). M8 and M9 straps of 2 um every 12.48 um carry the current across the die with under 0.5% of lateral drop. M7 straps of 0.544 um (the widest that the kit's rules allow on M7 is 0.64 um) every 11.412 um, one pair over each partition's centre and one in every gap between side-by-side SRAMs that the pitch misses, take it down to M6 straps of 0.576 um every 10.8 um, and M5 strap pairs every 11.412 um reach the rails. Where a row ends beside an SRAM and no pair of that pitch lies within half a pitch of the end, an M5 pair stands 1 um inside it (17 pairs), so that no rail runs further from a strap than in the open rows. Without them the rows of the gap between two ROB pairs were fed from one end only, and the bclk trunk's buffers at their other end dropped 2.65% on VDD at sign-off (run release-2.1b). With the M7, M6, M8 and M9 straps at the widths and pitches of the first layout, the router's estimate gave 4.5% at the worst cell and 1.1% on average; at these widths it gives 2.6% and 0.6%.
- The 12 um channels between the partitions (12 x 62 um each, a few hundred cells of link repeaters). Besides the cell straps at its centre, each channel has an M5 pair of 0.6 um, which the M6 straps meet at both of its ends, so that no row of the channel is more than 31 um of wide M5 from M6. The worst cell in a channel dropped 3.2% with the 0.12 um pair alone and 1.0% with the wide pair.
- The four rows under the partitions (1.08 um high, the channel port buffers and the channel clock muxes). An M6 pair of 0.288 um runs along them, clear of the partitions' edge, and meets every M7 strap above it and the stub of every M5 strap below it, so that no rail runs more than half an M5 pitch from a strap. Without it these rows reached the grid only through the channels' M5 pairs, 66 um north, and dropped 10.7% at sign-off (run top-s2); with it, 0.8% by the router's estimate.

The router's estimate spreads one activity over every net and takes the macros' power from their Liberty views, so it stands above sign-off's, which uses the workload's activity and the macro powers of the table below. The figures of each run are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - share of the 3% per rail
     - at 0.63 V
   * - top, bumps to partition pins (2%)
     - 12.6 mV
   * - inside a partition (1%)
     - 6.3 mV
   * - together
     - 18.9 mV

.. list-table::
   :header-rows: 1

   * - macro
     - power each
     - count
     - total
   * - ``fakeram_256x128``
     - 2.0 mW
     - 16
     - 32 mW
   * - ``fakeram7_256x34``
     - 1.0 mW
     - 4
     - 4 mW
   * - ``fakeregfile_128x64`` (top)
     - 1.0 mW
     - 4
     - 4 mW
   * - ``fakeregfile_128x64`` (partitions)
     - 1.0 mW
     - 2 a partition
     - 16 mW

Standard-cell power comes from the activity of the top testbench's workload run.

Verification
------------

A Python reference model follows this specification and :doc:`interface` at transaction level. Each level has a self-checking testbench. The partition bench reports ``FIGURE cclk_per_read`` from its workload, and the top bench reports ``FIGURE granules_per_cycle`` from a workload in which the channel models serve reads at up to full bandwidth. Every reset is tested alone in mid-traffic, with an access in the first cycle after it ends. The runs that cover each review finding are listed in :doc:`design_review`. What the two Murphi models found, what their writers had to decide, and what the models leave out are given in :doc:`models`.

The status counters are tested at their limit by the top's saturation bench (``make counter-saturation``), since no short run reaches all ones through the ports. A preload module sets ``GRANTS_IGNORED`` and each ``DROPS<N>`` just below all ones, by force and release on the RTL register or, in a netlist, by forcing each register cell's D pin across one clock edge. The bench then gives more events through the ports and checks through APB that a count one short of all ones reads exactly, that all ones holds under further events, and that ``brst_n`` clears both counters, after which they count again from 0. It runs on the RTL and on the routed netlists (``make counter-saturation-netlist``). On the RTL of release 1.0, whose counters wrap, it fails as it must (run release-1.1). The partition bench's ``disable`` run drops 65,835 reads for real and checks that ``sts_drop_count`` follows them, reaches 0xFFFF and stays there. In release 1.0 the same bench and run checked the wrap instead.

Mutants that survive
^^^^^^^^^^^^^^^^^^^^

The sign-off command draws 30 mutants from all of a level's logic and 20 from its control logic, and runs the level's bench against each. On the RTL of release 2.1 the partition's bench catches 28 and 17 of them, and the top's 27 and 16, against bars of 26 and 14 (runs chan-w6 and top-w4). Every survivor changes only what this specification and :doc:`interface` leave free, or acts where no legal stimulus reaches, as the table below shows. They are weaknesses of the benches that no better legal run can remove, and the README lists them as such. The numbers are those of the command's draw (``mutants/mutants.csv`` in its output folder), which is the same at every run of an unchanged design. The draw on the RTL of release 2.0 gave the same partition survivors. At the top it gave the others numbered one lower from 29 on, did not hold mutant 20, whose reset that release took from ``presetn``, and held one more survivor, a status snapshot taken in every bclk cycle, which the draw on 2.1 does not hold.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - where
     - change
     - why no legal run at the ports shows it
   * - ``dqb_chan``, 1 (drawn)
     - ``chan_ret_out``, load of the output buffer
     - The load condition ignores ``stage_valid``, so the first empty entry takes the read stage's stale contents in every cycle.
     - Only empty entries change, and no entry becomes valid by this load. The port then shows other values on ``ret_data``, ``ret_tag`` and ``ret_beat`` while ``ret_valid`` is 0, which the interface leaves free. ``ret_drop`` is qualified by the valid bit.
   * - ``dqb_chan``, 18 (drawn)
     - ``chan_ret_out``, shift of the output buffer
     - Bit 86 of the last entry reads as 0 where the entry is copied onto itself as the buffer shifts.
     - After a shift the last entry is empty, and an empty entry only ever moves into entries that stay empty, so the fault reaches ``ret_data`` only while ``ret_valid`` is 0.
   * - ``dqb_chan``, 93 (control)
     - ``chan_cclk_ctrl``, reset handshake
     - ``released`` is set instead of cleared when the channel side sees a reset request.
     - The cclk side runs only while ``released`` is 1 and the synchronized stop is 0. The bclk side raises the stop before its request and drops it only after the handshake completes, which sets ``released`` anyway, so the channel never runs early.
   * - ``dqb_chan``, 100 (control)
     - ``chan_sched``, bank busy timers
     - The timers' reset is held inactive.
     - A timer counts down from at most 15 bclk cycles, and after ``brst_n`` the reset handshake with the cclk side keeps ``req_ready`` at 0 for longer, so every timer has expired before the first issue.
   * - ``dqb_chan``, 107 (control)
     - ``chan_ret_fifo``, write enable
     - The return FIFO is written while the channel side is not running.
     - The channel side stops running only for a reset handshake, whose pointer clear discards whatever was written meanwhile, and ``rd_valid`` is ignored while the channel is down.
   * - ``dqb_top``, 7 (drawn)
     - ``chan_sched`` in partition 5, issued address
     - Bit 0 of the issued command's address is stuck at 0.
     - A read is 64-byte aligned, so bits 5:0 of every legal address are 0.
   * - ``dqb_top``, 20 (drawn)
     - ``dqb_cfg_sync``, round state on pclk
     - ``round_open`` is not reset by ``brst_n``, so the first round after the release copies the status to pclk one round early.
     - That copy takes the bclk side's snapshot before any round has reached it since the reset, so the snapshot still holds its reset value, which is the value that the copies were reset to.
   * - ``dqb_top``, 29 (drawn)
     - SRAM model of ROB bank 12
     - The model's read register loads while the macro is not enabled.
     - The ROB uses a bank's read data only in the cycle after an enabled read, so a load while disabled is never sampled.
   * - ``dqb_top``, 94 (control)
     - ``dqb_reg_slice`` at the near end of the request link to partition 5
     - The output entry counts as free only when the next stage is ready, even while the entry is empty.
     - A request waits one more cycle in the skid entry, and only while the partition refuses requests. The interface bounds no latency from a grant to its channel command. A cycle-exact check of that latency in an idle block would not see it either, because the next stage is always ready then.
   * - ``dqb_top``, 97 (control)
     - ``dqb_cfg_sync``, configuration copy on bclk
     - ``bundle_size`` is copied from the configuration word in every bclk cycle, not only when a round is captured.
     - The word holds still during a round and changes only when a new round opens, so ``bundle_size`` takes its new value a few cycles early, still within the 8 pclk cycles that the interface allows for a ``CTRL`` write.
   * - ``dqb_top``, 102 (control)
     - ``chan_sched`` in partition 1, bank busy timers
     - The timers reset to 15 instead of 0.
     - As for the partition's mutant 100, the reset handshake after ``brst_n`` outlasts the 15 cycles.
   * - ``dqb_top``, 107 (control)
     - ``dqb_cfg_sync``, round request on pclk
     - While a round is open, the request toggles again in the next pclk cycle instead of waiting for the acknowledge.
     - Rounds then follow each other about every pclk cycle. bclk takes each request within a few of its own cycles, far inside one pclk cycle, so each round still carries a word that holds still, and a ``CTRL`` write and a status copy arrive sooner, within the 8 pclk cycles.

The return port's ``ret_data``, ``ret_tag`` and ``ret_beat`` could be held while ``ret_valid`` is 0, which would let a bench catch the first two mutants. The RTL does not hold them: the output buffer moves its entries without regard to their valid bits, so when the last waiting beat leaves the port shows a stale entry. That costs at most one transition of the return bus per idle gap, and the top samples the port only with ``ret_valid`` and ``ret_ready`` both 1, so the interface leaves these fields free.
