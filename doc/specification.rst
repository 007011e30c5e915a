======================
dome-cts specification
======================

dome-cts builds the top-level clock trunk of a partitioned chip on ASAP7. It
runs in ``openroad`` at the top level's clock-tree stage, after the partitions
are placed and before signal routing. It decides the trunk's topology,
repeaters, layers and wire lengths, so that every partition clock pin of a
clock, with the partition's own insertion delay added, arrives within 10 ps of
the others at the slow and the fast corner in every mode. The method follows
path expansion on a graph of reserved tracks with capacitance recovery, as in
*Postgrid Clock Routing for High Performance Microprocessor Designs* (IEEE
TCAD, vol. 31, no. 2, 2012, section III) and *Grid-to-Ports Clock
Routing for High Performance Microprocessor Designs* (ISPD 2011), extended
with repeaters in the channels, two corners and two modes.

We also write the test chip that the tool is measured on, a mesh of router
tiles and scratchpad tiles hardened with the stock flow. Its ports, packets
and resets are specified in the logic specification, and the flow's names,
stages and folders in the chip flow document.

The tool
========

Inputs and outputs
------------------

=================== ===========================================================
input               content
=================== ===========================================================
start database      placed top with partition abstracts, clock mux and top
                    cells legalized, data-path repair done, no clock tree
partition models    one Liberty file per master and corner with tabulated
                    insertion arcs (see `Corners and partition models`_)
SDC                 one file per mode, with the case value of ``clk_sel``
corners             one Tcl file per corner that reads its Liberty files
reserved tracks     the reserved-track file of the user guide
=================== ===========================================================

=================== ===========================================================
output              content
=================== ===========================================================
``changes.tcl``     change list of the clock mux's site, trunk buffers, nets,
                    wires and vias in plain
                    ``odb`` and OpenROAD commands. It opens with a checksum
                    of the trunk's own inputs, which must match for a replay,
                    and one for each partition view (`Incremental mode`_).
``report.txt``      one row per sink, mode and corner (below)
``trunk.spef``      OpenRCX extraction of the drawn trunk, as the last timer pass
                    read it
``released.txt``    in an incremental run, the sinks, nets and cells of the old
                    trunk that its replay released, each with its cause
=================== ===========================================================

The command line, the problem, solution and correction files and the
reserved-track file are defined in the user guide, in its sections "Running
the tool" and "File formats". The engine runs as a separate process on these
files, so a crash in it never touches the design.

The report
----------

Each row gives the pin, mode, corner, clock, latency with insertion, target,
deviation, status and reason. The latency is the one seen by the last timer
pass of the closed loop, never an engine prediction. A pin whose clock spread
exceeds the bar is marked as a miss, and its reason names the limiting cause:
the reachable delay range of its branch at one corner, a blocked track, the
slew limit, or the round limit of the closed loop. The report ends with the
trunk's wire and pin capacitance and its buffer count, a table with each
clock's wire length per layer, buffer count, capacitance and trunk latency by
mode and corner, a table with each clock mux's start and placed location, the
load that sets each clock's target at each corner with the latency behind it,
and in an incremental run with every net and buffer added, changed or removed. When a pin misses at the final timer pass, the tool exits
with status 4 after writing every output.

Algorithm
---------

The engine first places the clock mux with its output repeater, unless the
tool is given ``-keep_mux``. On the first arrangement the mux input has about
394 ps at SS behind it (the mux, its tree and the ``clk_core`` insertion)
against about 245 ps behind a router, so it sets the network clock's target,
and the stock flow's mux position left it 392 um of track from the port where
216 um would do. Every other load was padded to that path. Any free channel
spot of whole sites in the row's orientation, off every partition, is a
candidate, the mux's own sites included. A spot costs the longest track-graph
run from a port whose clock also has other loads, plus the run to the
farthest sink of the mux's own tree, plus a tenth of all the runs from the
ports and to the sinks. The first two terms are the path through the mux that
can set a target, whose every um comes back as padding on the clock's other
loads, while the other runs cost only their own wire. Track over a partition
counts 1.6 times, as in the tree routes, because no repeater can sit there.
The cheapest spot where the mux's tree and repeater can be built and every
input can still be reached from its port is taken. The mux's select net is
left to signal routing, and only its placement changes, so the logic proof
holds.

Each clock source gets one tree over all of its sinks in every mode, built on
the graph of reserved tracks. The trees driven by the clock mux are built
first, and the mux with its output repeater then counts as one load of fixed
delay on each of its inputs' trees. Each load is led to the nearest buffer
site in a channel, and the loads are joined bottom-up, the cheapest pair
first. Each merge point comes from path expansion between the two subtree
roots and lies where their estimated delays meet. Where the wire cannot absorb
the difference, the faster side gets a run of stage sites at its own root, so
one chain of stages serves every sink below it. Where the engine places the
mux, each port's latest load (the one with the most latency behind it, usually
the mux input) is joined to the port first by the shortest free route, and the
other loads join that route below the port's repeater and are balanced to it.
Repeaters go only on buffer
sites above free channel rows and are chosen by dynamic programming for the
least capacitance under the planned slew of 54 ps at both corners.

