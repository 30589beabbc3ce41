=============================================
Ordered-append export unit: integration notes
=============================================

1. Hand-off views
=================

The unit is delivered as the top level ``export_unit`` with eight placed
copies of the hardened slice ``export_slice``, in two steppings at 850 MHz
and a 1 GHz grade. A0 is the frozen design, and B0 is A0 with ECO 1 and ECO 2
made on its routed layouts (section 7). The 1 GHz grade has B0's function and
A0's outlines and pins, and is laid out afresh (section 11). ``make handoff``
builds all three to GDS and collects the views below into
``build/handoff/A0``, ``build/handoff/B0`` and ``build/handoff/1ghz``.

.. table::

   =========================  ================================================  =======================
   View                       Source                                            Level
   =========================  ================================================  =======================
   GDS                        routed layout, slices merged at the top           slice, top
   abstract (LEF)             routed layout, every used layer blocked, the      slice, top
                              top's M8 and M9 supply straps as its pins
   Liberty, SS, TT and FF     routed layout with its parasitics, one corner a   slice, top
                              session, from constraints without drivers; the
                              slice's input arcs moved to its own timing; the
                              top's reads the slices as their Liberty
   register clock mean        the slice's view sessions, at each corner         slice
   netlist                    final database                                    slice, top
   parasitics (SPEF)          the flow's extraction of the final database, one  slice, top
                              model for all three corners
   constraints                by level and mode                                 slice, top
   pin order                  the final DEF, by edge                            slice, top
   =========================  ================================================  =======================

The slice's pins are ordered west (337, north to south), north (63, west to
east) and east (281, north to south). Slices 4 to 7 are mirrored about the
horizontal axis at the top, which reverses the order along their west and
east edges. The list is kept as a table beside this document and is written
from the final DEF, and so is the top's port order. The pins were frozen with
A0's netlist, and every build of A0, B0 and the 1 GHz grade places its pins
from those tables. The sign-off of B0 and of the grade proves them unchanged.

The die of the top is 278.208 by 918.0 um, and the slice's is 257.472 by
105.84 um. Signal routing stops at M6 in the slice and at M7 at the top, and
the slice's supply pins are its M6 straps. The top's constraints source the
sign-off command's SDC helper (``at_mean_arrival``), which a receiver needs.

The top's Liberty was compared with flat timing on the port paths of every
interface (run H5). In both steppings it differs from flat timing by at most
7.0 ps at setup and 4.9 ps at hold, and in the 1 GHz grade by 6.1 and 3.3 ps. It must be read with the
constraints' ``-cell_delay`` derates, because its clock-to-output arcs do
not carry them. The slice's Liberty in the hand-off is not the flow's view
as written: the view writer leaves out paths through an adder's carry-to-sum
arc, so each input arc is moved to the margin that a session on the slice's
database times (run H2, section 9).

2. Ports and budgets
====================

The top's ports are listed by interface in Ports and registers, section 2.
Their budgets are set at the die edge, measured from the mean clock arrival
at the band's registers, and are the same in A0 and B0.

.. table::

   ==================================  ========  ==============  ===========================
   Interface                           Edge      Port bits       Budget, in and out
   ==================================  ========  ==============  ===========================
   shader engines (``se_*``)           west      2,696           470 ps on ``core_clk``
   primitive assembly (``pa_*``)       east      2,248           590 ps on ``core_clk``
   primitive distributor (``pd_*``)    east      55              590 ps on ``core_clk``
   AHB-Lite (``ahb_*``)                west      86              45% of ``fab_clk``, 900 ps
   ``core_rst_n``                      west      1               588 ps, asynchronous
   ``scan_*``                          west      37              50% of the period
   ==================================  ========  ==============  ===========================

Ports that lead to one slice stand on the die edge beside that slice's pins,
and the rest beside the top band.

The slice budgets follow from the top's. Each adds the top's port buffer in
the edge strip and its wire to the slice edge (45 ps at SS, 15 ps at FF,
measured on a BUFx4 driving about 6 um of M4 and M5), and carries the 30 ps by
which the top's clock tree may place the slice's registers away from the
band's, in both directions. The ``seq_`` link leaves the top 530 ps for its
register, three repeaters over up to 450 um of M7 and setup (about 305 ps at
SS), and the slice keeps 581 ps, which the reset's fan-out to every register
needs.

