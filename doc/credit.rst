Credit accumulator and bundle former
====================================

The credit accumulator (``dqb_credit``) keeps a 24-bit byte balance for each of the 1,024 queues and marks the queues whose balance covers one bundle. The bundle former (``dqb_bundle``) picks those queues in round-robin order, reads each picked queue's head pointer and issues ``bundle_size`` reads of 64 bytes from it, one per cycle, each with the next ROB slot as its tag. The pick does not wait for the debit. It marks the queue pending, and the debit is applied later in the balance pipeline, which then clears the pending bit. This chapter gives the cycle-by-cycle rules that you need to predict and check both units. The port contract is in the interface document, section Credit and reads.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - queue q
     - word
   * - balances
     - 4 two-port register files of 128 x 64, both clocks on bclk
     - macro q[9:8], word q[7:1]
     - bits 23:0 hold the balance of the even queue (q[0] = 0), bits 55:32 that of the odd queue. Bits 31:24 and 63:56 are written as 0. A pass writes its own half by mask.
   * - head pointers
     - 4 single-port SRAMs of 256 x 34
     - macro q[1:0], word q[9:2]
     - the 34-bit byte address of the queue's next read. Bits 5:0 are always 0.

After ``brst_n`` both units spend 256 cycles clearing their memories. The balances are written with 0. The head pointer of queue q is written with ``(q << 24) | (q[6:0] << 6)``, so macro m, word w holds ``{w, m, 11'b0, w[4:0], m, 6'b0}``. ``sts_ready`` rises after the last clear write. A grant seen while ``sts_ready`` is 0 is dropped and counted in ``sts_grants_ignored``, and the bundle former makes no pick.

Balance pipeline
----------------

The balance pipeline has one lane per balance macro, so lane m serves queues 256m to 256m+255. Grants enter a grant register and a merge register that are shared by the four lanes. Every lane then takes one pass a cycle through its own stages. A pass carries one queue, an amount and optionally the debit of that queue's last pick.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - what happens
   * - 0
     - port
     - ``grant_valid``, ``grant_queue`` and ``grant_amount`` are presented.
   * - 1
     - GR
     - The grant register holds the grant if ``sts_ready`` was 1 at the edge.
   * - 2
     - MR
     - The merge register holds the grant. Each lane chooses its pass for stage I (see Issue).
   * - 3
     - I
     - The lane reads word q[7:1] of its macro. The change to the balance is formed as amount less 64 x debit size, a signed 19-bit value.
   * - 4
     - R
     - The word arrives and is registered. The forwarding source for stage B is chosen (see Forwarding).
   * - 5
     - B
     - The old balance is taken from the word or from a pass ahead of it in the lane. The change is added and the result saturated at 2^24 - 1.
   * - 6
     - W
     - The result is written to the queue's half. The queue's eligible bit is set to whether the result covers one bundle at the current size, and a pass that carried a debit clears the pending bit. Both take effect at the end of the cycle.

A grant therefore reaches the array 6 cycles after it is presented, and the first read of a newly eligible queue leaves on ``read_valid`` 16 cycles after its grant when nothing else is waiting.

Merging
^^^^^^^

The merge register absorbs the grant in GR when both name the same queue and the merge register holds fewer than four grants. It then issues nothing in that cycle. Otherwise it issues its pass to lane q[9:8] and loads the grant in GR. A run of grants to one queue in consecutive cycles becomes one pass for every four grants, so that queue's lane has three free cycles in four. The merged amount is up to 18 bits wide. Because every grant amount is positive, one saturating addition of the sum gives the same balance as four saturating additions.

Issue
^^^^^

In the MR cycle each lane takes exactly one of the following, in this order of priority:

.. list-table::
   :header-rows: 1

   * - priority
     - pass
     - debit carried
   * - 1
     - the merge register's pass, if it issues to this lane
     - the queue's own debit, if it is in the lane's debit queue, which is then removed
   * - 2
     - the next debit from the lane's debit queue, in round-robin order of its slots
     - that debit, amount 0
   * - 3
     - the next queue of the sweep (see Bundle size changes)
     - none, amount 0
   * - 4
     - nothing
     -

Grants never wait, so a grant always takes the cycle. The debit and sweep passes use only cycles that the grants leave free in that lane. The debit queue is searched by queue number, so a debit that a grant's pass has taken is removed at once and never uses a cycle of its own.

Forwarding
^^^^^^^^^^

