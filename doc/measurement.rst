=============
Measurement
=============

Every figure that the bars judge is measured on the routed and extracted top
of each path (``baseline`` and ``dome``) by the same scripts in
``flow/measure/``. Each script runs in a fresh ``openroad``, ``sta`` or
``yosys`` process, loads one corner and one mode, and writes a JSON file and a
short text excerpt into ``build/<arr>/<path>/measure/``. A final step gathers them into
``figures.json``, and a comparison turns the two paths' figures into a table of
bars.

The scripts read what both flows leave behind: ``route.odb`` of the path, its
extraction with the partitions' metal (``metal/slow.spef`` and
``metal/fast.spef``, see `Extraction`_), the start netlist
``build/<arr>/start/start.v`` and the partition views. Every session sources the shared ``corner.tcl``,
``rc.tcl`` and ``noc_chip.sdc``, and then sets the clocks propagated, because
the SDC leaves them ideal for the stages before the tree. Times are in ps and
capacitances in fF.

Running it
==========

.. code-block:: sh

   make measure ARR=reduced                  # every path whose ready file exists
   make measure ARR=first PATHS=dome         # one path
   make compare ARR=reduced                  # build/reduced/compare.md
   make compare ARR=reduced RERUNS="build/reduced/rerun/measure/figures.json"
   make flat ARR=reduced                     # the flat timing table of each path
   make measure-selftest                     # the scripts on bad inputs, in CI
   make flat-selftest                        # flat sessions on bad inputs, in CI

``make measure`` skips a path that has no ``ready`` file and fails if no path
of the arrangement is ready. It is a stage like the others, so it is redone only
when the database, the parasitics, the views or the scripts change. Sessions
run four at a time (``MEASURE_JOBS``), and a path of the reduced arrangement
takes about one minute. A second measurement of the same path waits for the
first, since each one starts by emptying the folder.

Extraction
==========

In the routed top a partition is an abstract: bloated M1 to M6 obstructions,
M7 and M8 obstructions over its SRAMs, and pins. OpenRCX ignores a block's
obstructions, so the routing stage's own extraction (``slow.spef`` and
``fast.spef`` of the path) sees nothing under a trunk wire that crosses a
partition. The partition's M5 and M6, its power straps and whatever signal
wiring it routed there, is in no figure.

The measurement therefore extracts each path again with that metal in place.
``flow/extract/shapes.tcl`` reads a master's routed database
(``6_final.odb``) once and writes its M5 and M6 wire shapes, signal and
special, in the master's own coordinates to ``build/<arr>/metal/<master>.shapes``.
The nets of the clock ports are the trunk's own node, so none of their wiring
is kept. Other port nets lose the part of a wire that overlaps their pin on
the pin's layer, since the top's own wire lands there. Vias are left out, because a partition routes no higher than M6
(``MAX_ROUTING_LAYER``), and its V5 cuts lie under M6 shapes that are kept.

``flow/extract/extract.tcl`` then loads ``route.odb`` and calls
``add_partition_metal`` from ``flow/extract/partition_metal.tcl``. For every
placed partition it creates a net ``partition_metal_<instance>`` of type
GROUND and draws the master's shapes on it as special wires, mirrored and
moved as the instance is placed (R0, MX, MY and R180; a rotated instance is an
error). OpenRCX adds the special wires of every supply net to its search
grid as neighbours of the extracted wires and writes no parasitics for the
supply nets, so the trunk sees the partition's metal as ground, and the SPEF
keeps the top's own nets only. ``check_partition_metal`` then compares the
master's M6 power straps as placed with the instance's M6 power pins as the
database places them, and stops the run on any mismatch. The database is
never written, so the extra nets reach no other stage.

=================== ======================== ========================
shapes per master   router tile              scratchpad
=================== ======================== ========================
first arrangement   2,082 signal, 64 special 997 signal, 62 special
reduced arrangement 570 signal, 28 special   281 signal, 28 special
=================== ======================== ========================

Every shape is added, with no window around the M7 and M8 wiring, because the
whole first arrangement takes 16,053 shapes in about 0.2 s and the
extraction about 5 s. The stage is ``extract-<path>`` inside ``make measure``,
with its output in ``build/<arr>/<path>/metal/``, so the routing stage is not
rerun. Its key holds ``route.odb``, the shapes files and ``flow/extract``.

The same procedure serves any other session that extracts the top, such as
the closed loop of the tool. It runs after the database is loaded and before
``extract_parasitics``:

.. code-block:: tcl

   source flow/extract/partition_metal.tcl
   add_partition_metal build/<arr>/metal    ;# shapes written by make partition-metal
   check_partition_metal
   extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
   remove_partition_metal

