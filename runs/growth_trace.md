# Growth from predicted to routed on the first arrangement

The tool times every round on OpenRCX extraction of the drawn trunk, with the
partitions' M5 and M6 beneath it and no signal wiring, because signals are
routed after the tool. The measurement extracts the routed chip. Growth is
the largest per-pin change from the kept round's latency to the routed one,
less the smallest, per clock, mode and corner, and the budget gives it 3 ps.
The release run grew up to 9.23 ps (clk_noc, sync, slow), so we traced it pin
by pin and fixed the two causes we found. The fixed dome path grows 1.17 ps at
worst and meets every skew bar, 8.03 ps at worst.

## Same trunk, tables and metal

Before blaming the router we checked that predicted and routed describe the
same thing.

| check | how | result |
|---|---|---|
| replay against the kept round | the replayed `trunk.odb` extracted with the tool's own context | every trunk net equal to `rcx.1.spef`, the kept round |
| routed trunk against the replay | the spliced replay and `route.odb` written as DEF, trunk nets decoded into segments and vias | 1,447 shapes on 50 nets, no difference; resistance per net equal to 0.1 ohm |
| insertion tables | the tool's timer setup on `rcx.1.spef` with the measurement's table lookup | both read the views' Liberty, and the latencies come out as the report's (u_spm_1/clk_net 736.00 ps) |
| table ends | every pin's slew | 15 to 54 ps, inside the 10 to 80 ps tables, so the tool's clamping and the measurement's extrapolation agree |
| partition metal | both read `build/first/metal` | same shapes |
| everything but signal wiring | `route.odb` with every signal net's wiring deleted, extracted as the measurement does | every trunk net equal to `rcx.1.spef` to 0.01 fF |

So the whole change from predicted to routed is signal wiring, plus one
timer effect at the clock mux that the next section shows.

## Trace of the release run

The largest positive change is `u_spm_1/clk_net` (+6.83 ps at slow, +3.23 ps
at fast), the largest negative `u_spm_0/clk_core` (-2.36 ps at slow, -0.75 ps
at fast, 0.04 ps off `growth.txt`, which reads the report rounded to 0.1 ps).
Predicted is the kept round (`rcx.1.spef`, placement estimates for the other
nets), routed is `metal/slow.spef`, both timed at sync slow. The driver delay
is the cell delay into the net, its input slew is the slew at the cell's
input, and the change is the routed arrival at the net's load less the
predicted one.

`u_spm_1/clk_net`:

| net | driver | C pred / routed (fF) | coupling to signals (fF) | R (ohm) | driver delay (ps) | driver input slew (ps) | wire delay (ps) | change (ps) |
|---|---|---|---|---|---|---|---|---|
| clk_noc | port | 0.17 / 0.17 | 0.00 | 120 | | | 0.05 / 0.05 | +0.00 |
| dome_net_6 | BUFx5 | 9.25 / 9.25 | 0.00 | 1239 | 42.68 / 42.68 | 20.2 / 20.2 | 6.00 / 6.00 | +0.00 |
| dome_net_7 | BUFx5 | 10.26 / 10.32 | 0.00 | 1589 | 51.27 / 51.33 | 43.2 / 43.2 | 8.89 / 8.97 | +0.13 |
| dome_net_8 | BUFx8 | 11.95 / 12.05 | 0.01 | 1801 | 52.37 / 52.53 | 51.4 / 51.6 | 8.33 / 8.37 | +0.33 |
| dome_net_9 | BUFx4 | 0.49 / 0.49 | 0.00 | 253 | 45.62 / 45.70 | 45.2 / 45.5 | 0.33 / 0.33 | +0.42 |
| dome_net_10 | BUFx10 | 18.65 / 19.02 | 0.03 | 2284 | 40.64 / 40.82 | 17.1 / 17.1 | 5.64 / 5.68 | +0.63 |
| dome_net_14 | BUFx4 | 8.25 / 9.25 | 2.21 | 1018 | 59.18 / 60.58 | 46.3 / 46.9 | 5.13 / 6.05 | +2.95 |
| dome_net_22 | BUFx6f | 14.92 / 15.05 | 0.26 | 2069 | 47.68 / 49.01 | 48.9 / 54.0 | 8.39 / 8.45 | +4.34 |
| dome_net_27 | BUFx5 | 10.29 / 10.43 | 0.30 | 1485 | 56.29 / 56.64 | 53.6 / 54.1 | 6.51 / 6.51 | +4.68 |
| dome_net_30 | BUFx4 | 1.48 / 1.52 | 0.02 | 397 | 48.17 / 48.37 | 49.0 / 49.4 | 0.59 / 0.60 | +4.90 |
| dome_net_33 | BUFx8 | 9.92 / 10.65 | 1.29 | 1291 | 42.39 / 43.01 | 19.5 / 19.7 | 3.76 / 4.20 | +5.96 |
| dome_net_36 | BUFx12 | 2.03 / 2.12 | 0.17 | 388 | 42.34 / 43.11 | 35.3 / 37.2 | 3.05 / 3.09 | +6.77 |

