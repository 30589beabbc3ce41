============================================================
P5 and S2: top routed with 10 um strips and its sign-off run
============================================================

1. Cause
========

The top's first whole sign-off run stopped its netlist checks at once: the
scan-out port buffers of the top's own chains had the names of their output
nets, which the sign-off command's netlist reader refuses.

.. code-block:: text

   ERROR rtl   yosys exited with 1: final.v:104821: ERROR: Failed to detect
               width for identifier \scan_out_16_port!

The buffers were renamed, and each of the top's two chains now ends on a lone
flop with a synchronous reset, as the slice's do, so that ``scan_out`` is known
after reset. With that placement the 8 um strip beside slice 7 needed 401 nets
across an edge that offers 336 tracks, and global routing failed again:

.. code-block:: text

   [WARNING GRT-1285] 401 nets must cross the edge of the area from
   (0.0, 812.2) to (8.6, 918.0) um, but ... the router counts 336 tracks

2. Fix
======

The strips are 10 um wide (commit ``cdf0778``). The die is 278.208 by
918.0 um. The top routes with 31 edges over the adjusted capacity, each with
free tracks, and no router violation. The grant loop keeps 275.2 ps of setup
slack on the flow's extracted wires.

3. Sign-off run S2
==================

A whole sign-off run of the top at ``cdf0778`` on 8 cores gave these results.
The slice's own report folder had been emptied before it, so the check that
the slice passed at its own level could not find that run.

.. table::

   ===========  ==========================================================  ======
   Check        Result                                                      Status
   ===========  ==========================================================  ======
   slack        setup +0.015 ns at SS, hold +0.004 ns at FF, both modes     pass
   clocks       16 of 16 items                                              pass
   ir           0.98% on VDD and VSS, against the top's 2.0%                pass
   lvs          7 of 7 items                                                pass
   routing      no router violation                                         pass
   drc          3 of 3 items, on 516 windows of the die                     pass
   structure    ahb_hreadyout and ahb_hresp constant, 27 AHB inputs          fail
                unread, none listed
   crossings    64 crossings of the control and status handshakes and       fail
                the reset with no entry
   levels       no run of the slice has judged this GDS                     fail
   record       no recorded figures of the top yet                          error
   ===========  ==========================================================  ======

The run took 90 minutes on 8 cores, most of it in DRC. Its last line reads:

.. code-block:: text

   SIGNOFF FAIL export_unit (not signed off): 26 passed; failed: structure,
   crossings, levels, record; not applicable: frozen, antenna, rebuilt, faults

Both failures are items of the configuration, not of the layout. The AHB
outputs are constant and the inputs unread as the interface specifies (no wait
states, OKAY only, word accesses), and the crossings are the synchronizers and
qualified words of the plan. They are now listed with their reasons. A second
run has not been made, so neither fix is judged yet. The levels check needs a
run of the slice on the same GDS before the top's, and the record check a
first run of the top with ``--record``. Both stand in the pending list.

4. Not checked
==============

Flat timing across the hierarchy and the summed IR drop need
the slice's sign-off outputs, which are gone with its emptied folder.
