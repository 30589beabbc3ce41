===================================
P4: top clock tree, routing and GDS
===================================

1. Cause
========

The top was taken from placement through the clock tree, repair, global and
detailed routing, fill and the GDS merge. Five
problems stood between the first tree and a routed top that passes the slack
check.

The first repair after the tree left the grant loop at 183.5 ps. The worst
loop path ran from a head buffer's count to a credit, and the tree clocked the
credit 127 ps before the count, because the tree builder spends skew on data
paths unless it is bounded:

.. code-block:: text

   g_head[6].u_head.head_count[5]/CLK      804.5   (launch clock)
   u_sequencer.credit[69]/D               1696.6
   clock network delay (capture)           677.2
   slack                                   183.5

On the slice's placement views, repair on global routes put 14,425 buffers on
12,482 nets against crosstalk, which no limit asks for, and setup fell to
-3.2 ns. Hold repair then padded
the paths between the slices' edge pins and the ports, but the strip fence
kept its buffers out, so they stood in the channels and their nets ran along
the strips:

.. code-block:: text

   [WARNING GRT-1285] 447 nets must cross the edge of the area from
   (0.0, 812.2) to (5.7, 918.0) um, but ... the router counts 197 tracks

The balance of the slices against the band was made on estimated wires,
which ran high on the tree. On extracted wires slice 5 came 33.1 ps after the
band at SS, over the 30 ps that its port budgets allow, and 16 slice inputs
missed hold at FF. Last, hold repair on estimates padded ends that already
met, and put 4,250 buffers into the top at global route for one failing end.

2. Fix
======

The flow was changed as follows:

* the tree is built with a skew bound of 25 ps;
* repair after the tree and on global routes gets a bound on the loop's own
  paths of the period less 235 ps, which is removed before the reports and
  never reaches the sign-off constraints;
* the router's crosstalk cures are turned off by the layout hook in
  ``tools/``;
* hold buffers on port paths join the strip group before legalization;
* the slices are balanced by delay buffers at their clock pins, or in front
  of the band's branches, first on estimates after the tree and again on
  extracted wires after detailed routing, where the full hold repair is made
  and its cells are routed;
* on estimates, hold repair pads only misses of over 1 ps.

Each slice's register mean is taken as its pin's arrival plus the midpoint of
the shortest and longest clock tree path of its view, at the pin's slew. The
band's is the mean over its rising-edge registers.

3. Result
=========

P4a had the first four fixes, P4b the balance on extracted wires as well, and
P4c all six. These three used the routed slice's first views and GDS. P4d and
P4e ran the flow of P4c on the slice's later views, whose clock tree paths are
about 15 ps longer at SS and whose inputs need more hold. P4e widened both
port strips from 5 to 8 um (``TOP_STRIP=8``). Setup, hold and DRC are from the
partial sign-off (slack, electrical, placement, routing) on each final DEF.
The loop and the offsets come from the flow's own extraction.

.. table::

   ====  ==============  ===========  ==========  ============  ================  =======
   Run   Setup SS (ns)   Hold FF      Loop (ps)   Router DRC    Slice offset SS   Cells
   ====  ==============  ===========  ==========  ============  ================  =======
   P4a   +0.059          -0.003       293.5       0             -0.3 to +33.1     25,671
   P4b   +0.056          +0.006       293.5       0             -24.4 to +6.7     25,810
   P4c   +0.041          +0.005       262.6       0             -25.6 to +5.5     21,057
   P4d   -               -            -           -             -                 -
   P4e   +0.033          +0.005       245.0       0             -19.9 to +16.0    22,064
   ====  ==============  ===========  ==========  ============  ================  =======

P4a missed hold at FF on 16 slice inputs by 21 ps in all, from
``pa_attr_valid[5]`` into slice 5, the slice that came late. In P4b, P4c and
P4e every slack item passed, and so did placement, electrical and routing.
P4c has 4,753 cells fewer than P4b, almost all of them hold buffers, and its
global route ended 25 tracks over the adjusted capacity, against 429 in P4b.

P4d stopped at global route. Its tree left slice 0 at -25.4 ps at SS and
+27.6 ps at FF on estimates. Hold repair then put in 2,451 buffers, 1,532 of
them into the strips, and the strip beside slice 7 ran out of tracks:

.. code-block:: text

   [WARNING GRT-1285] 427 nets must cross the edge of the area from
   (0.0, 812.2) to (5.7, 918.0) um, but ... the router counts 197 tracks
   [ERROR GRT-0116] Global routing finished with congestion.

With 8 um strips (P4e) the tree came out within -24.6 to +14.7 ps on
estimates, hold repair after the tree needed 1,274 buffers, and every stage
completed. At FF
the slices of P4e stay 4.9 to 23.5 ps after the band. The grant loop of P4e
kept its slack through the stages:

.. table::

   ================  ===========  ========================  ================
   Stage             Loop (ps)    Setup WNS, flow (ps)      Parasitics
   ================  ===========  ========================  ================
   placement         247.9        -50.4                     placement
   clock tree        197.8        -116.4                    placement
   repair            317.3        +4.1                      placement
   global route      253.8        +19.2                     global routes
   detailed route    245.0        +31.6                     extracted
   ================  ===========  ========================  ================

Hold repair on global routes took the loop from 307.2 to 253.8 ps, because
the cells that make way for hold buffers are moved after setup repair. The
detailed route of P4e closed with no violation, and its balance on extracted
wires read as follows:

.. code-block:: text

   balance: a slice 33.8 ps late, 1 band delay buffers
   balance SS: u_slice7    -19.9 ps, own tree 277.1 ps
   balance FF: u_slice4    +23.5 ps, own tree 165.2 ps

4. Not checked
==============

The runs were built in a trial folder, not in ``build``, and the strip width
of P4e is not the default of the flow. The clock check of sign-off had not
ended on any run when this record was written, and DRC, LVS, grid, IR drop,
power and the function checks were not run. Flat timing across the hierarchy
was not run, so the offsets rest on the slice views' clock tree paths.
