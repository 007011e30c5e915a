===================
Logic specification
===================

The test chip is a mesh of router tiles with a row of scratchpad tiles under
it. Every router tile carries a traffic generator that writes a pattern into
its own region of every scratchpad, reads it back and checks it, so the chip
exercises itself once ``enable`` is high and reports ``done`` and ``error``.
The chip's ``done`` is the AND of every router tile's ``done``, and its
``error`` the OR of their ``error`` outputs. Routers sit at mesh rows y = 1
to ``MESH_Y`` and columns x = 0 to ``MESH_X - 1``. Scratchpad ``u_spm_<x>``
sits at row y = 0, on the south port of ``u_router_<x>_1``. All network logic
runs on ``clk_noc``. The scratchpad banks and their controller run on a second
clock, which is ``clk_spm`` in func mode and ``clk_noc`` in sync mode.

The RTL is plain Verilog-2005 in ``rtl/``. The two partition masters are
``router_tile`` and ``spm_tile``. The top, ``noc_chip``, is written per
arrangement by ``rtl/gen_noc_chip.tcl`` (``make rtl-top ARR=...``), because
the agreed instance names cannot come out of a generate loop.

Packets
=======

Every packet is a single flit. A request carries a write or a read to one
scratchpad word, and the scratchpad answers each request with exactly one
response: a write acknowledge, read data, or an abort. Requests travel on
virtual channel 0 and responses on channel 1, so a response never waits
behind a request. The channel is the top bit of the flit, and with that the
two message classes cannot deadlock each other.

Fields from the least significant bit up, with the widths of the full and
reduced configurations:

=========== ====== ======= ===================================================
field       full   reduced meaning
=========== ====== ======= ===================================================
``data``    32     8       write data or read data, zero otherwise
``addr``    10     6       scratchpad word address (requests only)
``tag``     8      4       reorder-buffer tag of the requester
``src_y``   2      1       requester row
``src_x``   2      1       requester column
``dst_y``   2      1       destination row (0 for a scratchpad)
``dst_x``   2      1       destination column
``status``  1      1       1 for an abort (responses only)
``write``   1      1       1 for a write or a write acknowledge
``vc``      1      1       0 for a request, 1 for a response
total       61     25      ``FLIT_W = 3 + 2 (XW + YW) + TAG_W + ADDR_W + DATA_W``
=========== ====== ======= ===================================================

For example, a full-size read of word 0x123 of scratchpad 2 by router (1, 2)
with tag 7 is ``vc`` = 0, ``write`` = 0, ``dst`` = (2, 0), ``src`` = (1, 2),
``tag`` = 7, ``addr`` = 0x123. Its response has ``vc`` = 1, ``dst`` = (1, 2),
``tag`` = 7 and the word in ``data``. The scratchpad leaves ``src`` and
``addr`` of a response at zero.

Address map
===========

A scratchpad has four banks of 2\ :sup:`ADDR_W - 2` words, interleaved on the
two low address bits, so consecutive words go to different banks.

============== ======================= =======================================
address bits   full                    reduced
============== ======================= =======================================
bank           ``addr[1:0]``           ``addr[1:0]``
row in bank    ``addr[9:2]`` (256)     ``addr[5:2]`` (16 of the 64 words)
============== ======================= =======================================

The generator of router (x, y) owns the region ``{y - 1, x}`` of every
scratchpad, ``GEN_WORDS`` words long: its word ``i`` is at address
``({y - 1, x} << log2(GEN_WORDS)) + i``, cut to ``ADDR_W`` bits. Regions
must not overlap, which holds while ``MESH_Y x 2^XW x GEN_WORDS <= 2^ADDR_W``
(2 x 4 x 128 = 1024 at full size, 1 x 2 x 16 = 32 of 64 reduced).

Parameters
==========

The RTL defaults are the full values. ``rtl/rtl.mk`` holds both sets as
``RTL_ROUTER_PARAMS_<size>`` and ``RTL_SPM_PARAMS_<size>`` in the form that
``VERILOG_TOP_PARAMS`` takes. ``FLIT_W`` is derived and must not be set.

