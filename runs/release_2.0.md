# Release 2.0 on the second arrangement and its netlist drop

The release run was made in a fresh clone of the project with an empty build
folder, with the targets of `make chip ARR=second` followed by `make drop
ARR=second`. As for release 1.0, the clone followed the main line while it
ran, and each stage was built from the commit named in the table. A stage
whose inputs a later commit left unchanged was kept by the stage runner's
content key. The frozen stages (partition hardening and views, start
databases, baselines and their reruns of both `second` and `second_drop`)
were built at `8b2f3c3`, the baselines were measured at `d9e3fed`, and the
dome path, its measurement and the comparisons before and after the drop come
from `5f53381`. Later commits changed documents, run records and one test
script only. The tool reports `dome-cts 2.0` and `dome-engine 2.0`.

The first stages ran four partition hardenings side by side (`second` and
`second_drop`, router on four cores and scratchpad on three each) and then
four stock-tree routes side by side, beside other full-size runs, so the
times are long against a quiet machine.

| stage | commit | s | notes |
|---|---|---|---|
| partition hardening, router / scratchpad, `second` | `8b2f3c3` | 3199 / 2495 | four hardenings at once |
| partition hardening, router version 2 / scratchpad, `second_drop` | `8b2f3c3` | 2947 / 2511 | |
| views (models over clock slew), router / scratchpad | `8b2f3c3` | 175 / 80 and 142 / 82 | `second` and `second_drop` |
| start database, `second` / `second_drop` | `8b2f3c3` | 513 / 517 | |
| baseline and rerun, `second` | `8b2f3c3` | 2306 / 2348 | four routes at once, 3 threads each |
| baseline and rerun, `second_drop` | `8b2f3c3` | 2424 / 2441 | |
| measurement of the baselines and reruns | `d9e3fed` | 304, 313, 236, 246 | |
| dome path, `second` (tool 139 s, detailed route 288 s) | `5f53381` | 446 | |
| measurement, `second` dome path | `5f53381` | 258 | |
| dome path, `second_drop`, incremental (tool 120 s, detailed route 276 s) | `5f53381` | 414 | |
| measurement, `second_drop` dome path | `5f53381` | 193 | |

The start databases and the routed baselines and reruns of both arrangements
came out identical byte for byte to the frozen ones of `start_second.md`,
`baseline_second.md` and `start_second_drop.md`, which were built in another
build folder, and the two trunks identical in cells and wires to those of
`latency_second.md` and `drop_second.md`. The figures below are therefore
the same as in those records.

## Second arrangement, before the drop

| bar | baseline (stock tree) | dome-cts | met |
|---|---|---|---|
| clk_noc skew, func, slow / fast | 183.66 / 70.68 ps | 3.11 / 4.22 ps | yes |
| clk_noc skew, sync, slow / fast | 183.66 / 81.15 ps | 3.79 / 4.22 ps | yes |
| clk_spm skew, func, slow / fast | 44.14 / 36.20 ps | 1.84 / 2.26 ps | yes |
| trunk max-slew violations, slow / fast | 12 / 10 | 0 / 0 (worst 51.8 ps) | yes |
| trunk max-capacitance violations | 0 | 0 | yes |
| trunk capacitance at slow (wire + pins) | 342.0 fF | 341.6 fF (287.8 + 53.8) | no (limit 307.8) |
| setup WNS flat, slow / fast | +51.5 / +508.1 ps | +204.5 / +570.7 ps | yes |
| hold WNS flat, slow / fast | -33.3 / -11.8 ps (86 / 50 endpoints) | +85.0 / +34.6 ps (none) | yes |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| global route overflow / usage | 0 / 0.99% | 0 / 0.99% | yes |
| netlist equal to the start netlist | proved | proved | yes |
| tool run time | | 139 s, 5 rounds, round 1 kept at 4.40 ps | yes |

## Second arrangement, after the drop

| bar | baseline (post-drop) | dome-cts, incremental | met |
|---|---|---|---|
| clk_noc skew, func, slow / fast | 169.18 / 62.21 ps | 7.89 / 5.64 ps | yes |
| clk_noc skew, sync, slow / fast | 169.18 / 62.21 ps | 7.89 / 5.64 ps | yes |
| clk_spm skew, func, slow / fast | 18.88 / 15.96 ps | 1.84 / 2.26 ps | yes |
| trunk max-slew violations, slow / fast | 15 / 8 | 0 / 0 (worst 54.3 ps) | yes |
| trunk max-capacitance violations | 0 | 0 | yes |
| trunk capacitance at slow (wire + pins) | 313.7 fF | 346.5 fF (299.4 + 47.1) | no (limit 282.3) |
| setup WNS flat, slow / fast | +169.6 / +611.0 ps | +262.5 / +629.3 ps | yes |
| hold WNS flat, slow / fast | -21.3 / -10.5 ps (43 / 33 endpoints) | +70.7 / +23.8 ps (none) | yes |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| global route overflow / usage | 0 / 0.99% | 0 / 0.99% | yes |
| netlist equal to the start netlist | proved | proved | yes |
| tool run time | | 120 s, 4 rounds, round 1 kept at 6.63 ps | yes |

The replay of the old change list on the post-drop start database released
the eight router pins with the 30 nets and 30 cells that served them alone,
and put the clock mux back one site west, where the old trunk had it. The
incremental run kept 26 of the old trunk's 56 buffers and 1,657.9 of its
2,940.9 um of wire, the scratchpad branches among them, and moved every kept
sink by at most 1.4 ps (`drop_second.md`).

## First arrangement with the release engine

The first arrangement's dome path was run again with the engine of
`5f53381` (`dome-cts 2.0`) in the working build folder, on the frozen start
database and baseline of `candidate_trunks.md`. The tool kept the same round
as in `settled_loop.md` (round 1, rebuilt, 7.33 ps at its timer; the retuned
rounds after it gave 10.62 and 10.83 ps) in 73 s, and its routed and extracted
trunk is the same, so every figure of `settled_loop.md` stands: skew 6.16 /
6.72 ps (func) and 7.77 / 6.72 ps (sync) for clk_noc, 2.94 / 2.34 ps for
clk_spm, no slew violation (worst 53.4 ps), trunk 240.0 fF against the
limit of 235.3 fF, and setup, hold, routing, congestion and the logic proof
no worse than the baseline. The latency-first candidate is not kept there.

## What failed or went unchecked

- Trunk capacitance misses its bar on the second arrangement before the drop
  (341.6 against 307.8 fF), after it (346.5 against 282.3 fF) and on the
  first (240.0 against 235.3 fF). `make chip` and `make drop` end on that
  failed comparison after every stage is written.
- The tool exits 4 on every full arrangement, because its loop stops over the
  4 ps stop spread (4.40, 6.63 and 7.33 ps).
- `make ir` and `make drc` were not run in the release clone. The KLayout
  deck ran in the working build folder on the second arrangement's dome top
  of `b0a933a`, whose trunk is the release's: 131 markers more than the
  baseline in six rules that are not shown false. On the post-drop tops,
  whose trunk is also the release's, it gave 62 more in six such rules
  (`drop_second.md`). IR drop was not run on either.
- The reduced drop is not in CI. It was run from a clean checkout as the
  user guide's worked example gives it (`drop_reduced.md`).
