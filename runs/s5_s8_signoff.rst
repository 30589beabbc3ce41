==========================================================
S5 to S8: both levels signed off, flat timing and balance
==========================================================

1. First runs on one layout
===========================

Both levels of commit ``b77e250`` were built from their committed files on 8
threads and judged by one whole sign-off run each, the slice first (S5) and
then the top with ``--record`` (S6). Two earlier runs on the same layouts are
not counted: S3, a whole run of the slice at ``d72a920`` that passed with the
figures of S1, and S4, a run of the top that was cut off by a machine stop
after its first 16 checks had passed. The last lines of S5 and S6 read:

.. code-block:: text

   SIGNOFF PASS export_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS export_unit: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The top's run took 101 minutes on 8 threads. Its levels check found the
slice's run on the same GDS, and its structure and crossings checks, which
failed in S2, passed with the listed items.

2. Flat timing of S5 and S6 (run C1)
====================================

The flat timing check read both levels' final netlists and sign-off
parasitics, with all eight slice instances, and failed in two ways:

.. code-block:: text

   FAIL clock offset SS u_slice6: mean 586.9 ps over 5530 registers,
        band 630.3 ps, offset -43.4 ps (limit 30 ps)
   FAIL flat hold func FF: worst slack -0.3 ps at
        u_slice1/u_export_ingress.bad_kind$_SDFF_PP0_/D (limit 0)

Six slices were 34 to 43 ps early at SS and all were within 15 ps at FF. The
flow's own balance had put them at -29 to +2 ps at SS. It took a slice's
register latency as the middle of its view's shortest and longest clock tree
path, which lay 14.5 ps above the registers' mean at SS and 9.9 ps at FF. At
routing, that error made slice 1 look 28 ps late, so the balance delayed the
band's registers by one buffer and left the other slices early.

The hold miss is the input ``se_exp0_kind[3]`` through the top's port buffer
into slice 1. The top's sign-off, which times the slice by its view, found no
hold slack below +4.2 ps, so the view read this path at least 4.5 ps better
than flat timing, and the top's routed margin of 2 ps did not cover it.

The grant loop kept 282.8 ps at SS against 235 ps, and the summed IR drop was
1.61% on VDD and 1.40% on VSS against 3%.

3. Fix (run P6)
===============

The slice's views now carry the registers' mean clock arrival at each corner,
measured at an ideal edge on the clock port, and the balance carries it to the
slew at each slice's pin with the view's tree paths (commit ``34380c3``). The
top's routed hold margin is 8 ps. Both GDS files are written without time
stamps (commit ``eeb0521``), because a rebuild in a new checkout otherwise gave
the slice's GDS a new checksum and the level check could no longer match it
to the slice's run.

With the fix, the tree step delayed slices 1 and 4 by one buffer each, routing
put no delay on the band, and hold repair at routing inserted 2,126 buffers,
1,438 of them in the port strips. Global routing ended with 16 edges over
their adjusted capacity and detailed routing with no violation. The flat check
on the flow's own extraction of the top and the slice's sign-off parasitics
gave:

.. table::

   ======================  ==================  ==================
   Figure                  C1 (S5, S6)         P6 (flow's wires)
   ======================  ==================  ==================
   slice offsets at SS     -43.4 to -12.2 ps   -16.0 to +15.9 ps
   slice offsets at FF     -14.2 to -0.6 ps    +2.4 to +13.9 ps
   flat hold at FF         -0.3 ps             +10.0 ps
   flat setup at SS        +49.3 ps            +43.8 ps
   grant loop at SS        282.8 ps            340.8 ps
   ======================  ==================  ==================

4. Runs on the fixed layout
===========================

Both levels of commit ``eeb0521`` were built again from their committed files
and judged in the same order: the slice (S7) and then the top with
``--record`` (S8), 22 and 85 minutes on 8 threads. The slice's figures equal
those of S5. Their last lines read:

.. code-block:: text

   SIGNOFF PASS export_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS export_unit: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The own checks then ran on the same layouts and sign-off outputs (run C2) and
passed: flat timing, the summed IR drop, scan shift through every chain of
both levels, four-state after reset and the targets. Scan shift through the
top's 18 chains first ran out of memory in the simulator's build, on the
million fill and tap cells of the final netlists. It passed once the check
left cells without pins out (commit ``29f5174``), and the slice's chains and
the bad case gave the same results as before.

.. table::

   ===========================  ==============  ==============  =============
   Figure                       S6 and C1       S8 and C2       Limit
   ===========================  ==============  ==============  =============
   top setup at SS              +0.015 ns       +0.038 ns       0
   top hold at FF               +0.004 ns       +0.009 ns       0
   flat setup at SS             +49.3 ps        +41.3 ps        0
   flat hold at FF              -0.3 ps         +10.0 ps        0
   slice offsets at SS          -43.4 to -12.2  -19.8 to +12.5  30 ps
   slice offsets at FF          -14.2 to -0.6   -0.1 to +12.0   30 ps
   grant loop at SS             282.8 ps        347.8 ps        235 ps
   top IR drop, VDD             1.10%           1.40%           2%
   IR drop summed, VDD          1.61%           1.90%           3%
   top placed cells             20,885          22,751          about 14,000
   top power, workload at TT    358.0 mW        359.3 mW
   ===========================  ==============  ==============  =============

Most of the 1,866 added cells are hold buffers on port paths into the slices,
of which routing inserted 2,126 against 73 before. The top's IR drop rose from
1.10% to 1.40%, and its cause was not analysed.

5. Not checked
==============

The release bars (``signoff run --release``) were not run. The slice's hold
slack of 6 ps at FF is judged on its own and, inside the top, by flat timing,
which found +10.0 ps there.
