# CI time on the reduced arrangement

CI ran its 23 steps one after another. The partition hardening, which is the
longest step, waited behind eight minutes of engine, front-end and
measurement tests, and the planted faults ran last, alone. Inside the
hardening the router master sets the pace. Its detailed route takes about
25 minutes of CPU time, and its two global placements spent most of their
time in OpenMP threads spinning for cores that other jobs held. The faults
built the engine from scratch in seven copies of the tree.

We ran `.ci/run` twice from a clean clone with an empty build folder and an
empty HOME, once before and once after the changes below. The machine was
shared with other work in both runs (load average up to 35, median 25 in
both), so the times are longer than a quiet machine gives, and only the two
runs compare with each other. Step times
are from the summary lines that `tests/ci` prints, and the ORFS stage times
from the elapsed-time line at the end of each stage's log.

## Changes

- `tests/ci` starts each step as soon as the steps it needs have passed,
  views first. The tests run beside the hardening, and the baseline, the dome
  path, the constraint check and the faults run side by side once the start
  database exists. A step whose prerequisite failed is reported as a failure
  without being run.
- The router master gets two thirds of the cores and the scratchpad one third
  (`PART_<master>_CORES`, read by `flow/partition/partition.mk`), and so does
  the baseline's detailed route against the dome path's (`ROUTE_THREADS`).
  Neither number is part of a stage key.
- `OMP_WAIT_POLICY=PASSIVE` for every CI step. Global placement of the
  router then took 37 s instead of 182 s. Run alone on four cores, the same
  placement gave the same database with either policy (`3_3_place_gp.odb`,
  sha1 `49cb0afa`), in 47 s passive and 132 s active.
- The engine's own tests (`engine-unit`, `engine-test`) use the engine that
  the `engine` step built (`make -o engine`), so that no two steps run CMake
  in one build folder at once.
- The planted faults copy the engine's objects into each copy of the tree,
  leaving out the planted file's own, so a copy compiles one file instead of
  thirteen. A fault outside a `.cpp` file, or objects older than any engine
  source, gets a full build. An unplanted copy built this way links an engine
  and a test binary byte for byte equal to the tree's own.
- The measurement runs per path, the dome path's while the baseline still
  routes. The `measure` step is now `measure-dome` and `measure-baseline`.

## Results

| step | before (s) | after (s) | after, from (s) |
|---|---|---|---|
| lint, smoke, smoke-selftest, rtl-selftest | 11 | 26 | 0 |
| engine | 17 | 58 | 0 |
| engine-unit | 41 | 150 | 58 |
| engine-test | 88 | 242 | 58 |
| dome-test | 241 | 575 | 58 |
| test-selftest | 1 | 4 | 0 |
| measure-selftest | 93 | 246 | 0 |
| top-test | 5 | 12 | 0 |
| views (router master hardening) | 1467 (1435) | 1232 (1202) | 0 |
| reach, partition-test | 19 | 18 | 1232 |
| start | 29 | 26 | 1232 |
| sdc-check | 13 | 30 | 1258 |
| baseline | 344 | 405 | 1258 |
| dome | 113 | 294 | 1258 |
| faults | 402 | 381 | 1258 |
| measure (dome, baseline) | 80 | 92, 58 | 1552, 1663 |
| flat | 31 | 29 | 1721 |
| flat-selftest | 26 | 38 | 1644 |
| compare (listed miss) | 0 | 0 | 1750 |
| whole run | 3021 | 1750 | |

The run went from 50.4 to 29.2 minutes on the same load. The path that sets
the time is now the router master's hardening, the start database, the
baseline, its measurement and the flat timing. Steps beside it take longer
than before because they share the cores, which does not matter while they
end before the step that needs them.

| router master stage | before (s) | after (s) |
|---|---|---|
| synthesis and floorplan | 59 | 140 |
| global placement (3_1, 3_3) | 280 | 55 |
| other placement steps (3_2, 3_4, 3_5) | 51 | 42 |
| clock tree, global route | 154 | 107 |
| detailed route | 816 | 770 |
| fill, GDS and report | 32 | 30 |

Every figure of both paths came out the same in the two runs: the measured
figures, the flat timing and `compare.md` are equal, the partition models,
abstracts and netlists are equal, and the partition SPEF files differ only in
their date line.

