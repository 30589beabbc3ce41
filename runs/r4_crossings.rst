==============================================
R4: two crossing repairs, and release 1.3
==============================================

1. Defects
==========

Simulation of release 1.2 at its ports found two defects in the clock
crossings that A0, B0 and the 1 GHz grade share. Both crossings sit in the
top band, so the slices kept release 1.2's RTL and layouts, and the three
tops were laid out again: A0 through the whole flow, B0 by its ECO 1 on the
new A0 top, and the grade through its own flow.

.. table::

   ====  ==========================================  ==========================================
   No.   Defect                                      Repair
   ====  ==========================================  ==========================================
   1     After a fabric reset longer than 60 ns,     The fabric side takes only the error
         eight reads of ``STATUS`` and ``GRANTS``    events of a snapshot that waited through
         returned the core's state from before the   its reset. Fields and ``CORE_ACTIVE`` are
         reset with ``CORE_ACTIVE`` 1. The snapshot  taken again from the first request that
         that waited through the reset was taken     rises after the fabric has seen the
         whole.                                      request low.
   2     A fabric clock that started after the core  The core side samples ``fab_rst_n``
         had left its power-up reset handed the      through a synchronizer of its own and
         core the power-up values of the fabric's    captures only after two samples high
         request and transfer register. From 18 of   since its own reset. Its acknowledge
         40 random states, grants of held engines    rises only with a capture.
         stopped until the fabric was reset.
   ====  ==========================================  ==========================================

The repairs add four flops to the core side of the control crossing and one
to the fabric side of the status crossing. The path from ``fab_rst_n`` into
the new synchronizer is bounded to one core period after its fabric input
delay in both modes of both grades, and the sign-off configurations name it
as a reset crossing.

2. Tests
========

The checks were written from Ports and registers by an engineer other than
the RTL's author, into the existing run ``fab_reset``, since the bench
already had the twelve runs that the sign-off command allows. Each fails on
the RTL of release 1.2 and passes on the repaired RTL, in A0 and B0, in the
simulator and in Verilator.

.. table::

   ======  =============================================  ==================================================
   Defect  Check                                          Result on the RTL of release 1.2
   ======  =============================================  ==================================================
   1       ``fab_reset`` ends with a fabric reset of 96   ``STATUS read at 8301.000 ns returns 0x00007501,
           edges while about 41 grants are made, and      which shows CORE_ACTIVE 1 and NEXT_SEQ 117, where
           reads STATUS and GRANTS in every fabric        the core's NEXT_SEQ was 145 to 162 in the last
           cycle after it. Each read must be the reset    60 ns``, from zeros as well, so the sign-off
           values or a snapshot of the last 60 ns, and    command's bench check sees it too
           error events made during the reset must
           reach ERROR
   2       ``fab_reset`` powers up with the fabric        ``engine 0 sequence 0, taken at edge 10, is not
           clock held until 387 ns, and each engine's     granted while the fabric clock is stopped, where
           first request must be granted in the cycle     CTRL's reset values grant it at edge 16`` (seed
           that CTRL's reset values give. ``make          4); 3 of the 8 seeds fail in A0 and in B0
           sim-power-up`` and ``make sim-b0-power-up``
           run that power-up from eight random states
   ======  =============================================  ==================================================

Defect 2 shows only from a random power-up state. ``make ci`` runs both
eight-seed sweeps (about 2 s each), and the sign-off command's RTL runs
start from zeros. Every other run keeps its figures; ``fab_reset`` is
longer (7,944 cycles in A0, from 6,813). One mutant of the new logic
survives the sign-off command's mutant check: the control crossing's
acknowledge condition ``ack || fab_ready`` stuck at 1, which only costs one
more handshake after a core reset, well within the 60 ns of Ports and
registers, section 3.9. From Verilator's power-up seed 4 an assertion of the
request queue fires in the first core cycles on both RTLs, before the reset
pin has reached the slices. Neither is changed, and both are listed in the
specification's testbench plan.

3. Layouts
==========

The slices' inputs are those of release 1.2, and their rebuilt layouts gave
release 1.2's figures again (A0 setup +123.9 ps and hold +0.9 ps, B0 +75.6
and +0.8 ps, grade +66.0 and +12.3 ps). The tops went through the flow at 4
threads: A0 and the grade from synthesis, B0 by its ECO 1 on the new A0 top.
Three faults of the first builds were mended before any whole run.