Under the latency rule set the tree is grown from the driver instead. Loads of
one kind, whose estimated latency behind them differs by less than one stage
delay, first get a tree of their own, grown in the same way from the free
channel point nearest the middle of their drops, and that tree then counts as
one load with the latency of its latest member. The load with the most latency
behind its fastest route sets the clock's target, and that route is laid
first. The other loads then join the tree one at a time, the cheapest first. A
join costs the wire to it plus 0.6 um for every ps that the load would still
arrive early at the slow corner, because a stage gives about 19 ps per fF of
its pins and the track about 0.09 fF per um. A point that would make the load
late by more than 5 ps is never joined. A load that arrives early gets a run
of stage sites next to its join, or at its own end of the branch where none
fits there, so that the padding between two kinds of partition lies in one
chain above each kind's tree. Arrival is estimated at the delay per um from
the driver to the latest load of a buffered draft of the same tree, drafted up
to three times. The track within 3 um of the pins of other nets, and the route
from the driver to the middle of a kind's tree, stay free while a tree is
grown, so that nothing is walled off from what it must reach.

Every merge is then balanced at both corners, lowest first. Each side can take
delay stages and a detour on its own wire, and its lowest repeater can change
size. Every setting is timed on the whole tree with the Liberty tables, the
drawn RC and the partitions' insertion tables, so no fixed ratio between the
corners is assumed. An exact search over the pairs of settings takes the pair
that meets both corners within 0.5 ps at the least capacitance, which may
delay the later side where the two sides scale differently between the
corners. Since settings are absolute, detours and stages that balance no
longer needs are removed in the same search. The search at a clock's top merge
sets its slow and fast targets together for all of its pins in every mode.

The balance reacts strongly to small changes in how the tree is built, and no
single way of building it wins on every floorplan. The first round therefore
builds five candidate trunks side by side under the rule sets below and keeps
one.

========================= ======= =========== =========== ================
rule set                  pairing spare sites stage sites low-ratio chains
========================= ======= =========== =========== ================
``delay plain 4 10``      delay   4           10          no
``delay lowratio 2 20``   delay   2           20          yes
``wire lowratio 2 20``    wire    2           20          yes
``wire lowratio 1 20``    wire    1           20          yes
``latency lowratio 2 20`` none    2           20          yes
========================= ======= =========== =========== ================

Pairing by delay costs a pair its wire plus the wire that their difference in
needed delay is worth, and gathers the sinks of one kind of partition under
one subtree. Pairing by wire costs the wire alone, so a partition can share
trunk with its neighbour of the other kind, and the two then carry less
latency that they do not share. The latency rule set pairs nothing and grows
the tree from the driver, as above. Spare sites are the stage sites reserved
at a subtree root, or next to a join, beyond the estimated need, and stage
sites are the most that one side of a merge may use. A low-ratio chain mixes the stage cell with the
buffer whose delay grows least from the fast corner to the slow one, and is
offered only where a merge is not met without it.

A candidate within the 10 ps skew bar is preferred to one beyond it, and then
a candidate within the planned slew to one beyond it. Among the rest, the
engine keeps the lightest candidate within the 4 ps stop spread or, where none
is, the one with the least spread. Every figure is the engine's own,
corrected by the closed loop's anchors. The skew test comes first because a
rebuild on the second arrangement otherwise kept a 174.9 ps trunk within the
planned slew over a 7.6 ps trunk 1.2 ps beyond it.

The closed loop times each round's kept trunk with the timer and feeds the
residuals back as corrections. Only the first round builds trees. Every later
round lays the previous round's trunk down again exactly, with its topology,
merge points, buffer sites and cells and the settings at every merge, and
balances again only the merges whose sides miss the 0.5 ps tolerance under
the corrected latencies. A merge that missed in the previous round's
prediction and whose residual has moved by no more than 0.05 ps since is left
as it is, because that round already balanced it against the same figures. Stages and
detours that balance no longer needs are removed only at the merges balanced
again, and only when the whole tree, timed without them, has a smaller
spread. A round whose timer agrees with every prediction therefore writes the
previous trunk unchanged. Rebuilding every round let each small correction
redraw the tree, and on the first arrangement the rounds went between 7.73
and 26.59 ps without settling.

The trunk is built again, with new candidates and anchors restarted on the new
trunk, only where the balanced tree still leaves a clock over the 4 ps stop
spread with a merge that no setting brings within its tolerance, and at least
two rounds remain. The new tree then has rounds left to be balanced against
its own timer passes. The engine names the merge and the residual it leaves.
A rebuilt tree is balanced again for two rounds before it may be rebuilt
itself. Without that, on the full arrangements, where some merge is always
left off at one corner, every round with two rounds left rebuilt the tree.