.. table::

   ==============================  ==========  ==========  ==========================
   Ports                           Max (ps)    Min (ps)    Derivation of the maximum
   ==============================  ==========  ==========  ==========================
   ``se_*`` in and out             545         -15         470 + 45 + 30
   ``pa_*`` in and out             665         -15         590 + 45 + 30
   ``seq_*`` in and out            560         -30         530 + 30
   ``core_rst_n``, ``scan_*``      560         -30         530 + 30
   ==============================  ==========  ==========  ==========================

The minimum of -15 ps is the 15 ps of the top's buffer at FF less the 30 ps
offset, and the ``seq_`` minimum counts the top's register and wire as zero.
The budgets are written in the slice's constraints and in its sign-off
configuration.

3. Clocks and resets
====================

Each slice takes ``core_clk`` on its north edge and a registered
``core_rst_n`` from the top band, used as a synchronous reset. The top's
``core_rst_n`` is synchronized in the band by two flip-flops and is bounded by
a maximum delay of 588 ps as an asynchronous input. It also meets a second
two-flop synchronizer on ``fab_clk``, with which the fabric side holds off
status snapshots until the core has been reset. In the same way ``fab_rst_n``
meets a two-flop synchronizer on ``core_clk``, with which the core holds off
control words until the fabric has been reset, and is bounded to one core
period after its input delay. ``core_rst_n`` must be low from power-up until
``core_clk`` has run for 4 cycles, and ``fab_rst_n`` until ``fab_clk`` has
run for one cycle. The two resets may then be released in either order, and
either clock may start first (Ports and registers, section 3.8). ``fab_clk``
and ``fab_rst_n`` reach only the register file and the two crossings in the
band.

The top's clock tree places each slice's register mean within 30 ps of the
band's at SS and FF. The slice's timing view gives only its shortest and
longest clock tree path, whose middle lies 10 to 15 ps above the registers'
mean, so the slice's build also writes that mean for each corner, measured
at an ideal edge on ``core_clk``. An integrator who balances the slices again
should use the mean. The mean clock arrivals at the registers, from an ideal
edge at the clock port, are the following (runs R4a and R4b, B0 within
0.1 ps).

.. table::

   ==================================  ============  ============  ============
   Clock and registers                 SS (ps)       TT (ps)       FF (ps)
   ==================================  ============  ============  ============
   ``core_clk``, top band              617.3         436.6         334.5
   ``core_clk``, inside a slice        238.3         176.5         140.7
   ``core_clk``, slices in the top     602 to 610    -             339 to 354
   ``fab_clk``, register file          104.7         73.4          55.8
   ==================================  ============  ============  ============

The band's and ``fab_clk``'s figures are the sign-off command's means at the
top's port registers, the slices' in the top come from flat timing (run C13),
and the slice's own from its view sessions. Each domain's reset alone, and the
cycles at which it takes effect, are given in Ports and registers, section
3.8.

4. Scan
=======

Every flop is a scan flop and the chains are stitched by location after the
first global placement. ASAP7's scan flop has only an inverted output, so each
chain inverts at every stage, and a shift pattern must allow for it. Each
slice holds two chains, which the top brings out to its own ports, so every
chain runs through one level only. A slice chain ends on the flop with a
synchronous reset nearest its scan output pin, which drives the pin through a
buffer of its own. Shift is timed at 100 MHz on both clocks, with ``scan_en``
high, and the clock gates are open in shift.

.. table::

   ===========================  ========================  ============  ==========
   Chains                       Top ports                 Clock         Flops
   ===========================  ========================  ============  ==========
   slice *i*, chains 0 and 1    ``scan_in/out[2i+1:2i]``  ``core_clk``  2,769, 2,770
   top band, core               ``scan_in/out[16]``       ``core_clk``  3,554
   top band, fabric             ``scan_in/out[17]``       ``fab_clk``   130
   ===========================  ========================  ============  ==========

The counts are those of A0 and B0 alike, since neither ECO adds a flop.

5. Export completion
====================

The export unit lists a grant record as soon as the grant is made, so a record
gives order and space only. Primitive assembly must not read a workgroup's
slots before the shader engine has reported to the primitive distributor that
the workgroup's last export was sent. That report is part of the shader
engine's interface with the distributor and does not pass through this unit.
It must allow for the delays below, counted from the cycle in which the
engine drives the last export.

