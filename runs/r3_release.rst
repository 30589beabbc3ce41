==============================================
R3: three RTL repairs, and release 1.2
==============================================

1. Defects
==========

Simulation of the unit at its ports found three defects in the RTL that A0,
B0 and the 1 GHz grade share. Each was mended in ``rtl/``, so all three
implementations were laid out again: A0 through the whole flow, B0 by its
two ECOs on the new A0 layouts, and the grade through its own flow.

.. table::

   ====  ==========================================  ==========================================
   No.   Defect                                      Repair
   ====  ==========================================  ==========================================
   1     A slot released and granted again kept      Each bank is written in the order of the
         the previous grant's export, which waited   takes across both ports: an age matrix
         in one port's queue and reached the bank    between the two queues masks a source's
         after the new grant's export on the other   bank request while the other queue holds
         port. Reads returned the older data.        an older export to that bank, and
                                                     forwarding picks the newer queue hit.
   2     ``STATUS.CORE_ACTIVE`` came from a          ``CORE_ACTIVE`` is set by the snapshot
         synchronizer of its own, so a read after    take, cleared by a fabric reset and while
         a core reset or a fabric reset mixed        the core reset pin is low, and the core
         fields of different times.                  sends snapshots only while it holds the
                                                     control word.
   3     After power-up the fabric could take a      The fabric side takes a snapshot only
         snapshot that the core never loaded, and    after two samples of ``core_rst_n`` high
         its error bits set ERROR flags with no      since its own reset, and its acknowledge
         event.                                      rises only with a take.
   ====  ==========================================  ==========================================

The repairs add 9 age bits and their logic to each slice, and 5 flops to the
top's fabric side. Every bench run that existed passed on the repaired RTL
with the same figures (export rate 2.000, kind-by-kind 1.342, grant rate
1.000, read latency 5).

2. Tests
========

The new checks were written from Ports and registers by an engineer other
than the RTL's author, into existing runs, since the bench already had the
twelve runs that the sign-off command allows. Each fails on the RTL of
release 1.1 and passes on the repaired RTL.

.. table::

   ======  =============================================  ==================================================
   Defect  Check                                          Result on the RTL of release 1.1
   ======  =============================================  ==================================================
   1       ``test=corners``: each engine's slot is        144 of 195 cases fail, for example ``engine 0
           released and granted again while its older     position read of slot 0 kind 0 taken at edge
           export waits behind bank reads, on all six     12439: data a00d8817..., expected 0a6ce060...``
           banks in both port orders, with the two
           exports in every pair of queue entries
           (483 cases, every read checked)
   2       ``test=core_reset`` and ``test=fab_reset``:    ``STATUS read at 3064.737 ns returns 0x000c3701,
           STATUS and GRANTS read in every fabric cycle   which predates the core reset taken 182.345 ns
           through two core resets of 150 cycles and      earlier``, and after a fabric reset ``returns
           fabric resets of 3 and 11 edges                0x00000001, which is neither the reset value nor
                                                          the snapshot 0x00071701``
   3       four runs power up with a short fabric reset   ``ERROR read at 60.737 ns returns 0x00000003,
           and, in three, a late core clock, and read     which sets flags with no event`` (fab_reset), and
           STATUS, GRANTS and ERROR in every fabric       the same in corners, registers and core_reset,
           cycle until 250 ns after the core leaves       from random power-up states
           reset
   ======  =============================================  ==================================================

Defect 3 needs a random power-up state, which the project's own runs in the
simulator give (``make sim``, ``make sim-b0`` and ``make sim-verilator``, with
seeds with which the RTL of release 1.1 fails). The sign-off command starts
every run from its own states (zeros in its bench check, three random starts
and all ones in its gate-level check), so the four runs carry no state
options of their own in the design description. With reads of the bank in
every other cycle, the loss of defect 1 was not reproduced, and that case
passes on both RTLs. Of the mutants in the new logic, one survives: a bit of
port 0's per-bank mask in slice 7 stuck at 1, which only holds port 0's
writes to bank A1 back while port 1 has an older export queued. The data
stays in order and is forwarded, so no check that follows from the documents
can see it.

3. Layouts
==========

The repaired RTL went through the whole flow at 4 threads for A0 and the
grade, and B0 through its two ECOs on the new A0 layouts. Three faults of
the first builds were mended in the flow before any sign-off run.

* **Moved pins.** ``place_pins`` follows the netlist, so the first A0 build
  placed 681 slice pins and 5,126 top ports away from release 1.1's, and the
  grade's frozen check failed on 651 slice pins against it. The pins were
  frozen with A0's netlist and are handed over, so A0's floorplans now put
  every pin back from the committed pin orders, as the grade's already did.
  All six final DEFs give the pin orders of release 1.1 exactly.