The loop stops when every clock is within the stop spread, after two rounds in
a row without a better worst spread than the best so far, or at the round
limit. A rebuild starts the count of rounds without a better spread again,
because a new tree's first pass is rarely its best. The round with the least
measured spread stands, and the report gives every round's rule set, what the
engine did in it and its spread. When the engine's own timing leaves a clock
over the 4 ps stop spread, it still writes the solution, names each missing
pin, mode, corner and the merge that left it, and exits with status 4.

Errors
------

Bad or unsupported input stops the tool with a message that names the object,
before anything is written, and leaves the database untouched. The tool stops
on each of the following:

* an instance placed R90, R180 or R270 (only N, MX and MY are supported),
* a sink without insertion arcs, or whose min and max arcs differ,
* a corner missing for any sink or cell,
* a partition clock pin that no reserved track reaches,
* a layer or via that the technology does not have, or a track direction that
  differs from its layer's,
* a file of another format version, a short or unknown record, or other units,
* a change list replayed on a database whose trunk inputs give another
  checksum, with the first changed item named, or that already holds the
  trunk's buffers, and in the same way an incremental run whose old change
  list does not replay on its database,
* in an incremental run, a base solution whose trunk does not lay again on
  its own problem, with the first misfit named, or a released record that
  names nothing of the base solution.

A changed partition view is not an error. It releases the view's sinks
(`Incremental mode`_).

The tool knows no test block by name.

Incremental mode
----------------

An incremental run takes a database that already holds a trunk and one or more
new partition views. The trunk above the branch points of the changed sinks is
kept and the branches to those sinks are rebuilt. A rebuilt branch keeps its
load on the shared driver, or gets an isolating buffer at the branch point,
because a changed load shifts every sibling under that driver. Every kept sink
is timed again before it is declared kept. Where the changed sinks cannot reach
the old targets (a slower partition with no removable delay on its branches),
the targets move and delay is added once at the root of each unchanged
subtree, which keeps their relative balance. The rebuilt branches are built
under the rule set of the kept trunk's ``rule`` record, and no other candidate
is built, because a new choice would redraw most of the trunk for a small move
of one pin. The report lists every buffer, net and sink that was added,
changed, released or removed, counts the kept ones, and gives each kept
sink's latency against the old report in every mode and corner.

The new start database is built by the stock flow alone, so its top cells are
placed without regard to the old trunk. The old change list is replayed on it
and checks it first. It carries one checksum of the trunk's own inputs and one
for each partition view, and none of the whole top:

================ ==============================================================
checksum         covers
================ ==============================================================
``trunk``        die, rows and track grid, the master, origin and orientation
                 of every block instance, the master of each clock mux, the
                 clock ports, the reserved-track file, the buffer masters and
                 the corner Liberty files
``view:MASTER``  the partition master's abstract and its timing model at each
                 corner
================ ==============================================================

A change of the trunk's own inputs stops the replay with a message that names
the first changed item, because the kept wires would no longer land on their
pins. Placed top cells other than the trunk's own (link repeaters, tie cells)
are not part of that checksum, since a rebuilt start database places them
anew. They are checked against every kept site instead.

The change list places every clock mux at the origin and orientation it had
in the run that wrote it, whether the engine placed it or it was kept with
``-keep_mux``, so a mux that the rebuilt start database placed a site away is
put back. A changed partition view releases that view's sinks. A kept buffer
or mux whose site is taken by a placed cell or a placement blockage is
released with the branch below it, a mux also with every net on its pins,
and so is a kept net whose wire or via crosses a routing
obstruction or a shape of a changed view. Every net and cell that then serves
only released sinks is released too, and the via stack down to each released
pin is left out. A released buffer is never handed to the legalizer, which
would move it off its via stack. Everything else is replayed as it was, so a
re-hardened router releases only the branches to the routers' pins. The
released sinks, nets and cells are listed with their causes, and the
incremental run rebuilds them with the changed branches. The report lists the
segments released by a taken site or a crossed obstruction apart from the ones
released by a changed sink.

The engine is given the base run's problem and kept solution with the new
problem in every round of the closed loop. It first lays the base trunk again
on the base problem as a later round of that run would, building the trunk of
the ``rule`` record and laying the ``knob`` records on it, and stops with
status 2 where that trunk does not give the solution's ``predict`` records
back within 0.02 ps or holds other cells. A base solution that is itself
incremental holds no whole trunk to lay again and is refused the same way.
The kept part is then carried to the new problem's graph. A graph node is the
same node where its layer, position and kind (crossing, buffer drop, sink pin
or mux pin) are the same, and sinks and muxes are matched by name. A plain
track node that the new graph lacks is passed over while the track between
its neighbours is still free. Besides the replay's records, the engine
releases:

* every sink whose ``sink`` record or insertion tables differ from the base
  problem's, or that the base problem lacks,
* every kept buffer whose site is not a free site of the new problem,
* every kept wire or via whose graph nodes the new graph lacks, and every
  kept net with a wire whose track a blockage now cuts,
* every pin of a clock mux that the new problem places elsewhere.

