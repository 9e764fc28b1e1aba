Run drc-2.0: further DRC draws on the GDS of release 2.0
========================================================

Sign-off's DRC check cuts the GDS into windows of at most 10 um a side and runs the kit's deck on a sample of them:
36 of the partition's 91 and a fifth of the top's 2,464 (493), drawn with a weight for the wires that each holds.
Each further draw below is ``signoff run signoff/NAME.toml --only drc --seed N`` with an output folder of its own,
on the GDS of release 2.0, which is bit for bit that of runs chan-v4 and top-v7. ``checks/drc_windows.py`` reads
the window layouts that each run cut out and counts the windows judged by the draws together, the release run's
own draw included. The draws ran beside the release run and after it, at 1 to 14 cores each. A watchdog stopped every draw when
free memory fell under 7 GB (at 21:00 UTC, during the release run's top sign-off), and those draws were started
again.

Partition
---------

The release run's own draw and eight further seeds judged 89 of the 91 windows, with no marker:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not judged before
     - judged in all
   * - release run (default seed)
     - 36
     - 36
     - 36 (39.6%)
   * - seed 1
     - 36
     - 22
     - 58 (63.7%)
   * - seed 2
     - 36
     - 10
     - 68 (74.7%)
   * - seed 3
     - 36
     - 8
     - 76 (83.5%)
   * - seed 4
     - 36
     - 6
     - 82 (90.1%)
   * - seed 5
     - 36
     - 4
     - 86 (94.5%)
   * - seed 6
     - 36
     - 3
     - 89 (97.8%)
   * - seeds 7 and 8
     - 36 each
     - 0
     - 89 (97.8%)

Seeds 1 to 4 ran on the GDS of the working build and seeds 5 to 8 on that of the first release attempt, both bit
for bit the released GDS. The two windows left, columns 5 and 7 of 13 in rows 1 and 4 of 7 (about 48 to 58 um by 9
to 18 um, and 67 to 77 um by 36 to 46 um), lie over the two FIFO macros, which hold few wires, so the weighted draw
seldom picks them. Seeds 9 to 12 were started twice beside the release run and stopped by the watchdog each time,
and seed 9 ran once more at the end: it judged 36 windows, none of them new, with no marker.

Top
---

The release run's own draw judged 493 of the 2,464 windows (20.0%). One further draw, seed 1 at 14 cores after the
release run (35 minutes, 2,077 s of it in the deck), judged 493 windows, 223 of them not judged before, with no
marker, so 716 windows (29.1%) have been judged. Seeds 2 and 3 were started twice and stopped: beside the release
run by the watchdog, and after it because three draws side by side at 3 cores each would have taken over two
hours. They, and the rest of the top's windows, stay to be drawn.

No draw found a marker outside the rules that stock blocks break too, which sign-off counts apart and does not
judge.
