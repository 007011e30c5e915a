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
routers, four scratchpads, 161,425 cells as placed), which also has a
netlist drop: a second router version with a moved clock pin and another
insertion delay, under which the tool keeps what met and rebuilds the rest
(incremental mode).

| folder | content |
|---|---|
| `engine/` | C++ engine (`dome-engine`): Liberty subset reader, reserved-track graph, shared-tree topology, buffering, two-corner balancing at each merge, geometry, SPEF |
| `frontend/`, `bin/dome-cts` | Tcl front end in `openroad`: trace, problem writer, closed loop timed on OpenRCX extraction of the drawn trunk, change list with its checksums and replay, incremental runs, report |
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
run from a clean clone of `240347a` passed its 27 steps, two of them listed
misses, in 639 s beside two KLayout runs, and one of `d9e3fed` in 1,410 s
beside two full-size runs and a KLayout deck (`runs/ci_time.md`). The reduced netlist drop does not fit in CI's time and runs as
`make drop ARR=reduced` (`runs/drop_reduced.md`); CI runs the
incremental-mode tests instead.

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
the first arrangement are in `runs/release_1.0.md`, and those of the second
arrangement and its drop in `runs/release_2.0.md`.

## Status

Release 2.0 (`dome-cts 2.0`, `dome-engine 2.0`) is recorded in
`runs/release_2.0.md`. It was made from a fresh clone with an empty build
folder, the frozen stages at `8b2f3c3`, the baselines measured at `d9e3fed`, and the dome
paths, measurements and comparisons before and after the netlist drop at
`5f53381`; later commits changed documents, run records and one test script.
Its start databases and baselines came out identical byte for byte to the
frozen ones (`runs/start_second.md`, `runs/baseline_second.md`,
`runs/start_second_drop.md`), and its trunks identical to those of
`runs/latency_second.md` and `runs/drop_second.md`. The first arrangement's
figures come from its dome path run again with the release engine, which
kept the trunk of `runs/settled_loop.md`, and the reduced arrangement's from
CI.

Skew is the spread of propagated rising latency plus partition insertion, no
derate, over every partition clock pin of a clock. Setup and hold are
partition to partition through the top, timed flat with each partition's
netlist and SPEF, 5% derate and common-path pessimism removal
(`runs/flat_timing.md`); the figures on the partition models follow in
`compare.md` as a second row. The extraction of both paths holds each
partition's routed M5 and M6 beneath the trunk (`runs/partition_metal.md`).
Unedited reruns of every baseline gave identical figures, so the noise
allowance is zero. The KLayout figures come from the deck run on the dome
tops and baseline tops named in each table, compared with the waiver cases of
`make drc-waivers` (`runs/drc_waivers.md`).

### Second arrangement

The second arrangement is the first widened by a router column and a
scratchpad: 161,425 cells as placed, die 413.0 x 304.6 um, routers in N, MX
and MY, every clock pin reachable by a reserved track in every orientation
(`runs/start_second.md`). Its baseline was screened again and the first
arrangement's setting stands (`runs/baseline_second.md`). The trunk is the
latency-first candidate (`runs/latency_second.md`, picture
`runs/latency_second.png`); the routed growth of the spread over the tool's
prediction is at most 1.25 ps.

| bar | baseline (stock tree) | dome-cts | met |
|---|---|---|---|
| clk_noc skew, func, slow / fast | 183.66 / 70.68 ps | 3.11 / 4.22 ps | yes |
| clk_noc skew, sync, slow / fast | 183.66 / 81.15 ps | 3.79 / 4.22 ps | yes |
| clk_spm skew, func, slow / fast | 44.14 / 36.20 ps | 1.84 / 2.26 ps | yes |
| trunk max-slew violations, slow / fast | 12 / 10 | 0 / 0 (worst 51.8 ps) | yes |
| trunk max-capacitance violations | 0 | 0 | yes |
| trunk capacitance at slow (wire + pins) | 342.0 fF | 341.6 fF (limit 307.8) | no |
| setup WNS flat, slow / fast | +51.5 / +508.1 ps | +204.5 / +570.7 ps | yes |
| hold WNS flat, slow / fast | -33.3 / -11.8 ps | +85.0 / +34.6 ps | yes |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| KLayout deck, all wiring rules (markers, `b0a933a`) | 455,018 | 456,329; 131 more in six rules not shown false | no |
| global route overflow / usage | 0 / 0.99% | 0 / 0.99% | yes |
| netlist equal to the start netlist | proved | proved | yes |
| tool run time | | 139 s, 5 rounds | yes (aim 20 min) |

