# Netlist drop on the second arrangement

`make drop ARR=second` ran at commit `5f53381` in a build folder whose
second arrangement held the dome path of `latency_second.md` (commit
`b0a933a`, round 1 kept, 341.6 fF routed). The post-drop views, start
database, baseline and unedited rerun had been built by the stock flow alone
and frozen before the tool ran on them (`start_second_drop.md`), and the drop
target kept every one of them by its stage key. It then ran the dome path of
`second_drop` with the tool in incremental mode on the second arrangement's
tool folder, the measurement and the comparison against the post-drop
baseline (skew 169.2 / 62.2 ps, trunk 313.7 fF, so a bar of 282.3 fF; rerun
identical, noise zero).

## Replay and what was kept

The stock placement of the post-drop start database had moved the clock mux
one site east. The change list now places every mux where its run left it,
so the replay put `u_clkmux` back at (257.742, 101.790) MX, its site being
free. Every router pin was released, because all eight placements use the
one changed master:

```text
clock mux u_clkmux moved from 257.796 101.790 to the base trunk's site 257.742 101.790 MX
released by the replay: 8 sinks, 30 nets, 30 cells (released.txt)
kept: 26 cells, 28 nets, 8 sinks
Kept of the base: 26 of 56 buffers, 1657.9 of 2940.9 um of wire, 4 of 16 sinks untouched
```

The 30 released cells and nets served the routers alone, so they went with
the routers' branches, as the padding chain over the routers should (R30).
The scratchpad clock's trunk and the mux tree were replayed as they were. The
four `clk_net` pins kept their branches, but the net above them
(`dome_net_10`) gained the routers' new branch, so they count as kept and not
untouched. The incremental run added 20 buffers. Every kept sink moved by
at most 1.4 ps at slow and 0.6 ps at fast against the base report (the
timer's latency of the kept round before and after the drop):

| mode, corner | shift of the kept sinks |
|---|---|
| func, slow | -1.4 to 0.0 ps |
| func, fast | -0.6 to 0.0 ps |
| sync, slow | -1.4 to -0.7 ps |
| sync, fast | -0.6 to -0.2 ps |

## The loop

```text
round  rule                   change      spread
    0  latency lowratio 2 20  build        32.20
    1  latency lowratio 2 20  retune 7      6.63
    2  latency lowratio 2 20  retune 6      8.70
    3  latency lowratio 2 20  retune 7      6.96
Rounds: 4, stopped: no better spread in two rounds, round 1 kept, worst spread 6.63 ps
```

Round 0 lays the new router branches without any timer figure of their own,
and the engine put them 14 to 21 ps (slow) and 19 to 28 ps (fast) later than
the timer found. One retune brought the spread to 6.63 ps. The kept sinks
start from the base run's anchors, while a released sink starts without one:
the base run's per-pin corrections of the old router pins ran opposite to
the new errors (specification, Incremental mode). The tool took 137 s and
exited 4, with 24 pin rows over the 4 ps stop and four new router-branch
buffer inputs between 53.1 and 54.2 ps against the 52 ps plan.

An earlier run of the same drop (engine of `03c0b9d`) stopped in round 2 on
its own previous solution, because round 1 predicted with gains at full
precision and wrote them to three decimals, and its round 1 predicted a
47 ps spread over the four `clk_core` pins, because a mux tree's balance
applied each pin's gain to the tree's latency from the mux instead of the
whole latency from the port. Both were fixed in `5f53381`, with the tests
`incremental_loop_lays_knobs` and `retune_mux_tree_gains`, and later rounds
now hold the kept sinks' sides as round 0 does.

## Bars after the drop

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
| tool run time | | 137 s, 4 rounds | yes |

The growth of the spread from the tool's last timer pass to the routed chip
is at most 1.42 ps (clk_noc, slow), within the budget's 3 ps. The placement
picture of the routed trunk is `drop_second.png`.

As the engine drew it, against the base trunk before the drop:

| clock | M7 | M8 | buffers | capacitance | trunk latency, slow | trunk latency, fast |
|---|---|---|---|---|---|---|
| clk_noc, after the drop | 1,058.5 um | 1,770.9 um | 44 | 318.5 fF | 451.2 to 501.7 ps | 254.8 to 282.0 ps |
| clk_noc, before (`latency_second.md`) | 1,099.8 um | 1,592.7 um | 54 | 314.8 fF | 434.5 to 502.3 ps | 239.4 to 282.3 ps |
| clk_spm, both | 240.0 um | 520.3 um | 9 | 82.9 fF | 312.0 to 316.1 ps | 177.5 to 180.8 ps |

## From scratch on the same database

For comparison, the dome path ran once on the post-drop start database
without `-incremental` (the engine of `03c0b9d`). Its loop went 13.02,
9.33 (rebuild), 9.33 and 9.33 ps and kept round 1, and routed it gave
8.60 / 9.47 ps of clk_noc skew (slow / fast), 335.2 fF of trunk (281.9 +
41.5 in the engine's drawing, 293.7 + 41.5 routed), no slew violation (worst
55.2 ps), and hold and setup better than the baseline. The incremental run
is 11.3 fF heavier, because it keeps the scratchpad branches and the padding
the old targets set for them, and 0.7 ps (slow) and 3.8 ps (fast) better in
skew.

## Not run or not met

- Trunk capacitance misses its bar by 64.2 fF and is 32.8 fF over the
  post-drop baseline. The drop lowered the stock tree's figure by 28.3 fF,
  while the incremental trunk grew by 4.9 fF over the base trunk.
- The loop ended 2.6 ps over its 4 ps stop, so the tool exits 4.
- The KLayout deck (wiring rules, as in `drc_waivers.md`) gives the dome top
  452,273 markers against the post-drop baseline's 451,440. On the rules not
  shown false it is worse by 62 markers, all on signal nets: M4.S.5 296
  against 292, M8.S.3 78 against 46, M8.S.4 6 against 2, M8.S.5 77 against
  59, M9.S.5 9 against 6 and M9.S.7 1 against 0. Of the 247 markers of
  those rules at places where the baseline has none, 37 lie within 1 um of a
  trunk wire on M7 or M8, 60 within 5 um and 150 farther, so most come from
  signal routes drawn otherwise rather than from the trunk's own shapes. The
  routing DRC bar is therefore missed here as on the arrangements before the
  drop.
- IR drop was not run on the post-drop tops.
