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

Folders are under ``build/handoff``. The figures are from the release build
of commit ``8d894a4`` (run R1) with the hand-off scripts of commit
``686eb58``, whose slice Liberty is corrected as section 3 says. The build of
``820d806``, whose layouts are the same, gave the same tables and the same
H2 figures. The
table gives the worst port of each interface and direction in flat timing, in
ps. A positive difference is slack that the Liberty shows and flat timing does
not.

.. table::

   ======================  =========  ========  ========  ==========
   Path                    Check      Liberty   Flat      Difference
   ======================  =========  ========  ========  ==========
   se_exp1_valid[0] in     setup SS   685.2     682.9     +2.4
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
2.8 ps of setup slack (``se_exp0_data[450]``) and 6.4 ps of hold slack
(``pa_pos_slot[38]``) that flat timing does not, and the top's routed hold
margin of 8 ps covers the latter. Its largest error is 13.8 ps pessimistic,
at setup on ``pa_pos_slot[38]``. Its checks carry the derates and its
clock-to-output arcs do not, so it must be read with the constraints'
``-cell_delay`` derates, which reach only the arcs. Without them its outputs
showed 38.7 to 42.1 ps too much setup slack at SS (on the build before the
grid change of run G1).

3. B0, and the slice's Liberty
==============================

With the slice views as the flow writes them, B0's Liberty showed up to
53.6 ps more setup slack than flat timing at the shader engines' export valid
inputs (``se_exp1_valid[3]``: 790.8 against 737.2 ps), and A0's 5.4 ps at
``se_exp0_valid[4]``. Run H2 (``make handoff-view-arcs``) found the cause in
the slice's view. The view writer does not time through the ``CON`` to ``SN``
arc of the full and half adders (``FAx1``, ``HAxp5``), whose sum output is
built from their own carry output, so every path through one is left out of
the model. With those arcs disabled in the session (``set_disable_timing
-from CON -to SN`` on all 29 adders of the slice), the session's margins
equal the written view's to 0.01 ps on all 718 setup and 718 hold arcs of
both revisions. ECO 2 loads the carry output of the adder ``_24933_`` with
the new gate ``eco2_3``, which made the path through that arc the slowest,
while in A0 the direct arc from ``A`` to ``SN`` was nearly as slow. Hold arcs
and outputs are not affected.

H2 compares each input arc of the flow's slice views at zero slews with the
margin that a session on the same database, SPEF and constraints gives, and
fails beyond 5 ps. The table gives the largest error of each view as setup
margin that the view leaves out.

.. table::

   ========  ======  =============================  ========  ========
   Revision  Corner  Worst arc                      Error     Verdict
   ========  ======  =============================  ========  ========
   A0        SS      se_exp0_valid fall, setup      3.10 ps   pass
   A0        FF      se_exp0_valid fall, setup      1.24 ps   pass
   B0        SS      se_exp1_valid fall, setup      51.12 ps  fail
   B0        FF      se_exp1_valid fall, setup      21.70 ps  fail
   ========  ======  =============================  ========  ========

In B0 at SS the four export valid arcs are off by 51.1, 26.5 (``se_exp1_valid``
fall and rise), 24.4 and 10.4 ps (``se_exp0_valid``). The hand-off therefore
does not copy the slice's Liberty. For each corner it times the same margins
in a session, moves each input arc's table by its difference (4 arcs at SS and
3 or 4 at TT and FF), reads the file back and judges it to 0.05 ps, and writes
the top's views from the corrected files. The correction stops if more than
16 arcs would move by over 1 ps, as it did on A0's SS view against FF margins
(1,393 arcs). The table above was taken with the corrected files, and B0 now
gives A0's differences within 0.1 ps on every row.

The flow's own views are left as they are, since the frozen A0 top was built
on them and both tops were signed off with them. The sign-off command's
timing of the B0 top is therefore up to 51 ps too kind on the paths into
``se_exp*_valid``. Those paths have over 700 ps of slack, and flat timing of
B0 (run C4) times through the slice's netlist, so closure does not rest on
the error.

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
during the run. The view check failed on an unparsed line of margins and on
A0's SS view against FF margins, and its correction stopped on the latter.
