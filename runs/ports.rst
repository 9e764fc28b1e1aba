Channel ports through the hierarchy
===================================

Sign-off of the top in run top-s2 missed setup at the channel ports: -64.1 ps on registers (``ch7_cmd_ready``
into ``u_chan7``) and -86.9 ps on 236 output ports. Flat timing over the hierarchy missed by -319.8 ps on
``ch7_cmd_ready`` into ``u_chan7/u_ret_fifo.discard[4]``.

.. code-block:: text

   FAIL  slack  fail setup/func/SS: -0.064064 ns (at least 0), ch7_cmd_ready to u_chan7/cmd_ready; 7 of 42964 endpoints miss
                fail output_setup/func/SS: -0.086879 ns (at least 0), u_chan7/cmd_valid to ch7_cmd_valid; 236 of 827 endpoints miss

Diagnosis
---------

The top sees a partition as one cell and times its channel ports from the ``cclk<N>`` port. Between that port and
a register of the partition's cclk side stood the top's root buffer (about 40 ps), the partition's own root
buffer and scan mux (about 50 ps), and five levels of the stock tree (130 ps), 183 ps inside the partition alone
for 223 sinks in one row of cells. The partition timed its inputs from its registers' mean arrival, so the top
then saw each input's hold short by the whole insertion and repaired it with 600 to 760 hold buffers a channel,
about 2.2% of its cell area, which flat timing then found costing setup. No budget between the levels was written
down.

Fix
---

- The channel clock's scan mux moved to the top, beside each ``cclk<N>`` port, and drives the partition's pin
  straight (AO22x2, 25 to 33 ps at the slow corner in run top-r11). The builder may not buffer between them.
- The partition's cclk tree is built by hand: a root cell at the pin and leaf cells in bands 6 um high along
  the south strip, about 90 ps at the slow corner and 40 at the fast one.
- The specification's Channel port budgets table splits each port between the levels. The partition's
  constraints hold it to its share: inputs' setup from the registers' mean arrival with the top's 40 ps of data
  share added, inputs' hold 15 ps before the clock at the pin, outputs from the mean arrival. The partition alone
  repairs hold on its channel inputs.
- With that hold delay inside the partition, rd_valid as the enable of 128 port flops and cmd_ready ahead of a
  six-bit adder left no room within setup (453 ends short of hold by up to 135 ps, runs chan-r11 to chan-r13).
  The port register now takes ``rd_data`` in every cycle, qualified by ``beat_valid``, and the transfer selects
  among outstanding counts worked out ahead.
- The rows under the partitions, which the macros' keep-out had taken, were laid again. Without them the port
  buffers of channel 0 stood up to 60 um from their pins and took 116 ps (run top-r8); with them 22 to 40 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (top-s2, chan-s8)
     - after (top-r11, chan-s11)
   * - partition cclk insertion, slow corner
     - 183 ps, five levels
     - about 90 ps, root and one level of leaves
   * - top's clock share, port to partition pin, slow
     - about 68 ps (root buffer and port buffer)
     - 25 to 33 ps (mux)
   * - top's data share, port to partition pin, slow
     - up to 116 ps (run top-r8)
     - 22 to 40 ps
   * - worst channel input setup at the top (router, slow)
     - -64.1 ps (sign-off)
     - +118 ps (``ch7_cmd_ready``)
   * - worst channel output setup at the top (router, slow)
     - -86.9 ps on 236 ends (sign-off)
     - +32 ps (``ch0_cmd_valid``)
   * - top hold buffers on channel inputs
     - about 5,400 (2.2% of cell area)
     - none in functional mode
   * - partition sign-off, slack
     - pass
     - pass, +7.9 ps setup and +5.7 ps hold (run chan-s11)
