Router faults at the partitions' pin edges and between the ROB banks
=====================================================================

Run top-r6 ended detailed routing with 114 faults: 96 M5 spacing faults beside the partitions' pins at their
north and south edges, 8 on M4 between the ROB banks at y = 102 um, and two shorts that the LVS check then
reported. Run top-r7, with the new clock structure, left 112: 104 at the pin edges and the same 8.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:net60258 inst:u_chan0
       bbox = (36.1680, 2.1600) - (36.1920, 2.9600) on Layer M5
   violation type: Metal Spacing
       srcs: inst:u_rob.gen_bank\[0\].u_bank.u_macro inst:u_rob.gen_bank\[4\].u_bank.u_macro
       bbox = (367.9480, 101.9520) - (368.0090, 185.9520) on Layer M4

Diagnosis
---------

The first fault is net60258's own pin, ``cmd_data[10]`` of ``u_chan0``: the top's wire lands one half track off
the pin, beside it, and breaks spacing to the partition's blockage. The partition's abstract merged each pin's
own wire into its blockages, so the blockage on M5 covered the pins themselves, from 0 to 0.851 um inside the
edge. The router could not reach most pins on their track without touching it and took an access beside the pin.
Written without merging, the abstract still held 47 short M5 wires of the partition's own inside the band that the
top reaches into (0.5 um), between the pins.

The ROB banks of a pair stood back to back 61 nm apart, and their M4 shapes at the shared edge broke spacing.

Fix
---

- The partition keeps its own wires off M5 between its pins within 0.6 um of its pin edges (blockages between
  the pins, 0.12 um clear of each, laid after the pins; ``flow/pins.py``).
- The partition's abstract is written without those blockages and the spine bands' M6 ones, and its M5 blockages
  are clipped to end 0.6 um inside the pin edges (``flow/final.tcl``), so the top meets only the pins in the
  band that its wires may enter.
- The ROB banks of a pair stand 0.27 um apart (``ROB_PAIR_GAP``).

.. list-table::
   :header-rows: 1

   * - run
     - router faults at the top
     - partition router faults
   * - top-r6
     - 114 (96 at pin edges, 8 ROB, 2 shorts)
     - 0
   * - top-r7
     - 112 (104 at pin edges, 8 ROB)
     - 0
   * - chan-r10, first blockages 0.048 um from the pins
     - 
     - 866 (M5 spacing between pins and blockages)
   * - top-r8 to top-r11, with the fix
     - 0
     - 0
