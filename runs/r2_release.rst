=====================
R2: release 1.1
=====================

1. Run
======

Release 1.1 was made from a clean checkout of commit ``14b4b46`` into an
empty ``build/``. One command built A0, B0 and the 1 GHz grade to GDS, ran
the sign-off command on all six levels with the release bars where the record
allowed, and ran the own checks of each. The release bars of the grade's top
followed on the same build:

.. code-block:: text

   make -j 2 signoff SIGNOFF_STREAMS=2 SIGNOFF_JOBS=7 \
       RELEASE="export_slice export_unit export_slice_b0 export_unit_b0 export_slice_1ghz" \
       RECORD=export_unit_1ghz
   signoff run signoff/export_unit_1ghz.toml --release -j 7 \
       --out build/signoff/export_unit_1ghz_release

The flow kept its pinned 4 threads. The whole runs went two side by side,
each on 7 of the machine's 15 cores, each top after its slice. Every level
but the grade's top had recorded figures (runs R1 and S13c), so its whole
run in ``make signoff`` was its release run. The grade's top had none: its
whole run recorded its figures (R2f), and its release run (R2g) was started
by hand as soon as R2f had ended, beside the B0 top's run, on the record
that R2f had written.

A first attempt at this release, from commit ``6a0270e`` with three whole
runs side by side on 5 cores each, passed the three slices but not the
tops: three top runs at once took more than the machine's 47 GB (each
top's run holds 10 to 13 GB), so two were stopped, and the machine was
then shut down with the rest still running. ``make signoff`` now lists the
grade's levels first and the Makefile says that two streams are the most
for such a machine. Commit ``14b4b46`` differs from ``6a0270e`` in that, in
run records, and in the name of one clock-tree trial (run record K9); no
layout script or constraint changed.

.. table::

   ======  ====================  =========================  ===============  ==========
   Run     Level                 Flags                      Time (UTC)       Minutes
   ======  ====================  =========================  ===============  ==========
   -       flow, all six levels  to GDS, THREADS 4          13:44 to 13:52   8
   R2a     A0 slice              ``--release``              13:52 to 14:09   17
   R2e     grade slice           ``--release``              13:52 to 14:09   17
   R2b     A0 top                ``--release``              14:09 to 15:15   66
   R2c     B0 slice              ``--release``              14:09 to 14:29   20
   R2f     grade top             ``--record``               14:29 to 15:36   67
   R2d     B0 top                ``--release``              15:15 to 16:21   66
   R2g     grade top             ``--release``, by hand     15:39 to 16:45   65
   C8      own checks, A0        ``make checks``            16:21 to 16:38   17 for all
   C9      own checks, B0        ``make checks``            in turn          three
   C7      own checks, grade     ``make grade-checks``
   ======  ====================  =========================  ===============  ==========

``make signoff`` ended with status 0 after 174 minutes (13:44 to 16:38).
The hand-off views of all three were built from the same build by ``make
handoff`` (16:25 to 16:27), beside the own checks.

2. Verdicts
===========

.. code-block:: text

   R2a  SIGNOFF PASS export_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   R2b  SIGNOFF PASS export_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   R2c  SIGNOFF PASS export_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   R2d  SIGNOFF PASS export_unit_b0: 31 passed; not applicable: antenna, rebuilt, faults
   R2e  SIGNOFF PASS export_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   R2f  SIGNOFF PASS export_unit_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   R2g  SIGNOFF PASS export_unit_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   C8   checks: PASS
   C9   checks: PASS, supply wiring: PASS
   C7   checks: PASS

Each release report (R2a to R2e, R2g) holds ``"release": true`` and an
empty list of checks not run. The record check passed 19 to 21 items at each
of R2a to R2e and R2g, so every main figure lay within 2% of the record, and
R2g read the same figures as R2f. R2f wrote
the grade top's 18 figures to the record (``runs/signoff.csv``, committed
with this record), as its record line says:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared

3. Figures
==========