* **ECO patch placed across the slice.** ECO 2's patch on the new A0 slice
  missed setup by 433 ps: the OA211 that feeds ``export_ready[1]`` was put
  at the middle of all its neighbours, at x = 145 um among the queue
  counters, while its register and its late input sat at x = 50 um, and an
  INVx1 drove the wire between. The B0 top then missed by 510 ps on
  ``se_exp*_valid`` into the slices. Patch cells are now placed at the
  middle of the cells that their outputs drive, and a repair step sizes
  the patch's cells and buffers only nets with a patch pin, with every
  start cell and net marked don't-touch. The slice patch is 3 cells and the
  top's 104, with no buffer added.
* **Scan outputs behind a buffer tree.** The grade's top first missed setup
  by 21.0 ps on ``scan_out[12]``, and then A0's top by 17.7 ps on
  ``scan_out[13]``, both from a slice scan output. Each chain had ended on a
  flop far from its pin whose output feeds a wide functional tree (a write
  buffer's read pointer), and the slice's scan-out arc grew by about 100 ps
  (A0 679 ps). Each chain now ends on the flop with a synchronous reset
  nearest its scan output pin, which drives the pin through a buffer of its
  own: A0 at the stitch after the first global placement, the grade at its
  restitch after the tree (7 and 14 um from the pins).

The flow's own reports of the final layouts are these, on extracted wires:

.. table::

   ============  ==============  ==============
   Level         Setup at SS     Hold at FF
   ============  ==============  ==============
   A0 slice      +119.3 ps       +3.9 ps
   A0 top        +35.3 ps        +8.1 ps
   B0 slice      +72.4 ps        +6.4 ps
   B0 top        +33.9 ps        +8.6 ps
   grade slice   +61.8 ps        +12.4 ps
   grade top     +27.2 ps        +12.2 ps
   ============  ==============  ==============

4. Sign-off
===========

The three slices and the grade's top had their figures recorded first by
partial runs on the same layouts (``signoff run CONFIG --record --only
size,placement,routing,power,slack,exceptions,constrained,goals``, with
``frozen`` for the B0 slice, and the grade top's power again once its
slice's whole run had ended), and their whole runs applied the release bars.
The A0 top was laid out again after its partial run, when the slice's slew
repair moved into the flow, so the A0 and B0 tops' whole runs recorded their
figures. Every run was on one build of the code of commit ``1996e43``, at 4
flow threads, with the sign-off command on 4 to 7 cores and at most two tops
side by side.

.. table::

   ======  =================  ===================  ===============  ========
   Run     Level              Flags                Time (UTC)       Minutes
   ======  =================  ===================  ===============  ========
   R3e     grade slice        ``--release``        00:36 to 01:00   24
   R3a     A0 slice           ``--release``        01:06 to 01:26   20
   R3c     B0 slice           ``--release``        01:06 to 01:26   20
   R3f     grade top          ``--release``        01:08 to 02:08   60
   R3b     A0 top             ``--record``         01:26 to 02:20   54
   R3d     B0 top             ``--record``         02:08 to 02:58   50
   R3g     A0 top             ``--release``        03:18 to 04:07   49
   R3h     B0 top             ``--release``        03:18 to 04:07   49
   C12     own checks, grade  ``make checks``      02:08 to 02:17   9
   C10     own checks, A0     ``make checks``      02:20 to 02:30   10
   C11     own checks, B0     ``make checks``      02:59 to 03:06   7
   ======  =================  ===================  ===============  ========

The verdicts:

.. code-block:: text

   R3a  SIGNOFF PASS export_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   R3b  SIGNOFF PASS export_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   R3c  SIGNOFF PASS export_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   R3d  SIGNOFF PASS export_unit_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   R3e  SIGNOFF PASS export_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   R3f  SIGNOFF PASS export_unit_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   C10  checks: PASS
   C11  checks: PASS, supply wiring: PASS
   C12  checks: PASS
   R3g  SIGNOFF PASS export_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   R3h  SIGNOFF PASS export_unit_b0: 31 passed; not applicable: antenna, rebuilt, faults

Each release report (R3a, R3c, R3e, R3f) holds ``"release": true`` and an
empty list of checks not run, and its record check passed every item.
R3b and R3d wrote their tops' figures to the record, and R3g and R3h, the
same tops' whole runs with the release bars on the same build after the own
checks, compared every main figure with it and passed. The whole runs'
figures are these:

.. table::

   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ==========
   Figure                  A0 slice     A0 top       B0 slice     B0 top       grade slice  grade top    Limit
   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ==========
   run                     R3a          R3b          R3c          R3d          R3e          R3f
   setup at SS             +123.9 ps    +50.5 ps     +75.6 ps     +50.5 ps     +66.0 ps     +34.1 ps     0
   hold at FF              +0.9 ps      +8.7 ps      +0.8 ps      +7.8 ps      +12.3 ps     +11.5 ps     0
   IR drop, VDD            0.26%        1.54%        0.26%        1.54%        0.32%        1.80%        see C10
   IR drop, VSS            0.25%        1.59%        0.25%        1.59%        0.31%        1.87%        to C12
   power, workload at TT   43.6 mW      355.8 mW     43.6 mW      355.9 mW     51.2 mW      415.8 mW
   placed cells            22,762       21,940       22,758       22,042       21,268       20,380
   wire length             387,372 um   326,576 um   387,480 um   330,726 um   420,593 um   240,334 um
   mutants, all            100%         93%          97%          93%          97%          93%          85%
   cells added, ECO        -            -            3            104          -            -            300
   cells moved, ECO        -            -            0            0            -            -            231, 227
   DRC markers judged      0            0            0            0            0            0            0
   ======================  ===========  ===========  ===========  ===========  ===========  ===========  ==========

The own checks read the same layouts and the runs' reports:

.. table::

   ===========================  ==================  ==================  ==================  ========
   Figure                       A0 (C10)            B0 (C11)            grade (C12)         Limit
   ===========================  ==================  ==================  ==================  ========
   flat setup at SS             +54.9 ps            +50.0 ps            +49.4 ps            0
   flat hold at FF              +8.5 ps             +8.5 ps             +11.5 ps            0
   grant loop at SS             323.2 ps            215.6 ps            265.0 ps            235, 0, 0
   slice register means, SS     -15.8 to +17.3 ps   -16.7 to +16.3 ps   -28.8 to +10.3 ps   30 ps
   slice register means, FF     +10.5 to +21.7 ps   +9.8 to +21.2 ps    -0.8 to +11.2 ps    30 ps
   IR drop summed, VDD          1.79%               1.79%               2.13%               3%
   IR drop summed, VSS          1.84%               1.84%               2.18%               3%
   placed cells, whole unit     204,036             204,106             190,524
   scan shift                   every chain passes  every chain passes  every chain passes
   four-state after reset       pass, both levels   pass, both levels   pass, both levels
   targets                      pass                pass                pass
   supply wiring against A0     -                   pass                -
   ===========================  ==================  ==================  ==================  ========

The hold buffers of the layouts, counted by ``flow/hold_buffers.py`` on the
final netlists, are 4,389 in the A0 and B0 slices (19.3% of their cells),
2,272 in the A0 and B0 tops, 2,143 in the grade's slice and 331 in its top.

5. Hand-off views (H4)
======================

``make handoff`` built the views of all three from the same build, and
``make handoff-compare-A0`` (``-B0``, ``-1ghz``) compared each top's Liberty
with flat timing on every port, as runs H1 and H3 did. Over all ports the
Liberty differs from flat timing by at most 6.9 ps at setup
(``pa_pos_rdata[187]``) and 4.0 ps at hold (``se_req_vtx_count[14]``) in A0
and B0, and by 4.7 and 2.5 ps in the grade. ``make handoff-view-arcs``
passed on A0's flow views at SS and FF (1,436 arcs each, none beyond 5 ps)
and failed on B0's, as in run H2: ``se_exp1_valid`` is off by 27.2 ps at SS
and 13.0 ps at FF, ``se_exp0_valid`` by 24.3 and 11.8 ps, through the
adders' ``CON`` to ``SN`` arc that the view writer leaves out. The hand-off
and the tops' sign-off read the corrected Liberty, which matched the slice's
own timing (``view_arcs: PASS`` when the views were built).

6. What was not run or checked
==============================

A whole ``make signoff`` from a clean checkout was not run. A clean clone of
the release commit, built with ``make slice-gds top-gds b0-gds grade-gds``
at 4 threads into an empty build (02:26 to 02:36), gave byte for byte the
release build's final DEF, GDS and netlist at all six levels. The release bars were
applied to the A0 and B0 tops only after their record runs, in R3g and R3h.
The grade's layouts were built before the
slice's slew repair moved into the 850 MHz route stage; they were built
again after it and came out byte for byte the same, so R3e and R3f judge
them as they stand. The output ports driven from the core (run record K9,
section 4) were not counted again. DRC ran on the windows that the sign-off
command samples. The SRAM macro has no layout, and its delay and power are
its typical view's (integration notes, section 8).

7. Release
==========

Release 1.2 is the commit that adds this record and the figures of runs R3a
to R3f to ``runs/signoff.csv``: A0, B0 and the 1 GHz grade with the three
repairs, each level signed off on one build with the release bars (the A0
and B0 tops in R3g and R3h, after the commit), with the own checks passed. The README, the integration notes
and the design review give its figures.