### Second arrangement after the netlist drop

After the drop every router placement holds the second router version
(clock pin moved 32.4 um, insertion -16.9 ps at slow, `runs/router_v2.md`).
The post-drop start database and baseline were built by the stock flow alone
and frozen before the tool ran (`runs/start_second_drop.md`). `make drop
ARR=second` replays the old change list there, which released the eight
router pins with the 30 buffers and nets that served them alone, and runs the
tool in incremental mode. It kept 26 of the old trunk's 56 buffers and 1,658
of its 2,941 um of wire, the scratchpad branches and the mux tree among them,
and moved every kept sink by at most 1.4 ps (`runs/drop_second.md`, picture
`runs/drop_second.png`).

| bar | baseline (post-drop) | dome-cts, incremental | met |
|---|---|---|---|
| clk_noc skew, func, slow / fast | 169.18 / 62.21 ps | 7.89 / 5.64 ps | yes |
| clk_noc skew, sync, slow / fast | 169.18 / 62.21 ps | 7.89 / 5.64 ps | yes |
| clk_spm skew, func, slow / fast | 18.88 / 15.96 ps | 1.84 / 2.26 ps | yes |
| trunk max-slew violations, slow / fast | 15 / 8 | 0 / 0 (worst 54.3 ps) | yes |
| trunk max-capacitance violations | 0 | 0 | yes |
| trunk capacitance at slow (wire + pins) | 313.7 fF | 346.5 fF (limit 282.3) | no |
| setup WNS flat, slow / fast | +169.6 / +611.0 ps | +262.5 / +629.3 ps | yes |
| hold WNS flat, slow / fast | -21.3 / -10.5 ps | +70.7 / +23.8 ps | yes |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| KLayout deck, all wiring rules (markers) | 451,440 | 452,273; 62 more in six rules not shown false | no |
| global route overflow / usage | 0 / 0.99% | 0 / 0.99% | yes |
| netlist equal to the start netlist | proved | proved | yes |
| tool run time | | 120 s, 4 rounds | yes (aim 20 min) |

### First arrangement

The chip holds 121,131 cells as placed (six routers of 15,402 cells, three
scratchpads of 9,402, 513 top cells), routers placed N, MX and MY
(`runs/start_first.md`, `runs/partitions.md`). The kept trunk is the tree
rebuilt in round 1 (`runs/settled_loop.md`); the release engine keeps the
same one, in 73 s. The routed growth of the spread over the tool's
prediction is at most 1.56 ps.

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
| KLayout deck, all wiring rules (markers, `4a59766`) | 347,524 | 348,253; 83 more in five rules not shown false | no |
| global route overflow / usage | 0 / 0.97% | 0 / 0.97% | yes |
| netlist equal to the start netlist | proved | proved | yes |
| tool run time | | 73 s, 4 rounds | yes (aim 20 min) |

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

These figures come from CI on a clean clone of `4a59766`, and CI on a clean
clone of `d9e3fed` gave the same comparison. The reduced netlist drop, run
from a clean checkout of `112be87` as the user guide gives it
(`runs/drop_reduced.md`), kept 10 of 13 buffers and routed to 5.06 ps of
skew, but missed the capacitance bar in the same way (58.2 against 34.3 fF)
and flat hold at slow by 3.9 ps against its baseline.

## Known issues

Missed bars and failing checks:

