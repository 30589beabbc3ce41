=================================================
K1 to K8: the 1 GHz grade from RTL to GDS
=================================================

1. Question
===========

The 1 GHz grade implements B0's RTL afresh at a 1.0 ns core clock, with the
same outlines and pin order as A0 and B0. Two findings of the review of
release 1.0 bear on it: the top's margin at 850 MHz is set by feed-through
port paths whose hold buffers cost 84 ps at SS (B3), and hold buffers are a
fifth of the slice (B4). This record gives the grade's first build on the
850 MHz scripts (K1), the cause of its hold buffers and the slice stages that
answer it (K2), the pins taken back to A0's places (K3), the top's closure
(K3 to K6), the slew of the slice's scan-enable tree (K7, K8), and the
worst paths and hold-buffer counts of each. The grade keeps K8.

2. Runs
=======

All runs used the grade's constraints (the grade's budgets, Integration notes,
section 11) and B0's RTL, with the flow at 4 threads. K1 and K2 are builds of
commit ``141806e``, K3 to K8 the steps of sections 5 to 9. K1
ran the 850 MHz slice and top stages unchanged; it was built again at that
commit into a separate folder with ``make grade-top-def GRADE_SLICE=... 
GRADE_TOP=... GRADE_SETTINGS=`` and gave the same slack to 0.1 ps as its first
build. K2 is ``make grade-top-def`` at ``141806e``. Slack is the flow's own
report on extracted wires (setup at SS, hold at FF); the sign-off rows are
partial runs of the sign-off command (``--only slack,power,ir``) on K2's
layouts.

.. table::

   ====  ======  =========  ==========  ==========  ========  ======  ============
   Run   Level   Stage      Setup (ns)  Hold (ns)   Cells     Hold    Hold share
                                                              bufs.
   ====  ======  =========  ==========  ==========  ========  ======  ============
   K1    slice   tree       +0.051      +0.010      -         -       -
   K1    slice   glob. rt.  +0.099      +0.011      -         -       -
   K1    slice   routed     +0.099      +0.008      23,181    4,665   20.1%
   K1    top     repair     -0.015      -0.001      -         -       -
   K1    top     glob. rt.  -0.008      +0.003      -         -       -
   K1    top     routed     +0.002      +0.007      22,968    3,117   13.6%
   K2    slice   tree       +0.024      +0.010      -         -       -
   K2    slice   glob. rt.  +0.071      +0.013      -         -       -
   K2    slice   routed     +0.086      +0.013      20,691    2,243   10.8%
   K2    slice   sign-off   +0.090      +0.012      20,691    2,243   10.8%
   K2    top     repair     +0.029      +0.003      -         -       -
   K2    top     glob. rt.  +0.045      +0.002      -         -       -
   K2    top     routed     +0.050      +0.010      20,246    362     1.8%
   K2    top     sign-off   +0.055      +0.010      20,246    362     1.8%
   K3    slice   tree       +0.027      +0.010      -         -       -
   K3    slice   glob. rt.  +0.089      +0.014      -         -       -
   K3    slice   routed     +0.102      +0.010      20,846    2,331   11.2%
   K6    top     repair     +0.010      +0.002      -         -       -
   K6    top     glob. rt.  +0.030      +0.003      -         -       -
   K6    top     routed     +0.028      +0.008      20,273    447     2.2%
   K7    slice   tree       +0.050      +0.010      -         -       -
   K7    slice   glob. rt.  +0.077      +0.012      -         -       -
   K7    slice   routed     +0.064      +0.010      21,564    2,370   11.0%
   K7    top     repair     -0.015      +0.002      -         -       -
   K7    top     glob. rt.  +0.005      +0.002      -         -       -
   K7    top     routed     +0.015      +0.008      20,512    738     3.6%
   K8    slice   routed     +0.064      +0.010      21,565    2,370   11.0%
   K8    top     routed     -0.024      +0.001      26,339    6,534   24.8%
   ====  ======  =========  ==========  ==========  ========  ======  ============

Cells are placed standard cells without fill and taps, from
``flow/hold_buffers.py`` on the routed netlist. At 850 MHz the same count
gives 4,605 hold buffers among the slice's 23,186 cells and 3,413 among the
top's 23,099 (release 1.0's build of ``8d894a4``).

3. Hold buffers by what they pad (B4)
=====================================

The count follows each chain of hold buffers to the load of its last net.

.. table::

   =======================  ===========  ===========  ===========  ==========  ==========  ==========
   Load of the chain        Slice 850    Slice K1     Slice K2     Top 850     Top K1      Top K2
   =======================  ===========  ===========  ===========  ==========  ==========  ==========
   flop scan input          2,001        1,945        181          458         374         309
   flop data input          997          1,035        732          22          200         26
   other logic              1,491        1,617        1,159        403         637         3
   output port              106          63           167          -           1,127       -
   slice input pin          -            -            -            2,530       754         24
   other                    10           5            4            -           25          -
   all                      4,605        4,665        2,243        3,413       3,117       362
   =======================  ===========  ===========  ===========  ==========  ==========  ==========

