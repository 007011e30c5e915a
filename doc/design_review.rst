=============
Design review
=============

The plan of the tool and the test chip was reviewed before any design work,
by working concrete cases through it and recomputing its budgets. Every fault
below was shown with a failing case, and the plan was fixed for each unless
the table gives the reason for no change. No
requirement was eased. R1 to R12 came from the first round. R13 to R15 came
from a second reading of the fixed plan, in which the cases were worked by
hand and nothing was run. R16 to R20 came from the review of the shared-tree
plan, and R21 to R26 from the review of the candidate trunks.

Severity is high where the fault breaks a bar or lets a check pass falsely,
medium where it costs a share of a budget, and low where it only dilutes a
figure. In the last column, "open" means that the test or run is not in the
repository yet, and "not built yet" that neither the fix nor its test is.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Balancing assumed that a stage adds twice as much delay at SS as at FF
       and a detour the same at both. From the RVT tables a ``BUFx8`` stage
       is 1.78x, and a 40 um M7 detour behind it adds 12.0 ps at SS and 6.5 ps
       at FF (1.85x). With a far router at 330/200 ps (SS/FF) and a
       ``clk_core`` pin at 345/185 ps in sync, no pair of per-branch targets
       can be reached and the loop diverges.
     - The targets of all pins of a clock in every mode are chosen together,
       as a small linear program over each branch's reachable range. Knob
       sensitivities come from Liberty and the insertion tables and are
       measured again in the closed loop. Detours sit behind the longest wire,
       and the topology keeps branches alike.
     - engine test ``r1_far_and_mux`` (``tests/cases/far_and_mux.problem``:
       the engine exits 4 and names both pins and the merge that cannot reach
       both corners); unit tests ``spec_*`` of ``balanceMerge``;
       first-arrangement spreads at both corners in ``runs/release_1.0.md``
   * - R2
     - high
     - ``setRC.tcl`` and the technology LEF give no RC for M8 and M9. A 150 um
       M8 run (1.27 kOhm, 23 to 26 fF) is taken as ideal, so the engine picks
       a small driver and misses by about 37 ps at SS with 69 ps slew at the
       pin.
     - Every flow and tool session sets M8 and M9 from the extraction rules
       (``flow/common/rc.tcl``). The engine's layer RC comes from the same
       rules and is checked against OpenRCX on a routed trunk.
     - ``flow/common/rc.tcl`` sets the RC for every session. The front end
       derives the engine's C per um from the rules for each reserved track's
       own neighbours, and ``make rc-test`` compares it with OpenRCX on a
       generated pattern (R within 1%, C within 3%; ``runs/loop_extraction.md``)
   * - R3
     - medium
     - The skew budget added per-pin residuals as if they were spreads. Pins
       at +4 and -4 ps passed the loop with an 8 ps spread, and with routed
       errors of opposite sign the spread reached 14 to 16 ps.
     - Budget and stop test are spreads per clock, mode and corner (4 ps loop,
       3 ps routed growth, 3 ps margin). The growth is measured on the reduced
       arrangement first.
     - the engine checker's 4 ps spread rule (``solve_*`` tests in
       ``make engine-test``); predicted and routed spreads in
       ``runs/dome_reduced.md`` (growth 1.4 ps) and ``runs/dome_first.md``
       (growth 8.0 and 5.9 ps, over the 3 ps line)
   * - R4
     - medium
     - ASAP7 has no MUX2. The ``AO22x2`` stand-in reaches 88 ps output slew at
       11.5 fF at SS, so a 60 to 100 um M7 segment after it breaks the 60 ps
       limit. Its rise and fall arcs differ by about 5 ps and its A and B arcs
       by 1.4 ps.
     - The mux is an ``AO22x2`` with an inverted select. The tool places a
       repeater at its output and models the pair per mode. The rising edge is
       balanced and measured, the falling edge reported.
     - engine tests ``r4_mux_repeater`` and ``solve_two_clocks_mux``;
       first-arrangement slew figures in ``runs/dome_first.md`` (the mux
       input within the limit in the last run; two buffer inputs at 60.2 and
       60.4 ps)
   * - R5
     - medium
     - Branches under one driver are coupled. Moving a re-hardened router's
       port 30 um adds about 4.4 fF to a shared ``BUFx8`` and shifts each
       sibling by about 6.6 ps at SS and 2.4 ps at FF, more than the loop's
       share.
     - Every round of the closed loop times all pins again. In the incremental
       mode a rebuilt branch keeps its load on the shared driver or gets an
       isolating buffer, and kept sinks are timed again before they are
       declared kept.
     - engine tests ``r5_moved_port``, ``r5_heavier_pin``,
       ``r5_sibling_correction`` and ``solve_shared_driver_*``;
       incremental test ``incremental_r5_moved_port`` (a listed miss: the
       moved port joins the shared driver's net and every base cell stays,
       but the kept siblings move 2.6 ps at SS, over the 1 ps the test
       allows)
   * - R6
     - high
     - ``write_timing_model`` writes scalar clock-tree-path arcs with the
       earliest and the latest sink. A router whose own tree spans 100 to
       115 ps shows 15 ps of skew behind a perfect trunk, and the slew
       dependence is lost (a partition root goes from 37 ps at 20 ps input
       slew to 53 ps at 80 ps).
     - The views stage rewrites both arcs as the mean, tabulated over input
       transition from 10 to 80 ps, and declares every partition clock pin a
       clock pin. The tool rejects models whose two arcs differ.
     - engine test ``r6_unequal_arcs``; ``make measure-selftest``
       (``skew-unequal-arcs``, ``skew-no-arc``); model check
       ``flow/partition/model_check.tcl`` in ``make partition-test``, which
       needs built views
   * - R7
     - high
     - After the netlist drop the router is 15 ps slower at SS and 6 ps at FF.
       Keeping every net whose sinks still meet leaves only the router
       branches free, and the farthest router has no delay to remove. No stage
       built the database the incremental mode needs, and the old change list
       refused the new start database.
     - The trunk above the branch points is kept and the changed branches
       rebuilt. Where the changed sinks cannot reach the old targets, the
       targets move and delay is added once at the root of each unchanged
       subtree. A flow stage replays the old change list, checked per view,
       on the new start database.
     - incremental test ``incremental_r7_slower_partition`` (passing); the
       netlist-drop runs with their lists of changed nets
       (``runs/drop_reduced.md``, ``runs/drop_second.md``)
   * - R8
     - high
     - ORFS bloats every occupied layer of an abstract, so an M7 or M8
       keep-out over the SRAMs becomes an obstruction over the whole
       partition and no reserved track reaches any clock pin.
     - The views stage keeps the bloated M1 to M6 and draws M7 and M8 over the
       SRAM footprints and halos only. A check confirms that a reserved track
       reaches every clock pin of each master in N, MX and MY.
     - ``make partition-test`` (``reach-unprocessed`` fails on the raw
       abstract, ``reach-processed`` passes); engine test
       ``reject_unreachable_pin``
   * - R9
     - high
     - ``report_clock_latency`` visits only register clock pins. ``clk_core``
       launches no output of the model, so func shows no scratchpad pins and
       sync shows 9 of 12, missing exactly the three behind the mux.
     - Each traced sink's latency is its propagated arrival plus its
       clock-tree-path delay at its slew, and the measurement fails unless it
       finds the expected pin count.
     - ``make measure-selftest`` (``skew-missing-pin``,
       ``skew-wrong-arrangement``)
   * - R10
     - medium
     - Capacitance recovery ran after the closed loop, so the written tree was
       never timed. Dropping a 40 um detour from a tuned branch moves its pin
       about 17 ps early.
     - Recovery runs inside the loop, and the run ends on a timer pass whose
       figures are the ones reported.
     - engine tests ``r10_correction_rounds`` and ``r5_sibling_correction``;
       the tool's report is written from its last timer pass
       (``frontend/tests/run``)
   * - R11
     - medium
     - The stock post-tree repair times clock nets from placement estimates. A
       router balanced with 24 ps of detour at FF looks 24 ps early, so links
       get needless hold buffers and others false hold credit, and
       ``detailed_placement`` may move unfixed trunk buffers off their via
       stacks.
     - In the dome path the trunk buffers are FIXED and the trunk nets
       dont-touch, annotated with the engine's parasitics before repair.
     - the dome path's repair log (a line per SPEF read, and a failure if
       ``repair_timing`` moves a partition clock pin); flat partition-to-partition
       hold against the baseline in ``runs/release_1.0.md``
   * - R12
     - low
     - The trunk capacitance added the partition clock pins, whose model
       capacitance includes internal wire, and so diluted the 10% margin.
     - Trunk capacitance counts trunk wiring and the input pins of trunk
       buffers and the mux only.
     - ``flow/measure/capacitance.tcl``, ``make measure-selftest``
       (``capacitance-good``)

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R13
     - high
     - Only the clock-tree-path arcs follow clock slew. The setup, hold and
       clock-to-output arcs from ``write_timing_model`` hold the partition's
       internal clock latency at the one slew the model was written with. A
       receiving router with 30 ps insertion at that slew and 38 ps at its
       real 50 ps gets its pin 8 ps early from the tool, so its flops clock on
       time, but the hold check still assumes 30 ps inside. It reports 8 ps
       too much hold slack, and a real 5 ps violation shows as +3 ps. The
       baseline uses the same models, so the comparison cannot catch it. As a
       launcher the same router is optimistic for setup by the same amount.
       The partition models are
       written at a 40 ps clock slew, and at 0.27 ps of insertion per ps of
       slew (the R6 root, 37 to 53 ps over 20 to 80 ps) a pin at the 60 ps
       limit is 5.3 ps optimistic at SS.
     - Inter-partition setup and hold are signed off flat, with each
       partition's netlist and SPEF. The views stage tabulates the check and
       clock-to-output arcs over the same clock slews, and the post-tree repair
       of both paths uses those models.
     - flat timing inside ``make measure`` for both paths, judged by
       ``compare`` (``make flat-selftest``); model arcs over clock slew checked
       by ``make partition-test``; ``runs/flat_timing.md``
   * - R14
     - high
     - After re-hardening, the new start database places top cells and
       repairs data paths before the old trunk exists. A new link repeater
       can take an old trunk buffer's site, and a kept M7 wire can cross the
       re-hardened router's moved SRAM keep-out. The replay then leaves an
       overlap or a wire through an obstruction.
     - The old trunk's buffer sites and tracks are blocked before the new top
       cells are placed. On replay every kept buffer, wire and via is checked
       against the placed cells, the new abstracts and the blockages, and each
       blocked segment is released and rebuilt.
     - replay tests with a cell planted on a kept buffer site and a routing
       obstruction on a kept wire (``replay_planted_cell``,
       ``replay_obstructed_wire``); the reduced drop, whose router moved
       its SRAM keep-outs and whose kept wires crossed none
       (``runs/drop_reduced.md``); incremental tests
       ``incremental_r20_blockage_under_wire``,
       ``incremental_r20_obstructed_wire_record`` and
       ``incremental_r20_site_taken_record`` and
       ``incremental_r14_site_taken`` (passing); the second arrangement's drop
       (``runs/drop_second.md``)
   * - R15
     - high
     - The extracted top holds only abstracts, with one bloated M6
       obstruction and no M6 wires over each partition. The default
       extraction (version 1.0) adds no instance shapes and sees nothing
       under the trunk, and version 2.0 with over-cell context sees a full M6
       plane. Neither is the real metal. Over a 60 um crossing (0.75 kOhm) the
       rules put 0.8 to 2.7 fF between a full plane and M5 or nothing below,
       depending on the neighbours, which behind 2 kOhm at SS moves the
       arrival by 1.9 to 6.4 ps, as much as the whole growth share or more.
       The stand-in trunk of ``runs/trunk_wiring.md`` extracted at about half
       the layer figure, with nothing seen under it.
     - Each partition's routed M5 and M6 are drawn as grounded special wires
       on a scratch copy of the routed top, transformed by the instance's
       orientation, before OpenRCX runs. The abstract is not changed. Skew,
       slew and capacitance of both paths are measured from that extraction.
     - ``make extract-test`` (a wire over a probe tile gains 0.358 fF in N, MX
       and MY, a broken mirror is caught); ``runs/partition_metal.md`` (pin
       latency up by 0.4 to 3.2 ps at SS on the first baseline, spread growth
       at most 1.5 ps)

