# Dome path on the first arrangement, commit 2f703b0

This run has the engine with the route-and-size knob (`balance_knobs.md`),
the growth fixes of `growth_trace.md` with the narrower keep-out, and the
exit status that counts trunk inputs over the slew limit. It was made in the
working copy with `make dome ARR=first`, `make measure ARR=first PATHS=dome`
and `make compare ARR=first RERUNS=...baseline_rerun/measure/figures.json`,
on the start database, views and frozen baseline of release 1.0
(`release_1.0.md`), whose stage keys the commits since then left unchanged.
It is not a release run from a clean checkout. `make chip ARR=first` in a
clean clone of commit `0bb8ffb` (only documents and the picture script
changed since `2f703b0`), with a copy of the release's build folder, kept the
partitions, views, start database and both baselines by their stage keys, ran
the dome path and the measurements again, and gave a `route.odb` identical
byte for byte, the same growth table and the same `compare.md`. The picture
(`dome_first_final.png`) shows the placement with the trunk's wiring.

| dome-path step | s |
|---|---|
| tool, 8 rounds, round 1 kept | 608 |
| replay, repair, hold | 10 |
| global route | 10 |
| detailed route (8 threads) | 256 |
| splice, extraction, trunk checks | 5 |

The tool's worst spread per round was 13.43, 6.19, 6.31, 6.53, 6.58, 6.58,
6.58 and 6.58 ps. The loop now settles, because the tool's timer no longer
sees the clock mux's select slew (`growth_trace.md`), but it stays near 6 ps
and does not reach the 4 ps stop.

## Bars

Skew is the spread of propagated rising latency plus partition insertion, no
derate, over every partition clock pin of a clock. Timing is partition to
partition through the top, timed flat with the partitions' netlists and SPEF,
5% derate and common-path pessimism removal. The unedited rerun of the
baseline is the noise line, and its figures are identical to the baseline's.

| bar | baseline | dome-cts | met |
|---|---|---|---|
| clk_noc skew, func, slow / fast | 98.06 / 39.58 ps | 6.01 / 4.75 ps | yes |
| clk_noc skew, sync, slow / fast | 98.06 / 43.36 ps | 6.32 / 7.42 ps | yes |
| clk_spm skew, func, slow / fast | 16.31 / 7.23 ps | 0.96 / 0.19 ps | yes |
| trunk max-slew violations, slow / fast | 6 / 4 | 0 / 0 (worst 53.0 / 38.1 ps) | yes |
| trunk max-capacitance violations | 0 | 0 | yes |
| trunk capacitance at slow (wire + pins) | 261.4 fF | 278.7 fF (240.9 + 37.8) | no (limit 235.3 fF) |
| baseline skew equalled or bettered | | every clock, mode and corner | yes |
| setup WNS flat, slow / fast | +160.1 / +565.2 ps | +200.2 / +568.8 ps | yes |
| hold WNS flat, slow / fast | +90.4 / +39.6 ps | +86.0 / +35.3 ps | no (no violation) |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| KLayout deck, wiring rules, markers | 347,524 | 347,976 (386 new on the trunk) | no |
| global route overflow / usage | 0 / 0.97% | 0 / 0.97% | yes |
| netlist equal to the start netlist | proved | proved (two select buffers included) | yes |
| tool run time | | 608 s, 8 rounds | yes (aim 20 min) |

The worst hold pairs are router to scratchpad, `u_router_2_1` to `u_spm_2`
(+35.3 ps at fast) and `u_router_0_1` to `u_spm_0`. Their data paths are the
same as in the earlier runs (92.5 ps at fast), and the capture clock arrives
together with the launch clock. The baseline's unbalanced tree clocks
`u_spm_2/clk_net` 7.8 ps and `u_spm_0/clk_net` 13.6 ps before the routers
that feed them (latency at fast, `skew_func_fast.txt`), which these paths
take as hold margin. The 5% derate also takes its share of the roughly 500 ps
of trunk and partition latency that two partitions do not share.

## Trunk

| clock | M7 um | M8 um | buffers | capacitance (engine) | trunk latency at slow, port to pin |
|---|---|---|---|---|---|
| clk_noc | 1035 | 1255 | 44 | 258.0 fF | 486 to 562 ps |
| clk_spm | 267 | 326 | 6 | 61.5 fF | 270 to 271 ps |

The mux tree counts under both clocks, so the two rows share its wire and 5
buffers (45 buffers in all). The baseline's routed clock nets carry 774 um of
M7, 753 um of M8 and 488 um of M5 and M6 (`balance_knobs.md`).

## Predicted against routed

Predicted is the tool's last timer pass on the kept round, routed is the
measurement. Growth is the largest per-pin change less the smallest
(`growth.txt`, which now lists every pin).

| clock | mode | corner | predicted | routed | growth | latest pin (change) | earliest pin (change) |
|---|---|---|---|---|---|---|---|
| clk_noc | func | slow | 3.2 | 6.01 | 2.71 | u_spm_1/clk_net (+4.00) | u_router_2_1/clk (+1.29) |
| clk_noc | func | fast | 3.2 | 4.75 | 1.61 | u_spm_1/clk_net (+2.29) | u_router_2_1/clk (+0.68) |
| clk_noc | sync | slow | 5.4 | 6.32 | 2.71 | u_spm_1/clk_net (+4.00) | u_router_2_1/clk (+1.29) |
| clk_noc | sync | fast | 6.2 | 7.42 | 1.61 | u_spm_1/clk_net (+2.29) | u_router_2_1/clk (+0.68) |
| clk_spm | func | slow | 0.7 | 0.96 | 0.31 | | |
| clk_spm | func | fast | 0.3 | 0.19 | 0.11 | | |

Every growth is within the budget's 3 ps. With the wider keep-out of the
commit before (`50802c5`, same tool result) the growth was at most 1.03 ps,
but that keep-out cost the reduced chip's router links 10 ps of setup
(`growth_trace.md`, Narrower bands).

## Not run or not checked

- The kit's deck (`make drc`, wiring rules) gives the dome top 347,976
  markers against the baseline's 347,524, 386 of them new on trunk nets, in
  the classes that `drc_trunk.md` traces to the deck's own rule code. The
  IR drop of release 1.0 was not run again.
- The second arrangement, the re-hardened router and the incremental mode.
- No release run from an empty build folder was made of this commit.
