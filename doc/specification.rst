=========================================
Ordered-append export unit: specification
=========================================

1. Design
=========

The export unit lands the culled vertices of primitive-shader workgroups in API
order. Each workgroup sends one ordered-append request with its sequence
number, vertex count and primitive count. A grant sequencer hands out vertex
space in sequence-number order across all eight shader engines, at most one
grant per cycle, and records each grant for the primitive distributor. The
engine then exports one position and two parameter attributes per vertex into
its slice, and primitive assembly reads them back at a fixed latency. The
primitive distributor returns the space once the vertices are consumed.

Each slice keeps a ring of 512 vertex slots. A slot holds one position and two
attributes, each 128 bits (four FP32 words). Space is counted in slots, and a
grant returns the first slot of the workgroup, whose vertex *i* goes to slot
*base + i* modulo 512. What is seen at the ports and registers is specified in
Ports and registers, sections 2 to 5, and is not repeated here.

The unit is built in ASAP7 for a core clock of 850 MHz at the slow corner (SS,
0.63 V, 100 C). It is implemented in two levels. The slice is hardened once and
placed eight times, and the top level holds the grant sequencer between the
slices. The levels are listed below with their cell estimates, which are counts
as placed.

.. table::

   ===============  ============  =================  ==================
   Level            Module        Cells (estimate)   SRAM macros
   ===============  ============  =================  ==================
   slice partition  export_slice  26,000 each        6 each
   top level        export_unit   14,000 own         48, in the slices
   whole unit       all           222,000            48
   ===============  ============  =================  ==================

The A0 stepping ships as built. The B0 stepping adds two late changes (ECO 1
in the top and ECO 2 in the slice) to the frozen A0 database, as section 10
describes. The sizing parameter of the slice is ``WB_DEPTH``, the depth of each
bank's write buffer, which section 8.6 sets.

2. Slice
========

2.1 Units
---------

Exports and requests enter on the west edge and read data leaves on the east
edge. The slice contains the units below, listed from west to east.

.. table::

   ==================  =====  ================================================
   Unit                Count  Function
   ==================  =====  ================================================
   request_queue       1      8-entry FIFO of the engine's requests. It sends
                              requests to the top's head buffer on the
                              ``seq_`` link while it holds a credit, and
                              passes grants back to the engine
   export_ingress      1      west-edge registers of both export ports, one
                              3-entry export queue per port, and the
                              registered export ready
   write_crossbar      1      moves each queue head into the write buffer of
                              its bank, at most one write per bank per cycle,
                              each bank in the order of the takes
   write_buffer        6      ``WB_DEPTH`` entries per bank, drained into the
                              bank in every cycle in which the bank is not read
   sram_256x128        6      wrapper around one ``fakeram_256x128`` macro
   read_port           2      one position and one parameter read per cycle,
                              never stalled, with forwarding from the queues
                              and buffers
   ==================  =====  ================================================

2.2 Export path
---------------

An export is taken into the west-edge register of its port. When the port's
export queue is empty it goes to the crossbar straight from that register;
otherwise it enters the queue. It waits there until the crossbar finds a free
entry in its bank's write buffer, and is written into the bank in a cycle in
which the bank is not read. The bypass keeps the queue empty at full rate, so
that B0's lower ready limit costs no rate (design review, finding M1). The
bank and row follow from the kind and slot as given in Ports and registers,
section 3.3. At best each step takes one cycle.

Each bank is written in the order in which its exports were taken, across
both ports, because a slot can be released and granted again while an export
of its previous grant still waits. A 3-by-3 age matrix between the two
queues records which port's entry was taken first, and counts port 0's entry
as the older of two taken in one cycle. The crossbar masks a source's bank
request while the other port's queue holds an older export to that bank. Two
exports taken in one cycle can still meet at a bank, and the port that
waited at their last meeting then goes first. The mask is formed from
registers alone, so it adds one gate to the crossbar's request path.

Export ready is registered beside the queues. It depends only on the queue
count and on the export present on the pins, and not on the banks, because the
bank of the next export is not known when ready is set. Ready is compared
against one threshold constant. In A0 ready falls when the queue, counting the
export on the pins, could not take one more. B0 keeps one more entry free
(section 10.2).

Because the macro has a single port, a read and a write cannot share a bank in
one cycle. Reads always win, and writes to a bank wait in its buffer while
that bank is read.

2.3 Read path
-------------

A read request is captured at the east edge, sent west to the pair channel of
its bank, and its data returns east through the same channel. The stages
below give the five-cycle latency of Ports and registers, section 3.4, for a
request taken at edge *r*.