Causes, read from a timing session on K1's slice after the tree and before
repair:

- **Scan inputs.** The chains are stitched by location before the tree is
  built, so neighbouring flops often hang on different leaves. The worst pair
  was clocked 28.6 ps apart at FF, and 549 of the 5,530 scan inputs then
  held less than the repair's 10 ps margin. With one padding cell each, and
  more after routing, that made 1,945 buffers.
- **Data inputs and logic.** Port paths into the slice are padded to the
  -15 ps minimum budget, and the only cells hold repair may use are
  buffers, since the platform's dont-use list bars every ``*xp*`` cell and the
  kit's delay cells with them. A chain averaged two to three BUFx2.
- **The top's port paths.** In K1 the top padded 754 slice input pins and
  1,127 output ports, most of them the ``pa_*_rdata`` outputs, because the
  slice's own padding left its Liberty's hold arcs above what the top's port
  buffer delivers.

K2 makes two changes in the grade's slice stages alone (``flow/export_slice_1ghz``):

- After the tree, ``restitch_by_leaf`` orders each chain's inner flops leaf by
  leaf (515 leaves), keeping each chain's flops, its first and last flop and
  its ports. Nearly every link then joins two flops on one leaf net. Scan-input
  hold buffers fell from 1,945 to 181.
- The HB1 to HB4 delay cells are freed for hold repair. One delay cell takes
  the place of a chain of buffers.

