===============================================
Ordered-append export unit: ports and registers
===============================================

1. Conventions
==============

Every port of the core domain is sampled and driven on the rising edge of
``core_clk``, and every AHB-Lite port on the rising edge of ``fab_clk``. Cycle
*n* is the clock period that ends at rising edge *n*. A transfer on a
valid/ready pair takes place in cycle *n* when both are high at edge *n*,
except on the export ports, whose rule is given in section 3.3.

Multi-engine buses at the top are packed vectors. Engine *i* owns bits
``[W*i+W-1 : W*i]`` of a bus whose field is *W* bits wide. Engine *i* is
served by slice instance ``u_slice<i>``.

The field widths below are used throughout.

.. table::

   =================  =====  ==========================================
   Field              Bits   Range and meaning
   =================  =====  ==========================================
   sequence number    8      0 to 255, wraps from 255 to 0
   vertex count       9      0 to 256 legal, 257 to 511 clamped
   primitive count    9      carried to the primitive distributor
   slot               9      vertex slot 0 to 511 in the engine's ring
   kind               2      0 position, 1 attribute 0, 2 attribute 1,
                             3 illegal
   release count      10     0 to 512
   engine             3      0 to 7
   =================  =====  ==========================================

2. Top level ``export_unit``
============================

2.1 Clocks, resets and scan
---------------------------

The top has the following clock, reset and test ports.

.. table::

   ==============  =====  ===  ==================================================
   Port            Bits   Dir  Function
   ==============  =====  ===  ==================================================
   core_clk        1      in   core clock, 1.176 ns
   core_rst_n      1      in   core reset, active low, asynchronous at the pin
   fab_clk         1      in   fabric clock, 2.000 ns, asynchronous to core_clk
   fab_rst_n       1      in   AHB reset (HRESETn), active low, released
                               synchronously to fab_clk
   scan_en         1      in   scan shift enable, 0 in functional mode
   scan_in         18     in   chain inputs: 2*i and 2*i+1 for slice i,
                               16 for the top's core chain, 17 for its fabric
                               chain
   scan_out        18     out  chain outputs, numbered as scan_in
   ==============  =====  ===  ==================================================

2.2 Shader engine ports (west)
------------------------------

Each engine has a request port, a grant port and two export ports. The widths
below are per engine, and the top's bus is eight times as wide.

.. table::

   ====================  ===========  ===  ==========================================
   Port                  Bits/engine  Dir  Function
   ====================  ===========  ===  ==========================================
   se_req_valid          1            in   ordered-append request
   se_req_ready          1            out  request accepted when high with valid
   se_req_seq            8            in   sequence number
   se_req_vtx_count      9            in   vertex count
   se_req_prim_count     9            in   primitive count
   se_gnt_valid          1            out  grant, one cycle per grant, no ready
   se_gnt_seq            8            out  sequence number of the request granted
   se_gnt_base           9            out  first slot of the grant
   se_gnt_count          9            out  vertex count granted (after clamping)
   se_exp0_valid         1            in   export port 0 delivers an export
   se_exp0_ready         1            out  export port 0 may be sent to
   se_exp0_slot          9            in   slot of the export
   se_exp0_kind          2            in   kind of the export
   se_exp0_data          128          in   four FP32 words, word 0 in bits 31:0
   se_exp1_*                               export port 1, as port 0
   ====================  ===========  ===  ==========================================

2.3 Primitive assembly ports (east)
-----------------------------------

Each slice has one position read port and one parameter read port.

.. table::

   ====================  ===========  ===  ==========================================
   Port                  Bits/engine  Dir  Function
   ====================  ===========  ===  ==========================================
   pa_pos_valid          1            in   position read request
   pa_pos_ready          1            out  high whenever the slice is out of reset
   pa_pos_slot           9            in   slot to read
   pa_pos_rdata_valid    1            out  read data valid, 5 cycles after the request
   pa_pos_rdata          128          out  position of the slot
   pa_attr_valid         1            in   parameter read request
   pa_attr_ready         1            out  high whenever the slice is out of reset
   pa_attr_slot          9            in   slot to read
   pa_attr_sel           1            in   0 attribute 0, 1 attribute 1
   pa_attr_rdata_valid   1            out  read data valid, 5 cycles after the request
   pa_attr_rdata         128          out  attribute of the slot
   ====================  ===========  ===  ==========================================

2.4 Primitive distributor ports (east, top band)
------------------------------------------------

The grant-order list is read, and space is released, over these ports.