.. table::

   ======  ===============================================  ================
   Edge    Stage                                            Place
   ======  ===============================================  ================
   r       request captured                                 east edge
   r+1     request registered, forwarding search begins     pair channel
   r+2     bank samples the row                             SRAM
   r+3     bank data or forwarded data captured             pair channel
   r+4     data registered and driven in cycle r+5          east edge
   ======  ===============================================  ================

The forwarding search covers the west-edge registers, the export queues, the
crossbar and the write buffers. It must return the newest export to the slot
and kind that was taken at edge *r* or earlier, while excluding exports taken
later that are already in the west registers or the queues. A queued export
is newer than every buffered export of its slot and kind, because each bank
is written in the order of the takes, and between the two queues the age
matrix picks the newer hit. The bank pipeline
model (section 12.2) checks this rule together with the writes that reach the
bank while the read is in flight.

3. Top level
============

3.1 Units
---------

The top band between slices 3 and 4 contains the units below.

.. table::

   ================  =====  ================================================
   Unit              Count  Function
   ================  =====  ================================================
   head_buffer       8      the oldest 6 requests of one engine, filled over
                            the ``seq_`` link against credits
   grant_sequencer   1      ``next_seq``, and per engine a credit of free
                            slots and a base slot. One grant per cycle
   grant_order_list  1      32-entry FIFO of grant records for the primitive
                            distributor
   register_file     1      AHB-Lite slave on ``fab_clk``
   control_crossing  1      control word from ``fab_clk`` to ``core_clk``
   status_crossing   1      status snapshots from ``core_clk`` to ``fab_clk``
   reset_sync        1      ``core_rst_n`` synchronizer
   sync_cell         many   two-flop synchronizer wrapper, one per crossing
                            signal
   ================  =====  ================================================

3.2 Grant loop
--------------

In each cycle the sequencer compares ``next_seq`` with the sequence number at
the head of each of the eight head buffers. The matching engine is granted
when the conditions of Ports and registers, section 3.1, hold. The grant
updates ``next_seq``, that engine's base and credit, pops its head-buffer
entry and pushes a record into the grant-order list, all at the same edge.
Because the next cycle's comparison starts from these new values, the loop from
``next_seq`` and the credits, through the compare, the room check and the
update, back to the same registers must close in one cycle.

The loop is closed inside the top band and does not cross a partition. A
request that lived only in its slice would be up to four partition heights
away, and the link to it is flop to flop in both directions. Reading it from
the loop would cost at least two cycles per grant, and back-to-back grants to
one engine would bubble. The head buffers keep a local copy of each engine's
oldest requests, and each input of the loop is then a register in the band. The
link's round trip is hidden by the head-buffer depth (section 8.5).

The grant to the engine leaves the band through a ``seq_`` output register
and reaches the engine one cycle later through the slice's request queue.
The loop's setup slack is reserved for ECO 1 (section 8.4).

3.3 Guards and crossings
------------------------

Counts are clamped and saturated as given in Ports and registers, section 3.6,
and a bad request does not stall the grant order. The primitive distributor is
reset with the core domain and holds no grant across a core reset.

The control word crosses from the fabric to the core from a transfer register
without reset. It is loaded only between handshakes and sent again whenever
either domain leaves reset, and the core keeps its reset defaults until that
transfer completes. A value that the register held before the core left reset
can be applied in between. The core takes no control word until it has
sampled ``fab_rst_n`` high at two edges since its own reset, because the
fabric's request and transfer register hold power-up values until the fabric
has been reset.

Status crosses back as periodic snapshots, so an AHB access never waits on
the core clock or on its reset. The core sends them only while it holds the
control word, and ``CORE_ACTIVE`` rises with the first one taken after a core
reset. The fabric side takes no snapshot until it has sampled ``core_rst_n``
high at two edges since its own reset, for the same reason in the other
direction. A snapshot that waits through a fabric reset gives only its error
events. The timing of both crossings is given in Ports and registers, section
3.9.

4. Memories
===========

Every slice contains six ``fakeram_256x128`` macros behind the
``sram_256x128`` wrapper, 48 in the unit. Two banks hold positions and four
hold attributes, and each has 256 rows of 128 bits. The macro is single-ported
and its pins lie on M4 along one long edge.

The PDK ships only a typical timing view of this macro. Sign-off derates it
by 10%, and any timing, power or IR figure that rests on the macro is an
estimate and is marked as one where it is reported.

5. Clocks, modes and resets
===========================

5.1 Clocks and modes
--------------------

The design has two clocks and two modes.

.. table::

   =========  ========  ==========  ==============================================
   Clock      Period    Levels      Relation
   =========  ========  ==========  ==============================================
   core_clk   1.176 ns  both        main clock, 850 MHz
   fab_clk    2.000 ns  top only    500 MHz, asynchronous to ``core_clk``
   =========  ========  ==========  ==============================================