The insertion at the pin went from 150.69 to 150.76 ps (slew 25.24 to 25.43
ps), so of the +6.83 ps the wires give +1.62, the drivers +5.15 and the
partition +0.07. At fast the pin grew 3.23 ps, 0.03 ps of it in the
partition. Two nets carry most of it. `dome_net_14` gained 1.0 fF,
which slows its BUFx4 by 1.40 ps and its wire by 0.92 ps, and raises the slew
at the next buffer from 48.9 to 54.0 ps, for which `dome_buf_22` pays 1.33 ps.
`dome_net_33` gained 0.74 fF, which costs 0.62 ps in its driver, 0.44 ps in
its wire and 0.77 ps in `dome_buf_36` through the slower slew.

`u_spm_0/clk_core` shares the first five stages (+0.63 ps at `dome_buf_10`)
and then runs through the clock mux:

| net | driver | C pred / routed (fF) | coupling to signals (fF) | R (ohm) | driver delay (ps) | driver input slew (ps) | wire delay (ps) | change (ps) |
|---|---|---|---|---|---|---|---|---|
| dome_net_11 | BUFx2 | 0.52 / 0.52 | 0.01 | 263 | 36.35 / 36.52 | 44.7 / 45.4 | 0.20 / 0.20 | +0.81 |
| dome_net_12 | BUFx4 | 7.59 / 7.72 | 0.06 | 1273 | 45.35 / 45.53 | 14.7 / 14.7 | 5.27 / 5.40 | +1.11 |
| clk_core | AO22x2 | 0.39 / 0.42 | 0.12 | 238 | 38.34 / 38.61 | 44.2 / 44.8 | 0.18 / 0.19 | +1.38 |
| dome_net_0 | BUFx5 | 10.02 / 10.16 | 0.10 | 1262 | 50.23 / 45.80 | 38.4 / 26.0 | 7.67 / 7.73 | -2.99 |
| dome_net_1 | BUFx12 | 22.10 / 22.44 | 0.08 | 2770 | 54.77 / 55.01 | 49.4 / 49.7 | 9.23 / 9.36 | -2.62 |
| dome_net_3 | BUFx5 | 5.14 / 5.16 | 0.01 | 664 | 56.01 / 56.23 | 50.9 / 51.5 | 6.24 / 6.25 | -2.38 |

Up to the mux this pin grows like the others. Then the slew at the mux output
drops from 38.4 to 26.0 ps and `dome_buf_0` gets 4.43 ps faster. The clock arc
B1 to Y gives only 16.7 ps there. OpenSTA 26Q2 merges into the output slew the
arcs from the select pins too, although `set_case_analysis` holds them, and
the select nets are long: at B2 (`clk_sel`, from a port on the die's top edge
about 230 um away) the tool's placement estimate gives 645 ps and the routed
net 286 ps, at A2 (`clk_sel_n`) 352 and 170 ps. Later OpenSTA versions stop
this merge (the change "dcalc: no slew merge for constant disabled arcs").
The partition insertion moved 0.03 ps.

### Signal nets that couple

