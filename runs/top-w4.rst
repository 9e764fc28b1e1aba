Runs top-w4 and top-w5: the top's sign-off on the repaired RTL, and a hold ECO at one scan input
===============================================================================================

Run top-w4 is the top's sign-off on the layout of run top-w3, rebuilt from an empty ``build/`` at commit 3802064
(the partition bit for bit that of run chan-w6, router figures of both levels those of chan-w6 and top-w3), with
``make signoff SIGNOFF_FLAGS=--record`` in the working checkout. The partition passed again. The top passed every
check but one:

.. code-block:: text

   SIGNOFF PASS dqb_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        41 of 42 items passed, 1407 s
           fail hold/scan/FF: -0.000598 ns (at least 0), scan_in[151] to u_chan7/scan_in[15]; 1 of 62550 endpoints miss, by 0.000598 ns in all
   SIGNOFF FAIL dqb_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other scan-mode hold endpoint had +7.7 ps or more, and every other scan input reaching a partition +56.7 ps
or more. The top's sign-off took 94 minutes, against about 50 for release 2.0, most of it in the timing audit of the
port budgets at the slow corner. The figures were recorded in ``runs/signoff.csv``.

Diagnosis
---------

The path runs from the east-edge port through its port buffer and two slew buffers to the scan input of the east
partition's chain 15, whose first flop is on the partition's cclk tree. The partition's timing view asks 48 to 49 ps
of hold at that pin against its ``cclk`` pin. Scan-mode hold is repaired only in the stage before routing, on placement estimates, and those read the long
port wire and its buffers much slower than extraction does:

.. list-table::
   :header-rows: 1

   * - timing of scan_in[151] to u_chan7/scan_in[15], fast corner
     - hold slack
   * - scan-mode hold stage, placement estimates
     - +30.8 ps
   * - routed, the router's extraction
     - +9.4 ps
   * - sign-off
     - -0.6 ps

The router's own repair on extracted wires works in functional mode, where ``scan_in`` is held at 0, so nothing
looked at this path after routing.

Fix
---

The routing stage now ends with an ECO on the routed database (``flow/scan_port_eco.tcl``, commit 079f948). In
scan mode, on the router's extraction at both corners, it follows each scan input port through its chain of
buffers, and where the chain ends under 12 ps of hold it swaps those buffers, nearest the port first, for the RVT
flavour of the same footprint. Those buffers are timed only in scan mode, and the swap needs no new routing: the
DEF after the ECO differs from the routed one in that one master. The 12 ps allow for the 10 ps by which sign-off
read this path worse than the router. The databases before the ECO are kept as ``8_route.pre_eco.odb``.

Run top-w5 is the layout with the ECO (commit 079f948). It swapped one cell:

.. code-block:: text

   scan_in[151]     scan_in_151_port61181                BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
   scan_in[151]     hold 9.4 -> 12.7 ps
   swapped 1 cells; 0 ports still under 12 ps

``signoff run signoff/dqb_top.toml --only slack`` on that layout, with an output folder of its own, then passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   figures: period_ns=0.8333 setup_slack_ns=0.014517 hold_slack_ns=0.002663

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - top-w4
     - top-w5
   * - hold, scan mode, fast corner, scan_in[151] to u_chan7/scan_in[15]
     - -0.6 ps
     - +2.7 ps
   * - worst hold, every mode and corner
     - -0.6 ps
     - +2.7 ps (that path; the next +7.7 ps)
   * - worst setup
     - +14.5 ps
     - +14.5 ps

Not run on top-w5 in the working checkout: the other checks of sign-off and the project checks. They ran in the
release run (``runs/release-2.1.rst``).
