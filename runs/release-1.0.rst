Run release-1.0: the release run of commit 0fb2cda
==================================================

Release 1.0 is commit ``0fb2cda`` (tag ``v1.0``). It differs from the signed-off commit 135f06c (run clean-2) in
documents, the hand-off target and its checks, and an empty ``signoff/pending``. RTL, constraints and layout
scripts are unchanged. The two pending rows had recorded analysis, not misses. Their content is now the table
under Mutants that survive in the specification's Verification section.

The run was made in a fresh clone with an empty ``build/``, alone on the machine, with
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``. It started at 05:10 UTC on 2026-12-21.
``make signoff`` ended with exit 0 after 60.7 minutes and ``make handoff`` with exit 0 after 1.2 more. Both GDS
came out bit for bit those of runs chan-r20 and top-r19 (and of clean-1 and clean-2).

.. code-block:: text

   SIGNOFF PASS dqb_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dqb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   xcheck: pass (4 runs: both levels at RTL and on the routed netlists)
   FLAT TIMING PASS (57 s)
   CLOCK REPORT PASS (41 s)
   HOLD REPORT PASS
   SDC READ-BACK PASS (4 s)
   SDC READ-BACK PASS (19 s)
   hand-off: wrote build/handoff/README.rst

Both sign-off reports carry ``"release": true`` and list no check as not run. ``signoff/pending`` was empty.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - partition flow, synthesis to GDS and timing views
     - 1.2
   * - top flow, synthesis to GDS
     - 3.0
   * - sign-off of ``dqb_chan``
     - 5.4
   * - sign-off of ``dqb_top`` (DRC 40 minutes and routing 48 minutes of it, side by side)
     - 48.4
   * - own checks (scan shift, four-state check, flat timing, clock report, hold report)
     - 2.8
   * - ``make handoff`` (top abstract and views, stand-alone constraints, read-back)
     - 1.2

Figures of the README
---------------------

Every figure in the README's table comes from this run. Sign-off figures are from ``build/signoff/NAME/report.json``,
the others from the own checks' reports in ``build/report``.

.. list-table::
   :header-rows: 1

   * - target
     - measured
     - source
   * - partition throughput
     - 4.000 cclk per read
     - partition bench, ``test=workload`` (sign-off figure ``bench_cclk_per_read``)
   * - top throughput
     - 0.9985 granules per cycle
     - top bench, ``test=workload`` (``bench_granules_per_cycle``)
   * - return latency
     - 13.8 bclk cycles
     - top bench, ``test=apb`` (``bench_return_latency_cycles``)
   * - credit update, grants to one queue every cycle
     - passes
     - top bench, ``test=forwarding``
   * - cells
     - partition 23,044, top's own 69,525 synthesized
     - sign-off ``size``
   * - outline
     - 125.01 x 63.72 um, 1,110.402 x 216.0 um
     - sign-off figures
   * - setup, slow corner
     - partition +9.5 ps; top +9.9 ps in ``func`` (output ``ch3_cmd_data[21]``; +38.2 ps between registers), +867.8 ps in ``scan``
     - sign-off ``slack``
   * - hold, fast corner
     - partition +7.8 ps in ``func``, +0.3 ps in ``scan``; top +6.3 ps in both modes
     - sign-off ``slack``
   * - flat timing
     - ``func`` setup +15.2 ps, hold +8.1 ps; ``scan`` setup +803.6 ps, hold +8.1 ps
     - ``make flat-timing``
   * - skew and insertion in a partition
     - bclk 24.5 and 233.9 ps, cclk 47.8 and 129.3 ps
     - ``make clock-report``, slow corner
   * - bclk over the hierarchy
     - 60.8 ps skew, 554.1 ps from the root (616.4 ps from the port); ``scan_clk`` 82.5 and 563.7 ps (649.7 ps)
     - ``make clock-report``, slow corner
   * - hold buffers
     - 4.43%, 2.33%
     - ``make hold-report``
   * - SLVT cells
     - 3.81%, 5.73%
     - ``make hold-report``
   * - static IR drop
     - partition 0.61% VDD, 0.63% VSS; top 1.57% VDD, 1.79% VSS
     - sign-off ``ir``
   * - scan shift
     - 16 of 16 and 152 of 152 chains
     - ``make scan-shift-chan``, ``scan-shift-top``
   * - control outputs known after reset
     - passes at RTL and on both routed netlists
     - ``make xcheck``
   * - mutants caught
     - partition 28 of 30 and 17 of 20, top 28 of 30 and 15 of 20
     - sign-off ``mutants``
   * - RTL coverage
     - partition 100% of lines and 98.3% of branches, top 99.6% and 99.2%
     - sign-off ``coverage``

Worst slack at sign-off, ps:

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
     - +1,562.6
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

Hold report
-----------

The hold report (``build/handoff/hold_report.rst``) reads the layouts at commit ``0fb2cda``. It times each level
in the router's timer on the router's extraction, so its slacks differ from sign-off's by a few ps.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers
     - share of standard-cell area
     - budget
     - SLVT share of cells
   * - ``dqb_chan``
     - 2,137 (187.4 um2)
     - 4.43%
     - under 8%, met
     - 3.81%
   * - ``dqb_top``
     - 5,024 (395.0 um2)
     - 2.33%
     - under 10%, met
     - 5.73%