Review of the shared-tree plan
==============================

The plan was revised after the first full-size run on the first arrangement,
whose private branch per sink gave 12.41 ps of skew at slow and a 335.7 fF
trunk against a bar of 211.9 fF. The revision builds one shared tree per clock
source, times the loop on OpenRCX extraction of the drawn trunk, takes setup
and hold from flat timing and puts the partitions' M5 and M6 under the trunk
in the extraction. It was read again by working cases through it, and these
findings continue the numbering.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R16
     - high
     - Knobs set only on the faster child cannot balance both corners. One
       router pair behind two stages has 40/22.2 ps (SS/FF, ratio 1.8), the
       other behind a 200 um M7 run 40/26.7 ps (ratio 1.5). The first then
       needs 4.5 ps at FF and none at SS, which no knob gives. The best single
       detour leaves 2.6 ps, and two such merges of opposite sign leave
       5.2 ps, over the loop's 4 ps stop.
     - Knobs are set on either child at each merge, a low-ratio detour on one
       side with stages on the other, even where that delays the slower
       child. Buffering keeps sibling cell and wire content alike.
     - unit test ``spec_review_case`` (both corners within 1 ps) and five more
       ``spec_*`` tests; first-arrangement spreads in ``runs/release_1.0.md``
       and, with a new route and a resized repeater as one low-ratio knob,
       in ``runs/balance_knobs.md``
   * - R17
     - medium
     - The dome path's repair read the engine's RC, which the loop no longer
       trusts, so a residual of about 5 ps that the loop removed came back in
       the repair's view. The models' hold and clock-to-output arcs ignore
       clock slew, so a pin behind a 54 ps detoured branch looks about 9 ps
       better for hold than it is.
     - Repair reads the SPEF of the tool's last timer pass again after every
       parasitics estimate. The models' check and clock-to-output arcs are
       tabulated over clock slew, and the bars' setup and hold are timed flat.
     - the dome path's repair log; ``make partition-test`` (arcs at 20 and
       70 ps against the netlist); flat setup and hold in ``make measure``
   * - R18
     - medium
     - Growth from predicted to routed was checked per pin against a 3 ps
       line. Pins at 0 and 4.0 ps moved by -2.9 and +2.9 ps pass that check
       with a 9.8 ps spread, and a uniform 3.5 ps shift flags every pin with
       no change of spread.
     - Growth per clock, mode and corner is the largest per-pin growth less
       the smallest, explained wherever it passes 3 ps.
     - ``growth.txt`` of every dome-path measurement
       (``flow/measure/growth.tcl``); the tables of ``runs/release_1.0.md``;
       the trace of the release's 9.2 ps and its fixes in
       ``runs/growth_trace.md``
   * - R19
     - medium
     - The budget used 0.15 fF/um for repeater spacing and 0.09 fF/um for the
       capacitance estimate. At 0.15 fF/um, 1,500 um of trunk with its pins
       is 245 fF against the 211.9 fF bar.
     - One figure from OpenRCX on the routed trunks (0.093 fF/um on M7,
       0.083 on M8) serves both. The bar is lost near 1,900 um of wire. The
       estimate is redone once the partitions' M5 and M6 are in the
       extraction.
     - ``make rc-test``; wire length per layer and capacitance against the bar
       in ``runs/release_1.0.md``, and against the baseline's routed clock
       wiring in ``runs/balance_knobs.md``
   * - R20
     - high
     - After the netlist drop the rebuilt start database reruns top placement
       and repair, so a repeater can take a kept trunk buffer's site. A
       whole-top checksum refuses the entire change list and rebuilds the
       scratchpad branches that met. Without it, a FIXED buffer lands on an
       occupied site and legalization moves it off its via stack.
     - The new start database is built with the old trunk's sites and tracks
       blocked. Checksums are kept per partition view and for the trunk's own
       inputs. Replay checks each kept site and wire, releases only blocked
       branches and reports them (specification, Incremental mode).
     - replay tests with a cell planted on a kept site
       (``replay_planted_cell``, ``replay_mux_site_taken``); the reduced
       drop run (``runs/drop_reduced.md``); the second arrangement's drop
       (``runs/drop_second.md``: 30 cells and nets released with the router
       pins, the clock mux put back on its site)

