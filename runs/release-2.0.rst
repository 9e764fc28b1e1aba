Run release-2.0: the release run of commit 7a2f55a
==================================================

Release 2.0 is commit ``7a2f55a`` (tag ``v2.0``), a new layout of both levels. Its RTL is that of release 1.0
with the saturating counters of release 1.1 merged in, and both levels carry spare-cell clusters (runs chan-v4 and
top-v7, ``runs/spares-1.rst``). Outline, pins, floorplan, clocking and constraints are those of 1.x, and the
partition's pins in its abstract are those of 1.1 to the last rectangle.

The run was made in a fresh clone with an empty ``build/``, with ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff``. It started at 20:41 UTC on 2026-12-21. ``make signoff`` ended with exit 0 after 73 minutes and ``make handoff`` with exit 0 after 1 more. Extra DRC draws of the partition and the top ran
beside it on the same GDS (``runs/drc-2.0.rst``), stopped by a watchdog whenever free memory fell under 7 GB.

A first release run at commit d1d0e05 gave the same sign-off and project checks (``make signoff`` exit 0 after 69
minutes), but its ``make handoff`` stopped at once: the hand-off rule named ``$(SPARES)/dqb_chan.figures.csv``
before the Makefile set ``SPARES``. Commit 7a2f55a sets it with the hand-off's other folders (with that Makefile,
``make handoff`` on the first run's clone passed), and this run is the release run of that commit.

.. code-block:: text

   SIGNOFF PASS dqb_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dqb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS      (dqb_chan: 16 of 16 chains, 36 spare flops on no chain, their SE, SI and D tied)
   SCAN SHIFT PASS      (dqb_top: 152 of 152 chains, 395 spare flops in all on no chain, tied)
   xcheck: pass         (4 runs: both levels at RTL and on the routed netlists)
   FLAT TIMING PASS (40 s)
   CLOCK REPORT PASS (41 s)
   HOLD REPORT PASS
   counter-saturation: pass (RTL, 1.2 s; routed netlists, 15.5 s)
   equivalence: routed dqb_chan and dqb_top proved equal to their RTL, exit 0, spares in
   spare report: pass   (both levels)
   floorplan check: all pass (both placed levels, with every planned spare cluster)
   SDC READ-BACK PASS (4 s)
   SDC READ-BACK PASS (18 s)
   hand-off: wrote build/handoff/README.rst

Both sign-off reports carry ``"release": true`` and list no check as not run. ``signoff/pending`` was empty. The
routed netlists were proved equal to the RTL with the spares in (both proofs ended within a minute, the top
with its eight partitions as black boxes compared at their pins). The saturation bench passed on
the RTL and on the routed netlists.

Both GDS came out bit for bit those of runs chan-v4 and top-v7 (SHA-256 ``54a414cf...`` and ``6f54b874...``), on
which the figures of ``runs/signoff.csv`` were recorded.

Hand-off
--------

``make handoff`` wrote the views of both levels, each level's spare list (``dqb_chan.spares.csv``, 548 cells, and
``dqb_top.spares.csv``, 3,206 cells: instance, cluster, master, role, place, orientation and clock domain), and the
spare figures in its README. The stand-alone constraints read back with the working constraints' slack at every
endpoint, at both levels, in both modes and at all three corners (``SDC READ-BACK PASS``).

Before and after
----------------

