===============================
S1: whole sign-off of the slice
===============================

1. Run
======

The slice of commit ``2f5d471`` was built from its committed files with
``make slice-gds`` and judged by one whole run of the sign-off command on
8 cores, which took 23 minutes. Its last line reads:

.. code-block:: text

   SIGNOFF PASS export_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The checks that are not applicable have nothing to judge here: the slice is
not an ECO, ASAP7 has no antenna rules, and no view is committed, no block is
hardened inside the slice, no goal is bounded at this level and no fault is
listed.

2. Figures
==========

The main figures of the run are listed below.

.. table::

   ==========================  ============  ======================
   Figure                      Value         Limit
   ==========================  ============  ======================
   setup slack, SS             +0.138 ns     at least 0
   hold slack, FF              +0.006 ns     at least 0
   clock skew                  0.050 ns
   port skew                   0.034 ns
   clock slew at TT            39.5 ps       60 ps
   clock latency, SS           0.278 ns
   IR drop                     0.51%         1.0% (slice share)
   power, workload at TT       43.9 mW       (33.0 mW in the SRAMs)
   utilization                 46.9%         46%
   placed cells                23,180
   router violations, DRC      0, 0
   lines, branches covered     100%, 100%    90%
   mutants caught              100%          85%, 70% control
   ==========================  ============  ======================

The die is 257.472 by 105.84 um, and the outline is frozen at that size.

3. Not judged here
==================

The slice's timing inside the top's clock tree, and its hold at the top with
the top's wires on its ports, are judged by the flat timing check once the
top is routed. The hold slack of 6 ps at FF is the smallest margin of the run.
