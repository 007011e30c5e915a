=========
Test plan
=========

We test the engine and the front end as black boxes, from the file formats
and options in the user guide. Every engine test is a synthetic problem in
``tests/cases/`` that names no block of the test chip. The engine solves it,
and a checker (``tests/engine/solution.tcl``) reads the problem and the
solution and applies the rules below. The partition models in
``tests/cases/models/`` are small Liberty files of our own with tabulated
clock-tree-path arcs. The ASAP7 cell libraries are named through
``@FLOW_HOME@`` and filled in at run time, so no platform file is copied.

``tests/engine/make_cases.tcl`` writes the problems, the models, the
front-end DEF files and a copy of the stand-in partition's LEF under a second
name. It is run by hand after a case changes, and its output is committed.

Running the tests
=================

=================== ============================================================
target              what it runs
=================== ============================================================
``engine-unit``     the engine's unit tests, among them the merge tests below,
                    through ``tests/ctest_listed`` with the tests named in
                    ``ENGINE_UNIT_MISSES``
``engine-test``     engine and front-end tests (builds the engine first)
``frontend-test``   front-end tests only
``test-selftest``   the checker on a hand-drawn solution and broken copies of
                    it, and the runner on a stand-in engine
``listed-selftest`` ``tests/ctest_listed`` on stand-in tests, with a bug
                    planted beside the known miss
``faults``          the planted faults of ``tests/faults/table.tsv``
``sdc-check``       the top SDC on the start netlist of ``ARR``, in both modes
                    at both corners
=================== ============================================================

The runner (``tests/engine/run.sh``) prints one line per test and closes with
``N passed, N failed``. A test listed in ``tests/known_misses.txt`` is
reported as ``MISS`` and not counted. The run fails on any other failure, and
also on a listed test that passes, so the list has to be kept true. A missing
engine, tool or platform, a crash and a time-out (300 s per engine call) are
failures. Scratch files go to ``build/tests/``. With
``DOME_TEST_STOP_ON_FAIL`` set, the runner stops at the first unlisted
failure, which the planted-fault runner uses to save time.

What the checker requires
=========================

A solution is legal when all of the following hold.

* Every sink and every mux input is loaded by exactly one net, and every net
  has a known driver. Existing nets keep their names.
* Walking up from each sink through buffers and the mux reaches the source
  port of the clock that its ``reach`` record names, through the mux exactly
  when the record says so.
* Every M7 and M8 wire lies on a reserved track, within its extent, and off
  every blockage of its layer. Every via stack is contiguous and tops out on a
  reserved track, or is pin access rising into a stub. Wires below M7 are
  stubs of at most 2 um, and a net has no more stub length than 2 um per via
  stack that goes below M7. Nothing is drawn on M9.
* Each net's wires, vias and pins form one connected piece that holds the
  driver and every load, and no two nets touch.
* Buffers are listed masters on free sites, on the site grid, in the row's
  orientation, and do not overlap.
* Every sink has a prediction for every mode that reaches it and every
  corner. Predicted slew is at most the problem's ``limit slew`` (60 ps), and
  the spread of predicted latency per clock, mode and corner is at most 4 ps.
* The summary's buffer count equals the cells placed, and its wire
  capacitance equals the drawn wire length times the layer records' C within
  0.5 fF plus 1 %. The SPEF holds every trunk net, with grounded capacitance
  within 0.5 fF plus 2 % of its drawn wires.

A solution written with exit status 4 is judged by the same rules except the
4 ps spread. Each clock, mode and corner over it must instead have ``miss``
records for at least its earliest and its latest pin, because both lie more
than half the spread from the middle. Every ``miss`` names a sink, a mode that
reaches it, a corner, a numeric deviation and a reason of at least one word,
and the engine log has a line that gives the same pin, mode and corner in a
row followed by more text. A solution written with exit status 0 has no
``miss`` record.

The per-clock ``trunk`` records are checked against the drawn trunk of the
clock, that is every net and cell reached from its port, through a mux only
where the clock enters it:

* ``length`` per layer equals the drawn centreline length within 0.05 um plus
  0.1 %, and every layer with wire has a record,
* ``buffers`` equals the cells on that trunk,
* ``cap`` equals the drawn wire times the layer records' C plus the input pin
  capacitance of those cells and of the mux inputs the clock enters, from the
  first corner's Liberty files, within 0.1 fF plus 0.2 %, which is less than
  one buffer input pin on the test cases,
* ``latency`` gives, per mode and corner, the least and the greatest trunk
  latency of the clock's sinks, which the checker computes as the predicted
  latency less the sink's insertion at its predicted slew (0.05 ps).

Every planned slew at a trunk input, which is a sink pin, a trunk buffer input
or a mux input, must be at most 54 ps at every corner. That leaves 6 ps of the
60 ps limit for extraction and routing. The ``predict`` records give the slew
at the sinks, and the ``inslew`` records (pin, mode, corner, ps) give it at
the buffer and mux inputs. The check fails on a solution that has none.

Engine tests
============

=============================== =========================================================== ================ ===========
test                            what it shows                                               covers           status
=============================== =========================================================== ================ ===========
``check_good_problems``         ``check`` accepts every good problem (exit 0)               format           passing
``solve_small_good``            legal, balanced trunk for two sinks on one clock            R3, format       passing
``solve_two_clocks_mux``        two clocks, a mux, two modes, N, MX and MY placements       R4, R9           passing
``solve_three_clocks``          three clocks without a mux                                  synthetic        passing
``solve_mixed_sizes``           partitions of three sizes and insertion delays              synthetic        passing
``solve_cut_tracks``            tracks cut by a channel routing blockage and power stacks   R8               passing
``solve_one_direction``         a pin reachable only from below along M7                    R8               passing
``solve_shared_driver_*``       the three R5 floorplans, each legal and balanced            R5               passing
``solve_crowded_grid``          sixteen small partitions in a 4 x 4 grid with 10 um         synthetic        listed miss
                                channels, legal and balanced
``crowded_detours``             the same grid with every rule but the 4 ps spread, so       synthetic        passing
                                detours that compete for one free track must not short
``unused_via_rule``             raising the M8 to M9 via resistance a hundredfold leaves    RC model         passing
                                the exit status, solution and SPEF of ``small_good`` and
                                ``two_clocks_mux`` unchanged, because no trunk via uses it
