=====================
R1: release 1.0
=====================

1. Run
======

Release 1.0 was made from a clean checkout of commit ``8d894a4`` into an
empty ``build/``. One command built both steppings to GDS and judged every
level, and the release bars of the B0 top followed it on the same build:

.. code-block:: text

   make -j 2 signoff SIGNOFF_JOBS=12 RELEASE="export_slice export_unit export_slice_b0" \
       RECORD=export_unit_b0
   make release-export_unit_b0 SIGNOFF_JOBS=12

The flow kept its pinned 4 threads, and the sign-off command ran on 12 cores,
one whole run at a time. The release bars compare each level's figures with
``runs/signoff.csv``, and the sign-off command refuses to record in a release.
A0 and the B0 slice had recorded figures from runs S9 to S11, so their whole
runs in ``make signoff`` were the release runs. The B0 top had none, so its
whole run recorded its figures (R1d), and its release run (R1e) came after
the own checks. Each level was thus judged once in a whole run with the
release bars, and the B0 top once more before them.

.. table::

   ======  ==================  ==========================  ===========
   Run     Level               Flags                       Time
   ======  ==================  ==========================  ===========
   -       flow, both steps    to GDS, THREADS 4           8 min
   R1a     A0 slice            ``--release``               20 min
   R1b     A0 top              ``--release``               70 min
   R1c     B0 slice            ``--release``               20 min
   R1d     B0 top              ``--record``                62 min
   C5, C6  own checks, A0, B0  ``make checks``             10 min
   R1e     B0 top              ``--release``               75 min
   ======  ==================  ==========================  ===========

2. Verdicts
===========

``make signoff`` ended with status 0 after 191 minutes. The verdict lines
were these:

.. code-block:: text

   R1a  SIGNOFF PASS export_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   R1b  SIGNOFF PASS export_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   R1c  SIGNOFF PASS export_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   R1d  SIGNOFF PASS export_unit_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   C5   checks: PASS
   C6   checks: PASS
   R1e  SIGNOFF PASS export_unit_b0: 31 passed; not applicable: antenna, rebuilt, faults

Each release report holds ``"release": true`` and an empty list of checks
not run. The record check passed 19 to 21 items at every released level, so
every main figure lay within 2% of the record, and R1e read the same figures
as R1d. R1d wrote the B0 top's 19
figures to the record, as its record line says:

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared

3. Figures against the README
=============================

The layouts are the same as those of runs S9 to S12a. Every figure that the
README gives from those runs came out unchanged, in the table below in the
README's rounding, and the own checks gave the figures of C3 and C4 again.

.. table::

   ===========================  ==========  ==========  ==========  ==========  =========
   Figure                       A0 slice    A0 top      B0 slice    B0 top      Limit
   ===========================  ==========  ==========  ==========  ==========  =========
   run                          R1a         R1b         R1c         R1d
   setup at SS                  +0.138 ns   +0.010 ns   +0.138 ns   +0.010 ns   0
   hold at FF                   +0.006 ns   +0.007 ns   +0.006 ns   +0.007 ns   0
   IR drop, VDD                 0.51%       1.55%       0.51%       1.55%       1%, 2%
   IR drop, VSS                 0.30%       1.98%       0.30%       1.98%       1%, 2%
   power, workload at TT        43.9 mW     360.0 mW    43.9 mW     360.0 mW
   placed cells                 23,180      23,091      23,174      23,191
   wire length                  407,956 um  397,733 um  407,984 um  398,669 um
   mutants, all                 100%        93%         100%        93%         85%
   cells added, ECO             -           -           4           104         300
   cells moved, ECO             -           -           0           0           231, 227
   DRC markers judged           0           0           0           0           0
   ===========================  ==========  ==========  ==========  ==========  =========

These lines are from R1e's report of the B0 top:

.. code-block:: text

   drop/VDD          1.5504 % (at most 2), 10.9 mV at u_slice7 (139.104, 865.752)
   drop/VSS          1.9794 % (at most 2), 13.9 mV at hold12344 (9.261, 105.84)
   eco_cells         104 (at most 300)
   cells_moved       0 (at most 227)
   frozen            ports, pins, pin_order, outline, clock_tree: 0 changes each

The own checks read the same layouts and the runs' reports:

.. table::

   ===========================  ====================  ====================  ========
   Figure                       A0 (C5)               B0 (C6)               Limit
   ===========================  ====================  ====================  ========
   flat setup at SS             +16.6 ps              +20.3 ps              0
   flat hold at FF              +10.0 ps              +10.0 ps              0
   grant loop at SS             261.6 ps              256.5 ps              235, 0
   IR drop summed, VDD          2.06%                 2.06%                 3%
   IR drop summed, VSS          2.28%                 2.28%                 3%
   scan shift                   every chain passes    every chain passes
   four-state after reset       pass, both levels     pass, both levels
   targets                      pass                  pass
   ===========================  ====================  ====================  ========

The B0 top's whole run and the B0 summed IR drop, which run S12 left open,
are R1d and C6.

4. Not checked
==============

DRC ran on a sample of windows, as the sign-off command draws them: 516 of
the top's 2,576 and 58 of the slice's 286 (``--seed`` draws others). The
rules that stock blocks break too, 11 in the slice and 14 at the top, were
not judged (28,870 markers in the A0 slice's windows, 470,105 in the top's). The hand-off views were built afterwards from the same build, by the
hand-off scripts of a later commit that changes no layout or sign-off input
(run H1). The release bars of A0 and the B0 slice were applied in their only
whole run of the release, not in a second run after ``make signoff``.
