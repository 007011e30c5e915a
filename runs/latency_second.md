# Latency-first trunk on the second arrangement, routed

The fifth candidate of `latency_first.md` is kept by the engine on the
second arrangement, so the dome path was run again with it: `make dome
ARR=second`, `make measure ARR=second PATHS=dome` and `make compare
ARR=second` at commit `b0a933a`, on the frozen start database, views and
baseline of `start_second.md` and `baseline_second.md` (unedited rerun
identical, noise zero). The same commit also carries the change list that
places the clock mux where its run left it (`drop_reduced.md`), which does not
move the mux here.

## The loop

```text
round  rule                   change      spread
    0  latency lowratio 2 20  build        15.29
    1  latency lowratio 2 20  retune 14     4.40
    2  latency lowratio 2 20  rebuild      38.25
    3  latency lowratio 2 20  retune 13    49.10
    4  latency lowratio 2 20  retune 13    21.39
  round 2 rebuilt at the merge at 294.93 97.40 no retune meets the 0.5 ps tolerance, residual slow -13.45 fast 10.92 ps
Rounds: 5, stopped: no better spread in two rounds, round 1 kept, worst spread 4.40 ps
```

The engine's round 0 (8.09 ps in its own timing) came out at 15.29 ps at the
timer, and one retune of fourteen merges brought it to 4.40 ps, the closest
the loop has come to its 4 ps stop on this chip. The seven pin rows over the
stop miss it by 0.1 to 0.2 ps, so the tool still exits 4. The rebuild in
round 2 and the retunes after it were worse and were dropped. The tool took
142 s.

## Bars

| bar | baseline | dome-cts, `b0a933a` | dome-cts, `4a59766` (`settled_loop.md`) | met |
|---|---|---|---|---|
| clk_noc skew, func, slow / fast | 183.66 / 70.68 ps | 3.11 / 4.22 ps | 9.17 / 4.16 ps | yes |
| clk_noc skew, sync, slow / fast | 183.66 / 81.15 ps | 3.79 / 4.22 ps | 9.17 / 4.95 ps | yes |
| clk_spm skew, func, slow / fast | 44.14 / 36.20 ps | 1.84 / 2.26 ps | 3.29 / 2.90 ps | yes |
| trunk max-slew violations, slow / fast | 12 / 10 | 0 / 0 (worst 51.8 ps) | 0 / 0 (worst 57.0 ps) | yes |
| trunk max-capacitance violations | 0 | 0 | 0 | yes |
| trunk capacitance at slow (wire + pins) | 342.0 fF | 341.6 fF (287.8 + 53.8) | 384.3 fF | no (limit 307.8) |
| setup WNS flat, slow / fast | +51.5 / +508.1 ps | +204.5 / +570.7 ps | +185.6 / +560.8 ps | yes |
| hold WNS flat, slow / fast | -33.3 / -11.8 ps (86 / 50 endpoints) | +85.0 / +34.6 ps | +79.0 / +33.4 ps | yes |
| routing check rules / opens / shorts | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 | yes |
| global route overflow / usage | 0 / 0.99% | 0 / 0.99% | 0 / 0.99% | yes |
| netlist equal to the start netlist | proved | proved | proved | yes |
| tool run time | | 142 s, 5 rounds | 182 s, 4 rounds | yes |

The trunk is 42.7 fF lighter than the last one and 0.4 fF lighter than the
stock tree's, but still 33.8 fF over the bar. The KLayout deck was not run
on this top.

## Trunk per clock

As the engine drew it (the mux tree counts under both clocks):

| clock | M7 | M8 | stubs M2 / M3 | buffers | capacitance | trunk latency, slow | trunk latency, fast |
|---|---|---|---|---|---|---|---|
| clk_noc | 1,099.8 um | 1,592.7 um | 44.1 / 34.6 um | 54 | 314.8 fF | 434.5 to 502.3 ps | 239.4 to 282.3 ps |
| clk_spm | 240.0 um | 520.3 um | 8.7 / 4.9 um | 9 | 82.9 fF | 312.0 to 316.1 ps | 177.5 to 180.8 ps |
| both clocks, baseline | 1,094.4 um | 610.2 um | M2 to M6 861.4 um | 56 and the mux | 342.0 fF | | |

The network clock's tree holds 2,692 um of M7 and M8 against 3,156 um
before, and its routers are reached 100 to 120 ps earlier at slow. The mux
tree is unchanged in kind and still draws most of the scratchpad clock's
760 um.

## Growth from the tool's last timer pass to the routed chip

| clock | mode | corner | pins | lowest growth | highest growth | growth of the spread |
|---|---|---|---|---|---|---|
| clk_noc | func | slow | 12 | +0.27 (`u_router_2_1/clk`) | +1.36 (`u_router_1_1/clk`) | 1.09 ps |
| clk_noc | func | fast | 12 | +0.15 (`u_router_1_2/clk`) | +0.78 (`u_router_1_1/clk`) | 0.63 ps |
| clk_noc | sync | slow | 16 | +0.27 (`u_router_2_1/clk`) | +1.52 (`u_spm_3/clk_core`) | 1.25 ps |
| clk_noc | sync | fast | 16 | +0.15 (`u_router_1_2/clk`) | +0.78 (`u_spm_3/clk_core`) | 0.63 ps |
| clk_spm | func | slow | 4 | +0.51 (`u_spm_2/clk_core`) | +0.77 (`u_spm_3/clk_core`) | 0.26 ps |
| clk_spm | func | fast | 4 | +0.27 (`u_spm_2/clk_core`) | +0.43 (`u_spm_3/clk_core`) | 0.16 ps |

Every growth is within the budget's 3 ps. The placement picture of the
routed trunk is `latency_second.png`.

## Not run or not met

- Trunk capacitance misses its bar by 33.8 fF.
- The loop stops 0.4 ps over its 4 ps stop, so the tool exits 4.
- The KLayout deck and IR drop were not run on this top.
- The first arrangement keeps its old candidate (the latency-first one is not
  kept there), so its figures are those of `settled_loop.md`.