``r1_far_and_mux``              far pin at about 330/200 ps against a pin behind the mux    R1               passing
                                at 345/185 ps in sync: balanced at both corners (exit 0),
                                or exit 4 with a legal solution whose ``miss`` records
                                and log name the pins and a reason
``missed_target_report``        ``out_of_reach``: a sink 520 ps later at SS and 60 ps       R1, R16          passing
                                later at FF than its sibling. Exit 4, a legal solution
                                and SPEF, ``miss`` records and log lines for the pins
``shared_delay_stages``         ``low_group``: three sinks with 65 ps (SS) less insertion   R16, R19,        passing
                                than six others. Exit 0 and legal, every delay stage on a
                                low sink's path serves all three (or the log names the      R24
                                private branch), at most 20 trunk buffers
``trunk_input_slew``            every case that solves: planned slew at every sink, trunk   R4, R19          passing
                                buffer and mux input at most 54 ps
``clock_summary_records``       every case that solves: the ``trunk`` records agree with    R12, R19         passing
                                the drawn trunk
``r4_mux_repeater``             the mux output drives one repeater within 10 um over at     R4               passing
                                most 5 fF of wire, and both modes are balanced or their
                                pins that miss are named
``r5_moved_port``               a sibling's port moved 30 um: a sink whose path changed     R5               passing
                                must get a new prediction, one whose path is the same
                                must keep it (0.05 ps)
``r5_heavier_pin``              as above, with the sibling's pin at 24 fF                   R5               passing
``r5_sibling_correction``       both siblings measured 6.6/2.4 ps late: the next round,     R5, R10          passing
                                with two rounds left, says round 1, reacts (the kept tree
                                cannot meet, so it rebuilds) and is balanced
``r6_unequal_arcs``             unequal min and max clock-tree-path arcs: exit 2            R6               passing
``reject_*``                    no insertion arc, a missing corner, an unreachable pin,     bad input        passing
                                version 2, ns units, a short record, an unknown record,
                                a bad number, an unknown layer, a missing problem file, a
                                correction without its previous solution: exit 2, a
                                ``dome-engine: error:`` message, nothing written
``r10_correction_rounds``       a round with a correction is legal and says round 1, the    R10              passing
                                same correction gives the same exit status and file, and a
                                zero-residual round that keeps the trunk keeps its
                                predictions
``determinism``                 the same problem gives the same exit status, solution and   R10              passing
                                SPEF
``solution_format``             only the documented records, summary with its keywords      format           passing
``reject_short_records``        each record kind of ``small_good`` with its last field      bad input        passing
                                cut off is refused (exit 2)
``reject_bad_model_tables``     ``small_good`` with a partition model whose time unit is    bad input        passing
                                0 ps, and with one whose insertion table has an empty
                                index or no index list: exit 2, a message, nothing
                                written
``internal_error_status``       ``small_good`` with 4,000 more tracks on each reserved      exit status      passing
                                layer, run in a 1.5 GB address space: exit 1, a
                                ``dome-engine: error: internal:`` message, nothing written
``candidate_rule_records``      five cases: one ``rule`` record naming a set of the         R21              passing
                                specification's table, a log line for each of the three
                                candidates and one kept line for the same set, and in
                                round 0 the kept candidate's figures equal the solution's
``candidate_selection_order``   every case that solves: the kept candidate is the one the   R23              passing
                                selection order picks from the three logged candidates
``retune_zero_residual``        ``two_clocks_mux``, ``shared_driver_a`` and                 R28              passing
                                ``far_and_mux``: two rounds whose correction equals the
                                previous predictions say ``retune 0`` and write the
                                previous solution and SPEF again but for the ``round``,
                                ``anchor`` and ``retune`` records, also after a round
                                that retuned
``retune_missing_merges``       ``two_clocks_mux`` with both memory pins behind the mux     R28              passing
                                2.5/0.8 ps early: every merge whose ``knob`` records
                                change was logged as retuned with a residual over
                                0.5 ps, no merge within it was searched, some merges stay
                                as they were, and ``retune`` counts at least the changed
                                ones
``rebuild_rounds_left``         ``two_clocks_mux`` with ``u_core_1_1`` 10/2 ps late: with   R28, R29         passing
                                no ``--rounds-left`` and with 1 the log says ``rebuild
                                refused`` with that count and the solution has a
                                ``retune`` record; with 2 the log's ``rebuild in round
                                1 at the merge at X Y [..] [..]: reason`` matches the
                                ``rebuild`` record, five candidates are logged, and a
                                zero-residual round after it keeps the trunk and every
                                gain
``previous_solution_checks``    ``shared_driver_a``: a previous solution relabelled with    R28              passing
                                another rule set, one ``knob`` record left out, a
                                ``predict`` moved by 1 ps, or a ``rule`` record of three
                                or five fields is refused (exit 2, a message, nothing
                                written), and so are ``--rounds-left`` values -1, two and
                                1.5
``thread_start_failure``        ``small_good`` with 600 MB stacks in a 1.5 GB address       R25              passing
                                space: the candidate whose thread cannot start is built in
                                turn, exit 0 and the same solution
=============================== =========================================================== ================ ===========

The ``solve_*`` tests, ``shared_delay_stages`` and ``r5_sibling_correction``
judge the 4 ps spread, so they need exit 0. The other tests that solve a good
case judge something else, such as a via rule, the mux repeater, the
correction rounds or repeatability. They go on after exit 4 when the engine
has written its solution and SPEF and the solution holds ``miss`` records, and
where they ask for a legal solution they then apply the rules for exit 4
given above. Any other exit status, a missing solution or exit 4 without a
``miss`` record fails them. The engine's end-to-end tests
(``engine/tests/end_to_end.sh``, run by ``engine-unit``) follow the same rule
in ``small`` and ``grid12``, while ``closed_loop``, ``sibling`` and
``mux_modes`` judge the spread and need exit 0.

In ``far_and_mux`` the insertion tables are set so that an unbalanced
three-buffer trunk (about 163/99 ps to the far pin and 120/74 ps to the pin
behind the mux) puts the pins at the R1 figures. The later pin at SS is then
the earlier one at FF, which no single knob can fix.

Shared trees and missed targets
-------------------------------

