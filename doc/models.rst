===========================================
Ordered-append export unit: protocol models
===========================================

1. Models
=========

Two Murphi models check the ordering protocols of the unit ahead of its RTL.
The grant protocol model follows the messages between the slices and the top
band. The bank pipeline model follows one slice's export path and read ports
cycle by cycle. Both are run with ``make model`` (Rumur, verifiers compiled
with ``cc -O2 -mcx16`` and run on 2 threads). A run is cut off after 300 s.

The sizes below are the smallest at which requests still collide. Each model
value stands for the design value in the same row.

.. table::

   =============================  ============  =============
   Parameter                      Model         Design
   =============================  ============  =============
   engines                        2             8
   sequence numbers               4             256
   requests waiting               2             128
   request queue                  2             8
   link credits, head buffer      2             6
   slots per engine               4             512
   largest workgroup              2             256
   grant-order list               1             32
   records held by distributor    1             (free)
   export queue                   3 and 4       3
   write buffer                   2, 3 and 4    4 (2 to 4)
   banks                          2 or 6        6
   rows per bank                  1             256
   data                           1 bit         128 bits
   =============================  ============  =============

2. Grant protocol model
=======================

Each engine sends requests, with sequence numbers drawn in global order and
counts of 1, 2 and 3 (3 is above the largest workgroup). The request queue
feeds the head buffer over the credited ``seq_`` link, and a credit returns
as its own message when a head entry is granted. The sequencer grants the
head that holds ``next_seq`` when the list has room and the engine has room
by the A0 or the B0 rule (``ROOM_B0``). The distributor pops records and
releases each record's count. A push into a full queue, link or head buffer,
a credit above the link maximum, a grant the engine did not wait for and a
record out of grant order are errors.

The model checks the following:

* no slot is granted to two workgroups, and a release frees only owned slots;
* grants reach each engine in request order, and records leave the list in
  grant order;
* link credits are conserved and never exceed 6 (2 in the model), and the
  space credit equals the unowned slots, so a legal release never reaches
  the saturation guard of section 3.6 of the interface specification;
* no state lacks a successor, and from every state a state with no request
  waiting can be reached (Rumur liveness).

The model leaves out reset and the release with no grant behind it that can
follow a core reset alone, the control registers (``GRANT_EN``,
``ENGINE_HOLD``), count 0, primitive counts and bases in records, and the
cycle timing of the link. A grant and a release in one cycle are covered by
the two orders of the separate rules, because the room check uses the credit
before either.

3. Bank pipeline model
======================

Every rule firing is one core cycle. The model holds both west-edge pin
registers, the export queues, the registered ready with its threshold, the
crossbar with one write per bank per cycle and a per-bank turn bit, the write
buffers with their registered room bits, the banks and both read ports. A bank
that is read in a cycle does not drain.

With ``BYPASS`` set, as in the RTL, the export in a pin register goes to the
crossbar when its queue is empty and is pushed into the queue only if the
crossbar does not take it. Without ``BYPASS`` every export passes through the
queue, as the plan first had it. The crossbar grants a bank only while its
room bit is set. The bit is registered from the write buffer's count after
the edge, so an entry drained in a cycle is offered in the next.

With ``SHARED_CELLS`` set, both ports can hold exports to one cell at once, as
a release and a new grant of the slot allow. A port may export to a cell while
the other port holds at most one export to it in its pin register and queue.
Without ``SHARED_CELLS`` a port exports only to a cell that the other port does
not hold, because the order within one grant is free (Ports and registers,
section 3.5).

With ``AGE_ORDER`` set, as in the RTL, each bank is written in the order in
which its exports were taken. A 3-by-3 age record tells, for each pair of
entries in the two queues, which was taken first, and counts port 0's entry as
the older of two taken in one cycle. The crossbar drops a source's request
while the other queue holds an older export to the same bank. A source on the
bypass is newer than every entry of the other queue. Two requests left on one
bank are ordered by the turn bit, the port that waited at the last meeting
going first. Without ``AGE_ORDER`` the turn bit alone orders the ports, as the
RTL first did.