=============== ==== ======= ============ ===================================
parameter       full reduced tile         meaning
=============== ==== ======= ============ ===================================
``XW``          2    1       both         column field width
``YW``          2    1       both         row field width
``TAG_W``       8    4       both         reorder tags (256 and 16)
``ADDR_W``      10   6       both         scratchpad word address
``DATA_W``      32   8       both         data word
``BUF_DEPTH``   3    1       both         input buffer per virtual channel
``GEN_WORDS``   128  16      router       words per scratchpad per pass
``PASSES``      4    6       router       write and read passes until done
``CDC_DEPTH``   16   4       scratchpad   each crossing FIFO (power of two)
``TRACK_DEPTH`` 32   8       scratchpad   requests in flight in the core side
=============== ==== ======= ============ ===================================

The SRAM follows from the array size (``rtl/sram_1rw.v``):

=============================== ======================= ======================
array                           full                    reduced
=============================== ======================= ======================
reorder buffers (2 per router)  ``fakeram7_256x34``     ``fakeram7_64x21``
scratchpad banks (4 per tile)   ``fakeram7_256x32``     ``fakeram7_64x21``
=============================== ======================= ======================

The macro instance is always ``g_macro.u_macro`` below the array, for example
``u_iface.u_expect.g_macro.u_macro`` and ``u_core.g_bank[2].u_bank.g_macro.u_macro``.

Router tile
===========

Ports
-----

=================== ===== ================= ===================================
port                dir   width             meaning
=================== ===== ================= ===================================
``clk``             in    1                 network clock
``rst_n``           in    1                 network reset, active low
``enable``          in    1                 generator runs while high
``done``            out   1                 generator finished its passes,
                                            and stays set until ``rst_n``
``error``           out   1                 sticky: check mismatch, unexpected
                                            response or buffer overflow
``coord_x``         in    ``XW``            strap: mesh column
``coord_y``         in    ``YW``            strap: mesh row
``mirror_x``        in    1                 strap: east and west sides swapped
``mirror_y``        in    1                 strap: north and south sides swapped
``last_spm_x``      in    ``XW``            strap: column of the last scratchpad
``<p>_rx_valid``    in    1                 flit arriving on side p (n, e, s, w)
``<p>_rx_flit``     in    ``FLIT_W``        its flit
``<p>_rx_credit``   out   2                 credit returned, one bit per channel
``<p>_tx_valid``    out   1                 flit leaving on side p
``<p>_tx_flit``     out   ``FLIT_W``        its flit
``<p>_tx_credit``   in    2                 credit received, one bit per channel
=================== ===== ================= ===================================

Side names are physical: ``e_tx_flit`` leaves the east edge of the master. All
outputs come straight from flops, and inputs go through at most the routing
logic into a buffer register.

Mirroring
---------

One master serves every position. ``mirror_x`` = 1 means the tile is placed
MY, so its physical east side faces logical west, and ``mirror_y`` = 1 means MX,
with north and south swapped. The router computes XY routing on logical
directions and then maps the direction onto a physical side. The top wires
logical neighbours to the right physical pins, and it takes every strap value
from a parameter per instance (``MIRROR_X_<x>_<y>``, ``MIRROR_Y_<x>_<y>``). The
default places the east column MY, as in the first floorplan. The scratchpad
has a single port and no straps, so its mirroring changes nothing logical.

Routing and flow control
------------------------

A flit goes east or west until its column matches, then north or south until
its row matches, then to the local port. The output port is worked out as the
flit enters its input buffer and kept one-hot beside it. Each input side has
one buffer per channel, and the oldest flit of each buffer sits in its own
register. Each output arbitrates round-robin among the ten buffers whose oldest
flit wants it and whose channel has a credit downstream, and the winner is
written into the output register in the same cycle.