A released cell or net releases the branch below it, and a node whose loads
are all released goes with them, so a padding chain over the routers alone is
rebuilt with the routers. The lowest kept node above a released load is its
branch point. The released loads below one branch point are built again as one
subtree, with the pairing, path expansion and buffering of a first round under
the base's rule set, and led over free track to the branch point or to any
other kept node of the net that drives it, whichever the route reaches first.
Each load is first led to a buffer drop towards the middle of the branch's
loads, of all the net's loads, or towards the branch point. A fourth trunk
first lays the released branches again as the base drew them, wherever their
track, pins and sites still fit. There a cell whose site is gone moves to the
nearest free site that its drop reaches, a net released by a record or a
blockage is not laid again, and a tree whose loads all changed keeps its
driver. The four trunks are built side by side. At its root the subtree gets
a run of stage sites sized for the delay that the kept loads have behind the
branch point. A tree with nothing kept is built again whole. The site of a
cell released by a record stays empty, since the new problem may still list
it as free. Kept buffers keep their cells and sites while the
new repeaters are chosen, so a new branch stays on the shared driver unless an
isolating buffer is lighter.

The kept sinks keep the timer's anchors of the base solution, and the whole
trunk is timed. The merges that then miss their tolerance, the branch points
among them, are balanced again as in a retuning round, and a merge that missed
in the base and has not moved is left as it was, and so is a merge whose sides
hold kept sinks only. Where one side of a merge holds only kept sinks, that
side keeps its setting whenever the other side alone can meet it, so the
rebuilt branch takes up the change. Only where it cannot does the search move
the kept side, and delay that it adds there goes on that side's own wire below
the merge, which is the root of the unchanged subtree, so the subtree keeps
its balance. Every side that holds a kept sink keeps the cells it had in the
base trunk and its wire below the first of them, so only its wire above that
cell and the stages that the retune puts there can change. A ``shift`` record gives the mean
move of the kept sinks' latency in the engine's own timing, without the
timer's corrections, per clock, mode and corner where it exceeds 1 ps. Of the
four trunks, one within the skew bar is preferred, then one within the stop
spread, then the one that moves the kept sinks least where they differ by more
than 1 ps, then the one with the least spread.

A released sink starts without an anchor, even where its partition-pin access
and the trunk's style are unchanged, because the model's error on a rebuilt
branch belongs to the new branch rather than to the pin. After the router's
netlist drop on the second arrangement, the timer found the eight rebuilt
router branches 14.1 to 21.5 ps earlier at SS (18.9 to 27.6 ps at FF) than the
engine's round 0 predicted. The base anchors had corrected the same pins by 8.0
to 14.0 ps (11.2 to 20.0 ps), and in the opposite order, since the pins with
the smallest base correction had the largest new error (correlation -0.7 at SS,
-0.8 at FF). The base correction would have taken 12 ps at SS and 17 ps at FF
off the mean error, but it would have spread the router pins' residuals over
12.9 and 16.4 ps, where the uncorrected errors spread over 7.4 and 8.7 ps.

Every later round builds the same incremental trunk and lays its previous
round's knobs on it, so the loop runs as usual, except that an incremental run
never builds its trunk again from scratch. Its retune holds every side with a
kept sink as the first round does. Where the later rounds retuned freely,
they changed the scratchpads' branches after the netlist drop of the second
arrangement, and the kept base cells fell from 26 of 56 in round 0 to 16 in
round 1 and 13 in round 2. Where nothing changed, the base
trunk is written unchanged. Kept buffers keep their names and new ones are
numbered on from the base's highest. The solution's ``delta`` records give
every cell, net and sink of either solution with what became of it, and its
``incremental`` record gives the kept buffers, kept wire and untouched sinks.

The test chip
=============

Partitions
----------

Each master serves every position. A tile's mesh coordinates and mirroring
arrive on strap pins that the top ties off, so that a mirrored router still
routes XY correctly.

=============== ==================================================== ========== =====================
master          content                                              cells      SRAMs
=============== ==================================================== ========== =====================
``router_tile`` five-port XY mesh router with credit flow control,   about      2 ``fakeram7_256x34``
                its network interface and a traffic generator and    14,000
                checker
``spm_tile``    four SRAM banks and their controller, with an        about      4 ``fakeram7_256x32``
                asynchronous crossing toward the network             11,000
=============== ==================================================== ========== =====================

The clock and reset pins are listed below. The data ports are the mesh links
of the logic specification. They lie on M4 and M5 on the edge that their
direction faces, and power pins lie on M6.

=============== ============== ============ ===============================
master          pin            domain       shape
=============== ============== ============ ===============================
``router_tile`` ``clk``        network      M6 bar near the west edge
``router_tile`` ``rst_n``      network      M4 or M5 edge pin
``spm_tile``    ``clk_net``    network      M6 bar near the north edge
``spm_tile``    ``clk_core``   scratchpad   M6 bar near the north edge
``spm_tile``    ``rst_net_n``  network      M4 or M5 edge pin
``spm_tile``    ``rst_core_n`` scratchpad   M4 or M5 edge pin
=============== ============== ============ ===============================