``low_group`` has six partitions of one master (180/100 ps insertion at
SS/FF) in two rows over a row of three with 115/64 ps, 65 ps less at SS and
36 ps less at FF, which is the ratio of a delay stage. The clock port sits in
the channel at the south edge. A shared tree gives the three low sinks their
extra delay in one chain at the root of their subtree, so walking up from each
low sink, every delay stage met must lie on the paths of all three. A delay
stage here is a buffer whose output net drives exactly one other buffer over
less than 20 um of wire. A repeater at the specification's spacing of 60 to
100 um drives more wire than that, so repeaters are not counted. A low sink
that has a stage of its own passes only where the engine log has a line that
names the sink with a private branch or a branch of its own.

The buffer bound of 20 is worked out from the floorplan. A tree that reaches
the nine pins from the port runs up the middle channel (120 um), along the
channel above the low row (200 um), along two further channels to the other
columns (300 um) and up those columns (210 um), about 830 um in all, which we
round up to 900 um. At one repeater per 60 um that is 15 repeaters. The port
gets its own repeater, and one chain of at most 4 stages makes up 65 ps. The
fastest listed buffer, ``BUFx12f``, adds 20.9 ps at SS at 5 ps input slew and
5.76 fF, the first point of its table, and about 18 ps at 1 fF when the table
is extended along its slope, so a chain that makes up 65 ps never needs more
than four. A separate chain of two to four stages per low sink would add 4 to
8 buffers. The engine before shared trees, which gives every branch a leaf,
put 30 buffers on this case, 13 of them delay stages and none shared by the
low sinks.

``out_of_reach`` has two sinks whose insertion differs by 520 ps at SS and
60 ps at FF (700/160 against 180/100 ps). Let the early sink's branch add
:math:`x_s, x_f` and the late one's :math:`y_s, y_f` at SS and FF. Balance
asks for :math:`x_s = 520 + y_s` and :math:`x_f = 60 + y_f`. Every knob adds
between 1.35 and about 2 times as much at SS as at FF, so
:math:`x_s \le 2 x_f` and :math:`y_s \ge 1.35 y_f`, which gives
:math:`y_f \ge 615` ps and :math:`x_s \ge 1350` ps. That is more than the
clock period, so a correct engine reports the miss.

With the shared-tree engine, ``missed_target_report``, ``r1_far_and_mux`` and
``clock_summary_records`` pass. On ``out_of_reach`` the engine exits 4 with
spreads of 132.7 ps at SS and 138.2 ps at FF, and on ``far_and_mux`` with
15.6 and 17.0 ps in sync, naming both pins and the merge whose settings cannot
reach both corners.

With the candidate trunks, ``trunk_input_slew`` and the ``shared_driver_c``
case pass, because a candidate within the planned slew is kept over one beyond
it. With three candidates, ``shared_delay_stages`` failed: on ``low_group``
the trunk paired by delay planned 54.06 ps at one buffer input and the one
with low-ratio chains left 4.1 ps, so the trunk paired by wire was kept, and
it split the three low sinks over 35 buffers (R23, R24). The fourth
candidate, paired by wire with one spare stage site, is kept there (2.3 ps,
136.4 fF), gives the low sinks one chain and passes, and it also brings
``two_clocks_mux`` (3.8 ps) and ``cut_tracks`` (2.6 ps) within the stop. The
``solve_*`` test of ``crowded_grid`` stays listed, because the best candidate
leaves 10.3 ps there and the engine exits 4. In CI, ``end_to_end_sibling`` is
the one listed miss of the ``engine-unit`` step, because its round after the
correction leaves 6.4 ps at FF.

Each new test was seen to fail on a bad input. The engine before shared trees
exits 0 on ``out_of_reach`` with a 384 ps spread, gives each low sink of
``low_group`` a chain of its own (8 delay stages, none shared, among 30
buffers), and writes no ``trunk`` records, so ``missed_target_report``,
``shared_delay_stages`` and ``clock_summary_records`` fail on it. With that
engine the tool exits 0 on ``soc_fe_steep``, and the front end before exit
status 4 stops without writing its outputs, so ``frontend_missed_target``
fails on both. The checker commands behind these tests reject the hand-edited
copies listed under the self tests.

The tests of the loop that settles were seen to fail on broken builds. An
engine whose retune searches every merge, met or not, fails
``retune_zero_residual`` (``retune 6`` and a moved buffer on
``two_clocks_mux``) and ``retune_missing_merges`` (two merges within their
tolerance searched). One that rebuilds whatever ``--rounds-left`` says fails
``rebuild_rounds_left``, and the engine before knob records accepts a
relabelled previous solution, which fails ``previous_solution_checks``. A
front end whose rebuild does not start the stall count again stops the
rebuild run of ``frontend_stall_stop`` after 3 rounds instead of 5.

The handling of exit 4 was tried with stand-in engines that run the real one
and then change its answer: exit 2 for every problem, exit 3 in place of 4,
exit 4 with the ``miss`` records or the solution removed, a solution cut to
its first 40 lines, and exit 0 and 4 swapped on the second solve of a
comparison. Every test changed for exit 4 failed on each stand-in that
reaches it, and so did ``small`` and ``grid12`` in ``end_to_end.sh``. The one
exception is the solution cut short, which passes ``unused_via_rule`` and
``determinism`` because they compare two solutions cut alike.
``r5_moved_port`` reads only cases that exit 0, so it was seen to fail on the
first stand-in alone.

Merge unit tests
================

``engine/tests/spec_tests.cpp`` tests ``balanceMerge`` (``dome/merge.h``) on
knob tables built from typed-in figures, and compares each answer with an
exhaustive search over every pair of knobs. Where ``merge.h`` is missing the
build adds a single failing test ``spec_merge_interface`` instead.

================================ ==========================================
figure                           source
================================ ==========================================
stage, 61.05 ps SS, 34.38 ps FF  ``BUFx8_ASAP7_75t_R`` RVT tables at 40 ps
(1.78x), 0.94 fF                 input slew and 23.04 fF, and its input pin
                                 at SS
detour near the driver,          the review's 40 um M7 detour behind a
0.300 ps/um, 1.85x               ``BUFx8`` (12.0 and 6.5 ps)
detour midway, 0.330 ps/um, 1.6x between the two
detour at the far end of a 200   the run's 2.5 kOhm, the same at both
um run, 0.360 ps/um, 1.35x       corners, carries most of the added charge
detour capacitance 0.093 fF/um   OpenRCX on the routed trunks (M7)
================================ ==========================================

Each side gets 0 to 2 stages combined with detours of 1 to 80 um in 1 um
steps at each of the three places, 723 knobs with the plain one. The
tolerance is 1 ps.

