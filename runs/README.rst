Runs
====

One row per run that decided something. Setup slack is at the slow corner (SS, 0.63 V, 100 C) and hold slack at the fast one, with 5% derates and 25 ps setup uncertainty, in mode ``func``, against the 833.3 ps bclk and cclk periods. Figures before routing come from placement-based parasitics, after routing from the router's extraction; a sign-off row gives sign-off's own figures. Cell area counts standard cells, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - chan-p1
     - dqb_chan
     - ad1d33c (working tree)
     - global placement
     - -757.9
     - -240,355
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`chan-p1`
   * - chan-p2
     - dqb_chan
     - 7c7f861
     - global placement
     - +41.3
     - 0
     - not run
     - not run
     - not run
     - 3,976
     - :doc:`chan-p1`
   * - chan-p3
     - dqb_chan
     - aaff365
     - global placement
     - +39.1
     - 0
     - not run
     - not run
     - not run
     - 3,975
     - :doc:`chan-p1`
   * - top-p1
     - dqb_top
     - b310062
     - global placement
     - -322.3
     - -421,700
     - not run
     - not run
     - not run
     - 18,168
     - :doc:`top-p1`
   * - top-p2
     - dqb_top
     - d45e249
     - global placement
     - -266.8
     - -29,828
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`top-p1`
   * - top-p3
     - dqb_top
     - 5c205a3
     - global placement
     - -263.4
     - -26,900
     - not run
     - not run
     - not run
     - 20,457
     - :doc:`top-p3`
   * - top-p4
     - dqb_top
     - 2f36ac4
     - global placement
     - -132.0
     - -5,497
     - not run
     - not run
     - not run
     - 12,777
     - :doc:`top-p4`
   * - top-p5
     - dqb_top
     - 3943aee
     - global placement
     - +16.2
     - 0
     - not run
     - not run
     - not run
     - 12,724
     - :doc:`top-p5`
   * - chan-r1
     - dqb_chan
     - 793389f (working tree)
     - routed
     - +22.0
     - 0
     - +5.4
     - 0
     - 258
     - not recorded
     - :doc:`chan-r1`
   * - chan-r2
     - dqb_chan
     - 793389f
     - GDS and views
     - +19.4
     - 0
     - +7.9
     - 0
     - 0
     - 4,227
     - :doc:`chan-r1`
   * - chan-s7
     - dqb_chan
     - 48b60b3
     - sign-off PASS
     - +15.2
     - 0
     - +5.4
     - 0
     - 0
     - 4,203
     - :doc:`chan-s`
   * - top-r1
     - dqb_top
     - 793389f (working tree)
     - global routing, stopped
     - -107.1 (after the trees)
     - not recorded
     - +1.3
     - over 32,000
     - not run
     - not recorded
     - :doc:`top-r1`
   * - top-r2
     - dqb_top
     - 12dc528 (working tree)
     - GDS
     - -175.6
     - -24,537
     - +6.8
     - 434
     - 64
     - not recorded
     - :doc:`top-r1`
   * - top-r3
     - dqb_top
     - 48b60b3
     - GDS
     - -63.6
     - -5,004
     - +2.1
     - 364
     - 203
     - not recorded
     - :doc:`top-r3`
   * - top-r4
     - dqb_top
     - 48b60b3 (working tree)
     - GDS
     - -66.1
     - -6,066
     - -2.5
     - not recorded
     - 96
     - not recorded
     - :doc:`top-r3`
   * - top-r5
     - dqb_top
     - 9f199b7
     - GDS
     - -89.8
     - -5,394
     - +6.1
     - 1,036
     - 89
     - not recorded
     - :doc:`top-r3`
   * - chan-s8
     - dqb_chan
     - 1572b48
     - sign-off PASS
     - +22.5
     - 0
     - +5.3
     - 0
     - 0
     - 4,207
     - :doc:`chan-s`
   * - top-r6
     - dqb_top
     - 5e82aec
     - GDS
     - -83.4
     - -5,487
     - +5.4
     - 2,062
     - 114
     - 18,992
     - :doc:`top-s1`
   * - top-s1
     - dqb_top
     - 5e82aec
     - sign-off, killed before its report
     - -86.9
     - -6,228
     - -0.8 (scan)
     - as top-r6
     - as top-r6
     - as top-r6
     - :doc:`top-s1`
   * - top-s2
     - dqb_top
     - 5e82aec
     - sign-off, whole run
     - -86.9
     - -6,228
     - -0.8 (scan)
     - as top-r6
     - as top-r6
     - as top-r6
     - :doc:`top-s1`
   * - top-x1
     - dqb_top
     - 5e82aec, M5 straps 0.6 um
     - GDS
     - -82.2
     - -7,556
     - +3.8
     - not recorded
     - not recorded
     - not recorded
     - :doc:`top-x1`
   * - top-r7
     - dqb_top
     - e0e262f
     - GDS, channel clock muxes at the top
     - -6.4
     - -6
     - +7.3
     - not recorded
     - 112
     - not recorded
     - :doc:`scan-mode`
   * - top-q0
     - dqb_top
     - e0e262f
     - sign-off slack and IR (stopped)
     - -9.0 (output)
     - -12
     - -0.8 (scan)
     - as top-r7
     - as top-r7
     - as top-r7
     - :doc:`scan-mode`
   * - chan-s9
     - dqb_chan
     - e0e262f and later working tree
     - sign-off FAIL (slack, sdc)
     - +12.3
     - 0
     - -104.0 (scan)
     - not recorded
     - 0
     - not recorded
     - :doc:`hold-budget`
   * - top-r8
     - dqb_top
     - working tree after 1e9e7ed
     - GDS
     - -40.8
     - -1,934
     - +6.1
     - not recorded
     - 0
     - not recorded
     - :doc:`ports`
   * - chan-r13
     - dqb_chan
     - 6e8071d (working tree)
     - GDS
     - -
     - -
     - -76.1 (clock trees)
     - not recorded
     - not recorded
     - not recorded
     - :doc:`ports`
   * - chan-r19
     - dqb_chan
     - 5ef909a
     - GDS
     - +24.6
     - 0
     - +8.9
     - 25
     - 0
     - 4,251
     - :doc:`ports`
   * - chan-s11
     - dqb_chan
     - 5ef909a
     - sign-off PASS
     - +7.9
     - 0
     - +5.7
     - as chan-r19
     - 0
     - 4,251
     - :doc:`ports`
   * - top-r11
     - dqb_top
     - 5ef909a
     - GDS
     - +13.2
     - 0
     - +9.7
     - not recorded
     - 0
     - not recorded
     - :doc:`ports`
   * - top-q1
     - dqb_top
     - 5ef909a
     - sign-off groups of the top
     - pass
     - 0
     - -7.1 (scan)
     - as top-r11
     - as top-r11
     - as top-r11
     - :doc:`grid`
   * - top-r12
     - dqb_top
     - 5ef909a, three delay cells
     - GDS, own checks
     - +13.2
     - 0
     - +8.3
     - not recorded
     - 0
     - not recorded
     - :doc:`scan-mode`
   * - top-r13
     - dqb_top
     - 5ef909a, two delay cells
     - GDS, own checks pass
     - +13.2
     - 0
     - +9.2
     - not recorded
     - 0
     - not recorded
     - :doc:`scan-mode`
   * - top-r15
     - dqb_top
     - dcf2cc2
     - GDS, own checks pass
     - +13.1
     - 0
     - +10.1
     - 424
     - 0
     - 17,004
     - :doc:`grid`
   * - chan-s12
     - dqb_chan
     - dcf2cc2
     - sign-off PASS, the partition of top-r15
     - +7.9
     - 0
     - +5.7
     - as chan-r19
     - 0
     - 4,251
     - :doc:`ports`
   * - top-s3
     - dqb_top
     - dcf2cc2
     - sign-off FAIL (ir pending rows, drc M7.W.2, record)
     - +13.2
     - 0
     - +6.1
     - as top-r15
     - 107 (M7.W.2)
     - 17,004
     - :doc:`top-signoff`
   * - top-r16
     - dqb_top
     - a3f85f6 and M7 straps of 0.544 um
     - GDS; flat timing fails scan setup by 294.7 ps
     - +13.2
     - 0
     - +10.2
     - not recorded
     - 0
     - not recorded
     - :doc:`top-signoff`
   * - chan-r20
     - dqb_chan
     - scan-mode setup repair added
     - GDS
     - +30.4
     - 0
     - +8.1
     - 11
     - 0
     - 4,234
     - :doc:`top-signoff`
   * - chan-s14
     - dqb_chan
     - as chan-r20
     - sign-off PASS, figures recorded
     - +9.5
     - 0
     - +0.3
     - as chan-r20
     - 0
     - 4,234
     - :doc:`top-signoff`
   * - top-r17
     - dqb_top
     - as chan-r20
     - GDS, own checks but flat func setup pass
     - +9.9
     - 0
     - +10.3
     - 515
     - 0
     - 16,978
     - :doc:`top-signoff`
   * - top-s4
     - dqb_top
     - b109e54
     - sign-off stopped after 12 minutes: electrical failed on apb_paddr[5]
     - pass
     - 0
     - pass
     - as top-r17
     - not run
     - as top-r17
     - :doc:`top-signoff`
   * - top-r18
     - dqb_top
     - 4954fbe
     - GDS, own checks pass but flat functional setup (-5.7 ps)
     - +9.9
     - 0
     - +7.1
     - not recorded
     - 0
     - 16,927
     - :doc:`top-signoff`
   * - top-s5
     - dqb_top
     - 4954fbe
     - sign-off, killed for memory after 36 minutes with 20 groups passed
     - +10.0
     - 0
     - +7.1
     - as top-r18
     - not reported
     - as top-r18
     - :doc:`top-signoff`
   * - top-q2
     - dqb_top
     - 4954fbe
     - sign-off DRC alone on top-r18, stopped unfinished when the machine stopped
     - not run
     - not run
     - not run
     - as top-r18
     - not reported
     - as top-r18
     - :doc:`top-signoff`
   * - top-q3
     - dqb_top
     - 4954fbe
     - sign-off IR, clocks, constraints on top-r18, stopped unfinished when the machine stopped; its VDD voltage file gives 1.57%
     - not run
     - not run
     - not run
     - as top-r18
     - not run
     - as top-r18
     - :doc:`grid`
   * - top-s6
     - dqb_top
     - 0f98ee3
     - whole sign-off on top-r18, alone on the machine: SIGNOFF PASS, 29 groups, 55 minutes, figures recorded
     - +10.0
     - 0
     - +7.1
     - as top-r18
     - 0 judged (337,157 markers in 17 rules that stock blocks break too)
     - 16,927
     - :doc:`top-signoff`
   * - top-r19
     - dqb_top
     - 9ee3b8a
     - GDS, every own check passes
     - +9.8
     - 0
     - +10.1
     - 581
     - 0
     - 16,967
     - :doc:`top-r19`
   * - top-s7
     - dqb_top
     - 9ee3b8a
     - whole sign-off on top-r19, alone on the machine: SIGNOFF PASS, 29 groups, 53 minutes, figures recorded
     - +9.9
     - 0
     - +6.3
     - as top-r19
     - 0 judged
     - 16,967
     - :doc:`top-signoff`
   * - clean-1
     - both
     - 75b1d45
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels, every own check passes, 76 minutes
     - +9.5, +9.9
     - 0
     - +7.8, +6.3
     - as top-r19
     - 0 judged
     - as chan-r20, top-r19
     - :doc:`clean-1`
   * - clean-2
     - both
     - 135f06c
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels, every own check passes, 70.5 minutes
     - +9.5, +9.9
     - 0
     - +7.8, +6.3
     - as top-r19
     - 0 judged
     - as chan-r20, top-r19
     - :doc:`clean-1`
   * - release-1.0
     - both
     - 0fb2cda
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout: SIGNOFF PASS at both levels under the release bars, every own check and the constraint read-back pass, 62 minutes
     - +9.5, +9.9
     - 0
     - +7.8, +6.3
     - as top-r19
     - 0 judged
     - as chan-r20, top-r19
     - :doc:`release-1.0`
   * - chan-e1
     - dqb_chan
     - 23e816a
     - ECO of release 1.1 on chan-r20 (6 gates added, 23 nets routed again), then sign-off of ``dqb_chan-eco``: SIGNOFF PASS, figures recorded
     - +9.5
     - 0
     - +7.8, +0.3 in scan
     - none (incremental)
     - 0 judged
     - 4,234.3
     - :doc:`eco-1`
   * - top-e1
     - dqb_top
     - 23e816a (working tree)
     - ECO on top-r19 (12 gates): routed clean, but the saturation bench fails on the netlist, because the script took the count's idle term for its enable
     - +9.8 (router)
     - 0
     - +10.1 (router)
     - none (incremental)
     - 0 (router)
     - not recorded
     - :doc:`eco-1`
   * - top-e2
     - dqb_top
     - 23e816a
     - ECO on top-r19 (12 gates added, 45 nets routed again): saturation bench passes on the netlists
     - +9.8 (router)
     - 0
     - +10.1 (router)
     - none (incremental)
     - 0 (router)
     - 16,968.1
     - :doc:`eco-1`
   * - top-es1
     - dqb_top
     - 23e816a
     - sign-off of ``dqb_top-eco`` on top-e2: SIGNOFF PASS, 30 checks, figures recorded
     - +9.9
     - 0
     - +6.3
     - as top-r19
     - 0 judged
     - 16,968.1
     - :doc:`eco-1`
   * - release-1.1
     - both
     - f831b93
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout: 1.0 rebuilt bit for bit, both ECOs applied, SIGNOFF PASS for ``dqb_chan-eco`` and ``dqb_top-eco`` under the release bars, every project check, the saturation bench, both ECO proofs and the constraint read-back pass, 59 minutes (a first attempt beside another job lost the top's sign-off to the out-of-memory kill)
     - +9.5, +9.9
     - 0
     - +7.8, +6.3
     - as top-r19
     - 0 judged
     - 4,234.3, 16,968.1
     - :doc:`release-1.1`
   * - chan-d2, chan-d3, top-d2
     - both
     - 8f566c5
     - sign-off DRC alone, other draws of windows (``--seed`` 2 and 3, 2): pass
     - not run
     - not run
     - not run
     - as chan-r20, top-r19
     - 0 judged
     - as chan-r20, top-r19
     - :doc:`clean-1`
   * - CI (local clone)
     - both
     - 1219f62, bc64066, a58b73d
     - ``make ci`` from a clean clone with an empty HOME passes (16.6 minutes, then 12.7 minutes with the scan-clock run and the counter wrap bench, then 10 minutes at the release)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`ci`
   * - CI (local clone)
     - both
     - f831b93
     - ``make ci`` from a clean clone with an empty HOME passes, with the ECO's quick groups and saturation bench, in 13.8 minutes beside other runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`ci`
   * - CI
     - both
     - 14f9349
     - placement (partition), ``make ci`` passes
     - +26.6
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`ci`
   * - CI
     - dqb_chan
     - 6f292f2
     - sign-off's mutants check stopped before its baseline bench ran ("Text file busy", a fault of the command); 13 repeats on this machine passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`ci`
   * - rebuild-1.1
     - both
     - f831b93
     - the four GDS of release 1.1 rebuilt from a fresh clone, bit for bit
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`rebuild-1.1`
   * - chan-v1
     - dqb_chan
     - working tree before ca56e77
     - sign-off passes; spares right after global placement, 28 clusters
     - +6.8
     - 0
     - +9.0
     - not recorded
     - 0
     - 4,311
     - :doc:`spares-1`
   * - chan-v2
     - dqb_chan
     - working tree before fa3e9bd
     - routing; scan-mode hold margin 12 ps
     - +33.2
     - 0
     - +7.5
     - not recorded
     - 0
     - not recorded
     - :doc:`spares-1`
   * - chan-v3
     - dqb_chan
     - working tree before ca56e77
     - sign-off fails only record; spares after the placement's repairs
     - +15.2
     - 0
     - +7.7
     - not recorded
     - 0
     - 4,321
     - :doc:`spares-1`
   * - chan-v4
     - dqb_chan
     - ca56e77
     - sign-off passes, figures recorded; halo cells counted where legalized; base of release 2.0
     - +14.8
     - 0
     - +8.1
     - 14
     - 0
     - 4,309
     - :doc:`spares-1`
   * - top-v1
     - dqb_top
     - working tree before ca56e77
     - routing; spares right after global placement, 119 clusters, none in the channels
     - +9.0
     - 0
     - +8.9
     - not recorded
     - 0
     - not recorded
     - :doc:`spares-1`
   * - top-v2
     - dqb_top
     - working tree before ca56e77
     - 19 sign-off checks pass; 2,684 cells beyond 36 um of a cluster
     - +10.5
     - 0
     - +9.6
     - not recorded
     - 0
     - not recorded
     - :doc:`spares-1`
   * - top-v3
     - dqb_top
     - working tree before ca56e77
     - routing; clusters added for reach, 163 clusters, 1.92%
     - +4.4
     - 0
     - +10.1
     - not recorded
     - 0
     - not recorded
     - :doc:`spares-1`
   * - top-v4
     - dqb_top
     - working tree before ca56e77
     - placement; 176 clusters, 356 um2, dropped
     - +63.2
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`spares-1`
   * - top-v5
     - dqb_top
     - working tree before ca56e77
     - placement; ports counted for reach, 2.0%, dropped
     - +36.3
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`spares-1`
   * - top-v6
     - dqb_top
     - working tree before ca56e77
     - routing; reach 32 um, 171 clusters; 2 cells at 39.5 um
     - +10.5
     - 0
     - +9.9
     - not recorded
     - 0
     - not recorded
     - :doc:`spares-1`
   * - top-v7
     - dqb_top
     - ca56e77
     - routing, spare report passes (33.9 um); 176 clusters, 1.89%; base of release 2.0
     - +2.2
     - 0
     - +10.3
     - 274
     - 0
     - 17,264
     - :doc:`spares-1`
   * - CI (local clone)
     - both
     - d754957
     - ``make ci`` from a clean clone with an empty HOME passes in 11.7 minutes, with the spare lines of the floorplan check
     - -2.5 (placement)
     - -7.7
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`ci`
   * - release-2.0 (first attempt)
     - both
     - d1d0e05
     - ``make signoff SIGNOFF_FLAGS=--release`` passes at both levels (69 minutes); ``make handoff`` stops on a Makefile fault, fixed in 7a2f55a
     - +14.8 / +2.3
     - 0
     - +8.1 / +8.7
     - 14 / 274
     - 0
     - 4,309 / 17,264
     - :doc:`release-2.0`
   * - release-2.0
     - both
     - 7a2f55a
     - release run from a clean clone: SIGNOFF PASS at both levels under the release bars, every own check passes, hand-off with read-back and spare lists; GDS bit for bit those of chan-v4 and top-v7
     - +14.8 / +2.3
     - 0
     - +8.1 / +8.7
     - 14 / 274
     - 0
     - 4,309 / 17,264
     - :doc:`release-2.0`
   * - drc-2.0
     - both
     - 7a2f55a
     - further DRC draws on the GDS of release 2.0 (``--only drc --seed N``): partition 89 of 91 windows judged (seeds 1 to 9), top 716 of 2,464 (seed 1), no marker
     - not run
     - not run
     - not run
     - not run
     - 0
     - not recorded
     - :doc:`drc-2.0`
   * - CI (local clone)
     - both
     - 05dd566
     - ``make ci`` from a clean clone with an empty HOME passes in 10.6 minutes; a first try stopped on a full disk
     - -2.5 (placement)
     - -7.7
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`ci`
   * - chan-w1
     - dqb_chan
     - ac3ee51
     - sign-off; slack fails at channel inputs and on a scan feedthrough
     - -3.4
     - -13.1
     - +4.1
     - not recorded
     - 0
     - not recorded
     - :doc:`reset-2.1`
   * - chan-w6
     - dqb_chan
     - 1071a44
     - SIGNOFF PASS on the repaired RTL, recorded
     - +9.3
     - 0
     - +11.4
     - not recorded
     - 0
     - 4,311
     - :doc:`reset-2.1`
   * - top-w3
     - dqb_top
     - 8acd06d
     - routing on chan-w6; sign-off not run
     - +14.4 (router)
     - not recorded
     - +7.9 (router)
     - not recorded
     - not run
     - not recorded
     - :doc:`reset-2.1`
   * - top-w4
     - dqb_top
     - 3802064
     - sign-off of top-w3's layout; fails hold in scan mode at one scan input, recorded
     - +14.5
     - 0
     - -0.6
     - not recorded
     - 0
     - 17,187
     - :doc:`top-w4`
   * - top-w5
     - dqb_top
     - 079f948
     - scan input hold ECO on top-w3; sign-off slack passes
     - +14.5
     - 0
     - +2.7
     - not recorded
     - not run
     - 17,187
     - :doc:`top-w4`
   * - release-2.1
     - both
     - 8d69de0
     - clean clone, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS at both levels; hold report and top spare reach fail
     - +9.3, +14.5
     - 0
     - +11.4, +2.7
     - not recorded
     - 0
     - 4,311, 17,187
     - :doc:`release-2.1`
   * - CI (local clone)
     - both
     - a3f665c
     - ``.ci/run`` (``make ci``) from a clean clone with an empty HOME passes in 13.9 minutes, with the new bench runs and the macro derate check
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`reset-2.1`
   * - top-w6
     - dqb_top
     - 6f83459
     - GDS; spares after the placement's setup repair; one cell 38.3 um from a cluster, ``scan_in[151]`` at -2.5 ps after the ECO
     - +14.5
     - 0
     - +10.3
     - 0
     - 0
     - 17,448
     - :doc:`top-w6`
   * - top-w7
     - dqb_top
     - 6f83459 (working tree)
     - GDS; spare reach step in routing, ECO hold repair padding 26 ends
     - +8.6
     - 0
     - +10.4
     - 0
     - 0
     - 17,458
     - :doc:`top-w6`
   * - top-w8
     - both
     - 67fe89c (built from the working tree before that commit)
     - GDS; ECO hold repair on missed ends only; hold report and spare report pass
     - +25.6, +8.6
     - 0
     - +2.7, +10.4
     - 0
     - 0
     - 4,311, 17,456
     - :doc:`top-w6`
   * - release-2.1b
     - both
     - 6b01057
     - clean clone, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS for the partition; the top fails slew at five scan output buffers and IR drop (2.65%), run stopped
     - +25.6, +8.6
     - 0
     - +2.7, +10.4
     - 0
     - 0
     - 4,311, 17,456
     - :doc:`release-2.1b`
   * - top-w9
     - dqb_top
     - 4f27f3e
     - GDS; scan output buffers at their ports, M5 pairs at row ends beside SRAMs; sign-off's electrical and IR groups pass (IR 1.56%, 1.77%)
     - +14.5
     - 0
     - +10.1
     - 0
     - 0
     - 17,092
     - :doc:`release-2.1b`
   * - release-2.1c
     - both
     - 4f27f3e
     - clean clone, ``make signoff SIGNOFF_FLAGS=--release`` (run twice, the first top sign-off killed for memory): SIGNOFF PASS at both levels, every project check passes, ``make handoff`` passes; released as 2.1
     - +9.3, +14.4
     - 0
     - +11.4, +5.7
     - not recorded
     - 0
     - 4,311, 17,092
     - :doc:`release-2.1c`
   * - CI (local clone)
     - both
     - d91ee64
     - ``.ci/run`` (``make ci``) from a clean clone with an empty HOME passes in 21 minutes, beside the release run
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`release-2.1c`