Review of the candidate trunks
==============================

The engine was changed to build, in every round, one candidate trunk under
each of three rule sets and keep one (specification, Algorithm). A fourth
set, pairing by wire with one spare stage site, was added after this review
and changes none of its findings. The change
was read by working the small test problems through it, with a stand-in timer
for the closed loop, a build with the thread checker, tighter memory limits
and moved pins. These findings continue the numbering.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R21
     - high
     - The first version kept whichever candidate was best in every round.
       With a stand-in timer whose error is fixed per topology, the loop on
       ``two_clocks_mux`` changed sets four times in eight rounds and reached
       22.08 ps, against 8.26 to 14.58 ps for any one set alone. Anchors
       measured on one trunk corrected another, and a change of topology was
       taken for a knob's sensitivity (gains of 0.54 to 1.51 where 1 was
       right).
     - A later round keeps the previous round's set unless that set misses
       the planned slew or the stop spread and another set meets both. After
       a change, every anchor is written again with the new trunk's model
       latency and corrected prediction, so no gain moves across it.
     - engine tests ``retune_zero_residual`` and ``rebuild_rounds_left``,
       since later rounds keep the trunk and only a rebuild changes the set
       and restarts the anchors; the rule set of every round in the first
       arrangement's run record
   * - R22
     - medium
     - Three candidates take 4.5 to 5.9 times the CPU time of one, and a
       round's wall time follows the slowest set (``crowded_grid`` 43.1
       against 21.7 s), which could take the tool past its 20 minute aim on
       the first arrangement.
     - The candidates run in threads of their own. The thread count stays at
       three, because the three sets need no more, and a machine with fewer
       cores only runs them in turn.
     - tool run time in the first arrangement's run record
   * - R23
     - medium
     - A candidate 0.06 ps over the planned slew loses to any within it. On
       ``low_group`` the trunk paired by delay (3.51 ps, 168.5 fF, 54.06 ps)
       loses to the one paired by wire (1.33 ps, 179.6 fF, 35 buffers).
     - No change. The plan sets 54 ps for every trunk input so that routing
       and extraction keep it under the 60 ps limit, and the engine takes it
       as a bound, not as a cost. The capacitance that the order costs on
       ``low_group`` is recorded with its test. Later, a candidate within the
       10 ps skew bar was put ahead of the slew test, after a rebuild on the
       second arrangement kept a 174.9 ps trunk within the planned slew
       (``runs/settled_loop.md``).
     - engine test ``candidate_selection_order``; ``shared_delay_stages``,
       which passes since the fourth candidate
   * - R24
     - medium
     - Pairing by wire departs from the plan's topology step, in which sinks
       that need the same delay pair first and share one chain of stages. On
       ``low_group`` the trunk paired by wire splits the three low sinks.
     - Pairing by delay stays as two of the sets, and the specification
       says which one a trunk was built under. The test of the shared chain
       stays in.
     - ``shared_delay_stages`` (a listed miss with three candidates, passing
       with four); flat hold on the first arrangement against the baseline,
       met in ``runs/candidate_trunks.md``
   * - R25
     - low
     - A thread that cannot start ended the engine with an abort and no
       message (``small_good`` with 600 MB stacks in 1.5 GB, exit 134).
     - A candidate whose thread cannot start is built in the calling thread,
       and the log says so.
     - engine test ``thread_start_failure`` (same solution as without the
       limit)
   * - R26
     - low
     - Moving one pin of ``low_group`` by one or two M7 pitches changed the
       kept set in three runs of four, and 4 or 5 of 35 buffers kept their
       site and cell.
     - An incremental run builds its branches under the kept trunk's rule set
       and builds no other candidate (specification, Incremental mode).
     - incremental test ``incremental_r26_rule_kept`` (passing)

