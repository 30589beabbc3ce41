==================================
F1: mutants of the function checks
==================================

1. Cause
========

The first mutant run of the top configuration (commit ``7fefd33``, testbench
of ``d0c8c3f``) caught 24 of 30 mutants over all modules, against a bar of 26.
The control group passed. The survivors were in the release overflow test,
the write-buffer age order, the credit after an overflowing release that meets
a grant, the status crossing, the export queue count and one clock gate:

.. code-block:: text

   survivor 3:  credit_arithmetic.sv:40 '!headroom[i]' stuck at 1
   survivor 4:  write_buffer.sv:76 entry_newer[12] stuck at 1
   survivor 8:  split_adder.sv:52 u_credit_full_grant ... stuck at 0
   survivor 9:  status_crossing.sv:121 take stuck at 1
   survivor 12: export_ingress.sv:140 queue_count_next[2] stuck at 0
   survivor 16: clock_gate.sv:11 clk inverted at a head-buffer gate

2. Fix
======

The testbench gained a twelfth run (``test=corners``) that releases exactly
the headroom and one more on every engine, makes an overflowing release meet
a grant on every engine with four counts, checks when ``COUNT_OVER`` is
raised, and fills all four write-buffer entries of every bank with one slot
while the bank is read. The reference model now applies a release together
with the grant it meets, as the interface states.

3. Result
=========

.. table::

   ==========  =============  ==============  ===============  ============
   Level       Before (all)   After (all)     Control group    Survivors
   ==========  =============  ==============  ===============  ============
   top         24 of 30       27 of 30        20 of 20         9, 12, 16
   slice       29 of 30       30 of 30        20 of 20         none
   ==========  =============  ==============  ===============  ============

Survivor 12 cannot be reached by an engine that keeps to the export rule,
because the queue and the export on the pins never hold more than 3.
Survivor 9 makes the status snapshot newer, which the 60 ns rule allows.
Survivor 16 makes a head entry visible half a cycle early, which the
documents do not bound. None of them has a test yet.
