=================================
S9 to S12: A0 and B0 signed off
=================================

1. Runs
=======

Both steppings were built once, from a clean checkout of commit ``820d806``
(the A0 slice at ``2775642``, whose slice inputs are the same), with
``make slice-gds top-gds b0-gds``, and every run below read that one build.
The whole runs were made one at a time, the tops with ``--record``:

.. code-block:: text

   signoff run signoff/export_slice.toml -j 4                  (S9)
   signoff run signoff/export_unit.toml --record -j 4          (S10)
   signoff run signoff/export_slice_b0.toml --record -j 4      (S11)
   signoff run signoff/export_unit_b0.toml --record -j 4       (S12)

The own checks of A0 (C3) ran ``make checks`` on S9 and S10 with the final
layouts, and those of B0 (C4) the same targets with the B0 inputs of
``make signoff``. A partial run of the B0 top (S12a), every check but DRC,
power, IR, mutants, levels, goals and record, ran beside S10 to find faults
early.

2. Verdicts
===========

.. code-block:: text

   S9   SIGNOFF PASS export_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S10  SIGNOFF PASS export_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   S11  SIGNOFF PASS export_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   S12a SIGNOFF PARTIAL export_unit_b0 (not signed off): 24 passed; not run: mutants, antenna, power,
        ir, drc, rebuilt, levels, goals, faults, record
   S12  stopped in DRC; the whole run was made in the release as R1d

The first whole run of the B0 slice failed one item, which the ECO's patch
finder caused (run E1), and was stopped:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

3. Figures
==========

The table gives the main figures of each run, and of the own checks on the
same layouts.

.. table::

   ===========================  ==============  ==============  ==============  ==============  =========
   Figure                       A0 slice (S9)   A0 top (S10)    B0 slice (S11)  B0 top (S12a)   Limit
   ===========================  ==============  ==============  ==============  ==============  =========
   setup at SS                  +0.138 ns       +0.010 ns       +0.138 ns       +0.010 ns       0
   hold at FF                   +0.006 ns       +0.007 ns       +0.006 ns       +0.007 ns       0
   IR drop, VDD                 0.51%           1.55%           0.51%           S12             1%, 2%
   IR drop, VSS                 0.30%           1.98%           0.30%           S12             1%, 2%
   power, workload at TT        43.9 mW         360.0 mW        43.9 mW         S12
   placed cells                 23,180          23,091          23,174          23,191
   mutants, all                 100%            93%             100%            S12             85%
   cells added, ECO             -               -               4               104             300
   cells moved, ECO             -               -               0               0               231, 227
   ===========================  ==============  ==============  ==============  ==============  =========

The own checks gave the following. C4's flat timing read the B0 top's netlist
and parasitics from S12a, whose layout S12 judges.

.. table::

   ===========================  =================================  =================================  ========
   Figure                       A0 (C3)                            B0 (C4)                            Limit
   ===========================  =================================  =================================  ========
   flat setup at SS             +16.6 ps                           +20.3 ps                           0
   flat hold at FF              +10.0 ps                           +10.0 ps                           0
   slice offsets at SS          -9.7 to +10.9 ps                   -9.8 to +10.9 ps                   30 ps
   slice offsets at FF          +7.6 to +13.1 ps                   +7.6 to +13.0 ps                   30 ps
   grant loop at SS             261.6 ps                           256.5 ps                           235, 0
   IR drop summed, VDD          2.06%                              with S12                           3%
   IR drop summed, VSS          2.28%                              with S12                           3%
   scan shift                   18 chains pass                     18 chains pass
   four-state after reset       pass at both levels                pass at both levels
   targets                      pass                               pass
   ===========================  =================================  =================================  ========

4. Changes since S7 and S8
==========================

The top's grid changed for the bump feed (run G1), which moved its edge M7
pairs and so its routing. Its setup slack fell from +0.038 to +0.010 ns, its
wire length rose from 357,411 to 397,733 um, and the grant loop fell from
347.8 ps (C2) to 261.6 ps in flat timing. The cause of the longer wire was
not analysed. The top's IR drop is now judged at the bumps: 1.55% on VDD and
1.98% on VSS, where S8 read 1.40% with every strap fed.

5. Not checked
==============

The release bars (``signoff run --release``) were not run. The B0 top's whole
run S12 was started after S11 and stopped in its DRC (46 of 516 windows done),
with every check before it passed, so the DRC, IR drop, mutants, levels and
ECO goals of the B0 top, and the IR drop summed over both B0 levels, are not
yet judged in a whole run here. They were judged in the release run, where
R1d gave SIGNOFF PASS and C6 the summed drop ("R1: release 1.0"). At
``-j 4`` a top's whole run took 2 hours 43 minutes (S10, beside other runs),
most of it in DRC, whose 516 windows ran four at a time on a machine of 15
cores. At ``-j 12`` it took 62 to 70 minutes (R1b, R1d).