* **Slice clock past the bound at SS.** With the band's new flops, the A0
  top's tree came out about 15 ps later at SS than release 1.2's, and the
  routed stage stopped on its check: ``balance: u_slice0 registers -30.8 ps
  from the band's at SS``, with slices 1 and 7 at -33.1 and -28.8 ps and all
  three between +5.2 and +12.9 ps at FF. The balance rounds even out the
  middle of the two corners, which left each of the three within its 15 ps
  threshold. A slice more than 25 ps from the band at either corner now gets
  one more delay buffer where that lowers its worst offset, taking a buffer
  as 30 ps at SS and 15 ps at FF. The A0 top then routed with its slices at
  -13.8 to -6.0 ps at SS and +7.7 to +23.2 ps at FF, and the grade's top took
  one such buffer at slice 5.
* **The grade built on the old crossings.** The grade's copy of B0's RTL was
  remade only when B0's list of files changed, not its content, so the first
  grade top was synthesized from release 1.2's crossings. Its partial
  sign-off run found no path from ``fab_rst_n`` into the new synchronizer
  (``reset/fab_rst_n ... matches no crossing``), and the bound on that path
  matched none. The grade's stamp now hashes B0's, and the grade's top was
  built again.
* **B0's frozen exceptions.** The room-check patch on the new A0 top removes
  two OR gates and two inverters of the old room test under new names, and
  the frozen check failed on them until they were listed.

The flow's own reports of the final tops are these, on extracted wires:

.. table::

   ============  ==============  ==============
   Level         Setup at SS     Hold at FF
   ============  ==============  ==============
   A0 top        +15.3 ps        +5.9 ps
   B0 top        +15.3 ps        +6.0 ps
   grade top     +7.6 ps         +12.2 ps
   ============  ==============  ==============


The A0 and B0 tops hold 4,984 hold buffers, against 2,272 in release 1.2;
the grade's top holds 309 (331). Counted by ``flow/hold_buffers.py`` on the
final netlists, 3,205 of A0's end on a slice input pin, nearly all on the
export data inputs ``se_exp0_data`` and ``se_exp1_data`` of all eight
slices, where release 1.2's top had 1,486. The cause lies in the tree
stage. With the band's new flops, the tree builder clocked slices 0 and 7
27 to 33 ps after the band's mean at FF (release 1.2's tree: 7.6 to
16.2 ps), and the ports' minimum input delays are set at that mean. At the
tree's placement estimates all 256 export data inputs of slices 0 and 7
and 231 of slice 1 missed hold by up to 34.8 ps, where release 1.2's tree
left 97 of the 2,048 inputs short by at most 5.2 ps. The repair behind the
tree, which runs before the routed stage's balance rounds, found 1,077
endpoints short (release 1.2: 70) and added 3,403 buffers (205); global
route added 634 and the repair on extracted wires 1,247. The balance rounds
then brought the slices to +7.7 to +23.2 ps at FF, and the padding stayed.
These figures come from the flow's logs and from a session on each tree
database (``4_cts.odb``) of this build and of a build of release 1.2's
commit ``1386b62`` into a folder of its own, which gave release 1.2's
2,272 buffers again. The flow was not changed for it: the repairs ask for
no other work, and every level meets its limits with the padding.

``flow/hold_buffers.py`` compared the masters of hardened blocks by their
name's first part, so a slice pin never matched ``export_slice`` and
counted as other logic. It now compares the whole name. Release 1.2's
statement that none of the grade top's 331 buffers pads a slice input pin
stands: on this build's grade top, with the script mended, none of the 309
does.

The A0 top's worst setup path at sign-off is ``pd_gol_ready`` into the
grant-order list's head register, +6.4 ps against release 1.2's +50.5 ps.
The path passes two hold buffers (about 65 ps at SS) that the repair on
extracted wires added. At the tree stage that register is clocked about
65 ps after the band's mean at FF, against which ``pd_gol_ready``'s
minimum input delay is set; why the routed stage's hold slack there fell
short was not traced. The B0 patch is again 104 cells in the top and 3 in
the slice, none moved. Release 1.2 had no ECO or metal change beside B0's
two ECOs, which run on the new A0 layouts, so no script was left unneeded.

4. Sign-off
===========

The record holds figures of the three slices and the three tops from
partial runs (``signoff run CONFIG --record --only
size,placement,routing,power,slack,exceptions,constrained,goals``, with
``frozen`` for the B0 levels), made on an earlier build of the code of
``8b98829`` and committed in ``2c16ecd``, ``3fc2fab`` and ``9aa2674``. That
build's folder was lost with its machine before its whole runs could be
committed. The whole runs below were made on a new build of the code of
``e989e40``, whose flow inputs are those of ``8b98829``, into an empty
folder at 4 flow threads, with the make targets that ``make signoff``
runs: ``slice-gds``, ``b0-slice-gds``, ``top-gds`` and ``b0-top-gds`` for
A0 and B0, ``grade-slice-gds`` and ``grade-top-gds`` for the grade, the
hand-off slice Liberty that the tops' sign-off reads, and both bump checks.
Each level's whole run started once its layout was built, one whole run at
a time, with the sign-off command on 6 cores and ``--release`` on every
level. A release run compares its main figures with the record, so these
runs compare the new build with the earlier one.

