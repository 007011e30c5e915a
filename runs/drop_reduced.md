# Netlist drop on the reduced arrangement

The reduced chip got its own netlist drop, `reduced_drop`, so that the drop
flow runs end to end on a chip small enough to repeat. We built the reduced
arrangement's stages first, hardened the reduced router's second version,
and ran `make drop ARR=reduced`, all in one build folder at commit `088f6b2`
(the run record itself came after), on at most four cores of a machine
shared with other work. The dome path of the drop used an engine built
with the incremental mode, named by `DOME_ENGINE`. The reduced arrangement's
own dome path used the engine of `build/engine`.

## The second reduced router

The reduced router was changed as the second router version was
(`router_v2.md`), except for its input buffers. These stay one flit deep. The
scratchpad counts the router's credits in a counter of `$clog2(BUF_DEPTH + 1)`
bits of its own depth, which is one bit for the reduced scratchpad's single
flit, so the two credits that a two-flit router returns after reset would
wrap it to zero. The RTL is therefore unchanged, and the drop changes the
floorplan and the clock tree:

| item | version 1 | version 2 |
|---|---|---|
| reorder-buffer SRAM slots | (24, 4) and (24, 20) | (15, 4) and (15, 20) |
| clock pin bar | x 2 to 8, y 15.312 | x 2 to 8, y 31.568 |
| data pins | placed by the pin placer | version 1's positions, placed in the floorplan |
| clock-tree buffers | ORFS default | `CTS_BUF_LIST` BUFx12f |
| leaf cluster diameter | ORFS search | `CTS_CLUSTER_DIAMETER` 20 um |

The clock bar sits in the topmost gap between the M6 strap pairs that the
36 um die's core leaves (y 31.536 before the snap to an M6 track), 16.256 um
north of version 1's. The pin budget
`flow/partition/router_tile_reduced_pins.tcl` holds the 233 signal pins of
version 1's abstract, each at the centre of its shape, written from
`build/reduced/views/router_tile/router_tile.lef` by a short awk script. The
pin placer then had no pin to place (`Number of I/O 0`).

| figure (40 ps clock transition) | version 1 | version 2 |
|---|---|---|
| cells | 3,619 | 3,615 |
| clock sinks | 573 | 573 |
| utilization | 0.564 | 0.560 |
| detailed-route violations | 0 | 0 |
| insertion SS / FF ps | 182.80 / 100.03 | 147.91 / 83.58 |
| spread SS / FF ps | 26.51 / 15.79 | 16.56 / 12.91 |
| setup WS SS ps | +73.0 | +103.3 |
| hold WS FF ps | +5.6 | +7.0 |
| hardening | 900 s on 3 cores | 1,132 s on 2 cores |

The insertion changed by -34.9 ps at SS and -16.5 ps at FF, and unlike the
full version 2 the reduced one meets timing inside. `make drop-pins
ARR=reduced_drop` passed:

```
ok   footprint: router_tile, FOREIGN {router_tile 0 0} CLASS BLOCK SIZE {36 BY 36}
ok   other pins: 235, each with the same direction, use, layer and shapes
ok   clk on M6 at (5.000, 31.568), was M6 at (5.000, 15.312), moved 16.256 um
```

The scratchpad of `reduced_drop` has the reduced arrangement's settings, but
its hardening stage key names its own work folder, so it was hardened again
(820 s on one core, beside the router).

## Start database and baseline

Both routers and the scratchpad have the same origin and orientation as in
the reduced start database (`u_router_0_1` MX, `u_router_1_1` MY, `u_spm_0`
R0). The stock placement put the clock mux elsewhere, as on the second
arrangement:

| | reduced | reduced_drop |
|---|---|---|
| `u_clkmux` | (58.212, 33.480) R0 | (58.104, 33.750) MX |
| `u_clksel_inv` | (69.984, 37.530) MX | (69.930, 38.070) MX |
| instances | 2,186 | 2,186 |

The baseline and its unedited rerun were routed and measured before the
tool ran. The rerun's routed database is identical byte for byte to the
baseline's, so the noise line is zero.

## Dome path after the drop

