Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps setup uncertainty, in mode ``func``, against the 833.3 ps bclk and cclk periods. Figures before routing come from placement-based parasitics. Cell area counts standard cells, macros excluded.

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