A clock pin bar is at least two reserved M7 pitches long (4.096 um), so that a
reserved M7 track crosses it in every placement, with one to spare.

Arrangements
------------

============ ============================================ ================ ============
arrangement  placements                                   cells as placed  release
============ ============================================ ================ ============
reduced      2x1 routers, 1 scratchpad, narrow flits and  a few thousand   CI
             small SRAMs
first        3x2 routers, 3 scratchpads along the south   about 117,000    1.0
             edge
second       4x2 routers, 4 scratchpads, then a           about 156,000    2.0
             re-hardened router with a changed insertion
             delay and a moved clock port
second_drop  the second arrangement's placements with     about 134,000    2.0
             router version 2 (two-flit buffers, clock
             pin 32 um north, 17 ps less insertion at SS)
reduced_drop the reduced arrangement's placements with    a few thousand   make target
             reduced router version 2 (reorder buffers
             moved west, clock pin 16 um north)
============ ============================================ ================ ============

Partitions never abut, and every top-level cell (trunk buffers, the clock mux,
link repeaters, tie cells) sits in the channels between them. Instances are
placed N, MX or MY, never rotated. The router's clock pin near its west edge
therefore appears on the east side of an MY copy, and the scratchpad's pins
near its north edge on the south side of an MX copy. In the first and second
arrangements every one of N, MX and MY holds at least one router. The
scratchpads share one orientation, the one that turns their link pins toward
the router above.

Clocks and modes
----------------

=========== =============== ======== ====================================================
clock       source          period   reaches
=========== =============== ======== ====================================================
network     port clk_noc    1000 ps  router ``clk``, scratchpad ``clk_net``, mux input B1
scratchpad  port clk_spm    1000 ps  mux input A1
=========== =============== ======== ====================================================

The two clocks are asynchronous. Each clock may run at any period of 1000 ps
or longer, at any ratio to the other. No clock is divided. The top level holds
no register, so the partition clock pins are its only clock sinks.

====== =========== ====================================
mode   ``clk_sel`` scratchpad ``clk_core`` runs on
====== =========== ====================================
func   0           scratchpad clock
sync   1           network clock, through the mux
====== =========== ====================================

``clk_sel`` is static. The logic specification, in its section "Modes",
says when it may change. In func the network clock reaches every router
``clk`` and scratchpad ``clk_net``, and the scratchpad clock every
``clk_core``. In sync the network clock reaches all of them.

Every register in the chip is rising-edge, so the rising edge is balanced and
measured. The falling latency is reported for information only.

Clock mux
---------

ASAP7 has no MUX2 cell. The mux ``u_clkmux`` is an ``AO22x2_ASAP7_75t_R`` with
the scratchpad clock on A1, the network clock on B1, ``clk_sel`` on B2 and its
inverse (``u_clksel_inv``) on A2. At SS and with a 30 ps input slew it
reaches the 60 ps slew limit at a load of only 7.4 fF (88 ps at 11.5 fF), so
the tool always places a repeater right at its output, and treats mux and
repeater as one node with its own arcs in each mode. Its A and B arcs differ by about 1.5 ps and its rise and fall
arcs by about 5 ps, so each mode is timed through its own arc.

The segment after the mux carries the scratchpad clock in func and the network
clock in sync, so it is balanced once for both modes. Its sinks are every
``clk_core`` pin.

Resets
------

``rst_noc_n`` and ``rst_spm_n`` are active-low ports, one per clock domain.
Each is asserted asynchronously and released through a two-flop synchronizer
in its own clock inside every partition. The top holds no reset logic.

Either reset can be asserted alone, while the other domain keeps running.

* With ``rst_spm_n`` alone, the scratchpad cores are held in reset. The
  scratchpad's network side grants no credit, so requests to it wait in the
  network, and every request already handed to the core is answered with an
  abort.
* With ``rst_noc_n`` alone, the routers, network interfaces and the
  scratchpads' network sides are held in reset. The scratchpad cores stop
  taking requests from the crossing and keep their SRAM contents.
* In both cases the crossing FIFOs are emptied on both sides before either side
  takes traffic again.

No port accepts a transfer while the logic behind it is in reset, and a port
may accept one in the first cycle after its reset ends. The exact behaviour at
each port is given in the logic specification. The testbench asserts each
reset alone, in mid-traffic, and makes an access in the first cycle after each
reset ends.

Layers and reserved tracks
--------------------------

============= =========== =========================================================
layer         direction   use
============= =========== =========================================================
M1 to M6      \-          partition logic and power (M5 and M6 straps), top cells
                          and the inter-partition links in the channels
M7            vertical    reserved trunk tracks, other top signals
M8            horizontal  reserved trunk tracks, other top signals, power straps
M9            vertical    top power straps
============= =========== =========================================================

One track in 32 is reserved on M7 and on M8, and both neighbours of a reserved
track are kept free of other nets. The reserved tracks are broken wherever a
partition's abstract obstructs M7 or M8 (a keep-out over each SRAM and its
halo), by the top's power via stacks, and by one top-level routing blockage in a
channel. Both the baseline and dome-cts route clock nets on M7 and M8 only.