The two modes are timed separately and are listed below.

.. table::

   ======  ========================================  =================
   Mode    Clocks                                    ``scan_en``
   ======  ========================================  =================
   func    as above                                  0
   shift   both at 10 ns (100 MHz)                   held at 1
   ======  ========================================  =================

Paths between ``core_clk`` and ``fab_clk`` exist only in the two crossings and
the synchronizers. Each keeps a bounded maximum delay with a written reason
rather than a false path.

5.2 Resets
----------

Every flop has a synchronous reset or none, because no scan flop of the ASAP7
library has an asynchronous reset. Payload registers such as queue entries,
buffer data and the control transfer register have no reset.

``core_rst_n`` is synchronized in the top band by ``reset_sync``. Each slice
receives it from a register in the band on its ``core_rst_n`` port.
``fab_rst_n`` is already released synchronously to ``fab_clk`` by the bus and
is used directly as the fabric domain's reset. No port accepts a transfer while
the logic behind it is in reset. The cycle at which each reset takes effect
and ends, and what a reset of one domain alone does to the other, are given
in Ports and registers, section 3.8.

5.3 Clock structure
-------------------

The clock tree of each slice is built when the slice is hardened. The top's
tree drives the eight slice clock pins and the band's registers, and must
bring the mean clock arrival at each slice's registers within 30 ps of the
band's mean. The slice port budgets carry this offset (section 9.3). The top
takes each slice's register mean from the slice's build, at each corner,
because the middle of the timing view's shortest and longest clock tree path
lies 10 to 15 ps above it. The offset is judged by flat timing of both
levels.

6. Scan and clock gating
========================

Scan is full. All flops are on chains, and a chain does not mix clock domains.
Chains are stitched by location after the first global placement. The chains
are listed below, numbered as ``scan_in`` and ``scan_out`` in Ports and
registers, section 2.1.

.. table::

   ================  ======  ==========
   Level             Chains  Clock
   ================  ======  ==========
   each slice        2       core_clk
   top, core         1       core_clk
   top, fabric       1       fab_clk
   ================  ======  ==========

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate``
wrapper, used on register groups with a load enable such as queue, buffer and
list entries. The gate's test enable is driven by ``scan_en``, which opens
all gates during shift.

7. Power grid and floorplan
===========================

7.1 Power grid
--------------

The slice grid uses M1 and M2 rails and M5 and M6 straps. The M5 straps also
cross the macros and connect to their M4 supply pins. The slice's supply pins
are its M6 straps. The top's grid uses M7 pairs about every 10.8 um, which
land on those pins, and M8 and M9 straps of 2 um, VDD and VSS in turn every
3.125 um. The M9 straps are the top's supply pins.

The chip feeds the unit through bumps over it, taken as a 50 um grid with VDD
and VSS in a checkerboard and 16 um pads, each landing on the M9 straps of its
net under it (Integration notes, section 6). The static IR-drop limit of 3%
per rail is shared between the levels, because their drops add. The slice
grid is allowed 1.0%, and the top 2.0% from the bumps to the slice supply
pins. Each macro is taken at 3 mW,
which is 18 mW per slice and 144 mW in all. Figures that rest on this value
are estimates.

7.2 Floorplan of the unit
-------------------------

The slices stack in one column between the shader engines on the west and
primitive assembly on the east. The top band lies between slices 3 and 4, so
no slice is more than four partition heights from the sequencer. The
placement of the slices is shown below, from south to north.

.. table::

   =============  ===========  ====================
   Instance       Orientation  ``seq_`` edge faces
   =============  ===========  ====================
   u_slice0 to 3  R0           north, to the band
   u_slice4 to 7  MX           south, to the band
   =============  ===========  ====================

Mirroring keeps the west and east edges in place and reverses the order of
the pins along them. The top routes slices 4 to 7 with the pin order
reversed.

Channels between partitions are at most 12 um wide and hold the top's
repeaters and taps. The top's ``seq_`` wires run on M7 over the slices. A
strip along the west and east die edges holds one buffer for each top port
and the hold buffers of the port paths. The plan's 5 um ran out of routing
tracks once hold was repaired on the routed slice views (design review, M3),
so the strips are 10 um wide. The stock tap placement skips rows shorter
than 14 um beside a
macro. The flow therefore places taps itself in each row segment of the
channels and strips.

Signal routing stops at M6 in the slice and at M7 in the top. M8 and M9 carry
only power.

7.3 Floorplan of the slice
--------------------------