From the coupling capacitors of the routed SPEF, placed with the routed DEF:

| trunk net | signal net | coupling (fF) | where |
|---|---|---|---|
| dome_net_14 | enable | 2.20 | M8 on the second track (0.160 um) beside the trunk's M8 at y = 192.116 um, x = 104.5 to 156.4 um; over `u_router_1_1`, 0.19 um inside its top edge, and in the channel west of it |
| dome_net_33 | r_1_1_ps_tx_flit[59], [26], [33], [25], [53] | 0.56, 0.44, 0.11, 0.07, 0.06 | M8 on the second to fifth track beside the trunk's M8 at y = 92.276 um, x = 128 to 160 um, 12 nm inside `u_spm_1`'s top edge, above its pin row |
| dome_net_27 | clk_sel_n | 0.29 | M7 three tracks (0.192 um) beside the trunk for 7.9 um, channel 1.8 um from `u_router_1_1` |
| dome_net_22 | r_0_1_n_rx_flit[46] | 0.24 | M7 three tracks beside the trunk for 7.7 um, channel |
| dome_net_36 | r_1_1_ps_tx_valid | 0.16 | M7 four tracks (0.256 um) beside the trunk for 7.5 um, channel |

The two largest lie within 2 um of a partition edge, but on the trunk's own
layer, which no keep-out covered. The keep-free rule blocks one track either
side of a reserved track, so the second track is the nearest a signal can
come, and the extraction rules still
couple M7 wires up to 0.24 um apart and M8 wires up to 0.32 um. To split the
growth by kind we put the routed signal shapes of one kind back beside the
kept round's trunk as grounded context, extracted, and timed each result
against the prediction:

| signal wiring beside the trunk | trunk C added (fF) | growth, sync slow (ps) | growth, sync fast (ps) |
|---|---|---|---|
| same layer, up to five tracks away | 2.30 | 4.53 | 2.04 |
| crossing on the next layer, within 0.5 um | 2.17 | 1.25 | 0.56 |
| two layers down, within 0.6 um (the 2 um gap at partitions included) | 0.21 | 0.16 | 0.08 |
| other parallel runs | 0.31 | 0.29 | 0.14 |
| all of it | 4.42 | 4.68 | 2.06 |
| routed | 5.53 | 9.19 | 3.98 |

Most of the rest is the mux. Disabling the select arcs in both timers
leaves 5.56 ps of growth at sync slow and 2.49 ps at fast. The gap that
the M5 and M6 keep-out leaves at partition edges was not the cause in this
run.

## First fix and what it showed

The dome path then blocked four M7 and five M8 tracks either side of every
drawn trunk wire on its own layer (run A). The change comes after the tool,
which gave the release's trunk again, round for round. The same-layer coupling
went, but the growth did not:

```text
clock    mode  corner  pins  low growth  pin               high growth  pin               growth
clk_noc  sync  slow      12      -2.63  u_spm_0/clk_core       +6.63  u_spm_1/clk_net     9.26
```

`dome_net_14` gained 0.54 fF instead of 1.00, but `dome_net_33` gained 1.40 fF
instead of 0.74, all of it as small couplings that OpenRCX grounds. Deleting
the wiring of the `r_1_1_ps_*` nets and `net9` took 0.88 fF of it away. Those
nets reach `u_spm_1`'s top-edge pins right under the trunk, and with the M8
tracks closed their access wiring rose on M6 and M7 beside it, inside the 2 um
band that the keep-out leaves open for pin access.

## Fix

`flow/dome/hold.tcl` keeps signal routing out of the trunk's neighbourhood for
routing, and the splice removes the obstructions again:

| layer | band either side of every drawn M7 or M8 trunk wire | where |
|---|---|---|
| its own (M7, M8) | 4 M7 or 5 M8 tracks | everywhere, past the wire's ends too |
| two down (M5 under M7) | 4 tracks | outside 2 um of a partition, where the partitions' M5 pins need the tracks |
| two down (M6 under M8) | 4 tracks | everywhere, since no partition pin is on M6 |
| one down (M6 under M7, M7 under M8) | 4 tracks | within 2 um of a partition edge, on either side of it |

