# dome-cts

dome-cts builds the top-level clock trunk of a partitioned NoC chip on ASAP7.
It runs inside OpenROAD after the partitions are placed and before signal
routing, puts its repeaters in the channels and its wires on reserved M7 and
M8 tracks only, and balances every partition clock pin of a clock, the
partition's own insertion delay included, at the slow and the fast corner in
both clock modes. It writes a change list that replays on the same start
database and a latency report for every partition clock pin.

The repository also holds the test chip the tool is measured on: a router tile
and a scratchpad tile hardened with ORFS, assembled as a reduced chip (two
routers, one scratchpad) for CI, as the first arrangement (3 x 2 routers,
three scratchpads, 121,131 cells as placed) and as the second (4 x 2
routers, four scratchpads, 161,425 cells as placed).

| folder | content |
|---|---|
| `engine/` | C++ engine (`dome-engine`): Liberty subset reader, reserved-track graph, shared-tree topology, buffering, two-corner balancing at each merge, geometry, SPEF |
| `frontend/`, `bin/dome-cts` | Tcl front end in `openroad`: trace, problem writer, closed loop timed on OpenRCX extraction of the drawn trunk, change list and report |
| `rtl/`, `tb/` | test-chip RTL and its self-checking smoke testbench |
| `flow/partition/` | partition hardening, abstract post-processing, timing models tabulated over clock slew, reachability check |
| `flow/top/`, `flow/baseline/` | top assembly with its power grid (start database) and the stock-tree baseline |
| `flow/dome/` | dome path: replay, repair on the tool's parasitics, trunk held through routing, splice, extraction |
| `flow/extract/` | extraction with each partition's routed M5 and M6 beneath the trunk |
| `flow/measure/` | measurement shared by both paths (skew, slew, capacitance, flat and model timing, layout checks, congestion, logic proof) and the comparison |
| `flow/power/`, `flow/checks/` | static IR drop, KLayout DRC at full size, constraint check |
| `tests/` | engine and front-end tests, synthetic cases, planted faults, CI steps |
| `doc/` | specification, logic specification, user guide, chip flow, measurement, review table, test plan |
| `runs/` | run records with report excerpts and pictures |

## Running

The test command (what CI runs) is

```sh
make test
```

It runs lint, the smoke test, the engine's unit, specification, black-box and
incremental-mode tests, the front-end, extraction, RC and measurement
self-checks, the reduced
arrangement end to end (partition hardening, start database, constraint
check, baseline, dome path, extraction with partition metal, measurement with
flat timing, comparison) and the planted faults. `tests/ci` starts each step
once the steps it needs have passed, so the tests run beside the partition
hardening, and the baseline, the dome path and the faults run side by side.
It lists each step with its start and duration (`build/ci/times.tsv`); steps
expected to fail are in `tests/ci_known_misses.txt` with their reasons. A
run from a clean clone took 11 minutes on a quiet machine of 15 cores
(`runs/ci_time.md`).

A full arrangement is rebuilt from committed files with

```sh
make chip ARR=first   # views, start, baseline and its rerun, dome, measure, compare
make ir ARR=first     # static IR drop of the masters and both routed tops
make drc ARR=first    # KLayout DRC of the masters and both routed tops
```

and the same with `ARR=second` for the second arrangement. `make
baseline-screen ARR=<arr> SCREEN=<name> BASE_CTS_ARGS=...` tries one
stock-tree setting through tree and repair in under a minute
(`runs/baseline_second.md`). `make views ARR=second_drop` hardens the second
router version for the netlist drop (`runs/router_v2.md`), and `make drop
ARR=reduced` (or `second`) runs the whole drop on an arrangement whose dome
path has run (`doc/flow.rst`, `runs/drop_reduced.md`).

Stages are redone only when the content of their inputs changes
(`flow/common/stage`). `build/` may be a link to a cache folder. Stage times of
the first arrangement are in `runs/release_1.0.md`.

## Status

