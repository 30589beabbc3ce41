========================================
E1: ECO 1 and ECO 2 on the A0 layouts
========================================

1. Method
=========

B0 is made from the routed A0 databases of commit ``820d806`` by one scripted
stage per level (``make b0-gds``). The B0 RTL is synthesized with the A0
script, and the patch finder compares it with the A0 final netlist by random
simulation (8,192 patterns, every register, clock-gate and macro output free),
as the specification's section 10.4 describes. The patch is placed with every
A0 cell locked, the nets whose pins changed lose their wires, and they are
routed again from incremental global routes. Fill is put back last. The slice's
B0 views are written as A0's, and the top's ECO runs on them.

2. ECO 2, slice
===============

Only the two export-ready registers differ. Their fan-in cones are copied
from the B0 netlist down to nets that A0 already carries:

.. code-block:: text

   compare points: 12302 start, 12302 target, 2 differ
   differs: u_export_ingress.export_ready[0]$_SDFF_PP0_/D
   differs: u_export_ingress.export_ready[1]$_SDFF_PP0_/D
   patch: 4 cells added, 10 removed, 2 pins rewired
   simulation after the patch: 0 compare points differ

The first whole run of the B0 slice failed the port-buffer check: a new gate
read ``core_rst_n`` at the port, because the finder had taken the port's own
net for the reset's function. The finder now takes an input port's net last
(commit ``820d806``), and the gate reads the port buffer's inverted copy.

3. ECO 1, top
=============

The room check feeds every register of the grant loop, so the finder does not
copy cones there. For each engine it finds the A0 net or gate pins that carry
``credit >= 256`` (its credit's bits 8 and 9), and drives them from a copy of
the B0 check ``credit >= count``, synthesized alone (``eco/b0/room_check.sv``),
since synthesis of the whole B0 top merges it into the grant select. Four
engines had a net of the A0 check of their own, and in four synthesis had
merged it into an OA21 with the grant enable, whose two credit pins both move
to the new check:

.. code-block:: text

   engine 0: _04230_ moved to the new check
   engine 1: _14167_/A1 _14167_/A2 moved to the new check
   ...
   patch: 104 cells added, 4 removed, 12 pins rewired
   simulation after the patch: 0 compare points differ

4. Result
=========

Timing is the stage's own report at SS (setup) and FF (hold), with one corner
for the export-ready paths. Counts are the sign-off command's ``frozen``
figures of the B0 whole runs.

.. table::

   ===============================  ==========  ==========  ==========  ==========
   Figure                           Slice A0    Slice B0    Top A0      Top B0
   ===============================  ==========  ==========  ==========  ==========
   cells added                      -           4           -           104
   cells removed                    -           10          -           4
   cells resized                    -           0           -           0
   cells moved                      -           0           -           0
   nets rerouted                    -           34          -           294
   limit, added and resized         -           300         -           300
   limit, moved                     -           231         -           227
   export_ready[0] setup, SS        149.7 ps    196.5 ps    -           -
   export_ready[1] setup, SS        127.0 ps    158.8 ps    -           -
   grant loop setup, SS             -           -           251.0 ps    244.0 ps
   worst setup, stage report        127.5 ps    118.8 ps    10.8 ps     12.2 ps
   worst hold, stage report         7.2 ps      10.1 ps     8.1 ps      8.1 ps
   ===============================  ==========  ==========  ==========  ==========

The grant loop lost only 7 ps. Its worst path, in A0 and in B0, runs from a
head-count register through the credit adders into the credit register, and
the new comparators load the head-count registers but do not lie on it. No cell was resized or moved, and no timing
repair was needed after either patch.

5. Not checked
==============

The patch finder's matches rest on random simulation. The sign-off command's
equivalence check proves each B0 netlist against the resynthesized B0 RTL.