The replay of the reduced arrangement's change list on the new start
database released the two router pins with the three nets and buffers that
served only them. The mux's own site was free, so it was kept and moved back
to (58.212, 33.480) R0 before the problem was written:

```
dome-cts: base trunk of .../reduced/dome/tool replays, 8 records released, 1 clock muxes moved to its sites
sink u_router_0_1/clk view router_tile changed: abstract changed
sink u_router_1_1/clk view router_tile changed: abstract changed
net dome_net_5 serves only released sinks
cell dome_buf_5 serves only released sinks
```

The tool ran four rounds and kept round 1, with a worst spread of 5.56 ps at
its timer, seven rows missing the 4 ps stop and three trunk inputs over the
52 ps planned slew, so it exited 4 and the path went on. From its report:

```
kept: 4 cells, 5 nets, 2 sinks
Kept of the base: 4 of 13 buffers, 130.7 of 443.7 um of wire, 1 of 4 sinks untouched
clk_noc    func   slow     -39.84  mean of 1 kept sinks, which follow the targets of 2 released sinks
u_spm_0/clk_net              func   slow       348.1     307.9    -40.2
u_spm_0/clk_core             func   slow       261.6     261.6      0.0
```

The routers became faster, so the targets moved down by about 40 ps at SS
and 18 to 20 ps at FF, and the kept scratchpad pins followed them. Besides
the two released branches, the engine took off six more buffers, the
padding that the old targets had needed.

| bar | baseline | dome | limit | result |
|---|---|---|---|---|
| skew clk_noc func slow / fast ps | 32.45 / 22.26 | 0.61 / 6.00 | 10 | pass |
| skew clk_noc sync slow / fast ps | 74.41 / 28.80 | 2.22 / 6.00 | 10 | pass |
| trunk max-slew violations, slow | 3 | 0 | 0 | pass |
| trunk capacitance at slow fF | 38.12 | 59.32 | 34.31 | miss |
| flat setup WS slow ps | +386.9 | +400.1 | baseline | pass |
| flat hold WS fast ps | +47.6 | +57.6 | baseline | pass |
| routing check, placement, congestion | clean, 0.32% | clean, 0.32% | baseline | pass |
| logic | proved | proved | | pass |

The capacitance misses as on the reduced arrangement before the drop
(52.9 fF against a limit of 31.8 fF in the same build folder), for the
reason of the known issue on trunk capacitance.

On the reduced start database itself, with nothing changed, the same tool
and engine with `-incremental build/reduced/dome/tool -rounds 1` kept all
13 buffers, 16 nets and 4 sinks, wrote cell, wire and via records identical
to the base solution's, and every kept sink's latency moved by 0.0 ps.

## The second arrangement's change list

The second arrangement's kept solution was written again as a change list
with the present front end (`-solution`, `-keep_mux`, on its frozen start
database, 68 s). On the post-drop start database of `second_drop`, where the
mux stands one site east, it replayed 40 cells and 43 nets and released the
eight router pins, 23 nets and 23 cells, and put `u_clkmux` back at
(257.742, 101.790) MX, `FIRM`. The list written before this change stopped on
`place u_clkmux was '257742 101790 MX', now '257796 101790 MX'`.

The tool itself then ran on the `second_drop` start database with
`-incremental` on that folder, the same engine as the reduced drop and
`-jobs 2`, outside the flow and without routing. The replay released 54
records and moved the mux back. The rounds at the timer were:

| round | engine | worst spread ps | buffers kept of 63 | wire kept of 3,392.1 um | sinks untouched of 16 |
|---|---|---|---|---|---|
| 0 | build | 18.29 | 28 | 1,295.5 | 4 |
| 1 | retune 14 | 13.28 | 20 | 635.3 | 0 |
| 2 | retune 13 | 11.02 | 17 | 473.0 | 0 |

In round 3 the engine stopped with status 2 on its own previous solution
(`its knob records under rule delay lowratio 2 20 give u_spm_3/clk_net func
slow 745.06 ps, where it predicts 745.08 ps`), so the tool exited 1 after
158 s and wrote no change list or report.

## Stage times

