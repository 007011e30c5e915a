# Trunk latency, capacitance and hold on the first arrangement

The first arrangement still misses two bars with the trunk of commit
`2f703b0` (`dome_first_final.md`): 278.7 fF of trunk capacitance against
235.3 fF, and flat hold slack 4.3 ps (slow) and 4.4 ps (fast) below the
baseline's. This record traces both to the trunk's latency, which is far
above what the die needs, and gives the engine changes that were tried
against it. None of them was kept, and the figures in the README still come
from `2f703b0`.

## Where the latency goes

The engine at `346cd7d` was run alone on the problem file of the
`2f703b0` dome run (round 0, no timer corrections), with a temporary log of
every load's path from the port. The table gives three of the paths, with
the trunk's arrival at the load at slow.

| load | path length from the port | Manhattan distance | arrival at slow |
|---|---|---|---|
| `u_clkmux/B1` | 392 um | 216 um | 340 ps |
| `u_router_1_1/clk` | 623 um | 158 um | 485 ps |
| `u_spm_0/clk_net` | 545 um | 167 um | 563 ps |

The port sits at the bottom edge (106, 0) and the mux at (202, 121). The
tree's root merge lies at (204, 130), so every path first climbs 233 um to
it, and the merges above the routers then sit in the channel between the
router rows (y near 195), from where the paths come back down. Behind the
mux input there are about 394 ps at slow of mux, mux tree and `clk_core`
insertion, against about 245 ps behind a router's drop, so the mux input
sets the clock's target and every other load is padded to it. The network
clock's tree carries 20 delay stages for that. With the mux input taken
straight from the port (216 um) and the farthest router at its own distance,
a straight-line estimate at the delay per um of the drawn repeaters puts the
target near 500 ps at slow, where the drawn tree needs about 700 ps
(insertion included).

The padding itself is cheap in capacitance. A delay stage of `BUFx2`
driving the next one gives about 19 ps at slow per fF of its input pin, via
stacks and short wire, while wire used as delay gives 4 to 5 ps per fF. The
cost lies in the wire: 2,417 um of M7 and M8 over both clocks, against
about 1,260 um that a hand-drawn Steiner tree over the same pins, ports and
mux needs.

Delay stages scale from the fast to the slow corner by more than the
insertion difference that they make up. Chains of one buffer driving its own
kind, with the stage load that the engine assumes, give these ratios of slow
to fast delay (from the Liberty tables, both edges):

| stage cell | input pin at slow | slow / fast |
|---|---|---|
| `BUFx2` | 0.51 fF | 2.09 |
| `BUFx4` | 0.51 fF | 1.97 |
| `BUFx8` | 0.80 fF | 1.92 |
| `BUFx16f` | 2.18 fF | 1.86 |

The scratchpads have 69 ps (slow) and 40 ps (fast) less insertion than a
router, a ratio of 1.72, so their padding needs wire (ratio 1 for its own
RC) besides stages, and the misses that the engine reports are all of the
kind "no stage and detour pair reaches both corners".

## Engine alone

Round 0 of the engine on the same problem file. Each variant was a
temporary change of the engine's rules, named in the first column, and the
last column is the network clock's trunk latency to the routers at slow.

| variant | worst spread | trunk | latency |
|---|---|---|---|
| engine of `346cd7d` | 7.48 ps | 271.5 fF | 486 ps |
| mux tree buffered for latency (10 fF per ps) | 6.38 ps | 268.1 fF | 471 ps |
| mux tree for latency, no spare stage sites at merges | 13.20 ps | 240.8 fF | |
| mux tree for latency, pairs by distance only, 20 stages a side, 2 spare sites | 9.88 ps | 237.2 fF | 457 ps |
| as above, with chains of `BUFx8` stages offered | 4.79 ps | 239.7 fF | 456 ps |
| same, no spare sites | 9.07 ps | 229.3 fF | 397 ps |
| pairs by distance only, 20 stages a side, 2 spare sites, `BUFx8` chains only where a merge is not met without them | 7.38 ps | 236.2 fF | 467 ps |
| merge cost raised by the latency a merge adds from the port | 16.07 ps | 253.6 fF | 414 ps |
| chains of `BUFx8` stages offered beside `BUFx2` ones | 3.77 ps | 276.7 fF | 528 ps |
| pair of settings at a merge checked on the whole tree | 6.91 ps | 269.1 fF | |
| mux tree merged at the point of each path nearest the mux, a free run kept from each mux input to a drop | 16.94 ps | 266.2 fF | 515 ps |

The mux tree does not get much faster: its three pins lie up to 180 um from
the mux, and the fastest buffering that the engine found on that tree was
185 ps at slow from the mux to the pins, so its latency fell only from 211 to
206 ps. Merging the mux tree next to the mux drew it with 35.9 fF instead of
47.4 fF before balancing, but its root under the mux first took the track
that the mux's other input leaves by, so that the network clock could not
reach it (no legal solution) until each input kept a free run to a drop, and
then the network clock's tree came out slower. The variants that draw less
wire (229 to 240 fF, lower latency) pair the scratchpads with their
neighbouring routers and leave merges that need more than ten stages or a
lower ratio than any knob gives. Every change of a rule moved the engine's own spread by
several ps either way, on this problem and on the test cases.

## Whole dome path

Two of the variants were run through the dome path (`make dome`, `make
measure PATHS=dome`, `make compare`) on the frozen start database and
baseline, in the working copy.

