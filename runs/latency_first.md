# Latency-first candidate trunk

The trunk capacitance bar is missed on every arrangement, and the routed
figure runs 15 to 18 fF over the engine's own summary. This record measures
where the engine's round-0 trunk of the second arrangement spends its wire
and pins, and gives the engine change that followed: a fifth candidate trunk
grown from the driver, latest load first. Every figure below is the engine's
own round 0 (`dome-engine solve`) on the problem files of the last full-size
runs (`settled_loop.md`), with no timer pass and no routing.

## Where the capacitance goes

The second arrangement kept the rule set `delay lowratio 2 20` in round 0,
at 369.9 fF (320.1 fF wire, 49.9 fF pins) and 8.37 ps. A temporary survey of
the kept trunk, written from the engine's own trees, gave per tree:

| tree | track | wire | stages (pins) | repeaters (pins) |
|---|---|---|---|---|
| `clk_noc` | 2,555 um | 242.2 fF | 21 (14.4 fF) | 28 (25.0 fF) |
| `clk_core` (mux tree) | 662 um | 63.5 fF | 4 (2.8 fF) | 8 (5.7 fF) |
| `clk_spm` | 152 um | 14.3 fF | 0 | 2 (1.0 fF) |

Stages are not where the capacitance goes. The network clock's tree draws
its loads along paths two to seven times their distance from the port, and
pads them with that wire:

```text
survey load clk_noc u_router_1_1/clk path 698.3 manh 156.7 stages 0 arr 546.6
survey load clk_noc u_spm_1/clk_net path 796.6 manh 107.4 stages 1 arr 620.8
survey load clk_noc u_router_3_2/clk path 584.0 manh 537.3 stages 7 arr 553.5
survey load clk_noc u_clkmux/B1 path 333.3 manh 251.4 stages 5 arr 342.3
```

The pairs merged bottom-up set the shape. The two outer scratchpads merge
with each other over 304 um (`u_spm_3` with `u_spm_0`, equal delay
estimates), the tree's root merge lies at (211, 110) near the mux, and from
there the far routers are reached over a 298 um side with six stages while
every other branch climbs to the router channel and comes back down. The mux
input is not the load that sets the target on this arrangement: it takes
five stages of padding, and the routers are reached at 547 to 624 ps because
their own long sides set it. The mux tree itself pays 662 um for four pins
in one row, which puts 438 ps behind the mux input.

## Change

The fifth rule set, `latency lowratio 2 20`, grows each tree from its driver
(specification, Algorithm). Loads whose latency behind them differs by less
than a stage form a kind, and each kind gets a tree of its own from the free
channel point nearest the middle of its drops. The kinds then join the
driver's tree, the latest first by its fastest route, the others where wire
plus the padding they still lack cost least, and each padded kind gets one
run of stage sites next to its join. On the second arrangement the three
kinds are the eight routers, the four `clk_net` pins and the mux input:

```text
net clk_noc: 4 loads of one kind grown from 170 94.836
net clk_noc: 8 loads of one kind grown from 206.864 198.585
net clk_noc: latest load u_router_3_2/clk and 7 more, 419.26 ps behind it, target 649.831 ps at the first corner, 0.771603 ps per um
net clk_noc: u_clkmux/B1 joins at 202.768 89.716 over 92.16 um, 93.1328 ps early at the first corner
net clk_noc: 5 stage sites below the join at 213.008 92.276 for u_spm_3/clk_net and 3 more
```

The candidate is ranked like the others, and on the second arrangement it
is kept:

| figure, round 0 | before (`delay lowratio 2 20`) | after (`latency lowratio 2 20`) |
|---|---|---|
| trunk, wire + pins | 369.9 fF (320.1 + 49.9) | 322.2 fF (274.4 + 47.8) |
| worst spread | 8.37 ps | 8.09 ps |
| worst slew (plan 46.8 ps) | 46.69 ps | 46.65 ps |
| buffers | 63 | 57 |
| `clk_noc` M7 + M8 | 3,156 um | 2,661 um |
| `clk_noc` trunk latency, slow | 546.6 to 623.6 ps | 440.5 to 512.5 ps |
| latency behind `u_clkmux/B1`, slow | 438.1 ps | 364.8 ps |

The first arrangement keeps `wire lowratio 1 20` (222.4 fF, 6.99 ps) and its
solution is unchanged byte for byte, because the latency candidate there
gives 255.1 fF at 15.54 ps.