| stage | seconds | cores |
|---|---|---|
| reduced: views (router / scratchpad) | 900 / 775 | 3 / 1 |
| reduced: start and partition metal | 38 | 1 |
| reduced: dome path (tool 23 s, detailed route 369 s) | 414 | 1 thread |
| reduced: baseline (detailed route 829 s) | 858 | 1 thread |
| reduced: measure both paths | 80 | |
| reduced_drop: views (router / scratchpad) | 1,132 + 46 / 820 + 15 | 2 / 1 |
| reduced_drop: start, metal | 28 | |
| reduced_drop: baseline, rerun | 293, 267 | 4 threads |
| reduced_drop: measure baseline, rerun | 47, 48 | |
| reduced_drop: dome path (tool 26 s, detailed route 56 s) | 92 | 4 threads |
| reduced_drop: measure dome path | 52 | |
| `make drop ARR=reduced` with its views kept | 831 | |

The drop adds a router hardening to CI's 12 to 17 minutes, which alone took
longer than the six minutes CI can spare, so CI runs the incremental-mode
tests (`make incremental-test`) and the reduced drop stays a make target
outside it.

## From a clean checkout with the release engine

The worked example of the user guide was then run as a new user would, in a
fresh clone of `112be87` with an empty build folder and an empty home: `make
engine`, `make chip ARR=reduced ...` and `make drop ARR=reduced ...` with the
core counts that the guide gives. `make chip` took 998 s and ended on the
reduced chip's capacitance miss, as the guide says, and `make drop` took
1,137 s (router version 2 hardened in 539 s on three cores, the scratchpad in
441 s on one, baseline and rerun 179 and 185 s, dome path 93 s with the tool
at 36 s).

```text
dome-cts: base trunk of build/reduced/dome/tool replays, 8 records released, 1 clock muxes moved to its sites
kept: 10 cells, 12 nets, 2 sinks
Kept of the base: 10 of 13 buffers, 242.3 of 443.7 um of wire, 1 of 4 sinks untouched
  func slow    shift 0.0 to 7.6 ps
  sync slow    shift 7.6 to 8.8 ps
```

The release engine holds the kept scratchpad side of each merge and puts
the change on the rebuilt router branches, so it kept 10 of 13 buffers where
the earlier engine kept 4. The loop went 8.96, 5.75, 5.74, 5.40, 5.11, 5.11
and 5.11 ps and kept round 4. The kept scratchpad pins came out 7.6 to
8.8 ps later at slow than before the drop.

| bar | baseline | dome | limit | result |
|---|---|---|---|---|
| skew clk_noc func slow / fast ps | 32.45 / 22.26 | 5.06 / 4.46 | 10 | pass |
| skew clk_noc sync slow / fast ps | 74.41 / 28.80 | 5.06 / 4.46 | 10 | pass |
| trunk max-slew violations, slow | 3 | 0 | 0 | pass |
| trunk capacitance at slow fF | 38.12 | 58.24 | 34.31 | miss |
| flat setup WS slow / fast ps | +386.9 / +703.6 | +399.9 / +713.0 | baseline | pass |
| flat hold WS slow / fast ps | +115.1 / +47.6 | +111.2 / +57.5 | baseline | miss at slow |
| routing check, placement, congestion | clean, 0.32% | clean, 0.32% | baseline | pass |
| logic | proved | proved | | pass |

Hold at slow is 3.9 ps worse than the baseline's on the link from
`u_router_0_1` into `u_spm_0`, whose scratchpad end is a kept pin that moved
7.6 ps later. Its launch and capture clocks share little trunk (4.9 ps of
common-path credit in the timer's report), so the 5% derate acts on nearly
all of the two ends' latency, which the drop raised. That was not traced
further. The earlier engine's drop met hold at both corners.

## Open

- The reduced router's input buffers could not change, so the reduced drop
  changes no RTL.
- The drop's dome path misses the capacitance bar, and the tool's loop ended
  at 5.56 ps against its 4 ps stop.
- `make drop ARR=second` was not run at the time. The tool alone on
  `second_drop` stopped in round 3 on the engine's check of its previous
  solution, which was fixed before the second arrangement's drop ran
  (`drop_second.md`).
- With the release engine, the drop from a clean checkout misses flat hold at
  slow by 3.9 ps against the post-drop baseline (above).