A read is taken at the east edge in cycle *r* and reaches its bank in cycle
*r+2*. There it searches both export queues, then the write buffer of its bank
and then the bank, and takes the newest hit of the first place that holds one.
With ``AGE_ORDER`` the age record picks the newer of two queue hits. Without
it port 0's hit is taken. The pin registers are not searched.
Each export carries the complement of its cell's newest data, so a lost or
reordered write always changes a read.

The model checks the following:

* no export queue or write buffer overflows. A pin register that holds an
  export while its queue is full is an overflow, even if the head leaves in
  that cycle, because the RTL writes the tail entry before the push is known;
* in every cycle, the newest data held for every cell equals a ghost copy
  updated when each export is taken on either port (no lost or reordered
  write);
* a read returns the ghost value as it stood in the cycle the read was taken;
* from every state, a state with empty queues and ready high can be reached.

The model leaves out kind 3, the read data path east of the bank (it only
delays data), and two rows per bank. It compares a read's data in the cycle of
the lookup, where the RTL takes the data from the selected entries one cycle
later. This holds because the tail entry that the pin register writes is never
a valid entry and a bank that is read does not drain. Reset is left out. The
start state is the idle slice after the first cycle out of reset, when ready
and the room bits have risen. The safety runs use the position banks only
(``KINDS`` 1).

The shared-cell runs leave out two exports to one cell taken in one cycle on
both ports. One grant allows such a pair and either export may be kept, but
the pair multiplies the states beyond the 300 s limit. They also leave out an
export to a cell while the other port holds two or more exports to it in its
pin register and queue. With one row per bank, two exports taken in one cycle
never meet at one bank, so the turn bit is not exercised under the age order.
A0 with shared cells runs at write-buffer depth 2 only, because depth 4 was
cut off at 300 s.

The rate runs use all six banks with the workload of section 3.7 of the
interface specification. Each port sends whenever it may, port 0 to even and
port 1 to odd slots, position, attribute 0 and attribute 1 in turn. Each read
port reads in every cycle, alternating the slot parity, with the attribute
select free. Every start phase is explored. The invariant fails if ready ever
falls.

4. Decisions
============

The writer had to decide the points below. Each must be stated in the
specification.

1. Export ready is ``queue_count_next + pin_valid <= THRESHOLD``, where
   ``queue_count_next`` is the queue count after this cycle's push from the
   pin register and pop to the crossbar, and ``pin_valid`` is the export on
   the pins in this cycle.
2. The crossbar decides from a registered room bit per write buffer, set while
   the count after the edge is below ``WB_DEPTH``. An entry drained in a cycle
   does not make room until the next. This is what the RTL builds.
3. A read reaches its bank exactly 2 cycles after it is taken, and searches the
   queues and buffers but not the pin registers. Only this alignment gives
   the visibility rule of section 3.4 without a cycle stamp on each queue
   entry.
4. Each bank is written in the order in which its exports were taken, across
   both ports. The crossbar masks a source's request while the other queue
   holds an older export to its bank, and a read takes the newer of two queue
   hits by the age record. Of two exports taken in one cycle that meet at a
   bank, the port that waited at their last meeting goes first. The turn bit
   alone loses the newer export once a slot is granted again while its older
   export waits (section 6.5), and the age order holds in A0 and B0
   (specification, section 2.2).
5. The waiting limit need only keep waiting requests below the sequence space
   (256). The specification's 128 holds with margin.
6. A legal distributor never saturates the credit. The guard only hides a
   release that has no grant behind it.
7. An export that finds its queue empty is offered to the crossbar from the
   pin register. The queue then stays empty at full rate, which B0 needs
   (section 6.1). The read search is not changed, because a bypassed export
   is held in its write buffer from the second cycle after it is taken, just
   as a queued export is held in its queue.

5. Results
==========

The runs below gave these figures in one pass of ``make -j2 model``, two runs
at a time on 2 threads each, which took 4 min 46 s. Other jobs shared the
machine, so the times are a guide only. Every run that is expected to pass
reports no error, and its liveness property holds.

