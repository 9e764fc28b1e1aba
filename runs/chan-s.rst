Partition sign-off runs
=======================

Runs chan-s1 to chan-s7 are whole ``signoff run signoff/dqb_chan.toml`` runs on the routed partition, each on
the layout that the fix before it produced. The partition passed in chan-s7.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - what failed
     - cause and fix
   * - chan-s1
     - FAIL
     - crossings, ir, electrical
     - The reset handshake's ``stop`` flag was not listed, and the Gray pointers' synchronizers were gated by
       registers (``released``, the stop synchronizer) that the entry named by their logic function; both entries
       now name them. VSS dropped 1.0023% at the low FIFO macro against the 1% share: the macros got M5 straps of
       their own every 2.7 um. 169 ports met logic with no buffer: the clock tree stage now buffers every port.
   * - chan-s2
     - FAIL
     - electrical
     - 17 ports still unbuffered: ``crst_n``, which buffer_ports leaves out, and the 16 scan outputs, whose gates the
       stitch adds. They get buffers by hand.
   * - chan-s3
     - FAIL
     - electrical
     - ``crst_n``'s buffer reaches only asynchronous resets, and the setup repair removed it. Such buffers are now
       kept by dont_touch.
   * - chan-s4, chan-s5
     - stopped
     - 
     - Stopped for the buffer fix and for deeper pins, which changed the layout.
   * - chan-s6
     - FAIL
     - sdc
     - The channel outputs' minimum delay had moved to the pin clock with the maximum; sign-off wants the minimum at
       most 0 from the registers' mean arrival. Only the maximum now counts from the pin.
   * - chan-s7
     - PASS
     - 
     - Setup +15.2 ps, hold +5.4 ps, 28 checks passed.

.. code-block:: text

   figures: bench_cclk_per_read=4 synth_cells=23224 die_area_um2=7965.6 core_area_um2=7562.6 cell_area_um2=4202.8
   wire_length_um=1.5941e+05 power_mw=21.009 period_ns=0.8333 setup_slack_ns=0.015176 hold_slack_ns=0.005366
   SIGNOFF PASS dqb_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

chan-s7 ran on the partition before its pins went to 0.8 um deep and its M6 kept off the pin edges. On that
layout (chan-s8, before the slew repair in scan mode) ``electrical`` failed on ten pins of the ``scan_en`` tree at
0.335 ns against 0.32 ns, which the router's timer never saw, since functional mode holds ``scan_en`` at 0. With
the scan-mode stage repairing slew too, chan-s8 passed:

.. code-block:: text

   figures: bench_cclk_per_read=4 synth_cells=23224 die_area_um2=7965.6 core_area_um2=7562.6 cell_area_um2=4207.4
   wire_length_um=1.5927e+05 power_mw=21.03 period_ns=0.8333 setup_slack_ns=0.022501 hold_slack_ns=0.005303
   SIGNOFF PASS dqb_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