The six macros stand upright in one row across the middle of the slice. They
form three mirrored pairs, one per kind (P0 and P1, A0 and A1, A2 and A3),
whose pin edges face a shared channel. Each channel holds the write buffers,
the read request register and the read capture of its two banks. The export
ingress, the crossbar and the export-ready logic lie at the west end of the
row, and the read ports and their east-edge registers at the east end. The
request queue lies along the ``seq_`` edge. Export data and read data cross
the row on M5 and M6.

Pins are placed on M4 on the west and east edges and on M5 on the ``seq_``
edge. The clock, reset and scan pins share the ``seq_`` edge. The edge
opposite it carries no signal pins.

8. Sizes and margins
====================

8.1 Slice area and outline
--------------------------

The slice is sized for 46% utilization, counting standard cells, taps and
macros over the core area. The areas are as follows.

.. table::

   ==========================================  ===============
   Item                                        Area
   ==========================================  ===============
   6 macros of 16.72 by 84.0 um                8,427 um2
   26,000 cells at about 0.13 um2 each         3,380 um2
   15% growth (repair buffers, taps)           507 um2
   total placed                                12,314 um2
   core at 46%                                 about 26,800 um2
   ==========================================  ===============

At 2.5 to 1 the core is about 259 by 104 um, and it is taken as 260 by 104 um
(45.5% at the estimate). The aspect ratio is bounded by the macro height. The
core's 104 um leaves 20 um beside the 84 um macros, one 10 um strip on each
side, which holds the request queue and the routing that passes the row. At
3 to 1 the core would be about 95 um tall and leave only 11 um. The macros
take 100 um of the 260 um width, and the ingress, the three pair channels and
the read ports share the other 160 um. The outline is fixed at RTL freeze from
the measured area.

8.2 Die
-------

The die follows from the column. The top band is sized like a slice, at 46%,
for the top's 14,000 cells with 15% growth (2,093 um2), which needs about
4,550 um2, or 18 um across the 260 um width. Most repeaters and port buffers
sit in the channels and strips, which makes this an upper bound. The column
adds up as follows.

.. table::

   +--------------------------------------+------------+-------------+
   | Item                                 | Width (um) | Height (um) |
   +======================================+============+=============+
   | slice cores                          | 260        | 8 x 104     |
   +--------------------------------------+------------+-------------+
   | channels, 6 between slices and 2     |            | 88          |
   | beside the band, 11 um each          |            |             |
   +--------------------------------------+------------+-------------+
   | top band                             |            | 18          |
   +--------------------------------------+------------+-------------+
   | port-buffer strips, west and east    | 2 x 5      |             |
   +--------------------------------------+------------+-------------+
   | die-edge margin                      | 2 x 1      | 2 x 1       |
   +--------------------------------------+------------+-------------+
   | die                                  | 272        | 940         |
   +--------------------------------------+------------+-------------+

The die is 272 by 940 um, about 0.26 mm2. The channels are 11 um, 1 um inside
the specification's 12 um. The gap between slices 3 and 4 holds the band and
its two channels and is 40 um tall. The band is top-level logic rather than a
channel, and the limit applies to the channels on either side of it.

The longest ``seq_`` wire comes from slice 0 or slice 7. It crosses three
slices and four channels (356 um) before it reaches the band, and stays under
450 um of M7 with its run inside the band. The 115 um slice pitch sets the
repeater spacing, since repeaters can only sit in the channels.

8.3 Pins
--------

The pin counts per slice edge, taken from Ports and registers, sections 2 and
5, are set against the edge lengths below.

.. table::

   ==========  =====  ======  =====  ======  =====================
   Edge        Pins   Length  Layer  Tracks  Pin pitch
   ==========  =====  ======  =====  ======  =====================
   west        337    104 um  M4     2,166   0.31 um (6.4 tracks)
   east        281    104 um  M4     2,166   0.37 um (7.7 tracks)
   ``seq_``    63     260 um  M5     5,416   4.1 um
   opposite    0      260 um  none   none    none
   ==========  =====  ======  =====  ======  =====================

The west edge is the densest and uses one M4 track in six. The ``seq_`` count
is 56 link signals plus ``core_clk``, ``core_rst_n``, ``scan_en`` and two scan
inputs and outputs. Across the macro row, 256 bits of export data and 256 bits
of read data run west to east on M6. The 84 um macro height offers 1,312 M6
tracks, of which these buses take about 40%, not counting the straps.

8.4 Grant-loop slack
--------------------