A round 1 was run on the new second-arrangement solution with a made-up
correction (the predicted latencies, 2 ps later at slow on the routers of
columns 0 and 1 and 1 ps earlier elsewhere). It laid the kept trunk again
from its knob records at the predicted 8.09 ps, retuned four merges to
6.55 ps, and then rebuilt at the merge of `u_spm_2` and `u_spm_3`, keeping a
new latency trunk at 4.71 ps and 335.9 fF.

## Variants

Each variant changed the latency candidate only. The columns give its own
round-0 trunk and worst spread on the second and first arrangements; a
candidate is kept only where it ranks first.

| variant | second | first |
|---|---|---|
| nearest join early enough, stage run at the load's end, 0.47 ps/um (the cheapest repeated line) | 301.4 fF, 153.5 ps (mux input wrongly taken as latest) | |
| same at 0.8 ps/um | 340.3 fF, 6.65 ps (94 stages, 59 fF of stage pins) | |
| join costs wire + 0.6 um per ps still early, run next to the join, 0.8 ps/um | 312.1 fF, 6.74 ps | 271.2 fF, 8.35 ps |
| same, 0.7 to 0.9 ps/um | 312 to 331 fF, 6.7 to 8.5 ps | 267 to 291 fF, 6.6 to 14.2 ps |
| same, 0.3 / 1.0 um per ps | 314 to 315 fF, 10.2 to 10.6 ps / 347 to 387 fF, 5.1 to 89 ps | |
| line delay from buffered drafts (commit `5b8cce6`) | 339.7 fF, 9.78 ps | 288.0 fF, 8.99 ps |
| lightest candidate within 2 ps of the best instead of the least spread | keeps 339.7 fF at 9.78 ps | unchanged |
| kinds grown from their middle (kept) | 322.2 fF, 8.09 ps | 255.1 fF, 15.54 ps |
| kinds from a crossing, runs inside a kind at the load's end | 298.9 fF, 35.55 ps | 248.8 fF, 8.26 ps |
| a second latency set with one spare site, kinds from their middle | 331.2 fF, 7.23 ps | 243.8 fF, 3.56 ps |
| same, kinds from a crossing, runs inside a kind at the load's end | 300.4 fF, 13.46 ps | 232.7 fF, 3.07 ps, slew 47.05 ps |
| joins at least 12 um apart | 357 to 386 fF, 9.0 to 10.4 ps | 253 to 264 fF, 12.7 to 14.6 ps |
| padding weight inside a kind 0.3 / 1.0 / 2.0 um per ps | 353.5 / 371.1 / 376.7 fF, 9.15 / 10.6 / 13.5 ps | 255.1 / 270.9 / 275.0 fF, 15.5 / 7.85 / 5.26 ps |
| kinds joined in halves across their longer side, meeting where the delays meet | 303.0 fF, 15.75 ps | 239.7 fF, 13.67 ps |
| same, with spare stage sites at both halves | 321.5 fF, 12.42 ps | 231.9 fF, 216.1 ps |
| 12 / 16 route options a side in the balance, this candidate only | 341.1 / 338.8 fF, 5.20 / 10.43 ps | 253.7 / 263.4 fF, 6.43 / 69.6 ps |

The line delay that the buffering draws alone (0.47 ps per um) is far too
fast for a shared trunk, whose taps load the repeaters (0.75 to 0.93 ps per
um drawn), and the estimate decides which load is latest. The weight of the
padding decides between wire and stages: with none, every load pads on its
own branch, and the stage pins cost more than the wire saved. Every variant
moved the spread by several ps either way on both arrangements, as the
balance does for the other rule sets (`trunk_latency.md`). The second
latency set was dropped because it keeps a trunk 21 fF heavier on the first
arrangement, the wider selection because it keeps a worse spread, and twelve
route options because the first arrangement would then keep a trunk 31 fF
heavier.

## Not run or not met

- The capacitance aim of this work (about 290 fF on the second arrangement
  and 218 fF on the first, in the engine) is not met: 322.2 fF and 222.4 fF.
- The dome path was not run with the new engine, so there is no timer pass,
  routed capacitance or routed skew for the new trunk, and the closed loop
  on it is untested beyond the made-up round 1 above.
- The reduced arrangement was not run.
- The candidate with one spare site met the 4 ps stop on the first
  arrangement at 232.7 fF, but with a trunk input at 47.05 ps against the
  planned 46.8 ps. Every net met the plan after buffering, so the balance let
  it pass; that was not traced.

## Symmetric kind trees and longer detours

