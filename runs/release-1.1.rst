Run release-1.1: the release run of commit f831b93
==================================================

Release 1.1 is commit ``f831b93`` (tag ``v1.1``). It adds to release 1.0 the ECO that makes ``DROPS<N>`` and
``GRANTS_IGNORED`` hold at all ones (runs chan-e1, top-e2 and top-es1, ``runs/eco-1.rst``). The RTL, benches,
constraints and flow scripts of 1.0 are unchanged. The ECO's patch, scripts and sign-off configurations are new,
and so are the Makefile's rules that apply them, the hold report's reading of an ECO stage and the documents.

The run was made in a fresh clone with an empty ``build/``, with ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff``. It started at 11:34 UTC on 2026-12-21. ``make signoff`` rebuilt both levels of 1.0, applied
both ECOs, ran the sign-off command on ``signoff/dqb_chan_eco.toml`` and ``signoff/dqb_top_eco.toml`` and then
every project check on the ECO'd layouts. ``make signoff`` ended with exit 0 after 57 minutes
and ``make handoff`` with exit 0 after 1 more. A first attempt of the same run, started at 11:34 beside an
equivalence job with other settings, lost the top's sign-off to the kernel's out-of-memory kill about 5 minutes
in (``Killed``, with coverage the last check done). It was run again alone, from a new clone.

.. code-block:: text

   SIGNOFF PASS dqb_chan-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dqb_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   xcheck: pass (4 runs: both levels at RTL and on the routed netlists)
   FLAT TIMING PASS (54 s)
   CLOCK REPORT PASS (48 s)
   HOLD REPORT PASS
   counter-saturation: pass (1.3 s, log build/eco/saturation/rtl/run.log)
   counter-saturation: 1.0 fails as it must: COUNTER SATURATION FAIL GRANTS_IGNORED reads 00000002 after the
      first clear and 4 more grants, expected ffffffff (483.100 ns, bclk cycle 579)
   counter-saturation: pass (9.6 s, log build/eco/saturation/netlist/run.log)
   equivalence: ECO'd dqb_chan proved equal to the patched RTL, exit 0 (19 s)
   equivalence: ECO'd dqb_top proved equal to the patched RTL, exit 0, registers that no reset sets starting at
      any value that serves, 32 black boxes compared at their pins (13 s)
   SDC READ-BACK PASS (4 s)
   SDC READ-BACK PASS (17 s)
   hand-off: wrote build/handoff/README.rst

Both sign-off reports carry ``"release": true`` and list no check as not run. ``signoff/pending`` was empty. The
clone stood where the lock folder is out of reach, so ``lock`` was not applicable in this run. It was run alone
from the repository's own checkout on the same files (``signoff run ... --only lock``) and passed at both levels.

Rebuild of 1.0
--------------

The layouts of 1.0 came out bit for bit those of runs chan-r20 and top-r19 (and of release-1.0): SHA-256 of
``build/chan/9_final.gds`` begins ``3269cb16`` and of ``build/top/9_final.gds`` ``e4149407``. The ECO'd layouts
came out bit for bit those of runs chan-e1 and top-e2 (``d79add99`` and ``29f35d5a``).

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - flows of 1.0, synthesis to GDS and timing views of both levels
     - 3.4
   * - synthesis of the patched RTL, ECO stages, final views of the ECO'd levels
     - 1.1
   * - sign-off of ``dqb_chan-eco``
     - 4.8
   * - sign-off of ``dqb_top-eco``
     - 45.0
   * - project checks, saturation bench and the ECO's proofs
     - 3.7
   * - ``make handoff``
     - 1.3

Figures before and after
------------------------

Every figure of the README's table, in release 1.0 (run release-1.0) and in release 1.1 (this run). Sign-off
figures are from ``build/signoff/NAME/report.json``, the others from the project checks' reports in
``build/report``.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - release 1.1
   * - partition throughput
     - 4.000 cclk per read
     - 4.000
   * - top throughput
     - 0.9985 granules per cycle
     - 0.9985
   * - return latency
     - 13.8 bclk cycles
     - 13.8
   * - credit update, grants to one queue every cycle
     - passes
     - passes
   * - status counters at all ones
     - wrap (``make counter-wrap``)
     - hold, on the patched RTL and the ECO'd netlists (``make counter-saturation``, ``counter-saturation-netlist``)
   * - cells synthesized
     - partition 23,044, top's own 69,525
     - 23,115 and 69,016 from the patched RTL, the reference of ``equiv``; the layouts hold those of 1.0 and the
       6 and 12 ECO gates
   * - standard-cell area at sign-off
     - 4,233.7 um2, 16,966.9 um2
     - 4,234.3 um2, 16,968.1 um2
   * - outline
     - 125.01 x 63.72 um, 1,110.402 x 216.0 um
     - the same (``frozen``: outline unchanged)
   * - setup, slow corner
     - partition +9.5 ps; top +9.9 ps in ``func`` (+38.2 ps between registers), +867.8 ps in ``scan``
     - the same
   * - hold, fast corner
     - partition +7.8 ps in ``func``, +0.3 ps in ``scan``; top +6.3 ps in both modes
     - the same
   * - flat timing
     - ``func`` setup +15.2 ps, hold +8.1 ps; ``scan`` setup +803.6 ps, hold +8.1 ps
     - the same
   * - skew and insertion in a partition
     - bclk 24.5 and 233.9 ps, cclk 47.8 and 129.3 ps
     - the same
   * - bclk over the hierarchy
     - 60.8 ps skew, 554.1 ps from the root (616.4 ps from the port); ``scan_clk`` 82.5 and 563.7 ps (649.7 ps)
     - the same
   * - hold buffers
     - 4.43%, 2.33% (2,137 and 5,024 buffers)
     - the same; the ECO stage kept every one
   * - SLVT cells
     - 3.81%, 5.73%
     - 3.80% (the six ECO gates are RVT), 5.73%
   * - static IR drop
     - partition 0.61% VDD, 0.63% VSS; top 1.57% VDD, 1.79% VSS
     - the same
   * - power at sign-off (workload, typical corner)
     - partition 21.19 mW, top 345.43 mW
     - the same to 0.01 mW
   * - scan shift
     - 16 of 16 and 152 of 152 chains
     - the same
   * - control outputs known after reset
     - passes at RTL and on both routed netlists
     - the same, on the patched RTL and the ECO'd netlists
   * - mutants caught
     - partition 28 of 30 and 17 of 20, top 28 of 30 and 15 of 20
     - the same, with the same survivors (the top's control mutants 100, 105 and 108 of 1.0 are drawn as 101,
       106 and 109)
   * - RTL coverage
     - partition 100% of lines and 98.3% of branches, top 99.6% and 99.2%
     - the same

