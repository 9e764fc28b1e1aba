Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, to see it fail.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - floorplan check (``make floorplan-check``)
     - the placed partition's DEF with the ``cmd_valid`` pin moved to the north edge
     - ``FAIL pin sides per the interface: cmd_valid on the north edge``, ``FAIL channel port in the controller's order, west to east``, exit 1
   * - equivalence of the placed partition (``make ci-eq``)
     - a copy of the placed netlist with the A1 and B1 inputs of one AO32 gate in ``u_cmd_fifo`` swapped
     - not equal: a difference on ``cmd_valid`` after 14 frames, exit 1
   * - equivalence of the placed partition
     - the same with the inputs of one AO21 gate in ``u_bank_queues`` swapped
     - not equal: a difference on ``ret_tag[4]`` after 32 frames, exit 1
   * - testbench runs in the simulator (``make bench``)
     - a bench entry naming a test that does not exist
     - ``bench: FAIL +test=no_such_test``, ``1 passed, 1 failed``, exit 1
   * - reference model tests (``make model-test``)
     - the R2 grant sequence expected to give queue 5 two reads, as if the 30-byte grant were lost
     - ``assert 3 == 2``, ``1 failed, 6 passed``
   * - Murphi models (``make model``)
     - each model built with one of its rules removed (seven variants each)
     - each variant ends in the error that its ``FLAW`` entry names, and the runner counts it as expected