ECO 1 replaces the A0 room check (credit at least 256, a test of two credit
bits) with a magnitude compare of the credit against the request's clamped
vertex count, which adds several gate levels to the loop. To fit it without
touching the floorplan, A0 keeps 20% of the period as setup slack on the
loop, which is 0.235 ns at SS with 5% OCV. With 35 ps of setup uncertainty,
the loop's data path plus setup may then take at most
1.176 - 0.035 - 0.235 = 0.906 ns. A budget of 80% of the period would have
left only 0.200 ns (17%).

8.5 Head-buffer depth
---------------------

A head-buffer entry freed by a grant is refilled after the credit round trip,
which takes 4 cycles at the least:

1. The credit is registered in the band.
2. The slice captures it.
3. The slice launches its next request from its output register.
4. The head buffer captures the request.

To grant one engine in each cycle, the buffer must hold at least one entry
per cycle of round trip, which is 4. The depth is 6, which leaves room for
one added register in each direction of the 450 um link if the wire cannot be
timed in one cycle. The slice holds 6 credits after reset to match.

In the RTL the round trip is 5 cycles, because the match of a newly written
head entry with ``next_seq`` is registered before it can be granted. The six
entries then leave one spare, not two, and back-to-back grants to one engine
still leave no idle cycle.

8.6 Write-buffer depth
----------------------

A bank fills by at most one write per cycle and drains in each cycle in
which it is not read. In the workload of Ports and registers, section 3.7,
each bank receives one write in three cycles. A position bank is idle in about
half the cycles and an attribute bank in about three quarters, so the drain
exceeds the fill on average. The depth must absorb the writes that arrive
during the longest run of reads to one bank, so that the export queue ahead
of it never fills while the engine keeps sending.

Each entry holds 128 data bits, 8 row bits and a valid bit. One more entry per
bank adds 6 x 137 = 822 flops and their forwarding compare, about 3% of the
slice's cells in flops alone. ``WB_DEPTH`` is therefore the parameter that
moves the slice's size most. The specification accepts 2 to 4 and plans 2.
It is set after the first placement as follows:

1. Keep the depths at which the workload measures an ``export_rate`` of 2.0
   in both A0 and B0.
2. Among those, take the depth whose placed slice count comes nearest
   26,000.

At the first placement the rate held at every depth, and the placed slice
had 12,984, 14,570 and 17,686 cells at depths 2, 3 and 4 (run log, runs P1a to
P1c). ``WB_DEPTH`` is therefore 4. The placed slice stays 8,300 cells short of
the estimate, because the plan counted more logic beside the registers than
the RTL needs, and no logic is added to reach the estimate.

9. Timing budgets
=================

9.1 Clocks and corners
----------------------

Setup and hold are timed at SS with maximum RC and at FF with minimum RC, in
both modes. Setup uncertainty is 35 ps and hold uncertainty 8 ps on
both clocks. Derates of 5% early and late apply to cells and nets, and 10% to
the macros, which have only a typical view.

9.2 Top port budgets
--------------------

The top's port budgets are those of the specification, measured from the mean
clock arrival at the registers.

.. table::

   ========  ===========================  ========  =================
   Prefix    Interface                    Edge      Budget, in and out
   ========  ===========================  ========  =================
   se\_      shader engine                west      470 ps
   pa\_      primitive assembly           east      590 ps
   pd\_      primitive distributor        east      590 ps
   ahb\_     AHB-Lite on ``fab_clk``      west      45%, 900 ps
   ========  ===========================  ========  =================

9.3 Slice port budgets
----------------------

The slice budgets are hand-off deliverables. Each is the top's part of the
path at the first placement, at SS for the maximum and at FF for the minimum.
For a ``se_`` or ``pa_`` port that part is the top's port budget, the port
buffer in the strip and the wire to the slice pin. For a ``seq_`` port it is
the band's register, the repeaters and the M7 wire. The 30 ps clock offset of
section 5.3 is added to each maximum and subtracted from each minimum,
because a slice's registers may clock up to 30 ps away from the band's in
either direction. The figures are set at the first placement.

.. table::

   ====================  ================================  =========================
   Slice ports           Method                            Figures
   ====================  ================================  =========================
   se\_ in and out       470 ps + buffer + wire, ± 30 ps   set at the first placement
   pa\_ in and out       590 ps + buffer + wire, ± 30 ps   set at the first placement
   seq\_ in              band register + wire, ± 30 ps     set at the first placement
   seq\_ out             wire + band setup, ± 30 ps        set at the first placement
   core_rst_n            band register + wire, ± 30 ps     set at the first placement
   scan\_, shift mode    as ``seq_``                       set at the first placement
   ====================  ================================  =========================

A flat timing run across both levels checks that the slice budgets and the
top's paths together meet the top budgets at SS and FF in both modes.

10. Late changes
================

10.1 ECO 1, room check
----------------------

