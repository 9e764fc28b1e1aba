Runs chan-e1, top-e1 and top-e2: the ECO for saturating status counters
========================================================================

Release 1.1 makes ``DROPS<N>`` and ``GRANTS_IGNORED`` hold at all ones instead of wrapping. The change is
made as an ECO on the routed databases of release 1.0 (runs chan-r20 and top-r19), whose RTL and scripts stay as
they are. ``eco/counter_saturation.patch`` changes a copy of the sources, ``eco/chan_eco.tcl`` and
``eco/top_eco.tcl`` edit the routed databases, and ``signoff/dqb_chan_eco.toml`` and ``signoff/dqb_top_eco.toml``
judge the result against the 1.0 layouts under ``[frozen]``.

Estimate
--------

The netlists of 1.0 were read before the first ECO run. In the partition the 16 counter registers take their
next state from one idle term (``u_ret_out._1471_``, an OR of the inverted pop, drop and reset terms), which
feeds the counter's logic and nothing else. Holding the count at all ones needs that term ORed with an
all-ones detect: four 4-input ANDs over the registers' true outputs, one more to join them, and the OR, six
gates. At the top the 32 registers of ``GRANTS_IGNORED`` count while ``net7260`` lets them, and that net reaches
only the counter. The detect over 32 bits takes eight 4-input gates, two more and a 2-input gate to join them,
and one gate on the count term, twelve gates. The sign-off goals were set to twice these estimates, 12 and 24
cells added, with no cell moved or removed.

Runs
----

Run chan-e1 (commit 23e816a) added the six gates, placed them on free sites beside the counter with every start
cell locked, and routed the 23 nets whose pins changed. The script checks first that the idle term reaches the
16 counter D pins alone. The whole ECO stage took 4 seconds, and the router left no violation.

The first run of the top's script stopped at once, because bit 19 of the counter has no inverter on its QN pin
to give its true value. The detect was written again from the registers' QN pins, as ORs of the inverted
bits, with the same count of gates.

Run top-e1 then built the top, but its netlist did not saturate: in the saturation bench on the routed
netlists, ``GRANTS_IGNORED`` reached 0xFFFF_FFFF and wrapped to 0 in the next bclk cycle with no grant::

   COUNTER SATURATION FAIL GRANTS_IGNORED reads 00000003 after the first clear and 4 more grants, expected ffffffff

``net7260`` is a buffered copy of the QN pin of ``u_credit.gr_ignored``, so it is the count's idle term, low
while a grant is counted, not its enable. The script had ANDed it with "not full", which forced a count at
all ones. Run top-e2 ORs it with the all-ones detect instead (a NOR of the two 16-bit ORs, then an OR), as in
the partition, and the bench then passed on the netlists. The script now says in its comments which polarity the
term has.

Figures
-------

Worst slack into the counter registers in mode ``func``, from the ECO session's own extraction, ps:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - check
     - before (1.0)
     - after (1.1)
   * - dqb_chan
     - slow
     - setup
     - +71.1 (from ``ret_ready``)
     - +35.7 (from ``ret_ready``, through ``eco_drop_hold``)
   * - dqb_chan
     - fast
     - hold
     - +29.8
     - +29.8
   * - dqb_top
     - slow
     - setup
     - +136.7
     - +128.5
   * - dqb_top
     - fast
     - hold
     - +36.2
     - +38.2

Through the new gates alone, after the ECO: in the partition +35.7 ps of setup at the slow corner and +47.2 ps
of hold at the fast one, at the top +311.5 ps (from ``u_credit.gr_ignored``) and +101.2 ps.

The partition's counter path lost 35 ps to the OR in its idle term and its wire, and keeps 35.7 ps, more than
the level's worst path (+30.4 ps at the router, +9.5 ps at sign-off, both elsewhere). No repair was needed, so
the ECO stage runs none. The level's worst setup and hold slack are unchanged at the router.

``frozen`` at sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - removed
     - resized
     - moved
     - nets rerouted
     - ports, pins, pin order, outline, clock tree, placement
   * - dqb_chan
     - 6
     - 0
     - 0
     - 0
     - 23
     - unchanged
   * - dqb_top
     - 12
     - 0
     - 0
     - 0
     - 45
     - unchanged

The partition's abstract after the ECO differs from 1.0's in eight blockage shapes on M3, M5 and M6 near the
counter. The top's database holds the partition as 1.0's abstract, so the top's ECO stage first runs
``eco/abstract_check.py``, which fails if any wire of the top comes within 0.1 um of a shape that only the new
abstract has in any of the eight copies. It passed, with none near. It was seen to fail on a copy of the
abstract with one more M6 blockage across the top's spine band (13 wires met it).

Checks of the ECO
-----------------

- Sign-off of ``dqb_chan-eco`` (run chan-e1): SIGNOFF PASS, 29 checks, and ``--record`` wrote its figures
  to ``runs/signoff.csv``. Mutants 28 of 30 and 17 of 20, the same survivors as in 1.0.
- Sign-off of ``dqb_top-eco`` (run top-es1, on top-e2): SIGNOFF PASS, 30 checks, in 57 minutes beside other
  work, with ``--record``. ``levels`` took the partition's ECO run. Mutants 28 of 30 and 15 of 20, the same
  survivors as in 1.0, three of them under numbers one higher. Setup +9.9 ps and hold +6.3 ps, as in 1.0.
- The equivalence checker proved the ECO'd partition's netlist equal to the patched RTL in 41 seconds. The same
  job on the partition netlist of 1.0 gave no proof (exit 2, 6,019 points differ) and fails.
- At the top the first job, guided by the synthesis stages of 1.0 alone, ran out of its time twice (22 and 46
  minutes, exit 2). Its report showed why: the stages of 1.0 decided every compare point but the 32 bits of
  ``u_credit.sts_grants_ignored``, whose logic the ECO changed, and the search for a relation over the whole top
  did not finish. Holding the resets for 16 ticks, since the block reset reaches the registers through a
  synchronizer and a pipelined tree, and letting registers without reset start at any value that serves, did not
  change that. A job that compared register by register found 36,016 registers without a partner, and one
  that searched only moved registers gave no proof. With the stages of the patched RTL's synthesis added to
  those of 1.0 (commit f831b93), the top's proof passed in 13 seconds in run release-1.1, and the partition's
  in 19.
- The saturation bench passes on the patched RTL and on the ECO'd netlists of both levels, and fails on the
  RTL and on the netlists of 1.0 with
  ``COUNTER SATURATION FAIL GRANTS_IGNORED reads 00000002 after the first clear and 4 more grants, expected ffffffff``.
- The partition bench's ``disable`` run fails on the RTL of 1.0 with
  ``BENCH FAIL sts_drop_count went backwards from 65535 to 0``.
- Scan shift (16 and 152 chains), the reset X check, flat timing, the clock report and the hold report pass
  on the ECO'd layouts. The hold report now checks that the ECO stage kept every hold buffer of the routing
  stage, and was seen to fail on a netlist with one renamed.