The dome path on the second arrangement kept round 1 of the latency
candidate, and routed and extracted it gave 341.6 fF against the bar of
307.8 fF, with the routed figure 17 to 19 fF over the engine's summary on
both arrangements. The engine's round 0 therefore has to come down to about
289 fF on the second arrangement and 217 fF on the first. The figures below
are the engine's own round 0 on the problem files of that run, with the
engine at `b0a933a`; none of the changes was kept.

We first measured where the kept trunks spend their capacitance. The
excess over the aims lies in the balance, because the trees before the
network clock's balance are already under them. A temporary survey before
and after each tree's balance gave the network clock's tree apart from the
mux trees below it:

| arrangement, kept rule set | whole trunk before / after the `clk_noc` balance | `clk_noc` wire | `clk_noc` pins | worst spread |
|---|---|---|---|---|
| second, `latency lowratio 2 20` | 278.7 / 322.2 fF | 179.5 / 199.6 fF | 15.6 / 39.0 fF (26 stages, 18.4 fF) | 8.10 ps |
| first, `wire lowratio 1 20` | 193.6 / 222.4 fF | 128.4 / 141.4 fF | 11.3 / 27.0 fF (19 stages, 12.9 fF) | 6.99 ps |

The rest of the pins is repeaters resized by the balance. The stages are
the padding that the construction plans, so what the two-corner balance
adds beyond them is the detours and the resized repeaters: 25.1 fF on the
second arrangement (20.1 fF wire, 5.0 fF pins) and 15.9 fF on the first
(13.0 and 2.9 fF). On the second arrangement 25 of the 52 cells in the knob
records are `BUFx8`, the
low-ratio stage cell (0.80 fF against 0.51 fF for `BUFx2`). Most of the
stages pad the routers nearest the middle of their own kind's tree to the
farthest ones, which the latency candidate reaches first:

```text
merge at 206.864 199.796: [u_router_1_2/clk u_router_1_1/clk u_router_0_2/clk u_router_0_1/clk u_router_2_1/clk] 0 stages, 0 um detour; [u_router_2_2/clk] 6 stages, -15.36 um detour; residual slow -5.46744 fast 3.01973 (not met)
merge at 204.816 199.796: [u_router_2_1/clk] 5 stages, 0 um detour; [u_router_1_2/clk u_router_1_1/clk u_router_0_2/clk u_router_0_1/clk] 0 stages, -5.12 um detour; residual slow 1.63074 fast -1.24665 (not met)
```

The mux tree on the second arrangement drives four `clk_core` pins in one
row, 100 um apart, with the mux above the third. The latency candidate grows
it from the middle, latest load first, so the two western pins join on
parallel branches of 96 and 145 um and the tree needs a stage and detours to
balance (613 um of M7 and M8, 7 buffers, 66.4 fF). The pairing candidates
do worse (650 um, 12 buffers), because each load is led towards the middle
of the net, the two inner pins pair first, and the outer pins then meet the
tree on one side each.

### Kinds built by halving

A kind's tree was built by splitting its loads at the median of their
longer extent, building each half alike, and joining the two roots where
their estimated delays meet (means and medians). The mux tree then comes
out as an H over the four pins, 556 um with 7 buffers, 60.1 fF after
balance at a spread of 0.70 ps, with no stage. The network clock's tree
did not follow. Its kinds balance well inside, but the join of the
scratchpads' kind to the routers fails at both corners:

```text
merge at 202.768 102.516: [u_spm_3/clk_net u_spm_2/clk_net u_spm_1/clk_net u_spm_0/clk_net u_clkmux/B1] 2 stages, -5.12 um detour; [u_router_3_2/clk ... u_router_1_1/clk] 0 stages, 0 um detour; residual slow 10.7728 fast -11.2928 (not met)
```

The trunk reaches the `clk_net` pins at about 481 ps (slow) and 263 ps
(fast), and the routers at 401 and 234 ps. The scratchpads have 69 and
41 ps less insertion than a router, so their pins are 11 ps late at slow and
11 ps early at fast. Stages on both sides of the join cancel, and every
stage adds about twice as much at slow as at fast, so the join needs delay
of a lower slow-to-fast ratio on the scratchpads' side. Only a long detour
gives that, and the balance offers detours of about 20 to 30 um there. The
grown tree of `b0a933a` reaches the same pins 68 / 36 ps after the routers,
close to the 69 / 41 ps they need, because its routers carry the stages
shown above. Those stages cost pins, but they also raise the routers'
slow-to-fast ratio to that of the scratchpads' padded branch.