1. Trunk capacitance misses its bar on every arrangement: 240.0 against
   235.3 fF on the first arrangement (baseline 261.4 fF), 341.6 against 307.8 fF on the second (baseline 342.0 fF),
   346.5 against 282.3 fF on the second after the drop (baseline 313.7 fF,
   335.2 fF for a trunk built from scratch there), 52.9 against 31.8 fF on the
   reduced one and 58.2 against 34.3 fF after its drop. Trunks
   padded to their latest load drew far more wire than a Steiner tree over
   the same pins (`runs/trunk_latency.md`). The latency-first candidate
   (`runs/latency_first.md`), grown from the port with the latest load first
   and each kind of partition in a subtree of its own, took the second
   arrangement from 384.3 to 341.6 fF routed, level with the stock tree but
   33.8 fF over the bar, and is not kept on the first arrangement, where it
   balances worse. The trees as built before the network clock's balance
   would meet both bars (278.7 fF on the second and 193.6 fF on the first in
   the engine, whose figure runs 17 to 19 fF under the routed one). Balancing both corners then adds the planned delay stages and
   another 25.1 fF (second) and 15.9 fF (first) of detours and resized
   repeaters, because stage padding grows about 2.0 times from fast to slow
   and wire and insertion about 1.7 times. Attempts that missed: the placed
   clock mux, the retuning loop, a 55 ps slew plan, the latency-first
   candidate, symmetric subtrees per kind of partition, longer detours
   offered in the balance, and both corners weighed in the construction
   (`runs/settled_loop.md`, `runs/latency_first.md`). Signal wiring that
   crosses the trunk after the tool adds about 4 fF on the first arrangement
   (`runs/candidate_trunks.md`); it is neither planned for in the engine nor
   avoided.
2. The clock mux placement is built and tested (`mux_placement_far`), but the
   dome path keeps the stock position (`-keep_mux`), because the placed mux
   gave worse trunks on both arrangements: 23.12 against 11.79 ps in round 0
   on the first, and on the second three of the four rule sets found no legal
   buffering of `clk_core` at the placed spot and the fourth left 161.8 ps
   (`runs/settled_loop.md`).
3. The closed loop reaches its 4 ps stop on no full arrangement, so the tool
   exits 4: the first keeps a rebuilt round at 7.33 ps, the second
   a retuned round at 4.40 ps, and the drop its first retune at 6.63 ps, each
   stopped after two rounds without a better spread. The routed skew meets 10 ps on each. A rebuild's first
   pass was never the best round. The specification tests
   `loop_settles_two_clocks_mux` and `loop_rebuild_after_stall` are listed
   misses: outside incremental runs, buffer names follow tree order, so an
   added stage renames the repeaters after it, and in the stall case the
   rebuilt tree does not meet and is rebuilt again in round 4
   (`tests/known_misses.txt`).
4. DRC with the kit's KLayout deck, wiring rules M1 to V9 only. Thirteen deck
   rules flag legal routing of the tech LEF and are shown false on
   hand-routed cases (`make drc-waivers`, `runs/drc_waivers.md`); the
   comparison leaves them out. On the rules left, the dome top is worse than
   its baseline on both arrangements, all on signal nets and top cells: by 83
   markers in M4.S.5, M5.S.5, M8.S.3, M8.S.4 and M8.S.5 on the first
   (`4a59766`), and by 131 in M5.S.5, M8.S.3, M8.S.4, M8.S.5, M9.S.3 and
   M9.S.5 on the second (latency-first trunk of `b0a933a`; 156 with the trunk
   before), and by 62 in M4.S.5, M8.S.3, M8.S.4, M8.S.5, M9.S.5 and M9.S.7
   on the second after the drop. There, of the 247 markers of those rules at
   places where the baseline has none, 37 lie within 1 um of a trunk wire and
   150 more than 5 um from any, so most come from signal routes that the
   router drew otherwise, not from the trunk's own shapes. The M4.S.5 and
   M5.S.5 markers are end-of-line keep-outs that
   OpenROAD reads 24.25 nm short as 24 nm, and the M8.S.4 and M8.S.5 ones
   come from the router's wrong-way M8 jogs (`runs/drc_waivers.md`); the
   others were not traced, and no fix was tried. Its latch-up and two V1 rules do not finish within the hour
   and are left out, and on the tops the partitions are drawn from M4 up with
   a 2 um band of M1 to M3.
5. IR drop at the top misses its 2% share: 4.06% on VDD at slow on the first
   arrangement (`runs/ir_drop.md`) and 4.17% on the second's start database,
   where two scratchpad copies also pass 5% with their master's drop added
   (5.09% and 5.04%, `runs/start_second.md`). The masters drop at most 1.02%
   against 3%. The post-drop tops were not analysed.
6. On the reduced arrangement's drop, flat hold at slow is 3.9 ps worse
   than the post-drop baseline's (+111.2 against +115.1 ps), on the link from
   `u_router_0_1` into `u_spm_0`, whose scratchpad pin is kept and came out
   7.6 ps later than before the drop. The two ends share little trunk (4.9 ps
   of common-path credit), so the 5% derate acts on nearly all of their
   latency, which the drop raised. The earlier engine, which moved the
   targets instead of holding the kept side, met hold there. The full
   arrangement's drop meets hold.
