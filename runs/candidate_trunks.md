# Candidate trunks on the first arrangement

The engine now builds candidate trunks in every round, one per rule set
(specification, Algorithm), and keeps one. On the first arrangement a trunk
paired by wire wins from round 0, and with the dome path's wider keep-out
beside the trunk every bar is met except the trunk capacitance. Three runs
led there: run A with three candidates, run B with the wider keep-out, and
run C with a fourth candidate, whose trunk is 236.4 fF against a limit of
235.3 fF.

## What was run

The build folder was empty at the start, so `make chip ARR=first` rebuilt
everything from commit `81f20a7`: both partitions, their views, the start
database, the baseline, its unedited rerun, the dome path with the engine of
that commit, the measurements and the comparison. It took 57 minutes on a
quiet machine of 15 cores.

| stage | s |
|---|---|
| partition hardening, router / scratchpad (in parallel) | 1264 / 726 |
| views, router / scratchpad | 153 / 49 |
| start database | 285 |
| baseline / rerun / dome path (in parallel) | 1093 / 1108 / 763 |
| measurement per path | 189 to 223 |

Every figure of `compare.md` came out at the digits that
`dome_first_final.md` gives for commit `2f703b0` (baseline 261.4 fF, 98.06 ps
of skew, flat hold +90.4 / +39.6 ps, dome 278.7 fF, 6.01 / 4.75 ps), and the
rerun equals the baseline again, so the noise allowance stays zero.

The runs below used `make dome ARR=first`, `make measure ARR=first
PATHS=dome` and `make compare ARR=first` in a working copy on that start
database, views and baseline. Run A has the engine of commit `f16a67b` and
the dome path as it was. Run B adds the keep-out of commit `c647db4` and is
otherwise identical, and the tool gave the same trunk in both, round for
round. Run C has the engine of commit `7de2ffa`, with the fourth candidate
and the faster timing of `e17878b`.

| dome-path step, run B | s |
|---|---|
| tool, 8 rounds, round 4 kept | 875 |
| replay, repair, hold | 6 |
| global route | 6 |
| detailed route (8 threads) | 308 |
| splice, extraction, checks | 4 |

