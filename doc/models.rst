Protocol models
===============

Two protocols carry the block's correctness. The tag order decides which granule a returning beat belongs to, and the credit pipeline decides which queue may issue reads. Each is checked by an explicit-state Murphi model in ``model/murphi``. The tag-order model exchanges messages between the units that handle a read, and the credit model follows the balance pipeline cycle by cycle. Both were written from the plan before the RTL. The rules that their writers had to decide are listed with each model.

Running the models
------------------

You run both models with ``make model``. It calls ``model/murphi/run.sh``, which needs the Debian package ``rumur`` and gcc. For every ``*.m`` file in ``model/murphi`` the script generates the verifier's C source in ``build/model``, compiles it with ``gcc -O2 -mcx16`` and runs it on 4 threads with a limit of five minutes, printing the verifier's progress every 20 s. A model that fails, crashes, runs past the limit or is missing (``tag_order.m`` and ``credit.m`` are required) fails the run. The last line reads ``N passed, N failed`` and the script exits non-zero on any failure. The run is not part of CI.

A model may list known-bad variants in lines of the form ``-- flaw N fails "message"``. For each one the script sets the model's constant ``FLAW`` to ``N``, runs the variant on one thread so that the search and its shortest trace do not change between runs, and passes it only if the verifier stops with that message. A variant that passes fails the run, because it shows that the check cannot see the fault. Each verifier's output, with the counterexample trace of a failing run, is kept in ``build/model/NAME.log``.

