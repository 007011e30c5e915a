# Deck markers on the trunk

The KLayout deck run of release 1.0 (`runs/drc_full.md`) left 375 markers on
the dome top's clock wiring that have no baseline marker of the same rule and
box, all on trunk nets. We took each class to the layout
(`build/first/drc/top_dome_upper/top.gds`, `located.json`) and to the rule
text of `asap7.lydrc`, and checked the reading on small hand-drawn layouts run
through the same rule lines. One marker comes from the way the front end draws
a minimum-area patch and is fixed. The other 374 are raised by the deck on any
wiring of that shape, the router's own included, and are left.

## Cause per rule

| rule | baseline | dome | what the deck flags on the trunk | verdict |
|---|---|---|---|---|
| V2.M3.AUX.2 | 0 | 1 | V2 of the `clk_core` stack at the mux output inside a 38 x 34 nm M3 patch | fixed in the front end |
| V5.M6.AUX.2 | 55 | 97 | every VIA56 cut of the trunk's stacks | deck false alarm |
| V7.M8.AUX.2 | 61 | 159 | every VIA78 cut, at stacks and at M7/M8 corners | deck false alarm |
| M8.S.8 | 25 | 93 | trunk M8 0.86 um from the 0.8 um M8 straps (80 of 93), and signal wires beside the trunk | deck false alarm |
| M8.W.3 | 8 | 18 | nine M8 spurs of 0.524 um between an M7 track and a buffer's pin stack, two edges each | deck false alarm |
| M8.S.7 | 4 | 7 | the same spurs beside signal wires, trunk 0.4 um from the M8 pad of a power via array | deck false alarm |

### V2.M3.AUX.2 at the clock mux

The rule keeps a V2 only if an M3 edge runs along one of its sides:

```
v2.not_interacting(m3.enclosing(v2, 1.dbu, projection, two_opposite_sides_allowed).edges)
```

The mux output stack of `clk_core` lands at (202.768, 121.104) um on the
pin's height, so the front end draws a patch to give the M3 pad its minimum
area. The input B1 stack of `dome_net_12` sits on the same M3 column 66 nm
below, and the front end turned the patch across the layer wherever another
net's stack is that close. Merged with the VIA34 pad, the patch became an M3
rectangle of 38 x 34 nm (`NEW M3 ( 202768 121104 ) RECT ( -19 -17 19 17 )` in
the top's DEF). That is wrong-way metal on a layer that the LEF marks
right-way only, and the 18 nm V2 in it touches no M3 edge. Straight, the patch
is 18 x 38 nm and ends 33 nm from `dome_net_12`'s pad, over the 31 nm
end-to-end rule. That is the patch the engine checks against every other
net's stubs before it writes a solution.

The front end (`frontend/solution.tcl`, `trunk_shapes`) now keeps patches on
M1 to M3 along their layer, and turns them only on M4 and up, where the
turn was introduced for the mux stacks on M5 (`runs/trunk_wiring.md`). In the
first arrangement this changes one shape of the change list:

```
< odb::dbSBox_create $swire [$tech findLayer M3] 202749 121087 202787 121121 NONE
> odb::dbSBox_create $swire [$tech findLayer M3] 202759 121085 202777 121123 NONE
```

The tool's solution is otherwise unchanged, record for record.

### V5.M6.AUX.2 and V7.M8.AUX.2

```
v5.not_interacting(m6.enclosing(v5, 1.dbu, projection, two_opposite_sides_allowed).edges.with_angle(90)).output("V5.M6.AUX.2", ...)
v7.not_interacting(m8.enclosing(v7, 1.dbu, projection, two_opposite_sides_allowed).edges.with_angle(90)).output("V7.M8.AUX.2", ...)
```

The lines are copies of the V4.M5 and V6.M7 rules, whose upper metal runs
vertically. M6 and M8 run horizontally, so a via as wide as its wire shares
horizontal edges with it, and `with_angle(90)` drops them. A V5 or V7 passes
only where the wire ends flush with the cut's side, which the tech LEF's
VIA56 and VIA78 never do (their M6 and M8 enclosures reach 11 nm beyond the
cut along the wire). On the hand-drawn test a V5 on a long M6 wire and a V7 on
a long M8 wire are flagged, and only the flush-ended ones pass. On the dome
top every cut is flagged, 29,289 V5 and 152,710 V7 for as many markers,
and on the clock nets of both tops every cut is flagged as well.

| clock nets | baseline | dome |
|---|---|---|
| V5 cuts / V5.M6.AUX.2 markers | 55 / 55 | 97 / 97 |
| V7 cuts / V7.M8.AUX.2 markers | 61 / 61 | 159 / 159 |

Both paths use the same single-cut LEF vias (`VIA_VIA56`, `VIA_VIA78`), so
the difference is the number of cuts, which follows from the trunk's stacks
from M7 and M8 down to every buffer pin. With the angle set to 0, no V5 on a
clock net of either top is flagged. V7 stays flagged on both with either
angle, because the 32 nm cut of VIA78 is narrower than the 40 nm M8 wire it
sits in. The tech LEF's own via cannot meet the rule as written.

### M8 width and spacing

```
m8.width(80.nm, projection).edges.with_length(400.nm..1200.nm).output("M8.W.3", ...)
m8.space(500.nm, projection).polygons.interacting(m8.edges.with_length(500.nm..1000.nm)).output("M8.S.7", ...)
m8.space(1000.nm, projection).polygons.interacting(m8.edges.with_length(1000.nm..100.mm)).output("M8.S.8", ...)
```

The thresholds are those of the M8 spacing table in the tech LEF, which the
router obeys, but the deck applies the width classes to edge lengths:

```
SPACINGTABLE
 PARALLELRUNLENGTH 0.0 0.39975 1.19975 1.79975
 WIDTH 0.0 0.04 0.04 0.04 0.04
 ...
 WIDTH 0.49975 0.04 0.04 0.04 0.5
 WIDTH 0.99975 0.04 0.04 0.04 1.0 ;
```

The LEF asks for 0.5 um beside a wire 0.5 um wide or more over a run of
1.8 um, and 1 um only beside a wire 1 um wide. The deck asks for 1 um beside
any edge 1 um long, and 80 nm of width from any wire 0.4 to 1.2 um long. On
the hand-drawn test two 10 um wires of 40 nm on neighbouring 80 nm tracks
give an M8.S.8 marker, a 40 nm wire 0.578 um long gives M8.W.3, and the same
wire 2.5 um long passes.

The top's M8 straps are 0.8 um wide and alternate VSS and VDD every 2.56 um,
so they leave 1.76 um gaps, and the reserved M8 tracks (every 32nd, from
0.116 um) lie in the middle of them. A trunk wire there is 0.86 um from both
straps, 0.36 um more than the LEF asks, and no M8 track in a strapped channel
can be 1 um from both. The baseline's router draws the same patterns on its
clock nets. Its `clknet_0_clk_noc` runs 0.54 um above a VDD strap for 5 um
at y = 194.36 um, it draws 40 nm M8 pieces of 0.6 to 1.1 um on `net14`,
`clknet_0_clk_core` and `delaynet_8_clk_noc`, and its clock nets carry 28
M8.W.2 and M8.W.3 markers against the trunk's 18. With the spacing coded by wire width (0.5 um beside M8 of
0.5 um width or more, 1 um beside 1 um, run length ignored so that it
over-reports), the baseline's clock nets give 2 markers and the trunk none.

