=============
Run log index
=============

Every run that decided something is listed below, newest last. Slack is the
worst setup slack at SS with 5% OCV and 35 ps uncertainty, from the stage's own
report with ideal clocks. Hold, overflow and DRC are not measured before the
clock tree and routing, and are marked with a dash. Cells are placed standard
cells without taps, fill or macros. Area is the placed cell and macro area.

.. table::

   ====  ==========  ======================  =========  =========  ==========  ====  ========  ===  ===========  ======
   Run   Level       Source                  Stage      WNS (ns)   TNS (ns)    Hold  Overflow  DRC  Area (um2)   Cells
   ====  ==========  ======================  =========  =========  ==========  ====  ========  ===  ===========  ======
   P1a   slice       0d9c5a9, WB_DEPTH 2     placement  +0.176     0           -     -         -    10,923       12,984
   P1b   slice       0d9c5a9, WB_DEPTH 3     placement  +0.154     0           -     -         -    11,338       14,570
   P1c   slice       0d9c5a9, WB_DEPTH 4     placement  +0.137     0           -     -         -    11,882       17,686
   P2a   top         686e094, RTL 6f218f9    placement  +0.019     0           -     -         -    -            17,094
   P2b   top         7fefd33                 placement  +0.016     0           -     -         -    221,427      21,272
   ====  ==========  ======================  =========  =========  ==========  ====  ========  ===  ===========  ======

Each group of runs has a record of its cause and fix: "P1: write-buffer depth
at placement" for P1a to P1c, and "P2: grant loop at placement" for P2a and
P2b.
