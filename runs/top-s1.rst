Top, first whole sign-off
=========================

Run top-r6 is the routed top that the sign-off runs judge: the partition of run chan-s8, the RTL at freeze, port
buffers kept, slew and load repaired with a 10% margin and in scan mode too. Run top-s1 is the first whole
``signoff run signoff/dqb_top.toml`` on it, four tools' time-outs over the default (``patience = 4``), on four
cores.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r6 (router)
     - top-s1 (sign-off)
   * - setup slack, slow corner, func
     - -83.4 ps (TNS -5.5 ns)
     - -64.1 ps on registers, -86.9 ps on output ports
   * - hold slack, fast corner
     - +5.4 ps
     - -0.8 ps in scan (one endpoint)
   * - router violations
     - 114 (96 of them M5 spacing at partition pin edges)
     - 
   * - global routing overflow at the end
     - 2,062
     - 
   * - hold buffers, share of cell area
     - 9.47%
     - 

The timing faults are all at the channel ports, apart from one hold end. The top's own register paths meet
setup. The sign-off lines:

.. code-block:: text

   FAIL  size         fail cells: 68765 cells (at most 54000), buffers and ties aside; 36000 planned
   FAIL  slack        fail setup/func/SS: -0.064064 ns (at least 0), ch7_cmd_ready to u_chan7/cmd_ready; 7 of 42964 endpoints miss
                      fail output_setup/func/SS: -0.086879 ns (at least 0), u_chan7/cmd_valid to ch7_cmd_valid; 236 of 827 endpoints miss
                      fail hold/scan/FF: -0.000845 ns (at least 0), out_ready to u_rob.output_read$_DFFE_PP_/D; 1 of 61461 endpoints miss
   FAIL  lvs          fail shorts: 2 shorts: net105525 to net113416, net110523 to net44903

Top-s1 did not finish. After 70 minutes, with only the RTL check still running, the machine ran out of memory
while a trial layout (top-x1) was built beside it, and the sign-off process was killed before it wrote its
report; the lines above are from its log. Top-s2 is the whole run again, alone on the machine.

Three failures were in the project's configuration and bench, not in the layout, and were mended after the run.
The top's sign-off configuration had no ``[[crossing]]`` entries (200 unlisted crossings in func, 1,460 in scan),
and 18 APB write data bits that no register field takes were not listed as unread. Gate simulation failed every
run at time 0 on a partition's own assertion: from a random start the top's reset tree released a partition
before the first reset reached it, and the partition's assertions, disabled only while their reset is 0, judged
random state. The top testbench now turns assertions on as it releases ``brst_n``. A run of only these four checks on
the same layout (top-check) passed all of them.

Top-s2, the whole run again on the same layout and alone on the machine, had reported these groups when this
record was written, after about 60 minutes:

.. code-block:: text

   PASS  lock, design, structure, crossings, grid, bench, placement, coverage, equiv, power, electrical,
         parasitics, corners, gatesim, macros
   FAIL  size    cells: 68765 cells (at most 54000), buffers and ties aside; 36000 planned [open]
   FAIL  slack   setup/func/SS -64.1 ps, output_setup/func/SS -86.9 ps, hold/scan/FF -0.8 ps [open]
   FAIL  lvs     shorts: 2 shorts: net105525 to net113416, net110523 to net44903 [open]
   FAIL  ir      drop/VDD: 10.696 % (at most 2), 74.9 mV at load_slew104352 (558.873, 1.35)
                 drop/VSS: 10.691 % (at most 2), 74.8 mV at load_slew104306 (558.873, 1.62)

The IR rows joined ``signoff/pending`` after top-s2 had started, so it does not mark them open. ``drc``,
``routing``, ``mutants``, ``rtl``, ``clocks``, ``sdc``, ``exceptions``, ``constrained`` and ``levels`` had not
reported: the RTL check's own synthesis of the top had run for over 30 minutes, and in top-s1 it ran 78 minutes
without finishing. The router left 114 faults, so ``routing`` and most likely ``drc`` will fail.

At 100 minutes top-s2 had also reported:

.. code-block:: text

   PASS  exceptions, clocks, sdc
   FAIL  rtl          fail registers: 286 of 19547 registers' next states differ from the RTL: u_bundle.bundle_addr[0][10] ...
   FAIL  constrained  fail endpoints/scan: 128 endpoints are unconstrained: scan_out[100] ...
                      fail crossings/scan: scan_clk to cclk0: no bound on the paths to u_chan0/cmd_ready ...
                      fail inputs: 8 inputs are cut in every mode: scan_in[103], scan_in[119] ...

Both rest on the partition views, which model functional mode only, and on the narrowed request links in the
bundle former, which equiv proves equal to the RTL. Both have rows in ``signoff/pending``.
