======================================================
K9: the 1 GHz grade's top, clock tree and port buffers
======================================================

1. Question
===========

The grade's top missed setup in its last build K8 (run record K1 to K8,
section 9): -0.024 ns in the flow's report and -26.2 ps in a partial sign-off
run, with 6,534 hold buffers where K6 had 447, and with ``pd_gol_ready``
meeting logic without its port buffer, which setup repair had taken out. Its
worst paths were port paths into the slices and scan outputs (finding B3),
and its clock tree put about 817 ps of insertion before the band's registers
at SS, so that the 5% derate on each side of a port path, whose budget counts
from the band's mean, cost about 80 ps. This record gives the builds that
closed the top in the flow and in partial sign-off runs, and the choice of
K9g.

2. Runs
=======

Every build ran ``make grade-top-gds`` on the grade's K8 slice (rebuilt at
commit ``d80dcd0``, +63.5 ps setup and +9.9 ps hold in the flow, as in K8)
with the flow at 4 threads, each in a worktree of ``d80dcd0`` with the
grade's top stages changed as the table says. The builds share three
changes: the tree options of section 3 (``flow/export_unit_1ghz/cts.tcl``),
port buffers held against setup repair as the table says
(``flow/export_unit_1ghz/strips.tcl``), and from K9d on, the scan-enable slew
repair of section 5 (``flow/export_unit_1ghz/route.tcl``). K9g is the
grade's top at commit ``bcd3a2f``. Slack is the flow's final report on
extracted wires (setup at SS, hold at FF), cells are placed standard cells
without fill and taps, and hold buffers are counted by
``flow/hold_buffers.py`` on the routed netlist. The band mean is the mean
clock arrival at the band's registers in the route stage's balance report.

.. table::

   ====  ==========================  ==========  ==========  ========  ======  ===========  ==========
   Run   Port buffers held           Setup (ns)  Hold (ns)   Cells     Hold    Band mean    Grant loop
                                                                       bufs.   SS, FF (ps)  (ps)
   ====  ==========================  ==========  ==========  ========  ======  ===========  ==========
   K8    none, timing-driven tree    -0.024      +0.001      26,339    6,534   817 (late),  239
                                                                               -
   K9a   all                         -0.006      +0.009      20,828    832     591, 324     254.3
   K9e   all, outputs BUFx4          -0.028      +0.008      22,882    2,945   567, 309     249.5
   K9c   inputs                      +0.011      +0.008      20,501    407     642, 357     269.6
   K9d   inputs, slew repair         +0.011      +0.008      20,502    407     642, 357     269.6
   K9f   K9d, tree without full      +0.005      +0.008      20,823    607     590, 321     280.5
         load
   K9g   all but the scan outputs,   +0.011      +0.008      20,972    999     601, 331     271.0
         slew repair
   ====  ==========================  ==========  ==========  ========  ======  ===========  ==========