The nine spurs run from an M7 track to the input stack of a buffer dropped on
an M8 track 1.024 um away. The stack sits 0.5 um short of the drop point,
which leaves 0.524 um of M8. They stay, because the LEF sets no
length-dependent width on M8, and a wider or longer spur would add
capacitance for a rule the router does not follow either.

## Result

Clock rows of `build/first/drc/compare_upper.txt`, dome top before (release
1.0) and after the change, against the baseline top, whose result was kept by
its stage key:

| rule | baseline | dome, release 1.0 | dome, after |
|---|---|---|---|
| M8.S.7 | 4 | 7 | 7 |
| M8.S.8 | 25 | 93 | 93 |
| M8.W.2 | 20 | 0 | 0 |
| M8.W.3 | 8 | 18 | 18 |
| M9.S.8 | 2 | 0 | 0 |
| M9.W.3 | 2 | 0 | 0 |
| V2.M3.AUX.2 | 0 | 1 | 0 |
| V5.M6.AUX.2 | 55 | 97 | 97 |
| V7.M8.AUX.2 | 61 | 159 | 159 |
| V8.M8.EN.1 | 2 | 0 | 0 |
| new markers on clock nets | | 375 | 374 |

The 374 that remain are the release's markers box for box. Every other row
of the table, signal, supply and partition rows included, is unchanged, and
the dome top has 347,884 markers against 347,885. The deck took 1,456 s on
the dome top at 6.5 GB, one thread. `make drc` still fails on the same
rules as in the release, V2.M3.AUX.2 no longer among them.

Skew, slew and trunk capacitance (`build/first/compare.md`), release 1.0 and
after:

| figure | release 1.0 | after |
|---|---|---|
| clk_noc skew, func, slow / fast | 5.50 / 5.13 ps | 5.50 / 5.13 ps |
| clk_noc skew, sync, slow / fast | 7.62 / 10.16 ps | 7.59 / 10.14 ps |
| clk_spm skew, func, slow / fast | 1.96 / 0.65 ps | 1.96 / 0.65 ps |
| trunk worst slew, slow / fast | 54.14 / 38.12 ps | 54.14 / 38.12 ps |
| trunk max-slew violations, slow / fast | 0 / 0 | 0 / 0 |
| trunk capacitance at slow (wire + pins) | 287.66 fF | 287.66 fF |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 |

The tool kept round 1 of 8 as before (776 s). Detailed routing reported no
violation, the trunk check found all 50 trunk nets routed as drawn, and flat
setup and hold are unchanged. `make engine-test` passed 32 with the 12 listed
misses, `ctest` in `build/engine` failed only the two listed
`end_to_end_grid12` and `end_to_end_sibling`, and `make dome-test` passed
every item.

## Not run

- The deck's other rules on the new top beyond the wiring section, as in
  `runs/drc_full.md`.
- A fix of the deck itself, which is the platform's file. Corrected, the two
  AUX.2 lines would take the angle of the wire's direction and the M8 rules
  would class wires by width and run length as the LEF does.
- The reduced arrangement. Its last change list has no turned patch on M1
  to M3.
- The baseline top through the deck again. Its result was kept by its stage
  key, and no unedited rerun of the baseline has been through the deck, so
  the noise of the comparison is still taken as zero.
