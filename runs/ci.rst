CI at commit 05dd566 (release 2.0 and its records), local clone
===============================================================

The first ``.ci/run`` from a clean clone of 05dd566, with an empty HOME, stopped after 6 minutes in the top's
mutants check with "No space left on device": the machine's disk was full of the release runs' clones and DRC
window layouts, not of anything the CI makes. Once those were removed (45 GB free), the same command from a fresh
clone passed in 10.6 minutes (633 s): the quick sign-off groups at both levels, the model's tests (13 passed), both
benches with the saturation bench, the partition's flow through placement with its spares, its proof, early
sign-off at both levels and the floorplan check (``floorplan check: all pass``).

CI at commit d754957 (toward release 2.0), local clone
======================================================

``make ci`` from a clean clone of d754957, with an empty HOME, passed in 11.7 minutes (704 s). It ran the quick
sign-off groups with mutants and coverage at both levels, the model's tests (13 passed), both benches in the
four-state simulator (12 and 12 runs) with the top's saturation bench, now a regular bench, the partition's flow
through placement with its spare cells (WNS -2.5 ps, TNS -7.7 ps, 28 clusters), the equivalence proof of that placed
netlist with its spares against the RTL (proved equal, exit 0), the early sign-off runs and the floorplan check with
its new spare lines::

   counter-saturation: pass (1.2 s, log build/saturation/rtl/run.log)
   floorplan check: pass 28 of 28 spare clusters complete, 548 of 548 planned spare cells in the DEF (0 missing, 0 of another master)
   floorplan check: pass no spare flop on a scan chain (0 on one)
   floorplan check: pass spare area 59.6 um2, 1.48% of 4021 um2 of standard cells (spares included), within 1% to 2%
   floorplan check: all pass

Mutants caught: partition 28 of 30 and 17 of 20, top 28 of 30 and 15 of 20, with the survivors of the table in the
specification. Coverage: partition 100% of lines and 98.3% of branches, top 99.6% and 99.2%. A whole sign-off run of
the top ran beside it, and the system stopped that run for want of memory while this one's equivalence proofs and
mutants ran. CI itself was not affected.

CI at commit f831b93 (release 1.1), local clone
===============================================

``make ci`` from a clean clone of f831b93 with an empty HOME passed in 13.8 minutes (825 s). Beside the groups of
release 1.0 (the quick sign-off groups with mutants and coverage at both levels, the model's tests, both benches
with the counter wrap bench of 1.0, the partition's flow through placement and its proof, the early sign-off runs
and the floorplan check), it ran the new ``make eco-ci``: the patch applied to a fresh copy of the sources, the
patched model's tests, the saturation bench on the patched RTL and on the RTL of 1.0, where it failed as it must,
and ``signoff run --only lock,design,bench`` on both ECO configurations::

   counter-saturation: 1.0 fails as it must: COUNTER SATURATION FAIL GRANTS_IGNORED reads 00000002 after the
      first clear and 4 more grants, expected ffffffff (483.100 ns, bclk cycle 579)
   SIGNOFF PARTIAL dqb_chan-eco (not signed off): 2 passed; not applicable: lock; not run: ...
   SIGNOFF PARTIAL dqb_top-eco (not signed off): 2 passed; not applicable: lock; not run: ...

``lock`` is not applicable in a clone that has no lock folder beside it, as in the landing CI. Whole sign-off runs of
the 1.0 configurations, started by mistake from the repository's own checkout (``make -n signoff`` runs the lines
that call make, and that recipe's line runs the sign-off command too), ran beside it for all of its 14 minutes,
so the time is an upper bound. The ECO part took about 2 minutes.

The earlier records follow.

CI at commit 6f292f2
====================

The landing CI run at commit 6f292f2 stopped after 22 seconds with exit code 2. The partition's quick sign-off
groups passed up to ``coverage``, and then the sign-off command's mutants check could not start one run of its
baseline bench, which it runs before drawing mutants::

   PASS  coverage     3 of 3 items passed, 19 s
   ERROR mutants      0 of 1 items passed, 20 s
           error run: the bench did not start: prlimit: failed to execute
           .../mutants/bench0/test=backpressure,seed=3,cclk_ratio=0.99.sh: Text file busy
   SIGNOFF FAIL dqb_chan (not signed off): 4 passed; failed: mutants

The bench never ran. "Text file busy" is the operating system's answer to executing a script that some process
still holds open for writing. The command writes each run's script and starts the runs side by side, and a run
started in the moment that another script is being written can inherit its open file. The project's files give
no cause for it: each of the twelve runs has its own plusargs, so each script has its own name. The fault lies
in the sign-off command (version 1.6d), and it is intermittent. The same group
set at the partition, ``--only lock,design,bench,mutants,coverage``, ran eight times in a row on this machine,
and ``--only mutants`` five more times, at 133 to 171 seconds each: every run passed, and none printed the
message. No pending row is written for it, since a row under which nothing fails must be removed. The commit was
submitted again unchanged, with this record. ``make ci`` from a clean clone of 66689e7, which adds this record,
with an empty HOME, then passed in 9 minutes alone on the machine (mutants 2 of 2 at both levels, in 128 and 265
seconds).

