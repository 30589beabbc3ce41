===========================
P2: grant loop at placement
===========================

1. Cause
========

The first placement of the top (P2a) met setup at SS by 19 ps on the grant
loop, against the 235 ps of slack that the loop must keep for ECO 1. With the
release and grant cases merged into one expression, the worst path ran from a
head buffer's read pointer through a six-way entry select and a nine-stage
ripple adder to the credit:

.. code-block:: text

   g_head[1].u_head.read_ptr[2]/QN       87.7
   OA222x2, OA211x2, OR2x2              258.4   (head entry select)
   9 x FAx1                             718.0   (credit - count + release)
   u_sequencer.credit[18]/D            1109.5   slack -1.6

Synthesis built every sum as one ripple chain and moved the late grant and
overflow selects ahead of the adders, sharing one adder between the
outcomes, because its own estimate saw the clock met on all these paths.

2. Fix
======

The RTL was changed in three commits (``9db0edd`` to ``7fefd33``):

* the head buffer stores requests as received and registers the clamped count
  of the entry that heads it after each edge;
* each candidate credit and headroom is formed from registers in kept modules
  with carry-select adders, and the grant only selects among them;
* the overflow test compares the release with a headroom register;
* only the lowest engine that holds ``next_seq`` may be granted, so record and
  grant fields select on registered terms.

3. Result
=========

The loop is measured from every register of the loop's state (credits,
headroom, match flags, sequence numbers, bases, head pointers and counts, the
list's full flag) to every other.

.. table::

   ====  =======  ===========================  ==================
   Run   Commit   Worst loop path              Slack (ns)
   ====  =======  ===========================  ==================
   P2a   686e094  read_ptr to credit           +0.019
   P2b   7fefd33  headroom to headroom         +0.265
   ====  =======  ===========================  ==================

Two other placement seeds of P2b gave +0.160 and +0.248 ns, both on the path
from the match flags to the grant-order list's full flag, which placement
puts at some distance from the sequencer. That path is the weakest part of the
loop and is watched at the clock tree and routing.

4. Not checked
==============

Clock tree, hold and routed parasitics are not part of these runs. The slack
is from placement estimates with ideal clocks.