.. table::

   ====================  =====  ===  ==============================================
   Port                  Bits   Dir  Function
   ====================  =====  ===  ==============================================
   pd_gol_valid          1      out  oldest grant record is available
   pd_gol_ready          1      in   record taken when high with valid
   pd_gol_engine         3      out  engine of the grant
   pd_gol_seq            8      out  sequence number
   pd_gol_base           9      out  first slot
   pd_gol_vtx_count      9      out  vertex count granted (after clamping)
   pd_gol_prim_count     9      out  primitive count of the request
   pd_rel_valid          1      in   release of vertex space
   pd_rel_ready          1      out  high whenever the top is out of reset
   pd_rel_engine         3      in   engine whose space is released
   pd_rel_count          10     in   slots released, 0 to 512
   ====================  =====  ===  ==============================================

2.5 AHB-Lite slave (west, top band)
-----------------------------------

The register file is an AHB-Lite slave in the ``fab_clk`` domain with no wait
states.

.. table::

   ==============  =====  ===  ==================================================
   Port            Bits   Dir  Function
   ==============  =====  ===  ==================================================
   ahb_hsel        1      in   slave select
   ahb_haddr       12     in   byte address, bits 1:0 ignored
   ahb_htrans      2      in   NONSEQ (2) and SEQ (3) start a transfer
   ahb_hwrite      1      in   1 write, 0 read
   ahb_hsize       3      in   ignored; every access is a 32-bit word
   ahb_hwdata      32     in   write data, in the data phase
   ahb_hready      1      in   bus ready; an address phase counts only when high
   ahb_hreadyout   1      out  always 1
   ahb_hrdata      32     out  read data, registered, valid in the data phase
   ahb_hresp       1      out  always 0 (OKAY)
   ==============  =====  ===  ==================================================

3. Behaviour
============

3.1 Ordered-append requests and grants
--------------------------------------

An engine sends each workgroup's request on ``se_req_*``. The slice's request
queue holds 8 requests, and ``se_req_ready`` is registered. ``se_req_ready``
is high in cycle *n+1* when the queue after edge *n* holds fewer than 8
requests. The queue passes requests on to a head buffer of 6, so an engine
can have 14 requests waiting. A request, once
valid, is held unchanged until it is taken. A request must carry a sequence
number later, modulo 256, than that of every request of the same engine that
still waits for its grant, so each engine sends its requests in sequence
order. Every sequence number must be requested by exactly one engine, and at
most 128 requests may be waiting at any time, which keeps the comparison
modulo 256 unambiguous. A request that breaks the order waits behind a later
one, no head then holds ``next_seq``, and the grant order stops until a core
reset. A request whose sequence number is never sent stalls the
grant order. No timeout exists.

The grant sequencer holds ``next_seq`` (0 after reset) and, per engine, a
credit of free slots (512 after reset) and a base slot (0 after reset). In every
cycle it looks for the engine whose oldest waiting request carries
``next_seq``. A request taken in cycle *n* waits from cycle *n+4*. It grants that request in that cycle when all of these hold:

* ``CTRL.GRANT_EN`` is 1 and the engine's bit of ``CTRL.ENGINE_HOLD`` is 0, as
  last received by the core;
* the grant-order list holds fewer than 32 records, counted before any pop in
  the same cycle;
* the engine has room. In A0 room means a credit of at least 256. In B0 it
  means a credit of at least the clamped vertex count.

A grant of clamped count *c* to engine *e* returns ``base[e]``, then sets
``base[e]`` to ``(base[e] + c) mod 512``, subtracts *c* from ``credit[e]``, adds
one to ``next_seq`` (modulo 256), and appends a record to the grant-order list
in the same cycle. Slots ``base`` to ``base + c - 1`` (modulo 512) belong to
the workgroup. A count of 0 is granted with its record and moves nothing.

The grant reaches the engine as one cycle of ``se_gnt_valid``. A grant that
the sequencer takes in cycle *g* is on ``seq_gnt_*`` in cycle *g+1* and on
``se_gnt_*`` in cycle *g+2*, and its record is on ``pd_gol_*`` in cycle *g+2*,
or in the cycle after the record ahead of it is popped if that is later. Grants follow
each other in sequence-number order across all engines, at most one per cycle.
Back-to-back grants to one engine leave no idle cycle while its requests wait
and room exists.

If two engines' oldest requests both carry ``next_seq``, which is a protocol
error, the lower-numbered engine is granted first.