.. table::

   ======  =================  ===================  ===============  ========  ==========================
   Run     Level              Flags                Time (UTC)       Minutes   Report
   ======  =================  ===================  ===============  ========  ==========================
   -       A0 slice           ``--release``        11:24 to 11:37   13        PASS, replaced at 12:04
   -       grade slice        ``--release``        11:37 to 11:50   13        PASS, replaced at 13:03
   -       B0 slice           ``--release``        11:50 to 12:04   14        PASS, emptied at 14:01
   -       A0 slice           none                 12:04 to 12:17   13        PASS, replaced by R4a
   R4b     A0 top             ``--release``        12:17 to 13:03   46        stands
   -       grade slice        none                 13:03 to 13:15   12        PASS, replaced by R4e
   R4f     grade top          ``--release``        13:15 to 14:01   46        stands
   -       B0 slice           none                 14:01 to 14:03   2         stopped
   R4c     B0 slice           ``--release``        14:03 to 14:16   13        stands
   R4d     B0 top             ``--release``        14:16 to 15:07   51        stands
   R4a     A0 slice           ``--release``        15:11 to 15:24   13        stands
   R4e     grade slice        ``--release``        15:24 to 15:37   13        stands
   C13     own checks, A0     ``make checks``      14:10 to 14:13   3         PASS (first run 13:03)
   C15     own checks, grade  ``make checks``      14:05 to 14:07   2         PASS (first run failed)
   C14     own checks, B0     ``make checks``      15:07 to 15:11   4         PASS, supply wiring PASS
   ======  =================  ===================  ===============  ========  ==========================

The runs without flags were made by the make targets of the tops' whole runs,
which run their slice's whole run first; the B0 slice's was stopped after two
minutes, and B0's whole runs and the last two slice runs were started
directly with ``signoff run CONFIG --release -j 6``. The first C13 passed on
the scan tracer before its mending below, and C15 first failed on it.

The verdicts:

.. code-block:: text

   R4b  SIGNOFF PASS export_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   R4f  SIGNOFF PASS export_unit_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   R4c  SIGNOFF PASS export_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   R4d  SIGNOFF PASS export_unit_b0: 31 passed; not applicable: antenna, rebuilt, faults
   R4a  SIGNOFF PASS export_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   R4e  SIGNOFF PASS export_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   C13  checks: PASS
   C15  checks: PASS
   C14  checks: PASS, supply wiring: PASS

Each report holds ``"release": true`` and an empty list of checks not run,
and its record check passed every item. The figures:

.. table::

   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ==========
   Figure                  A0 slice     A0 top       B0 slice     B0 top       grade slice  grade top    Limit
   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ==========
   run                     R4a          R4b          R4c          R4d          R4e          R4f
   setup at SS             +123.9 ps    +6.4 ps      +75.6 ps     +8.8 ps      +66.0 ps     +11.9 ps     0
   hold at FF              +0.9 ps      +10.6 ps     +0.8 ps      +11.1 ps     +12.3 ps     +11.3 ps     0
   IR drop, VDD            0.26%        1.54%        0.26%        1.54%        0.32%        1.80%        see C13
   IR drop, VSS            0.25%        1.60%        0.25%        1.60%        0.31%        1.87%        to C15
   power, workload at TT   43.6 mW      357.1 mW     43.6 mW      357.1 mW     51.2 mW      415.8 mW
   placed cells            22,762       24,592       22,758       24,692       21,268       20,097
   wire length             387,372 um   358,899 um   387,480 um   361,770 um   420,593 um   242,087 um
   mutants, all            100%         93%          97%          93%          97%          93%          85%
   mutants, control        100%         95%          100%         95%          100%         95%          70%
   cells added, ECO        -            -            3            104          -            -            300
   cells removed, ECO      -            -            7            4            -            -
   cells moved, ECO        -            -            0            0            -            -            231, 227
   nets rerouted, ECO      -            -            28           283          -            -
   DRC markers judged      0            0            0            0            0            0            0
   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ==========

5. Own checks
=============

The own checks read the same layouts and the whole runs' reports. C13 (A0)
and C15 (grade) ran with ``make checks`` and ``make grade-checks`` once the
tops' whole runs had ended, and C14 (B0) with the B0 inputs of ``make
signoff`` after R4d.