.. table::

   =================  ==============================================  =========  =====  =================
   Run                Settings                                        States     Time   Result
   =================  ==============================================  =========  =====  =================
   grant_a0           A0 room rule                                    2,491,200  33 s   pass
   grant_b0           B0 room rule                                    2,491,200  34 s   pass
   bank_a0_d2         threshold 2, depth 2                            56,421     14 s   pass
   bank_a0_d3         threshold 2, depth 3                            84,285     23 s   pass
   bank_b0_d2         threshold 1, B0 engine, depth 2                 65,853     11 s   pass
   bank_b0_d3         threshold 1, B0 engine, depth 3                 106,605    21 s   pass
   bank_b0_q4         queue 4, threshold 2, B0 engine, depth 2        90,117     21 s   pass
   rate_a0_d2         workload, A0, depth 2                           2,460      2 s    sustained
   rate_a0_d3         workload, A0, depth 3                           2,460      1 s    sustained
   rate_b0_q4         workload, B0, queue 4, threshold 2, depth 2     2,460      1 s    sustained
   bypass_a0_d4       bypass, threshold 2, depth 4                    82,161     19 s   pass
   bypass_b0_d2       bypass, threshold 1, B0 engine, depth 2         38,745     7 s    pass
   bypass_b0_d4       bypass, threshold 1, B0 engine, depth 4         62,217     11 s   pass
   bypass_rate_a0_d2  bypass, workload, A0, depth 2                   2,316      1 s    sustained
   bypass_rate_a0_d4  bypass, workload, A0, depth 4                   2,316      1 s    sustained
   bypass_rate_b0_d2  bypass, workload, B0, threshold 1, depth 2      2,316      1 s    sustained
   bypass_rate_b0_d4  bypass, workload, B0, threshold 1, depth 4      2,316      1 s    sustained
   share_a0_d2        shared cells, age order, bypass, A0, depth 2    465,300    147 s  pass
   share_b0_d2        shared cells, age order, bypass, B0, depth 2    239,940    44 s   pass
   share_b0_d4        shared cells, age order, bypass, B0, depth 4    461,232    97 s   pass
   rate_b0_d2         workload, B0, threshold 1, depth 2              104        0 s    not sustained
   rate_b0_d3         workload, B0, threshold 1, depth 3              106        1 s    not sustained
   grant_no_clamp     count not clamped                               7,731      0 s    slot granted twice
   grant_seq          5 requests waiting, 4 sequence numbers          446,131    1 s    two heads match
   bank_eco2          A0 threshold with the B0 engine, depth 2        52,794     3 s    queue overflow
   bypass_eco2        bypass, A0 threshold, B0 engine, depth 4        36,315     2 s    queue overflow
   share_turn_a0_d2   shared cells, turn bit, bypass, A0, depth 2     8,064      1 s    newer export lost
   share_turn_b0_d2   shared cells, turn bit, bypass, B0, depth 2     4,938      0 s    newer export lost
   =================  ==============================================  =========  =====  =================

The last eight runs must find their counterexample, so each check is seen to
fail. Their state counts change a little from one pass to the next, because
the two threads stop at the first error they find. The bypass checks were also
seen to fail on altered copies of ``bypass_b0_d2``: a bypass taken while the
queue holds entries and a bypassed export dropped when the crossbar refuses it
break the write check, and a room bit that admits a full buffer overflows it.
The age order checks were also seen to fail on altered copies of
``share_b0_d2``. Either change, the crossbar mask removed or the read search
taking port 0's hit, loses the newer export in the fifth cycle. These altered
copies are not part of ``make model``. The run with 4 requests waiting was cut
off at 200 s and is not part of ``make model`` either.

6. Counterexamples and testbench cases
======================================

6.1 B0 cannot sustain two exports per cycle
-------------------------------------------

With the 3-entry export queue and a B0 threshold of 1, ready falls in the
third cycle of a full-rate burst even when no bank is busy. The queue holds
one entry in steady state (the entry arrives at one edge and leaves at the
next), so the count plus the export on the pins is 2. The sustained rate is
3 exports in 5 cycles per port (1.2 per slice per cycle, against 2.0). The
trace on one port is as follows.

.. table::

   =====  =====  ===========  =====  ===========
   Cycle  Valid  Pin reg      Queue  Ready next
   =====  =====  ===========  =====  ===========
   0      1      0            0      1
   1      1      1            0      0
   2      1      1            1      0
   3      0      1            1      1
   4      0      0            1      1
   5      1      0            0      1
   =====  =====  ===========  =====  ===========