.. table::

   ========  ====================================  ===============================
   Stepping  Last export taken at the slice pins   First read that returns it
   ========  ====================================  ===============================
   A0        same cycle                            taken in that cycle or later
   B0        one cycle later (register stage)      taken in that cycle or later
   ========  ====================================  ===============================

A read taken in the cycle in which an export to its slot and kind is taken
returns that export (Ports and registers, section 3.4). A report that reaches
the distributor no earlier than the last export reaches the slice pins is
therefore enough in both steppings.


6. Power
========

The unit has one supply, VDD at 0.7 V, and its ground VSS. The top's supply
pins are its M9 straps: 2 um wide, VDD and VSS in turn every 3.125 um across
the die, running its full height. M8 straps of the same width and pitch cross
them, M7 pairs every 10.8 um reach down to the rails and to the slices' M6
straps, which are the slices' supply pins.

The drop analysis assumes the chip's bumps on a 50 um grid over the unit,
VDD and VSS in a checkerboard, with the unit's lower left corner 25 um from a
bump in x and in y. Each bump has a pad of about 16 um and lands on the two or
three M9 straps of its net under it. The 306 feed points (153 per net) are
listed in the top's sign-off configuration. A bump plan with less feed than
this one, or the unit placed off the grid, needs the drop judged again. The
power at the workload and the static drop of each level are as follows.

.. table::

   ==============================  ============  ============  ============
   Figure                          Slice         Top           Summed
   ==============================  ============  ============  ============
   power at the workload, TT       43.6 mW       357.1 mW
   static drop, VDD, A0            0.26%         1.54%         1.79%
   static drop, VSS, A0            0.25%         1.60%         1.85%
   static drop, VDD, B0            0.26%         1.54%         1.79%
   static drop, VSS, B0            0.25%         1.60%         1.85%
   limit                           1%            2%            3%
   ==============================  ============  ============  ============

The figures of A0 are from runs R4a, R4b and C13, and those of B0 from runs
R4c, R4d and C14, all of release 1.3. The top's power includes the eight
slices, each at its own run's figure, and the SRAMs' power comes from their
typical view (section 8).

7. B0 stepping
==============

B0 is A0 with two functional ECOs, made as scripts on the routed A0 layouts,
so the floorplan, macros, pins, power grid and clock tree of A0 stand. The
shader engine of B0 adds a register stage on its export bus. It may raise
``se_expN_valid`` in a cycle only if ``se_expN_ready`` was high in the cycle
before, and the slice takes every export that keeps to that rule (Ports and
registers, section 3.3). ECO 2 lowers the slice's ready limit by one export to
allow for the stage. An engine of A0's kind runs on B0 unchanged, and a B0
engine must not be used with A0, whose ready falls one export late for it.

ECO 1 grants a request when the engine's credit covers the request's clamped
vertex count, where A0 waits for room for a full workgroup of 256. The check
is made in the one-cycle grant loop, which keeps 209.0 ps of setup slack at
SS in B0 (337.7 ps in A0) in flat timing (runs C14 and C13). The ECOs
changed the cells below (run record R4).

.. table::

   =========================  =============  =============
   Figure                     ECO 2, slice   ECO 1, top
   =========================  =============  =============
   cells added                3              104
   cells removed              7              4
   cells resized or moved     0              0
   nets rerouted              28             283
   =========================  =============  =============

8. Estimates
============

The SRAM macro has a typical view only, which stands in at every corner with
10% derates. Every figure that includes its delay or power is therefore an
estimate: the slice's read paths and the paths into the banks at SS and FF,
the slice's power (33.0 of its 43.6 mW are the six SRAMs at the workload),
the top's power, which counts eight slices, and the IR drop of both levels,
which follows that power.

9. Known weaknesses
===================

- The A0 and B0 slices keep 0.9 and 0.8 ps of hold slack at FF on their own,
  at an export data input (runs R4a and R4c). Inside the top, flat timing
  finds 8.5 ps (run C13), but an integrator who retimes the slices
  should keep that margin in mind.