ECO 1 is in the top. A0 grants only when the engine's credit is at least 256,
the largest workgroup. B0 grants when the credit is at least the request's
clamped vertex count. The change lies on the grant loop and uses the slack of
section 8.4.

10.2 ECO 2, export ready
------------------------

ECO 2 is in the slice. In B0 the shader engine adds a register stage on the
export bus and may deliver one export after ready falls. Ready therefore falls
one entry earlier. The change is the threshold constant and the comparators
that use it, beside the export queues.

10.3 Rules
----------

Both ECOs belong to B0. After netlist freeze the floorplan, macros, pins,
power grid and clock tree are frozen. Each ECO is a script on the routed A0
database, and its RTL change is a patch applied to a copy, so that the A0
build is unchanged. A0 holds no spare cells, so new cells are placed in the
free row space beside the logic they join, and every other cell keeps its
place. The limits per ECO are given below, with the moved-cell counts at 1%
of the A0 placed counts.

.. table::

   =================================  ===============  ===============
   Limit                              Slice            Top
   =================================  ===============  ===============
   cells added or resized             300              300
   cells moved, 1% of existing        231              227
   =================================  ===============  ===============

New flops join existing clock leaves and scan chains. B0 is signed off under
separate configurations at both levels, with the same limits, a list of the
frozen items and the B0 targets.

10.4 Patch
----------

No tool computes a functional patch, so the patch is found by comparison.
The B0 RTL is synthesized with the A0 script, and both netlists are simulated
with random values on every register, clock-gate and macro output and on the
inputs. Points whose values differ are the registers, macro pins and outputs
that the change reaches.

For ECO 2 these are the two export-ready registers alone, and the patch
copies their fan-in cones from the B0 netlist, down to nets that the A0
layout already carries. For ECO 1 the change reaches every register of the
grant loop, so the patch is made where the room check enters the grant
select instead. The room check of one engine is synthesized alone, and its
cone drives the A0 net or gate pins that carry the A0 check, found by the
same simulation. The patched netlist is simulated against the B0 netlist
once more, and equivalence with the B0 RTL is proved at sign-off.

11. Targets
===========

Every target of the block implementation specification is listed below with
the section that sets it and the check that measures it.