A pass reads the array at the end of stage I. The register file returns the old word when it is written in that same cycle, so the writes of the three passes that were 1, 2 and 3 cycles ahead in the same lane are not in the word that was read. Stage R compares the pass's queue number with the queues in stages B, W and W2 and registers a one-hot select. In stage B the old balance is taken from the first match in this order:

.. list-table::
   :header-rows: 1

   * - order
     - source in stage B
     - pass that was ahead by
   * - 1
     - result register of stage W
     - 1 cycle
   * - 2
     - copy W2 of the result
     - 2 cycles
   * - 3
     - copy W3 of the result
     - 3 cycles
   * - 4
     - registered word, half q[0]
     - 4 cycles or more

The match is on the whole queue number inside the lane (q[7:0]), so a pass of queue q ^ 1 never forwards into queue q. W2 and W3 are never written to the array. They exist only as forwarding sources.

Picks and debits
----------------

The bundle former picks from ``candidate_queues``. A queue is a candidate when its eligible bit is 1, its pending bit is 0, and its lane's debit queue has room. The pick runs in two pipelined levels:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - what happens
   * - 0
     - L1
     - The 1,024 candidates form 32 groups of 32 (group q[9:5]). The first group with a candidate after the group pointer is chosen and becomes the new group pointer.
   * - 1
     - L2
     - Inside that group the first candidate after the group's own queue pointer is chosen, leaving out the queue in the pick register. The size is taken from ``candidate_size`` in this cycle.
   * - 2
     - PK
     - The pick register holds the pick. The credit accumulator puts it into a free slot of the lane's debit queue and sets the pending bit at the end of the cycle. The bundle former puts it into its pick FIFO.

The pick register is left out at L2 because its pending bit is not yet set. L1 may choose a group whose only candidate is that queue, and L2 then picks nothing in the next cycle.

Each lane has a debit queue of 4 slots, each holding a queue number and the size latched at the pick. A lane has room when its slots in use, plus one if the pick register holds a queue of that lane, are fewer than 4. A pick therefore always finds a free slot.

Pending and eligible bits
^^^^^^^^^^^^^^^^^^^^^^^^^

Each queue has one pending bit and one eligible bit, reset to 0.

.. list-table::
   :header-rows: 1

   * - bit
     - set
     - cleared
   * - pending
     - at the end of the PK cycle
     - at the end of stage W of the pass that carried the debit
   * - eligible
     - at the end of stage W of any pass whose result covers one bundle at the current size
     - at the end of stage W of any pass whose result does not, and for every queue at once in the cycle that a new bundle size takes effect

Only a debit lowers a balance, and a queue carries at most one debit at a time, so the balance that made a queue eligible still covers the latched size when its debit is applied. A pass of a pending queue that did not carry the debit may write a stale eligible bit, but the pending bit hides it from the pick until the debit's own pass writes the bit again.

A queue is picked again at the earliest 8 cycles after its previous pick: PK, issue, I, R, B and W of the debit pass, then L1 and L2.

Bundle size changes
^^^^^^^^^^^^^^^^^^^

The credit accumulator registers ``cfg_bundle_size`` (a value of 0 is taken as 1 and values above 8 as 8) and compares it with the size in use. In the cycle that they differ, the new size is taken at the end of the cycle, every eligible bit is cleared, any eligible update of that cycle is discarded, and every lane restarts its sweep. Eligible bits set after that cycle are judged against the new size, and the pick latches the size in use in its L2 cycle, so a pick never uses a size that its eligible bit was not judged against. Picks made before the change keep their size, and their debits and reads use it.

A queue whose balance covers the new size becomes eligible again at its next pass. A queue that gets no grant is re-evaluated by the sweep, which passes each of the lane's 256 queues once with amount 0, using only the lane's free cycles. A change during a sweep restarts it from queue 0.

Head pointers and reads
-----------------------

The bundle former's pick FIFO has 8 entries. L1 chooses a group only while the pick allowance register is 1. The register is loaded with whether the FIFO entries, the picks in L2 and PK and the allowance itself add up to fewer than 8, and it is 0 while ``sts_ready`` was 0 in the cycle before. It is registered so that the pick register does not reach the group choice in the same cycle. Because it counts its own cycle's group choice as a pick in flight, the FIFO never overflows, although the counts it is loaded from are a cycle old. The head-pointer stages are:

.. list-table::
   :header-rows: 1

   * - stage
     - what happens
   * - P
     - The oldest pick reads word q[9:2] of macro q[1:0].
   * - D
     - The macro output is registered.
   * - E
     - The next head is formed by adding the size to bits 23:6, which wrap, while bits 33:24 stay. The head and the size enter the bundle queue.
   * - WB
     - The next head is written back.

