Run rebuild-1.1: the layouts of release 1.1 rebuilt from its commit
===================================================================

Release 1.1 is commit ``f831b93``. Its layouts were rebuilt once from a fresh clone of that commit, with an empty
``build/``, through the flow of 1.0 and the ECO stages of 1.1, to check that the commit alone still gives them. No
sign-off was run. The run started at 16:52 UTC on 2026-12-21, beside other work on the machine, at the Makefile's
default of 8 threads a stage.

The first command, ``make eco-chan eco-top``, stopped after 2.6 minutes in the top's clock tree stage, which could
not read the partition's fast timing view. That view is a library of the top's stages after placement but was not a
prerequisite of any of them, so with these two goals make had not built it yet. The release runs had not met this,
because ``make signoff`` builds ``final-chan``, which makes every partition view, before the top. The same clone
was then taken on with ``make final-chan final-top eco-chan eco-top``, which ended with exit 0 after 2.9 more
minutes. Release 2.0 makes the partition's fast view a prerequisite of the top's floorplan.

Every GDS came out bit for bit that of run release-1.1:

.. list-table::
   :header-rows: 1

   * - layout
     - SHA-256 of the GDS
     - run release-1.1
   * - partition of 1.0, ``build/chan/9_final.gds``
     - ``3269cb16a5efe21cd8c28d2b0fa9a88ba4f0126b8084483146a949d2b2e757ee``
     - ``3269cb16``, equal
   * - top of 1.0, ``build/top/9_final.gds``
     - ``e4149407555a22bfc3565f157db1f19bc681d539a4fad5ab4f4bbf9353abfc09``
     - ``e4149407``, equal
   * - ECO'd partition of 1.1, ``build/eco/chan/9_final.gds``
     - ``d79add998da12a46a2790d72468af2e93deb709e26f5cddfe9310da33b608e24``
     - ``d79add99``, equal
   * - ECO'd top of 1.1, ``build/eco/top/9_final.gds``
     - ``29f35d5a0df1d48d8dcd57c5c1d6feda7d6ae05196594a3a05c314b323f01307``
     - ``29f35d5a``, equal

Run release-1.1 recorded the first eight hex digits of each. The full digests above come from this run.