- The flow's B0 slice view, on which the B0 top was built, reads the
  export-valid inputs too well at setup: ``se_exp1_valid`` by 27.2 ps and
  ``se_exp0_valid`` by 24.3 ps at SS (13.0 and 11.8 ps at FF). The view
  writer leaves out paths through an adder's ``CON`` to ``SN`` arc, and ECO 2
  made such a path the slowest (run H2). The hand-off's Liberty of all levels
  is corrected, and the tops' sign-off reads the corrected slice Liberty.
  The 1 GHz grade's top is built on the corrected Liberty too.
- The top's LEF obstructions reach 27 nm past the die outline, where the M9
  straps overshoot it.
- The plan puts a buffer for each top port in the edge strips, but 39 of
  the 2,412 output ports of A0 and B0 (18 in the 1 GHz grade) are driven by
  a buffer in the core: ``scan_out[0]`` to ``scan_out[15]``, ``ahb_hreadyout``,
  ``ahb_hresp``, ``pd_rel_ready`` and 20 outputs of the grant-order list's
  head (``make port-drivers`` on the layouts of release 1.3). Repair took out
  or replaced their strip buffers, and the two AHB outputs keep synthesis's
  buffer (run record K9, section 4). Each is timed within its budget.
- The A0 and B0 tops keep +6.4 and +8.8 ps of setup at SS (runs R4b and
  R4d), on ``pd_gol_ready`` into the grant-order list's head, a path that
  passes two hold buffers. They hold 4,984 hold buffers, 3,205 of them on
  the slices' export data inputs (run record R4, section 3).
- In the 1 GHz grade, slice 2 is clocked 24.9 ps before the band at SS in
  flat timing, against the 30 ps bound (run C15).
- An export sent against the permission rule can be lost with the exports
  waiting on its port (Ports and registers, section 3.3). The RTL flags it by
  an assertion in simulation only.

10. What was run
================

Release 1.3 was built into one empty build folder from the commit that the
README names (run R4). All six levels passed a whole run of the sign-off
command with the release bars, each compared with the figures that partial
runs had recorded on an earlier build of the same flow inputs. The own
checks passed on the same layouts: flat timing across the hierarchy with all
eight slices at SS and FF, the slices' register means against the band's,
the grant loop, the summed IR drop, scan shift through every chain,
four-state outputs after reset, the targets, and the B0 slice's supply
wiring against A0's. The hand-off views were built from the same build, the
tops' Liberty was compared with flat timing on port paths in all three (run
H5), and the slice's views with a session on its own database (run H2).

Not run: ``make signoff`` as one command (its make targets built the
layouts, and each whole run was started as its level was ready, run record
R4); any tool outside the flow reading the views; DRC outside the windows that the sign-off command samples; timing at
TT against the TT Liberty; the shift mode through the top's Liberty; current
density; and gate-level simulation of the B0 and grade layouts beyond the
sign-off command's own.

11. The 1 GHz grade
===================

The 1 GHz grade is a third implementation of the unit, with B0's function
(A0's RTL with both patches of B0), built afresh through the whole flow at a
1.0 ns core clock at SS. It keeps the outlines, the slice's pin order and the
unit's port order of A0 and B0, so the chip's floorplan takes either grade,
and its power grid is A0's, so the bump plan of section 6 serves it too
(``make grade-top-bumps-check``). Its placement, clock trees, scan stitching
and repair are its own. ``make grade-gds`` builds it into ``build/1ghz``, and
``make handoff`` collects its views into ``build/handoff/1ghz`` as for A0 and
B0 (section 1).

The top's budgets keep the 850 MHz grade's share of the period, and the slice
budgets follow from them as in section 2, with the same 45 ps for the top's
port buffer and wire and 30 ps of clock offset. The ``seq_`` link and
``core_rst_n`` are split afresh: at 850 MHz the top used about 305 ps of its
530 ps, and the slice's reset fan-out needed 581 ps, which no longer fit one
1.0 ns cycle less 35 ps of uncertainty with the old split. The top keeps 330 ps
and the offset 30 ps, so the slice keeps 1000 - 35 - 360 = 605 ps.

.. table::

   ==============================  ============  ============  ==========================
   Ports                           Top (ps)      Slice, max    Derivation of the slice's
                                                 and min (ps)  maximum
   ==============================  ============  ============  ==========================
   ``se_*`` in and out             400           475, -15      400 + 45 + 30
   ``pa_*`` in and out             502           577, -15      502 + 45 + 30
   ``pd_*`` in and out             502           -             -
   ``seq_*`` in and out            flop to flop  360, -30      330 + 30
   ``core_rst_n``, ``scan_*``      500 (top)     360, -30      330 + 30
   AHB-Lite, ``fab_rst_n``         900           -             45% of 2.0 ns
   ==============================  ============  ============  ==========================

The minimums are those of A0. The AHB-Lite slave keeps ``fab_clk`` at
500 MHz, and shift is timed at 100 MHz on both clocks.

**Status.** Both levels of the grade are signed off with the release bars
(runs R4e and R4f of release 1.3), and its own checks pass (run C15). In
flat timing with all eight grade slices, setup at SS keeps 23.3 ps and hold
at FF 11.3 ps, and the grant loop keeps 270.3 ps of setup slack at SS
against 0 (one cycle, no bubble).

The mean clock arrivals at the registers, from an ideal edge at the clock
port, are the following. The band's and ``fab_clk``'s are the sign-off
command's means at the top's port registers (run R4f), the slice's own are
from its view sessions, and the slices' in the top from flat timing (run
C15), where they lie from 24.9 ps before to 13.1 ps after the band's at SS
and from 3.7 ps before to 6.8 ps after it at FF.