Review of the second-release plan
=================================

The plan was revised for the second release: the tool places the clock mux,
later rounds of the closed loop retune the kept tree, the second arrangement
is added, and the router's netlist drop gets its own flow and baseline. One
reviewer who had no part in the revision read the requirements and the
revised plan and worked cases through it. These findings continue the
numbering.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R27
     - high
     - A router version with a die 4 um wider moves column k by 4k um and
       scratchpad k by 4k + 2 um, so ``u_spm_1`` to ``u_spm_3`` move past
       their 6 um clock bars while their view checksums stay the same. Their
       kept via stacks then land in the M6 obstruction beside the pins. The
       error list also stopped every replay whose view checksums differ,
       which is every drop.
     - The router's footprint and data pins stay as the top budgets them. The
       change list keeps one checksum for the trunk's own inputs (die, row
       and track grid, each instance's master, origin and orientation,
       reserved tracks, buffer masters, corner libraries), whose change stops
       the replay, and one per partition view, whose change releases that
       view's sinks.
     - replay tests with a moved partition (``replay_trunk_inputs``, stops)
       and with a changed partition view (``replay_changed_view``, releases
       only its branches); the second router version keeps the first's
       footprint and data pins (``runs/router_v2.md``), and so does the
       reduced one (``make drop-pins ARR=reduced_drop``)
   * - R28
     - medium
     - Retuning rounds still ran capacitance recovery with topology
       refinement, which can reconnect a sibling subtree after a round adds a
       detour, so the next round reads its residuals against another tree.
       Dropping a detour at a merge that met moves its pins by about 17 ps.
     - A round after the first keeps the previous round's tree (topology,
       merge points, buffer sites and every merge's knobs, carried in the
       solution's ``knob`` records) and retunes only the merges whose sides
       miss. A retuned setting is kept only when the tree's spread improves,
       so delay comes off only at retuned merges. The engine has no separate
       topology refinement.
     - engine tests ``retune_zero_residual``, ``retune_missing_merges`` and
       ``previous_solution_checks`` (passing) and
       ``loop_settles_two_clocks_mux`` (a listed miss: buffer names follow
       tree order, so a retuned merge renames the repeaters after it); every
       round's spread in ``runs/settled_loop.md``
   * - R29
     - medium
     - The stall stop discarded every rebuild. A new tree's first pass on the
       first arrangement was always worse than the best retuned round (9.80 to
       15.7 ps against 6.19 to 7.73 ps), so with rounds of 7.5, 7.8 (rebuild
       asked) and 12 ps the loop stopped and 7.5 ps stood.
     - A rebuild is taken only where no retune of the kept tree can meet and
       at least two rounds remain, and it starts the stall count again. The
       loop stops after two rounds without a better spread. A rebuilt tree is
       retuned for two rounds before it may be rebuilt again, since without
       that every round with two rounds left rebuilt the tree on the full
       arrangements.
     - engine test ``rebuild_rounds_left`` and front-end tests ``stall_stop``
       and ``frontend_stall_stop`` (passing); ``loop_rebuild_after_stall`` (a
       listed miss: the renaming above, and the rebuilt tree does not meet);
       the rounds of ``runs/settled_loop.md``
   * - R30
     - medium
     - With one router master all eight router pins change, so the routers'
       shared padding chain (about 55 ps at SS) lies above the rebuilt
       branches and was kept. With a router 15/6 ps slower, the targets moved
       and 15/6 ps was added at the root of each unchanged subtree, about
       10 fF and 15 ps more latency, where one stage less in the kept chain
       would have met.
     - A chain or detour whose sinks have all changed belongs to the changed
       branches. Targets move only when no delay can be removed anywhere on
       the changed sinks' paths.
     - incremental test ``incremental_r30_shared_padding`` (a listed miss:
       no target moves and the spread is 1.8 ps, but the tiles' trunk part
       falls 11.5 to 12.9 ps where the test asks 14 ps); the drop runs'
       trunk capacitance and latency (``runs/drop_second.md``)
   * - R31
     - medium
     - The post-drop start database was placed around the old trunk's
       reservations, so it, its baseline and the capacitance bar depended on
       the engine that drew the old trunk and could not be frozen before the
       tool was judged.
     - The post-drop start database and its baseline are built by the stock
       flow alone from the new views, as the arrangement ``second_drop``, and
       frozen before the tool runs. The replay releases any kept site or wire
       that is taken.
     - ``make drop``, which freezes the post-drop start database, baseline
       and rerun before the tool runs; the reduced drop's records
       (``runs/drop_reduced.md``); replay tests with a cell planted on a kept
       site and with the mux placed a site away (``replay_planted_cell``,
       ``replay_mux_moved``); the second arrangement's drop, whose start
       database and baseline a fresh clone rebuilt identically
       (``runs/drop_second.md``, ``runs/release_2.0.md``)