A trunk net holds only wires on reserved tracks, via stacks from a reserved
track down to a buffer pin or a partition clock pin, and pin-access stubs of at
most 2 um below M7 next to such a stack.

The abstract that ORFS writes bloats every occupied layer into one obstruction
over the whole block. The views stage keeps that for M1 to M6 and replaces M7
and M8 with rectangles over the SRAM footprints and halos only. A check
confirms that a reserved track reaches every clock pin of each master in N, MX
and MY.

Corners and partition models
----------------------------

====== ================================ =================
corner library                          supply, temp.
====== ================================ =================
slow   ASAP7 SS, RVT                    0.63 V, 100 C
fast   ASAP7 FF, RVT                    0.77 V, 0 C
====== ================================ =================

Inter-partition timing is signed off with a 5% derate, and skew without one.

ASAP7 has one set of extraction rules, so wire RC is the same at both corners
while cell delay at SS is about 1.8 times that at FF. The fakeram7 Liberty
files have one corner (0.7 V, 25 C), and the partitions read the same file at
SS and FF.

A partition's insertion delay at a corner is the mean propagated latency from
its clock pin to all the sequential clock pins behind it (flops and SRAMs),
taken from its own extracted SPEF. ``write_timing_model`` writes the earliest
and the latest sink as scalar ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. The views stage rewrites both arcs as the mean,
tabulated over the clock pin's input transition from 10 to 80 ps by timing
the partition again at each point, and declares every partition clock pin a
clock pin. The partition's own spread around the mean is recorded with
its run.

The setup, hold and clock-to-output arcs of the model also contain the
partition's internal clock latency, at the one clock slew the model was
written with. The views stage tabulates them over the same clock transitions,
so that the post-tree repair sees the latency that goes with each pin's real
slew. Inter-partition setup and hold are signed off flat, on the top netlist
with each partition's netlist and its own SPEF, and never on the models.

Power
-----

The IR-drop limit of 5% of the supply is shared out between the levels, since
their drops add. A partition may drop 3% from its M6 power pins to its cells,
and the top 2% from its M9 straps to the partitions' power pins.

====== ====== ============ =========
corner supply partition    top
====== ====== ============ =========
slow   0.63 V 18.9 mV      12.6 mV
fast   0.77 V 23.1 mV      15.4 mV
====== ====== ============ =========

Bars
====

These are the specification's bars. They are measured on the whole chip after
routing and extraction, each figure from a fresh ``sta`` or ``openroad``
session, by scripts that the baseline and the dome path share.

===================== ==================================================================
bar                   limit
===================== ==================================================================
skew                  the spread of rising latency over the partition clock pins of
                      each clock, with partition insertion at the pin's slew and no
                      derate, is at most 10 ps at SS and FF in func and sync
trunk slew and cap    no max-slew (60 ps) or max-capacitance violation on any trunk net
                      at SS or FF
trunk capacitance     wire plus trunk buffer and mux input pins, at SS with RVT buffers
                      on both sides, at least 10% below the baseline's, and the
                      baseline's skew equalled or bettered
inter-partition       setup and hold with 5% derate, flat, no worse than the baseline
timing                beyond the spread of an unedited rerun
routing and placement routing DRC, placement legality and top-level congestion
                      (global-route overflow and usage) no worse than the baseline
                      beyond the spread of an unedited rerun
logic                 the top netlist after the trunk proved equal to the start
                      netlist, with the partitions as black boxes
IR drop               3% inside each partition, 2% at the top
run time              a full-chip tool run on the first arrangement aims at under 20
                      minutes
===================== ==================================================================

The baseline is ``clock_tree_synthesis`` run on the same start database with
RVT buffers, the partitions' insertion arcs, clock routing on M7 and M8 and
the stock repair steps on. The best of a few well-founded settings stands, and
every setting tried is recorded.

Skew is measured per traced sink as the timer's propagated rising arrival plus
the pin's clock-tree-path delay at its input slew. The measurement fails unless
it finds the pin count of each clock, mode and arrangement that the
measurement document lists.

The final extraction of both paths includes each placed partition's routed M5
and M6, signal wiring and power straps alike, transformed by the instance's
orientation, so that the trunk's capacitance over a partition is the one on
silicon. OpenRCX never sees a block's obstructions, so over the abstract alone
it finds nothing under the trunk. The shapes are written once per master from
its routed database and drawn on a scratch copy of the routed top as special
wires of one grounded net per instance, which OpenRCX takes as neighbours of
every extracted wire. The abstract itself is not changed, because routing
needs its obstructions. The routing stage's extraction over the abstracts
alone is kept beside the measurement's for comparison. The measurement
document describes the procedure, which any other session that extracts the
top can source as well.
The tool's own extraction of the trunk in the closed loop sources the same
procedure through its context script (``-context``), and the engine's RC comes
from the extraction rules alone, never from a fit to a routed trunk.

Sizes and margins
=================

