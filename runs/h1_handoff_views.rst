==================================
H1: hand-off views of A0 and B0
==================================

1. Cause and fix
================

The former hand-off target collected A0 alone, wrote no abstract or Liberty of
the top, copied the top's parasitics from a sign-off folder that the present
build does not hold, and could start a rebuild of the top through its GDS.

``make handoff`` now fills ``build/handoff/A0`` and ``build/handoff/B0``, each
with an ``export_unit`` and an ``export_slice`` folder, and writes A0's slice
pin order into the documents. It runs no layout stage. The build folders'
files are hashed where they lie, a missing file or a GDS or view older than
its source stops it, and an input that changes during the run fails the check
at its end. Both revisions took about two minutes on 4 threads.

The top's abstract blocks M1 to M9 over the die, with the supply pins on the
M8 and M9 straps. Its Liberty is written at SS, TT and FF, one corner a
session, on the revision's slice Liberty and from the functional constraints
without ``set_driving_cell``. The platform's extraction rules hold one model
(``DensityRate 1``), so one extraction, ``export_unit.spef``, stands for all
three corners, as the slice's does. Read back with the final stage's setup, it
gives the slack of that extraction handed straight to the timer (+40.4 ps
setup at SS, +7.7 ps hold at FF). The final stage's log reads +41.9 and
+8.0 ps, and that difference was not traced.

2. Top's Liberty against flat timing, A0
========================================

The Liberty was timed under a shell netlist with the top's ports. Flat timing
read both levels' final netlists with the top's extraction and each slice's
parasitics under ``read_spef -path``, as the flat timing check does. Both read
the functional constraints unchanged, with ideal clocks while reading them, so
port delays count from the clock port's edge and not from the registers' mean.
The slacks therefore differ from sign-off's by about that mean (600 ps at SS,
340 ps at FF), and only their difference matters. The commands were these,
and the same at FF:

.. code-block:: text

   make handoff handoff-compare
   env CORNER=SS LEVEL=flat SLICE_NETLIST=A0/export_slice/export_slice.v \
       SLICE_SPEF=A0/export_slice/export_slice.spef TOP_NETLIST=A0/export_unit/export_unit.v \
       TOP_SPEF=A0/export_unit/export_unit.spef SDC_FILE=constraints/export_unit_func.sdc \
       FIGURES_FILE=A0/work/flat_SS.txt $(PNR) flow/handoff/port_paths.tcl
   env CORNER=SS LEVEL=view TOP_LIB=A0/export_unit/export_unit_SS.lib \
       TOP_NETLIST=A0/export_unit/export_unit.v SDC_FILE=constraints/export_unit_func.sdc \
       WORK_DIR=A0/work FIGURES_FILE=A0/work/flat_SS.txt TABLE_FILE=A0/work/port_paths_SS.txt \
       $(PNR) flow/handoff/port_paths.tcl

Folders are under ``build/handoff``. The table gives the worst port of each
interface and direction in flat timing, in ps. A positive difference is slack
that the Liberty shows and flat timing does not.

.. table::

   ======================  =========  ========  ========  ==========
   Path                    Check      Liberty   Flat      Difference
   ======================  =========  ========  ========  ==========
   se_exp1_valid[0] in     setup SS   698.5     695.3     +3.1
   se_exp1_ready[1] out    setup SS   -272.2    -267.0    -5.1
   pa_attr_sel[0] in       setup SS   759.2     757.1     +2.1
   pa_pos_rdata[187] out   setup SS   -374.4    -369.1    -5.3
   pd_gol_ready in         setup SS   697.8     696.2     +1.7
   pd_rel_ready out        setup SS   -404.3    -400.7    -3.5
   ahb_hsel in             setup SS   757.6     757.1     +0.5
   ahb_hrdata[18] out      setup SS   752.6     753.8     -1.2
   se_exp1_data[971] in    hold FF    -302.8    -301.2    -1.6
   se_gnt_seq[60] out      hold FF    390.4     388.0     +2.4
   pa_attr_slot[68] in     hold FF    -302.2    -299.6    -2.6
   pa_pos_rdata[986] out   hold FF    386.9     384.5     +2.4
   pd_rel_count[0] in      hold FF    -283.5    -281.6    -1.9
   pd_gol_seq[5] out       hold FF    387.8     386.5     +1.3
   ahb_hwdata[8] in        hold FF    -31.9     -31.4     -0.5
   ahb_hrdata[4] out       hold FF    100.1     99.7      +0.4
   ======================  =========  ========  ========  ==========

Over all 5,056 timed ports of the four interfaces, the Liberty shows at most
5.4 ps of setup slack (``se_exp0_valid[3]``) and 6.5 ps of hold slack
(``pa_pos_slot[38]``) that flat timing does not, and the top's routed hold
margin of 8 ps covers the latter. Its largest error is 13.8 ps pessimistic,
at setup on ``pa_pos_slot[11]``. Its checks carry the derates and its
clock-to-output arcs do not, so it must be read with the constraints'
``-cell_delay`` derates, which reach only the arcs. Without them its outputs
showed 38.7 to 42.1 ps too much setup slack at SS.

3. B0
=====

On B0 the other rows give A0's differences within 0.6 ps. At the shader
engines' export valid inputs, however, the Liberty shows 70.8 to 71.4 ps more
setup slack than flat timing (``se_exp1_valid[0]``: 737.4 against 666.6 ps).
The error is in the B0 slice's Liberty, whose setup check at
``se_exp1_valid`` is 137.5 ps at zero slews (A0's is 176.5 ps), while the
slice's own timing gives 205.4 ps through the ECO 2 cells ``eco2_2`` and
``eco2_3`` to ``export_ready[1]``. Its cause was not found. The slice keeps
115.0 ps of slack on that path against its own port budget.

4. Not checked
==============

No tool outside the flow read the views. The top's constraints source the
sign-off command's SDC helper, which a receiver needs. The Liberty covers the
functional mode alone, TT was not compared, and the clock-to-clock exceptions,
which no port path crosses, are left out of it. Figures on paths through the
SRAMs rest on their typical view and are estimates. Each new script stopped
with an error on one faulty input: a missing slice Liberty, two corners in one
session, rules with two models, the slice's Liberty given as the top's, a
missing slice SPEF, a slice GDS older than its DEF, and a netlist edited
during the run.