A pick moves into P only when its macro is not written in the next cycle (stage E does not hold the same macro), when P and D hold no pick of the same queue, and when the bundle queue has room for it together with the picks in P, D and E. The bundle queue has 8 entries, so that at bundle size 1 a pick can enter P in every cycle.

The read port is registered. A read is loaded into it when the port is empty or ``read_ready`` is 1, the bundle queue is not empty, and the count of free ROB slots is not 0. Each load takes the next tag (0 to 1,023, wrapping) and lowers the free count by one, and each ``slot_free`` pulse raises it by one. The free count is 1,024 after reset. The address steps by 64 with bits 23:6 wrapping inside the queue's region, and the bundle leaves the bundle queue with its last read.

Ports between the two units
---------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - description
   * - ``candidate_queues``
     - ``dqb_credit``
     - 1,024
     - Eligible, not pending, and the lane's debit queue has room. Driven from flip-flops through one AND gate.
   * - ``candidate_size``
     - ``dqb_credit``
     - 4
     - The bundle size against which the eligible bits are judged.
   * - ``pick_valid``, ``pick_queue``, ``pick_size``
     - ``dqb_bundle``
     - 1, 10, 4
     - The pick register.

``cfg_bundle_size`` is not used by ``dqb_bundle``, because every bundle's size comes with its pick.

Throughput limits
-----------------

The output reaches one granule per cycle only when none of the following limits applies. The figures in the last column were measured on the unit's own smoke run with a sink that is always ready.

.. list-table::
   :header-rows: 1

   * - case
     - limit
     - measured
   * - One eligible queue
     - size / 8 granules per cycle, since the queue is picked again 8 cycles after its previous pick. One granule per cycle needs queues whose bundles picked within 8 cycles add up to 8 or more.
     - 0.465 at size 4, 0.909 at size 8
   * - Every picked queue in one head-pointer macro (same q[1:0])
     - size / 2 granules per cycle, since each pick reads and writes its head pointer in that single-port macro. The throughput target therefore holds for a size of 2 or more.
     -
   * - A grant every cycle to one queue, the picked queues in the same lane
     - about 0.75 x size granules per cycle, because merging leaves three free cycles in four for the debits of the other queues
     - 1.000 at sizes 4 and 2, 0.769 at size 1 (queue 0 granted every cycle, queues 1 to 40 holding 64 KB each)
   * - A grant every cycle to the picked queues themselves
     - none, because each debit rides its queue's next grant pass
     - 0.995 at size 1 (64 bytes a cycle, round robin over queues 0 to 7)
   * - A grant every cycle to different queues of one lane
     - No free cycle is left in that lane. Debits of other queues in the lane wait until the grants pause, so picks of the lane stop once its debit queue is full, the granted queues' own picks included.
     - 16 reads in 1,000 cycles at size 4 (grants round robin over queues 0 to 7, queues 50 to 60 holding 4 KB each)
   * - All 1,024 ROB slots in use
     - Reads wait for ``slot_free``.
     -

Model of the pipeline
---------------------

The Murphi model of the credit pipeline (``credit.m`` in ``model/murphi``) follows the RTL cycle by cycle: grant and merge registers, two lanes with stages I, R, B, W, W2 and W3, the forwarding select, the debit queues with their search and round-robin order, the sweep, the pending and eligible bits, the size change and the two pick levels with the pick register. Every rule of the model is one clock edge, on which the grant, the configured size and whether the bundle former accepts a pick are chosen freely.

.. list-table::
   :header-rows: 1

   * - parameter
     - model
     - RTL
   * - queues, lanes
     - 4 queues in 2 lanes, queue q in lane q / 2, half q % 2
     - 1,024 in 4
   * - pick groups
     - 2 groups of 2 (one a lane)
     - 32 of 32
   * - debit queue slots per lane
     - 2 in lane 0, 1 in lane 1, so that two queues contend for one slot
     - 4
   * - balance, saturation
     - units of 64 bytes, saturating at 2
     - bytes, saturating at 2^24 - 1
   * - grant amount, merge limit
     - 1 unit, 2 grants
     - 0 to 65,535 bytes, 4 grants
   * - bundle sizes
     - 1 and 2, either at the start
     - 1 to 8
   * - length of a run
     - 4 grants and 1 size change, then the model waits until the unit is idle and starts again
     - unbounded

