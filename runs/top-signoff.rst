Top, whole sign-off and the RTL check's register comparison
==========================================================

Run top-s2, the whole ``signoff run signoff/dqb_top.toml`` on the layout of run top-r6, had not finished after
100 minutes. Its RTL check alone took 90 minutes and failed:

.. code-block:: text

   FAIL  rtl  5 of 6 items passed, 5397 s
         fail registers: 286 of 19547 registers' next states differ from the RTL: u_bundle.bundle_addr[0][10], ...
         note: 24 registers of the final netlist have no partner: u_bundle.e_data[0][28], u_bundle.e_data[0][29], ...

Diagnosis
---------

The check's log folder shows where the time went: it wrote its and-inverter graph 25 minutes after it started, the
graph solver settled all but a few points in two minutes, and the last hour went on the 286 registers that it
could not pair. All of them were bits of ``e_data``, ``bundle_addr`` and ``wb_head`` in the bundle former, declared
``[33:6]`` (inside unpacked arrays for two of them), which the reference names from bit 6 and the netlist from bit
0. Register ``[0][10]`` of one was paired with ``[0][16]`` of the other, and the comparison then failed on every
bit. The equivalence check, which pairs by function, proved the same netlist equal to the RTL.

Fix
---

The registers hold address bits 33:6 as ``[27:0]`` (commit a84aab9). No register is listed under
``[[retimed]]``. The whole run was then repeated alone on the machine, with ``patience = 4``.

Run top-s3, on the layout of run top-r15 (commit dcf2cc2)
----------------------------------------------------------

.. code-block:: text

   PASS  size, design, structure, bench, placement, equiv, coverage, rtl, crossings, gatesim, mutants, grid,
         parasitics, electrical, slack, corners, power, macros, routing, exceptions, clocks, constrained, sdc,
         lvs, levels, goals
   FAIL  ir      fail pending/drop/VDD: nothing fails under the pending row dqb_top:ir:drop/VDD: remove the row
   FAIL  drc     fail rule/M7.W.2: 107 of 'Max. horizontal width of M7 : 640nm' at (607.89, 104.85) ...; stock blocks have none
   ERROR record  error run: runs/signoff.csv has no row for dqb_top: run once with --record, and commit it
   SIGNOFF FAIL dqb_top (not signed off): 27 passed; failed: ir, drc, record

The IR rows had been kept on the pending list for want of a figure, and the drop was within the limit (1.69% on
VDD, 1.92% on VSS): the rows went. The top's M7 straps of 1.088 um are wider than the kit allows on M7, 0.64 um; the
deck reported them at 107 places along the ROB banks' south edge. They are now 0.544 um every 11.412 um (run top-r16), which the router's
IR estimate rates the same (2.69% at the worst cell against 2.81%). The top had no recorded figures; the next whole
run records them.

Run time of each group (seconds from the start of the run at which it reported; groups run side by side):

.. list-table::
   :header-rows: 1

   * - group
     - top-s2 (top-r6)
     - top-s3 (top-r15)
   * - rtl
     - 5,397
     - 285
   * - equiv
     - 1,059
     - 184
   * - slack
     - 1,690
     - 754
   * - ir
     - 2,216
     - 1,908
   * - routing
     - not reported
     - 3,122
   * - drc
     - not reported
     - 3,230
   * - lvs
     - 1,972
     - 3,480
   * - whole run
     - over 100 minutes, unfinished
     - 58 minutes

Run top-s5, on the layout of run top-r18 (commit 4954fbe)
----------------------------------------------------------

Run top-s4, on the layout of run top-r17, was stopped when its electrical check failed: a buffer that placement
had put at ``apb_paddr[5]`` served as that port's buffer but was not kept, and a later repair took it out. The flow
now keeps such a buffer (commit 4954fbe). Run top-s5 on the next layout reported:

.. code-block:: text

   PASS  lock, size, design, structure, bench, placement, equiv, coverage, rtl, crossings, gatesim, mutants,
         grid, parasitics, electrical, slack, macros, corners, power, lvs
   (killed)

Its worst slacks: ``func`` setup +10.0 ps at the slow corner, hold +7.1 ps at the fast corner; ``scan`` setup
+114.4 ps, hold +7.1 ps. The process was killed for want of memory after 36 minutes, when a CI run was started
beside it on the same machine, before its IR, routing, DRC, clock, constraint, levels, goals and record groups
reported. A DRC run of its own on the same layout (top-q2) followed.

Run top-s6, on the layout of run top-r18 (commit 0f98ee3)
---------------------------------------------------------

The whole sign-off ran again on the same layout, this time with nothing else on the machine, and with
``--record``. It gave SIGNOFF PASS in 55 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2193 s
   PASS  drc          3 of 3 items passed, 2932 s
         note: 337157 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 3144 s
   PASS  constrained  19 of 19 items passed, 3286 s
   PASS  clocks       13 of 13 items passed, 3286 s
   PASS  sdc          32 of 32 items passed, 3293 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dqb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The narrowed M7 straps (0.544 um every 11.412 um) cleared rule M7.W.2, and IR passed on both rails within the
top's 2% (VDD 1.57%, 11.0 mV; VSS 1.79%, 12.5 mV, both at the credit accumulator's lane-0 register file). The top's figures now stand in ``runs/signoff.csv``: setup slack +10.0 ps, hold slack +7.1 ps, 69,525
synthesized cells, 16,927 um2 of standard cells and 345.2 mW. The runs top-q2 and top-q3 were stopped unfinished
when the machine stopped, and are superseded by this run.

.. list-table::
   :header-rows: 1

   * - group
     - top-s3 (top-r15)
     - top-s6 (top-r18)
   * - drc
     - FAIL, M7.W.2 at 107 places
     - PASS
   * - ir
     - FAIL on stale pending rows (1.69%, 1.92%)
     - PASS
   * - record
     - no row for the top
     - figures written
   * - whole run
     - 58 minutes
     - 55 minutes

Run top-s7, on the layout of run top-r19 (commit 9ee3b8a)
---------------------------------------------------------

The layout with the scan enable tree and the output margin (run top-r19) passed the whole sign-off in 53 minutes,
alone on the machine, and its figures replaced those of top-s6 in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 689 s
   PASS  lvs          7 of 7 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 2808 s
   PASS  routing      6 of 6 items passed, 3143 s
   SIGNOFF PASS dqb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top-s6 (top-r18)
     - top-s7 (top-r19)
   * - ``func`` setup, slow corner, register paths
     - +10.0 ps
     - +38.2 ps
   * - output setup, slow corner (``ch3_cmd_data[21]``)
     - +10.0 ps
     - +9.9 ps
   * - ``func`` hold, slow, typical and fast corners
     - +24.9, +14.3, +7.1 ps
     - +29.2, +16.7, +6.3 ps
   * - ``scan`` setup, slow corner
     - +114.4 ps
     - +867.8 ps
   * - ``scan`` hold, fast corner
     - +7.1 ps
     - +6.3 ps
   * - IR drop, VDD and VSS
     - 1.57%, 1.79%
     - 1.57%, 1.79%
   * - power (workload, typical corner)
     - 345.2 mW
     - 345.4 mW