K8's figures are those of run record K1 to K8 and the README (its band
figure is the late mean at SS from its worst path's report). The letter b belongs to a build
that was stopped in its route stage and is not reported. The partial
sign-off runs (``signoff run signoff/export_unit_1ghz.toml --only ...``, on
each build's layouts) read:

.. table::

   ====  ========================  ==========  ==========  ===========================================
   Run   Checks                    Setup (ns)  Hold (ns)   Result
   ====  ========================  ==========  ==========  ===========================================
   K9c   slack, electrical         pass        pass        electrical fails: 9 pins over the slew limit
                                                           on one scan-enable net at SS (section 5)
   K9d   slack, electrical         +0.0215     +0.0044     both pass
   K9g   slack, electrical         +0.0119     +0.0090     both pass
   ====  ========================  ==========  ==========  ===========================================

The K9c run also asked for the clocks, power and IR checks. Power and IR
could not run, since they read the grade slice's whole-run report, which
this machine did not hold at the time (error, not a pass), and the clocks
check was stopped unfinished after 40 minutes to free the cores for the
release run; K9c's slack line gave no figures because the run did not end.

3. Clock tree
=============

``make grade-top-cts-trials`` builds the top's tree on the committed
placement with four sets of options, each named in the table below, and
reports the added cells and the clock
arrival at the band's 3,554 registers, before any slice balance, on the
placement's estimated wires. It was run on two placements: K9c's (only input
port buffers held) and K9g's (the committed one).

.. table::

   =========  ===================================  =====  ===========  =====  ===========
   Trial      Tree                                 K9c    K9c band     K9g    K9g band
                                                   cells  SS, FF (ps)  cells  SS, FF (ps)
   =========  ===================================  =====  ===========  =====  ===========
   timing     timing-driven, skew at most 25 ps    403    761, 440     257    762, 435
              (K8's)
   wide_skew  timing-driven, skew at most 160 ps   307    866, 488     293    812, 454
   untimed    without timing, skew at most 25 ps   327    706, 399     217    759, 418
   full_load  as untimed, each buffer loaded       223    759, 439     208    704, 400
              to its full rating
   =========  ===================================  =====  ===========  =====  ===========

A wider skew bound gives more insertion, not less. The insertion of the wide
bound and of both trees built without timing moves by about 50 ps between
two placements that differ only in which port buffers setup repair may
touch, so the trials rank the options only roughly. The full load gives the
fewest cells on both placements and the least insertion on the committed
one; whole builds with and without it (K9d, K9f) ended at +10.9 and +4.9 ps.
The grade takes it.

The tree alone does not explain K8's miss: K9a, with this tree, still missed
by 5.5 ps, and K9e by 27.6 ps. What changed most from K8 is the hold
padding, 6,534 buffers in K8 against 407 to 2,945 in the K9 builds. Its
swing between builds that differ only in the tree or in which port buffers
are held was not traced to a cause.

4. Port buffers
===============

The plan puts a buffer for each top port in the edge strips. Setup repair may
take out or replace a buffer on a critical path, and in K8 it took out
``pd_gol_ready``'s, which the sign-off command's electrical check fails.

- **K9a** held every port buffer and the scan enable's. The worst paths were
  then scan outputs from the slices on the half-period scan budget:
  ``scan_out[3]`` from slice 1 at -5.5 ps (the slice's clock-to-output arc
  582.0 ps, two repair buffers 67.3 ps, the held BUFx2 50.5 ps), then
  ``scan_out[1]`` at +1.1 ps and ``scan_out[13]`` at +1.5 ps.
- **K9e** made the held output buffers BUFx4. On the same kind of path the
  BUFx4 took 55.0 ps at 5 fF (``scan_out[13]``, -27.6 ps), slower than the
  BUFx2, and hold repair added 2,945 buffers.
- **K9c** and **K9d** held only the input ports' buffers. Setup then passed,
  but repair took out or replaced the strip buffers of 61 of the 2,412
  output ports (in K9d), among them ``pd_gol_*`` outputs; ``rebuffer7174``,
  which now drives ``pd_gol_vtx_count[8]``, stands 48 um from its pin.
- **K9g** holds every port buffer but those of the 16 scan outputs that
  ``buffer_ports`` made. Its worst setup path is ``scan_out[13]`` at
  +10.6 ps, then ``se_exp0_kind[0]`` into slice 3 at +13.7 ps and
  ``scan_out[7]`` at +14.1 ps. Of the 2,412 output ports, 2,394 are driven
  by a buffer in the strips (``scan_out[16]`` and ``scan_out[17]`` by those
  of the scan stitching); ``scan_out[0]`` to ``scan_out[15]`` are driven by
  repair's buffers (BUFx2 to BUFx12f), and ``ahb_hreadyout`` and
  ``ahb_hresp`` by buffers of the synthesized netlist that ``buffer_ports``
  leaves as they are. Every input port that has a load keeps its strip
  buffer, 88 of them behind a hold buffer that hold repair put at the port.

So the grade's top departs from the plan on 18 output ports, each still
driven by a buffer, which the electrical check requires. The same count on
the A0 and B0 tops of a clean build of ``6a0270e`` finds 57: the
same 18, and 39 outputs of the grant-order list's head and ``pd_rel_ready``,
whose strip buffers repair took out or replaced.

5. Scan-enable slew
===================

The K9c partial run failed the electrical check at SS in both modes: the net
behind ``rebuffer5240`` reached 340 ps at slice 5's ``scan_en`` (at most
285.6 ps in the slice's Liberty) and at six grant-sequencer flops' SE pins
(at most 320 ps), and the net before it 349 ps. Both modes hold ``scan_en``
by case analysis, and on a constant net the flow's timer takes the driver's
slew as 0, so no repair of the flow saw this tree; the grade's slice has had
the same fix since K8. The grade top's route stage now extracts the routed
top, lifts the case analysis on ``scan_en``, runs ``repair_design`` on the
real wires, legalizes the cells it adds or resizes with every other cell
held, and routes only their nets. In K9d it read 330 ps at the same pin,
resized one cell and added one buffer, routed 3 nets again, and left no
slew violation; setup and hold did not move. In K9g it found nothing to
repair, and the partial run's electrical check passed.

6. Hold buffers (B4)
====================

.. table::

   =======================  ======  ======  ======  ======  ======
   Load of the chain        K9a     K9c     K9e     K9f     K9g
   =======================  ======  ======  ======  ======  ======
   flop scan input          780     253     932     351     531
   flop data input          20      12      22      16      22
   other logic              32      132     1,991   240     446
   output port              -       10      -       -       -
   all                      832     407     2,945   607     999
   =======================  ======  ======  ======  ======  ======

No K9 build pads a slice input pin,
where K8 padded 2,889 and the 850 MHz top 2,530. Of K9g's 999, 531 sit at
scan inputs of the top's own chains, whose stitching the grade keeps from
the 850 MHz top; they are 4.8% of its 20,972 cells, against 14.8% (3,413 of
23,099) in A0's top (release 1.0's build).

7. Worst paths (B3)
===================

- **K8** (run record K1 to K8, section 9): ``se_exp0_kind[6]`` into slice 3,
  -23.5 ps, 65 ps in a hold buffer and the port buffer.
- **K9g**, flow's report: ``scan_out[13]`` from slice 6, +10.6 ps, on the
  half-period scan budget; the first port path into a slice,
  ``se_exp0_kind[0]`` into slice 3, +13.7 ps. In the partial sign-off run the
  worst setup slack was +11.9 ps.

In K9g the feed-through port paths into the slices keep at least 13.7 ps in
the flow's report, where K8's missed by 23.5 ps.

8. Decision
===========

The grade's top is K9g, at commit ``bcd3a2f``; its whole runs are part of
release 1.1 (run record R2), where its flow figures came out as K9g's.