.. list-table:: Results of ``make model`` (4 threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``tag_order``
     - 2,802,714
     - 12,310,521
     - 163 s
     - no error, 7 flaw variants fail as listed
   * - ``credit``
     - 7,401,652
     - 22,155,588
     - 161 s
     - no error, 7 flaw variants fail as listed

About two thirds of the tag-order time is the liveness check, which runs mostly on one thread after the states have been explored. With the flaw variants, which run on one thread, ``make model`` takes about 20 minutes in all.

Tag-order model
---------------

The model follows one read as a chain of messages. The bundle former takes the next free ROB slot as the read's tag. The dispatcher sends it to the channel that its address selects, and the partition places it in the queue of its bank. The scheduler issues any bank whose queue holds a read, pushes the tag into the tag FIFO and writes the command into the command FIFO. The cclk side presents the command on the channel port, and the controller takes it when it has room and returns its beats in command order. The cclk side writes each beat into the return FIFO, and the bclk side labels it with the tag at the head of the tag FIFO and the beat number that it counts. The ROB writes beats by slot and reads granules out in slot order, skipping dropped slots.

The two FIFOs that cross between bclk and cclk are modelled with their own write and read pointers, each held by its own side, so that a reset of one side alone is seen by the other as a pointer change. A read's return is two beat messages instead of four. Two beats are enough to stop a reset between the beats of one read, which is where a count of reads and a count of beats differ.

.. list-table:: Sizes
   :header-rows: 1

   * - parameter
     - model
     - RTL
   * - ROB slots
     - 4
     - 1,024
   * - channels
     - 2
     - 8
   * - banks per channel, bank-queue depth
     - 2, 1
     - 16, ``BANK_QUEUE_DEPTH``
   * - tag FIFO
     - 2 reads
     - 32 reads
   * - command FIFO
     - 2 entries
     - 8 entries
   * - return FIFO
     - 4 beats
     - 128 beats
   * - reads held by the controller
     - 2
     - set by the controller through ``cmd_ready``
   * - beats per read
     - 2
     - 4
   * - resets in one run
     - 1 (``brst_n`` or one channel's ``crst_n``), at any step
     - any number

Four slots let one channel hold two tags, issued out of slot order, and a queued read when a reset strikes, while the other channel still has a read in flight. No smaller size has requests collide in all these places.

Resets
^^^^^^

``crst_n`` can be asserted at any step and released at any later step. Its assertion resets the cclk side at once: the port register, the command and return FIFO pointers on cclk, the outstanding count and the controller's own commands are lost. The bclk side sees it at once, stops issuing and reading, and then takes the channel down in one step. It completes as dropped every tag in the tag FIFO and every bank-queue entry, resets its own FIFO pointers and holds the channel down until ``crst_n`` is released. A request that arrives while the channel is down is dropped. The cclk side leaves its reset only when the bclk side has come up after that reset.

``brst_n`` clears the bclk side of the block in one step: the ROB, the bank queues, the tag FIFOs and the bclk FIFO pointers. The cclk side of each channel sees it at once and stops reading the command FIFO and writing the return FIFO. A command already presented stays on the port until the controller takes it, and is counted. The cclk side then resets its pointers, sets the count of beats to discard to the beats still owed by the controller, and acknowledges. The bclk side accepts no request until the acknowledge arrives.

Properties
^^^^^^^^^^

Every read carries a ghost bit that is cleared when its slot is dropped or cleared by ``brst_n``. A beat whose bit is cleared is stale, even if its slot number has been given to a new read.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - Ownership
     - Invariant: a slot's tag is held at most once in the bank queues and tag FIFOs, a slot has at most one live command in the command FIFO, the port and the controller, and both hold only while the slot waits. A drop of a slot that is not waiting is an error, and read-out frees only a slot that is done or dropped.
   * - Data
     - Each beat written to the ROB must be live, must belong to the read that owns the labelled slot, and must carry the beat number that the slot expects next. The slot must be waiting.
   * - Order
     - The ROB reads out at its head pointer and skips a slot only when it is dropped. Because each beat is checked against its label, a tag FIFO that falls out of step with the controller shows as a data error.
   * - Unexpected messages
     - A beat with an empty tag FIFO, a read of a FIFO entry that holds nothing, and a write into a full return FIFO are errors.
   * - Outstanding count
     - Invariant: the cclk side's count equals the beats that the controller still owes.
   * - Deadlock freedom
     - Liveness: from every state, a state can be reached in which the reset has been used, every slot is free and both sides of every channel are up. Since the reset is spent, it cannot be the way out, so every issued read must complete as data or as a drop without help. A state from which no rule leads elsewhere is also an error.

What the model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^

The model has no clock. Synchronizer delays are not modelled, and a pointer moved by one side is seen by the other at the next step. The model therefore takes the order of the two reset paths as given (see the rules below) and does not check Gray coding. It leaves out bank timers and the oldest-first choice (any bank with a read may issue, which covers the RTL's choice), the gap of four cclk cycles between commands, the data bits (the ghost identity stands in for them), the return handshake and ROB write arbitration (a labelled beat is written in the same step), the dispatcher's skid buffers, ``cfg_enable``, the bank mapping, the drop counters and the memory clear after ``brst_n``.

The model's controller holds at most two reads, as many as the tag FIFO, so it never owes more reads than the return FIFO holds, even after a ``brst_n``. The model therefore leaves out the rule that the command FIFO lets a command out only while the controller owes fewer reads than that, counting reads from before a ``brst_n``. The partition bench's ``owed_reads`` run covers it.

While both sides of a channel are up, the model moves both pointers of each FIFO back to entry 0 to keep one state for every rotation. The correct design touches neither FIFO between the reset of one side and that of the other, so this removes only duplicate states. The flaw variants keep the rotation, since some of them reset one side alone.

A run with two resets, which covers ``crst_n`` during the recovery from ``brst_n`` and the reverse, takes 12,776,094 states and about 5 minutes on 2 threads for the safety properties alone, without the liveness check. It found no error, but it is over the limit and is not part of ``make model``.

Rules the model fixed
^^^^^^^^^^^^^^^^^^^^^

These rules were decided while the model was written. Each is a rule for the RTL that the model assumes or checks.

- The bclk side learns of ``crst_n`` through a reset synchronizer whose assertion is asynchronous, so it stops reading the return FIFO before the cleared cclk write pointer can reach it through the two-flop pointer synchronizer.
- The cclk side learns of ``brst_n`` the same way, so it stops reading the command FIFO before the cleared bclk write pointer reaches it. Beats that arrive between ``brst_n`` and the pointer reset are dropped and counted.
- The discard after ``brst_n`` counts the beats that the controller still owes, not four beats for each read outstanding, because a read can be partly returned when the reset is taken.
- The cclk halves of both FIFOs stay in reset from the assertion of ``crst_n`` until the bclk side has drained and come up after that reset. The cclk side's copy of the channel-up flag is cleared by ``crst_n``, so that it cannot carry an up from before the reset.
- The controller is reset by the same ``crst_n`` and returns no beat of a command taken before it.
- A drop can follow some beats of its own read, when ``crst_n`` strikes between the beats. The ROB takes the drop and discards the beats already written.

Findings
^^^^^^^^

Each row gives a rule that the model needs. With the rule removed (the flaw number in ``tag_order.m``) the model fails with the shortest trace described. Review cases are those of :doc:`design_review`.

.. list-table::
   :header-rows: 1

   * - case
     - what the model showed
     - what the design does
     - bench run
   * - R6, ``brst_n`` withdraws a presented command (flaw 1)
     - One read is presented when ``brst_n`` clears the port register at once. The controller takes it anyway, uncounted, and its beat comes back after the acknowledge with no tag waiting (7 steps). Had a request been accepted first, the beat would have been labelled with the new read's tag.
     - ``brst_n`` acts on the cclk side on a cclk edge. A presented command completes its handshake and is counted, and only ``crst_n`` resets the port registers and the count.
     - ``chan test=brst_wait``, ``chan test=brst_returns``, ``top test=brst_wait``
   * - R8, a short ``crst_n`` drops only the tags it sees (flaw 2)
     - Two tags are in the tag FIFO, issued out of slot order, and two reads wait in bank queues. The channel drops the head tag and the queued reads and comes up. The second tag stays, its read was lost with the cclk side, and the ROB waits for that slot forever (deadlock, 11 steps).
     - Every tag up to the tag FIFO's write pointer and every bank-queue entry is dropped, and both FIFOs stay in reset until the drain is done and ``crst_n`` is released.
     - ``chan test=crst_pulse``, ``top test=crst_pulse``
   * - R12, bclk restarts before the cclk pointers are reset (flaw 3)
     - A beat is in the return FIFO when ``brst_n`` strikes. The bclk read pointer goes to 0 while the cclk write pointer stays at 1, so the bclk side reads the stale beat at once, with no tag waiting (7 steps).
     - The cclk side acknowledges its pointer reset, and the bclk side keeps ``req_ready`` at 0 and reads nothing until the acknowledge arrives.
     - ``chan test=brst_wait`` with a slow cclk, ``top test=brst_wait``
   * - Controller keeps its commands across ``crst_n`` (flaw 4)
     - A command taken before ``crst_n`` returns its beat after the channel is up again. The beat arrives with no tag waiting (11 steps).
     - The interface requires the controller to be reset by the same ``crst_n``.
     -
   * - cclk side leaves ``crst_n`` at its release (flaw 5)
     - ``crst_n`` is a one-step pulse. The cclk side comes up before the bclk side has taken the channel down, finds the bclk write pointer ahead of its own cleared read pointer and reads again the entry that it had presented before the reset (7 steps).
     - The cclk halves of both FIFOs stay in reset until the bclk side has drained and come up after this reset.
     - ``chan test=crst_pulse``
   * - Discard counted as four beats a read (flaw 6)
     - One beat of a read has returned when ``brst_n`` is taken. The discard counts the whole read, so it also swallows the first beat of the next read, whose second beat is then labelled as beat 0 (16 steps).
     - The discard counts the beats still owed.
     - ``chan test=brst_returns``
   * - bclk side sees ``crst_n`` through a plain synchronizer (flaw 7)
     - The bclk side has read one beat. ``crst_n`` clears the cclk write pointer, and before the bclk side sees the reset it finds the pointers unequal and reads an entry that holds nothing (8 steps).
     - The bclk side takes ``crst_n`` through a reset synchronizer with asynchronous assertion, so it stops reading before the pointer change arrives.
     -
   * - Drop after some beats of the same read
     - With a check that a drop finds no beats written, the model fails: ``crst_n`` strikes after beat 0 of the head read has been labelled, and the drain then drops that read (10 steps). This check is not in the model.
     - The ROB accepts a drop after some of the read's beats and discards them. The interface states that a read may return fewer than four beats before its drop.
     -

Credit model
------------

The credit model follows the balance pipeline of :doc:`credit` cycle by cycle, with its forwarding, merging, debit queues, sweep, pending and eligible bits, size change and two pick levels, at 4 queues in 2 lanes. It checks that credit is conserved, that no queue is picked twice, that no balance goes below 0, that the debit queue never overflows and that the pipeline makes progress. Its sizes, what it leaves out and the failing cases that each rule prevents are given in :doc:`credit`, section Model of the pipeline.