Credits count free buffer entries of the receiver. A sender's counters start
at zero after reset, and every receiver returns its whole depth, one credit a
cycle, once it is out of reset itself. A tile whose reset synchronizer
releases a cycle later than its neighbour's therefore cannot be sent a flit
while it is still in reset. A credit returns to the sender four cycles after
the flit that used it was sent, so a channel runs at full rate with four
entries. With three entries a single channel gets three flits in four cycles,
and a link carrying both channels is still full.

Network interface
-----------------

The generator's requests get the next free tag and go out on channel 0. At
issue the expected outcome (write or read, and for a read the expected word)
is written into ``u_expect`` at the tag. Responses can come back out of order,
from scratchpads at different distances, and each is written into
``u_response`` at its tag. Tags retire strictly in issue order: when the
oldest tag's response is in, both SRAMs are read and compared in the next
cycle. A read whose data differs, a response of the wrong kind, or a response
to a tag that is not outstanding sets ``error``. An abort never counts as a
mismatch. Responses are always taken, so the interface returns a credit for
each one at once.

The two SRAMs are single-ported. Arrivals have the response SRAM first and
issues have the expectation SRAM first, and a retire waits for a cycle with
neither.

Traffic generator
-----------------

A pass writes ``GEN_WORDS`` words into the tile's region of every scratchpad
up to ``last_spm_x``, going round the scratchpads for each word, waits until
every write has retired, then reads the same words back in the same order.
The data is a fold of the pass number, the scratchpad column and the address,
so every pass writes different data. A phase in which any request was aborted
is run again whole, so that no word is read before it has been written in that
pass. After ``PASSES`` passes ``done`` is set. The generator presents its first
request in the first cycle after the tile leaves reset, and the interface
takes it there.

``enable`` low holds back the generator's next request, and the generator goes
on from there when ``enable`` rises. The pin reaches the generator through a
two-flop synchronizer in the tile's clock.

Scratchpad tile
===============

Ports
-----

=============== ===== ============ ============================================
port            dir   width        meaning
=============== ===== ============ ============================================
``clk_net``     in    1            network clock
``rst_net_n``   in    1            network reset, active low
``clk_core``    in    1            scratchpad clock
``rst_core_n``  in    1            scratchpad reset, active low
``rx_valid``    in    1            request arriving from the router
``rx_flit``     in    ``FLIT_W``   its flit
``rx_credit``   out   2            credit returned (channel 0 only)
``tx_valid``    out   1            response leaving toward the router
``tx_flit``     out   ``FLIT_W``   its flit
``tx_credit``   in    2            credit received (channel 1 used)
=============== ===== ============ ============================================

Operation
---------

The network side buffers requests (``BUF_DEPTH``), hands them one a cycle to
the core side through the request FIFO, and keeps the requester, tag and kind
of each in the tracker. Its input buffer returns credits as a router input
does, four cycles after the flit was sent, when the request moves on at once.
The core side takes one request a cycle, provided the response FIFO has room
for it and for the two requests that can be in its pipeline. It registers the
bank enables, address and data, the bank is accessed at the next edge, and the
word goes into the response FIFO a cycle later. The network side pairs each
response with the oldest tracker entry, as the core answers in order, and
sends it when it has a credit.

Clocks and resets
=================

Clock domains
-------------

============================== ============ ==================================
logic                          clock pin    reset
============================== ============ ==================================
router tile                    ``clk``      ``rst_n``
scratchpad network side        ``clk_net``  ``rst_net_n``
scratchpad core side and banks ``clk_core`` ``rst_core_n``
============================== ============ ==================================

``clk_net`` and ``clk_core`` are asynchronous in func mode. The only paths
between them are in the scratchpad tile:

* the Gray-coded pointers of ``u_req_fifo`` and ``u_resp_fifo`` into
  three-flop synchronizers (``u_wgray_sync``, ``u_rgray_sync``),
* the ``up`` flags into two-flop synchronizers and the ``echo`` flags into
  four-flop synchronizers of the other side's ``domain_link``,
* the FIFO storage, written in the write clock and read by the read side. An
  entry is read only after its pointer has crossed, at least two read clocks
  after it was written.