3.2 Releases and the grant-order list
-------------------------------------

The primitive distributor pops grant records in grant order over ``pd_gol_*``.
``pd_gol_valid`` is low while the list is empty and while the top is in reset.
It returns vertex space with ``pd_rel_*``. ``pd_rel_ready`` is registered and
is low only while the top is in reset. A release taken in cycle *n* is
registered at the port and reaches the engine's credit at edge *n+1*, so the
room check uses it from cycle *n+2* on. When a release reaches the credit in
the same cycle as a grant to that engine, both are applied: the room check of
that cycle uses the credit before either, the release is added and the sum is
held at 512, and then the grant's count is subtracted.

A grant record gives the workgroup's place in the order and its slots, and
nothing more. It is listed when the grant is made, before the engine has
exported any vertex, and the unit has no output that tells when a workgroup's
exports are complete. The shader engine reports that to the primitive
distributor, as given in the integration notes, section 5. Because a read taken
in cycle *r* sees every export taken in cycle *r* or earlier (section 3.4), the
first read that returns a workgroup's last export can be taken in the cycle in
which that export is taken at the slice pins, in A0 and in B0. A read taken
earlier returns the slot's previous contents.

3.3 Exports
-----------

Each slice has two export ports. An export is taken in every cycle in which
``se_expN_valid`` is high while the slice is out of reset. The ready output is
a permission, not an acknowledge:

* in A0 the engine may raise valid in cycle *n* only if ready is high in
  cycle *n*;
* in B0 the engine adds a register stage on the export bus, and may raise
  valid in cycle *n* only if ready was high in cycle *n-1*.

The slice never drops an export that keeps to this rule, in either revision.
Because the slice takes an export on valid alone, the export that a B0 engine
sends in the cycle after ready falls is taken like any other, and an engine
that must wait drops valid rather than holding it. B0 therefore changes only
the limit below.
Ready is registered. It is high in cycle *n+1* when the port's export queue,
as it stands after edge *n*, together with an export on the pins in cycle *n*,
holds at most 2 exports in A0 or 1 in B0. That limit is one constant of the
slice. Export ready is low while the slice is in reset.

An export sent against this rule is outside the interface. It can be lost
together with the exports that wait on the same port, and that port's later
exports can leave its queue out of order until the slice is reset. The RTL
flags the case by an assertion in simulation.

An export of kind 3 is discarded and sets ``ERROR.BAD_KIND``. Slot bit 0 and
the kind choose the bank, and slot bits 8 to 1 the row.

.. table::

   ========  ======  ==============  ========================
   Kind      Slot 0  Bank            Read by
   ========  ======  ==============  ========================
   0         0       P0              position port
   0         1       P1              position port
   1         0       A0              parameter port, sel 0
   1         1       A1              parameter port, sel 0
   2         0       A2              parameter port, sel 1
   2         1       A3              parameter port, sel 1
   ========  ======  ==============  ========================

3.4 Reads
---------

A read request is taken in every cycle in which its valid and ready are high.
Ready is registered and falls only while the slice is in reset, so reads never
wait on writes. Data for a request taken in cycle *r* is driven in cycle
*r+5*, with ``rdata_valid`` high for that one cycle. The read latency is
therefore 5 cycles, east pins to east pins.

A read taken in cycle *r* returns the data of the newest export to its slot
and kind that was taken in cycle *r* or earlier, wherever that export waits
(export queue, write buffer or bank). Exports taken after cycle *r* are not
seen. Where both ports exported that slot and kind since it was granted, either
export may be returned (section 3.5). An export made under an earlier grant
of the slot is older than every export of the present grant. A slot and kind never exported since the slice left reset reads as an
undefined value.

3.5 Where requests meet
-----------------------

The outcomes below apply where two requests meet on one slot, bank or resource.

.. table::

   ==========================================  ==================================================
   Case                                        Outcome
   ==========================================  ==================================================
   two exports to one slot and kind, one port  the later one is kept
   two exports to one slot and kind, both      either one is kept; the order is free. An engine
   ports, one grant                            exports each slot and kind once per grant
   exports to one slot and kind under two      the later grant's export is kept, wherever the
   grants of the slot                          earlier one still waits
   read of a slot whose export still waits     the waiting export's data is returned (3.4)
   export and read of one slot in one cycle    the read returns the export's data
   both ports on one bank in one cycle         both are written, in the order in which they
                                               were taken. Of two taken in one cycle, the port
                                               that waited at the last such meeting goes first
   bank read in every cycle                    writes to that bank wait, and export ready can
                                               fall; reads are never delayed
   grant and release for one engine, one       both applied; room is checked on the credit
   cycle                                       before either (3.2)
   grant-order list full                       no grant while it holds 32 records, even in a
                                               cycle in which it is popped
   two heads with next_seq                     lower-numbered engine first
   ==========================================  ==================================================