=================== ===================================================================
test                what it shows
=================== ===================================================================
``review_case``     the R16 merge, 40/22.2 ps behind two stages against 40/26.7 ps
                    behind a 200 um M7 run, is met within 1 ps at both corners with a
                    knob on each side, at the least capacitance of any meeting pair
``one_side_alone``  with knobs on one side only the same merge is not met (2.63 ps
                    left with side A's, the review's 2.6 ps, and 4.5 ps with side
                    B's), and with both it is. A second pair needs a stage on one
                    side and a far detour on the other
``unmeetable``      a side 160/73.3 ps later (ratio 2.18) with tables capped at 60 um:
                    met is false and the worst residual is the least of any pair
``symmetry``        swapping the sides mirrors the residuals and the knob indices,
                    met or not, on tables whose best pair is unique
``least_cap``       a 7 um detour that leaves 0.9 ps is taken over a 10 um one that
                    leaves 0.02 ps, because it costs less
``balanced``        sides already within 1 ps take the plain knobs and add nothing
=================== ===================================================================

Every test also checks that the choice reports the residual and capacitance
of the knobs it names. All six pass. A copy of ``balanceMerge`` that returns
the plain knobs fails all but ``balanced``, and one that sets knobs only on
the side that is earlier at SS fails ``review_case``, ``one_side_alone`` and
``symmetry``.

Front-end tests
===============

The front-end tests build a small database at run time from
``tests/cases/frontend/`` (two 40 x 30 um stand-in partitions with an M6 clock
bar, over the ASAP7 rows). A refused run must exit non-zero, name the
offending item, leave the database file byte for byte as it was and write
nothing into the output folder.

======================================== ================================================ ============ ===========
test                                     what it shows                                    covers       status
======================================== ================================================ ============ ===========
``frontend_help``                        ``-help`` lists the documented options            user guide   passing
``frontend_small_run``                   a full run writes the problem, change list,       end to end   passing
                                         report with a row per pin and corner, and SPEF,
                                         and the SDC's 20 ps clock port transition as a
                                         ``portslew`` record
``frontend_rejects_r90``                 an R90 instance is refused, naming it             bad input    passing
``frontend_rejects_malformed_tracks``    a reserve record with a missing field is          bad input    passing
                                         refused, naming the file and line
``frontend_rejects_unknown_layer``       a reserve record on M12 is refused                bad input    passing
``frontend_missed_target``               u_b's insertion 520 ps later at SS and 60 ps      R1, R10      passing
                                         later at FF: exit 4, ``changes.tcl``,
                                         ``report.txt`` and ``trunk.spef`` written, a
                                         missing row at each corner, each with a reason
``frontend_stall_stop``                  a stand-in engine hands back the real engine's    R29          passing
                                         round-0 trunk every round (``-spread 0.01``):
                                         the loop stops after 3 rounds with ``no better
                                         spread in two rounds``, after 5 when round 2 is
                                         a rebuild, and at ``round limit`` with
                                         ``-rounds 2``; the report's round table,
                                         ``runtime.txt`` and the last line give it, and
                                         each round's ``--rounds-left`` is the rounds
                                         that may follow
``replay_same_database``                 the change list of a one-round run on u_a        R20          passing
                                         (``blk_stub``) and u_b (``blk_stub_steep``)
                                         replayed on its own start database releases
                                         nothing and replays every cell and net
``replay_trunk_inputs``                  a partition moved by 0.54 um, a new               R27          passing
                                         ``BUFx99`` master and an edited track file each
                                         stop the replay, naming the item
``replay_changed_view``                  an extra M1 obstruction in ``blk_stub`` releases  R27          passing
                                         u_a/ck and exactly the nets and buffers that
                                         serve only it, u_b's path is replayed and u_a/ck
                                         stays on ``clk_a``
``replay_planted_cell``                  a tie cell on the last buffer before u_a          R14, R20,    passing
                                         releases the same branch, naming the site          R31
``replay_obstructed_wire``               a routing obstruction on an M7 wire of u_a's      R14          passing
                                         branch releases that net and the branch
``replay_kept_mux_released``             with ``-keep_mux`` on ``soc_fe_mux`` and a        R27          passing
                                         changed ``blk_stub`` view, everything is
                                         released and the mux inputs stay on ``clk_a``
                                         and ``clk_b``
``replay_mux_moved``                     the ``-keep_mux`` list on a start database with   R31          passing
                                         ``u_mux`` one site east replays everything and
                                         puts the mux back on its own site, ``FIRM``
``replay_mux_site_taken``                a tie cell on the mux's site releases the mux,    R14, R31     passing
                                         every net on its pins and the sinks below, and
                                         the mux stays where the database has it
``frontend_incremental_plumbing``        ``-incremental`` on an unchanged database with    R7, R20      passing
                                         the stand-in engine: the base problem, kept
                                         solution and ``released.txt`` reach the engine
                                         in every round, the mux goes to the base
                                         trunk's site, the change list holds the base's
                                         cells and every kept sink's latency is the
                                         base report's
``frontend_incremental_released``        a changed ``blk_stub`` view: ``released.txt``     R27          passing
                                         releases both sinks and the report lists them
``frontend_incremental_refused``         a moved partition, a database that holds the      R27          passing
                                         trunk and a base folder without its files stop
                                         the run before anything is written
======================================== ================================================ ============ ===========

The replay tests edit a copy of the start database with ``odb`` commands
(``tests/engine/edit_start.tcl``) and replay the change list with
``flow/dome/replay.tcl``. Each failed once on a broken check: wires checked
against the obstructions of every block, not only changed views, release
u_a's branch on the unchanged database, because the engine's stack at
``dome_buf_13`` lies inside u_a's M2 to M6 obstructions. Leaving out the block
instances, the buffer list or the track file from the trunk checksum lets the
replay run, and skipping the view, site or obstruction check releases nothing
or names another cause. ``replay_kept_mux_released`` failed with ODB-0440
while a load pin was kept without its net. With the mux's origin back in the
``trunk`` checksum, ``replay_mux_moved`` stopped on ``place u_mux``, and
without the release of the nets on a released mux's pins
``replay_mux_site_taken`` found none released. With ``--released`` left out
of the engine's command line, both incremental tests that read the calls
failed.

Self tests
==========

The checker must accept a hand-drawn solution of ``small_good`` and reject
fourteen broken copies of it, each for its own reason: a wire off its track,
a sink left out, an open net, a spread of 4.4 ps, a 61 ps slew, a wire over a
routing blockage, overlapping buffers, a buffer off the site grid, a 2.7 um
stub, a wrong summary, a missing prediction, a short, a net from the wrong
clock, another version, and a SPEF whose capacitance disagrees with the wires.
The runner must pass a good stand-in engine, fail a bad one and a missing one,
keep a listed miss and fail on a listed test that passes. All of these pass.

The same reference with per-clock ``trunk`` records worked out by hand (wire
length per layer from its six wires, one buffer, 35.62 fF with the ``BUFx8``
input pin, trunk latency from the ``blk_core`` tables) and ``inslew``
records must pass the summary and slew checks, and copies with a wrong
length, a layer left out, a wrong buffer count, a capacitance without the
pin, a wrong latency and a record listed twice must each fail. The slew check
must fail a sink slew of 54.5 ps, a buffer input slew of 55 ps and a solution
without input slews. With one pin moved 6.2 ps later the checker must accept
the copy that names both pins in ``miss`` records, and reject it without the
records, with one pin unnamed and with a miss that gives no reason.

Planted faults
==============

``tests/faults/draw.tcl`` draws a file from a pool, a line and an operator
(flip a comparison, double a constant, swap min and max, drop the line, negate
a condition, swap plus and minus), from a seed kept in the row. Each pool names
the check that should catch its faults:

=============== ================================ ==============================
pool            files                            check
=============== ================================ ==============================
``engine``      ``engine/src/*.cpp``             ``make engine-test``
``constraints`` ``flow/top/noc_chip.sdc``        ``make sdc-check ARR=reduced``
``tracks``      ``flow/partition/tracks.txt``    ``make reach ARR=reduced``
=============== ================================ ==============================

``tests/faults/run.sh`` copies the tree into ``build/tests/faults/``, plants
one fault per copy, builds the engine where the pool needs it and runs the
check, four copies at a time (``DOME_FAULT_JOBS``). The check must pass on an
unplanted copy, or the fault counts as missed. The constraint and track pools
read the reduced arrangement's views and start netlist, so ``make faults``
runs after those stages. Without them these rows fail at once, because their
checks would otherwise harden the partitions again. The run fails on any
missed fault and unless at least three are caught, one of them in the
constraint or track pool.

A row leaves the table only when its line is gone or it does not build, and
new draws add rows. A fault shown to be equivalent stays in the table, is
listed with its reason in ``tests/faults/equivalent.tsv`` and is planted and
checked like the others. It must pass its check, or the run fails, so that
list stays true too.

==== ===================================== ========================= ======================== ====================================
row  line                                  fault                     check                    result
==== ===================================== ========================= ======================== ====================================
F1   ``engine/src/timing.cpp:236``         ``min`` to ``max``        ``make engine-test``     caught (``unused_via_rule``)
F2   ``engine/src/problem.cpp:207``        ``need(4)`` dropped       ``make engine-test``     caught (``reject_short_records``,
                                                                                              the engine crashes)
F3   ``flow/top/noc_chip.sdc:33``          output delay dropped      ``make sdc-check``       caught (two output ports without
                                                                                              an output delay)
F4   ``engine/src/timing.cpp:71``          cache test dropped        ``make engine-test``     equivalent, passes as expected
F5   ``flow/partition/tracks.txt:3``       M7 reservation dropped    ``make reach``           caught (no reserve record for M7)
F9   ``engine/src/balance.cpp:741``        condition negated         ``make engine-test``     caught (``unused_via_rule``, the
                                                                                              engine crashes)
F12  ``engine/src/problem.cpp:234``        condition negated         ``make engine-test``     caught (``check_good_problems``)
F15  ``engine/src/main.cpp:100``           internal-error exit       ``make engine-test``     caught (``internal_error_status``,
                                           status dropped                                     exit 0)
==== ===================================== ========================= ======================== ====================================

Lines are where the runner finds the row's text in the current tree. Seven
faults are caught and F4 is equivalent. The engine rows were
last run two copies at a time (``DOME_FAULT_JOBS=2``), which took 11 minutes.
That run had no reduced arrangement, so F3 and F5 stopped at once, and their
results are from the last run with those stages. The rows that left the table
are kept in ``tests/faults/removed.tsv``, so that their ids are not drawn
again. F6, F7, F10, F13 and F14 do not build with their fault. F8 was in the
simplex solver, which the engine no longer used and which has been removed.
F11's line went with the branch search that the shared-tree merges replaced.
F11 and F12 were drawn for F4 and F8 (F10 was drawn first and did not build).

F1 makes the timer take the M8 to M9 via rule (6.3 ohm) for the via between
the two reserved layers instead of the M7 to M8 rule (8.2 ohm). The SPEF
writer has its own lookup, but the balancing reads the timer, so with F1
planted and the rule raised a hundredfold the trunks of ``small_good`` and
``two_clocks_mux`` are drawn differently. ``unused_via_rule`` catches it
because a rule that the trunk never draws must have no effect at all. Before
the tests went on after exit 4, ``unused_via_rule`` stopped on the exit 4 of
``two_clocks_mux`` and was a listed miss, so F1 went uncaught. F4
drops the test in front of a map ``emplace``, which returns the existing
entry when the key is already there, so a model file is only read again.
F11 let a branch take a detour that another branch of the same round had just
taken. No earlier case had two branches competing for one free track, so
``crowded_grid`` was added.

F15 drops the ``return 1`` of the engine's handler for unexpected exceptions,
so such an error ends with exit 0. The readers raise every bad number,
unreadable file and failed write as bad input (exit 2), and none of an empty
problem, a problem that is a folder, empty and folder Liberty and model files,
outputs written into a missing folder, non-numeric and extreme values, and
mux, mode and reach records that disagree reached that handler. A problem too
large for the memory the engine is given does: ``internal_error_status`` runs
``small_good`` with 4,000 more tracks on each reserved layer in a 1.5 GB
address space, where the track graph's allocation fails and the engine must
exit 1. With F15 planted it exits 0 (seen on a copy of the tree built with
the line dropped).

F3 was first given ``make dome measure ARR=reduced``. That check cannot catch
a dropped constraint, because the measurement times the paths that are
constrained and fails only when none is left, and the dome path and both
measurements take well over the time that CI allows for the faults. F3 now
uses ``make sdc-check``, and its mutation is unchanged.

Constraint check
================

``make sdc-check ARR=reduced`` loads ``build/reduced/start/start.v`` in
``sta`` with each corner's Liberty and the partition models, reads
``flow/top/noc_chip.sdc`` in the func and sync modes and runs the checks of
``check_setup``: missing input and output delays, registers clocked by more
than one clock or by none, combinational loops, generated clocks and
unconstrained endpoints. Any finding or a missing file fails it. On the
reduced arrangement ten inputs of ``u_router_0_1`` (``s_rx_flit`` bits 8 to
13, 18, 19 and 24, and ``s_tx_credit[1]``) are driven by scratchpad outputs
that have no timing arc in its model, because they are constant inside it. No path of any kind
reaches them, so they are listed and skipped. An unconstrained endpoint that
some path reaches is a finding. The check takes about 17 s.

We tried it on single lines dropped from the SDC. It fails without the output
delay, either input delay, the ``clk_spm`` clock or the mode's case analysis,
and passes without ``set_max_transition``, whose limit it does not judge.

Cases of the second review
==========================

These tests cover findings R13 to R20 of the review table and the reset
rules. All exist, and the incremental replay is tested on the front end's small
tops only.

=============================== ============================================================ ======== ===============
test                            what it shows                                                covers   status
=============================== ============================================================ ======== ===============
flat inter-partition timing     partition-to-partition setup and hold of both paths with     R13,     ``make measure``,
                                the partitions' netlists and SPEF, 5% derate and CRPR,       R17      ``make
                                judged by ``compare`` against the baseline and its rerun              flat-selftest``
partition models over slew      check and clock-to-output arcs at 20 and 70 ps clock slew    R17      ``make
                                against the partition netlist timed at the same slews,                partition-test``
                                three spoilt models refused
repair on the loop's SPEF       the dome path's repair reads the SPEF of the tool's last     R11,     dome-path run
                                timer pass after every estimate (a log line per read) and    R17      (``repair.log``)
                                fails if ``repair_timing`` moves a partition clock pin
engine RC against OpenRCX       six 30 um reserved-track wires in a channel, over an         R2, R19  ``make rc-test``
                                abstract and beside a strap: R within 1%, C within 3%
extraction over a partition     a wire over a probe tile placed N, MX and MY gains           R15      ``make
                                0.32 to 0.40 fF from the tile's M6; a broken mirror caught            extract-test``
growth from predicted           largest per-pin growth less the smallest, per clock, mode    R18      ``growth.txt`` of
to routed                       and corner, from the tool's report and the measurement                every dome
                                                                                                      measurement
incremental replay              a cell planted on a kept buffer site, a routing obstruction  R14,     ``make
                                on a kept M7 wire and a changed partition view each release  R20,     frontend-test``
                                only their branch and the nets and buffers above that serve  R27,     (``replay_*``)
                                nothing else; a moved partition, another buffer master and   R31
                                an edited track file stop the replay; the same database
                                releases nothing
resets in mid-traffic           each reset alone in mid-traffic and an access in the first   resets   passing
                                cycle after each ends (``make smoke``)
=============================== ============================================================ ======== ===============

Placed mux and retuning loop
============================

These tests cover the second release's clock mux placement and the loop that
keeps its tree after round 0. Neither is built yet, so all five are listed
in ``tests/known_misses.txt``, and each fails today for the reason given
there.

================================ ============================================================ ======== ============
test                             what it shows                                                covers   status
================================ ============================================================ ======== ============
``mux_placement_far``            ``far_mux``: the solution moves the mux with one ``place``   placed   listed miss
                                 record onto free sites in the row's orientation, off the     mux
                                 partitions' keep-outs and clear of the trunk buffers, the
                                 trunk stays legal with the mux at its new site and its
                                 output repeater beside it, and every clock's trunk latency
                                 falls by at least 10% and its target by at least 10 ps
                                 against ``far_mux_kept``, which writes no ``place`` record
``loop_settles_two_clocks_mux``  ``two_clocks_mux`` under the stand-in timer settles within   R28      listed miss
                                 4 ps in at most eight rounds, every later round keeps the
                                 rule set, sink groups and repeaters of round 0, writes a
                                 ``retune`` record and no ``rebuild``
``loop_rebuild_after_stall``     the tree of round 0 stalls under the stand-in timer: one     R29      listed miss
                                 round rebuilds with at least two rounds left, logs where and
                                 why, and the loop meets within two rounds on the rebuilt
                                 tree, which it keeps. That round run again with one round
                                 left or none retunes the tree it was given
``retune_zero_residual``         a correction equal to the prediction gives the same cells,   R28      listed miss
                                 nets, wires, vias and predictions and ``retune 0``, with no
                                 round left and with six, on ``small_good``,
                                 ``shared_driver_a`` and ``two_clocks_mux``
``stall_stop`` (front end)       rounds of 3.9, 1.2, 2.9 and 2.5 ps stop after round 3 with   R29      listed miss
                                 ``no better spread in two rounds`` in the report and
                                 ``runtime.txt``, a rebuild in round 2 moves the stop to
                                 round 4, round 1 stands in both, and the report has a row
                                 per round with its spread (and the rebuild)
================================ ============================================================ ======== ============

The mux far from its pins
-------------------------

``far_mux`` is the floorplan of ``two_clocks_mux`` with the mux in the
north-east corner at 144.018, 136.35, about 110 and 225 um from the two
``ck_loc`` pins behind it and 205 um from ``clk_a``. It carries a ``muxfree``
record, and the mux's own sites are free, as the front end writes them.
``far_mux_kept`` is the same problem without the record and with those sites
taken, as ``-keep_mux`` writes it. Both come from ``make_cases.tcl``. With the
mux kept, the present engine gives ``clk_a`` a trunk latency of up to 499 ps
at SS and 266 ps at FF, and ``clk_b`` 287 and 159 ps. The same engine on
``two_clocks_mux``, whose mux sits in the channel between the memories, gives
367/195 and 206/119 ps, about 26% less. The test asks for 10% on the greatest
trunk latency of each ``trunk ... latency`` record, and for 10 ps on the
clock's target, which is its latest prediction per mode and corner and its
``latest`` record where both solutions have one. The moved solution must give
a ``latest`` record per clock and corner that names a sink or mux input of
that clock.

The stand-in timer
------------------

The loop tests run the engine round after round as the front end does, with
``--rounds-left`` set to the eight-round limit less the round less one, and
stop at a worst spread of 4 ps. The checker's ``stand-in-timer`` command
plays the timer. It takes the engine's own model latency of each sink from
the solution, undoing the anchor's correction
(:math:`L_m = L_{m,prev} + (L - L_t) / g`, or the prediction where there is
no anchor), and adds an error that depends on the tree only.

In ``loop_settles_two_clocks_mux`` the error of a sink is drawn from the
sink groups of the tree (the loads below every net with two loads or more),
up to 3 ps at SS and 1/1.6 of that at FF, the same in both modes. Stages,
detours and repeater sizes leave the groups as they are, so a loop that keeps
its tree sees one error and can take it up. Round 0 measures 5.7 ps. A
round that builds its trees again, as the present engine does, took up the
error in round 1 (3.1 ps) but moved three repeaters of round 0.

A tree keeps the tree of an earlier round when every repeater of the earlier
one is still there under its name and on its site and the sink groups are
the same. A repeater is every trunk cell that is not part of a stage chain,
and a chain cell drives exactly one other trunk cell over less than 20 um of
wire or is the only load of such a net. A repeater's master is not compared,
because a larger or smaller repeater is one of the knobs that a retuned merge
may set.

In ``loop_rebuild_after_stall`` the timer puts ``u_core_1_1/ck`` 12 ps late at
SS and 8 ps early at FF for as long as the tree is that of round 0, and adds
nothing on any other tree. Every knob adds more at SS than at FF, so taking
that up would need a stage or repeater that is slower at FF than at SS. The
engine must rebuild once, in a round with at least two rounds left, write
``rebuild X Y reason`` and log ``rebuild in round R at the merge at X Y``
with the same point and a reason, keep the rebuilt tree and meet by round
R + 2. The round is then run again from the same previous solution and
correction with 0, 1 and 2 rounds left. Only the last may rebuild, and the
other two must keep the tree they were given.

Stall stop
----------

``stall_stop`` runs the front end on ``soc_fe`` with the stand-in engine
``tests/engine/fake_engine.sh``, which answers round N with
``tests/cases/frontend/stall_round_N.solution`` and, where
``DOME_FAKE_REBUILD`` names the round, adds a ``rebuild`` record. The eight
trunks are the engine's answers to the front end's problem with ``u_b``'s
insertion lowered by 5.5, 1.5, 4.0, 3.5, 5.0, 4.5, 5.5 and 4.0 ps at SS (and
by those over 1.8 at FF), so that the timer sees ``u_b`` late by about that
much. ``tests/engine/make_round_solutions.tcl`` writes them from the problem
of ``frontend_small_run`` and is run by hand. The engine cannot add much more
than 6 ps to one of the two pins, so the test runs with ``-spread 0.5``. The
timer then gives 3.88, 1.18, 2.86, 2.54, 3.56, 3.22, 3.88 and 2.86 ps.

How they fail
-------------

On the present engine ``mux_placement_far`` stops at the ``muxfree`` record
(exit 2), and the three loop tests stop at ``--rounds-left`` (exit 2), as
``retune_zero_residual`` does in its second half. In its first half, with no
round left, the correction equal to the prediction moves the delay chain of
``two_clocks_mux`` by 2 um and its predictions by up to 1.8 ps, and no round
writes a ``retune`` record. The present front end runs ``stall_stop`` to the
round limit in both variants.

We also ran the engine tests on stand-in engines that run the present one
behind the new interface. One drops ``--rounds-left`` and the ``muxfree``
record, which is an engine that ignores the mux and builds its trees again in
every round. ``mux_placement_far`` then fails without a ``place`` record and
with the latencies of the kept mux, ``loop_settles_two_clocks_mux`` fails on
the repeaters that round 1 moved (``dome_buf_7``, ``dome_buf_8`` and
``dome_buf_17``) and on the missing ``retune`` record, and
``loop_rebuild_after_stall`` fails because no round rebuilds while round 1
already left the tree of round 0. A second one moves the mux by hand to the
site it has in ``two_clocks_mux`` and adds ``place`` and ``latest`` records,
and ``mux_placement_far`` passes on it. A third writes the previous trunk
again on any correction, and ``retune_zero_residual`` passes on it. A fourth
rebuilds in round 1 and retunes only with fewer than two rounds left.
``loop_rebuild_after_stall`` then finds the rebuild record, its log line and
the meeting round, and fails only on a repeater that the present engine
moved in round 2. The same stand-in rebuilding whatever the rounds left fails
the test again on its runs with one round left and none. For ``stall_stop`` we gave a copy of the front end the
stall count, and the test passed on it. Without the restart after a rebuild
the copy stopped after round 3 in the second variant, and the test failed.

Incremental mode
================

An incremental engine run solves a changed problem against a base problem and
the engine's own round-0 solution of it (``--base-problem``, ``--base`` and
``--released``). The suite ``incremental`` (``make incremental-test``) holds
these tests. The changed problems are written by ``make_cases.tcl`` into
``tests/cases/incremental/``, except where the change depends on the base
trunk (a taken site, a blockage over a wire), which the test derives from the
base solution at run time. ``tests/engine/incremental.tcl`` reads both runs
and checks the ``base``, ``delta``, ``shift`` and ``incremental`` records
against the two trunks in every test that solves. A kept cell must have its
base site and master, a kept net its driver site, loads, wires and vias, and
the figures of the ``incremental`` record must follow from the ``delta``
records. A sink whose record or model differs from the base problem is never
kept.

============================================ ============================================================ ======== ============
test                                         what it shows                                                covers   status
============================================ ============================================================ ======== ============
``incremental_r5_moved_port``                ``shared_driver_b`` against ``shared_driver_a``: exit 0 and  R5       listed miss
                                             legal, only ``u_next/ck`` released, its branch hangs from
                                             the driver it shared with ``u_left/ck``, a kept sibling
                                             whose path changed has a new prediction, every unchanged
                                             subtree is kept whole and no target moves
``incremental_r26_rule_kept``                the same run keeps the base ``rule`` record and its log      R26      passing    
                                             names no other rule set
``incremental_r7_slower_partition``          ``padded_group`` with the cores 18/10 ps slower and no       R7       passing    
                                             stage on their paths: the cores released, a ``shift`` per
                                             mode and corner, each kept sink moved by its shift, the
                                             tiles' subtree kept below its fork
``incremental_r30_shared_padding``           all four tiles 18/10 ps slower behind their shared stage:    R30      listed miss
                                             no ``shift``, no clock's latest prediction later by more
                                             than 2 ps, each tile's trunk part at least 14/6 ps shorter,
                                             the cores' subtree kept whole
``incremental_changed_view``                 ``two_clocks_mux`` with a ``blk_mem`` view 10/5.6 ps         R27      listed miss
                                             earlier: exactly the four memory pins released, the cores'
                                             subtrees kept whole, no ``shift``
``incremental_unchanged``                    four cases solved against themselves, with and without an    R20      passing    
                                             empty released list: the same cells, nets, wires and vias,
                                             predictions within 0.05 ps, every sink kept, no ``shift``
``incremental_r14_site_taken``               the site of the buffer above ``u_tile_0/ck`` taken out of    R14, R31 passing    
                                             the free runs: exactly the sinks below it released, no cell
                                             on that site, the rest kept whole
``incremental_r20_site_taken_record``        the same site named taken by a ``cell`` record of the        R20      passing    
                                             released list instead
``incremental_r20_blockage_under_wire``      a 2 um M7 keep-out over the longest M7 wire of another       R14, R20 passing    
                                             branch: exactly the sinks below the nets it crosses released
``incremental_r20_obstructed_wire_record``   that net named by a ``net`` record instead, and              R20      passing    
                                             never kept
``incremental_reject_*``                     ``--base`` or ``--base-problem`` alone, ``--released``       format   passing    
                                             without them or missing, a released line of an unknown kind
                                             or without a name, a base solution with a knob record left
                                             out or from another problem: exit 2, a message, nothing
                                             written, while the same command line made right solves
``incremental_checker_selftest``             the checker on hand-edited solutions (below)                 format   passing
``replay_buffer_master_changed``             an existing buffer master with an extra M1 obstruction       R27      passing
                                             stops the replay, naming the master
``replay_instance_mirrored``                 ``u_b`` mirrored in place stops the replay                   R27      passing
``replay_moved_beside_changed_view``         ``u_b`` moved while ``blk_stub`` changed its view stops the  R27      passing
                                             replay instead of releasing
``replay_tracks_reserved_otherwise``         another M8 phase in the track file stops the replay          R27      passing
``replay_trunk_present``                     a database that already holds the trunk is refused           R20      passing
``frontend_incremental_*``                   ``-incremental`` on the replay tests' base run: a moved      R20,     passing
                                             ``u_b`` stops before anything is written or the engine       R27
                                             runs, an unchanged database releases nothing and gives the
                                             base trunk in round 0, a changed ``blk_stub`` releases
                                             ``u_a/ck`` only, and every solve gets the base run and
                                             ``released.txt``
============================================ ============================================================ ======== ============

``padded_group`` places four tiles whose insertion is 120/66.6 ps (SS/FF)
below that of two cores beside them, with the clock port between the two
groups. The present engine gives the tiles one stage above their fork and
the cores a path without stages, and the tests check both before they run,
so a base trunk of another shape fails them instead of passing them
vacuously. The raised views add 18/10 ps, the ratio of a delay stage, so that
a correct trunk can meet both corners after the change.

The figures come from the specification's tolerances. The sinks of one
unchanged subtree must move together within the 0.5 ps merge tolerance,
because delay added at its root reaches all of them alike. A kept sink must
move by its clock's ``shift`` within 2 ps, half the 4 ps stop spread. Where
no target moves, the latest prediction may rise by that much through the
re-timed siblings, far less than the 15 ps that the failing case of R30
added, and the tiles' trunk part must fall by the raise less the stop spread.
The rule that a rebuilt branch keeps its load on the shared driver or gets
an isolating buffer is checked as the branch still hanging from that driver,
directly or through an added buffer.

The self test builds, from the round-0 trunk of ``padded_group``, a solution
with the records of an unchanged run, which passes every check, and breaks
it one way at a time: a kept cell one site off (``records``, ``unchanged``,
``kept-trunk``), a missing ``delta``, a wrong figure, another base round, an
added stage, one tile 1 ps later (``kept-trunk``; 0.3 ps passes), every sink
10 ps later with one ``shift`` left out or 3 ps off, a target 3 ps later
(1.5 ps passes), a tile with a changed view kept, and ``u_next/ck`` hung from
the driver above its old one. Each fails the check that it breaks.

The tests were written before the mode, and every engine test failed on the
engine of that time, which refused ``--base-problem``. With the mode built,
three engine tests are still listed misses (``incremental_r5_moved_port``,
``incremental_r30_shared_padding`` and ``incremental_changed_view``, with
their reasons in ``tests/known_misses.txt``), and the rest pass. The test of
a taken site first read the buffer widths from the base solution, which has
none, so it never took the site; it now reads them from the problem file. The reject tests would pass on such an
engine, so each makes a control run that must solve. We also ran the suite
on ``tests/engine/incremental_stand_in.sh``, which builds the changed
problem from scratch and adds the records that such a rebuild gives. Only
``incremental_unchanged`` passed there. The moved port, the site and wire
cases and the changed view failed on sinks released that must be kept, the
R26 test on another rule set and three other candidates in the log, the R7
test without any kept sink, and the reject tests on exit 0. The replay tests
failed on a copy of the change list's checks with the buffer obstructions,
the orientation or the "already holds" test left out, and with only part of
the track file's checksum kept.

Open items
==========

* ``sdc-check`` does not judge the values of the constraints (the 60 ps
  clock-path transition limit, loads and driving cells), so a fault there
  would be missed.
* ``frontend_missed_target`` runs in the ``frontend`` suite of the runner and
  not in ``frontend/tests/run``, because only the runner keeps a list of known
  misses.
* The engine's RC is compared with OpenRCX per trunk net in the dome path's
  ``rc`` step (``flow/dome/trunk_rc.tcl``), which reports but does not fail.
* The front end's incremental tests use a stand-in engine that hands the
  old trunk back with every object kept, so they judge the plumbing and the
  report, not the engine's incremental mode (R5, R7). The reduced drop
  (``make drop ARR=reduced``) runs outside CI, because hardening the second
  router version alone takes longer than CI can spare.
* The loop tests judge the engine against a stand-in timer and the placed
  mux against its own figures, not the timer's. How far the mux moves the
  trunk on a timed run is left to the run records.
