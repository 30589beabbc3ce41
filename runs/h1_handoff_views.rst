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
three corners, as the slice's does. On the build before run G1, read back
with the final stage's setup, it gave the slack of that extraction handed
straight to the timer (+40.4 ps setup at SS, +7.7 ps hold at FF), where the
final stage's log read +41.9 and +8.0 ps. That difference was not traced.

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

Folders are under ``build/handoff``. The figures are from the build of
commit ``820d806``, the layouts of runs S9 to S12. The table gives the worst
port of each interface and direction in flat timing, in ps. A positive
difference is slack that the Liberty shows and flat timing does not.

.. table::

   ======================  =========  ========  ========  ==========
   Path                    Check      Liberty   Flat      Difference
   ======================  =========  ========  ========  ==========
   se_exp1_valid[0] in     setup SS   686.1     682.9     +3.3
   se_exp1_ready[1] out    setup SS   -285.7    -280.5    -5.1
   pa_attr_sel[5] in       setup SS   785.1     783.2     +1.9
   pa_pos_rdata[187] out   setup SS   -387.1    -382.1    -5.0
   pd_gol_ready in         setup SS   691.8     690.2     +1.6
   pd_gol_valid out        setup SS   -428.2    -425.2    -2.9
   ahb_hsel in             setup SS   734.2     733.8     +0.4
   ahb_hrdata[17] out      setup SS   762.4     763.5     -1.2
   se_exp1_data[762] in    hold FF    -312.7    -311.0    -1.6
   se_gnt_count[33] out    hold FF    404.9     402.3     +2.6
   pa_pos_slot[35] in      hold FF    -312.0    -308.8    -3.1
   pa_pos_rdata[474] out   hold FF    400.8     398.2     +2.6
   pd_rel_engine[1] in     hold FF    -297.4    -295.5    -1.9
   pd_rel_ready out        hold FF    393.6     392.2     +1.4
   ahb_haddr[3] in         hold FF    -31.1     -30.5     -0.5
   ahb_hrdata[4] out       hold FF    100.2     99.9      +0.4
   ======================  =========  ========  ========  ==========

Over all timed ports of the four interfaces, the Liberty shows at most
5.4 ps of setup slack (``se_exp0_valid[4]``) and 6.4 ps of hold slack
(``pa_pos_slot[38]``) that flat timing does not, and the top's routed hold
margin of 8 ps covers the latter. Its largest error is 13.8 ps pessimistic,
at setup on ``pa_pos_slot[38]``. Its checks carry the derates and its
clock-to-output arcs do not, so it must be read with the constraints'
``-cell_delay`` derates, which reach only the arcs. Without them its outputs
showed 38.7 to 42.1 ps too much setup slack at SS (on the build before the
grid change of run G1).

3. B0
=====

On B0 the other rows give A0's differences within 0.6 ps. At the shader
engines' export valid inputs, however, the Liberty shows up to 53.6 ps more
setup slack than flat timing (``se_exp1_valid[3]``: 790.8 against 737.2 ps).
The error lies in the B0 slice's Liberty at ``se_exp1_valid``, since the
top's paths to those pins are A0's. The slice's own timing of the path through
the ECO 2 cells to ``export_ready[1]`` has 158.8 ps of slack against A0's
127.0 ps (one corner, SS). On the first B0 slice of the session, before the
patch finder's port fix, the error was 70.8 to 71.4 ps. In a session set up
as the view's (one corner, SS, its SPEF and constraints without drivers), the
path from ``se_exp1_valid`` to ``export_ready[1]`` takes 364.4 ps, the
register's setup 20.0 ps and its clock 239.7 ps, which puts the setup check at
144.7 ps, while the written view gives 90.6 ps at zero slew (A0: 173.4 ps).
The view's writer thus drops about 54 ps of that path, and why was not found.
Flat timing of B0 is the figure to trust on those ports.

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
