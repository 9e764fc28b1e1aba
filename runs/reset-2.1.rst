Runs chan-w1 to chan-w6, top-w1 to top-w3: the repaired reset and status behaviour
==================================================================================

These runs lay out both levels again on the RTL and constraints that mend four faults of release 2.0: a controller
could owe more than 32 reads across ``brst_n``, ``out_valid``, ``req_ready`` and grant taking acted four bclk edges
after ``brst_n``, the status copies were cleared by ``presetn`` and kept stale values during ``brst_n``, and the
macros' setup and hold checks carried no derate. The mends and their bench runs are in commits 6e56ae5 to 920d587.
All runs were made in the working checkout, not a clean clone.

Partition
---------

Run chan-w1 (commit ac3ee51) failed sign-off slack in two ways:

.. code-block:: text

   fail setup/func/SS: -0.003377 ns (at least 0), rd_data[126] to u_ret_fifo.beat_data[126]$_DFF_P_/D; 8 of 12386 endpoints miss
   fail output_setup/scan/SS: -0.11956 ns (at least 0), brst_n to req_ready; 1 of 211 endpoints miss

The channel inputs carry chains of ten hold buffers. The hold repairs on estimated wires padded them to the full
margin, routed wires made each buffer slower, and the paths ended 34 to 43 ps over their hold need at FF. The
repairs before routing now aim for -10 ps (``ESTIMATE_HOLD_MARGIN``) and the repair on extracted wires for 12 ps,
then 20 ps of setup (``ROUTED_SETUP_MARGIN``), since sign-off reads these paths up to 17 ps worse than the router.

The scan-mode miss came from gating ``req_ready`` with the ``brst_n`` pin: sign-off holds every input and output to
50% outside in mode scan, so a feedthrough has nothing left, and 40% for ``brst_n`` broke the input-delay rule (run
chan-w4). ``req_ready`` is registered again, and the top gives each partition's reset hold a synchronizer of its own
beside the partition, so the partition's registers clear at the first edge (commit c32514d). Run chan-w4 also found
the partition bench at 13 runs, one over sign-off's limit of twelve, and the top bench reaching inside the design;
both benches now take comma-separated test lists and stay at twelve runs (commit 920d587).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup (router / sign-off)
     - hold (router / sign-off)
     - result
   * - chan-w1
     - ac3ee51
     - +7.1 / -3.4 ps
     - +11.2 / +4.1 ps
     - slack fails (also scan feedthrough)
   * - chan-w3
     - 312542f
     - +7.4 / +4.5 ps
     - +5.1 / +4.1 ps
     - slack passes
   * - chan-w5
     - 920d587
     - +15.8 / -1.1 ps
     - +5.0 / +11.4 ps
     - slack fails on rd_data[119]
   * - chan-w6
     - 1071a44
     - +25.6 / +9.3 ps
     - +2.7 / +11.4 ps
     - SIGNOFF PASS, 28 passed, recorded

Run chan-w6 gave ``SIGNOFF PASS dqb_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` with 23,098 cells synthesized and 4,311.2 um2 of standard cells.

Top
---

Runs top-w1 and top-w2 routed the top on the earlier partitions (router setup +26.8 ps, hold +10.0 ps). The
project checks on top-w2 passed flat timing, the clock report (bclk skew over the hierarchy 83.2 ps), the
equivalence proofs and the macro derate check, and failed the floorplan check: the spares came to 2.0005% of the
placed cell area, over the plan's 2%. The top's spare reach is now 33 um. Run top-w3 (commit 8acd06d) routed the
top on the partition of chan-w6: router setup +14.4 ps, hold +7.9 ps.

The top's sign-off on top-w3 is run top-w4 (``runs/top-w4.rst``), and the release run of these mends is run
release-2.1 (``runs/release-2.1.rst``).

``.ci/run`` from a clean clone of a3f665c with an empty HOME ended with exit 0 after 13.9 minutes, the last
line ``MACRO DERATE PASS (both levels, both modes)``.
