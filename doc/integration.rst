=============================================
Ordered-append export unit: integration notes
=============================================

1. Hand-off views
=================

The unit is delivered as the top level ``export_unit`` with eight placed
copies of the hardened slice ``export_slice``. ``make handoff`` collects the
views below from a build of both levels to GDS and the top's whole sign-off
run.

.. table::

   =========================  ================================================  =======================
   View                       Source                                            Level
   =========================  ================================================  =======================
   GDS                        routed layout, slices merged at the top           slice, top
   abstract (LEF)             routed slice, every layer up to M6 blocked        slice
   Liberty, SS, TT and FF     routed slice with its parasitics, one corner a    slice
                              session, from constraints without drivers
   register clock mean        the same sessions, at each corner                 slice
   netlist                    final database                                    slice, top
   parasitics (SPEF)          the flow's extraction, the sign-off run's at top  slice, top
   constraints                by level and mode                                 slice, top
   pin order                  the slice's final DEF, by edge                    slice
   =========================  ================================================  =======================

The slice's pins are ordered west (337, north to south), north (63, west to
east) and east (281, north to south). Slices 4 to 7 are mirrored about the
horizontal axis at the top, which reverses the order along their west and
east edges. The list is kept as a table beside this document and is written
from the final DEF.

The die of the top is 278.208 by 918.0 um, and the slice's is 257.472 by
105.84 um. Signal routing stops at M6 in the slice and at M7 at the top, and
the slice's supply pins are its M6 straps.

2. Slice port budgets
=====================

The slice budgets follow from the top's, which the specification sets at the
die edge. Each adds the top's port buffer in the edge strip and its wire to
the slice edge (45 ps at SS, 15 ps at FF, measured on a BUFx4 driving about
6 um of M4 and M5), and carries the 30 ps by which the top's clock tree may
place the slice's registers away from the band's, in both directions. The
``seq_`` link leaves the top 530 ps for its register, three repeaters over up
to 450 um of M7 and setup (about 305 ps at SS), and the slice keeps 581 ps,
which the reset's fan-out to every register needs.

.. table::

   ==============================  ==========  ==========  ==========================
   Ports                           Max (ps)    Min (ps)    Derivation of the maximum
   ==============================  ==========  ==========  ==========================
   ``se_*`` in and out             545         -15         470 + 45 + 30
   ``pa_*`` in and out             665         -15         590 + 45 + 30
   ``seq_*`` in and out            560         -30         530 + 30
   ``core_rst_n``, ``scan_*``      560         -30         530 + 30
   ==============================  ==========  ==========  ==========================

The minimum of -15 ps is the 15 ps of the top's buffer at FF less the 30 ps
offset, and the ``seq_`` minimum counts the top's register and wire as zero. The budgets are written in the slice's constraints and in its sign-off
configuration.

3. Clocks and resets
====================

Each slice takes ``core_clk`` on its north edge and a registered
``core_rst_n`` from the top band, used as a synchronous reset. The top's
``core_rst_n`` is synchronized in the band by two flip-flops and is bounded by
a maximum delay of 588 ps as an asynchronous input. ``fab_clk`` and
``fab_rst_n`` reach only the register file in the band.

The top's clock tree places each slice's register mean within 30 ps of the
band's at SS and FF. The slice's timing view gives only its shortest and
longest clock tree path, whose middle lies 10 to 15 ps above the registers'
mean, so the slice's build also writes that mean for each corner, measured
at an ideal edge on ``core_clk`` (257.2 ps at SS, 151.9 ps at FF). An
integrator who balances the slices again should use the mean.

4. Scan
=======

Every flop is a scan flop and the chains are stitched by location after the
first global placement. ASAP7's scan flop has only an inverted output, so each
chain inverts at every stage, and a shift pattern must allow for it.

.. table::

   ===========================  ========================  ==================
   Chains                       Top ports                 Clock
   ===========================  ========================  ==================
   slice *i*, chains 0 and 1    ``scan_in/out[2i+1:2i]``  ``core_clk``
   top band, core               ``scan_in/out[16]``       ``core_clk``
   top band, fabric             ``scan_in/out[17]``       ``fab_clk``
   ===========================  ========================  ==================

5. Export completion
====================

The export unit lists a grant record as soon as the grant is made, so a record
gives order and space only. Primitive assembly must not read a workgroup's
slots before the shader engine has reported to the primitive distributor that
the workgroup's last export was sent. That report is part of the shader
engine's interface with the distributor and does not pass through this unit.
It must allow for the delays below, counted from the cycle in which the
engine drives the last export.

.. table::

   ========  ====================================  ===============================
   Stepping  Last export taken at the slice pins   First read that returns it
   ========  ====================================  ===============================
   A0        same cycle                            taken in that cycle or later
   B0        one cycle later (register stage)      taken in that cycle or later
   ========  ====================================  ===============================

A read taken in the cycle in which an export to its slot and kind is taken
returns that export (Ports and registers, section 3.4). A report that reaches
the distributor no earlier than the last export reaches the slice pins is
therefore enough in both steppings.

