=====================================================================
W1: B0's frozen grid and placement, and both tops on corrected views
=====================================================================

1. Question
===========

Two findings of the review of release 1.0 change what the sign-off of A0 and
B0 reads, not their layouts (Design review, section 5):

- **B1.** The B0 ``[frozen]`` tables left out the power grid and did not
  prove that no start cell moved. Both now keep ``placement``, with the cells
  that each patch removes under ``except`` (10 in the slice, 4 at the top,
  named in the ECO patch reports of run E1), and the top keeps its grid
  layers M8, V8 and M9. The slice's grid shares M1 to M6 with signal wires,
  so the own check ``make check-supply-wiring`` compares the supply nets'
  special wiring of the A0 and B0 slice DEFs.
- **B2.** The B0 top was signed off on the flow's slice view, which reads
  ``se_exp*_valid`` up to 51 ps too well (run H2). Both tops' sign-off
  configurations now read the slice Liberty that the hand-off corrects.

Does each level still give SIGNOFF PASS, with which figures?

2. Runs
=======

Whole runs of the sign-off command at commit ``07b50ae``'s configurations
for B0 and ``1ff6cb3``'s for the tops, on release 1.0's layouts (the build of
``8d894a4``), one at a time, with 8 to 10 cores. Partial runs came first:
``--only frozen`` on both B0 levels and ``--only slack`` on both tops.

.. table::

   ======  ===========  =============================================  =========
   Run     Level        Verdict                                        Time
   ======  ===========  =============================================  =========
   W1a     B0 slice     SIGNOFF PASS, 30 passed                        25 min
   W1b     A0 top       SIGNOFF PASS, 30 passed                        103 min
   W1c     B0 top       stopped in DRC, 27 checks passed, none failed      68 min
   ======  ===========  =============================================  =========

.. code-block:: text

   W1a  SIGNOFF PASS export_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   W1b  SIGNOFF PASS export_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   W1c  stopped by hand during drc; passed: lock, size, structure, design, bench,
        coverage, crossings, equiv, rtl, frozen, gatesim, placement, parasitics,
        grid, electrical, slack, corners, macros, power, mutants, lvs, ir, clocks,
        exceptions, constrained, sdc, routing; not run: drc, levels, goals, record

W1b took longer than R1b (70 min) because layout runs of the 1 GHz grade
shared the machine. W1c was stopped in its DRC check after 68 minutes, so
that the 1 GHz grade's whole runs could end in this session; it has no
verdict. The checks it did not reach read nothing that B1 or B2 changed: DRC
reads the same GDS as R1d and R1e, which passed it, levels reads the B0
slice's report (W1a), and goals the ECO counts. Its whole run is part of
release 1.1.

3. Figures
==========

- **Frozen (B1).** W1a: ports, pins, pin order, outline, clock tree and
  placement, 0 changes each, and no ``except`` name that matches no change.
  W1c: the same items and ``layer/M8``, ``layer/V8`` and ``layer/M9``, 0
  changes each. The partial runs before them gave the same items.
- **Supply wiring (B1).** ``make check-supply-wiring`` on the release build:
  VDD 36,883 and VSS 37,228 special-wiring elements the same in A0 and B0.
  With one VDD strap on M6 moved by one track (``make check-supply-wiring-bad``)
  it fails with one element only in each DEF, and so does its cut-down case
  in CI (``make supply-wiring-cases``).
- **Timing on the corrected views (B2).** W1b: setup +10.3 ps, hold +7.3 ps;
  W1c passed its slack check, and the partial run before it read setup
  +10.4 ps and hold +7.0 ps. Both equal release 1.0's figures (R1b, R1d), since the
  corrected arcs of the A0 slice lie within 0.05 ps of the flow's, and those
  of the B0 slice that moved are on paths with over 700 ps of slack.
- Every other figure of W1a and W1b equals R1c and R1b: power 43.9 and
  360.0 mW, IR drop 0.51% and 0.30% in the slice, 1.55% and 1.98% at the top.

4. Decision
===========

B1 and B2 are fixed on A0 and B0 as released, and covered by the whole runs
W1a and W1b and by W1c up to its DRC check; W1c's whole verdict waits for
release 1.1. The weakness that the B0 top's sign-off read the uncorrected
view is gone from the README.
