===================================
P1: write-buffer depth at placement
===================================

1. Question
===========

The plan sets ``WB_DEPTH`` after the first placement, to the depth between 2
and 4 whose placed slice comes nearest the planned 26,000 cells, among the
depths at which the export rate holds in A0 and B0.

2. Runs
=======

The slice was synthesized and placed three times with the flow of commit
``0d9c5a9``, changing only ``WB_DEPTH`` in the package. The outline follows the
netlist's area at 46% utilization.

.. table::

   ====  ========  =========  ============  =============  ===========  ==========
   Run   Depth     Synthesis  Placed cells  Taps           Utilization  WNS (ns)
   ====  ========  =========  ============  =============  ===========  ==========
   P1a   2         10,438     12,984        4,800          45.8%        +0.176
   P1b   3         12,275     14,570        4,864          45.4%        +0.154
   P1c   4         15,028     17,686        4,992          45.1%        +0.137
   ====  ========  =========  ============  =============  ===========  ==========

The testbench workload gives ``export_rate`` 2.000 at depth 4 in A0. The B0
rate was measured at depths 2 to 4 on the RTL with the export-ready limit at
1, in a harness outside the repository, and was 2.000 at each depth. The B0
testbench run belongs to the B0 stepping and was not run here.

3. Decision
===========

Depth 4 comes nearest 26,000 and is set in ``export_pkg``. The placed slice
still has 8,300 cells fewer than planned, because its logic is mostly
registers and multiplexers at 0.13 um2 a cell against a plan that counted
more logic. No logic is added to reach the estimate, so the README reports the
placed counts against the plan. The slice outline from P1c is
257.472 by 105.84 um.

4. Not checked
==============

Hold, the clock tree, routing and the B0 bench run are not part of these
runs.