It checks these properties:

.. list-table::
   :header-rows: 1

   * - property
     - how
   * - Credit is conserved
     - Every result in stage B equals the sum of the grants and debits issued to that queue, saturated in issue order. Once nothing of a queue is in flight and it never saturated, its balance equals its grants less the bundles picked.
   * - No double pick
     - A pick is made only for a queue with no debit in the pick register, the debit queue or the pipeline, and at most one such debit exists per queue.
   * - No negative balance
     - No sum in stage B is below 0, and no debit is issued against credit that the queue does not have.
   * - Forward progress
     - A run may start again only when no queue is pending, nothing is in flight and every balance is below the bundle size. A state with work left from which no other state follows is reported as a deadlock.
   * - Debit queue never overflows
     - A pick always finds a free slot in its lane.

The model leaves out the head-pointer stages and the read port (it accepts or refuses picks freely instead), the clear after reset, grant amounts of 0 and amounts that differ, merges of more than two grants, runs of more than 4 grants or more than one size change, and livelock (a cycle of states that makes no progress), which the deadlock check does not see. A version with 5 grants a run had not finished after 8 minutes, over the 5-minute limit, and was cut to 4.

The model is compiled and run as follows. It checks 7,401,652 states in about 2.5 minutes with 4 threads and reports no error.

.. code-block:: sh

   rumur --threads 4 credit.m -o credit.c
   gcc -O2 -mcx16 -o credit credit.c -lpthread
   ./credit

What the model found
^^^^^^^^^^^^^^^^^^^^

With every rule of this chapter in place, the model finds no error. Each rule was then removed in turn, and the model found the shortest failing case below within seconds. The model keeps each removal as a numbered flaw, selected by its constant ``FLAW``, and the model run checks that every flaw still fails with its listed message. Each case is a directed test of the testbench, run on the RTL with the rule in place and checked against the reference model.

.. list-table::
   :header-rows: 1

   * - rule removed
     - failing case (model)
     - property broken
     - directed test
   * - Forwarding from W3 (the pass 3 cycles ahead)
     - A grant pass of queue 2 is followed 3 cycles later by the sweep pass of queue 2 after a size change. The sweep pass reads the word in the cycle that the grant is written, gets the old balance and writes it back, so the grant is lost.
     - credit conserved
     - Grants to one queue 1, 2 and 3 cycles apart, and a size change 1 to 3 cycles after a grant to a queue with a low number in its lane, so that the sweep reaches it while the grant is in flight.
   * - Pick register left out at L2
     - Queue 1 is the only candidate of its group, and the bundle former accepts picks in two consecutive cycles. L2 picks queue 1 again in the cycle after its first pick, before its pending bit is set.
     - no double pick
     - A single eligible queue, with picks accepted every cycle.
   * - Pending cleared when the debit pass issues, not at its write
     - Queue 1 is picked, its debit pass issues and the pending bit falls while the eligible bit still holds the value from before the debit. The queue can be picked again against credit that the debit in flight is about to remove.
     - no double pick, no negative balance
     - A single queue holding credit for one bundle and less than one more, so that only the debit's own write can stop a second pick.
   * - Eligible bits kept on a size change
     - Queue 0 holds one unit and is eligible at size 1. The size changes to 2 and queue 0 is still a candidate, so it can be picked for two units.
     - no negative balance
     - A queue holding 100 bytes, eligible at bundle size 1, then a change to size 4 with picks accepted.
   * - No sweep after a size change
     - Queue 0 holds two units, the size changes from 1 to 2 and no further grant arrives. Its eligible bit stays 0 and it is never picked.
     - forward progress (deadlock)
     - A size change while queues hold credit and no further grants arrive. Every queue that covers the new size must be picked.
   * - Pick register not counted in the lane's room
     - Lane 1 has one slot. While queue 2 is in the pick register the slot is still empty, so queue 3, the other queue of lane 1, is still a candidate and is picked in the next cycle. Its insertion finds the slot taken by queue 2.
     - debit queue never overflows
     - Grants every cycle to queues of one lane while other queues of that lane are eligible, so that its debit queue fills, with an assertion that an insertion always finds a free slot.
   * - Debit not removed when a grant's pass takes it
     - Queue 1 is picked and a grant to queue 1 follows, whose pass takes the debit. The slot stays valid and is issued again in a free cycle, so the bundle is debited twice.
     - no double pick, credit conserved
     - A pick of a queue followed within a few cycles by a grant to it, then free cycles in its lane.