These paths need a maximum delay of one period (1000 ps) without clock skew,
so that the pointer bits arrive within one cycle of each other. No path inside
one clock is a multicycle or a false path.

There is no divided clock in the design. Every partition clock pin gets
``clk_noc`` or the output of the clock mux itself.

Modes
-----

``u_clkmux`` (AO22x2_ASAP7_75t_R) and ``u_clksel_inv`` (INVx2_ASAP7_75t_R) in
the top select the scratchpad core clock.

====== =========== ============== ============================================
mode   ``clk_sel`` ``clk_core``   use
====== =========== ============== ============================================
func   0           ``clk_spm``    independent scratchpad clock
sync   1           ``clk_noc``    every domain on the network clock
====== =========== ============== ============================================

The mux is not glitch-free, so ``clk_sel`` may change only while
``rst_spm_n`` is asserted.

Resets
------

Each reset port is asserted asynchronously and released through a two-flop
synchronizer in its own clock inside every partition (``reset_sync``). The top
holds no register. ``rst_noc_n`` resets the router tiles and the scratchpads'
network sides, and ``rst_spm_n`` resets the scratchpad cores.

Once released, a reset must stay released for at least 16 cycles of the slower
of ``clk_noc`` and the core clock. A clock may stop while its own domain's
reset is asserted.

The two sides of a scratchpad tell each other whether they are up through
``domain_link``. A side comes up once it is out of reset and has seen the
other side acknowledge that reset (its ``echo`` low). The other side gives that
acknowledge in the same cycle as it clears its own FIFO pointers. Traffic
crosses only while both sides are up, and a side keeps its pointers cleared for
as long as it sees the other side down. After a reset that keeps the spacing
above, the FIFOs are therefore empty on both sides before anything crosses,
however short the reset was. A pointer that the other side resets is never
seen before that side is seen down, because the pointer synchronizers have one
stage more than the ``up`` synchronizer. The acknowledge is never seen before
the cleared pointers, because its synchronizer has one stage more than the
pointers'.

The table gives what a reset of one domain alone does, while the other keeps
running.

=============================== ============================= ==============================
                                ``rst_noc_n`` alone           ``rst_spm_n`` alone
=============================== ============================= ==============================
flits in the mesh               lost                          kept
requests in a scratchpad's      lost, no response             kept, served once the core
input buffer                                                  is back
requests already handed to the  may still be executed by the  answered with an abort each
core side                       core, no response             (``status`` = 1), unless its
                                                              response had already crossed
scratchpad SRAM contents        kept. A write already in the  kept, except the word being
                                core may or may not complete  written in the cycle the reset
                                                              is asserted
reorder buffers and generators  reset. Generators restart at  aborts retire in order, and
                                pass 0 and rewrite every word the phase is run again
                                before reading it
=============================== ============================= ==============================

The bank address and data registers have no reset, so a core reset can cut
short only the access under way and never turns it into a write to another
word. That access belongs to a request that gets an abort, so its writer
writes the word again.

No port takes a transfer while the logic behind it is in reset:

* A router tile or a scratchpad network side in reset holds every sender's
  credit counter at zero (the senders are reset by the same port), and grants
  credits only after it has left reset.
* While the core side is down, the scratchpad's network side returns no
  credit and hands nothing to the request FIFO. Flits covered by credits given
  before the reset wait in its input buffer.
* While the network side is down, the core side takes nothing from the
  request FIFO and pushes nothing into the response FIFO.

In the first cycle after a network reset ends, each generator's first request
is taken by its network interface. A request that is waiting at a
scratchpad's network side when its core reset ends is taken by the core once
the two sides are up again, which the smoke test measured at 9 to 12 core
cycles.

Cell count
==========

The tiles are synthesized for a count and a first timing check by
``make rtl-cells RTL_SIZE=full`` (and ``reduced``), with the flow's own ABC
speed script, driver and load, RVT cells at SS, and the platform's excluded
cells. Counts include the SRAM macros.