This shows that the export queue of design review finding R1 is not enough
for B0 on its own. Two fixes hold the rate. A 4-entry queue with a B0
threshold of 2 sustains it (``rate_b0_q4``) and stays safe (``bank_b0_q4``),
but its extra entries (about 280 flops per slice) would have to be built in
A0, because ECO 2 may add at most 300 cells. The RTL takes the other fix, the
bypass of decision 7, at the cost of a 139-bit multiplexer on the
west-to-bank path.

With the bypass an export that meets no stall leaves the pin register at the
next edge, so the queue stays empty and the count plus the export on the pins
is 1. The B0 threshold of 1 then holds the full rate at write-buffer depths 2
and 4 (``bypass_rate_b0_d2``, ``bypass_rate_b0_d4``), and A0 keeps it
(``bypass_rate_a0_d2``, ``bypass_rate_a0_d4``). The slice stays safe in B0 at
both depths (``bypass_b0_d2``, ``bypass_b0_d4``) and in A0 at depth 4
(``bypass_a0_d4``). A bank read in every cycle can still fill the queue, and
ready then falls as section 3.5 of the interface specification allows.

Testbench case ``export_b0_burst``: in B0 with the engine's register stage,
send on both ports in every permitted cycle to banks that are never read, and
require ready to stay high after the first cycle and 2.0 exports per cycle
over 100 cycles.

6.2 A vertex count above 256 without the clamp
----------------------------------------------

Engine 0 is granted a count of 2 (slots 0 and 1, credit 2), then a count of 3.
The A0 rule passes on a credit of 2, and slots 2, 3 and 0 are granted while
slot 0 still belongs to the first workgroup. This is the case of design review
finding R6 and confirms the clamp.

Testbench case ``grant_count_over``: engine 0 sends counts of 256 and 300
with no release, and the testbench checks ``ERROR.COUNT_OVER``, a grant count
of 256 and that no slot is granted twice.

6.3 Sequence numbers wrap while requests wait
---------------------------------------------

With 5 requests waiting in a space of 4, engine 0 holds sequence 0 and
engine 1 holds sequence 4 (0 again) at its head, so two heads match
``next_seq``. The specification's limit of 128 waiting requests holds.

Testbench case ``grant_seq_wrap``: 128 requests waiting across all engines
through a wrap of the sequence number, with grants checked in order.

6.4 The A0 threshold with the B0 engine
---------------------------------------

With a threshold of 2 and the B0 register stage, ready falls in cycle *n* but
the export permitted in cycle *n-1* still arrives, and the pin register pushes
a fourth entry into the queue while the bank is read. This confirms that
ECO 2 is needed.

The bypass does not remove the need (``bypass_eco2``). In the trace, port 1
sends to P0 in every cycle while primitive assembly reads P0 for five cycles.
The write buffer fills to 4 and its room bit falls, the queue then fills
to 3, and the export permitted in the cycle before ready fell reaches a full
queue.

Testbench case ``export_eco2_overflow``: in B0, both ports send to P0 while
primitive assembly reads P0 in every cycle, and the testbench checks that no
export is lost.

6.5 A slot granted again while its older export waits
-----------------------------------------------------

With shared cells and the turn bit alone, the newer export to P0 is lost in
the fifth cycle (``share_turn_b0_d2``). Port 1 exports to P0 in three
successive cycles while a position read holds P0 in the third, so the write
buffer fills and its room bit falls. In the fourth cycle port 0 exports to P0
under a new grant, and port 1's last export, refused by the room bit, enters
its queue. In the fifth cycle port 0's export leaves on the bypass and meets
port 1's queue head at P0. The turn bit gives the bank to port 0, so the older
export is written after the newer one, and until then a read finds the older
export in port 1's queue ahead of the write buffer. This is the case that the
RTL's age order removes (decision 4). The A0 run (``share_turn_a0_d2``) finds
the same five cycles.

Testbench run ``corners`` covers the case in its part on slots granted again
while their older export waits, for every engine, bank and port order.
