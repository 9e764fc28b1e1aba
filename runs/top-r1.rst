Top, first clock trees and routing: a crowded centre and scan-mode hold on the channel ports
==============================================================================================

Runs top-r1 and top-r2 took the top through clock trees, scan-mode hold repair, routing and GDS for the first
time. Run top-r1 was stopped in global routing; run top-r2 reached GDS with setup and router faults left.

Global routing of top-r1 started with 92,212 overflowing tracks and was still at 32,225 after 36 of 50 rounds.
A map of the overflow in 50 x 20 um bins showed it nearly all on horizontal edges, in two places: the output
strip north of the ROB (up to 4,085 a bin at x = 600 um) and the link strip south of it (1,631 a bin), both in
the eastern half of the ROB. Every return stream feeds all four lanes, and all four lanes of a group meet in the
output strip, so east-west wiring crosses the ROB's width in strips only 19 and 20 um high. M6 carried 27,000
of the 44,000 overflowing tracks, M2 and M4 about 8,500 each.

The same run put 22 to 25 hold buffers on every channel output (``ch<N>_cmd_*``) in scan mode, which then
missed functional setup by about 1 ns:

.. code-block:: text

   ch4_cmd_valid  u_chan4/cmd_valid  output_delay  cclk4  slow  -1025.7 ps  buffers 24  distance 2.16 um

In the top's scan mode the channel clocks are still defined, and the partition's timing view, written in its
functional mode, launches its channel outputs from ``cclk``. Those paths were timed from ``cclk<N>`` against
``scan_clk`` at the top registers' mean arrival, 600 ps later. The scan constraints now make the channel clocks
logically exclusive with ``scan_clk``, since each partition's cclk mux selects ``scan_clk`` in that mode. Apart
from that, in scan mode the partitions' cclk registers took ``scan_clk`` straight from the port, 350 ps ahead of
their bclk leaves: each partition's ``scan_clk`` pin now hangs on the muxed bclk root (review row R14).

For top-r2 the link strip grew from 20 to 36 um, the output strip from 19 to 30 um and the ROB channels from 14
to 20 um. The die is now 1,110.4 x 216.0 um.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r1
     - top-r2
   * - die height
     - 189.0 um
     - 216.0 um
   * - setup slack after placement
     - +35.8 ps
     - +32.6 ps
   * - setup slack after the clock trees
     - -107.1 ps
     - -128.3 ps
   * - worst scan-mode hold before its repair
     - -493.3 ps
     - -50.4 ps
   * - overflow at the end of global routing
     - over 32,000 (stopped)
     - 434
   * - router violations after detailed routing
     - not run
     - 64
   * - setup slack, extracted, slow corner
     - not run
     - -175.6 ps (TNS -24.5 ns)
   * - hold slack, extracted, fast corner
     - not run
     - +6.8 ps

In top-r2 the worst paths were the channel outputs again, at -128 ps after the clock trees: the partition's view
gives 468 ps from its ``cclk`` pin to ``cmd_valid``, of which 186 ps is its own cclk tree, and the top counts the
port's 45% from the clock at its pin, since it can't see the partition's registers. The partition now constrains
these outputs the same way, from the clock at its pin, and still meets setup. All 64 router violations were M5
spacing between the top's wires and the partitions' own wiring at the 84 nm deep partition pins; the pins are
now 0.4 um deep. The bclk tree reached 597.6 ps at the top's registers, against 595 ps.
