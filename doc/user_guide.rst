=====================
dome-cts user guide
=====================

dome-cts builds the top-level clock trunk of a partitioned chip. It runs in
``openroad`` on a placed top database whose partitions are hard macros with
abstracts and timing models. It decides the trunk's topology, repeaters, layers
and wire lengths, writes a change list that can be replayed on the same
database, and writes a latency report for every partition clock pin by mode and
corner.

The tool has two parts. The front end is Tcl inside ``openroad``. It traces the
clock network, writes a problem file, runs the engine, applies the solution,
times the result and feeds the residuals back. The engine (``dome-engine``) is a
C++ program that reads the problem file and the Liberty files it names and
writes a solution file. The two talk only through the files described below,
so the engine can be tested on its own and a crash in it never touches the
design.

Installation
============

The tool runs from a checkout of this repository. It needs:

========================= =====================================================
item                      use
========================= =====================================================
OpenROAD                  ``openroad`` on ``PATH``, version 26Q2 here
                          (``openroad -version``)
OpenROAD flow scripts     ``FLOW_HOME`` set to the ORFS ``flow`` folder, for
                          the default extraction rules and for the ASAP7
                          Liberty and RC files that the test chip's corner and
                          RC scripts read
CMake, C++17 compiler     to build the engine (CMake 3.16 or later, zlib
                          headers)
shell tools               ``bash``, ``mktemp``, ``sha256sum``, ``gzip``,
                          ``tail``
========================= =====================================================

The engine is built into ``build/engine``, where the front end looks for it:

.. code-block:: sh

   cmake -S engine -B build/engine -DCMAKE_BUILD_TYPE=Release
   cmake --build build/engine -j 3
   ctest --test-dir build/engine          # unit tests, optional

``make engine`` runs the same two build commands with four jobs, and ``make
engine-test`` runs the engine's and the front end's black-box tests. Another
engine can be named with ``-engine``.

``bin/dome-cts`` can be called by its path or found through ``PATH``. It
finds the front end relative to its own location, so it must stay in the
checkout, while a symbolic link to it may lie anywhere. It runs the
front end in ``openroad -no_init -no_splash -exit``, and the front end starts
one more ``openroad`` for every timer pass and every extraction, all found
through ``PATH``.

Inputs
======

=================== =============== =================================================
input               option          content
=================== =============== =================================================
top database        ``-db``         placed top with the partitions as hard macros
partition models    (corner script) one Liberty file per master and corner, with
                                    tabulated clock-tree-path arcs
constraints         ``-sdc``        one SDC file per mode
corner scripts      ``-corner``     one Tcl script per corner that reads its Liberty
layer RC            ``-rc``         Tcl script with ``set_layer_rc``
extraction rules    ``-rules``      OpenRCX rules of the platform
context             ``-context``    optional Tcl script that adds metal under the
                                    trunk before each extraction
reserved tracks     ``-tracks``     the reserved-track file (`Reserved-track file`_)
=================== =============== =================================================

Top database
------------

The database holds the placed top level at the clock-tree stage. The
partitions are block masters (LEF ``CLASS BLOCK``) with abstracts, the top's
standard cells are legalized, the supply grid is drawn as special wires, and
no clock tree has been built. It must have rows and a routing track grid on
every reserved layer. Its libraries must contain the trunk buffers
(``BUFx*_ASAP7_75t_R`` by default) and a default via between every pair of
adjacent routing layers.

