=======================================
G1: top IR drop with the chip's bumps
=======================================

1. Cause
========

Runs S6 and S8 judged the top's static IR drop with every M9 strap fed along
its whole length, which is how a grid without ``power.sources`` is read. M9 is
the top metal, so the chip feeds the unit through bumps above it, and the
straps' own drop between the bumps was left out of the 1.40% of S8.

The feed assumed here is a bump grid of 50 um pitch over the unit, VDD and VSS
in a checkerboard, the first bump 25 um from the unit's lower left corner in
both directions. Each bump has a pad of about 16 um and lands on every M9
strap of its own net under it. ``flow/export_unit/bumps.py`` writes the feed
points from the final DEF, one where each such strap crosses the pad's middle
line, and the top's sign-off configurations of both revisions include them
(Integration notes, section 6). A bump whose pad covers no strap of its net
feeds nothing and is counted in the file's header.

2. Trials
=========

Each trial ran the power and IR checks alone on an A0 top built with the grid
shown, with each slice's power taken as its whole run's (43.94 mW, run S9),
since the slices' runs were not under the trial's folder. The cells and the
workload are those of A0, so power was 359.3 to 360.2 mW in every trial.

.. table::

   =====  =============================================  =======  ======  ======  ==============
   Trial  Grid                                           Points   VDD     VSS     Worst place
   =====  =============================================  =======  ======  ======  ==============
   G1a    A0 (M8, M9 1.6 um every 21.6 um per net)       45, 36   6.52%   9.41%   VSS near slice 7
   G1b    M9 pairs every 25 um under the bump columns     54, 54   5.26%   -       west strip
   G1c    M8, M9 2 um every 3.125 um, sparse V8 arrays   153,153  2.53%   3.07%   west strip, y 106
   G1d    G1c, edge M7 pairs 4 um in from the die edge   153,153  1.55%   1.98%   west strip, y 106
   =====  =============================================  =======  ======  ======  ==============

In the A0 grid, 27 of the 108 bumps had no strap of their net under their
pad. The drop map of G1b still showed 2% to 3% over the whole die, so the
drop lay in the straps between the bumps. G1c put two or three straps of each
net under every pad and lowered the whole die below 1.3%, leaving one spot:
the hold buffers along the west strip's inner edge (x = 9 um, y = 106 um),
fed through 8 um of M2 rail from the M7 pair at the die edge. G1d moved the
edge pairs 4 um in, near the middle of both 10 um strips. VDD's worst point
lies at ``hold13599`` and VSS's at ``hold12362``, both in that cluster.

.. code-block:: text

   G1a  fail drop/VDD: 6.5239 % (at most 2), 45.7 mV at hold13599 (9.207, 106.11)
        fail drop/VSS: 9.4053 % (at most 2), 65.8 mV at u_slice7 (139.104, 866.136)
   G1c  fail drop/VSS: 3.0747 % (at most 2), 21.5 mV at hold12291 (8.829, 105.84)
   G1d  PASS  ir  2 of 2 items passed

3. Fix
======

Commit ``1252c35`` takes G1d's grid into the A0 flow. The shift of the M7
pairs changed the top's routing, and one port path into slice 0
(``se_exp1_valid``) ended 0.9 ps short of setup once its two hold buffers were
routed. The route stage now repairs setup after the hold buffers are routed,
and one threshold swap closed it (+10.8 ps setup, +8.1 ps hold at the
stage's report). The grant loop fell from 340.8 to 251.0 ps at the same
report, against the 235 ps kept for ECO 1. The figures of the whole run on
this grid are in "S9 to S12: A0 and B0 signed off".

4. Not checked
==============

The bump grid's place over the unit is an assumption that chip integration
must keep: the unit's origin on the grid, 25 um from a bump in x and y. The
trials' VSS drop at G1d is 1.98% against the top's 2%, so a bump plan with
less feed than this one would fail. No trial moved the hold-buffer cluster
itself. Current density is not judged by the sign-off command, and was not
checked.
