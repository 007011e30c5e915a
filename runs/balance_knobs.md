# Route and repeater size as one knob

The release run left most of the network clock's merges off in opposite
directions at the two corners, for example 5.0 ps late at slow and 5.0 ps
early at fast where `u_router_1_1/clk` meets the `u_spm_1`/`u_spm_2` pair.
The engine's knob log on the release problem file showed why. The two sides
there differ by 25.8 ps at slow and 19.6 ps at fast, a ratio of 1.3. Every
knob the balance offered added delay at 2.0 to 2.6 times (stages), and the
plain detours were all dropped, because the buffering leaves every net close
to the planned slew and a longer wire breaks it. A new route offered with
the repeater that drives it in another size gives the missing settings. The
wire's own RC delay is the same at both corners and the driver's delay
scales with the corner, so a longer route behind a larger repeater adds
delay at a ratio well under 1.35 (for example -0.75 ps at slow and +3.0 ps at
fast), and a shorter route behind a smaller one at a high ratio. The larger
driver also keeps the slew within the limit.

The same log showed a defect. The two sides of a merge were offered routes
independently, so a pair of settings could put both new wires on one track,
and the second overwrote the first. On the test case `low_group` that left a
buffer whose output net had no load. Routes offered to one side are now
closed to the sides after it.

## Engine alone on the release problem file

Round 0 of the engine on the first arrangement's problem file of the release
run (`dome-engine solve`, no timer):

| figure | release engine | with the new knob |
|---|---|---|
| worst spread, engine's own timing | 8.18 ps | 7.48 ps |
| trunk capacitance (wire + pins) | 280.9 fF | 271.5 fF |
| buffers | 48 | 46 |
| `clk_noc` trunk latency, slow | 520.6 to 601.2 ps | 485.7 to 563.5 ps |
| engine time | 35 s | 25 s |

## Whole dome path on the first arrangement

`make dome ARR=first`, `make measure ARR=first PATHS=dome` and `make compare
ARR=first` in a working copy with the engine of commit `0bd5d72` and the
front end of `f869b11`, against the frozen baseline of the release. The
tool kept round 1 (worst spread per round 17.34, 7.01, 7.15, 8.13, 10.12,
24.55, 7.70 and 13.64 ps) and took 513 s (release: 765 s).

| bar | baseline | release 1.0 | new knob |
|---|---|---|---|
| clk_noc skew, func, slow / fast | 98.06 / 39.58 ps | 5.50 / 5.13 ps | 3.54 / 4.52 ps |
| clk_noc skew, sync, slow / fast | 98.06 / 43.36 ps | 7.62 / 10.16 ps | 3.83 / 9.66 ps |
| clk_spm skew, func, slow / fast | 16.31 / 7.23 ps | 1.96 / 0.65 ps | 0.88 / 0.17 ps |
| trunk slew violations, slow / fast | 6 / 4 | 0 / 0 | 0 / 0 |
| trunk capacitance at slow (wire + pins) | 261.4 fF | 287.7 fF | 277.0 fF (239.3 + 37.7) |
| setup WNS flat, slow / fast | +160.1 / +565.2 ps | +198.5 / +569.8 ps | +202.9 / +573.0 ps |
| hold WNS flat, slow / fast | +90.4 / +39.6 ps | +86.2 / +36.4 ps | +91.0 / +37.3 ps |
| routing check, rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| global route overflow / usage | 0 / 0.97% | 0 / 0.97% | 0 / 0.97% |

Skew is met in every clock, mode and corner, with 0.34 ps to spare in sync
mode at fast. In round 0 the engine's own timing was 4.4 to 23.2 ps slower
than the timer's at the 12 pins in sync mode (14.2 to 23.2 ps at fast), which
is why round 0 timed at 17.3 ps where the engine predicted 7.5 ps. The
correction file of round 1 removes that offset pin by pin. The tool predicted 7.0 ps there, and the routed spread grew by
2.9 ps:

```text
clock    mode  corner  pins  low growth  pin               high growth  pin               growth
clk_noc  func  fast       9      +0.75  u_spm_0/clk_net        +1.88  u_router_1_1/clk    1.13
clk_noc  func  slow       9      +1.51  u_spm_0/clk_net        +3.66  u_spm_1/clk_net     2.15
clk_noc  sync  fast      12      -1.02  u_spm_0/clk_core       +1.88  u_router_1_1/clk    2.90
clk_noc  sync  slow      12      -2.84  u_spm_0/clk_core       +3.66  u_spm_1/clk_net     6.50
```