## A later run on a quiet machine

`.ci/run` on a clean clone of commit `8a51e93`, with an empty build folder
and an empty HOME, took 889 s with the load average under 4 when it started.
The hardening of both masters (`views`) took 495 s, and the faults, now
eight rows with `internal_error_status` among the engine tests, ended last.

| step | s | from (s) |
|---|---|---|
| engine, engine-unit | 20, 19 | 0, 20 |
| engine-test, dome-test | 227, 155 | 20 |
| measure-selftest | 75 | 0 |
| views | 495 | 0 |
| start, partition-test | 26, 83 | 495 |
| baseline, dome | 141, 121 | 521 |
| faults | 368 | 521 |
| measure-dome, measure-baseline | 49, 60 | 642, 662 |
| flat, compare | 1, 0 | 722, 723 |
| whole run | 889 | |

## On the candidate trunks

`.ci/run` on a clean clone of commit `c647db4`, with an empty build folder
and an empty HOME, passed 25 steps (two of them listed misses) in 770 s. Two runs of the
KLayout deck on the first arrangement's tops, one thread each, ran beside it
from its first minute. The engine now builds three candidate trunks in threads,
and the engine tests took 256 s against 227 s.

| step | s | from (s) |
|---|---|---|
| engine, engine-unit | 14, 26 | 0, 14 |
| engine-test, dome-test | 256, 66 | 14 |
| measure-selftest | 50 | 0 |
| views | 402 | 0 |
| start, partition-test | 18, 76 | 402 |
| baseline, dome | 176, 123 | 420 |
| faults | 350 | 420 |
| measure-dome, measure-baseline | 58, 42 | 543, 596 |
| flat, compare | 0, 0 | 638 |
| whole run | 770 | |

CI on a clean clone of `3808a51`, whose engine times its trees faster with
the same solutions, passed the same 25 steps with the same verdicts in 666 s
(engine tests 210 s, faults 277 s) on a quiet machine. CI on a clean clone
of `7de2ffa`, with the fourth candidate, passed them again in 828 s, with a
KLayout run and a static IR-drop run of the first arrangement beside it, and
gave the same reduced-arrangement figures, since the reduced problem keeps
the same candidate.

## Not checked

Ten threads gave the router's detailed route nothing over six on this load
(770 against 816 s), so the gain from the core shares on a quiet machine is
not measured. The single-threaded stages of both masters ran up to three
times slower beside the tests, which a quiet machine would not show either.

## Second-release engine

`.ci/run` on a clean clone of `4a59766` (retuning loop, placed mux, replay
with per-view checksums, the engine speed-up, the DRC waiver cases and the
second arrangement's flow) passed 26 steps, two of them the listed misses
`engine-unit` and `compare`, in 937 s. Three KLayout runs of full-size tops
and a full-size dome path ran beside it. The new step `drc-waivers` took
23 s, and the planted faults caught seven of eight, F4 equivalent as before.
The reduced arrangement's figures are unchanged from the earlier runs. At
that commit the listed `engine-unit` step also failed `end_to_end_small`,
whose list of round-0 records predated the loop's and the mux's records;
`f9e5465` added them to the test.

CI on a clean clone of `9c27cb2`, with three more DRC waiver cases and the
fixed `end_to_end_small`, passed the same 26 steps in 1,038 s, with
`engine-unit` failing only `end_to_end_sibling` inside its listed step, 34 s
for `drc-waivers`, and seven of eight planted faults caught, F4 equivalent.
A third run, on a clean clone of `8d11416` (the post-drop arrangement's pin
counts in the measurement), passed the same 26 steps in 717 s.

## Incremental mode

The incremental-mode tests joined CI as the step `incremental-test`, beside
the engine tests. CI on a clean clone of `d9e3fed` passed its 27 steps, two
of them the listed misses, in 1,410 s, with two full-size dome paths, their
measurements and a KLayout deck running beside it (load average near 20);
the planted faults took 646 s and the engine tests 578 s there. On a clean
clone of `240347a`, with two KLayout runs beside it, the same 27 steps passed
in 639 s: partition hardening 356 s, planted faults 267 s, engine tests
255 s and `incremental-test` 81 s beside them. Seven of the eight planted
faults were caught and F4 is equivalent, as before. The reduced
arrangement's comparison was the same in both.