Release 1.0 is recorded in `runs/release_1.0.md` (a fresh clone, dome path at
commit `d649ca0`). The engine, the front end and the dome path have changed
since then, and the figures below are not from a release run. The full-size
figures come from commit `4a59766` (`runs/settled_loop.md`): the dome path,
its measurement and the comparison ran in a working copy on the frozen start
databases, views and baselines of both arrangements. The first arrangement's
start database and baseline are those of `runs/candidate_trunks.md`, and the
second's were built at `faa39db` and recorded before the tool ran on them
(`runs/start_second.md`, `runs/baseline_second.md`). The reduced
arrangement's figures come from CI on a clean clone of `4a59766`, and CI on
clean clones of `9c27cb2` and `8d11416` passed the same 26 steps in 1,038 s
and 717 s (`runs/ci_time.md`). The KLayout figures come from the deck run on those dome
tops and on the second arrangement's baseline top, the first arrangement's
baseline top keeping its earlier count, compared with the waiver cases of
`9c27cb2` (`runs/drc_waivers.md`). Skew is the spread of propagated rising latency plus
partition insertion, no derate, over every partition clock pin of a clock.
Setup and hold are partition to partition through the top, timed flat with
each partition's netlist and SPEF, 5% derate and common-path pessimism
removal (`runs/flat_timing.md`); the figures on the partition models follow in
`compare.md` as a second row. The extraction of both paths holds each
partition's routed M5 and M6 beneath the trunk (`runs/partition_metal.md`).
Unedited reruns of every baseline gave identical figures, so the noise
allowance is zero.

### First arrangement (`runs/settled_loop.md`, run 3)

| bar | baseline (stock tree) | dome-cts | met |
|---|---|---|---|
| clk_noc skew, func, slow / fast | 98.06 / 39.58 ps | 6.16 / 6.72 ps | yes |
| clk_noc skew, sync, slow / fast | 98.06 / 43.36 ps | 7.77 / 6.72 ps | yes |
| clk_spm skew, func, slow / fast | 16.31 / 7.23 ps | 2.94 / 2.34 ps | yes |
| trunk max-slew violations, slow / fast | 6 / 4 | 0 / 0 | yes |
| trunk max-capacitance violations | 0 | 0 | yes |
| trunk capacitance at slow (wire + pins) | 261.4 fF | 240.0 fF (limit 235.3) | no |
| setup WNS flat, slow / fast | +160.1 / +565.2 ps | +195.6 / +566.0 ps | yes |
| hold WNS flat, slow / fast | +90.4 / +39.6 ps | +96.5 / +44.3 ps | yes |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| KLayout deck, all wiring rules (markers) | 347,524 | 348,253; 83 more in five rules not shown false | no |
| global route overflow / usage | 0 / 0.97% | 0 / 0.97% | yes |
| netlist equal to the start netlist | proved | proved | yes |
| tool run time | | 122 s, 4 rounds | yes (aim 20 min) |

The chip holds 121,131 cells as placed (six routers of 15,402 cells, three
scratchpads of 9,402, 513 top cells), routers placed N, MX and MY
(`runs/start_first.md`, `runs/partitions.md`). The kept trunk is the tree
rebuilt in round 1, paired by wire with two spare stage sites; the network
clock's tree draws 1,860 um of M7 and M8 with 48 buffers. The routed growth of
the spread over the tool's prediction is at most 1.56 ps.

### Second arrangement (`runs/settled_loop.md`, run 2)

| bar | baseline (stock tree) | dome-cts | met |
|---|---|---|---|
| clk_noc skew, func, slow / fast | 183.66 / 70.68 ps | 9.17 / 4.16 ps | yes |
| clk_noc skew, sync, slow / fast | 183.66 / 81.15 ps | 9.17 / 4.95 ps | yes |
| clk_spm skew, func, slow / fast | 44.14 / 36.20 ps | 3.29 / 2.90 ps | yes |
| trunk max-slew violations, slow / fast | 12 / 10 | 0 / 0 | yes |
| trunk max-capacitance violations | 0 | 0 | yes |
| trunk capacitance at slow (wire + pins) | 342.0 fF | 384.3 fF (limit 307.8) | no |
| setup WNS flat, slow / fast | +51.5 / +508.1 ps | +185.6 / +560.8 ps | yes |
| hold WNS flat, slow / fast | -33.3 / -11.8 ps | +79.0 / +33.4 ps | yes |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| KLayout deck, all wiring rules (markers) | 455,018 | 456,561; 156 more in five rules not shown false | no |
| global route overflow / usage | 0 / 0.99% | 0 / 0.99% | yes |
| netlist equal to the start netlist | proved | proved | yes |
| tool run time | | 182 s, 4 rounds | yes (aim 20 min) |

The second arrangement is the first widened by a router column and a
scratchpad: 161,425 cells as placed, die 413.0 x 304.6 um, routers in N, MX
and MY, every clock pin reachable by a reserved track in every orientation
(`runs/start_second.md`). Its baseline was screened again and the first
arrangement's setting stands (`runs/baseline_second.md`). The routed growth
of the spread is at most 2.09 ps (`runs/second_trunk.png`).

### Reduced arrangement (CI)

