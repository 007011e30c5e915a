==========
Chip flow
==========

The test chip is built in stages, each a make target with its own folder under
``build/<arrangement>/``. A stage keeps its database, and is redone only when
the content of one of its inputs changes. ``make chip ARR=reduced`` (or
``first``) runs every stage from committed files.

Names
=====

=============== =============================================================
item            name
=============== =============================================================
router master   ``router_tile``, clock pin ``clk``
scratchpad      ``spm_tile``, clock pins ``clk_net`` and ``clk_core``
chip top        ``noc_chip``
router instance ``u_router_<x>_<y>`` (mesh column x, row y, y = 1 and up)
scratchpad inst ``u_spm_<x>`` (on the south port of ``u_router_<x>_1``)
clock mux       ``u_clkmux`` (AO22x2_ASAP7_75t_R), select inverter ``u_clksel_inv``
clock ports     ``clk_noc``, ``clk_spm``; select port ``clk_sel``
reset ports     ``rst_noc_n``, ``rst_spm_n`` (active low)
modes           ``func`` (``clk_sel`` = 0), ``sync`` (``clk_sel`` = 1)
corners         ``slow`` (SS, RVT cells), ``fast`` (FF, RVT cells)
=============== =============================================================

The top level holds no register, so the partition clock pins are the only
clock sinks at the top.

Stages and files
================

================ ========================================= =====================================
stage            folder                                    main results
================ ========================================= =====================================
partition        ``build/<arr>/part/<master>/``            ORFS work folder
views            ``build/<arr>/views/<master>/``           ``<master>.lef`` (post-processed
                                                           abstract), ``.gds``, ``.v``,
                                                           ``<master>_<corner>.spef``,
                                                           ``<master>_<corner>.lib``
                                                           (tabulated insertion arcs),
                                                           ``figures.json``
start            ``build/<arr>/start/``                    ``start.odb``, ``start.v``,
                                                           ``tracks.txt``, ``figures.json``
baseline         ``build/<arr>/baseline/``                 ``cts.odb``, ``route.odb``,
                                                           ``<corner>.spef``
dome             ``build/<arr>/dome/``                     ``changes.tcl``, ``report.txt``,
                                                           ``cts.odb``, ``route.odb``,
                                                           ``<corner>.spef``
measure          ``build/<arr>/<path>/measure/``           ``figures.json``, report excerpts
================ ========================================= =====================================

Netlist drop
============

A netlist drop hardens a second version of the router master and runs the
chip again around it. The post-drop chip is an arrangement of its own, named
by ``DROP_ARR`` in the arrangement's file (``second_drop`` for ``second``,
``reduced_drop`` for ``reduced``). It has the same mesh, instance names and
scratchpad master, and its router keeps the first version's footprint and
data pins through a pin budget, so no placement moves. ``make drop
ARR=<arr>`` needs the arrangement's finished dome path and runs these stages
for ``DROP_ARR``, each in its own folder under ``build/<DROP_ARR>/``:

================== ==============================================================
stage              what it does
================== ==============================================================
views              hardens both masters with the post-drop settings and writes
                   their views
start, metal       builds the start database by the stock flow alone and the
                   partitions' routed metal
baseline, rerun    the stock-tree baseline and its unedited rerun, measured
dome               the dome path with ``DOME_BASE=build/<arr>/dome/tool``, so
                   the tool runs with ``-incremental`` and keeps the old trunk
measure, compare   the dome path measured and compared with the baseline, the
                   rerun giving the noise line
================== ==============================================================

The start database, the baseline and its figures do not depend on the old
trunk or on the engine, so they are frozen and recorded before the tool runs.
Every stage keeps its database while its inputs are unchanged, and the dome
stage's key includes the whole content of ``DOME_BASE``, so a new dome path of
the arrangement runs the drop's dome path again. ``DOME_ENGINE`` names another
engine for the dome path (``build/engine/dome-engine`` by default).

``make drop-pins ARR=<DROP_ARR>`` checks the new router's abstract against the
old one (footprint and every data pin the same, the clock pin moved by
``PART_DROP_MOVE`` um at least).

Shared scripts
==============

=============================== ==================================================
file                            job
=============================== ==================================================
``flow/common/rc.tcl``          M7 to M9 layer RC from the extraction rules; every
                                ``openroad`` session of the top sources it
``flow/common/corner.tcl``      reads the Liberty files of one corner (cells and
                                partition models); ``DOME_CORNER`` selects it
``flow/top/noc_chip.sdc``       top constraints; ``DOME_MODE`` selects the case
                                value of ``clk_sel``