A session that writes its database afterwards must call
``remove_partition_metal`` before ``write_db``.

``make extract-test`` checks the procedure on a probe top
(``tests/cases/partition_metal/``) with a 20 x 20 um tile placed N, MX and MY
and one 8 um M7 wire over each. The test draws an M6 field on every track of
the tile's lower left quarter, an M5 marker and a strap under the tile's
power pin. The bloated abstract alone leaves every wire at the isolated
figure (0.669 fF, 0.084 fF/um). With the metal, each wire over its field
gains 0.358 fF and must gain 0.32 to 0.40 fF (0.040 to 0.050 fF/um, the
rules' figure for a full M6 plane against nothing beneath an isolated M7 wire).
A wire beside the field must gain nothing. The marker must land exactly at
its hand-computed place in each orientation, and the strap check must match
all three straps. Stale, garbled or missing
shapes files, an unknown layer and an R90 instance must each stop the run
with their own message. Finally the test plants MX placed as N in a copy of
the procedure, and the checks must reject it.

To see what the metal does to a path, ``flow/extract/delta ARR ROUTED OUT``
runs the skew, trunk and capacitance sessions once on each extraction and
writes the two side by side into ``OUT/delta.md``: every trunk net's M7 and M8
length, over partitions and in all, with its capacitance from both SPEF
files, the trunk capacitance, every pin's rising latency and each clock's
spread and worst trunk slew. It also fits the added capacitance per um of M7
and M8 over partitions by least squares.

The trunk
=========

Several figures are taken over the trunk, so it is traced first, from the
database alone. We start at the nets of the clock ports ``clk_noc`` and
``clk_spm`` and follow every input pin on them. A partition pin ends the trace
and becomes a sink, and it must be a clock pin of its model. Any other cell
must have exactly one output, whose net is followed in turn. Buffers,
inverters and the clock mux pass, while a register, a memory or a partition
data pin stops the measurement with an error. A cell whose output is left open
(a dummy load of the tree builder) ends its branch, and its input still counts
as trunk capacitance. The trunk nets are the nets met
on the way, in both modes together, from the clock ports to the partition clock
pins.

Skew
====

For every sink, in each mode (``func``, ``sync``) and corner (``slow``,
``fast``), the latency is

   latency = rising arrival at the pin + clock-tree-path delay of the pin

The arrival is the timer's late rising arrival with propagated clocks and every
derate removed. The clock-tree-path delay is read from the partition's Liberty
file by the script itself, from the ``cell_rise`` table of the
``max_clock_tree_path`` arc, at the pin's late rising slew. The table is
interpolated linearly in input transition and extrapolated along its end
segment, as the timer does, and a pin whose slew lies outside the table is
marked. The ``min_clock_tree_path`` arc must give the same value within
0.01 ps, since the views carry the mean insertion in both arcs. A model
without the arc, a table that does not parse, a unit other than 1ps, 10ps,
100ps or 1ns, or a template indexed by something other than input transition
stops the measurement.

``report_clock_latency`` is not used. It visits only register clock pins, so it
never sees ``clk_core``, which launches no output of the scratchpad's model.

A sink belongs to the clock that the timer propagates to it under the mode's
case value of ``clk_sel``. A sink reached by two clocks is an error. The spread
of a clock is its largest latency less its smallest, and ``figures.json`` keeps
every pin's arrival, slew, insertion and latency. The falling latency is kept
as well, for information, counted from the falling edge of the waveform.

The number of sinks of each clock must match the arrangement, or the
measurement fails.

=========== ========================= ======= ======== =========
mode        clock                     first   reduced  second
=========== ========================= ======= ======== =========
``func``    ``clk_noc``               9       3        12
``func``    ``clk_spm``               3       1        4
``sync``    ``clk_noc``               12      4        16
``sync``    ``clk_spm``               0       0        0
=========== ========================= ======= ======== =========

Trunk slew and capacitance
==========================

Each trunk net is checked with ``report_check_types -max_slew
-max_capacitance -net``, in both modes at both corners. The trunk slew limit of
60 ps is set on the whole design in the session, and the timer then applies the
tighter of it and Liberty's limit. Only trunk nets are read. We do not rely on
the SDC's ``set_max_transition -clock_path``, because OpenSTA 26Q2 never
applied it to a clock pin, with ideal or with propagated clocks (the clock pins
kept Liberty's 320 ps). Every instance pin of a trunk net must appear in the
slew table, and the driving cell in the capacitance table, or the measurement
fails. A net driven by a clock port has no capacitance limit.

Trunk capacitance
=================

At the slow corner the trunk capacitance is the extracted wiring capacitance of
every trunk net plus the Liberty input capacitance of every trunk cell pin on
those nets (buffers, inverters and the mux's clock inputs). Partition clock pins
are the same on both paths, and their model capacitance includes wiring inside
the partition, so they are left out. The wiring part is the timer's wire
capacitance after ``read_spef``, which equals the net's total in the SPEF,
coupling included. A trunk net without extracted parasitics stops the
measurement. The two parts are reported apart, with the trunk cells by master,
so that the comparison can confirm RVT cells on both paths.

Setup and hold
==============

The bar covers inter-partition paths. Such a path starts at a flop or SRAM
inside one partition, leaves it through an output pin, runs through the top's
nets and repeaters and ends at a flop or SRAM inside another partition. The
top holds no register, so these are the paths that the trunk can move. They
are timed flat, with the partitions' own netlists and parasitics, because a
partition model cannot be trusted for them. A model holds one clock-to-output
arc per pin, the latest arrival, so a hold check at the top launches late,
and its check arcs escape the derate on the partition's own clock tree. On the routed chips the
models read 14 to 30 ps of hold slack and 15 to 65 ps of setup slack too many
(``runs/flat_timing.md``). The model figures are still measured and shown
beside the flat ones.

Flat timing
-----------

``flow/measure/flat.tcl`` runs in ``sta``, one session per mode and corner,
after the model session of the same mode and corner. It reads the corner's
RVT cell libraries, the fakeram7 Liberty of every SRAM that a partition
netlist holds, the top netlist that the measurement writes (``final.v``) and
each partition's final netlist, and links them into one design. The top
SPEF of the path is read from ``MEASURE_PARASITICS`` (the path's folder unless
the make variable ``MEASURE_SPEF_FOLDER`` points elsewhere), and each
partition instance gets its own SPEF from the views with ``read_spef -path``.
Both corners read the same partition SPEF, since the kit has one extraction
model.

The SDC, propagated clocks and the derate are those of the model session:
``set_timing_derate -early 0.95`` and ``-late 1.05`` on cells and nets, clock
and data. Common-path pessimism removal is on. The session sets
``sta_crpr_enabled 1`` and ``sta_crpr_mode same_pin``, which are the timer's
defaults, so that a change of default cannot move the figures. The derated
difference between the launch and the capture clock path is then credited
back up to the last pin they share, which for two partitions on one trunk is
the last common trunk driver.

Every endpoint reached through a partition pin is timed, and its worst path
is classed by where it starts and ends: partition to partition, the same
partition (out and back in through the top), or a port. The bar's figures
are the worst slack and the number of violating endpoints of the
partition-to-partition class, and the session fails if that class is empty.
The other classes and the worst slack of the whole chip, which includes paths
inside the partitions, are kept for information. For each of the 20 receiving
pins that the model session lists worst, the flat worst slack through that pin
is kept beside the model's.

A driver with loads and no parasitics, a partition left a black box, a missing
netlist, SPEF or model listing stops the session. A session takes about 14 s
on the reduced arrangement and 2 to 4 minutes on the first.

Timing on the partition models
------------------------------

``flow/measure/timing.tcl`` times the routed database in ``openroad`` with the
partition models, the same derate and the same pessimism removal. The models'
check and clock-to-output arcs are tables over the clock pin's transition
from 10 to 80 ps, so these figures follow each pin's real clock slew. The
worst path to each endpoint is kept, and the figures give the worst slack and
the number of violating endpoints, in total and for each of partition to
partition, port to partition, partition to port and port to port. The count
must agree with the timer's own count of violating endpoints. The session
lists its 20 worst endpoints for the flat session.

Routing, placement and congestion
=================================

The routing check and placement legality come from ``signoff run --only
placement,routing`` on ``signoff/noc_chip_<path>.toml``, written into
``measure/signoff/``. The figures are the two verdicts and the counts of rule
violations, opens and shorts. A report that lacks a check or an item, or a
check that did not run, fails the measurement. A failed check does not, since
its count is what the comparison judges.

Congestion is measured by a fresh global route of ``route.odb``, with the
settings of the flows' own global route: signal layers M2 to M9, clock layers
M7 and M8, and the reserved tracks kept free by ``flow/top/keepfree.tcl`` from
``build/<arr>/start/tracks.txt``. The global router skips nets that are already
routed, and on the stand-in it then reported a demand of zero, so in this
session every signal net but the trunk loses its wires first. The trunk counts
as drawn on both paths, and every other net is routed by the same router with
the same settings. The figures are the total and per-layer usage and overflow
of the router's final congestion table, and a table that does not parse, or a
route of no wire, fails.

The route step's own table (``groute.log`` of the path) is read too and shown
for information. It is not used for the bar, because there the dome path's
trunk is held as special wiring, which the router takes away from the
resources, while the baseline's clock nets are routed and add to the demand,
so the two usages are not counted alike.

Logic
=====

The top netlist is written from ``route.odb`` without the cells that have no
signal pin (taps, fill). Yosys reads it and the start netlist, with every cell
as its Liberty function and the partitions as black boxes from their models.
Both tops are flattened, and each partition instance is turned into ports of
the top named by instance and pin (``expose -evert``), so that the two are
matched pin by pin. A SAT proof on the miter then shows that every top output
and partition input is the same function of the top inputs and partition
outputs. The top has no register, so the proof is complete, and buffers and
inverters on the clock nets pass as what they are. A counterexample, an
unknown cell or a failed run fails the measurement.

Comparison
==========

``compare.tcl`` reads the two ``figures.json`` files and writes one row per bar
and item, with the baseline's figure, the dome path's, the limit, the result
and the row's id (``skew_clk_noc_func_slow``, ``trunk_capacitance``,
``flat_hold_slack_func_slow``). It exits with an error if any row fails.

A known miss is excused by its row id alone, with ``--expect-fail ID,...`` (or
``COMPARE_MISSES`` on ``make compare``). Each listed row must then fail, and is
shown as ``FAIL, listed``, while every other row must pass. The comparison
therefore exits with an error when any other row fails, when a listed row
passes, and when a listed id names no row or a row that carries no bar.

=============================== ==================================================
bar                             passes when, for the dome path
=============================== ==================================================
skew                            spread at most 10 ps, each clock, mode and corner
trunk slew and capacitance      no violation, each mode and corner
trunk capacitance               total at most 90% of the baseline's, trunk cells
                                RVT on both paths, and no spread larger than the
                                baseline's
setup and hold                  flat partition-to-partition worst slack at least
                                the baseline's less the noise, and no more
                                violating endpoints than the baseline's plus the
                                noise; the model figures follow as rows for
                                information
routing and placement           no more rule violations, opens or shorts than the
                                baseline plus the noise, placement legal
congestion                      overflow and usage no higher than the baseline's
                                plus the noise
logic                           proved equal to the start netlist
=============================== ==================================================

The noise of a figure is the largest change that an unedited rerun of the
baseline shows in it, given as ``RERUNS``. Without a rerun it is taken as zero,
and the table says so. A figure missing from either file fails its row.

Outputs
=======

==================================== ==================================================
file in ``measure/``                 content
==================================== ==================================================
``figures.json``                     every figure below, and the sessions that failed
``skew_<mode>_<corner>.txt``         latency of every sink
``trunk_<mode>_<corner>.rpt``        the timer's slew and capacitance tables by net
``capacitance_slow.txt``             wire and pin capacitance of every trunk net
``setup_<mode>_<corner>.txt``        the 20 worst endpoints on the models (``hold_``
                                     alike)
``flat_setup_<mode>_<corner>.txt``   the 20 worst flat endpoints through partition
                                     pins and the worst path in full (``flat_hold_``
                                     alike)
``flat.txt``                         flat against model worst slack, each mode, corner
                                     and check
``congestion.txt``                   the global router's final table
``signoff/report.json``              signoff's placement and routing verdicts
``<session>.log``                    each session's log
==================================== ==================================================

Tests
=====

``make measure-selftest`` builds a stand-in chip (two router tiles, one
scratchpad, the clock mux and two trunk buffers, with small partition models
that carry clock-tree-path tables) and runs the scripts on it. Each check is
also fed a bad input and must fail with its own message: a partition clock pin
left unclocked, the wrong arrangement, a pin reached by both clocks, a missing
clock port, a model without the arc, unequal arcs, a word in a table, an
unknown time unit, a missing or load-indexed template, a clock net into a data
pin or a register, a trunk net without parasitics, missing parasitics for a
corner, a rewired netlist, damaged congestion tables and signoff reports, and
worse or missing dome figures, among them a flat hold slack below the
baseline's while the model figures are better. A rerun that differs by 7 ps
must widen that row's limit by 7 ps. A
heavily loaded trunk net must show up as slew violations. The hand-written
report excerpts and figures that the tests use are in ``tests/cases/measure/``.

``make flat-selftest`` runs one flat session on the measured dome path of the
reduced arrangement, at the fast corner in func mode, and must find
partition-to-partition paths with pessimism removal in ``same_pin`` mode. The
same session must then stop with its own message on a partition SPEF that is
missing, a partition SPEF cut after its first net, a missing top SPEF and a
model listing without paths, and gathering a measurement whose flat session
left no figures must fail.

The stand-in can also be placed and routed (``ROUTE=1`` in
``flow/measure/tests/standin_db.tcl``), which is how ``flow/measure/run`` was
tried before the reduced arrangement existed.