| bar | baseline | dome-cts | met |
|---|---|---|---|
| clk_noc skew, func, slow / fast | 54.66 / 28.46 ps | 0.16 / 1.83 ps | yes |
| clk_noc skew, sync, slow / fast | 71.37 / 32.44 ps | 3.83 / 2.70 ps | yes |
| trunk max-slew violations, slow / fast | 2 / 0 | 0 / 0 | yes |
| trunk capacitance at slow | 35.4 fF | 52.9 fF (limit 31.8) | no |
| setup WNS flat, slow / fast | +385.3 / +710.8 ps | +387.8 / +712.1 ps | yes |
| hold WNS flat, slow / fast | +111.6 / +48.5 ps | +114.1 / +54.8 ps | yes |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| global route overflow / usage | 0 / 0.32% | 0 / 0.32% | yes |
| netlist equal to the start netlist | proved | proved | yes |

CI on a clean clone of `4a59766` passed its 26 steps, two of them listed
misses, in 937 s beside three KLayout runs and a dome path; seven of the
eight planted faults were caught and F4 is equivalent (`runs/ci_time.md`).

## Known issues

Missed bars and failing checks:

1. Trunk capacitance: 240.0 fF against a limit of 235.3 fF on the first
   arrangement (baseline 261.4 fF), 384.3 fF against 307.8 fF on the second
   (baseline 342.0 fF), and 52.9 fF against 31.8 fF on the reduced one. The tree is built
   bottom-up from pairs and padded to its latest load, the clock mux input,
   which has 382 ps (first) and 438 ps (second) behind it at slow against about
   245 ps behind a router, so the routers are reached near 680 ps with
   insertion where a direct route would need about 500 ps, and the detours and
   stages that make up the difference cost wire (`runs/trunk_latency.md`). The
   second arrangement's network clock draws 3,156 um of M7 and M8 where the
   stock tree draws 1,705 um for both clocks. Earlier attempts are
   listed in `runs/candidate_trunks.md` (best 236.4 fF, run C). Later attempts:
   the tool placing the clock mux and joining the latest load first (engine
   232.1 fF against 222.4 fF with the stock position, and 23.1 against
   11.8 ps at the timer), the retuning loop (240.0 fF routed from its kept,
   rebuilt round), and a slew plan of 55 ps instead of 52 (238.0 fF routed,
   skew 7.88 ps at worst, in a working copy whose flat timing did not run; not
   adopted, because the second arrangement's trunk reached 57.0 ps with the
   52 ps plan).
   A fifth candidate grown from the driver, latest load first, with the loads
   of each kind of partition in a tree of their own, is kept on the second
   arrangement's round 0 at 322.2 fF against 369.9 fF in the engine, and not
   on the first (`runs/latency_first.md`); it has not been through the dome
   path yet.
   Signal wiring that crosses the trunk after the tool adds about 4 fF on the
   first arrangement (`runs/candidate_trunks.md`); it is neither planned for
   in the engine nor avoided.
2. The clock mux placement is built and tested (`mux_placement_far`), but the
   dome path keeps the stock position (`-keep_mux`), because the placed mux
   gave worse trunks on both arrangements: 23.12 against 11.79 ps in round 0
   on the first, and on the second three of the four rule sets found no legal
   buffering of `clk_core` at the placed spot and the fourth left 161.8 ps
   (`runs/settled_loop.md`).
3. The closed loop does not reach its 4 ps stop on either arrangement, so the
   tool exits 4: the first keeps a rebuilt round at 7.33 ps and the second its
   round 0 at 8.59 ps, both stopped after two rounds without a better spread.
   Retuned rounds moved the spread by 1 to 3 ps either way, and a rebuild's
   first pass was never the best. The routed skew meets 10 ps with 2.2 and
   0.8 ps of margin. The specification tests `loop_settles_two_clocks_mux` and
   `loop_rebuild_after_stall` are listed misses: retuned rounds keep the
   tree's sites apart from the retuned knobs, but buffer names follow tree
   order, so an added stage renames the repeaters after it, and in the stall
   case the rebuilt tree does not meet and is rebuilt again in round 4
   (`tests/known_misses.txt`).
4. DRC with the kit's KLayout deck, wiring rules M1 to V9 only. Thirteen deck
   rules flag legal routing of the tech LEF and are shown false on
   hand-routed cases (`make drc-waivers`, `runs/drc_waivers.md`); the
   comparison leaves them out. On the rules left, the dome top is worse than
   its baseline on both arrangements, all on signal nets: by 83 markers in
   M4.S.5, M5.S.5, M8.S.3, M8.S.4 and M8.S.5 on the first, and by 156 in
   M4.S.5, M5.S.5, M8.S.3, M8.S.5 and M9.S.5 on the second. The M4.S.5 and
   M5.S.5 markers are end-of-line keep-outs that OpenROAD reads 24.25 nm
   short as 24 nm, and the M8.S.4 and M8.S.5 ones come from the router's
   wrong-way M8 jogs (`runs/drc_waivers.md`); the others were not traced, and
   no fix was tried. The deck's latch-up and two V1 rules do not finish within
   the hour and are left out, and on the tops the partitions are drawn from M4
   up with a 2 um band of M1 to M3.