The top's own stages are the same in K1 and K2, yet its hold buffers fell from
3,117 to 362. That fall was not traced in full. It does not come from the
slice asking less hold at its pins: the hold arcs of K2's FF Liberty are
higher, a mean of 89.7 ps on the ``se_`` inputs against 84.0 ps in K1. What
changed at the top is its tree, built against the new slice's clock arcs:
the band's register mean fell from 696.7 to 587.0 ps at SS and from 386.7 to
317.8 ps at FF, and the slices' registers moved from -4 to +3 ps of the band
at FF to +8 to +12 ps (the flow's balance report on extracted wires). Less
insertion leaves less on-chip variation on the port paths, whose input and
output delays count from the band's mean, and slices clocked a little later
hold their outputs longer at the ``pa_`` ports. The flat timing run of the
grade (C7) judges the result.

The slice's cells fell from 23,181 to 20,691 and the top's from 22,968 to
20,246. The top's scan stitching is unchanged, and its 309 scan-input hold
buffers are left as they are.

4. Worst paths (B3)
===================

At 850 MHz the A0 top's worst setup path is ``se_req_valid[2]`` into slice 2,
+10.3 ps in sign-off (R1b), through the port buffer and two hold buffers that
take 120 ps at SS.

- **K1, top, flow's final timing:** the same path, +2.4 ps. The port buffer
  takes 23.9 ps and the two hold buffers 26.5 and 35.9 ps; the slice's view
  asks for the input 119.5 ps before its clock pin. The next paths were
  ``se_req_valid`` of slices 6 and 1 (+8.2 and +8.4 ps) and ``pd_gol_ready``
  into the grant-order list heads (+17.3 ps at ``head[4]``).
- **K2, top, sign-off (partial run):** +54.6 ps, on ``scan_in[14]`` into slice
  7's ``scan_in[0]`` (half-period scan budget, port buffer 25.6 ps). The worst
  shader-engine path is ``se_exp1_valid[2]`` into slice 2 at +57.2 ps, with
  only its port buffer (43.7 ps) and no hold buffer. In the flow's report the
  grant-order list heads from ``pd_gol_ready`` follow at +58.6 ps.
- **K1, slice:** ``se_req_valid`` through three full adders' carry chain to
  ``req_ready``, +99.2 ps. **K2, slice, sign-off:** +89.8 ps.

So in K2 the feed-through port paths no longer set the top's margin. K2's
pins were not A0's, though (section 5), and in K8 such paths set the margin
again (section 9), so B3 stays open for the grade's top.

5. Pins (K3)
============

K2's floorplans placed the pins by the tool from the B0 netlist, and a
partial sign-off run with A0's final DEFs as the frozen start found 653 of the
slice's 681 signal pins and 4,899 of the top's ports moved. From K3 on, both
grade floorplans place every pin from the committed pin orders of A0
(``doc/export_slice_pins.csv``, ``doc/export_unit_pins.csv``), and the
grade's configurations freeze ports, pins, pin order and outline against
A0's DEFs. The slice's frozen check then passed with 4 of 4 items (partial
run at ``2ba1131``'s inputs). With the pins moved, the chains were stitched
again over 568 leaves, and the slice came out at +101.8 ps setup and +9.5 ps
hold in the flow, with 20,846 cells of which 2,331 pad hold (193 at scan
inputs). The slice is unchanged from K3 to K6.

6. The top's closure (K3 to K6)
===============================

Each row is a build of the grade's top on the K3 slice, in the flow's report
on extracted wires.

.. table::

   =====  ====================================================  ==========  ==========  =============================
   Run    Change                                                Setup (ns)  Hold (ns)   Worst path
   =====  ====================================================  ==========  ==========  =============================
   K3a    A0's pins, the flow's slice views                     +0.014      +0.008      ``pd_gol_ready`` to the
                                                                                        grant-order list's head
   K3b    the hand-off's corrected slice Liberty from the       +0.000      +0.008      the same
          tree on (placement kept from K3a)
   K3c    setup margins of repair 30 and 15 ps, not 10 and 5    +0.005      +0.008      the same
   K3d    K3c with one BUFx2 of useful skew on the head's       +0.011      +0.000      hold at SS on the same path
          three leaf nets                                                               (rejected)
   K3e    K3c with placement on the corrected Liberty too       -0.044      +0.008      the same path, through the
                                                                                        read pointer's adder
   K4     K3e with the read pointer's increment registered      +0.004      +0.008      the same path, through an
          (an RTL patch)                                                                AND chain before the select
   K5     K4 with synthesis reading ``pd_gol_ready`` 100 ps     +0.036      +0.008      ``pd_rel_*`` to release
          late                                                                          counters
   K6     K5 without the RTL patch, and a balance by corner     +0.028      +0.008      ``pd_rel_engine[0]`` to
          before the route stage's check                                                ``release_hit[0]``
   =====  ====================================================  ==========  ==========  =============================

What each run showed:

- **K3a to K3c.** The distributor's ready meets the 502 ps east budget and
  then the pop select of the grant-order list's 38 output bits. The budget
  counts from the band's mean clock arrival at SS (late, 803.9 ps in K3a's
  report), and the head register captures on its early arrival (677.9 ps), so
  about 126 ps of the period go to on-chip variation on the tree and to skew
  before any logic. A wider repair margin bought 5 ps.
- **K3b** showed that the place stage's stamp does not hash the slice Liberty
  it times with, so K3b and K3c kept K3a's placement. The grade's stamps now
  hash the corrected Liberty (``TOP_COMMON`` of the grade), and K3e placed on
  it; the same path then missed by 44 ps. A0 keeps its stamp as it is, since
  its layout is frozen.
- **K3d.** A buffer on the head's leaf nets delayed its clock by 37 ps at SS.
  Setup gained 6 ps, but the same path's hold at SS, where the input's
  minimum delay is 0, fell to +0.1 ps, so the skew was taken out again.
- **K4.** A timing-only RTL patch held ``read_ptr + 1`` in a register, so that
  no adder lay between the pop and the entry select. The slack stayed at
  +4 ps: synthesis then put the ready at the head of a chain of four AND
  gates. Synthesis times ideal clocks and so saw 440 ps for a path that the
  layout leaves about 330 ps.
- **K5.** Synthesis reads the grade's functional constraints with
  ``pd_gol_ready`` 100 ps later (``constraints/export_unit_1ghz_synth.sdc``);
  the layout and sign-off read the functional constraints alone. The ready
  then came last in the select, and the path left the top ten.
- **K6.** Without the RTL patch the top reached +29.9 ps at global route, so
  the patch is not needed and the grade closes on B0's RTL. The route stage
  then stopped on its own check with slice 7 at -30.8 ps from the band at SS
  (+3.2 ps at FF): the balance rounds even out the mean of the two corners.
  The grade's route stage now gives a slice that is more than 25 ps early at
  any corner, and at most 5 ps late at every corner, one more delay buffer,
  routes it and repairs hold again (slice 7 in K6). K6 ended at +27.9 ps
  setup and +8.1 ps hold, with 263.9 ps of grant-loop slack, and has 447 hold
  buffers among 20,273 cells (277 at scan inputs, 70 at slice input pins).

In K6 the worst setup paths at SS are ``pd_rel_engine[0]`` into the release
counters (+27.9 ps), ``scan_in`` into slice 3 (+35.0 ps) and ``se_exp0_kind[0]``
into slice 0 (+35.7 ps); ``pd_gol_ready`` is no longer among the top ten.

7. Slew (K7, K8)
================

The grade's first whole run of the slice on K6's slice (S13a) failed one
check: at SS, 53 scan-enable pins behind one BUFx3 had a slew of 339 ps
against the Liberty's 320 ps, on extracted wires, where repair on estimated
wires had met the limit. The grade's slice stages now aim 10% under it
(``set_max_transition 290`` in its ``setup.tcl``, from the placement on).
That changes every stage of the slice, and so the top's too, which was built
again with nothing else changed (K7):

- Slice: +63.5 ps setup and +9.9 ps hold in the flow; 21,564 cells, of which
  2,370 pad hold (114 at scan inputs, over 559 leaves).
- Top: +14.8 ps setup and +8.0 ps hold, 290.0 ps of grant-loop slack; 20,512
  cells, 738 of them hold buffers (366 at slice input pins). The worst setup
  paths are ``scan_out[13]`` and ``scan_out[3]`` from slices 6 and 1 on the
  half-period scan budget (+14.8 and +21.0 ps), then ``se_exp0_kind[0]``
  into slice 1 (+32.6 ps) and the grant-order list's head (+33.4 ps). The
  slice-balance round by corner of K6 was not needed.

The second whole run of the slice (S13b), on K7, failed the same check on
two pins of one scan-enable net behind a BUFx3: 350 and 336 ps. On the same
parasitics, which match the sign-off command's to within 5% in capacitance
and resistance, the flow read 165 ps. Both modes hold ``scan_en`` by case
analysis, and on a constant net the flow's timer gives the driver no output
slew, so no repair of the flow ever saw the scan-enable tree; a session that
lifts the case analysis reads 360 ps. K8 adds a stage after detailed routing
in the grade's slice (``flow/export_slice_1ghz/route.tcl``): the routed slice
is extracted, the case analysis on ``scan_en`` is lifted, design repair,
taking the nets of ports held by case analysis too, works on the real wires,
the cells it adds or resizes are
legalized with every other cell held in place, and only their nets are
routed again. In K8 it found 16 pins over 290 ps, resized one cell, added one
buffer and routed 3 nets again, with no router or antenna violation and no
slew over 290 ps after it; the slice's slack is unchanged (+63.5 ps setup,
+9.9 ps hold).