Pins on M4 and M5 keep their access, and signals still cross the trunk in the
channels on the next layer.

`frontend/timer.tcl` disables every arc from an input of a trunk driver whose
net is not a trunk net, which is the mux's select pins. `flow/dome/repair.tcl`
puts a BUFx2 beside each such pin before the first estimate, so that the
routed chip's timer sees a steep select slew too (17.6 and 22.0 ps at A2 and
B2 at slow in run B, mux output 16.9 ps) and the measurement needs no change.
The netlist proof covers the two buffers.

## Before and after

Run B has the changes of this record: `make dome ARR=first`, `make measure
ARR=first PATHS=dome` and `make compare ARR=first` on the release's start
database and baseline. Its tool run kept round 6 (worst spread per round
8.60, 8.84, 8.60, 10.67, 7.62, 8.60, 7.61 and 28.11 ps), so the trunk differs
from the release's. Growth in ps:

| clock | mode | corner | release | run A | run B |
|---|---|---|---|---|---|
| clk_noc | func | slow | 5.54 | 5.34 | 0.67 |
| clk_noc | func | fast | 2.56 | 2.45 | 0.37 |
| clk_noc | sync | slow | 9.23 | 9.26 | 1.17 |
| clk_noc | sync | fast | 4.01 | 3.98 | 0.59 |
| clk_spm | func | slow | 0.53 | 0.40 | 0.40 |
| clk_spm | func | fast | 0.20 | 0.15 | 0.16 |

```text
clock    mode  corner  pins  low growth  pin               high growth  pin               growth
clk_noc  func  fast       9      +0.33  u_router_0_1/clk       +0.70  u_spm_1/clk_net     0.37
clk_noc  func  slow       9      +0.71  u_router_2_1/clk       +1.38  u_spm_1/clk_net     0.67
clk_noc  sync  fast      12      +0.33  u_router_0_1/clk       +0.92  u_spm_1/clk_core    0.59
clk_noc  sync  slow      12      +0.71  u_router_2_1/clk       +1.88  u_spm_2/clk_core    1.17
clk_spm  func  fast       3      +1.44  u_spm_0/clk_core       +1.60  u_spm_1/clk_core    0.16
clk_spm  func  slow       3      +2.22  u_spm_0/clk_core       +2.62  u_spm_2/clk_core    0.40
```

The routed trunk carries 2.89 fF more than the kept round's extraction
(247.63 to 250.53 fF), 0.12 fF of it as coupling to signal nets, against
5.53 fF in the release and 5.64 fF in run A. What is left is mostly signal
wiring crossing the trunk in the channels and M5 under M7 inside the 2 um
band, for example 0.51 fF on `dome_net_5`.

| bar | baseline | release | run B |
|---|---|---|---|
| clk_noc skew, func, slow / fast (ps) | 98.06 / 39.58 | 5.50 / 5.13 | 5.40 / 5.16 |
| clk_noc skew, sync, slow / fast (ps) | 98.06 / 43.36 | 7.62 / 10.16 | 8.03 / 7.37 |
| clk_spm skew, func, slow / fast (ps) | 16.31 / 7.23 | 1.96 / 0.65 | 1.00 / 1.57 |
| trunk max-slew violations, slow / fast | 6 / 4 | 0 / 0 (worst 54.1 ps) | 0 / 0 (worst 53.3 ps) |
| trunk max-capacitance violations | 0 | 0 | 0 |
| trunk capacitance at slow, wire + pins (fF) | 261.4 | 287.7 (251.8 + 35.8) | 286.7 (250.5 + 36.2) |
| setup WNS flat, slow / fast (ps) | +160.1 / +565.2 | +198.5 / +569.8 | +196.5 / +572.7 |
| hold WNS flat, slow / fast (ps) | +90.4 / +39.6 | +86.2 / +36.4 | +85.1 / +35.6 |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| KLayout deck, wiring rules, markers | 347,524 | 347,885 | 348,563 |
| global route overflow / usage | 0 / 0.97% | 0 / 0.97% | 0 / 0.97% |
| netlist equal to the start netlist | proved | proved | proved |
| tool run time | | 765 s, 8 rounds | 596 s, 8 rounds |