A0 and B0 came out with release 1.0's figures (run R1), and the grade's
slice with S13c's. The grade's top came out with K9g's figures in the flow's
own report: setup +10.6 ps (``scan_out[13]``), the band's register mean
600.7 ps at SS and 331.0 ps at FF, 20,972 cells and 999 hold buffers (run
record K9). The figures of each whole run are these:

.. table::

   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ==========
   Figure                  A0 slice     A0 top       B0 slice     B0 top       grade slice  grade top    Limit
   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ==========
   run                     R2a          R2b          R2c          R2d          R2e          R2f
   period                  1.176 ns     1.176 ns     1.176 ns     1.176 ns     1.0 ns       1.0 ns
   setup at SS             +0.138 ns    +0.010 ns    +0.138 ns    +0.010 ns    +0.072 ns    +0.012 ns    0
   hold at FF              +0.006 ns    +0.007 ns    +0.006 ns    +0.007 ns    +0.012 ns    +0.009 ns    0
   IR drop, VDD            0.51%        1.55%        0.51%        1.55%        0.30%        1.81%        see C7 to C9
   IR drop, VSS            0.30%        1.98%        0.30%        1.98%        0.29%        1.88%
   power, workload at TT   43.9 mW      360.0 mW     43.9 mW      360.0 mW     51.5 mW      418.2 mW
   placed cells            23,180       23,091       23,174       23,191       21,559       20,964
   wire length             407,956 um   397,733 um   407,984 um   398,669 um   437,435 um   260,884 um
   mutants, all            100%         93%          100%         93%          100%         93%          85%
   cells added, ECO        -            -            4            104          -            -            300
   cells moved, ECO        -            -            0            0            -            -            231, 227
   DRC markers judged      0            0            0            0            0            0            0
   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ==========

The IR limits are 1% for the slice and 2% for the top in A0 and B0, and
0.8% and 2.2% in the grade. These lines are from R2f's report of the
grade's top:

.. code-block:: text

   setup/func/SS   0.011869 ns (at least 0), se_exp0_kind[6] to u_slice3/se_exp0_kind[0]
   hold/func/FF    0.008956 ns (at least 0), ahb_hwdata[14] to u_registers.ahb_hrdata[14]$_SDFFE_PP0P_/D
   drop/VDD        1.8094 % (at most 2.2), 12.7 mV at u_slice7 (139.104, 865.752)
   drop/VSS        1.8763 % (at most 2.2), 13.1 mV at u_slice7 (139.104, 866.136)
   port_buffers    0 ports meet logic with no buffer or pad between
   frozen          ports, pins, pin_order, outline: 0 changes each

and these from R2d's report of the B0 top, whose frozen table now keeps
placement and the grid's layers (finding B1):

.. code-block:: text

   setup/func/SS   0.010443 ns (at least 0), se_req_valid[2] to u_slice2/se_req_valid
   frozen          ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   frozen          layer/M8, layer/V8, layer/M9: 0 changes each

The own checks read the same layouts and the runs' reports:

.. table::

   ===========================  ==================  ==================  ==================  ========
   Figure                       A0 (C8)             B0 (C9)             grade (C7)          Limit
   ===========================  ==================  ==================  ==================  ========
   flat setup at SS             +16.6 ps            +20.3 ps            +20.6 ps            0
   flat hold at FF              +10.0 ps            +10.0 ps            +8.9 ps             0
   grant loop at SS             261.6 ps            256.5 ps            277.8 ps            235, 0, 0
   slice register means, SS     -9.7 to +10.9 ps    -9.8 to +10.9 ps    -11.4 to +19.0 ps   30 ps
   slice register means, FF     +7.6 to +13.1 ps    +7.6 to +13.0 ps    +8.7 to +25.2 ps    30 ps
   IR drop summed, VDD          2.06%               2.06%               2.11%               3%
   IR drop summed, VSS          2.28%               2.28%               2.17%               3%
   scan shift                   every chain passes  every chain passes  every chain passes
   four-state after reset       pass, both levels   pass, both levels   pass, both levels
   targets                      pass                pass                pass
   supply wiring against A0     -                   pass                -
   ===========================  ==================  ==================  ==================  ========