7. CI steps listed as misses (`tests/ci_known_misses.txt`): `compare`, for the
   reduced arrangement's capacitance bar, and `engine-unit`, for
   `end_to_end_sibling` (6.4 ps after the sibling correction, exit 4).
   `solve_crowded_grid` keeps a spread of 10.3 ps and is listed in
   `tests/known_misses.txt` with the two loop tests above.
8. Incremental mode, specification tests listed as misses
   (`tests/known_misses.txt`): `incremental_r5_moved_port` (the moved port
   joins the shared driver's net and every base cell stays, but the kept
   siblings move 2.6 ps at slow where the test allows 1 ps, because the
   straight wire above the shared driver has no delay to give back),
   `incremental_r30_shared_padding` (no target moves and the spread is
   1.8 ps, but the tiles' trunk part falls 11.5 to 12.9 ps where the test asks
   14 ps, and the chain has no finer step than one stage),
   `incremental_changed_view` (only the memories are released and relaid,
   but their side of one merge has no detour, so 1.74 ps lands on the kept
   cores).
9. An incremental run refuses a base solution that was itself written by an
   incremental run, because its knob records cannot rebuild the tree on
   their own, so a second drop on top of the first cannot run yet.
10. The released router pins start without timer figures in an incremental
   round 0, and the engine put them 14 to 21 ps (slow) and 19 to 28 ps (fast)
   late on the second arrangement's drop, so round 0 timed at 32.2 ps and
   the loop needed its retunes (`runs/drop_second.md`). The base run's
   per-pin corrections ran opposite to the new errors and were not used; a
   single mean correction was not tried.
11. The second router version (`second_drop`, `runs/router_v2.md`) moves its
    clock pin 32.4 um and changes its insertion by -16.9 ps at slow with
    footprint and data pins unchanged, but it is not timing-clean inside:
    setup misses by 28.6 ps at slow and hold by 0.3 ps at fast, and its own
    clock spread is 49.5 ps (21.5 ps on the first version). Its input buffers
    hold two flits against the first version's three. The credit counters of
    the scratchpad link allow a router two or three flits beside a full
    scratchpad and one beside a reduced scratchpad, so the reduced second
    version keeps its one-flit buffers and the reduced drop changes the
    floorplan and clock tree but no RTL.

Weaknesses and unchecked items:

12. OpenSTA 26Q2 merges the slew of the clock mux's select pins into its
    output although case analysis holds them. The tool's timer disables those
    arcs and the dome path puts a buffer beside each select pin
    (`runs/growth_trace.md`). The baseline keeps its unbuffered selects.
13. The keep-out that holds signal routing three M7 or four M8 tracks away
    from the trunk on its own layer costs top-level routing room
    (`runs/growth_trace.md`).
14. The partition models are 16 to 27 ps optimistic on hold and 26 to 62 ps
    on setup against flat timing on the first arrangement, and
    `write_timing_model` leaves the clock-to-output arcs up to 8.9 ps early
    (the model check allows 10 ps). The bars read flat timing, but the repair
    steps of both paths still see the models. On the second arrangement this
    left the baseline with 86 flat hold violations at slow that its repair did
    not see (`runs/baseline_second.md`), and 43 after the drop.
15. Flat timing shows misses inside the partitions that the bars leave out
    (`runs/flat_timing.md`).
16. OpenSTA ignores `set_max_transition 60 -clock_path`, so neither flow's
    repair sees the trunk limit; the measurement applies it design-wide and
    reads trunk nets only.
17. The constraint check skips endpoints with no arrival at all (`make
    sdc-check`).
18. The arrangements hold more cells than asked for from real function:
    121,131 against about 117,000 and 161,425 against about 156,000.
    Scratchpads are placed R0 only.
19. Partition fast-corner hold slack is 1.7 to 5.6 ps on three of four blocks
    (`runs/partitions.md`), and no deck device rules, LVS or dynamic IR drop
    were run.
20. Planted fault F4 is equivalent and stays listed; F3's check is the
    constraint check (`doc/test_plan.rst`).
21. The engine's per-round solution records (`knob`) name graph nodes, so a
    later round replays only on the same problem and engine build. An
    incremental run matches the base trunk's nodes to the new graph by layer,
    position and kind instead.
22. The reduced drop's scratchpad is hardened again, because the hardening
    stage key names its own work folder.