Wire RC
-------

The values below come from the extraction rules for a reserved track whose
neighbours are free, with the next nets two pitches away (0.096 um edge to
edge on M7, 0.120 um on M8 and M9), over the layer below and under the layer
above. ``setRC.tcl`` gives nothing for M8 and M9, and 0.147 fF/um for M7,
fitted to denser routing. Every session of the flow and of the tool sets M7 to
M9 from this table (``flow/common/rc.tcl``), for the placement estimates.

===== ========= ======== ========== ============ ==========================
layer pitch um  width um R ohm/um   C fF/um      context
===== ========= ======== ========== ============ ==========================
M6    0.064     0.032    11.9       0.153        over M5, under M7
M7    0.064     0.032    12.5       0.164        over M6, under M8
M8    0.080     0.040    8.45       0.172        over M7, under M9
M9    0.080     0.040    8.89       0.143        over M8
===== ========= ======== ========== ============ ==========================

Via resistance is 8.2 ohm per cut for V6 and V7 and 6.3 ohm for V8.

Before signal routing a reserved track sees far less. Its neighbouring tracks
are free, nothing else of its layer but the supply grid comes within the
rules' reach (0.288 um on M7, 0.48 um on M8), and OpenRCX sees no metal
under it over a partition, because the abstract is an obstruction. The
closed loop times the trunk on OpenRCX itself, and the engine, which plans
between timer passes, takes its R and C per um from the same rules for the
contexts a reserved track meets:

=============================================== ============ ============
context (rules table)                           M7 fF/um     M8 fF/um
=============================================== ============ ============
nothing below or above, no neighbour in reach   0.0833       0.0620
(``OVER 0``)
under a strap of the next layer up              0.1308       0.1292
(``UNDER 8``, ``UNDER 9``)
a supply shape two pitches away on one side     0.1046       0.0912
=============================================== ============ ============

The front end walks every reserved track, gives each stretch the context of
the supply shapes that cross it or run beside it, and hands the engine the
length-weighted mean of each layer (see the user guide, section "Wire RC").
The M8 straps cross 5.4% of the M7 track length on the first arrangement and
the M9 straps 18.8% of the M8 length, which gives 0.0859 fF/um on M7 and
0.0747 fF/um on M8. On a generated pattern with one wire per layer and
context OpenRCX agrees with the derived figure within 0.6% in C and exactly
in R (``make rc-test``, limits 3% and 1%). The via stacks, their pads and the
trunk's own crossings are not in the layer figure, so the engine's drawn
capacitance lies under the loop's extraction, by 3.4% over the first
arrangement's trunk and by up to 15% on a net with many stacks for its length.

With the first table's figures a 200 um M7 run has 2.50 kOhm and 32.8 fF, and an Elmore delay of
0.5 x 2.50 x 32.8 = 41 ps (30.3 fF and 38 ps without M8 above). A 150 um M8
run has 1.27 kOhm and 25.9 fF.

Repeater spacing and slew limit
-------------------------------

The trunk slew limit is 60 ps at both corners. The SDC sets it on the clock
paths, and the measurement applies it to the whole design, because the timer
does not apply a clock-path limit to clock pins. The partition insertion
tables span 10 to 80 ps, so a legal pin slew always lies inside them
with 20 ps to spare for routed growth.

The far-end slew of an unforked M7 run, driven by a buffer with a 40 ps input
slew and ending on a ``BUFx8`` input, follows from the Liberty tables and the
wire's 2.2 x Elmore term:

=========== ====== ====== ====== ====== ======
run (um)    60     80     100    120    150
=========== ====== ====== ====== ====== ======
BUFx8, SS   31 ps  39 ps  48 ps  59 ps  78 ps
BUFx16f, SS 23 ps  30 ps  39 ps  50 ps  69 ps
BUFx8, FF   18 ps  24 ps  32 ps  42 ps  61 ps
=========== ====== ====== ====== ====== ======

The wire alone reaches 60 ps at 2.2 x 0.5 x r x c x L^2 = 60 ps, that is
L = 163 um, so no driver stretches a run beyond that. We space repeaters 60 to
100 um apart, which leaves at least 12 ps at SS for a fork, the partition pin
load and routed growth. The mux output is the exception (see `Clock mux`_).

Skew budget
-----------

Skew is a spread, so the budget is written as spreads per clock, mode and
corner. Per-pin deviations of opposite sign add.

=================================================================== =====
item                                                                ps
=================================================================== =====
closed-loop spread, timer with OpenRCX on the drawn trunk           4
growth from predicted to routed and extracted (M6 and M9 coupling,  3
pin access, vias)
margin                                                              3
total                                                               10
=================================================================== =====

The closed loop stops at a spread of 4 ps in every clock, mode and corner,
after two rounds without a better spread, or after eight rounds. The growth share is measured on the reduced arrangement
before it is relied on. The insertion tables take no share, because the bar is
measured with the same tables.