5. IR drop at the top misses its 2% share: 4.06% on VDD at slow on the first
   arrangement (`runs/ir_drop.md`) and 4.17% on the second's start database,
   where two scratchpad copies also pass 5% with their master's drop added
   (5.09% and 5.04%, `runs/start_second.md`). The masters drop at most 1.02%
   against 3%.
6. CI steps listed as misses (`tests/ci_known_misses.txt`): `compare`, for the
   reduced arrangement's capacitance bar, and `engine-unit`, for
   `end_to_end_sibling` (6.4 ps after the sibling correction, exit 4).
   `solve_crowded_grid` keeps a spread of 10.3 ps and is listed in
   `tests/known_misses.txt` with the two loop tests above.

Parts not built:

7. The engine's incremental mode (retuning the kept trunk for changed views,
   isolating buffers, moving targets) is not in this tree, and neither is
   release 2.0. The front end's `-incremental` and the drop flow (`make drop
   ARR=<arr>`) are built: the old change list is replayed on the new start
   database, every clock mux goes back to its old site, and the engine gets
   the old problem, solution and released records in every round. The
   reduced drop ran end to end with an engine built with that mode
   (`runs/drop_reduced.md`): 4 of 13 buffers kept, routed skew 6.00 ps, and
   the capacitance bar missed as on the reduced chip (59.3 against
   34.3 fF). `make drop ARR=second` has not run. The post-drop start
   database and baseline of the second arrangement are recorded
   (`runs/start_second_drop.md`, skew 169.2 / 62.2 ps, trunk 313.7 fF, so a
   bar of 282.3 fF), and its change list, written again by the present front
   end, replays there with the eight router pins released. Review items R5
   (incremental part), R7 and R30 and the second arrangement's drop runs of
   R14, R20, R27 and R31 have no run.
8. The second router version (`second_drop`, `runs/router_v2.md`) moves its
   clock pin 32.4 um and changes its insertion by -16.9 ps at slow with
   footprint and data pins unchanged, but it is not timing-clean inside: setup
   misses by 28.6 ps at slow and hold by 0.3 ps at fast, and its own clock
   spread is 49.5 ps (21.5 ps on the first version). Its buffer depth went
   from 3 to 2 flits, because a 4-flit router overruns the scratchpad's 2-bit
   credit counter. For the same reason the reduced second version keeps its
   one-flit buffers (the reduced scratchpad's counter has one bit), so the
   reduced drop changes the floorplan and clock tree but no RTL.

Weaknesses and unchecked items:

9. OpenSTA 26Q2 merges the slew of the clock mux's select pins into its
   output although case analysis holds them. The tool's timer disables those
   arcs and the dome path puts a buffer beside each select pin
   (`runs/growth_trace.md`). The baseline keeps its unbuffered selects.
10. The keep-out that holds signal routing three M7 or four M8 tracks away
    from the trunk on its own layer costs top-level routing room
    (`runs/growth_trace.md`).
11. The partition models are 16 to 27 ps optimistic on hold and 26 to 62 ps
    on setup against flat timing on the first arrangement, and
    `write_timing_model` leaves the clock-to-output arcs up to 8.9 ps early
    (the model check allows 10 ps). The bars read flat timing, but the repair
    steps of both paths still see the models. On the second arrangement this
    left the baseline with 86 flat hold violations at slow that its repair did
    not see (`runs/baseline_second.md`).
12. Flat timing shows misses inside the partitions that the bars leave out
    (`runs/flat_timing.md`).
13. OpenSTA ignores `set_max_transition 60 -clock_path`, so neither flow's
    repair sees the trunk limit; the measurement applies it design-wide and
    reads trunk nets only.
14. The constraint check skips endpoints with no arrival at all (`make
    sdc-check`).
15. The arrangements hold more cells than asked for from real function:
    121,131 against about 117,000 and 161,425 against about 156,000. The
    second arrangement's partitions were copied from the first's build, whose
    stage inputs are identical; a clean checkout hardens them for each
    arrangement. Scratchpads are placed R0 only.
16. Partition fast-corner hold slack is 1.7 to 5.6 ps on three of four blocks
    (`runs/partitions.md`), and no deck device rules, LVS or dynamic IR drop
    were run.
17. Planted fault F4 is equivalent and stays listed; F3's check is the
    constraint check (`doc/test_plan.rst`).
18. The engine's per-round solution records (`knob`) name graph nodes, so a
    later round replays only on the same problem and engine build.