``frozen`` at sign-off, against the layouts of 1.0:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - removed
     - resized
     - moved
     - nets rerouted
     - goal on cells added
   * - ``dqb_chan``
     - 6
     - 0
     - 0
     - 0
     - 23
     - at most 12, met
   * - ``dqb_top``
     - 12
     - 0
     - 0
     - 0
     - 45
     - at most 24, met

Ports, pins, pin order, outline, clock tree and placement were unchanged at both levels.

Worst slack at sign-off, ps, in 1.1. Every figure equals that of 1.0 in run release-1.0 but the partition's
scan-mode setup at the typical corner, a path from ``scan_en`` to a clock gate's test enable, +1,562.9 ps
against +1,562.6 ps.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``dqb_chan``
     - ``func``
     - +9.5
     - +119.6
     - +173.2
     - +28.8
     - +17.5
     - +7.8
   * - ``dqb_chan``
     - ``scan``
     - +1,158.4
     - +1,562.9
     - +1,788.5
     - +11.7
     - +3.1
     - +0.3
   * - ``dqb_top``
     - ``func``
     - +38.2 (outputs +9.9)
     - +156.9
     - +214.3
     - +29.2
     - +16.7
     - +6.3
   * - ``dqb_top``
     - ``scan``
     - +867.8
     - +861.8
     - +858.3
     - +29.2
     - +16.7
     - +6.3

Through the ECO's own gates the worst paths keep +35.7 ps of setup and +47.2 ps of hold in the partition and
+311.5 ps and +101.2 ps at the top (ECO stage logs, ``func``, router's extraction).

Hand-off
--------

``build/handoff`` holds the views of the ECO'd levels, 16 files a level as in 1.0: GDS, LEF abstract, Liberty
at the slow, typical and fast corners (each written in a session of its own), routed netlist, SPEF under each
corner's name, stand-alone constraints of each mode and corner, and the read-back report, with the hold report
and a README beside them. The read-back agreed exactly at every endpoint of every mode, corner and check:

.. code-block:: text

   dqb_chan           working ps  handed ps  endpoints  largest difference ps
   func  slow   setup       7.33       7.33      12585                   0.00
   func  fast   hold        8.12       8.12      12580                   0.00
   scan  slow   setup     829.12     829.12      18720                   0.00
   scan  fast   hold        0.12       0.12      18716                   0.00
   dqb_top
   func  slow   setup       9.78       9.78      43795                   0.00
   func  fast   hold       10.12      10.12      43783                   0.00
   scan  slow   setup     810.67     810.67      63508                   0.00
   scan  fast   hold        6.49       6.49      63496                   0.00

The partition's figures equal those of 1.0. At the top the fast-corner hold figures are 10.12 ps in ``func`` and
6.49 ps in ``scan``, against 7.60 ps and 5.84 ps in 1.0, where the worst was the output ``out_data[481]``. These
are the router's timer under constraints written from the routed database, in which the output delays count from
a register clock pin near the mean arrival. That choice follows the clock arrivals to fractions of a ps, and the
ECO's wiring moved neither a clock cell nor a sink, so the difference lies in that choice, not in the path.
Sign-off's own worst output hold at ``out_data[481]``, from the working constraints, is +39.4 ps at the fast
corner in ``func``.

Not checked
-----------

- The DRC deck ran on a sample of windows, 36 of the partition's 91 and 493 of the top's 2,464, the same draws
  as in release 1.0. The other windows of the ECO'd GDS were not checked. The ECO changed only the wiring near
  the counters, in the partition at about (110, 61) um and at the top at about (260, 160) um.
- LVS traces the GDS's metal and vias to the cells' pins. The kit has no LVS deck, so no device was extracted.
- The SRAM and register-file macros have typical views only, so every figure resting on them is an estimate.
- The top's database keeps the partition's abstract of 1.0. ``eco/abstract_check.py`` found no wire of the top
  within 0.1 um of the eight blockage shapes that the ECO'd abstract adds; the real shapes are judged only in the
  DRC windows that the draw took.
- The saturation bench reaches all ones at the top only from a preload inside the design.