The M6 content under a trunk wire is a large part of the growth share. Over a
60 um partition crossing (0.75 kOhm) the rules put 0.8 fF (neighbours two
pitches away, M8 above) to 2.7 fF (no neighbours, nothing above) between a
full M6 plane below and only M5 or nothing below. Behind 2 kOhm of driver and
upstream wire at SS this moves the arrival by 1.9 to 6.4 ps, which is why the
final extraction must see the partitions' real M5 and M6 shapes. A real
partition's M6 is far from a full plane, because it holds mostly its VDD and
VSS straps (0.288 um wide, each at 5.4 um pitch) and little signal wiring. On the first
arrangement the metal added about 0.004 to 0.010 fF/um to M7 over partitions,
and the growth of a spread that it caused stayed within 1.6 ps. M8 runs
parallel to the M6 straps, so an M8 track right above a strap gains about
0.018 fF/um and one between straps almost nothing.

Reserved pitches
----------------

The reserved pitch is 32 x 0.064 = 2.048 um on M7 and 32 x 0.080 = 2.56 um on
M8. With one free neighbour on each side, 3 tracks in 32 (9.4%) are taken from
other top nets. An SRAM with its 2 um halo (12.93 x 46.00 um for
``fakeram7_256x34``) breaks about 6 reserved M7 tracks over 46 um and 18
reserved M8 tracks over 13 um.

Partition sizes
---------------

We size each partition from its cell count, a mean cell area of 0.14 um^2 and
a target utilization of 55% of the core outside the SRAM halos. The mean is
that of an ASAP7 RVT netlist in which about one cell in five is a flop
(``DFFHQNx1`` 0.29 um^2 against about 0.10 um^2 for the rest). The partition
runs give the real figure (below). Each SRAM
gets a 2 um halo, and the core lies 1.08 um (four rows) inside the die.

=========================== ================ ================
item                        ``router_tile``  ``spm_tile``
=========================== ================ ================
cells                       14,000           11,000
cell area                   1,960 um^2       1,540 um^2
SRAM                        8.93 x 42.00 um  8.36 x 42.00 um
SRAM with halo, each        594.8 um^2       568.6 um^2
SRAMs with halo, total      1,190 um^2       2,274 um^2
core needed at 55%          4,754 um^2       5,074 um^2
die                         72 x 72 um       72 x 75 um
core                        69.84 x 69.84 um 69.84 x 72.84 um
utilization                 53%              55%
=========================== ================ ================

Both masters share a width, so the scratchpads line up under the router
columns. The four scratchpad SRAMs stand in one row (49.4 x 46.0 um with
halos), which fits the core width.

The hardened partitions of the first arrangement (``runs/partitions.md``)
came out at 15,402 and 9,402 cells with 0.148 and 0.155 um^2 per standard
cell, close to the estimate. Their dies were set larger than the table, at
88 x 88 um and 84 x 80 um (``flow/arrangements/first.mk``), which gives 41%
and 45% of the die to cells and SRAMs, and both routed with no violation at
those sizes. The table stays as the sizing estimate, and the flow's settings
are the sizes built.

Channels and die
----------------

A channel is 12 um wide. By area it is nearly empty. Next to a 72 um tile
edge it offers about 8 x 72 = 576 um^2 of sites, while a link of two 61-bit flit
directions with valid and credit bits needs at most 128 repeaters
(128 x 0.073 = 9.3 um^2 as ``BUFx2``), and the trunk buffers, the mux pair and
the tie cells add less than 2 um^2. The width is set by what must fit across
it.

=================================================== =======
item                                                um
=================================================== =======
row halo at each partition edge, 2 x 2              4
three reserved tracks, M8 (3 x 2.56), with buffer   8
sites below each
total                                               12
=================================================== =======

Three reserved tracks give the trunk a through-run, a buffer drop and a track
to pass the channel's routing blockage or a power via stack. An 8 um band
always holds at least three reserved tracks (8 / 2.56 = 3.1, and 8 / 2.048 =
3.9 on M7). A horizontal channel is 44 rows (11.88 um), and a vertical one is
222 sites (11.99 um). The die edge keeps a channel of the same width, which
holds the clock ports, the mux and the tie cells. The floorplan then rounds
the die up to the row and track grid.

=========== ========================================= ==================
arrangement width                                     height
=========== ========================================= ==================
first       4 x 12 + 3 x 72 = 264 um                  4 x 12 + 2 x 72 +
                                                      75 = 267 um
second      5 x 12 + 4 x 72 = 348 um                  267 um
=========== ========================================= ==================

With the built partition sizes the first arrangement's die is
312.768 x 304.560 um after rounding (``runs/start_first.md``), with channels
of 12 um, and of 16 um between the narrower scratchpads.

Clock period
------------

Both clocks run at 1000 ps at SS. The slowest fixed element is the SRAM read,
218 ps from clock to data in the fakeram7 model, which leaves 782 ps for logic
and setup. The hardened partitions met it at SS with +23.4 ps
(``router_tile``) and +102.9 ps (``spm_tile``) of setup slack after routing
(``runs/partitions.md``), so the period stands.