Worst hold slack by clock pair, ps:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - launch and capture
     - SS
     - FF
   * - ``dqb_chan``
     - ``func``
     - bclk to bclk
     - 29.6
     - 9.0
   * - ``dqb_chan``
     - ``func``
     - cclk to cclk
     - 32.5
     - 8.1
   * - ``dqb_chan``
     - ``scan``
     - scan_clk to scan_clk
     - 11.7
     - 0.1
   * - ``dqb_top``
     - ``func``
     - bclk to bclk
     - 30.2
     - 10.1
   * - ``dqb_top``
     - ``func``
     - cclk<N> to cclk<N> (worst of the eight, at a partition's ``cmd_ready``)
     - 77.0
     - 20.4
   * - ``dqb_top``
     - ``func``
     - pclk to pclk
     - 33.6
     - 12.3
   * - ``dqb_top``
     - ``scan``
     - scan_clk to scan_clk
     - 30.2
     - 10.1

No other pair of clocks has a timed hold path. The thinnest figure is the partition's scan-mode hold at FF, a
shift path from the return FIFO's write pointer into its synchronizer (+0.1 ps here, +0.3 ps at sign-off). At the
top, sign-off's own worst hold at FF is +6.3 ps at the address pin of ROB bank 11, which rests on the typical-only
SRAM view. The hold report and the read-back's timer give that pin 16.2 ps.

Hand-off
--------

``build/handoff`` holds, for each level, the GDS, the LEF abstract, Liberty at the slow, typical and fast corners,
the routed netlist, the SPEF under each corner's name, the stand-alone constraints of each mode and corner, and the
read-back report, with the hold report and a README beside them (16 files a level). The constraints are written
back from the working ones on the routed database with ``write_sdc``, one corner a session, with every port delay
set against its reference register clock pin. None of them sources a file or calls a procedure.

The read-back times each level in a fresh session from the handed-over netlist, SPEF and Liberty under each
handed-over file, and the routed database under the working constraints, and compares the slack at every timed
endpoint. Every mode, corner and check agreed exactly:

.. code-block:: text

   dqb_chan           working ps  handed ps  endpoints  largest difference ps
   func  slow   setup       7.33       7.33      12585                   0.00
   func  fast   hold        8.12       8.12      12580                   0.00
   scan  slow   setup     829.12     829.12      18720                   0.00
   scan  fast   hold        0.12       0.12      18716                   0.00
   dqb_top
   func  slow   setup       9.78       9.78      43795                   0.00
   func  fast   hold        7.60       7.60      43783                   0.00
   scan  slow   setup     810.67     810.67      63508                   0.00
   scan  fast   hold        5.84       5.84      63496                   0.00

The typical corner and the other two checks agreed as well (``NAME.readback.txt``). The worst setup here includes
recovery, which sets the scan-mode figures (``crst_n`` and ``presetn``). These figures come from the router's
timer, not from sign-off's.

One file per mode for all corners would not do. Written from the slow corner alone, the top's constraints set bclk
against ``u_rob.slot_done[818]``, while the fast corner alone picks ``u_credit.g_lane[2].u_lane.b_high[14]``. At the
fast corner both lie within 0.01 ps of the mean arrival, but they share different lengths of clock path with the
output registers, so the reconvergence credit differs. Under the working constraints the top's worst fast-corner
hold is at ``out_data[481]``, 7.60 ps in ``func`` and 5.84 ps in ``scan``. Under such a file that output gained more
credit, and the worst hold was 10.12 ps, at a register. A file written with both corners loaded together gave the
same figures. Each corner therefore has its own file. The check was also seen to fail on bad input: a file in which one line
set the min input delay of ``rd_data[3]`` 20 ps earlier failed with ``slack differs by 20.00 ps at
u_ret_fifo.beat_data[3]$_DFF_P_/D``, and a file that sources the helper was refused before any session ran.

Surviving mutants
-----------------

The draws were those of runs chan-s14 and top-s7, with the same survivors: partition mutants 1, 18, 93, 100 and
107, top mutants 7, 28, 93, 96, 100, 105 and 108. After the run, each survivor was run again through every one of
its bench's 12 runs from the run's own bench build (``+signoff_mutant=N``), 144 runs in all, and every one ended
in ``BENCH PASS``, so each still survives. The same script failed caught mutant 0 of the partition on
``test=conflict``. The specification's table gives each survivor's reason.

Not checked
-----------

- The DRC deck ran on a sample of windows, 36 of the partition's 91 and 493 of the top's 2,464. The other windows
  of this GDS were checked only in the extra draws of run clean-1 (same GDS), and the rest have not been checked.
- LVS traces the GDS's metal and vias to the cells' pins. The kit has no LVS deck, so no device was extracted.
- The SRAM and register-file macros have typical views only, so every figure resting on them is an estimate.