Every round kept the rule set `wire lowratio 2 20`, and the worst spread per
round was 10.82, 10.52, 8.38, 14.14, 7.18, 7.84, 10.64 and 28.86 ps. No round
met the 4 ps stop, so no round had reason to change its set. In round 0 the
three candidates gave 7.48 ps and 271.5 fF (`delay plain 4 10`, the previous
engine's trunk), 16.40 ps and 263.0 fF (`delay lowratio 2 20`) and 7.38 ps and
236.2 fF (`wire lowratio 2 20`). A round took about 110 s against 45 s with
the previous engine, and the candidate paired by wire was the slowest of the
three.

## Bars

| bar | baseline | `81f20a7` | run A | run B | run C | met (C) |
|---|---|---|---|---|---|---|
| clk_noc skew, func, slow / fast (ps) | 98.06 / 39.58 | 6.01 / 4.75 | 7.64 / 7.46 | 7.17 / 6.96 | 8.91 / 6.73 | yes |
| clk_noc skew, sync, slow / fast (ps) | 98.06 / 43.36 | 6.32 / 7.42 | 7.64 / 7.46 | 7.17 / 6.96 | 8.91 / 6.73 | yes |
| clk_spm skew, func, slow / fast (ps) | 16.31 / 7.23 | 0.96 / 0.19 | 2.28 / 2.52 | 2.28 / 2.52 | 2.15 / 1.73 | yes |
| trunk max-slew violations, slow / fast | 6 / 4 | 0 / 0 | 0 / 0 | 0 / 0 (worst 53.0 / 35.6 ps) | 0 / 0 (worst 53.1 / 35.5 ps) | yes |
| trunk max-capacitance violations | 0 | 0 | 0 | 0 | 0 | yes |
| trunk capacitance at slow, wire + pins (fF) | 261.4 | 278.7 | 245.9 | 244.5 (207.9 + 36.6) | 236.4 (202.3 + 34.1) | no (limit 235.3) |
| setup WNS flat, slow / fast (ps) | +160.1 / +565.2 | +200.2 / +568.8 | +192.0 / +564.9 | +198.6 / +567.2 | +196.3 / +568.4 | yes |
| hold WNS flat, slow / fast (ps) | +90.4 / +39.6 | +86.0 / +35.3 | +97.3 / +44.7 | +94.2 / +43.3 | +98.1 / +46.9 | yes |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| global route overflow / usage | 0 / 0.97% | 0 / 0.97% | 0 / 0.97% | 0 / 0.97% | 0 / 0.97% | yes |
| netlist equal to the start netlist | proved | proved | proved | proved | proved | yes |
| growth, predicted to routed, worst (ps) | | 2.71 | 4.49 | 2.02 | 2.38 | yes (3 ps) |
| tool run time | | 357 s | 874 s | 874 s (663 s at `e17878b`) | 699 s | yes (aim 20 min) |

Hold is now better than the baseline's at both corners. In run B the worst
hold pair is `u_router_2_1` to `u_spm_2` (+43.3 ps at fast), whose two clock
pins share the trunk from the port to `dome_net_23`, where the scratchpad's
branch leaves the one to the routers of column 2. The worst setup pair at
fast is `u_router_2_2` to `u_router_1_2` in all three runs.

## Growth in run A and its fix

Run A grew 4.49 ps at slow and 2.21 ps at fast, over the 3 ps of the budget.
The two routers of column 2 grew most (`u_router_2_2/clk` +7.60 ps at slow,
against +3.11 ps for `u_router_1_1/clk`, the least), and at fast that left
the setup pair above 0.34 ps under the baseline. Their branch leaves the rest of the tree at `dome_net_23`, and two of
its nets took coupling that the tool's extraction did not have:

| net | C, kept round / routed (fF) | coupling to signals (fF) | neighbour, layer, distance |
|---|---|---|---|
| dome_net_32 | 9.17 / 9.89 | 1.26 | `net6` (a repair net, `wire5` to `wire6`), M8, 4 tracks (0.32 um) for 67 um |
| dome_net_36 | 5.41 / 5.79 | 0.69 | `r_2_1_n_tx_flit[56]` and `[59]`, M8, 3 tracks (0.24 um) for 14 and 20 um |
| dome_net_9 | 9.53 / 10.26 | 1.11 | `r_0_1_e_tx_flit[5x]`, shared by every pin |

The keep-out along each drawn trunk wire blocked two tracks either side on
its own layer, but the extraction rules couple M7 wires up to 0.24 um apart
and M8 wires up to 0.32 um, that is, three M7 and four M8 tracks. Run B blocks
exactly those (`flow/dome/hold.tcl`). Its routed trunk carries 0.72 fF of
coupling to signal nets in all, `dome_net_32` 0.03 fF and `dome_net_36`
0.01 fF, and the growth table reads:

```text
clock    mode  corner  pins  low growth  pin               high growth  pin               growth
clk_noc  func  fast       9      +1.89  u_router_0_2/clk       +2.38  u_router_2_2/clk    0.49
clk_noc  func  slow       9      +3.42  u_router_1_1/clk       +4.34  u_router_2_2/clk    0.92
clk_noc  sync  fast      12      +1.89  u_router_0_2/clk       +2.96  u_spm_2/clk_core    1.07
clk_noc  sync  slow      12      +3.42  u_router_1_1/clk       +5.44  u_spm_2/clk_core    2.02
clk_spm  func  fast       3      +1.20  u_spm_1/clk_core       +1.46  u_spm_2/clk_core    0.26
clk_spm  func  slow       3      +1.95  u_spm_0/clk_core       +2.54  u_spm_2/clk_core    0.59
```

Per pin, run B's last timer pass in the tool (predicted) against the routed
and extracted chip (`growth.txt`):

```text
clock    mode  corner  pin                          predicted    routed  change
clk_noc  func  fast    u_router_2_2/clk                375.20    377.58   +2.38
clk_noc  func  fast    u_router_2_1/clk                375.00    377.34   +2.34
clk_noc  func  fast    u_spm_2/clk_net                 372.80    375.08   +2.28
clk_noc  func  fast    u_spm_1/clk_net                 369.70    371.92   +2.22
clk_noc  func  fast    u_router_1_2/clk                373.70    375.88   +2.18
clk_noc  func  fast    u_spm_0/clk_net                 369.40    371.56   +2.16
clk_noc  func  fast    u_router_0_1/clk                375.70    377.62   +1.92
clk_noc  func  fast    u_router_1_1/clk                376.60    378.52   +1.92
clk_noc  func  fast    u_router_0_2/clk                376.00    377.89   +1.89
clk_noc  func  slow    u_router_2_2/clk                682.50    686.84   +4.34
clk_noc  func  slow    u_router_1_2/clk                686.00    690.20   +4.20
clk_noc  func  slow    u_router_2_1/clk                682.20    686.38   +4.18
clk_noc  func  slow    u_spm_2/clk_net                 684.30    688.30   +4.00
clk_noc  func  slow    u_spm_1/clk_net                 679.10    683.03   +3.93
clk_noc  func  slow    u_spm_0/clk_net                 681.00    684.92   +3.92
clk_noc  func  slow    u_router_0_1/clk                683.70    687.28   +3.58
clk_noc  func  slow    u_router_0_2/clk                681.00    684.52   +3.52
clk_noc  func  slow    u_router_1_1/clk                685.10    688.52   +3.42
clk_noc  sync  fast    u_spm_2/clk_core                373.20    376.16   +2.96
clk_noc  sync  fast    u_spm_0/clk_core                375.30    377.92   +2.62
clk_noc  sync  fast    u_spm_1/clk_core                372.80    375.40   +2.60
clk_noc  sync  fast    u_router_2_2/clk                375.20    377.58   +2.38
clk_noc  sync  fast    u_router_2_1/clk                375.00    377.34   +2.34
clk_noc  sync  fast    u_spm_2/clk_net                 372.80    375.08   +2.28
clk_noc  sync  fast    u_spm_1/clk_net                 369.70    371.92   +2.22
clk_noc  sync  fast    u_router_1_2/clk                373.70    375.88   +2.18
clk_noc  sync  fast    u_spm_0/clk_net                 369.40    371.56   +2.16
clk_noc  sync  fast    u_router_0_1/clk                375.70    377.62   +1.92
clk_noc  sync  fast    u_router_1_1/clk                376.60    378.52   +1.92
clk_noc  sync  fast    u_router_0_2/clk                376.00    377.89   +1.89
clk_noc  sync  slow    u_spm_2/clk_core                683.60    689.04   +5.44
clk_noc  sync  slow    u_spm_1/clk_core                682.80    687.66   +4.86
clk_noc  sync  slow    u_spm_0/clk_core                685.10    689.94   +4.84
clk_noc  sync  slow    u_router_2_2/clk                682.50    686.84   +4.34
clk_noc  sync  slow    u_router_1_2/clk                686.00    690.20   +4.20
clk_noc  sync  slow    u_router_2_1/clk                682.20    686.38   +4.18
clk_noc  sync  slow    u_spm_2/clk_net                 684.30    688.30   +4.00
clk_noc  sync  slow    u_spm_1/clk_net                 679.10    683.03   +3.93
clk_noc  sync  slow    u_spm_0/clk_net                 681.00    684.92   +3.92
clk_noc  sync  slow    u_router_0_1/clk                683.70    687.28   +3.58
clk_noc  sync  slow    u_router_0_2/clk                681.00    684.52   +3.52
clk_noc  sync  slow    u_router_1_1/clk                685.10    688.52   +3.42
clk_spm  func  fast    u_spm_2/clk_core                254.20    255.66   +1.46
clk_spm  func  fast    u_spm_0/clk_core                256.20    257.42   +1.22
clk_spm  func  fast    u_spm_1/clk_core                253.70    254.90   +1.20
clk_spm  func  slow    u_spm_2/clk_core                467.70    470.24   +2.54
clk_spm  func  slow    u_spm_1/clk_core                466.90    468.87   +1.97
clk_spm  func  slow    u_spm_0/clk_core                469.20    471.15   +1.95
```

## Run C: a fourth candidate

The stage sites that the tree reserves at each subtree root beyond the
estimated need take track that the rest of the tree must leave free. Run on this problem's round 0, the rule set
paired by wire gave 236.2 fF with two spare sites and 222.4 fF with one, and
the spread went from 7.38 to 6.99 ps, so the set with one spare site became a
fourth candidate (`7de2ffa`). It is kept in every round, and the worst spread
per round was 11.79, 8.09, 26.59, 9.95, 7.73, 9.17, 12.17 and 8.63 ps (round
4 kept). The kept trunk has 42 buffers against 49 and 228.4 fF in the engine
against 234.5 fF.

```text
clock    mode  corner  pins  low growth  pin               high growth  pin               growth
clk_noc  func  fast       9      +0.22  u_router_1_1/clk       +1.37  u_spm_2/clk_net     1.15
clk_noc  func  slow       9      +0.50  u_router_1_1/clk       +2.43  u_spm_2/clk_net     1.93
clk_noc  sync  fast      12      +0.22  u_router_1_1/clk       +1.58  u_spm_2/clk_core    1.36
clk_noc  sync  slow      12      +0.50  u_router_1_1/clk       +2.88  u_spm_2/clk_core    2.38
clk_spm  func  fast       3      +1.09  u_spm_0/clk_core       +1.28  u_spm_1/clk_core    0.19
clk_spm  func  slow       3      +1.74  u_spm_0/clk_core       +2.10  u_spm_2/clk_core    0.36
```

The routed trunk is 236.4 fF, 1.1 fF over the limit. Routing added 4.0 fF
of wire capacitance to the 198.3 fF of the tool's last extraction, 0.35 fF of
it as coupling to signal nets. The largest share is `dome_net_25` (20.50 to
22.00 fF), whose 60 um M8 run at y = 194.7 um is crossed by 114 M7 signal
wires between the routers of columns 1 and 2. The tool extracts the trunk
before signal routing, so it cannot see those crossings. The tool reported
one trunk input over its own slew check in the kept round (`dome_buf_2/A`,
52.7 ps at slow); routed it is within the 60 ps limit (worst 53.1 ps).

## Trunk

| clock | M7 um | M8 um | buffers | capacitance (engine) | trunk latency at slow, port to pin |
|---|---|---|---|---|---|
| clk_noc, run B | 964 | 929 | 48 | 221.4 fF | 466 to 533 ps |
| clk_spm, run B | 229 | 324 | 8 | 59.5 fF | 306 to 311 ps |
| clk_noc, run C | 998 | 877 | 41 | 215.3 fF | 447 to 521 ps |
| clk_spm, run C | 237 | 298 | 6 | 55.3 fF | 274 to 276 ps |

The mux tree counts under both clocks (49 buffers in all in run B, 42 in
run C). Against the
baseline's routed clock nets, measured the same way on both routed databases
(wire from the routed DEF of the nets that the capacitance measurement
counts, latency as the routed rising arrival at the partition pins):

| figure | baseline | run B | run C |
|---|---|---|---|
| wire on M7 / M8 (um) | 773 / 753 | 1,085 / 935 | 1,119 / 883 |
| wire on M5 / M6 (um) | 187 / 301 | 6 / 4 | 5 / 3 |
| wire on M2 to M4 (um) | 34 | 82 | 71 |
| buffers, mux excluded | 32 | 49 | 42 |
| capacitance at slow, wire + pins (fF) | 223.9 + 37.5 | 207.9 + 36.6 | 202.3 + 34.1 |
| clk_noc latency, slow / fast (ps) | 262 to 427 / 169 to 243 | 459 to 532 / 245 to 285 | 443 to 520 / 236 to 275 |
| clk_spm latency, slow / fast (ps) | 157 to 167 / 88 to 94 | 301 to 306 / 160 to 163 | 269 to 271 / 145 to 147 |

The stock tree reaches its pins up to 105 ps sooner at slow because it leaves
the partitions' insertion unbalanced. It draws about as much wire (2,050 um
against 2,110 um), a quarter of it on M5 and M6, with fewer and larger
buffers (24 `BUFx8` and 5 `BUFx24` among 32). Against the trunk
of `81f20a7` (1,035 um of M7 and 1,255 um of M8 for `clk_noc`, 486 to 562 ps)
run B's network clock tree is 397 um shorter and about 25 ps faster. The
placement picture drawn from run B's `route.odb` by `flow/dome/picture.tcl`
equals `trunk_latency.png` byte for byte, since that run drew the same trunk.
`candidate_trunks.png` is drawn the same way from run C.

