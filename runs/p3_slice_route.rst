=================================
P3: slice from placement to GDS
=================================

1. Design
=========

The slice flow now runs past placement through the clock tree, global route,
detailed route to M6, fill, the final DEF and GDS, and the routed views at SS,
TT and FF. Repair after the tree loads SS for setup and FF for hold in one
session, with a hold margin of 10 ps. The SRAM clock pins are taken off
``core_clk`` before the tree is built, and each is then driven by a copy of
the nearest ungated leaf buffer of the register tree. The port constraints are
read again once the tree is built, so that the budgets count from the
registers' mean arrival. The stages take about two minutes in all on 8
threads, and detailed routing at most 1.1 GB.

2. Cause and fix
================

2.1 Congestion in the strips
----------------------------

The first flow (P3a) met timing after the tree but ended global routing with
798 tracks over the adjusted capacity, mostly in the 9.7 um strip under
banks 3 and 4. The nets there were the banks' read data, which leaves each
bank near its south end, and long nets from the write buffers to the read
ports at the east edge. The placer had packed the channels and strips to its
target density of 0.60 and left the east margin nearly empty.

.. code-block:: text

   GRT-9011 Tightest area (135.7, 12.5) (137.9, 14.8) um: 114% of what
            detailed routing can fill; 4.5% of the die is above 100%.
   Total          2587115        678838    26.24%    6 /  5 / 1110

Four changes followed, each judged at global routing:

* a placement density of 0.45, which spreads the logic into the east margin;
* the SRAM row raised 2.16 um above the middle, which widens the south strip
  to 11.9 um and narrows the north strip to 7.8 um;
* the platform's reserve of 0.25 on M2 and M3 in place of 0.35 and 0.30;
* the tree built from LVT buffers, which cut its latency from about 375 ps to
  300 ps at SS and the hold buffers after the tree by a fifth.

Holding each write buffer to the channel of its bank pair was also tried. The
forwarding paths to the read ports then crossed the whole row, and global
routing overflowed by 120,266 tracks, so that change was taken back. A keep-out
of 2.16 um around the banks was worse than 1.08 um (63 tracks before repair
against 46) and was taken back too.

2.2 SRAM clocks on gated leaves
-------------------------------

The first sign-off run hung each SRAM clock pin on the nearest leaf net of the
tree. Five of those leaves were behind clock gates, so the banks were clocked
only while a write-buffer entry was loaded.

.. code-block:: text

   FAIL  equiv   fail macros: 5 of 834 macro inputs differ from the synthesised
                 netlist: g_bank[4].u_sram.u_macro/clk, ...
   ERROR power   the workload test=workload fails on the final netlist:
                 ... parameter read of slot 0 kind 1 ... data 0000...
   FAIL  clocks  fail slew/func/TT: 84.766 ps (at most 60),
                 g_bank[5].u_write_buffer.g_entry[2].data[103]$_DFF_P_/CLK

The SRAM's 25 fF clock pin on a BUFx4 leaf also slowed the edge at the 29
registers that shared it. Each SRAM now gets a copy of the nearest leaf buffer
whose path to ``core_clk`` passes buffers alone. The copy is fed from the same
net and drives only the SRAM, so the leaf's registers keep their edge.

3. Results
==========

The figures of the first and the final flow are listed below. Setup is at SS
and hold at FF, on estimates up to global routing and on extracted wires after
it. Overflow counts tracks over the adjusted capacity after repair, and the
router reported free tracks on every such edge.

.. table::

   ==================  ===========  ===========  ===========  ===========
   Figure              P3a tree     P3a route    P3b tree     P3b route
   ==================  ===========  ===========  ===========  ===========
   Setup WNS (ns)      +0.019       +0.102       +0.019       +0.128
   Hold WNS (ns)       +0.010       +0.013       +0.010       +0.007
   Tree latency (ps)   372 to 382   -            294 to 307   -
   Hold buffers        4,510        5,817        3,181        4,605
   Overflow (tracks)   -            798          -            46
   Router DRC          -            -            -            0
   Cells               22,850       24,187       21,737       23,180
   ==================  ===========  ===========  ===========  ===========

P3a's route column is from global routing, since that flow was not routed in
detail. A detailed route of the first density change, at 294 tracks of
overflow, also ended with no violation.

Most hold buffers sit on scan paths from one flop's QN to the next flop's SI,
which have no logic between them. Shift paths are timed at FF in both modes,
and the 5% derates on unshared tree branches leave them short of the margin.

4. Sign-off
===========

Two whole sign-off runs were made. The first, on the layout with the SRAMs
on gated leaves, failed equiv, rtl, power, ir and clocks as in section 2.2.
The second, on P3b, passed every check of the layout, timing and decks and
failed only gatesim.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 304 s
   PASS  clocks       10 of 10 items passed, 758 s
   PASS  routing      6 of 6 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1270 s
   PASS  lvs          7 of 7 items passed, 352 s
   FAIL  gatesim      0 of 24 items passed, 1055 s
   SIGNOFF FAIL export_slice (not signed off): 26 passed; failed: gatesim

The main figures of the second run are listed below.

.. table::

   ==========================  ==========
   Figure                      Value
   ==========================  ==========
   Setup slack, func SS (ns)   +0.138
   Hold slack, func FF (ns)    +0.006
   Clock latency (ns)          0.278
   Clock skew (ns)             0.050
   Port skew (ns)              0.034
   Clock slew at TT (ps)       39.5
   Static IR drop (%)          0.51
   Power (mW)                  43.9
   Utilization (%)             46.9
   Placed cells                23,180
   DRC and router markers      0
   ==========================  ==========

Every gatesim item stops at time zero, on assertions in the top's head buffer
(``head_buffer.sv`` line 158) for the synthesized netlist and in the
grant-order list (``grant_order_list.sv`` line 175) for the final one, with
registers started at random values or at ones. Both assertions are in the
top's RTL, which these runs simulate around the slice's netlist, so the
slice's gates are not exercised before the stop.

The worst hold path at FF runs from ``se_exp1_data[71]`` to its export
register, at 6 ps against the 10 ps margin of the flow, because the extracted
wires read a few ps faster than the flow's estimate. Its minimum input delay
of -15 ps is the budget that the top's buffer and clock offset leave, so flat
timing through the top judges this path afresh.

5. Not checked
==============

The residual overflow of 46 tracks was not brought to zero, and detailed
routing was started with it. The SRAM timing rests on its typical view with a
10% derate, so the slack of paths through the banks is an estimate. The routed
views were not read by the top's flow in these runs, and flat timing across
both levels was not run. The gate-level runs of the slice did not get past
reset, as described in section 4.