The flops follow from the parameters. At full size a router tile has ten input
buffers of three entries of 66 bits (the flit and its one-hot route), of which
nine are used, since the network interface never sends on channel 1. That is
9 x 3 x 66 = 1782 bits, and with 5 x 62 bits of output registers, the 256
arrival bits of the reorder buffer and about 250 bits of counters, pointers,
credits and generator state it comes to about 2,600 flops. A scratchpad tile
holds 16 x 43 bits of request FIFO, 16 x 32 of response FIFO, 32 x 13 of
tracker, 3 x 61 of input buffer and 62 of output register, 1,861 bits, and
about 160 bits of pointers, synchronizers and bank registers.

=============== ======= ======== ======= ======== ==================================
tile            size    cells    flops   target   worst register path at SS
=============== ======= ======== ======= ======== ==================================
router_tile     full    14,592   2,554   14,000   720 ps (tag check of an arriving
                                                  response in the network interface)
spm_tile        full    10,844   2,025   11,000   539 ps
router_tile     reduced 3,331    571              647 ps
spm_tile        reduced 1,360    303              504 ps
=============== ======= ======== ======= ======== ==================================

Both come to five or six cells a flop: a stored bit costs a flop, its load
enable and its share of the read multiplexer. The first arrangement comes to
6 x 14,592 + 3 x 10,844 = 120,084 cells against the 117,000 asked for (2.6%
over), and the second to 8 x 14,592 + 4 x 10,844 = 160,112 against 156,000.
The reduced arrangement is 2 x 3,331 + 1,360 = 8,022. Placement and repair
add buffers, so the hardened counts are the ones that count.

The timing figures have no wire load and ideal clocks, and they leave out the
reset tree after each synchronizer, which is one unbuffered net of about 520
flops in synthesis and is buffered by the flow.

Smoke test
==========

``tb/tb_noc.v`` runs the chip with the routers' own generators. A reference
model sees every request and response at each scratchpad's mesh port,
applies writes to its own copy of the memory and checks every response: the
header against its request, in order, and read data against the model. An
aborted write makes its word unknown to the model until it is written again,
and a network reset does the same for every write still pending. The smoke
top also places router (0, 1) MX, so both mirror straps are exercised.

Each mode (func, with ``clk_spm`` sweeping between 700 and 1700 ps, then sync)
runs as follows: power-on reset, a core reset alone once a pass of traffic has
reached the first scratchpad, a network reset alone after three, then the
generators run to ``done``. The test counts as failures: a mismatch or a
missing response, a tile's ``error``, a router or scratchpad that carried no
traffic, no checked read, no abort after the core reset, a request taken by
a core in reset, a missing access in the first cycle after either reset, and
a timeout. It ends with ``smoke: N passed, N failed`` and exits non-zero on
any failure.

====================== ======================================= =========================
target                 what it runs                            last result
====================== ======================================= =========================
``lint``               Verilator ``-Wall`` on both tiles in    clean
                       every size and the reduced, first and
                       ``second_drop`` tops
``smoke``              reduced arrangement in Icarus           1745 passed, 0 failed,
                                                               about 3 s
``smoke-first``        first arrangement, full size, outside   95201 passed, 0 failed,
                       CI                                      about 3 minutes
``smoke-second_drop``  second arrangement with the second      168695 passed, 0 failed,
                       router version, outside CI              about 11 minutes
``smoke-selftest``     smoke test with a bank returning bit 0  fails, as it must
                       inverted (``SPM_FAULT``)
``rtl-selftest``       every check above on a planted fault:   6 passed, 0 failed
                       an unread signal for lint, an SRAM size
                       with no macro, bad top generator
                       arguments, and ``SPM_FAULT``
====================== ======================================= =========================

``+shift=<ps>``, ``+core_cycles=<n>`` and ``+noc_cycles=<n>`` move the resets.
Shifts over one clock period and core resets from 60 cycles down to a pulse
shorter than a cycle kept every data check passing. With a core reset of
three cycles or less, no request has backed up at the scratchpad yet, so the
first-cycle check fails by design of the test.