## What is still missed

The trunk capacitance of run C is 1.1 fF over its limit. The signal wiring
that crosses the trunk adds 4.0 fF after the tool, and the tree itself still
carries latency and detours that a Steiner tree over the same pins would not
need, because the mux input sets the target (README, known issues).

## KLayout deck

`make drc ARR=first` (wiring rules, as in `drc_full.md`) counts 348,200
markers on run B's top and 347,845 on run C's, against the baseline's
347,524, which is unchanged. 390 and 346 markers are new on trunk nets,
against 386 on the trunk of `2f703b0`, all in the classes that `drc_trunk.md`
traces to the deck's own coding of the rules (M8 spacing and width,
V5.M6.AUX.2 and V7.M8.AUX.2). Signal wiring adds more of the same classes
than before, because the wider keep-out moves some of it up to M9:

| rule, signal nets | baseline | run B | run C |
|---|---|---|---|
| M8.S.8 | 50 | 68 | 58 |
| M8.W.3 | 158 | 206 | 180 |
| M9.S.8 | 9 | 35 | 27 |
| M9.W.2 | 18 | 36 | 24 |
| V7.M8.AUX.2 | 698 | 829 | 783 |
| V8.M8.EN.1 | 17 | 49 | 35 |

The router's own check and signoff's routing check pass on both tops.