8. Grant loop
=============

The flow's report of the top gives the grant loop 198.0 ps of setup slack at
SS in K1, 270.4 ps in K2, 263.9 ps in K6 and 290.0 ps in K7, against 0 for the grade (one
cycle, no bubble). Flat timing of the grade (run C7) is the judged figure.

9. The top after K8's slice
===========================

The K8 slice changed one buffer and one cell size on a scan-enable net, and
so its Liberty and clock view; every stage of the top ran again on them,
with nothing else changed. The top came out quite unlike K7's:

.. table::

   ======  ==========  ==========  ========  =======  ===============================
   Run     Setup (ns)  Hold (ns)   Cells     Hold     Worst setup path
                                             bufs.
   ======  ==========  ==========  ========  =======  ===============================
   K6      +0.028      +0.008      20,273    447      ``pd_rel_engine[0]``, release
                                                      counters
   K7      +0.015      +0.008      20,512    738      ``scan_out[13]`` from slice 6
   K8      -0.024      +0.001      26,339    6,534    ``se_exp0_kind[6]`` into slice 3
                                                      through a hold buffer
   ======  ==========  ==========  ========  =======  ===============================

In K8 hold repair padded 2,889 slice input pins and 1,363 output ports, and
the route stage's corner balance delayed slice 0 (-28.7 ps at one corner).
The worst path is B3's class again: ``se_exp0_kind[6]`` into slice 3 spends
65 ps in a hold buffer and the port buffer, and the slice's clock pin sits
392 ps before the band's late mean at SS (816.7 against 424.9 ps), of which
the slice's own tree brings back about 254 ps. The top's tree has about
800 ps of insertion at SS, so the 5% derate on each side costs about 80 ps on
every port path, whose budget counts from the band's mean. How far the hold
padding swings between builds (447 to 6,534 buffers) was not traced.

A partial sign-off run of the K8 top (``--only slack,electrical,power,ir``,
on S13c's slice report) read setup -26.2 ps at SS (67 endpoints, -305.8 ps
in all) and hold +2.5 ps, and failed one electrical item: ``pd_gol_ready``
meets logic with no port buffer, which repair had taken out on that path.
Power at the workload was 422.0 mW, and the static drop 1.81% on VDD and
1.88% on VSS against the grade's 2.2% (summed with the slice, 2.12% and
2.17% against 3%).

The grade's top is therefore not closed: three of its builds met timing in
the flow (K5, K6, K7; K6 read +32.5 ps in a partial sign-off run), and the
last did not. A top that holds its margin needs less insertion delay or a
port budget that allows for the derate on it, and its hold padding must be
understood first.

10. Decision
============

The grade keeps K8's slice, built by ``make grade-gds`` at commit
``453561f``, and judged in run S13c. The top is open; no whole run of it was
made here (run record S13); it was closed later (run records K9 and R2).