Hold at slow is now better than the baseline's, while hold at fast stays
2.3 ps under it. The worst pairs at fast are router to scratchpad
(`u_router_0_1` to `u_spm_0`), whose capture clock arrives together with the
launch clock in a balanced trunk. In the baseline the scratchpads' clock pins
arrive early, and its worst pair is router to router at +39.6 ps.

The network clock's tree holds 43 buffers and 2,262 um of M7 and M8 (release
46 and 2,406 um). The engine's trunk table of the kept round:

```text
clock          M2       M3       M7       M8 buffers      cap  latency min..max by mode and corner
clk_noc      32.7     28.4    994.9   1267.0      43   255.31  func/slow 475.5..549.9 func/fast 259.9..307.6 sync/slow 475.5..549.9 sync/fast 259.9..307.6
clk_spm       6.2      3.8    267.1    325.7       6    61.48  func/slow 270.4..271.1 func/fast 157.6..157.9
```

For comparison, the baseline's 36 clock nets carry 774 um of M7, 753 um of
M8 and 488 um of M5 and M6 in its routed DEF, and the release trunk 1,285
and 1,249 um of M7 and M8.

## Capacitance: what the stage-site runs cost

The trunk is still 18% over its limit of 235.3 fF. The engine's own figures
point at the runs of stage sites that the topology reserves at each subtree
root before a merge (four more than the estimate asks for, on a vertical
track). In a horizontal channel a vertical track has two or three drops, so
the run goes into the next vertical channel and the tree comes back, and
the scratchpads' clock pins are reached from the channel between the router
rows. We ran the engine alone on the release problem file with these runs
changed in a working copy. None of the changes was kept.

| engine variant | worst spread | trunk | buffers | `clk_noc` latency, slow |
|---|---|---|---|---|
| as released (four spare sites) | 8.18 ps | 280.9 fF | 48 | 520.6 to 601.2 ps |
| no spare sites | 17.35 ps | 228.4 fF | 27 | 362.5 to 442.7 ps |
| one spare site | 11.42 ps | 254.3 fF | 51 | 508.9 to 585.3 ps |
| two spare sites | 15.24 ps | 257.0 fF | 44 | 471.9 to 555.0 ps |
| spare sites only where a stage is estimated | 17.31 ps | 227.8 fF | 27 | 361.7 to 442.9 ps |
| four spare sites, runs on horizontal tracks allowed | 25.77 ps | 240.2 fF | 44 | 459.4 to 552.4 ps |
| no spare sites, buffering to 85% of the planned slew | 15.65 ps | 248.3 fF | 36 | 433.9 to 519.6 ps |
| no spare sites, with the new knob | 17.35 ps | 229.2 fF | 27 | 362.5 to 442.7 ps |

Without spare sites the topology is the one the plan asks for: the routers
pair by column, the three `clk_net` pins form one subtree, the latency drops
by about 160 ps and the trunk to 228 fF. But the merges then cannot be
balanced. At the merge of the column-0 and column-1 routers the sides differ
by 13.0 ps at slow and 8.8 ps at fast (ratio 1.48), and stages were the only
knobs offered. Where the buffering leaves slew room, detours appear (5.1 um
adds 0.89 and 0.73 ps), but several merges then sit right on the next merge,
with no wire between them for any knob. With runs allowed on horizontal
tracks, `u_spm_0/clk_net` joins last behind 12 stages and ends 8.0 ps late at
slow and 8.1 ps early at fast.

This is the two-corner cost of the scratchpads. Their clock pins lie closest
to the port and have 69 ps (slow) and 40 ps (fast) less insertion than a
router, a ratio of 1.72, while a stage adds about 2.0 times as much at slow.
Padded with stages alone over about 250 ps at slow, as in the run with
horizontal runs, `u_spm_0/clk_net` ended 16 ps off between the corners. The missing part must come from wire, whose own
delay is the same at both corners. The released topology gets it from the
long way round through the channel between the router rows, which is where
its extra 40 to 50 fF goes. A trunk under the limit needs that low-ratio
delay from less wire, for example from a padding chain whose stages drive
short wire loops in the channel at the pins, and merges that always leave a
segment for knobs. Neither was built.

We also tried buffering the mux tree for speed (the buffering's cost counted
each ps of the slowest path as 0.1 to 1 fF). Adding the path delay to the
buffering's pruning changed which options survive the thinning of each
node's options, and with a weight of zero, which should have given the
released trunk, the engine's own spread went from 8.2 to 55.8 ps. The
balance's outcome depends on small changes of the buffering, which makes
single changes hard to judge from one run. That variant was not kept either.

## Not run or not checked

- The reduced arrangement with this engine was run only in CI.
- No rerun of the baseline was measured here. The release's unedited rerun
  gave identical figures, so the noise is taken as zero.
- The deck's DRC and the IR drop were not run on this trunk.