The second variant halved only the kinds of a net whose loads are all of
one kind, which is the mux tree. The mux tree improved as above, but the
network clock's tree was drawn 230 um longer. Its drafted delay per um rose
from 0.77 to 0.84 ps, and with it the routers' own tree changed:
`u_router_2_1` and `u_router_2_2` joined over 142 and 147 um of wire
instead of over 53 and 48 um with seven stage sites each. On the first
arrangement the scratchpads' kind found no run of stage sites.

### Longer detours in the balance

The balance offers each side at most eight routes, the shortest at least
3 um apart, so the longest detour on offer is about 20 to 30 um although
the reach is 60 um. Two ways of offering longer ones were tried: four fine
options and four spread up to 120 um at every merge, and the same offered
only at a merge that the usual options leave off, in a second search.

### Both corners in the construction

The latency construction estimates every arrival at the first corner only.
A third variant carried the second corner along: each load's latency behind
it at both corners, and the drafted delay per um at both. A join then cost,
besides its wire and padding, about 6.8 um for every ps that the stages of
its padding would leave at the second corner (the detour of ratio 1.35 that
the balance would need against stages of ratio 2.0). Inside the kinds this
drew the routers nearest the middle of their tree over 142 to 147 um of
wire instead of padding them, and the network clock's tree came to
337.1 fF before balance on the second arrangement. Between the kinds alone
the joins did not move, because no join point gives the scratchpads a
better ratio:

```text
net clk_noc: u_spm_3/clk_net and 3 more joins at 202.768 102.516 over 74.24 um, 172.868 ps early at the first corner, 99.5145 at the second
```

### Figures

Each row is one temporary change. Where one candidate alone was run, its
own figures are given. The planned slew is 46.8 ps.

| variant | second | first |
|---|---|---|
| kinds halved, latency candidate | 305.4 fF, 15.71 ps, slew 47.82 ps | 241.9 fF, 12.97 ps |
| mux tree halved only, latency candidate | 326.6 fF, 8.53 ps, slew 47.73 ps | 236.5 fF, 108.4 ps |
| detours spread to 120 um, all candidates | keeps `delay lowratio 2 20` at 366.2 fF, 7.51 ps (latency 335.8 fF, 7.07 ps, slew 47.52 ps) | keeps `delay plain 4 10` at 273.7 fF, 8.07 ps |
| kinds halved and detours to 120 um, latency candidate | 384.2 fF, 1.54 ps | not run |
| detours to 120 um only where a merge is not met, all candidates | keeps the latency candidate at 352.6 fF, 5.72 ps | keeps `wire lowratio 2 20` at 241.7 fF, 5.65 ps |
| same, with the kinds halved | keeps `delay lowratio 2 20` at 375.2 fF, 6.99 ps (latency 315.3 fF, 13.51 ps, slew 47.82 ps) | keeps `wire lowratio 2 20` at 241.7 fF, 5.65 ps (latency 251.4 fF, 9.95 ps) |
| both corners in the latency construction, inside and between kinds | keeps `delay lowratio 2 20` (latency 364.2 fF, 43.66 ps, slew 50.17 ps) | keeps the latency candidate at 251.0 fF, 3.91 ps |
| same, between kinds only, latency candidate | 326.2 fF, 8.06 ps | 255.1 fF, 15.54 ps |

The halving reproduces the earlier variant with the kinds joined in halves
(303.0 fF, 15.75 ps). Longer detours offered only where a merge is not met
lower the kept spread on both arrangements (5.72 and 5.65 ps), but with 30
and 19 fF more trunk, and the halved kinds reach 1.54 ps only with about
80 fF more. The two-corner balance of the scratchpads against the routers is set by
the construction, because the slow-to-fast ratio of each kind's branch
follows from its wire and repeaters and is already fixed when the balance
starts. With both corners in the construction the first arrangement's
latency candidate met the 4 ps stop spread in round 0 for the first time
(3.91 ps), but at 251.0 fF, and since a candidate within the stop spread is
preferred, it would replace the 222.4 fF trunk. The weight of 6.8 um per ps
overstates what the balance pays, because the balance mostly leaves such a
miss as residual spread rather than buying it back with wire.

### Open

- The construction alone is under both aims (278.7 and 193.6 fF), so the
  next attempt belongs there: branches of like slow-to-fast ratio at every
  join, at less wire than the weight above bought. The scratchpads' join
  on the second arrangement needs that ratio from wire that no join point
  gives, so it may have to be paid once as a planned detour.
- The halved mux tree would save about 6 fF on the second arrangement if
  the network clock's tree beside it were kept as it is. Keeping the mux
  tree off the tracks that the scratchpads' kind uses was not tried.
- None of the variants was run through the timer loop or routed, and the
  suites were not run on them, because none was kept.