``flow/measure/*.tcl``          measurement, shared by the baseline and the dome
                                path, each in a fresh process
=============================== ==================================================

Clock ports lie on reserved M7 tracks at the die edge. Partition clock pins are
M6 bars of at least two reserved M7 pitches, so a reserved track crosses them in
every orientation.

Top power grid
==============

``flow/top/pdn.tcl`` draws the top's grid in the floorplan session. Every
strap lies in the middle of a free span between reserved tracks of its own
direction, and a stack only ever lands an M7 or M8 pad there, so the trunk's
tracks and their neighbours carry no power metal.

========== ===================================== ========== ==================
layer      use                                   width (um) pitch per net (um)
========== ===================================== ========== ==================
M1, M2     followpin rails in the channel rows   0.018      0.54
M5         channel straps                        0.12       4.096
M8         channel straps                        0.8        5.12
M8         over each partition M6 pin            0.29-0.48  as the pins
M9         over the whole die                    0.96       4.096
M6 to M9   stacks onto the partitions' M6 pins               at M9 crossings
M6 to M8   stacks onto the M8 straps over pins               at the other free
                                                             M7 middles
========== ===================================== ========== ==================

pdngen keeps M8 off a partition whose abstract obstructs M8 anywhere, so the
M8 straps over the partitions are drawn by the script. Each covers one of the
partition's M6 power pins and is joined to it by the stacks on that pin. The
partitions pair every VDD pin with a VSS pin 0.096 um away, so a strap starts
at its pin's inner edge and grows 0.48 um away from the other net's pin. It
stays under 0.5 um because M8 asks 0.5 um of space from a wider wire, and it
is trimmed back from the keep bands. A pin that leaves less than its own
0.288 um gets no strap, and has mostly lost its stacks to the keep band
already. The straps stop 0.3 um short of the SRAM obstructions and 3 um
inside the partition's edge.

Every cut array has a pitch of 0.114 um, which covers the 0.078 um that V6
and V7 need.

Power analysis
==============

``make ir ARR=<arr>`` runs a static IR-drop analysis of both partition masters
and of each routed top named in ``IR_PATHS`` (``dome baseline`` by default),
at the slow and the fast corner, and judges every drop against the
specification's shares of the 5% limit. The solver is OpenROAD's
``analyze_power_grid``, one ``openroad`` session per corner, with the layer
resistances of ``flow/common/rc.tcl``. Those give M8 and M9 the resistance of
the extraction rules, which the platform leaves at zero.

``IR_PATHS=start`` analyses the start database instead, so that a change to
the grid can be judged before any path is routed. Its top cells are timed on
placement estimates and hold no trunk, but they draw well under 1 mW against
the partitions' 185 to 262 mW, and on the first arrangement the start database
read within 0.01 points of the routed tops.

================= ============================================================
item              setting
================= ============================================================
corners           slow (SS, 0.63 V) and fast (FF, 0.77 V), supply read from
                  the Liberty header; fakeram7 has one view at 0.7 V
activity          vectorless: every clock at its SDC period, every input 0.1
                  transitions per cycle with a duty of 0.5 (``IR_ACTIVITY``),
                  carried through the logic and the registers by the timer
parasitics        the master's routed SPEF, the top's ``<corner>.spef``, or
                  placement estimates for ``IR_PATHS=start``
partition sources the master's own M6 power pins, held at the supply
top sources       bumps on M9, a square array at ``IR_BUMP_PITCH`` (50 um),
                  VDD and VSS in a checkerboard, each a square of
                  ``IR_BUMP_SIZE`` (20 um)
top loads         top cells and trunk buffers from the timer, and each
                  partition copy drawing its master's total at that corner
================= ============================================================

Each master's analysis feeds its grid at its own M6 pins, so its drop is the
partition's share. At the top, a partition copy is a current load at its M6
pins: the solver joins every pin shape of one instance to a single node and
draws the copy's current there. The top's drop is therefore measured from the
bumps to the partition pins and the top cells, and each copy's top drop plus
its master's worst drop at the same corner is the drop that the 5% limit
covers.

=============== ================================================ ==========
result          file                                             limit
=============== ================================================ ==========
master          ``build/<arr>/ir/<master>/<corner>.log``          3%
top             ``build/<arr>/ir/<path>/<corner>.log``            2%
copy and master ``build/<arr>/ir/<path>/figures.json``            5%
=============== ================================================ ==========

``flow/power/check.tcl`` reads the solver's reports and instance voltage
files, writes ``figures.json`` and exits non-zero on a missed limit, on a
missing or unreadable report, and when the solver's total power is not that of
the top cells and the partition copies. ``make ir-selftest`` damages copies of
a finished run and expects each to fail.

The analysis is static. It leaves out dynamic drop and decap, current density
(ASAP7's technology LEF has no limits), and the spread of a partition's
current over its own grid when it is seen from the top, since the copy draws
its current at one node behind all of its pins. signoff's ``ir`` check is not
used, because it takes its currents from its ``power`` check, which needs a
workload simulated on the final netlist that the project's configurations do
not have.

Layout checks
=============

DRC
---

The routed layouts are checked with the KLayout DRC deck of the ASAP7 platform
(``platforms/asap7/drc/asap7.lydrc`` under ``$FLOW_HOME``), which codes the
rules of the ASAP7 design rule manual. The deck is read from the platform at
run time and written to the run folder as a plain DRC script, with our thread
count and without the rules named in ``DRC_SKIP``. Nothing of it is kept in
the repository.

.. code-block:: sh

   make drc ARR=first                        # both masters, both routed tops
   make drc ARR=first DRC_CONTENTS=full      # tops with the partitions drawn whole
   make drc-waivers                          # the cases of the waived rules
   make drc-selftest

``make drc`` runs the deck on the GDS of each partition master (the copy of
ORFS's ``6_final.gds`` in the views) and on a GDS of the routed top of each
path in ``DRC_PATHS`` (``baseline dome`` by default, ``baseline_rerun`` may be
added as the noise reference). Each run is a stage of its own, kept while its
GDS, the deck and the scripts are unchanged.

The top has no GDS of its own in the flow, so ``flow/checks/drc_run`` streams
one from ``route.odb``. OpenROAD writes the DEF, and KLayout reads it with the
technology LEF, the RVT cell LEF and the partition abstracts, fills the cells
from the platform's RVT GDS and copies each partition's GDS under its LEF
cell. A partition is read into a layout of its own first, since reading it
into the top's layout would add its cells and vias to the top's cells of the
same name. The fakeram macros have no layout in the platform, in the
partitions as at the top, so nothing is checked inside an SRAM.
``DRC_CONTENTS`` chooses how much of each partition goes into the top:

=========== ===================================================================
contents    partition layers in the top GDS
=========== ===================================================================
``full``    every layer
``upper``   M4 to M9 and V4 to V9 whole, M1 to M3 and V1 to V3 in a 2 um band
            along the outline, no front-end layers (default)
``outline`` the boundary only
=========== ===================================================================

The default is ``upper`` because the full deck does not finish on the top of
the first arrangement within the one-hour time-out. The top's own cells and
wiring are always drawn whole, and the trunk over a partition lands on the
partition's M6 clock pin, which ``upper`` keeps. The partition layers that
``upper`` leaves out are checked by the masters' own runs, with the same
rules. What neither run sees is the top's wiring against a partition's M1 to
M3 more than 2 um inside its outline, where the top draws nothing below M6.

Settings
~~~~~~~~

================== ========================== ====================================
variable           default                    use
================== ========================== ====================================
``DRC_SECTION``    ``back``                   ``back`` runs the wiring rules (M1 to
                                              V9), ``front`` the device and
                                              local-interconnect rules (WELL to
                                              V0), empty runs both
``DRC_SKIP``       ``ACTIVE.LUP.1``           rules taken out of the deck
                   ``V1.M1.EN.1``
``DRC_TOP_SKIP``   ``DRC_SKIP`` and           rules taken out on the tops
                   ``V1.M2.AUX.2``
``DRC_TILE_UM``    1000                       tile size of a flat run; empty keeps
                                              the deck's hierarchical mode
``DRC_THREADS``    3                          ``threads()`` of the deck
``DRC_TIMEOUT``    3600                       seconds per deck run
``DRC_MEMORY_GB``  30                         virtual memory limit of a deck run
``DRC_ONLY``       empty                      rules to run alone; every other
                                              output statement is left out
================== ========================== ====================================

The defaults are what finishes on the first arrangement within the time-out
(the run record on full-size DRC has the attempts). The deck sets
``tiles(1000.um)`` and then ``deep``, and the last one wins, so as shipped it
runs hierarchically. With ``DRC_TILE_UM`` set, the deep line is dropped and
the deck's own tiling runs flat with its 1 um tile border. At 1000 um every
die here is one tile, so no marker is counted twice.

Three rules are skipped because a single statement of each ran for longer
than the rest of the wiring rules together. ``ACTIVE.LUP.1``, the latch-up
distance from a device to a tap, sizes every device by 30 um.
``V1.M1.EN.1`` (V1 enclosed by M1, two statements) and ``V1.M2.AUX.2`` (V1
as wide as its M2) meet the M1 and M2 rails with the V1 arrays that the power
grid puts along every row. The last one finishes on a partition in about
11 minutes, so it is skipped on the tops only, where it did not finish in 8.

The wiring rules are the ones that routing, and the trunk, can break. The
device rules hold the kit's cells and their abutment, and with them the deck
did not finish on the full router or on a top within the hour, so ``back``
is the default and ``front`` is run on its own where time allows.

Results
~~~~~~~

Every run folder (``build/<arr>/drc/<master>/`` and
``build/<arr>/drc/top_<path>_<contents>/``) holds the deck as run
(``deck.drc``), its log, ``markers.lyrdb`` for the KLayout marker browser,
``counts.txt`` with the markers of each rule, ``rules.txt`` with every rule
the deck declared, and ``time.txt`` with the run time and peak memory. A top
folder adds ``top.gds``, its clock nets, and ``located.json``, where each
marker is sorted by what it touches:

================= ================================================================
kind              marker
================= ================================================================
``clock``         on top-level wiring of a clock net (trunk, stock tree, clock
                  ports)
``signal``        on top-level wiring of other nets only
``supply``        on the top's power grid only
``top-cells``     at the top level, on no top wiring (inside or between top cells)
``partition-top`` at the top level inside a partition outline, on no top wiring
``partition``     inside a partition master, in its own coordinates
``cell``          inside a cell master, in its own coordinates
================= ================================================================

The deck runs hierarchically, so a marker that is the same in every placement
of a cell is written once, in that cell's coordinates. The partition rows of
a top run therefore count each master once, not each placement. Rules that
the deck writes as edges (spacing rules among them) give two markers per
fault. ``build/<arr>/drc/counts_<contents>.txt`` puts the counts of every run
side by side.

``build/<arr>/drc/compare_<contents>.txt`` compares the dome path with the
baseline on the markers at the top level. The dome path is worse when a rule
that is not waived (below) has more top-level markers than on the baseline by more than an unedited rerun
differs from the baseline (zero when no rerun is given), when the markers
inside cells and partitions differ between the paths, or when a marker of such a rule on a
clock net has no baseline marker of the same rule and box. It then lists each
new marker with its rule, box and nets, and ``make drc`` fails.

``make drc`` also fails when a GDS, a report or a report section is missing,
when streaming the top leaves a cell without layout, when the deck crashes,
stops before its last line or runs into its time-out, or when a report names
another top cell. ``make drc-selftest`` runs the deck on a small layout from
``tests/cases/drc/spacing.py`` with one M4 spacing fault, and shows each of
these failures once.

Waived rules
~~~~~~~~~~~~

Some rules of the deck flag wiring that the tech LEF
(``platforms/asap7/lef/asap7_tech_1x_201209.lef``) allows and the router
draws everywhere. A rule is waived only when a case in ``tests/cases/drc/``
shows this on the smallest legal layout: a wire of the layer's default width
on a platform track, a LEF via where two such wires meet, or, for a spacing
rule, two wires on neighbouring tracks. Each case is a DEF of one design, and
``tests/cases/drc/waivers.txt`` names the rule that it stands for.

``make drc-waivers`` (``flow/checks/drc_waivers``) takes every case through
three steps. The detailed router's own check (``drt::check_drc``, which reads
the tech LEF's spacing tables, minimum areas and end-of-line rules) must find
nothing. ``flow/checks/drc_legal.py`` then checks that every wire has the
default width and runs along its layer's direction on a track of
``platforms/asap7/openRoad/make_tracks.tcl``, and that every via is one of the
LEF's vias on the tracks of both its layers, and streams the DEF to GDS with
KLayout in the LEF's units (1000 a micron). Last, the deck runs with
``DRC_ONLY`` set to the named rule, which must give at least one marker. A
missing case or list, a case that the router or the track check rejects, a
deck that does not run, and a rule that does not flag its case each fail the
target, and ``shown.txt`` in its folder is written only when every case has
passed. ``make drc-selftest`` shows each of these failures once on a bad
list. Note that OpenROAD reads the 24.25 nm side extension of the M4 and M5
end-of-line keep-out as 24 nm, which no longer reaches the next track, so
the router's check cannot show that a line end beside a neighbouring M4 or
M5 wire is legal. No case relies on it. The thirteen cases take about 30 s on three cores, and CI runs them.

``make drc`` runs the cases before the comparison and hands ``shown.txt`` to
it. The comparison lists each waived rule with its counts on both tops, the
number of new dome markers and its case, and judges the dome path on the
other rules. A rule that has no case stays counted, whatever its markers look
like. The current cases and what each rule flags on them are in the run
record on waived DRC rules.