## Reduced arrangement

CI on a clean clone of `c647db4` ran the reduced arrangement with both
changes. Its tool met the 4 ps stop in round 0 (12.7 s), and the wider
keep-out left the router links' flat setup above the baseline's, which the
band one layer down had not (`growth_trace.md`).

| bar | baseline | dome-cts |
|---|---|---|
| clk_noc skew, func, slow / fast (ps) | 54.66 / 28.46 | 0.16 / 1.83 |
| clk_noc skew, sync, slow / fast (ps) | 71.37 / 32.44 | 3.83 / 2.70 |
| trunk capacitance at slow (fF) | 35.4 | 52.9 (limit 31.8) |
| setup WNS flat, slow / fast (ps) | +385.3 / +710.8 | +387.8 / +712.1 |
| hold WNS flat, slow / fast (ps) | +111.6 / +48.5 | +114.1 / +54.8 |
| growth, worst (ps) | | 0.13 |

## Not run or not checked

The keep-out was widened after run A without a run on the reduced
arrangement, and CI was the first. `make ir ARR=first` on the tops of runs B
and C and the baseline gave the figures of release 1.0 again (top VDD 4.06%
at slow and 3.65% at fast on each, against the 2% share).

## Engine time

A profile of one correction round on this problem put a tenth of the time
in a map lookup of the balance's slew ceiling and much of the timing in
fetching each edge's track twice. Commit `e17878b` keeps the ceiling per
graph node and each edge's R and C once per timing pass. Its solutions are
byte-identical on this problem, the reduced one and the eight test cases,
and `make dome` with it gave run B's `route.odb` and measurement byte for
byte.

| | run B (`c647db4`) | `e17878b` |
|---|---|---|
| one correction round, wall / CPU (s) | 111 / 213 | 77 / 147 |
| tool, 8 rounds (s) | 874 | 663 |

Run C, with the fourth candidate, took 699 s in the tool. It stays within
its 20 minute aim, with less room than the 357 s of one candidate.