.. table::

   ===========================  ==================  ==================  ==================  ========
   Figure                       A0 (C13)            B0 (C14)            grade (C15)         Limit
   ===========================  ==================  ==================  ==================  ========
   flat setup at SS             +19.7 ps            +19.2 ps            +23.3 ps            0
   flat hold at FF              +8.5 ps             +8.5 ps             +11.3 ps            0
   grant loop at SS             337.7 ps            209.0 ps            270.3 ps            235, 0, 0
   slice register means, SS     -14.8 to -7.1 ps    -14.6 to -7.5 ps    -24.9 to +13.1 ps   30 ps
   slice register means, FF     +4.0 to +19.5 ps    +4.0 to +19.2 ps    -3.7 to +6.8 ps     30 ps
   IR drop summed, VDD          1.79%               1.79%               2.13%               3%
   IR drop summed, VSS          1.85%               1.85%               2.18%               3%
   placed cells, whole unit     206,688             206,756             190,241
   scan shift                   every chain passes  every chain passes  every chain passes
   four-state after reset       pass, both levels   pass, both levels   pass, both levels
   targets                      pass                pass                pass
   supply wiring against A0     -                   pass                -
   ===========================  ==================  ==================  ==================  ========

The first run of the grade's checks failed: ``FAIL scan shift could not
run: chain 16 after 21 flops reaches nothing``. Repair had put a clock
inverter (``CKINVDCx20``) on the band's chain, after
``u_sequencer.gnt_base[4]``, and the chain tracer knew only buffers,
inverters and the kit's delay cells. It now passes through clock inverters
too and counts them as inversions, and the grade's 18 top chains then shifted
their patterns out in exactly their lengths (3,558 flops in the band's).
C13 was run again with the mended tracer and gave the same figures.

``make checks-bad`` failed on its own flat-timing case: clocking the
sequencer's credits 300 ps late left the A0 top's placed grant loop at
+270.1 ps, above its 235 ps, since the credit paths of the new placement
keep about 570 ps. The case now clocks them 600 ps late (-29.9 ps), and the
late slice case, which the band's mean moves by about 7 ps, clocks slice 3
60 ps late (+46.5 ps against 30 ps). ``make checks-bad`` then passed: each
own check failed on its bad case.

The hold buffers of the layouts, counted by ``flow/hold_buffers.py`` on the
final netlists, are 4,389 in the A0 and B0 slices (19.3% of their cells),
4,984 in the A0 and B0 tops, 2,143 in the grade's slice and 309 in its top.
``make port-drivers`` counts 39 of the 2,412 output ports of the A0 and B0
tops and 18 of the grade's that a buffer in the core drives, the scan
outputs and the two AHB outputs among them (integration notes, section 9).

6. Hand-off views (H5)
======================

``make handoff`` built the views of all three from the same build, and
``make handoff-compare-A0`` (``-B0``, ``-1ghz``) compared each top's Liberty
with flat timing on every port, as runs H1, H3 and H4 did. Over all ports
the Liberty differs from flat timing by at most 7.0 ps at setup
(``pa_pos_rdata[328]``) and 4.9 ps at hold (``se_exp0_data[65]``) in A0
and B0, and by 6.1 ps (``pa_pos_rdata[631]``) and 3.3 ps
(``se_req_vtx_count[32]``) in the grade. ``make handoff-view-arcs`` passed
on A0's flow views at SS and FF (1,436 arcs each, none beyond 5 ps) and
failed on B0's, as in run H2: ``se_exp1_valid`` is off by 27.0 ps at SS and
13.0 ps at FF, ``se_exp0_valid`` by 24.3 and 11.8 ps, through the adders'
``CON`` to ``SN`` arc that the view writer leaves out. The hand-off and the
tops' sign-off read the corrected Liberty.

7. What was not run or checked
==============================

``make signoff`` was not run as one command. Its make targets built the
layouts, and each level's whole run was started when its layout was ready,
so that the whole runs could go one at a time while other levels were still
being built. The make target of a top's whole run first runs its slice's
whole run again, without the release bars, so R4a and R4e were followed by
such runs of the same slices before R4b and R4f (both PASS) and then made
again with the release bars at the end, after R4d; the B0 levels' runs were
started directly. The layouts were not compared byte for byte with the
earlier build whose partial runs made the record; the release runs compared
every recorded figure instead. DRC ran on the windows that the sign-off
command samples. The SRAM macro has no layout, and its delay and power are
its typical view's (integration notes, section 8).

8. Release
==========

Release 1.3 is the commit that adds this record: A0, B0 and the 1 GHz grade
with both crossing repairs, each level signed off with the release bars on
one build, with the own checks passed. The README, the integration notes and
the design review give its figures.
