Hold buffers by cause
=====================

The hold report of runs chan-s8 and top-r6 put 3.14% of the partition's cell area and 9.47% of the top's into
hold buffers, against 8% and 10%. The report now charges each buffer to the worst hold path through it, by clock
pair and by where the path ends (``make hold-report``):

.. list-table::
   :header-rows: 1

   * - top, run top-r6
     - buffers
     - share of cell area
   * - scan shift paths within the bclk tree
     - about 13,000
     - 5.62%
   * - channel inputs into the partitions
     - about 5,400
     - 2.2%
   * - the rest
     - about 3,500
     - 1.7%

Diagnosis
---------

Two causes held most of it. The chains were stitched by place before the trees were built, so most shift paths
joined flops on different leaves of the clock tree and took hold delay for the skew between them: 15,251 of the
top's shift joins crossed leaves. And the top repaired the hold of the channel inputs, since the partitions' budgets
counted from their registers' mean arrival, with the partitions' 183 ps cclk trees and the top's root buffers to
cover. Moving that repair into the partition with a budget (see :doc:`ports`) left the cause, the insertion, to
be shortened; the cclk tree is now about 40 ps at the fast corner.

A third cause showed on the way: the routing stage's setup repair took out hold buffers of scan shift paths,
which look like spare delay in functional mode, and left 13 shift paths in the partition short of hold by up to
104 ps (run chan-s9). The routing stage's setup repair now keeps every buffer.

Fix
---

- Each chain is walked again leaf by leaf once the trees are built (``flow/scan_order.tcl``): joins between
  leaves fall from 3,697 to 499 in the partition and from 15,251 to about 1,600 at the top.
- The channel inputs' hold is repaired in the partition against a written budget, on a short hand-built tree.
- The routing stage's setup repair keeps every buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - before (chan-s8, top-r6)
     - after (chan-r19, top-r11)
   * - partition hold buffers, share of cell area
     - 1,727, 3.14%
     - 2,125, 4.43%
   * - top hold buffers, share of cell area
     - 21,923, 9.47%
     - 4,918, 2.27%
   * - top, shift paths within the bclk tree
     - 5.62%
     - 0.79%
   * - top, channel inputs
     - 2.2%
     - none in functional mode
   * - partition, channel inputs and return FIFO writes
     - about 1.5%
     - 3.2% (its budget now holds them)