Each clock runs from its top-level port to the partition clock pins through
existing nets. The only cell allowed on the way is a clock mux, a cell that
two clocks reach. The mux's select must be held constant by every mode's case
analysis, so that every partition clock pin is reached by one clock in each
mode. Every sink pin must be crossed by a reserved track of the layer above it
(M7 over the partitions' M6 pins on ASAP7) with room for a via.

Partitions may be placed ``R0``, ``MX`` or ``MY``. Standard cells may also be
``R180``. A rotated instance (``R90``, ``R270``, ``MXR90``, ``MYR90``) is
refused by the front end, and a partition placed ``R180`` by the engine.

Partition models
----------------

Each partition master needs one Liberty file per corner, read by the corner
script. The file holds a cell with the master's name. Each of its clock pins
carries a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc, each with
a ``cell_rise`` table over the input transition of the pin. The two arcs must
give the same values, which are the partition's own insertion delay from its
extraction. The time unit may be ps or ns. The test chip's router model at the
slow corner has, for example:

.. code-block:: text

   lu_table_template(clock_tree_slew) {
     variable_1 : input_net_transition;
     index_1("10, 20, 30, 40, 50, 60, 70, 80");
   }
   ...
       timing() {
         timing_sense : positive_unate;
         timing_type : min_clock_tree_path;
         cell_rise(clock_tree_slew) {
           values("171.385, 175.082, 178.977, 182.805, 186.224, 189.642, 193.061, 196.337");
         }

A sink's latency is the timer's arrival at the pin plus this table at the
pin's slew.

Constraints, corners and layer RC
---------------------------------

Every timer pass runs in a fresh ``openroad`` and does the following, in this
order:

#. ``read_db`` of the database,
#. the corner script, with ``DOME_CORNER`` set to the corner's name,
#. the ``-rc`` script,
#. ``read_sdc`` of the mode's SDC, with ``DOME_MODE`` set to the mode's name,
#. ``estimate_parasitics -placement``, and in the closed loop ``read_spef`` of
   the round's trunk extraction.

The corner script must read, with ``read_liberty``, the standard cells (the
buffers and the mux included) and exactly one model per partition master. The
front end records the files it reads, and the change list checks the model
and standard-cell files by their paths. The SDC must define every clock with exactly one source
port, the same clocks and periods in every mode, and the case value of the mux
select.

The ``-rc`` script sets the RC of every reserved layer and of the two layers
above the buffer pins (M2 and M3 on ASAP7), on which the engine draws its
pin-access stubs, and the resistance of every via layer. These layers must
have the same RC at every corner. Other nets are timed on placement estimates with this
RC. The reserved layers are timed on the extraction instead, and their RC for
the engine comes from the extraction rules (see `Wire RC`_).

The front end writes each clock port's input transition from the SDC as a
``portslew`` record, the largest over modes, corners and edges, so the engine
drives each port's net as the timer does. A clock port that the timer gives no
transition for stops the run.

The test chip's own scripts are:

============ ============================ ===========================================
option       file                         needs
============ ============================ ===========================================
``-sdc``     ``flow/top/noc_chip.sdc``    ``DOME_MODE`` of ``func`` or ``sync``
``-corner``  ``flow/common/corner.tcl``   ``FLOW_HOME``, and the views folder from
                                          ``DOME_VIEWS``, else ``$BUILD/views``,
                                          else ``build/$ARR/views``
``-rc``      ``flow/common/rc.tcl``       ``FLOW_HOME``
``-context`` ``flow/dome/context.tcl``    ``DOME_METAL_SHAPES``, the partitions'
                                          routed M5 and M6 (``build/<arr>/metal``)
============ ============================ ===========================================

The relative paths in ``corner.tcl`` are taken from the directory the tool is
started in, so it is started from the checkout's root or given ``DOME_VIEWS``.

Extraction rules and context
----------------------------

``-rules`` names the OpenRCX rules file. It defaults to
``$FLOW_HOME/platforms/asap7/rcx_patterns.rules`` and is required when
``FLOW_HOME`` is not set. Every round's trunk is extracted with it, and the
engine's R and C per um of the reserved layers are derived from it.

``-context`` names a script that is sourced in the extraction process after
the trunk has been drawn as routing and before ``extract_parasitics``. It may
add any shapes to the loaded block, and it must leave the trunk nets alone.
The database it changes is thrown away after the extraction. Without it,
OpenRCX sees the trunk, the supply grid and the partition abstracts, which
are obstructions and not metal.

Running the tool
================

The tool is run from the checkout's root. On the test chip's reduced
arrangement, with the environment of the `Worked example: the reduced chip`_
(``ARR`` and ``DOME_METAL_SHAPES`` set), the command is:

.. code-block:: sh

   bin/dome-cts -db build/reduced/start/start.odb \
       -sdc func=flow/top/noc_chip.sdc -sdc sync=flow/top/noc_chip.sdc \
       -corner slow=flow/common/corner.tcl -corner fast=flow/common/corner.tcl \
       -rc flow/common/rc.tcl -rules $FLOW_HOME/platforms/asap7/rcx_patterns.rules \
       -context flow/dome/context.tcl -tracks build/reduced/start/tracks.txt \
       -out build/reduced/dome/tool

``-tracks``, ``-rc``, ``-out``, at least one ``-sdc`` and one ``-corner`` are
required, and ``-rules`` where ``FLOW_HOME`` is not set. ``-help`` prints the
usage and exits 0.

A run first traces the clocks (one timer pass per mode and corner), checks the
inputs and writes ``problem.txt``. Each round then runs the engine, applies
its solution to the database in memory, extracts the drawn trunk and times
it in every mode and corner. The loop stops when every clock's spread is
within ``-spread`` (``spread met``), after two rounds in a row without a
better worst spread than the best so far (``no better spread in two
rounds``), or after ``-rounds`` rounds (``round limit``), and the round with
the smallest worst spread is kept. A round in which the engine rebuilt the
trunk starts the count of rounds without a better spread again. Its figures always come from a timer pass on
exactly the trunk that the change list draws. `Inside the front end`_ gives
the details.

====================== =========================================================
option                 meaning
====================== =========================================================
``-db FILE``           top database, or the loaded one if omitted (only
                       when called from Tcl in ``openroad``, see below)
``-sdc MODE=FILE``     constraints of one mode, once per mode (the mode name
                       is letters, digits and ``_``)
``-corner NAME=FILE``  corner script, once per corner
``-rc FILE``           layer RC script
``-rules FILE``        OpenRCX extraction rules, by default
                       ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``
``-context FILE``      script sourced before each extraction of the trunk
``-tracks FILE``       reserved-track file
``-out DIR``           output folder, created if needed
``-engine FILE``       engine executable, ``build/engine/dome-engine`` in the
                       checkout by default
``-buffers PATTERN``   glob pattern of the masters the trunk may use,
                       ``BUFx*_ASAP7_75t_R`` by default. Those with a Liberty
                       cell at every corner are offered to the engine.
``-slew PS``           slew limit on trunk nets, 60 by default
``-cap FF``            capacitance limit on trunk nets, none by default
``-spread PS``         stop spread of the closed loop per clock, mode and
                       corner, 4 by default
``-rounds N``          closed-loop rounds at most, 8 by default
``-jobs N``            timer passes run side by side, 4 by default
``-solution FILE``     apply this solution file (and the ``.spef`` beside it,
                       if any) instead of running the engine, for one round
``-problem-only``      stop once the problem file is written (and accepted by
                       the engine's ``check``, if the engine exists)
``-keep_mux``          leave every clock mux where it stands; by default the
                       engine places each mux that is not ``FIXED``
``-incremental DIR``   keep the trunk of the run whose output folder is DIR
                       and rebuild only what the new database releases
                       (`Incremental runs`_)
``-help``              print the usage
``-version``           print the version (``dome-cts 2.0``) and stop
====================== =========================================================

Note that ``-spread`` sets the front end's stop and the report's misses only.
The engine's own stop spread, which decides its ``miss`` records and its exit
status 4, is fixed at 4 ps.

Each timer pass and extraction is one ``openroad`` process, so a run uses up
to ``-jobs`` cores. There is one timer pass per mode and corner in each round.

The front end is also a Tcl package. In ``openroad``, with the database
loaded, ``dome_cts::run`` takes the same options:

.. code-block:: tcl

   lappend auto_path /path/to/checkout/frontend
   package require dome_cts
   read_db build/reduced/start/start.odb
   set status [dome_cts::run -sdc func=flow/top/noc_chip.sdc \
       -corner slow=flow/common/corner.tcl -rc flow/common/rc.tcl \
       -tracks build/reduced/start/tracks.txt -out build/reduced/dome/tool]

It returns 0 or 4 like the exit status below, or an empty string after
``-problem-only``, ``-help`` and ``-version``. An error is raised with ``errorCode``
``DOME_CTS`` and a message that starts with ``dome-cts:``. Without ``-db`` the
loaded database is written to a scratch file for the timer passes. The loaded
block holds the kept trunk when the run returns.

Outputs
-------

================================ ============================================
file                             content
================================ ============================================
``problem.txt``                  the problem (`Problem file`_)
``solution.<round>.txt``         the engine's solution of each round
``trunk.<round>.spef``           the engine's RC of each round's trunk
``rcx.<round>.spef``             OpenRCX on each round's drawn trunk
``correction.<round>.txt``       the timer's figures fed to that round
``trunk.spef``                   the extracted RC of the kept round, as
                                 its last timer pass read it
``changes.tcl``                  the change list of the kept round
``report.txt``                   the latency report of the final timer pass
``runtime.txt``                  the run's wall time, rounds, stop reason
                                 and kept round
``released.txt``                 in an incremental run, the records that the
                                 replay of the base trunk released
================================ ============================================

The scratch folder ``work/`` inside the output folder holds the engine logs,
the timer and extraction jobs with their logs, and the scratch database. It is
removed when the run succeeds and kept when a round fails. The output folder
is not emptied first, so a rerun into the same folder leaves the files of
higher rounds and, if it fails, the older ``changes.tcl`` and ``report.txt``.
Give every run a new folder, or remove the old one.

Report
------

``report.txt`` starts with one row per sink, mode and corner, taken from the
final timer pass:

.. code-block:: text

   pin                          mode   corner clock     latency   target deviation status reason
   u_router_0_1/clk             func   slow   clk_noc     318.2    319.4      -1.2    met -
   u_spm_0/clk_net              func   slow   clk_noc     321.0    319.4       1.6    met -

The latency is the rising arrival plus the partition's insertion at the pin's
slew (ps). The target is the engine's ``target`` record for the clock, mode
and corner in the kept solution, if it has one, and otherwise the middle of
the clock's latencies. The present engine writes no ``target`` records. The
deviation is the latency less the target.

A row is ``miss`` for either of these reasons, joined by ``;`` when both
apply:

========================================= ==========================================
reason                                    when
========================================= ==========================================
``late by X ps after N rounds (STOP)``    the clock's spread in that mode and corner
                                          is over ``-spread`` and the pin lies more
                                          than half of ``-spread`` from the target
                                          (``early`` when it lies below). X is the
                                          excess over that half, N the rounds run,
                                          and STOP says why the loop stopped and
                                          which round was kept (``no better
                                          spread in two rounds, round 1
                                          kept``).
``slew S ps over the L ps limit``         the pin's slew at the timer is over
                                          ``-slew``
========================================= ==========================================

A clock within ``-spread`` therefore shows no early or late miss, and one over
it shows at least one.

The rows are followed by these tables:

* the spread of every clock, mode and corner (pins, earliest, latest, spread),
* the falling latency of every pin, for information,
* ``Trunk pins over the slew limit``, every pin of a trunk net (buffer inputs
  included) whose slew at the timer exceeds ``-slew``. A buffer or mux input
  among them makes no row miss but sets exit status 4,
* ``Trunk as drawn``, the wire and pin capacitance and buffer count from the
  engine's ``summary`` record,
* ``Rounds``, with the stop reason, the worst spread, the count of missing
  rows and the count of trunk buffer and mux inputs over the slew limit,
* the trunk of every clock from the engine's ``trunk`` records of the kept
  round (wire length per layer, buffers, capacitance at the first corner and
  the trunk part of the latency by mode and corner),
* the engine's own ``miss`` records of the kept round, if any. These are
  predictions made before the round's timer pass, and their reasons are given
  under `Solution file`_,
* ``Clock muxes``, each mux's lower-left corner and orientation in the start
  database and where the kept round placed it (``not moved`` with the reason
  otherwise),
* the load that sets each clock's target at each corner, with the latency
  behind it, from the kept round's ``latest`` records,
* every round with its rule set, what the engine did (``build`` in round 0,
  ``retune N`` with the count of merges balanced again, or ``rebuild``) and
  the worst spread at the timer, followed by the merge and reason of each
  rebuild:

The lines below are from the front end's test with a stand-in engine, which
hands back the same trunk every round and says it rebuilt in round 2:

.. code-block:: text

   round  rule                   change      spread
       0  delay plain 4 10       build         0.14
       1  delay plain 4 10       retune 0      0.14
       2  delay plain 4 10       rebuild       0.14
       3  delay plain 4 10       retune 0      0.14
       4  delay plain 4 10       retune 0      0.14
     round 2 rebuilt at the merge at 10.000 20.000 stand-in rebuild

The stop reason also follows ``dome-cts:`` in the tool's last line and the
round count in ``runtime.txt`` (``23.5 s, 5 rounds, no better spread in two
rounds, round 0 kept`` in that test).

Change list and replay
----------------------

``changes.tcl`` replays the kept trunk on the database it was built on, or on a
start database rebuilt from the same floorplan with new partition views. It is
sourced in ``openroad`` after ``read_db`` and needs no Liberty loaded:

.. code-block:: tcl

   read_db build/reduced/start/start.odb
   source build/reduced/dome/tool/changes.tcl
   write_db trunk.odb

It first checks the database against two kinds of checksum recorded when the
list was written:

================= ==============================================================
checksum          content
================= ==============================================================
``trunk``         die, rows and track grids, the master, origin and orientation
                  of every block instance, the master of each clock mux, the
                  clock ports' shapes, the reserved-track file, the names and
                  abstracts of the masters that ``-buffers`` matches, and the
                  standard-cell Liberty files of each corner
``view:MASTER``   size, pin shapes and obstructions of a partition master, and
                  its model file at each corner
================= ==============================================================

Files are checked at the absolute paths the tool read them from, and a file
that is no longer there counts as changed. Placed top cells other than the
trunk's own, such as link repeaters and tie cells, are in neither checksum,
because a rebuilt start database places them anew.

If the trunk's own inputs differ, the list raises an error that names the
first changed item and replays nothing, for example after a partition was
moved by 0.54 um:

.. code-block:: text

   dome-cts change list: a trunk input changed since it was built: inst u_b was 'blk_stub_steep 70000 20000 MY', now 'blk_stub_steep 70540 20000 MY'; nothing was replayed

A database that already holds the trunk's buffers is refused in the same way.
A changed partition view does not stop the replay. Its sinks are released
instead, and so is the branch below a kept buffer or mux whose site is taken
by a placed cell or a placement blockage, and the branch below a kept net
whose wire or via crosses a routing obstruction or a shape of a changed view.
Every net and cell that then serves only released sinks is released as well,
and the via stack down to each released pin is left out. A released sink stays
on the net it has in the database. Everything else is replayed as written. The
list prints the counts (``dome-cts change list: released 1 sinks, 13 nets and
13 cells``) and leaves the records in ``dome_replay::released_records``, one
a line with its cause:

.. code-block:: text

   sink u_a/ck view blk_stub changed: abstract changed
   net dome_net_9 wire on M7 crosses routing obstruction
   cell dome_buf_13 site taken by placed cell dome_test_plant
   net dome_net_1 serves only released sinks

Every clock mux goes back to the site it had in the run that wrote the list,
also when ``-keep_mux`` left it where the start database had it. The mux is
checked like a trunk buffer, not by the ``trunk`` checksum, because a start
database rebuilt by the stock flow may place it a site away, as the second
arrangement's post-drop database did (``u_clkmux`` at 257.796 um instead of
257.742 um). Only when its own site is taken by a placed cell is the mux
released, and with it every net on its pins and the sinks below them:

.. code-block:: text

   cell u_mux site taken by placed cell dome_test_plant
   net clk_mux on mux u_mux, site taken by placed cell dome_test_plant
   sink u_a/ck below mux u_mux, site taken by placed cell dome_test_plant

A released mux stays where the database has it.

The list then puts each kept clock mux on its site, creates the trunk
cells (``FIRM``, the odb name of DEF ``FIXED``, for the muxes as
well), connects their supply pins, creates and connects the trunk nets,
draws the wiring as special wires so that the router keeps it, and gives each
trunk net the boolean property ``dome_trunk``. It ends with one line, for
example ``dome-cts change list: 8 cells, 11 nets replayed``, counting the
cells and nets it kept, and leaves ``dome_trunk_cells`` (the kept muxes
included) and ``dome_trunk_nets`` set to them for the commands that follow.
``flow/dome/replay.tcl`` is the test chip's replay step. It reads
``DOME_START``, sources ``DOME_CHANGES``, marks the trunk cells and nets
do-not-touch, and writes ``DOME_OUT`` and the released records in
``released.txt`` beside it, which is empty when the whole trunk was replayed:

.. code-block:: sh

   DOME_START=build/reduced/start/start.odb DOME_CHANGES=build/reduced/dome/tool/changes.tcl \
       DOME_OUT=trunk.odb openroad -no_init -exit flow/dome/replay.tcl

``make dome ARR=<arr>`` runs the tool, this replay and the rest of the dome
path (repair, routing with the trunk held, splice and extraction), see the
chip flow document.

Incremental runs
----------------

After a partition is hardened again, its new views change the insertion delay
and often the clock pin of every copy, while the rest of the chip stands. The
start database is rebuilt by the stock flow from the new views, and the tool
is run on it with ``-incremental`` and the output folder of the run that drew
the old trunk:

.. code-block:: sh

   bin/dome-cts -db build/reduced_drop/start/start.odb ... -keep_mux \
       -incremental build/reduced/dome/tool -out build/reduced_drop/dome/tool

The folder must hold that run's ``problem.txt``, ``runtime.txt``,
``changes.tcl``, ``report.txt`` and the solution of the round that
``runtime.txt`` names as kept. Before the clocks are traced, the front end
replays the old change list on the database in a scratch ``openroad``. A
replay error, such as a changed trunk input or a database that already holds
the trunk, stops the run with the list's message before anything is written:

.. code-block:: text

   dome-cts: the base trunk does not replay: dome-cts change list: a trunk input changed since it was built: inst u_b was 'blk_stub 70000 20000 MY', now 'blk_stub 70540 20000 MY'; nothing was replayed

Otherwise the replay's records (`Change list and replay`_) go to
``released.txt`` in the output folder, empty when nothing was released. Every
clock mux that the replay kept is moved to the old trunk's site in the
database before the problem is written, so ``-keep_mux`` keeps it there. The
engine then gets the old problem, the old kept solution and the released
records in every round:

.. code-block:: sh

   dome-engine solve --problem OUT/problem.txt --out OUT/solution.0.txt ... \
       --base-problem DIR/problem.txt --base DIR/solution.1.txt --released OUT/released.txt

A round whose solution has no ``base`` or ``incremental`` record stops the
run, because the engine did not keep the old trunk. The loop runs as in a
normal run otherwise.

The report ends with an incremental section:

* the old trunk's round and rule, each mux moved to its site, and the counts
  of released sinks, nets and cells,
* every buffer, net and sink that the engine added, changed, released or
  removed, from the solution's ``delta`` records, with its name in the old
  trunk and the cause, followed by the counts of the kept ones,
* the kept buffers, kept wire and untouched sinks against the old trunk's,
  from the ``incremental`` record,
* where the targets moved, the engine's shift of the kept sinks by clock,
  mode and corner, from the ``shift`` records,
* the latency of every kept sink in each mode and corner against the old
  report, with the shift and its range per mode and corner.

On an unchanged database the front end's test, with a stand-in engine that
hands back the old trunk, gave:

.. code-block:: text

   Incremental run on the trunk of round 0 of .../incremental_base/out
   base trunk: round 0, rule delay lowratio 2 20
   clock mux u_mux moved from 115.020 64.800 to the base trunk's site 59.940 1.080 R0
   released by the replay: 0 sinks, 0 nets, 0 cells (released.txt)

   Kept of the base: 6 of 6 buffers, 225.7 of 225.7 um of wire, 2 of 2 sinks untouched

   pin                          mode   corner      base       now    shift
   u_a/ck                       func   slow       264.3     264.3     -0.0

Errors and exit status
----------------------

=========== ============================================== =============================================
status      ``bin/dome-cts``                               ``dome-engine``
=========== ============================================== =============================================
0           every output written, no row missing           solution and SPEF written, every clock within
                                                           4 ps in every mode and corner as predicted
1           any error: bad option or input, the engine     internal error (``dome-engine: error:
            refused the problem or failed, a timer pass    internal:``), nothing written
            or extraction failed
2                                                          bad command line, or bad or unsupported input
3                                                          no legal trunk (``dome-engine: error: no
                                                           legal solution:``)
4           every output written, at least one row         solution and SPEF written, a clock over 4 ps,
            missing or a trunk buffer or mux input over    and a ``miss`` record per pin, mode and
            the slew limit at the last timer pass          corner that misses
=========== ============================================== =============================================

The tool prints its error on stderr as one message starting with
``dome-cts:``. An engine error is passed on in that message with the
engine's own line. A round in which the engine exits 4 is used like any
other, and the log says ``dome-cts: round N: the engine predicts missed
targets, see the miss records of`` followed by that round's solution file.

The database file given with ``-db`` is only read, never written. What a
failed run leaves in the output folder depends on when it stops:

==================== ============================================================
failure              output folder
==================== ============================================================
before the problem   not created, or left as it was (bad options, unreadable
                     files, the track file, orientations and everything found
                     while the clocks are traced and checked)
engine check         ``problem.txt`` and an empty ``work/``, when the engine is
                     missing or refuses the problem
in a round           ``problem.txt``, the files of the rounds before, and
                     ``work/`` with the logs of the failing round
==================== ============================================================

Messages the tool gave on the test chip's inputs include:

.. code-block:: text

   dome-cts: option -tracks is required
   dome-cts: cannot read missing.tcl
   dome-cts: rotated instances are not supported: u_router_0_1 (R90)
   dome-cts: corner slow has no timing models for block spm_tile
   dome-cts: .../bad_tracks.txt:3: M7 is vertical in the technology, not horizontal
   dome-cts: the engine refused the problem:
   dome-engine: error: .../problem.txt: sink u_router_0_1/clk has orientation R180; only N, MX and MY placements are supported

A usage error prints the usage after the message. When a timer pass fails,
the message gives the last five lines of its log. A pass that fails while the
clocks are traced has its log in a scratch folder under ``/tmp`` that is
removed before the message is printed, so the full log is not kept. A corner
script that needs an environment variable fails in this way (here the test
chip's ``corner.tcl`` without ``ARR``, ``BUILD`` or ``DOME_VIEWS``):

.. code-block:: text

   dome-cts: timer pass for mode func, corner slow failed; see /tmp/dome-cts.YMTlHO/timer.func.slow.log:
   Error: timer.tcl, 29 can't read "::env(ARR)": no such variable

Running the engine by hand
==========================

``dome-engine`` can be run on a problem file without OpenROAD:

.. code-block:: sh

   build/engine/dome-engine check --problem problem.txt
   build/engine/dome-engine solve --problem problem.txt --out solution.0.txt \
       --spef trunk.spef --log engine.log
   build/engine/dome-engine solve --problem problem.txt \
       --correction correction.1.txt --previous solution.0.txt \
       --out solution.1.txt --spef trunk.spef
   build/engine/dome-engine solve --problem problem.txt --out solution.0.txt \
       --base-problem old/problem.txt --base old/solution.2.txt \
       --released released.txt

``check`` reads and checks the problem, loads the Liberty files it names and
builds the track graph. ``dome-engine version`` prints ``dome-engine 2.0``. ``solve`` also builds, balances and times the trunk,
checks its shapes and writes the solution.

========================= ===================================================
option                    meaning
========================= ===================================================
``--problem FILE``        problem file (required)
``--out FILE``            solution file to write (required by ``solve``)
``--spef FILE``           trunk SPEF to write beside the solution
``--correction FILE``     timer figures of the previous round, given with
                          ``--previous``
``--previous FILE``       the solution those figures belong to, given with
                          ``--correction``
``--rounds-left N``       closed-loop rounds that may still follow this one,
                          0 when omitted. A rebuild needs at least 2.
``--log FILE``            run log (graph size, trees, spreads, capacitance,
                          run time); stderr when omitted
``--base-problem FILE``   problem file of the run whose trunk an incremental
                          run keeps, given with ``--base``
``--base FILE``           that run's kept solution, given with
                          ``--base-problem`` in every round of an
                          incremental run
``--released FILE``       released records of the change-list replay
                          (`Released records`_), optional, with ``--base``
========================= ===================================================

The exit statuses are in the table above. Errors print one line starting with
``dome-engine: error:`` that names the file and line, or the sink or net and
the reason. A command-line error is followed by the usage. On status 1, 2 and
3 no solution or SPEF is written. On status 2 and 3 the log, if ``--log``
was given, holds what was logged up to the error. Status 4 also prints
``dome-engine: targets missed, see the miss records of FILE``. The solution
and SPEF are written to a temporary file and renamed, so a half-written
solution never appears. Two runs on the same input give the same files.

Worked example: the reduced chip
================================

The reduced arrangement of the test chip has two routers (one placed ``MY``)
and one scratchpad, with the clock mux ``u_clkmux`` selecting ``clk_spm`` or
``clk_noc`` for the scratchpad's ``clk_core``. Its start database, partition
views and reserved-track file are built by the chip flow:

.. code-block:: sh

   make engine
   make views start partition-metal ARR=reduced

The two partitions are hardened side by side, each on ``PART_CORES`` cores
(6 by default), so ``PART_CORES=1`` keeps the build on about two cores. From a
clean checkout on a busy machine, this took 34 minutes for the router and 14
for the scratchpad with ``PART_CORES=1``, another minute and a half for the
views, and 35 s for the start database and the partition metal. The results
are ``build/reduced/start/start.odb``, ``build/reduced/start/tracks.txt``, the
models ``build/reduced/views/<master>/<master>_<corner>.lib`` and the
partition metal under ``build/reduced/metal``.

The ``start`` target does not rebuild the views. With views already in
``build/reduced/views`` (copied with their stage files from another build
folder, for example), ``make start partition-metal ARR=reduced`` builds only
the start database and the metal, in under a minute. ``partition-metal`` also
needs the partitions' ORFS results under ``build/reduced/part``.

From the checkout's root, the tool is then run with both modes and corners
(``-jobs 3`` keeps it on three cores):

.. code-block:: sh

   export ARR=reduced DOME_METAL_SHAPES=build/reduced/metal
   bin/dome-cts -db build/reduced/start/start.odb \
       -sdc func=flow/top/noc_chip.sdc -sdc sync=flow/top/noc_chip.sdc \
       -corner slow=flow/common/corner.tcl -corner fast=flow/common/corner.tcl \
       -rc flow/common/rc.tcl -rules $FLOW_HOME/platforms/asap7/rcx_patterns.rules \
       -context flow/dome/context.tcl -tracks build/reduced/start/tracks.txt \
       -jobs 3 -out build/reduced/dome/tool

The track file reserves every 32nd track of M7 and M8, each with one free
track on both sides:

.. code-block:: text

   dome-tracks 1
   units um
   reserve M7 vertical 0.016 0.064 32 0 1
   reserve M8 horizontal 0.116 0.080 32 0 1

The run took 39 s here on a busy machine and stopped after the second round:

.. code-block:: text

   dome-cts: tracing the clocks in 2 modes and 2 corners
   dome-cts: M7 from the extraction rules, 0.0125095 kohm/um, 0.0908826 fF/um (nothing below, nothing above 84.0%; nothing below, under M8 16.0%)
   dome-cts: M8 from the extraction rules, 0.00844656 kohm/um, 0.0910445 fF/um (nothing below, nothing above 55.3%; nothing below, under M9 39.1%; ...)
   dome-cts: problem written, 4 sinks
   dome-cts: trunk extracted in 0.5 s
   dome-cts: round 0, worst spread 4.98 ps
   dome-cts: trunk extracted in 0.3 s
   dome-cts: round 1, worst spread 2.84 ps
   dome-cts: round 1 kept, worst spread 2.84 ps, 0 pin rows missing, 1 trunk inputs over the slew limit, 38.6 s

Its exit status was 4. The report's spread table and trunk summary were:

.. code-block:: text

   clock    mode   corner  pins earliest   latest  spread
   clk_noc  func   fast       3    167.0    169.5     2.6
   clk_noc  func   slow       3    318.5    320.0     1.5
   clk_noc  sync   fast       4    167.0    169.5     2.6
   clk_noc  sync   slow       4    317.1    320.0     2.8
   clk_spm  func   fast       1    137.4    137.4     0.0
   clk_spm  func   slow       1    261.6    261.6     0.0

   Trunk pins over the slew limit:
     dome_buf_7/A func slow 60.4
     dome_buf_7/A sync slow 60.4

   Trunk as drawn: wire 42.74 fF, pins 5.41 fF, 8 buffers

   Rounds: 2, stopped: spread met, round 1 kept, worst spread 2.84 ps, pins missing: 0, trunk buffer and mux inputs over the slew limit: 1

   clock          M2       M3       M7       M8 buffers      cap  latency min..max by mode and corner
   clk_noc       5.7      5.8    200.3    208.9       7     43.6  func/slow 132.1..189.6 func/fast 76.4..101.8 sync/slow 132.1..189.6 sync/fast 76.4..103.9
   clk_spm       2.2      3.3     60.2     63.5       2    13.72  func/slow 131.6..131.6 func/fast 71.2..71.2

Every pin met its target, but one trunk buffer input ends 0.4 ps over the
60 ps limit at the slow corner, so the status is 4. The dome path gives the
tool ``-slew 52`` for this reason (``flow/dome/run``). In sync mode the
scratchpad's ``clk_core`` is on ``clk_noc``, which then has four pins. The mux
tree counts under both clocks in the per-clock table, so its buffer counts add
up to one more than the eight of the summary.

The change list replays on the start database:

.. code-block:: text

   $ DOME_START=build/reduced/start/start.odb DOME_CHANGES=build/reduced/dome/tool/changes.tcl \
       DOME_OUT=/tmp/trunk.odb openroad -no_init -exit flow/dome/replay.tcl
   dome-cts change list: 8 cells, 11 nets replayed

Both checks were repeated with the change list of the present version, written
with ``-solution`` from another round-0 trunk of the same inputs (6 buffers,
9 nets, the mux placed). On the start database it replayed ``6 cells, 9 nets``
and released nothing. On its own ``trunk.odb`` it stopped with ``the database
already holds trunk cell dome_buf_0; nothing was replayed``, and ``openroad``
exited 1 without writing a database. After a comment had been appended to a
copy of ``spm_tile_fast.lib``, it released the scratchpad's two pins, the
clock mux, four of the six buffers and six of the nine nets, and replayed the
rest (``2 cells, 3 nets replayed``).

A tighter stop spread shows the miss rows. With ``-spread 1 -rounds 3`` the
same inputs gave ``round 1 kept, worst spread 2.84 ps, 11 pin rows missing``,
exit status 4 and rows such as:

.. code-block:: text

   u_router_1_1/clk             func   slow   clk_noc     318.5    319.2      -0.8   miss early by 0.3 ps after 3 rounds (round limit, round 1 kept)
   u_spm_0/clk_net              func   slow   clk_noc     320.0    319.2       0.8   miss late by 0.3 ps after 3 rounds (round limit, round 1 kept)

The engine can be rerun by hand on the problem that the tool wrote. ``check``
printed ``graph 176 track pieces, 6498 nodes`` on stderr and exited 0, and
``solve`` wrote the same trunk of 8 buffers. With every ``free`` record
removed from the problem, ``solve`` exited 3 with ``dome-engine: error: no
legal solution: net clk_core: no buffer site near mux output u_clkmux/Y``.

Netlist drop of the reduced chip
--------------------------------

The reduced chip has a netlist drop of its own, the arrangement
``reduced_drop``. Its router is hardened again with the reorder buffers
moved west, the clock tree of the second router version and the clock pin
16.3 um further north, while its footprint and data pins stay where the
reduced top budgets them. From a clean checkout, the reduced chip is built
first and then the drop:

.. code-block:: sh

   make engine
   make chip ARR=reduced PART_router_tile_CORES=3 PART_spm_tile_CORES=1 ROUTE_THREADS=4
   make drop ARR=reduced PART_router_tile_CORES=3 PART_spm_tile_CORES=1 ROUTE_THREADS=4

``make chip`` ends with the comparison, which exits non-zero on the reduced
chip's missed capacitance bar, after every stage is written. ``make drop``
needs only the reduced dome path (``build/reduced/dome/ready``). It hardens
both masters of ``reduced_drop``, builds and measures its start database,
baseline and baseline rerun, and then runs the dome path with the tool given
``-incremental build/reduced/dome/tool``. From a clean checkout with these
settings, ``make chip`` took 17 minutes and ``make drop`` 19, of which the
router's second version took 9 minutes to harden. The tool's log starts with
the replay of the old trunk:

.. code-block:: text

   dome-cts: base trunk of .../reduced/dome/tool replays, 8 records released, 1 clock muxes moved to its sites

``build/reduced_drop/dome/tool/released.txt`` releases both router pins and
the buffers and nets that served only them. The clock mux, which the stock
placement of the new start database put two sites west and one row up, goes
back to the old trunk's site. The report's incremental section gave:

.. code-block:: text

   kept: 10 cells, 12 nets, 2 sinks
   Kept of the base: 10 of 13 buffers, 242.3 of 443.7 um of wire, 1 of 4 sinks untouched

   pin                          mode   corner      base       now    shift
   u_spm_0/clk_core             func   slow       261.6     261.6      0.0
   u_spm_0/clk_net              func   slow       348.1     355.7      7.6

The new routers are about 35 ps faster at the slow corner. The kept
scratchpad sides hold their cells, so the delay the routers now lack goes on
their rebuilt branches, and the kept ``clk_net`` pin moved 7.6 ps.
``build/reduced_drop/compare.md`` has the bars against the new baseline,
with the rerun as the noise line. The routed skew was 5.06 ps at worst, the
trunk capacitance 58.2 fF against a limit of 34.3 fF, and flat hold at slow
3.9 ps worse than the baseline's, so ``make drop`` ends on that comparison.
The run record on the reduced drop has the figures and stage times.

File formats
============

The track, problem, solution and correction files are plain text, one record
per line. Tokens are separated by blanks, ``#`` starts a comment, and blank
lines are ignored. The first record names the format and its version (1 for
every format), and a reader refuses any other version. Names are database
names and never contain blanks. Numbers are decimal.

Units are fixed and stated in a ``units`` record that a reader checks. It is
``units um`` in the track file and ``units um ps fF kohm`` in the others:

=========== ======
quantity    unit
=========== ======
distance    um
time        ps
capacitance fF
resistance  kohm
=========== ======

With these units a product of resistance and capacitance is a time in ps.
Coordinates are in the top design's frame, and every distance is a multiple of
the database unit (0.001 um).

Reserved-track file
-------------------

.. code-block:: text

   dome-tracks 1
   units um
   reserve M7 vertical 0.016 0.064 32 0 1
   reserve M8 horizontal 0.116 0.080 32 0 1

A ``reserve`` record has the fields below. Track *k* of a layer lies at
``origin + pitch * (phase + every * k)`` for every *k* that falls inside the
die. The reserved tracks are the trunk's only tracks. The ``keep`` tracks on
each side of a reserved track are for the signal router to leave free (the
test chip's flow does this with ``flow/top/keepfree.tcl``).

=========== ==================================================
field       meaning
=========== ==================================================
layer       routing layer name from the technology
direction   ``vertical`` or ``horizontal``, must match the layer
origin      coordinate of the layer's track 0 (um)
pitch       the layer's track pitch (um)
every       one reserved track in this many
phase       index of the first reserved track within ``every``
keep        neighbouring tracks kept free on each side
=========== ==================================================

The header must be exactly ``dome-tracks 1`` and ``units um``. The tool
stops before anything is written on a layer that the technology does not have
as a routing layer, a direction that differs from the layer's, a field count
other than seven, a number that does not parse, a layer reserved twice, values
with ``every`` below 1, ``phase`` not below ``every`` or ``2 * keep`` not below
``every``, any other record, or a file with no ``reserve`` record. Every track
of the set (``every`` taken as 1) must also be a track of the database's own
grid on that layer, and the message names the first coordinate that is not.

Problem file
------------

Written by the front end, read by the engine. The lines below are taken
from the worked example's problem, one or two of each record.

.. code-block:: text

   dome-problem 1
   units um ps fF kohm
   design noc_chip
   die 0.000 0.000 108.864 108.000
   site asap7sc7p5t 0.054 0.270
   free 1.188 1.080 26.028 R0
   layer M7 vertical 0.064 0.032 0.0125095 0.0908826
   via M7 M8 VIA78 0.0082
   track M7 0.016 0.000 108.000
   blockage M7 34.392 78.752 43.982 94.032 macro u_router_0_1
   blockage M8 49.472 68.040 59.392 87.960 routing -
   corner slow
   liberty slow /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
   model router_tile slow /work/build/reduced/views/router_tile/router_tile_slow.lib
   buffer BUFx10_ASAP7_75t_R 0.756 A Y
   bufpin BUFx10_ASAP7_75t_R A M1 0.018 0.126 0.095 0.144
   limit slew 60
   clock clk_noc 1000.000 clk_noc
   port clk_noc M7 55.296 0.000 55.328 1.000
   net clk_noc clk_noc
   load clk_noc u_spm_0/clk_net
   mux u_clkmux AO22x2_ASAP7_75t_R 58.212 33.480 R0 Y
   muxin u_clkmux clk_noc B1
   mode func clk_sel 0
   sink u_spm_0/clk_net spm_tile clk_net R0 M6 15.432 43.552 21.432 43.584
   reach u_spm_0/clk_net func clk_noc -
   reach u_spm_0/clk_core func clk_spm u_clkmux

============ ==================================================================
record       fields
============ ==================================================================
design       top design name
die          die box: x0 y0 x1 y1
site         site name, width, height
free         a run of free sites: x0 y x1 orientation (row bottom y, sites
             from x0 to x1, the row's cell orientation ``R0`` or ``MX``)
layer        name, ``vertical`` or ``horizontal``, pitch, wire width, resistance
             per um, capacitance per um; for a reserved layer the mean over
             its tracks from the extraction rules (`Wire RC`_)
via          lower layer, upper layer, via definition name, resistance per cut;
             one record for each adjacent pair from M1 to M9
track        layer, the track's coordinate across its direction, start and end
             along it; one record per reserved track, unbroken
blockage     layer, x0 y0 x1 y1, kind (``macro``, ``routing``, ``power``,
             ``pin``), owner name or ``-``
corner       corner name; the ``liberty`` records that follow belong to it
liberty      corner name, path of a Liberty file (``.lib`` or ``.lib.gz``)
model        master, corner name, path of the partition's Liberty file
buffer       cell name, width, input pin, output pin; the engine only uses
             listed cells
bufpin       cell, pin, layer, x0 y0 x1 y1 relative to the cell origin in R0
limit        ``slew`` (ps) or ``cap`` (fF), value; applies to every trunk net
clock        clock name, period, source port
port         port name, layer, x0 y0 x1 y1 of its pin shape
portslew     port name, input transition at the port (ps); optional, 20 ps
             where a clock port has none, and below the slew limit; the
             front end writes one for every clock port
net          an existing clock net that the trunk replaces: name, driver
             (``port`` name or ``inst/pin``)
load         net, ``inst/pin`` that the net drives
mux          instance, cell, x, y, orientation, output pin; a placed clock mux
             whose output net is a clock net
muxin        mux instance, the clock that reaches this input, input pin
muxfree      mux instance, cell width (um); the engine may place this mux,
             and its present sites are among the ``free`` runs
mode         mode name, port, constant; one record per case value
sink         ``inst/pin``, master, master pin, orientation (``R0``, ``MX``
             or ``MY``, or ``N``, ``FS``, ``FN``), pin layer, x0 y0 x1 y1 of
             the transformed pin shape
reach        sink, mode, clock, ``-`` or the mux the clock passes
============ ==================================================================

The ``bufpin`` records cover the clock mux's cell as well as the buffers,
because the engine draws the mux's own pin stacks. The ``layer`` records
cover the reserved layers and the two stub layers above the buffer pins (M2
and M3 on ASAP7). The stub layers take their RC from the ``-rc`` script, as
the timer sees them, and the reserved layers from the extraction rules.

The engine reads each sink's insertion delay from the ``model`` file of its
master and corner, as described under `Partition models`_. Every sink needs
them at every corner. The engine refuses a record with the wrong field count,
a number that does not parse, an unknown layer, record or orientation, a
missing ``units``, ``die``, ``site``, ``corner``, ``buffer``, slew ``limit``,
``sink`` or ``net``, and a problem whose records do not agree (a ``load`` that
is neither a sink nor a mux input, a sink on no net, a ``reach`` naming an
unknown sink, mode, clock or mux, a clock port on a layer with no reserved
track, or a sink that no reserved track reaches). Each gives status 2.

Solution file
-------------

Written by the engine, read by the front end. The lines below are from the
worked example's round 0, whose engine wrote no ``inslew`` or ``rule``
records yet. The present engine writes an ``inslew`` for every trunk buffer
and mux input, mode and corner, and one ``rule`` record.

.. code-block:: text

   dome-solution 1
   units um ps fF kohm
   round 0
   cell dome_buf_0 BUFx5_ASAP7_75t_R 59.184 36.990 MX
   net clk_core u_clkmux/Y
   load clk_core dome_buf_0/A
   wire clk_core M7 59.408 33.705 59.408 36.625
   via clk_core VIA67 59.408 33.705
   predict u_spm_0/clk_net func slow 320.57 40.12
   trunk clk_noc length M7 197.7
   trunk clk_noc buffers 7
   trunk clk_noc cap 43.44
   trunk clk_noc latency func slow 131.82 190.42
   summary wirecap 42.57 pincap 5.41 buffers 8

============ ==================================================================
record       fields
============ ==================================================================
round        closed-loop round this solution belongs to
cell         new trunk cell: name, master, lower-left x, y, orientation
net          trunk net: name, driver (``port``, ``inst/pin``); an existing net
             keeps its name
load         net, ``inst/pin`` it drives
wire         net, layer, centreline x0 y0 x1 y1; one straight segment
via          net, via definition, x, y
inslew       ``inst/pin`` of a trunk buffer or mux input, mode, corner, planned
             slew at the pin (ps)
rule         rule set the trunk was built under: pairing (``delay``, ``wire``
             or ``latency``), chains (``plain`` or ``lowratio``), spare stage sites,
             stage sites a side
predict      sink, mode, corner, predicted latency with insertion, slew at pin
anchor       sink, mode, corner, the engine's model latency of the previous
             round, the timer's latency of it, the gain (rounds 1 and later)
trunk        clock, then one figure of its trunk: ``length`` layer um (drawn
             wire per layer, stubs included), ``buffers`` count, ``cap`` fF
             (wire plus buffer and mux input pins at the first corner), or
             ``latency`` mode corner least and most ps (the trunk part from
             the port to the pin, insertion left out). A clock's trunk is
             every tree its port drives and every mux tree it reaches, so a
             mux tree counts under both of its clocks
miss         sink, mode, corner, deviation from the middle of its clock's
             spread (ps), and the reason in words to the end of the line
target       clock, mode, corner, target latency (ps), optional (the present
             engine writes none)
summary      ``wirecap`` fF ``pincap`` fF ``buffers`` count of the whole trunk
knob         one side of a merge: net, merge point x y, then the engine's graph
             nodes from the merge point down to the side's root (the next load
             or merge), both included
knobcell     a buffer on the side of the ``knob`` record above it: graph node,
             master, lower-left x, y, orientation, ``stage`` or ``repeater``
retune       merges balanced again in this round (rounds 1 and later)
built        round that built the trunk of this solution (0, or the round of
             its rebuild); a rebuilt trunk is retuned for two rounds before it
             may be rebuilt again
rebuild      merge point x y and the reason, in words to the end of the line,
             where a round built the trunk again
place        mux instance, lower-left x, y, orientation (``R0`` or ``MX``, the
             row's) of a mux that the engine moved; at most one per ``muxfree``
latest       clock, load (``inst/pin`` of a sink or mux input), corner, and the
             latency behind that load (ps, from its tap on the trunk to the
             sinks, insertion included); the load with the most, which sets
             the clock's target
base         round and rule set of the base solution of an incremental run
delta        ``sink``, ``cell`` or ``net``, then ``kept``, ``added``,
             ``changed``, ``released`` or ``removed``, the name in this
             solution and in the base (``-`` for none), and the cause to the
             end of the line (incremental runs)
shift        clock, mode, corner, mean move of the kept sinks' model latency
             against the base trunk (ps) and the cause, where it is over
             1 ps (incremental runs)
incremental  ``cells`` kept and base buffers, ``wire`` kept and base um,
             ``sinks`` untouched and all (incremental runs)
============ ==================================================================

A ``miss`` record is written for every pin whose clock's predicted spread is
over 4 ps and which lies more than 2 ps from the middle. Its reason is one of
two, for example:

.. code-block:: text

   miss u_core_0_0/ck sync slow 2.16 late in a 7.17 ps spread, no stage and detour pair at the merge at 75.79 56.44 reaches both corners, leaving it 5.46 ps against u_mux/B1
   miss u_mem_0/ck_net sync slow 2.07 late in a 7.17 ps spread, every merge on its path met its tolerance and their residuals add up

The first names the merge point on the pin's path with the largest residual
at that corner, whose settings could not bring both sides together at both
corners, and the pin or mux input on the other side. The second says that
every merge met its 0.5 ps tolerance and the residuals added up along the
path. Both lines are from the engine's test problem ``two_clocks_mux``.

The ``knob`` and ``knobcell`` records hold every merge side of the trunk.
The next round builds the trunk of the ``rule`` record without any
correction, which always gives the same topology, lays each side down as
recorded and checks that the result gives the ``predict`` records back within
0.02 ps. A round therefore predicts with its anchors as their records give
them back, rounded to 0.001 ps and the gain to three places. A gain carried
to more places once put a pin that its round had moved by 62 ps 0.03 ps off
in the next round. The graph node numbers are valid only for the problem file
and engine that wrote them, and a previous solution whose knobs do not fit its
trunk stops the engine with status 2.

The front end reads every record above except ``anchor``, ``inslew``,
``knob`` and ``knobcell``, and logs the ``rule`` and the ``retune`` count or
``rebuild`` of each round. The four unread records and any other record of the form ``[a-z][a-z_]*`` are passed back unread and
named once in the log, and other text, a wrong header or wrong units stops
the run.

A ``predict`` latency is corrected by the sink's ``anchor`` where there is one.
The gain scales the move of the whole latency from the clock port. The balance
times a mux tree from its mux input, so it adds the latency ahead of the mux
before the gain applies. Without that, two pins of one mux tree whose gains
differ were set apart by the difference of their gains times the latency
ahead of the mux. After the netlist drop of the second arrangement, the first
retune then left the scratchpad clock's four core pins 47 ps apart in the
engine's own prediction, where the timer had them within 2 ps.

The engine reads its previous solution back in the next round, so the front
end must pass the solution file through unchanged. The summary's wire
capacitance is the sum of the SPEF's net capacitances, stubs included.

The engine writes the SPEF named by ``--spef`` (``trunk.<round>.spef`` in a
tool run) with the R and C of every trunk net as it drew it. The front end
keeps it for comparison and times the trunk on its own extraction instead.

In an incremental run a cell is kept where its master and site are those of
the base solution, changed where only its master differs, and otherwise
removed and added. A net is kept where its driver, loads, wires and vias are
unchanged, and changed where it keeps its driver. A sink is untouched where it
is kept and every net from the clock's driver down to it is kept or only
gained a branch. For example, from the second arrangement after the router's
netlist drop:

.. code-block:: text

   delta sink released u_router_0_1/clk u_router_0_1/clk changed: sink record and insertion tables
   delta cell removed - dome_buf_24 serves only released sinks
   delta net changed dome_net_16 dome_net_16 loads changed, wiring changed
   incremental cells 40 63 wire 1966.6 3392.1 sinks 4 16

Correction file
---------------

Written by the front end after each timer pass, read by the engine for the
next round.

.. code-block:: text

   dome-correction 1
   units um ps fF kohm
   round 1
   measured u_spm_0/clk_net func slow 320.983 44.217

``measured`` gives sink, mode, corner, latency with insertion, and input slew,
as the timer saw them with the trunk annotated from the round's extraction.
The engine needs a ``measured`` record for every sink, mode and corner of the
problem's ``reach`` records.

Released records
----------------

Written by the front end from the change-list replay, read by the engine in
an incremental run. Each line is a kind (``sink``, ``net`` or ``cell``), a
name as the base solution has it and the cause to the end of the line:

.. code-block:: text

   sink u_router_0_1/clk view router_tile changed: abstract changed
   cell dome_buf_13 site taken by placed cell dome_test_plant
   net dome_net_9 wire on M7 crosses routing obstruction

Blank lines are ignored. Any other line, or a name that the base solution
does not have, stops the engine with status 2. A ``cell`` may also name a
clock mux, which releases every net on its pins.

Change list
-----------

The change list is a Tcl file of plain ``odb`` and OpenROAD commands, written
only by the front end. It carries no version number, because the checksums
tie it to the database it was built on. It opens with a comment naming its
round (``# dome-cts change list, round 0``), the procedures of
``dome_replay`` that check the database, the checksums in
``dome_replay::expected`` with the items behind them in
``dome_replay::items``, the trunk's nets, cells and shapes that the checks
read, and the call ``dome_replay::check`` (`Change list and replay`_). The
cells, the nets and connections, the wiring as ``odb::dbSBox_create`` calls in
database units and the ``dome_trunk`` properties follow, each in a block that
runs only if ``dome_replay::kept`` keeps its cell, net or pin. It is meant to
be sourced as it is, never edited. Note that it sets the global variables ``block``, ``db``,
``tech``, ``dbu``, ``inst``, ``net``, ``iterm`` and ``swire`` in the
``openroad`` process that sources it.

Report file
-----------

``report.txt`` is text for reading, described under `Report`_, and has no
header record or version. Its rows have
fixed columns (pin, mode, corner, clock, latency, target, deviation, status,
reason) with times in ps to one decimal. The reason runs to the end of the
line.

Trunk SPEF
----------

``trunk.spef`` and ``rcx.<round>.spef`` are written by OpenRCX
(``write_spef -nets``, header ``*SPEF "ieee 1481-1999"``) and hold only the
trunk nets, in OpenRCX's units (``*T_UNIT 1 NS``, ``*C_UNIT 1 PF``,
``*R_UNIT 1 OHM``) with a name map. ``trunk.<round>.spef`` is the engine's own
(``*SPEF "IEEE 1481-1998"``, ``*PROGRAM "dome-engine"``, ``*VERSION "1"``) in
ps, fF and kohm, without a name map, with one ``*D_NET`` per trunk net, its
``*CONN`` pins (``*I dome_buf_0:Y O``), grounded ``*CAP`` and ``*RES``
entries, and no coupling. The test chip's repair step reads ``trunk.spef``
for the trunk nets.

Inside the front end
====================

What a run does
---------------

The front end first checks its inputs, and writes nothing until they pass.
The track file is read against the technology and the database's own track
grid, and every instance must be placed ``R0``, ``MX``, ``MY`` or ``R180``.
The clocks are then traced by one timer pass per mode and corner, each in a fresh
``openroad`` (see below). These passes give the clocks and their source
ports, the case values of each mode, the clock that reaches every block pin
in every mode, the Liberty files each corner script read, the layer and via
RC that the ``-rc`` script set, and which buffer masters have a Liberty cell.

A clock is followed from its port through the existing nets. A pin of a hard
block is a sink, and the only cell allowed on the way is a clock mux, which
is a cell that two clocks reach. A sink reached by two clocks in one mode, a
block with no timing model at a corner, a model whose ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs differ or are missing, a reserved layer with
no RC, and a sink pin that no unblocked reserved track of the layer above
crosses with room for a via all stop the run. The problem file is written
next, and the engine's ``check`` must accept it. The engine refuses a
partition placed ``R180`` at this point.

Every blockage on a reserved layer except a pin is written grown by the
spacing that the layer's spacing table asks beside a shape of its width and
length, less the minimum spacing. The engine keeps only the minimum spacing
from a blockage, and a routing check treats a blockage as metal, so a trunk
wire beside the 8 um channel blockage on M8 needs 1 um and not 0.04 um.

In the closed loop the engine's solution is applied to the database in
memory. New cells are placed ``FIRM``, sinks and buffer pins are moved onto
their trunk nets, and the wiring is drawn as special wires of those nets.
Where a via stack passes a layer that has no wire of its net long enough for
the layer's minimum area, its pad is stretched along the layer to that area,
and turned across the layer where another net's stack sits on the same track
close by. Vias of one net less than 5 nm apart count as one stack. A stub
wire shorter than the minimum area is drawn longer at both ends. The
database is then written to a scratch file, the trunk is extracted (see
`Timer passes`_), and it is timed again, once per mode and corner, with
placement estimates for the other nets and the extracted SPEF for the
trunk. The latency of a sink is the timer's rising
arrival at the pin plus the pin's clock-tree-path delay at the pin's slew,
interpolated in the model's table (so ``clk_core`` pins, which launch no
output of their model, are timed like any other). Each round undoes the
previous one before it applies the new solution.

The loop stops when every clock's spread is at most ``-spread`` in every mode
and corner, or after ``-rounds`` rounds. The round with the smallest worst
spread is kept. If it is not the last one, it is applied and timed again, so
the figures reported always come from a timer pass on exactly the trunk that
the change list draws.

Timer passes
------------

Each round starts with one extraction of the applied trunk
(``frontend/extract.tcl``, in a fresh ``openroad``). It reads the scratch
database, turns the trunk's special wires into regular routing with the
dome path's splice (``flow/dome/trunk.tcl``, box for box), sources the
``-context`` script if there is one, runs ``extract_parasitics`` with the
``-rules`` file and writes the trunk nets' SPEF as ``rcx.<round>.spef``. A
trunk net with wiring that comes back without parasitics stops the run.
Before signal routing the trunk is the only routed metal, so OpenRCX sees the
trunk, the supply grid and whatever the context script adds.

``frontend/timer.tcl`` is one timer pass. It reads the database, runs the
corner script with every ``read_liberty`` recorded on the way, runs the
``-rc`` script, reads the mode's SDC, estimates the parasitics of every net
from placement and then reads the round's extracted SPEF over them, so that
only the trunk nets take OpenRCX's figures. It writes a line per fact.
Before timing, it disables every arc into a trunk driver from an input whose
net is not a trunk net. That is the clock mux's select pins, whose long nets
OpenSTA 26Q2 would otherwise let set the clock slew behind the mux although
case analysis holds them (``runs/growth_trace.md``). The dome path puts a
buffer beside each select pin before its repair, so that the routed chip's
timer sees a steep select slew as well.
Running each mode and corner alone keeps the case analysis and the corner's
Liberty exactly as the measurement scripts have them, and the passes run
side by side. The engine's own SPEF serves only the engine, between timer
passes.

The test chip's context script adds each placed partition's routed M5 and
M6, transformed by the instance's orientation, as wires of other nets. It
prints the count of shapes it added into the extraction log.

Wire RC
-------

The engine's R and C per um of each reserved layer are derived from the
``-rules`` file when the problem is written. The rules hold, for each metal
level and each context of metal below and above it (``OVER 0``, ``UNDER 8``,
``OVER 6 UNDER 8`` and so on), a table over the edge distance to a neighbour
on one side, with coupling and fringe capacitance and resistance per um at
the layer's width. A wire's C per um is the sum over its two sides of
coupling plus fringe at that side's distance, or the fringe of the table's
last row where no neighbour is in reach (0.288 um on M7, 0.48 um on M8). Its
R per um is the ``RESOVER`` value.

A reserved track has both neighbouring tracks free, and before signal
routing only the supply grid can come near it. Over a partition OpenRCX sees
no metal below, because the abstract is an obstruction. So the front end
walks every reserved track of the layer across the die and cuts it where a
supply shape within two levels crosses it or runs beside it on its own layer
within reach. Each stretch takes the context of its nearest shapes, and the
layer's record gets the length-weighted mean. Rails of the rows, three or
more levels down, are left out (they move the M7 figure by under 1%). The
log names the shares, for example on the first arrangement:

.. code-block:: text

   dome-cts: M7 from the extraction rules, 0.0125095 kohm/um, 0.0858848 fF/um
     (nothing below, nothing above 94.5%; nothing below, under M8 5.4%; ...)

The layer figure leaves out the via stacks and their pads and the trunk's
own crossings, which the loop's extraction has. Shapes that a ``-context``
script adds are seen by the extraction only, not by this walk.

``make rc-test`` checks the derivation against OpenRCX. A generated pattern
(``tests/cases/rc_pattern``, written by its ``generate.tcl``) holds one
30 um wire on a reserved M7 and M8 track in each of three contexts: in a
channel over the rows' rails with a strap of the next layer up across it,
over a partition abstract, and beside a 0.8 um strap two pitches away. Each
wire's R and C from the derivation must lie within 1% and 3% of OpenRCX's.
The test then derives the figures from a copy of the rules with the isolated
M7 fringe 10% high and must see the check fail.
Inside the engine
=================

After the first balance of each tree the log has an ``arrival`` line for every
buffer and load of that tree, with the arrival and slew at each corner from
the input of the tree's driver. These lines show where a mux tree or a long
port run spends its delay, for example:

.. code-block:: text

   arrival clk_core 144.4 94.836 BUFx5_ASAP7_75t_R slow 87.9024 slew 40.718 fast 48.089 slew 21.4025
   arrival clk_core 155.664 87.056 u_spm_1/clk_core slow 211.354 slew 44.8118 fast 116.235 slew 30.4273

How the trunk is built
----------------------

The engine reads the Liberty files of each corner itself (plain or gzipped).
From the cell libraries it takes the listed buffers and the mux cell, and from
each partition model the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the clock pin, which must be equal at every slew. Times and
capacitances are converted from the library's own units.

The reserved tracks become a graph. Each track is cut where a blockage on its
layer comes closer than one spacing, and the free pieces carry a node at every
crossing with a track of the other layer (a via between the two), at every
point where a vertical track crosses a sink's pin bar (a stack down to the pin
layer), and at track points above free sites where a buffer fits. A buffer
drop on a vertical track has the buffer in the row right under it. On a
horizontal track it sits in the row under the track, between two crossings.
Its input and output stacks are 0.5 um either side of the drop point, so the
two nets of a buffer end 1 um apart on the track. Each stack reaches its pin
through an M3 stub along the track and an M2 stub across it, both shorter
than 2 um. Each pin of the clock mux gets a track of its own within 2 um if
there is one, with its stack at the pin's height or 0.9 to 2.2 um beside it,
and its M2 stub preferably two M2 pitches from the other pins' stubs. Two pins
share a track only where their stubs and pads keep the spacing rules below
from each other. The pins are placed in turn, and a pin that finds no room
sends the search back to try the earlier pins at other heights and offsets.
This matters on a shared column, because an output stack on the middle of its
bar leaves a short input bar no height 0.031 um clear of it. Note that a pin
stack that lands within 0.3 um of a buffer drop takes the drop's node, and
its stubs are checked there. A sink that no reserved track reaches stops the
run with status 2.

At a buffer on a vertical track the input and output stubs run towards each
other on one M3 column. They stop 0.03 um inside the far ends of their pins,
or 0.015 um where that leaves their ends closer than the end-to-end rule.

A mux with a ``muxfree`` record is placed before any tree is built. The
engine takes track-graph distances from every clock port that feeds one of
its inputs and from every sink of its own tree, counting wire over a
partition 1.6 times as the tree routes do. A spot of whole free sites in the
row's orientation then costs the longest port run of a clock that also has
other loads, plus the farthest sink of the mux tree, plus a tenth of every
port run and every sink distance. The first two terms are the clock's path
through the mux, whose latency the clock's other loads are padded to, so they
count in full. The cheapest spots near the 60 best channel drops are tried in
order by building the mux tree with its output repeater and checking that
each input can still be reached from its port. The first that fits is taken
and its sites leave the free runs. A mux that no cheaper spot fits stays
where it is. On the synthetic case ``mux_free`` the mux moves from the
north-east corner to the gap between the two memories, and the latency behind
``u_mux/B1`` falls from 421.5 to 269.0 ps at slow.

Where the problem places a mux, each port net then starts from its latest
load, the one with the most estimated latency behind it (a mux input counts
only if some mode selects it). That load is joined to the port by the shortest
free route, and the port's repeater goes on that route. The other loads are
merged among themselves as below and join the route under the repeater, with
a run of stage sites at their root as the faster side of a merge gets.

Every clock net gets one tree over all of its loads (partition clock pins and
mux inputs), and the nets driven by a mux are built first. The port nets
follow, those with the fewest loads first, so that a single run from a port
to a mux input is not walled off by a big tree. Each load is first led along
free track to the nearest buffer drop in a channel (at least 3 um from a mux
pin), so that no pin hangs off a long wire over a partition.

The loads are then joined bottom-up by path expansion on the graph. Under the
rule sets that pair by delay, the pair joined next is the one with the least
wire between their roots plus the wire that their difference in estimated
delay is worth. Loads of one kind of partition need the same delay, so they
gather under one subtree before the kinds meet. Under the rule sets that pair
by wire, the wire alone decides, so a scratchpad joins the router beside it
and the two share trunk. On the first arrangement's problem the trunk paired
by wire came out 27 fF lighter than the one paired by delay with the same
stage settings (236.2 against 263.0 fF in round 0). A sink's estimate is its
insertion at 30 ps of slew, and a mux input's is the mux arc plus the mean
latency of the mux tree as balanced. Delay is converted to wire at the delay
per um of a repeated line on the vertical track layer at the slow corner. The
merge point is the crossing on the path where the two estimates plus their
wire meet, among the crossings that still have free track toward the driver.
Where a root is walled in anyway, the two nearest subtrees are joined at
whatever nodes lie closest and hung again from there, and the log says so.
Wire away from free sites counts 1.6 times its length, so that trees branch in
the channels where they can be buffered.

Where the wire on the path cannot make up the difference of the estimates, the
faster side needs delay stages. Before such a merge, each side gets a run of
stage sites on one vertical track at its own root: as many as the difference
needs plus the rule set's spare sites (four, two or one) on the faster side,
and the spare sites alone on the other, because the estimates are rough. A
chain there serves every sink below it. On the first arrangement the
scratchpads' ``clk_net`` pins need 60 to 70 ps more than the routers, and
their subtree gets one such run. A load that meets the others only at the last
merge keeps a branch of its own from the root, and the log names it with the
reason.

The latency rule set grows each tree from its driver instead. The loads are
first sorted by their estimated latency, and loads less than one stage delay
apart are taken as one kind (on the full arrangements: the routers, the
scratchpads' ``clk_net`` pins, and the mux input on its own). Each kind with
more than one load gets a tree of its own, grown as below from the free
point in a channel nearest the middle of its loads' drops, while the route
from the driver to that point is kept free. The kind's tree then joins the
driver's tree as one load, whose latency is that of its latest member, so the
padding between the kinds goes into one chain above each kind's tree.

A tree is grown as follows. The engine
first finds the shortest free route from its root to every load and takes
the load with the most latency behind the end of that route as the latest.
Its route is laid first, with the port's repeater on the first straight drop,
and sets the target that every other load is padded to. The other loads then
join one at a time. For each load the engine searches from the load's drop to
every point of the tree grown so far and costs a point at its wire plus
0.6 um per ps that the load would still arrive early at the slow corner. The
load with the cheapest point joins there. A point that leaves the load more
than 5 ps late is never taken. Where the load would arrive early by more than
half a stage, a run of stage sites is reserved next to the join, or next to
the load's own end of the branch where none fits there, and the branch is
routed through it. The log gives each kind's tree, the latest load, the
target and every join, for example on the second arrangement:

.. code-block:: text

   net clk_noc: 8 loads of one kind grown from 206.864 198.585
   net clk_noc: latest load u_router_3_2/clk and 7 more, 419.26 ps behind it, target 649.831 ps at the first corner, 0.771603 ps per um
   net clk_noc: 5 stage sites below the join at 213.008 92.276 for u_spm_3/clk_net and 3 more

Arrival along the tree is estimated at one delay per um. The line that the
buffering would draw alone is too fast for it (about 0.47 ps per um at the
slow corner on the full arrangements, against 0.75 to 0.93 ps per um drawn),
because the taps of a shared trunk load its repeaters. Each tree is therefore
drafted and buffered up to three times, each draft with the delay per um from
its driver to its latest load in the one before, and the tree that is kept is
drawn with the last figure, or with the mean of the last two where they still
differ by more than a twentieth. While a tree is grown, the track within 3 um
of the pins of nets not yet built stays free.

The latency trees carry far less wire than the trees paired bottom-up, but
their balance is no steadier: on the second arrangement's round 0 small
changes to these rules gave between 298.9 and 340 fF at spreads between 7.2
and 35.6 ps. The candidate is kept by the same ranking as the others.

A mux output always drives exactly one repeater at the nearest buffer drop. A
clock port drives one repeater at the first drop on its way to the loads. The
port is an ideal source with its input transition, and at its loads the timer
adds the wire's slew to that transition instead of combining them as below.
The engine times the port's net the same way. Where the run from a port to
its first buffer or branch still breaks 90% of the limit, a buffer goes on the
farthest straight drop of the run that brings the port's pins and the new
buffer's pins within it. Repeaters are chosen by dynamic programming over each
tree, keeping for every node the options that are not worse in load, Elmore
delay and added buffer capacitance. Where more than 40 such options remain at
a node, they are thinned evenly along the Elmore delay, so that the lightest
and the fastest survive. A buffer may drive its net only while the slew at
every pin stays under 90% of the limit at every corner, and within its
``max_capacitance``. Buffers stay 3 um clear of the mux pins, except the
repeater at the mux output, and two buffers on one horizontal track stay
4.1 um apart, because they share a row and their stubs would clash.

Delays use the driver's NLDM table at the net's total capacitance, Elmore
delay on the RC tree and a slew at each pin of
:math:`\sqrt{s_{drv}^2 + (\ln 9 \cdot t_{Elmore})^2}`, or
:math:`s_{port} + \ln 9 \cdot t_{Elmore}` on a net driven by a clock port.
Wire RC is the same at every corner. Every wire is timed at its drawn length,
and every pin access at its drawn stubs, so the SPEF and the timing agree net
by net. The stubs take their RC from the ``M3`` and ``M2`` layer records.
Without them the stubs take 3.3 times the resistance and 1.15 times the
capacitance per um of the vertical track layer, the ratios of the ASAP7 M2 and
M3 figures to M7. A sink's latency is its arrival plus its insertion table at
its slew. The rising edge is balanced and measured. The driver slew of a clock
port's net is the port's ``portslew`` record, or 20 ps where there is none.

Balancing
---------

Each tree is balanced as soon as it is built, so a mux tree is done before
the tree that feeds it. The balance visits the merge points from the lowest
up. At a merge, the delay of each side is the mean latency of its balanced
loads less the arrival at the merge point, at every corner, with the closed
loop's corrections. A side can take these settings on the wire from the merge
point down to its own root:

* Up to 10 delay stages (20 under the low-ratio rule sets) of the smallest
  buffer, on the straight buffer drops of that wire, nearest the root first.
  The stage nearest the root drives the subtree, so it is tried in the two
  smallest sizes that keep the slew.
* Chains of two or more stages in the buffer whose delay driving its own kind
  grows least from the fast corner to the slow one (among those with at most
  twice the stage cell's input capacitance), and chains with half of their
  stages in that cell. Their ratio then steps between the two cells', which a
  detour alone cannot reach within its length. They are offered only under the
  low-ratio rule sets and only where the merge is not met without them.
* A detour. The longest wire between the merge point, the side's repeaters and
  its root is routed again over free track through one waypoint, up to 60 um
  longer, with lengths at least 3 um apart. A repeater at either end keeps its
  straight exit.
* Another size for the side's lowest repeater, a finer step than a stage.
* A new route for the longest wire together with another size for the repeater
  that drives it, up to three sizes either way. The wire's own RC delay is the
  same at both corners, while the driver's delay scales with the corner. A
  longer route behind a larger repeater therefore adds delay at a low
  slow-to-fast ratio (below 1 in places), and a shorter route behind a smaller
  repeater at a high one. These are the settings that close a merge whose
  sides are off in opposite directions at the two corners, and the larger
  repeater keeps the slew of the longer wire within the limit.

The routes offered to one side are closed to the sides after it, so that two
sides of a merge never take wires over the same track.

Every setting is applied and the whole tree is timed again at every corner.
The delay and capacitance of each knob therefore come from the Liberty
tables, the drawn RC and the partitions' insertion tables, with the driver's
load and the slews included, and no fixed ratio is assumed. A setting that
raises any net's slew over 90% of the limit, or over what it already has, is
dropped.

The two sides are then matched by ``balanceMerge``
(``engine/include/dome/merge.h``). Of all pairs of settings it takes those
that bring both sides within 0.5 ps at every corner, and among them the one
with the least added capacitance plus 0.1 fF per ps added at the slow corner.
Where none meets the tolerance, it takes the pair with the least worst
residual. A stage adds about 1.8 times as much at the slow corner as at the
fast one and a detour 1.35 to 1.85 times, so two sides whose ratios differ
meet both corners only with stages on one side and wire on the other. The
search finds such pairs even where they delay the later side. Only one side
of a pair takes stages, so that two siblings never both grow a chain that the
merges above must then make up. Beyond two sides, the latest side stays as it
is and every other side is matched to it.

Settings are absolute, so a setting with fewer stages or a shorter detour
than the present one has a negative cost, and the match takes it whenever the
balance allows. This is the capacitance recovery of the references (wire
replacement and topology refinement), done in every round before anything is
written, and the log gives the trunk capacitance after each pass. The
settings at one merge move the loads and slews seen by the merges below it, so
the visit repeats up to six times, after the first pass only at merges that
are off by more than 0.5 ps. The passes need not improve on each other, so
the tree is kept as it was after the pass with the least spread of its
balanced loads, with the tracks and sites it holds then.

The targets of a clock are not searched apart from the tree. The exact search
at the clock's top merge sets its slow and fast latency together for all of
its pins. A mux input that is balanced against direct sinks (``B1`` of the
network clock in sync mode) counts at its arrival plus the mux arc for that
input at its slew plus the mean latency of the mux tree's sinks, tabulated
against the input slew, so the same settings serve both modes. A mux input
that no direct sink of its clock shares a mode with (``A1``) takes no part in
the balance.

After the balance the engine times the whole trunk in every mode and corner.
Where a clock's spread is over the stop spread, every pin more than half of
it from the middle gets a ``miss`` record. The record gives the deviation and
the merge on the pin's path with the largest residual at that corner, whose
settings could not reach both corners, or says that every merge met its
tolerance and the residuals added up. The solution is still written, and the
exit status is 4.

Before anything is written the engine checks its own shapes, drawn as the
front end will draw them. Every wire is taken as its centreline grown by half
the layer width, and a stub under the minimum area (0.000666 um² on M1 to M3)
is grown evenly at both ends. The pads of ``VIA12``, ``VIA23`` and ``VIA34``
on M1 to M3 are the ASAP7 enclosures, and other vias give a square pad of the
layer width. Where a stack meets M2 or M3 with no wire of its net, the pad is
a 0.038 um patch along the layer. Two shapes of different nets on one layer
must stay at least the layer's spacing apart (pitch minus width, and 0.018 um
on M1 to M3 where the problem has no record for them).

M1 to M3 also carry the ASAP7 end-of-line rules. Only the short edges across
the layer's direction count as line ends. No shape of another net may start
within 0.031 um beyond a line end, in a window 0.0125 um wider than the line
on each side. This covers the 0.031 um end-to-end spacing and the corner
keep-out, and it leaves the next track (0.018 um away) free. For example, an
output stack at 121.095 um with its ``VIA34`` pad down to 121.078 um and
another net's ``VIA23`` pad up to 121.061 um on the same column are 0.017 um
apart, which fails both rules. A violation stops the run with exit status 3,
naming the two nets, the layer and the place.

The closed loop
---------------

A correction gives the timer's latency for every sink, mode and corner. For
each of them the engine keeps an anchor: its own model latency of the trunk
the timer saw, the timer's latency of it and a gain. It then predicts

.. math::

   L = L_{timer} + g \cdot (L_{model} - L_{model,prev})

so that a sink whose branch did not move keeps the timer's figure. When a
sink's model latency moved by more than 2 ps between two rounds, the timer's
change over the model's change becomes that sink's gain, clamped to 0.5 to 2,
which re-measures the sensitivity of whatever knob moved.

Round 0 builds five candidate trunks, one under each rule set of the
specification, in threads of their own. The engine keeps at most four cores
busy. A core whose candidate is done helps the others try the routes of a
merge side, and a later round's balance gets three helpers, which changes
nothing in the result. The log gives each candidate's worst
spread, capacitance and worst planned slew, and the kept rule set goes into
the solution's ``rule`` record and the front end's line for the round. Each
tree is built and balanced without any correction, because a net's topology
depends on the balance of the mux tree it feeds and on the tracks taken
before it.

A later round builds only the rule set of the previous solution, the same way,
and lays the previous round's merge sides over it from the ``knob`` records.
The trunk is then exactly the one the timer measured. The engine balances
again, with the corrected latencies, only the merges whose sides are more than
0.5 ps apart at some corner. A merge that missed in the previous round's own
prediction and whose residual has moved by no more than 0.05 ps is left as it
is, because that round already balanced it against the same figures. A merge
above one that was balanced again sees its sides move, so it is taken up in
the next pass. The passes keep the tree with the least spread, the tree as it
came included, so a merge's new settings (fewer stages or a shorter detour
among them) are kept only when the whole tree, timed with them, is better.
Siblings under a changed driver are timed again with the rest of the tree.
The ``retune`` record and the log line ``retuned N merges`` give the count,
and the log names each merge balanced again with its residual before the
search:

.. code-block:: text

     retune u_mux_out merge at 73.744 43.636, residual slow -2.34 fast -0.78

With a correction equal to the previous round's predictions no merge moves, so
the round writes the previous solution again with only its ``round``,
``anchor`` and ``retune`` records changed, unless a rebuild is due as below.

Where the balanced tree still leaves a clock over the 4 ps stop spread and a
merge that no setting brings within its tolerance, the engine builds the four
candidates again with the corrected latencies, but only with ``--rounds-left``
of 2 or more, so that the new trunk has rounds left to be balanced against its
own timer passes. It takes the candidate the usual order picks, even where the
balanced old tree predicts less, and writes every anchor again with the new
trunk's model latency and its corrected prediction, so the next round sees no
model movement and keeps each gain as it was. The merge named is the unmet one
with the largest residual. On the engine's test problem ``two_clocks_mux``,
with a correction that puts ``u_core_1_1/ck`` 10 ps late at the slow corner
and 2 ps at the fast one, the log says:

.. code-block:: text

   rebuild in round 1 at the merge at 141.33 82.04 [u_core_1_0/ck] [u_core_1_1/ck]: no retune meets the 0.5 ps tolerance, residual slow -9.48 fast -1.49 ps

The solution then holds ``rebuild 141.33 82.04`` and the same reason, and no
``retune`` record. With fewer rounds left, the balanced old tree is written
and the log says ``rebuild refused in round 1 at the merge at ...: ..., 1
rounds left``. On the first arrangement's problem, with four cores to itself,
round 0 took about 13 s. Round 1 on the timer's figures for that trunk took
about 40 s, of which 12 s went to reading the problem, one build under the
kept rule set and 48 merge searches over 9 merges, and the rest to the
rebuild it then made.

Incremental runs in the engine
------------------------------

With ``--base-problem`` and ``--base`` the engine keeps the trunk of an
earlier run as the specification's Incremental mode describes. It reads the
base problem, places its muxes as that run did and lays the base trunk again
from the solution's knobs, then places each movable mux of the new problem
where the base has it, if those sites are free. The log gives the base trunk
and what became of it, for example:

.. code-block:: text

   base trunk of round 0 under rule delay lowratio 2 20 laid on second_tool/problem.txt: 63 cells, worst spread 8.37 ps, trunk 369.92 fF
   lead to the own loads: worst spread 8.8 ps, trunk 371.719 fF, kept sinks moved 1.91963 ps
   lead to the net loads: worst spread 23.55 ps, trunk 352.844 fF, kept sinks moved 5.77781 ps
   lead to the branch point: worst spread 11.26 ps, trunk 360.721 fF, kept sinks moved 3.32249 ps
   base branches laid again: worst spread 8.8 ps, trunk 371.719 fF, kept sinks moved 1.91963 ps
   lead to the own loads kept
   incremental: net clk_noc: 2 loads rebuilt below 112.656 199.796, 423.412 ps behind the kept loads there
   incremental trunk: 8 sinks released, 4 branches built again, worst spread 8.8 ps, trunk 371.719 fF

The three ``lead`` lines are the trunks whose rebuilt loads are first led
towards the middle of their own branch's loads, of all the net's loads, or
towards the branch point. The fourth lays the released branches again as the
base drew them where they still fit, and leads the rest as the first does.
They are built in threads of their own, like the candidates of a first round.
The first drop decides much of a branch's delay. After the drop every router
pin has moved, so nothing of the routers' branches fits again and the fourth
trunk equals the first. Where only insertion changed, or a cell lost its site,
the fourth trunk keeps the base's layout. On the test problem
``padded_group`` with the site of ``dome_buf_7`` taken, the led trunks end at
18 to 22 ps and the fourth at 1.4 ps.

A tree with rebuilt branches is retuned up to five times, as long as a
retune still keeps new settings, because the new branches move every merge
above them. A side that holds a kept sink changes only above its first base
cell, so on the second arrangement after the drop the first retune brings
the network clock to 8.2 ps and the second keeps nothing new. A later round reads its
previous solution's ``anchor`` records as usual and holds the kept sinks'
sides in its retune as the first round does. In the first round the kept
sinks take the base solution's anchors, and the released ones start without. No rebuild is made in an incremental run, and
the log says ``an incremental run keeps its trunk`` where a retuning round
would have built the trunk again.

Known limits
------------

+------------------------------------------+------------------------------------------+
| limit                                    | effect                                   |
+==========================================+==========================================+
| The merge order follows delay estimates  | The stages that the lower merges add are |
| taken before any buffer exists, and a    | made up again above them, and identical  |
| spare run of stage sites adds its wire   | loads can look unequal. On the first     |
| to a load's estimate.                    | arrangement the trunk part of the        |
|                                          | network clock's latency is 516 to 596 ps |
|                                          | at the slow corner, where the farthest   |
|                                          | router needs about 200 ps, and one       |
|                                          | router joins the scratchpads.            |
+------------------------------------------+------------------------------------------+
| Repeaters are placed for capacitance and | Two siblings can differ by a repeater,   |
| slew without regard to balance.          | which stages then make up.               |
+------------------------------------------+------------------------------------------+
| A side's knobs live on the wire between  | A side whose wire holds few free drops   |
| its merge point and its root.            | cannot take up a large difference, and   |
|                                          | the residual is reported as a miss.      |
+------------------------------------------+------------------------------------------+
| The corrections move only the settings   | On the first arrangement the loop does   |
| of a fixed topology, and a merge whose   | not reach 4 ps. Its worst spread per     |
| sides scale differently between the      | round lay between 13.0 and 29.9 ps over  |
| corners keeps a residual.                | eight rounds.                            |
+------------------------------------------+------------------------------------------+
| The timer's slew at trunk buffer inputs  | An input planned under 54 ps can end     |
| is not fed back.                         | over 60 ps after routing.                |
+------------------------------------------+------------------------------------------+

Tests
=====

The front end's own test (``make dome-test``, script ``frontend/tests/run``)
builds a small stand-in top (three hard blocks placed ``R0``, ``MY`` and
``MX``, a clock mux, a power grid up to M9 and an M8 routing blockage). It
runs the closed loop with the engine once, applies a hand-drawn trunk with the
tool (once more with ``target`` and unknown records added, to check the
report's targets), routes the hand-drawn trunk as the dome path does with the
reserved tracks kept free, checks the routed trunk, its extraction and the
routing rules, and then feeds the tool one bad input of each kind. It writes
under ``build/frontend/tests`` and takes about a minute and a half.