.. table::

   +------------------------------------------+------------------------+----------------------------+
   | Target                                   | Source                 | Measured by                |
   +==========================================+========================+============================+
   | ``core_clk`` at 850 MHz at SS, 0.63 V,   | Clocks and floorplan   | sign-off timing            |
   | 100 C                                    |                        |                            |
   +------------------------------------------+------------------------+----------------------------+
   | ``fab_clk`` at 500 MHz, asynchronous to  | Clocks and floorplan   | sign-off timing and        |
   | the core                                 |                        | crossings                  |
   +------------------------------------------+------------------------+----------------------------+
   | shift mode at 100 MHz, full scan and     | Clocks and floorplan   | sign-off timing, scan      |
   | clock gating                             |                        | shift simulation           |
   +------------------------------------------+------------------------+----------------------------+
   | setup uncertainty 35 ps, hold            | Targets (1)            | sign-off timing            |
   | uncertainty 8 ps                         |                        |                            |
   +------------------------------------------+------------------------+----------------------------+
   | hold met at FF                           | Targets (1)            | sign-off timing            |
   +------------------------------------------+------------------------+----------------------------+
   | west ports 470 ps, east ports 590 ps, in | Targets (2)            | sign-off timing, flat      |
   | and out                                  |                        | timing run                 |
   +------------------------------------------+------------------------+----------------------------+
   | AHB-Lite ports 45% of the fabric period  | Targets (2)            | sign-off timing            |
   +------------------------------------------+------------------------+----------------------------+
   | slice utilization 46%                    | Targets (3)            | floorplan check            |
   +------------------------------------------+------------------------+----------------------------+
   | channels between partitions at most 12   | Targets (3)            | floorplan check            |
   | um wide                                  |                        |                            |
   +------------------------------------------+------------------------+----------------------------+
   | SLVT cells at most 25% of cells          | Targets (4)            | target script              |
   +------------------------------------------+------------------------+----------------------------+
   | static IR drop within 3% per rail, at 3  | Targets (5)            | sign-off IR per level,     |
   | mW per macro                             |                        | target script for the sum  |
   +------------------------------------------+------------------------+----------------------------+
   | about 222,000 cells and 48 macros as     | Introduction, Function | placement check, target    |
   | placed, about 26,000 per slice and       |                        | script                     |
   | 14,000 in the top                        |                        |                            |
   +------------------------------------------+------------------------+----------------------------+
   | write-buffer depth 2 to 4, planned 2     | Function               | section 8.6                |
   +------------------------------------------+------------------------+----------------------------+
   | two exports per slice per cycle with one | Function               | ``test=workload``          |
   | position and one parameter read per      |                        |                            |
   | cycle                                    |                        |                            |
   +------------------------------------------+------------------------+----------------------------+
   | one grant per cycle in dispatch order    | Function               | ``test=grant_burst``,      |
   | across all engines                       |                        | ``test=random``            |
   +------------------------------------------+------------------------+----------------------------+
   | back-to-back grants to one engine        | Known risks            | ``test=grant_burst``       |
   | without a bubble                         |                        |                            |
   +------------------------------------------+------------------------+----------------------------+
   | reads never wait on writes               | Known risks            | ``test=bank_conflict``     |
   +------------------------------------------+------------------------+----------------------------+
   | read latency at most 7 cycles, east pins | Known risks            | ``test=workload``          |
   | to east pins                             |                        |                            |
   +------------------------------------------+------------------------+----------------------------+
   | slice about 2.5 times wider than tall    | Clocks and floorplan   | floorplan check            |
   +------------------------------------------+------------------------+----------------------------+
   | exports and requests on the west edge,   | Clocks and floorplan   | floorplan check            |
   | reads on the east edge, sequencer ports  |                        |                            |
   | along the column                         |                        |                            |
   +------------------------------------------+------------------------+----------------------------+
   | slice routed to M6, top to M7, M8 and M9 | Clocks and floorplan   | floorplan check, sign-off  |
   | for power                                |                        | routing                    |
   +------------------------------------------+------------------------+----------------------------+
   | each ECO adds or resizes at most 300     | Late changes           | ECO sign-off, target       |
   | cells and moves at most 1%               |                        | script                     |
   +------------------------------------------+------------------------+----------------------------+
   | floorplan, macros, pins, grid and clock  | Late changes           | ECO sign-off               |
   | tree frozen after netlist freeze         |                        |                            |
   +------------------------------------------+------------------------+----------------------------+
   | new flops on existing clock leaves and   | Late changes           | ECO sign-off, scan shift   |
   | scan chains                              |                        | simulation                 |
   +------------------------------------------+------------------------+----------------------------+
   | A0 and B0 both meet every target         | Hand-over              | sign-off of both revisions |
   +------------------------------------------+------------------------+----------------------------+
   | GDS of A0 and B0, slice pin order and    | Hand-over              | hand-off views             |
   | port budgets delivered                   |                        |                            |
   +------------------------------------------+------------------------+----------------------------+

12. Verification
================

The runs made so far, their figures and their commits are kept in the run
log. This section gives the plan that they follow.

12.1 Testbench
--------------

The self-checking top-level testbench is written from this specification and
from Ports and registers by an engineer other than the RTL's author. A
reference model predicts each grant, record, read and register value. Every
run is made in A0 and again in B0, where the engine model adds the export-bus
register stage. The runs are listed below.

.. table::

   ====================  ======================================================
   Run                   Content
   ====================  ======================================================
   test=workload         sustained exports interleaved by vertex on all ports,
                         one position and one parameter read per slice per
                         cycle, grants and releases flowing. Measures
                         ``export_rate`` and ``read_latency`` and gives the
                         activity for power
   test=grant_burst      at least 8 back-to-back grants to the farthest slice.
                         Measures ``grant_rate``
   test=random           random requests, exports, reads, releases and register
                         accesses, with seeds 1 and 2
   test=bank_conflict    both ports on one bank while primitive assembly reads
                         it in each cycle. No export is lost, no read waits,
                         and forwarding returns the newest data
   test=kind_by_kind     each port sends its exports kind by kind. Reports the
                         rate against the limit of Ports and registers,
                         section 3.7
   test=space_wrap       rings that wrap past slot 511, credits run out and
                         are released. No slot is granted twice
   test=illegal          vertex counts above 256, releases above 512 and
                         exports of kind 3. Checks the error flags and that
                         the grant order never stalls on them. Then one
                         engine sends its requests out of sequence order,
                         against the rule of Ports and registers, section
                         3.1. The bench's request check flags it, the grant
                         order stops as specified, and a core reset recovers
   test=core_reset       core reset alone in mid-traffic with a control write
                         in flight, and an access on every port in the first
                         cycle after the reset ends. STATUS and GRANTS are
                         read in every fabric cycle through two core resets
                         of 150 cycles
   test=fab_reset        the same for the fabric reset, with STATUS and
                         GRANTS read in every fabric cycle through fabric
                         resets of 3, 11 and 96 edges. Grants go on through
                         the last, and each read after it returns the reset
                         values or a snapshot of the last 60 ns
   test=registers        reset values, access types, unmapped addresses and
                         the crossing delays of all registers
   test=corners          the cases of Ports and registers, section 3.5, one by
                         one. Both ports export one slot and kind while the
                         older export waits behind a bank read, and every
                         read returns one of the two, and one value is kept.
                         Reads of a granted workgroup's slots before its
                         exports return the previous contents, and a read in
                         the cycle of the last export returns it. Then each
                         engine's slot is released and granted again while
                         its older export waits behind bank reads, and the
                         new grant's export is made on the other port, on
                         all six banks in both port orders, with the two
                         exports in every pair of queue entries
   ====================  ======================================================

