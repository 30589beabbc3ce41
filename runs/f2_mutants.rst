==================================================
F2: the three top mutants that survived run F1
==================================================

1. Cause
========

Run F1 left three top mutants alive (27 of 30 caught):

.. code-block:: text

   survivor 9:  status_crossing.sv:121 take stuck at 1
   survivor 12: export_ingress.sv:140 queue_count_next[2] stuck at 0
   survivor 16: clock_gate.sv:11 clk inverted at a head-buffer gate

Each was studied on a scratch copy of the RTL, with the bench judging at the
ports as before.

2. Fix
======

``test=registers`` gained two checks. The first grants 160 requests of
vertex count 0 and reads ``GRANTS`` and ``STATUS`` in turn, one read per
fabric cycle, 48 pairs. Within one snapshot ``NEXT_SEQ`` leads the low byte
of ``GRANTS`` by 0 or 1, so a ``STATUS`` read that falls behind the
``GRANTS`` read before it comes from an older snapshot. The check also fails
if fewer than 24 grants happen while it reads. The second causes each error
event once, reads ``ERROR`` in every fabric cycle until the bit shows, clears
it at once and reads it 50 more times. The interface now states both rules
(Ports and registers, sections 3.9 and 4).

Survivor 9 fails the first check:

.. code-block:: text

   BENCH FAIL 4187737 STATUS.NEXT_SEQ 49 read after GRANTS 61 comes from an older snapshot

The second check does not catch mutant 9, which changes only the load of
``GRANTS``. On a scratch copy with the error line's load stuck at 1 it fails
for each of the three flags (``ERROR bit 2 set again in 50 of 50 reads after
its clear, with one event``).

3. Result
=========

The function checks of both configurations were run with the new bench.

.. table::

   ==========  ==============  ==============  ===============  ============
   Level       F1              F2              Control group    Survivors
   ==========  ==============  ==============  ===============  ============
   top         27 of 30        28 of 30        20 of 20         12, 16
   slice       30 of 30        30 of 30        20 of 20         none
   ==========  ==============  ==============  ===============  ============

Line and branch coverage stayed full at both levels (top 562 of 562 lines and
228 of 228 branches, slice 259 and 106).

4. Survivors without a test
===========================

Survivor 12 differs only when an export is written into a port's queue that
already holds three, which happens only when an engine exports against the
rule of Ports and registers, section 3.3. The RTL asserts against that case
(``export_queue.sv``, the write into a full queue), and a bench run that
breaks the rule stops on the assertion. With the assertion removed, as the
mutant check reads the RTL, the mutant shows at the ports (export ready rises
one edge early after the overrun). A check that passes on the unchanged RTL
would have to switch the design's assertion off, which would also silence the
bench's own protocol checks, so none was written. The interface now states
that such an export is outside the interface and what it can cost.

Survivor 16 makes a head-buffer entry change at the falling edge. With
``scan_en`` low nothing reads the entry in that half cycle in a way that
reaches a port: the grant match is gated by the entry's occupied flag, which
still changes at the rising edge, and the head counts are used only by a
grant one cycle later. A scratch bench hashed every output at every edge of
both clocks in all 12 runs, and mutant 16 and the unchanged RTL gave the same
hashes, while mutant 9 did not. The mutant would show only with ``scan_en``
high, which the bench holds low as the sign-off configuration does.

5. Not checked
==============

A status load stuck at 1 in every field at once still gives a real snapshot
within 60 ns at each read, and the bench passes on it. Only the sign-off
crossing check can see that fault. The snapshot-order check sends 160
requests, since with more the sequence numbers come round before the release
agent has released the older records.