3.6 Guards
----------

A vertex count above 256 is granted as 256 (``se_gnt_count``, the record and
the base move all use 256) and sets ``ERROR.COUNT_OVER`` when it is granted. The grant order never
stalls on it. A release that would take a credit above 512 leaves the credit at
512 and sets ``ERROR.RELEASE_OVER``. An export of kind 3 sets
``ERROR.BAD_KIND``.

3.7 Rates
---------

The rates below are met in A0 and in B0, where the B0 engine has its register
stage.

.. table::

   ===========================  ========================  ==========================================
   Figure                       Value                     Condition
   ===========================  ========================  ==========================================
   export_rate                  2.0 per slice per cycle   exports interleaved by vertex on both
                                                          ports in every cycle, one position and one
                                                          parameter read per slice per cycle.
                                                          Position reads alternate between P0 and
                                                          P1, and parameter reads take A0, A1, A2
                                                          and A3 in turn
   kind-by-kind export rate     at least 1.25 per         as above, but each port sends 64 positions,
                                slice per cycle           then 64 attribute 0, then 64 attribute 1
   grant_rate                   1.0 per cycle             requests wait and room exists
   read_latency                 5 cycles                  every read
   ===========================  ========================  ==========================================

``export_rate`` is the number of exports taken by a slice in the 2,000 cycles
that start 500 cycles after the first export of the run, divided by 2,000. The
figure is the lowest over the eight slices. In the workload, port 0 of each
engine exports even slots and port 1 odd slots, each sending position,
attribute 0 and attribute 1 of one vertex in three consecutive cycles.
``grant_rate`` is the number of grants less one, divided by the cycles from the
first grant to the last, over a run of at least 8 back-to-back grants to one
engine.

3.8 Resets
----------

``core_rst_n`` is synchronized in the top band by two flip-flops. Let edge *A*
be the first ``core_clk`` edge at which the pin is sampled low. The top's core
logic takes its reset state at edge *A+2*, and each slice, whose
``core_rst_n`` port is driven by a register in the top band, at edge *A+3*.
Transfers on top ports up to edge *A+2*, and on slice ports up to edge *A+3*,
are taken and then lost to the reset. Every ready of the domain is low from
then on. Let edge *B* be the first edge at which the pin is sampled high
again. The top leaves reset at edge *B+2* and the slices at edge *B+3*. The
readies rise after those edges, so the first transfer can take place at edge
*B+3* on a top port (``pd_rel``) and at edge *B+4* on a slice port. Hold
``core_rst_n`` low for at least 4 core cycles, and at power-up until
``core_clk`` has run for 4 cycles.

``fab_rst_n`` is used as the register file's synchronous reset. An address
phase sampled at the first ``fab_clk`` edge at which ``fab_rst_n`` is high is
taken like any other. ``ahb_hreadyout`` stays high in reset. The fabric side
takes a status snapshot only after it has sampled ``core_rst_n`` high at two
``fab_clk`` edges since its own reset, and the core takes a control word only
after it has sampled ``fab_rst_n`` high at two ``core_clk`` edges since its
own reset. The two resets may therefore be released in either order at
power-up, and either clock may start first. ``fab_rst_n`` needs no minimum
length, but at power-up it must be low until ``fab_clk`` has run for one
cycle.

A reset of one domain alone has these effects on the other.

.. table::

   ==================  =====================================================================
   Reset               Effect
   ==================  =====================================================================
   core alone          The registers keep their values. ``STATUS.CORE_ACTIVE`` reads 0 from
                       within 60 ns of the start of the reset until the first snapshot
                       after the core has left reset and taken the control word. While
                       ``STATUS.CORE_ACTIVE`` reads 0, the other ``STATUS`` fields and
                       ``GRANTS`` hold the last snapshot taken before the reset. Error
                       events of the last 60 ns before the reset takes effect can be lost.
                       The core runs with ``CTRL``'s reset values until the control word
                       is sent again after the reset, then with the register's value.
                       A value that ``CTRL`` held before the core left reset can be
                       applied in between.
                       Grant state, the grant-order list, credits and all queues are
                       cleared, and the primitive distributor must drop what it holds.
   fabric alone        The core keeps running with its last control word. The registers
                       return to their reset values, and that word is sent to the core
                       after the reset ends. ``STATUS`` and ``GRANTS`` read their reset
                       values until the first snapshot after the reset, within 60 ns.
                       Error events in the core are kept until the fabric side has taken
                       them. A snapshot that waits through the reset gives only its
                       error events.
   ==================  =====================================================================