.. table::

   ==================================  ============  ============  ============
   Clock and registers                 SS (ps)       TT (ps)       FF (ps)
   ==================================  ============  ============  ============
   ``core_clk``, top band              607.5         440.4         344.3
   ``core_clk``, inside a slice        259.0         192.3         154.0
   ``core_clk``, slices in the top     583 to 621    -             341 to 351
   ``fab_clk``, register file          74.1          52.1          40.2
   ==================================  ============  ============  ============

.. table::

   ==============================  ============  ============  ============
   Figure                          Slice         Top           Summed
   ==============================  ============  ============  ============
   power at the workload, TT       51.2 mW       415.8 mW
   static drop, VDD                0.32%         1.80%         2.13%
   static drop, VSS                0.31%         1.87%         2.18%
   limit                           0.8%          2.2%          3%
   ==============================  ============  ============  ============

The figures are from runs R4e, R4f and C15. The top's power includes the
eight slices, each at its own run's figure. Each SRAM counts with 3.53 mW,
its 3 mW at 850 MHz scaled with the clock, and is an estimate (section 8).
The top's worst drop on both rails lies over slice 7, as in A0.

What differs from B0:

- Function and ports are B0's, and so are the rules of section 7 for the
  shader engine. The layouts are not B0's: no ECO was made, and every cell
  was placed afresh.
- The slice's scan chains hold the same flops per chain (2,769 and 2,770),
  but are stitched again by clock leaf after the tree, so their order
  differs from B0's; a shift pattern must be taken from the grade's own
  netlist.
- Hold repair uses the kit's delay cells (HB1xp67 to HB4xp67). The slice has
  2,143 hold cells among 21,274, against 4,389 in A0 (``flow/hold_buffers.py``
  on the layouts of release 1.3).
- After routing, the slice's slew is repaired on extracted wires with the
  scan enable's case analysis lifted, and so is the top's.
- No SLVT cell is used in the slice.
- The top's clock tree is built without timing, each buffer loaded to its
  full rating, with skew bounded at 25 ps (run record K9). The band's
  register mean is 607.5 ps at SS and 344.3 ps at FF, against A0's in
  section 3.
- Every port buffer of the top is held against repair except those of the
  scan outputs. 18 output ports are driven from the core rather than from
  the strips: ``scan_out[0]`` to ``scan_out[15]`` by repair's buffers, and
  ``ahb_hreadyout`` and ``ahb_hresp`` by buffers of the synthesized netlist.
  A0 and B0 drive 39 from the core: the same 18, ``pd_rel_ready`` and 20
  outputs of the grant-order list's head (``make port-drivers`` on the
  layouts of release 1.3).
- The top has 309 hold buffers among 20,105 cells, 256 of them at the scan
  inputs of its own chains and none at a slice input pin, against 4,984
  among 24,600 in A0, 3,205 of them at slice input pins
  (``flow/hold_buffers.py`` on the layouts of release 1.3).