The earlier records follow.

CI at commit a58b73d
====================

``make ci`` from a clean clone of the release record's commit, with an empty HOME, passed in 10 minutes, alone on
the machine. The Makefile's new hand-off rules and ``SIGNOFF_FLAGS`` are not part of it, and it ran as before:
the sign-off command's quick groups at both levels, the benches with the counter wrap bench, the partition's flow
through global placement, the placed partition proved equal to its RTL (exit 0), early sign-off at both levels
and the floorplan check (``floorplan check: all pass``). The clone had no locked limits beside it, so ``lock``
shows N/A there.

A first attempt ran ``.ci/run`` with the whole environment cleared, not only HOME, and stopped in synthesis
because ``FLOW_HOME`` was unset (``cannot read /platforms/asap7/lib/...``). The CI machine sets ``FLOW_HOME``, as
the README requires, so the run was repeated with only HOME emptied.

The earlier records follow.

CI at commit bc64066
====================

``make ci`` from a clean clone with an empty HOME passed in 12 minutes 43 seconds, alone on the machine. It now
includes the top's scan-clock run (12 top runs in the sign-off bench) and the counter wrap bench
(``counter-wrap: pass``). The clone had no locked limits beside it, so ``lock`` shows N/A there. The equivalence
proof of the placed partition passed (exit 0), and the floorplan check passed every item.

The earlier record follows.

CI at commit 14f9349
====================

``make ci`` from a clean clone with an empty HOME passed in about 19 minutes on eight threads, beside a sign-off
run of the top on the same machine. The clone had no locked limits beside it, so ``lock`` shows N/A there; in the
working tree it passes (2 of 2).

::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 190 s
   SIGNOFF PARTIAL dqb_chan (not signed off): 4 passed; not applicable: lock
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        23 of 23 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 396 s
   SIGNOFF PARTIAL dqb_top (not signed off): 4 passed; not applicable: lock

The reference model's tests (9 passed), both benches in the four-state simulator (12 and 10 runs passed), the
partition's flow through global placement (WNS +26.6 ps, TNS 0), the equivalence proof of that placed netlist
against the RTL (proved equal, exit 0), early sign-off of both levels and the floorplan check
(utilization 52.0%, outline 125.01 x 63.72 um) followed, and ``.ci/run`` ended with exit 0.

The earlier record follows.

CI at commit 8b34b60
====================

``make ci`` from a clean clone with an empty HOME took 21 minutes 7 seconds on four threads and passed. The figures below are from that run and from the run at a3396ba, the same design without the coverage groups. The clone had no locked limits beside it, so ``lock`` shows N/A there; in the working tree it passes (2 of 2).

Sign-off groups ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage``:

::

   signoff 1.6d: dqb_chan (block, asap7)
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        17 of 17 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  mutants      2 of 2 items passed, 195 s
   figures: bench_cclk_per_read=4

   signoff 1.6d: dqb_top (block, asap7)
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        23 of 23 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 571 s
   figures: bench_granules_per_cycle=0.9985 bench_grant_every_cycle_granules_per_cycle=0.9992
            bench_single_queue_granules_per_cycle=0.5 bench_same_macro_granules_per_cycle=0.5
            bench_hot_queue_granules_per_cycle=0.993 bench_hot_queue_size1_granules_per_cycle=0.768
            bench_return_latency_cycles=13.8

Mutants caught: partition 28 of 30 and 17 of 20 in control logic, top 26 of 30 and 15 of 20. Coverage: partition 100% of lines and 98.3% of branches, top 99.6% and 99.0%.

The reference model's tests (9 passed), both benches in the four-state simulator (12 and 10 runs passed), the partition's flow through global placement (WNS +39.1 ps, TNS 0), the equivalence proof of that placed netlist against the RTL (proved equal, exit 0), and the floorplan check (all pass) followed. Early sign-off, the partition on its placed DEF and the top on its synthesized netlist:

::

   signoff 1.6d: dqb_chan (block, asap7)
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   figures: timed_endpoints=31305 exceptions=11 excepted_endpoints=124 max_delays_ns=0.8333

   signoff 1.6d: dqb_top (block, asap7)
   N/A   placement    a netlist has no taps to judge
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  12 of 12 items passed
   PASS  sdc          32 of 32 items passed
   figures: exceptions=21 excepted_endpoints=424 max_delays_ns=0.8333

At the top the partitions have no timing view in the early run, so paths into and out of them are not judged there. Not run in CI: every check after placement.

``.ci/run`` from a clean clone of a324619 (the code of bfe599d) with an empty HOME started at 20:31 UTC on
2026-12-22 and ended with exit 0 at 20:54, after 23 minutes, over the 20-minute aim: the top's mutants check took
772 s of it. Its last line was ``MACRO DERATE PASS (both levels, both modes)``.