The KLayout deck (`make drc ARR=first`, wiring rules, as in the release)
counts 348,563 markers on the dome top against the baseline's 347,524 and the
release's 347,885. The trunk's own share is about the same (395 new markers on
clock nets against 375), but signal wiring now carries more of the deck's M8,
M9, V7 and V8 markers (V7.M8.AUX.2 on signal nets 983 against 775 in the
release, V8.M8.EN.1 82 against 42, M9.W.2 72 against 26). Signal wiring
beside the trunk moved up: on run B's top it has 235 um of M9 and 1,144 M7 to
M8 vias against 74 um and 934 in the release, and of the signal markers on
M8, M9, V7 and V8 that the baseline lacks, 1,033 lie within 3 um of a trunk
wire against 456 in the release. The router's own check stays clean, so these
are rules of the deck that the router does not follow, and the bands make
them more frequent.

Every skew bar is met now. The trunk capacitance and flat hold bars stay
missed as in the release, by about the same amounts, and detailed routing took
518 s against 402 s. Run A met the skew bars as well (7.71 and 9.43 ps in
sync), but with its growth unchanged that margin was not predicted.

## Not run or not checked

`make dome-test` passed (0 failed). CI (`make test`) and the reduced
arrangement were not run, and neither were the IR-drop analysis or the
baseline rerun. After run B only comments in `flow/dome/hold.tcl` and a blank
line in `flow/measure/growth.tcl` changed (the obstruction counts on the
release database are the same), but the stage keys differ, so `make dome`
will run the stage again. The machine's load differed between the runs, so
the run times only show that nothing slowed by much.

The growth figures rest on the report's latencies, which are rounded to
0.1 ps. The category split above puts routed shapes back as grounded context,
which recovers 4.42 of the 5.53 fF, and the categories do not add up exactly,
so it ranks the causes rather than measuring them. We did not try narrower
bands to win back the deck markers, the one-layer-down band everywhere, or
closing the M5 gap with holes left at the partitions' pins. The SDC could
disable the mux's select arcs in both modes for every timer that reads it,
including the baseline's. We left the SDC alone and fixed the dome path's
side only.

## Narrower bands

CI on a clean clone with the keep-out above showed the reduced chip's flat
setup 8.7 ps under its baseline's (+376.57 against +385.25 ps at slow,
`u_router_0_1` to `u_router_1_1`). The link `r_0_1_e_tx_valid` kept its
route, but its M5 jog moved next to `enable` and `r_0_1_e_tx_flit[6]`, and
its load rose from 2.70 to 5.91 fF. We ran the reduced dome path with the
bands changed one at a time:

| own-layer band (M7 / M8 tracks) | one layer down at partition edges | setup flat, slow / fast (ps) | hold flat, slow / fast (ps) |
|---|---|---|---|
| baseline | | +385.25 / +710.76 | +111.59 / +48.47 |
| none (release) | no | +386.98 / +711.45 | +116.36 / +56.93 |
| 4 / 5 | yes | +376.57 / +706.39 | +119.84 / +59.45 |
| 4 / 5 | no | +381.84 / +708.96 | +117.76 / +57.58 |
| 3 / 3 | yes | +376.67 / +706.43 | +119.79 / +59.39 |
| 2 / 2 | yes | +376.57 / +706.39 | +117.73 / +57.59 |
| 2 / 2 | no | +387.11 / +711.49 | +118.81 / +59.96 |

The growth on the reduced chip stayed under 0.3 ps in every case, and its
skew between 3.4 and 3.9 ps. The band one layer down at partition edges cost
the links most of the setup, and the wider own-layer band the rest. The dome
path keeps two tracks either side on the trunk's own layer and the band two
layers down, and drops the one at partition edges. On the first arrangement
that gave a growth of 2.71 ps at worst (1.03 ps with the wider bands, same
tool result) and met every skew bar, 7.42 ps at worst
(`dome_first_final.md`).