The register means are each slice's mean clock arrival less the band's, in
flat timing with all eight slices. In the grade, slice 3 sits 19.0 ps after
the band at SS and 25.2 ps at FF, the closest to the 30 ps bound of any
slice in the three implementations.

4. Layouts, and what was not checked
====================================

DRC ran on a sample of windows, as the sign-off command draws them: 516 of
each top's 2,576 and 58 of each slice's 286 (``--seed`` draws others). The
rules that stock blocks break too were not judged (28,870 markers in the A0
slice's windows, 29,965 in the grade slice's, 470,105 in the A0 top's and
470,992 in the grade top's). The grade top's release run R2g was a second
whole run on the same build after ``make signoff``, not part of it. A clean
build of release 1.0's commit ``8d894a4`` (16:50 to 16:57) gave the same
bytes as the release 1.1 build for the final GDS, DEF and netlist of all
four A0 and B0 levels, so A0 and B0 are release 1.0's layouts. K9g's build
was no longer held, so the grade's layouts were compared with it only by the
flow's reports, which gave the same figures (section 3). The SRAM macro has
no layout: DRC takes it as its LEF pins, and its delay and power are its typical view's
(integration notes, section 8).

5. The grade's top Liberty against flat timing (H3)
===================================================

After the release runs, ``make handoff-compare-1ghz`` on the same build
compared the grade top's hand-off Liberty with flat timing on every port, as
run H1 did for A0 and B0 (16:49, under a minute). It is run H3. The table
gives, for each interface and direction, the port with the largest
difference, in ps; a positive difference is slack that the Liberty shows and
flat timing does not.

.. table::

   ==========================  =========  ========  ========  ==========
   Path                        Check      Liberty   Flat      Difference
   ==========================  =========  ========  ========  ==========
   se_exp1_data[707] in        setup SS   797.2     794.6     +2.5
   se_exp0_ready[5] out        setup SS   -335.9    -330.3    -5.6
   pa_pos_slot[27] in          setup SS   758.4     763.6     -5.2
   pa_attr_rdata[767] out      setup SS   -360.6    -355.8    -4.8
   pd_gol_ready in             setup SS   672.7     671.9     +0.8
   pd_gol_prim_count[7] out    setup SS   -442.6    -440.3    -2.3
   ahb_haddr[3] in             setup SS   827.1     826.7     +0.5
   ahb_hrdata[19] out          setup SS   769.6     770.4     -0.9
   se_exp1_data[562] in        hold FF    -248.8    -245.9    -2.9
   se_req_ready[6] out         hold FF    403.6     401.3     +2.3
   pa_pos_slot[0] in           hold FF    -261.3    -264.5    +3.2
   pa_attr_rdata[230] out      hold FF    405.0     402.5     +2.5
   pd_rel_engine[1] in         hold FF    -277.0    -276.0    -1.0
   pd_gol_prim_count[8] out    hold FF    402.5     401.8     +0.7
   ahb_hready in               hold FF    -0.9      -0.4      -0.5
   ahb_hrdata[10] out          hold FF    102.7     102.3     +0.4
   ==========================  =========  ========  ========  ==========

Over all 5,056 ports, no difference exceeds 5.6 ps at setup or 3.2 ps at
hold either way. The most that the Liberty overstates hold slack, 3.2 ps at
``pa_pos_slot[0]``, lies within the top's 8.9 ps of hold at FF. Like A0's,
the Liberty must be read with the constraints' ``-cell_delay`` derates.

6. Release
==========

Release 1.1 is commit ``14b4b46``: A0, B0 and the 1 GHz grade, each level
signed off with the release bars on one build, with the own checks passed.
The README, the integration notes and the design review give its figures.