| figure | `2f703b0` (kept) | pair checked on the whole tree (`c529dc8`) | low-ratio chains |
|---|---|---|---|
| tool rounds, worst spread | 13.43, 6.19, 6.31, 6.53, 6.58 ... | 11.86, 7.20, 10.05, 6.62, 8.16, 14.75, 7.48, 14.08 | 9.80, 3.66 |
| round kept, tool time | 1, 608 s | 3, 534 s | 1 (spread met), 247 s |
| clk_noc skew, func slow / fast | 6.01 / 4.75 ps | 5.07 / 6.69 ps | 8.56 / 6.01 ps |
| clk_noc skew, sync slow / fast | 6.32 / 7.42 ps | 10.67 / 6.69 ps | 8.56 / 6.01 ps |
| largest growth, predicted to routed | 2.71 ps | 4.70 ps (`u_spm_2/clk_core`, +6.13) | 6.86 ps (`u_router_1_1/clk`, +7.94) |
| trunk capacitance at slow | 278.7 fF | 274.2 fF | 278.3 fF |
| hold WNS flat, slow / fast | +86.0 / +35.3 ps | +93.0 / +38.1 ps | +81.1 / +33.1 ps |
| clk_noc trunk latency to the routers, fast | 265.0 ps | 256.6 ps | 280.3 ps |

The check of the pair on the whole tree is a fix of its own: the balance
times each setting with the other side of the merge as it is, and the two
sides share the net above the merge point, so two settings that each keep
the slew can break it together. On the test case `shared_driver_a` that
planned 56.3 ps at `dome_buf_3/A`, and with the check the engine test
`trunk_input_slew` passes. On the first arrangement the tool's loop no
longer settled with it, and the round it kept routed to 10.67 ps. The commit
was reverted.

The low-ratio chains let the loop meet its 4 ps stop in round 1 for the
first time on this chip, in 247 s. Offered at every merge, they made the
end-to-end sibling test pass and `shared_delay_stages` fail (4.22 ps on
`low_group`); offered only where a merge is not met without them,
`low_group` came to 2.91 ps and the first arrangement's two rounds gave the
same solutions byte for byte. The routed skew grew by up to 6.86 ps over
the prediction, on `u_router_1_1/clk` at slow, where the tool's timer had
already put one trunk buffer input (`dome_buf_10/A`) at 53.0 ps against the
dome path's 52 ps. That growth was not traced further, and the change was
not kept.

## Pairing by distance

A third variant was routed afterwards: pairs merged by distance alone, up to
20 stages a side, two spare stage sites at each merge, and the `BUFx8`
chains offered only where a merge is not met without them. The scratchpads'
network clock pins then merge with their neighbouring routers
(`u_spm_0` with `u_router_0_1`, `u_spm_1` with `u_router_1_1`), which
`trunk_latency.png` shows, drawn by `flow/dome/picture.tcl`. The engine
alone gave 7.38 ps and 236.2 fF in round 0. Through the dome path:

| figure | `2f703b0` (kept) | pairs by distance |
|---|---|---|
| tool rounds, worst spread | 13.43, 6.19, 6.31, 6.53, 6.58 ... | 10.82, 10.52, 8.38, 14.14, 7.18, 7.84, 10.64, 28.86 |
| round kept, tool time | 1, 608 s | 4, 2521 s |
| clk_noc skew, func and sync, slow / fast | 6.32 / 7.42 ps | 7.64 / 7.46 ps |
| clk_spm skew, slow / fast | 0.96 / 0.19 ps | 2.28 / 2.52 ps |
| largest growth, predicted to routed | 2.71 ps | 4.49 ps (`u_router_2_2/clk`, +7.60) |
| trunk capacitance at slow (wire + pins) | 278.7 fF | 245.9 fF (209.3 + 36.6) |
| setup WNS flat, slow / fast | +200.2 / +568.8 ps | +192.0 / +564.9 ps |
| hold WNS flat, slow / fast | +86.0 / +35.3 ps | +97.3 / +44.7 ps |
| clk_noc trunk latency to the routers, fast | 265.0 ps | 257.8 ps |

Against the baseline (+160.1 / +565.2 ps setup, +90.4 / +39.6 ps hold,
261.4 fF), hold is met at both corners, setup at fast misses by 0.34 ps on
`u_router_2_2` to `u_router_1_2`, and the capacitance is 10.6 fF over its
limit. Slew, routing check, congestion and the logic proof were met. The
tool ran for 42 minutes, against the aim of 20, because every engine round
took three to five minutes with twice the stages and the extra chains, and
the loop did not settle in eight rounds. The worst hold pair
(`u_router_2_1` to `u_spm_2`, +44.7 ps) gained more than the latency alone
explains, as the scratchpads now share more trunk with their routers. This
is the direction for the next attempt, with the engine's time and the
loop's settling to be fixed first; the code was not kept.

## Hold and latency

Over the three routed trunks of the whole-path table, whose topologies
differ little, the flat hold slack at fast follows the network clock's trunk
latency to the routers, by about 0.2 ps per ps
(+38.1, +35.3 and +33.1 ps at 256.6, 265.0 and 280.3 ps). The worst pairs are
router to scratchpad links in all three, and the paths are the same, so the
difference comes from the clock latency that the two ends do not share,
which the 5% derate scales. By that slope the baseline's +39.6 ps needs the
trunk about 20 ps faster at the fast corner, which the lower-latency
variants above reach in the engine (226.8 to 251.1 ps) but only with
spreads of 4.8 to 16 ps. Pairing by distance met the hold bar at a latency
only 7 ps lower, by sharing trunk between each scratchpad and its router.

## Not run or not checked

- The variants of the engine table other than the three routed above were
  not routed.
- The growth on `u_router_1_1/clk` in the low-ratio run and on the mux path
  in the `c529dc8` run was not traced to nets.
- Latency-driven topology (the mux input joined near the port, the other
  loads padded in shared chains) was tried only as the merge-cost variant
  above; a top-down construction from the port was not written.