3.9 Control and status crossing
-------------------------------

A write to ``CTRL`` is applied in the core within 60 ns of the end of its data
phase, while both domains are out of reset. After a reset of either domain
the control word is applied within 60 ns of both domains being out of reset.
Writes closer together than that may merge, and the core then applies the
last one. A control word is never applied in part: the core holds either the
old or the new value of every field.

The core sends a status snapshot (``STATUS``, ``GRANTS``, error events)
continuously while it holds the control word, and a read returns a snapshot
taken within the last 60 ns. All fields of one snapshot are taken into the
fabric domain at one fabric edge, so a read never returns an older snapshot
than an earlier read. ``GRANTS`` in a snapshot can trail ``NEXT_SEQ`` by one
grant.

4. Registers
============

Registers are 32 bits wide at word addresses. Unmapped addresses read as 0 and
ignore writes. Reserved bits read as 0. A read in the data phase of a write to
the same register returns the value written.

.. table::

   =======  ========  ======  ==============================================
   Address  Name      Access  Content
   =======  ========  ======  ==============================================
   0x000    CTRL      RW      control word sent to the core
   0x004    STATUS    RO      core status snapshot
   0x008    ERROR     W1C     sticky error flags
   0x00C    GRANTS    RO      grants since the core left reset, modulo 2^32
   =======  ========  ======  ==============================================

The fields are as follows.

.. table::

   ============  ======  =====  ========================================================
   Register      Bits    Reset  Field
   ============  ======  =====  ========================================================
   CTRL          0       1      GRANT_EN: the sequencer may grant
   CTRL          15:8    0      ENGINE_HOLD: bit i stops grants to engine i
   STATUS        0       0      CORE_ACTIVE: the core is out of reset and holds the
                                control word
   STATUS        15:8    0      NEXT_SEQ: next sequence number to grant
   STATUS        21:16   0      GOL_COUNT: records in the grant-order list, 0 to 32
   ERROR         0       0      COUNT_OVER: a vertex count above 256 was clamped
   ERROR         1       0      RELEASE_OVER: a release was saturated at 512
   ERROR         2       0      BAD_KIND: an export of kind 3 was discarded
   GRANTS        31:0    0      grant count
   ============  ======  =====  ========================================================

An ERROR bit is set by an event in the core when the snapshot that carries it
is taken in the fabric domain, and is cleared by writing 1 to it. An event
sets its bit within 60 ns of the cycle in which its export or release is
taken or its grant is made. Each event sets its bit once, so a clear written
after the bit reads 1 leaves it clear until a new event. An event and a clear
in the same cycle leave the bit set.

5. Slice partition ``export_slice``
===================================

The slice has its engine's ``se_`` and ``pa_`` ports with the widths of section
2 for one engine, ``core_clk``, ``core_rst_n`` (synchronous, active low, from
the top band's register), ``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]``.
Its ``seq_`` ports join it to the top's head buffer and grant sequencer.

.. table::

   ====================  =====  ===  ==================================================
   Port                  Bits   Dir  Function
   ====================  =====  ===  ==================================================
   seq_req_valid         1      out  request moved to the top's head buffer
   seq_req_seq           8      out  sequence number
   seq_req_vtx_count     9      out  vertex count as received
   seq_req_prim_count    9      out  primitive count
   seq_req_credit        1      in   one head-buffer entry freed
   seq_gnt_valid         1      in   grant for this engine
   seq_gnt_seq           8      in   sequence number
   seq_gnt_base          9      in   first slot
   seq_gnt_count         9      in   vertex count granted
   seq_err_kind          1      out  an export of kind 3 was discarded
   ====================  =====  ===  ==================================================

The request link runs on credits. The slice holds 6 credits after reset, sends
a request only while it holds one, and gets one back for each
``seq_req_credit`` cycle, which the top raises when a head-buffer entry is
granted. Every ``seq_`` output is driven from a register and every ``seq_``
input is captured in a register, so the link is flop to flop in one cycle.
``se_gnt_*`` are ``seq_gnt_*`` one cycle later.