Four runs (core_reset, fab_reset, registers and corners) power up in an order
of their own: a fabric reset of 2 to 29 edges and, in three of them, a core
clock that starts up to 125 ns after the fabric's. In fab_reset the fabric
clock starts only at 387 ns, after the core has left reset, and each engine's
first request must be granted in the cycle that ``CTRL``'s reset values give.
Until both domains have been out of reset for 250 ns the runs read STATUS,
GRANTS and ERROR in every fabric cycle, and one request of 300 vertices must
then set ``ERROR.COUNT_OVER`` alone. The project's own runs in the simulator
start these four from random power-up states (``make sim``), and fab_reset's
power-up again from eight (``make sim-power-up`` and ``make
sim-b0-power-up``). The sign-off command starts them as it starts every run.

Every run checks the engines' side of each port as a protocol monitor would:
increasing sequence numbers on each engine's requests, the export permission
of the revision, and, in primitive assembly's reads, no read of a granted slot
before its export, except where a run reads early on purpose. In B0 every run
is made again on the RTL with both ECO patches applied, and bank_conflict with
a B0 engine on the A0 RTL must fail.

The bench has these known gaps:

* A lost export shows only as wrong data on a later read of its slot. On the
  A0 RTL with a B0 engine, bank_conflict is the only run that fails.
* The read check learns of a grant from the engine's grant port, two cycles
  after the sequencer made it, so reads in those two cycles are not judged.
* The random runs read only slots exported for their current grant, so reads
  of a slot's previous contents are made only in ``test=corners``.
* Where one expression draws several random values, the simulators draw them
  in different orders, so one seed gives different traffic in each.
* The power-up checks fail on a snapshot or control word that the other
  domain never loaded only when the design starts from a random state. The
  project's runs in the simulator start from one seed each, eight for the
  late fabric clock, and the sign-off command's RTL runs from zeros.
* A core that acknowledges a control word it may not capture yet only delays
  the word by one handshake, well within the 60 ns of Ports and registers,
  section 3.9, and no check sees it.
* From one random power-up state in Verilator (seed 4), an assertion of the
  request queue fires in the first core cycles of every run that powers up,
  before the reset pin has reached the slices. The assertion takes a power-up
  value of the slice's reset register for a reset. No project run uses that
  seed.
* A fault that only delays one port's writes to a bank, with the order and
  the forwarded data kept, is not seen: the rates are measured with each port
  on banks of its own, and no document bounds how long an export waits in
  its queue.

12.2 Protocol models
--------------------

Because the ordering protocol is the unit's main job, two small models are
checked before its RTL is written. The grant protocol model covers the messages
between slices, head buffers, the sequencer and the primitive distributor,
with credits and resets, and treats a message that a state does not expect as
an error. The bank pipeline model follows one slice cycle by cycle through
the export queues, the crossbar, the write buffers, the banks and the read
forwarding, in A0 and B0, with only the stalls and bypasses that section 2
states. Both check ownership of slots, data, order and freedom from deadlock at the
smallest size at which requests collide. Their results, what each leaves out
and the decisions they forced are given in Protocol models, and each
counterexample has become a testbench run.

12.3 Sign-off
-------------

Sign-off uses the installed command ``signoff``, configured for the slice and
the top in A0 and B0. It checks the testbench on RTL and netlists, coverage
and mutants, equivalence, clock-domain crossings, timing in both modes at SS
and FF with extracted parasitics, port budgets and clock offsets, electrical
rules, placement, routing, antennas, the grid and static IR drop, and DRC and
LVS. A run of ``signoff run --early`` at every level holds the constraints and
taps to their limits at each landing, and the netlist of the flow through
global placement is proved equal to the RTL.

The project's scripts cover the rest:

* a flat timing run across both levels
* a scan shift simulation through every chain
* a four-state simulation in which no control output is unknown after reset
* a floorplan check of utilization, keep-outs, pin sides, macro orientation,
  chains and routing layers on the placed design
* a target script for the SLVT share, the channel width, the IR drop summed
  over the levels and the placed cell counts
