Run release-2.1: the release run of commit 8d69de0, which failed two project checks
===================================================================================

Commit 8d69de0 carries the four mends for release 2.1 (``runs/reset-2.1.rst``), the scan input hold ECO of the
top's routing stage (``runs/top-w4.rst``) and the figures of run top-w4 in ``runs/signoff.csv``, with
``signoff/pending`` empty. The run was made in a fresh clone with an empty ``build/``, with
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``. It started at 17:48 UTC on 2026-12-22 and
``make signoff`` ended with exit 2 after 139 minutes, 109 of them in the top's sign-off. Three further DRC draws of
the partition ran beside it at two cores each.

.. code-block:: text

   SIGNOFF PASS dqb_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dqb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS      (dqb_chan: 16 of 16 chains, 35 spare flops on no chain)
   SCAN SHIFT PASS      (dqb_top: 152 of 152 chains, 387 spare flops in all on no chain)
   xcheck: pass         (4 runs: both levels at RTL and on the routed netlists)
   FLAT TIMING PASS (102 s)
   CLOCK REPORT PASS (111 s)
   HOLD REPORT FAIL
   - dqb_chan: build/chan/8_route.v holds 2384 hold buffers, but 2168 before the stage, 214 inserted, at most 0 removed and at most 0 taken back by its log do not give that
   counter-saturation: pass (RTL, 3.1 s; routed netlists, 65.5 s)
   equivalence: routed dqb_chan and dqb_top proved equal to their RTL, exit 0, spares in
   spare report: pass (dqb_chan)
   spare report: FAIL: 3 cells lie further than 36.0 um from a cluster, up to 39.82 um
   floorplan check: all pass (both placed levels)
   MACRO DERATE PASS (both levels, both modes)

Both sign-off reports carry ``"release": true`` and list no check as not run. The lock check was not applicable
because the clone had no lock folder beside it; ``signoff run --only lock`` at both levels in the working checkout,
on the same limit files, passed. ``make handoff`` stopped at the top's spare figures, so no hand-off was built.
Both GDS are bit for bit those of the working builds: the partition's that of runs chan-w6 and top-w4, the top's
that of run top-w5.

Failures
--------

The hold report checks each repair stage's hold buffers against its log. The partition's routing stage has 216
new hold buffers (``hold7223`` to ``hold7595``, not contiguous) where the log reports 1, 22 and 191 inserted. Which repair left the
two others uncounted was not found in this session, so the partition's hold-buffer and SLVT shares were not
reported. The top's section of the report gives a hold-buffer share of 2.56% and an SLVT share of 4.07% of cells.

The spare report measures each cell's distance to the nearest spare cluster. At the top three repair buffers on
bclk, added by the stages after placement, lie 36.13, 36.18 and 39.82 um from one, against the 36 um bound of
the specification (``rebuffer19933`` at 579.6, 77.6 um is the furthest). The spare clusters are placed for a
reach of 33 um in the placement stage. Both stand in ``signoff/pending``.

Further DRC draws on the partition
----------------------------------

``signoff run signoff/dqb_chan.toml --only drc --seed N`` for seeds 1 to 3, on the GDS of the working build,
which is that of the release run. ``checks/drc_windows.py`` counts the windows judged:

.. code-block:: text

   release run's draw: 36 windows, 36 not judged before, drc pass, 0 markers; 36 of 91 judged so far (39.6%)
   seed 1: 36 windows, 23 not judged before, drc pass, 0 markers; 59 of 91 judged so far (64.8%)
   seed 2: 36 windows, 9 not judged before, drc pass, 0 markers; 68 of 91 judged so far (74.7%)
   seed 3: 36 windows, 8 not judged before, drc pass, 0 markers; 76 of 91 judged so far (83.5%)

No further draw of the top was run.

Figures
-------

The README's table gives the figures of this run against those of release 2.0. Against 2.0 the partition's setup
is +9.3 ps (+14.8), its hold +11.4 ps (+8.1); the top's setup is +14.5 ps (+2.3) and its hold +7.7 ps in ``func``
and +2.7 ps in ``scan`` (+9.6 and +8.7).