Release 1.1 figures are from run release-1.1 and 2.0 figures from this run. Slack is sign-off's, setup at SS and
hold at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - partition throughput, cclk per read
     - 4.000
     - 4.000
   * - top throughput, granules per cycle; return latency, bclk cycles
     - 0.9985; 13.8
     - 0.9985; 13.8
   * - cells synthesized, partition and top
     - 23,115 (patched RTL; layout of 1.0 with 23,044 and 6 ECO gates); 69,016 (patched RTL; layout 69,525 and 12)
     - 23,115; 69,016
   * - standard-cell area, partition and top
     - 4,234.3 um2; 16,968.1 um2
     - 4,309.0 um2; 17,264.3 um2
   * - partition setup and hold, ``func``
     - +9.5 ps; +7.8 ps
     - +14.8 ps; +8.1 ps
   * - partition setup and hold, ``scan``
     - +1,158.4 ps; +0.3 ps
     - +1,176.4 ps; +8.1 ps
   * - top setup, ``func`` (at a channel output; between registers)
     - +9.9 ps; +38.2 ps
     - +2.3 ps (``ch5_cmd_data[11]``); +34.4 ps
   * - top hold, ``func`` and ``scan``
     - +6.3 ps; +6.3 ps
     - +9.6 ps; +8.7 ps
   * - top setup, ``scan``
     - +867.8 ps
     - +867.1 ps
   * - flat timing, ``func`` setup and hold
     - +15.2 ps; +8.1 ps
     - +19.6 ps; +8.9 ps
   * - flat timing, ``scan`` setup and hold
     - +803.6 ps; +8.1 ps
     - +803.5 ps; +7.5 ps
   * - partition bclk skew and insertion; cclk
     - 24.5 and 233.9 ps; 47.8 and 129.3 ps
     - 23.4 and 233.9 ps; 40.8 and 123.0 ps
   * - bclk over the hierarchy, skew and insertion from the root (from the port)
     - 60.8 and 554.1 ps (616.4 ps)
     - 75.3 and 558.8 ps (620.8 ps)
   * - scan_clk over the hierarchy
     - 82.5 and 563.7 ps (649.7 ps)
     - 75.3 and 558.6 ps (638.3 ps)
   * - hold-buffer share, partition and top
     - 4.43%; 2.33%
     - 4.36%; 2.51%
   * - SLVT cells, partition and top
     - 3.80%; 5.73%
     - 3.51%; 6.27%
   * - static IR drop, partition VDD and VSS
     - 0.61%; 0.63%
     - 0.74%; 0.78%
   * - static IR drop, top VDD and VSS
     - 1.57%; 1.79%
     - 1.57%; 1.80%
   * - power at the workload, partition and top
     - 21.19 mW; 345.43 mW
     - 21.24 mW; 345.45 mW
   * - scan shift
     - 16 of 16, 152 of 152
     - 16 of 16, 152 of 152; 36 and 395 spare flops on no chain, tied
   * - mutants caught, partition and top
     - 28 and 17; 28 and 15
     - 28 and 17; 28 and 15
   * - coverage, partition and top
     - 100% and 98.3%; 99.6% and 99.2%
     - the same
   * - spare clusters, partition and top
     - none
     - 28; 176
   * - spare flops by domain
     - none
     - partition 28 bclk, 8 cclk; top 102 bclk, 5 pclk
   * - spare area, share of standard-cell area
     - none
     - 59.6 um2, 1.38%; 326.0 um2, 1.89%
   * - largest distance to a cluster, cells of the level's domains
     - none
     - 16.5 um; 33.9 um (bound 36 um)
   * - largest distance to a cluster, port buffers and cells under the top's partitions (not bounded)
     - none
     - 17.0 um; 64.6 um and 87.4 um
   * - largest distance to a spare flop of a cell's own domain
     - none
     - partition 17.4 um bclk, 23.5 um cclk; top 73.8 um bclk, 135.8 um pclk

Margins given and taken
-----------------------

- The partition's scan-mode hold at FF rose from +0.3 to +8.1 ps: the scan-hold stage now repairs to 12 ps in the
  partition, and its cclk-to-bclk synchronizer paths are no longer the worst (``runs/spares-1.rst``).
- The top's setup at the channel command outputs fell from +9.9 to +2.3 ps. The arc through the partition sets it,
  and the new partition puts its command data out about 14 ps later (its own output slack +68.5 against +82.4 ps,
  counted from the mean arrival at its port registers). The partition meets its own budget with room, and the
  top meets its port budget. Holding the partition's repair to the top's share would need another layout of both
  levels, which this release did not take.
- bclk skew over the hierarchy rose from 60.8 to 75.3 ps (limit 100 ps); the top's own tree now spans 545.5 to
  620.8 ps and also clocks 102 spare flops. The partitions' trees did not grow.
- The partition's IR drop rose from 0.63% to 0.78% (limit 1%); its worst point moved to the channel between the two
  FIFO macros, among their input hold buffers.

Not checked
-----------

- DRC runs on a sample of windows at sign-off (36 of the partition's 91 and a fifth of the top's 2,464); the further
  draws are in ``runs/drc-2.0.rst``.
- LVS traces metal to the cells' pins without extracting devices; the SRAM figures rest on typical-only views and
  are estimates.
- The spare flops are on no chain, so a register that a metal change adds is not scanned.
- The cells that repair put into the rows under the top's partitions lie up to 87.4 um from a cluster, and the
  port buffers up to 64.6 um; neither is bounded.
