=============
Run log index
=============

Every run that decided something is listed below, newest last. Slack is the
worst setup slack at SS with 5% OCV and 35 ps uncertainty, from the stage's own
report with ideal clocks. Hold, overflow and DRC are not measured before the
clock tree and routing, and are marked with a dash. From the clock tree on,
clocks are propagated, hold is the worst slack at FF in ns, and the routed
stage is timed on extracted wires. Overflow is in tracks over the adjusted
capacity after repair, and DRC counts the router's markers. Cells are placed
standard cells without taps, fill or macros. Area is the placed cell and macro
area.

.. table::

   ====  ==========  ======================  =========  =========  ==========  ======  ========  ===  ===========  ======
   Run   Level       Source                  Stage      WNS (ns)   TNS (ns)    Hold    Overflow  DRC  Area (um2)   Cells
   ====  ==========  ======================  =========  =========  ==========  ======  ========  ===  ===========  ======
   P1a   slice       0d9c5a9, WB_DEPTH 2     placement  +0.176     0           -       -         -    10,923       12,984
   P1b   slice       0d9c5a9, WB_DEPTH 3     placement  +0.154     0           -       -         -    11,338       14,570
   P1c   slice       0d9c5a9, WB_DEPTH 4     placement  +0.137     0           -       -         -    11,882       17,686
   P2a   top         686e094, RTL 6f218f9    placement  +0.019     0           -       -         -    -            17,094
   P2b   top         7fefd33                 placement  +0.016     0           -       -         -    221,427      21,272
   P3a   slice       8df66ab, first flow     tree       +0.019     0           +0.010  -         -    12,384       22,850
   P3a   slice       8df66ab, first flow     glob. rt.  +0.102     0           +0.013  798       -    12,500       24,187
   P3b   slice       35a2c39, routed flow    tree       +0.019     0           +0.010  -         -    12,285       21,737
   P3b   slice       35a2c39, routed flow    glob. rt.  +0.103     0           +0.012  46        -    12,409       23,180
   P3b   slice       35a2c39, routed flow    routed     +0.128     0           +0.007  -         0    12,409       23,180
   P3b   slice       35a2c39, routed flow    sign-off   +0.138     0           +0.006  -         0    12,264       23,180
   P4a   top         1e8e608, top flow       sign-off   +0.059     0           -0.003  -         0    221,883      25,671
   P4b   top         35a2c39, top flow       tree       +0.012     0           +0.004  -         -    221,527      21,374
   P4b   top         35a2c39, top flow       glob. rt.  +0.037     0           +0.006  429       -    221,883      25,671
   P4b   top         35a2c39, top flow       routed     +0.051     0           +0.007  -         0    221,902      25,810
   P4b   top         35a2c39, top flow       sign-off   +0.056     0           +0.006  -         0    221,902      25,810
   P4c   top         35a2c39, top flow       tree       +0.012     0           +0.002  -         -    221,486      20,901
   P4c   top         35a2c39, top flow       glob. rt.  +0.022     0           +0.001  25        -    221,488      20,930
   P4c   top         35a2c39, top flow       routed     +0.037     0           +0.005  -         0    221,501      21,057
   P4c   top         35a2c39, top flow       sign-off   +0.041     0           +0.005  -         0    221,501      21,057
   P4d   top         35a2c39, later views    tree       -0.002     -0.002      -0.001  -         -    221,629      22,237
   P4d   top         35a2c39, later views    glob. rt.  -          -           -       6,797     -    -            -
   P4e   top         35a2c39, 8 um strips    tree       +0.004     0           -0.001  -         -    221,534      21,194
   P4e   top         35a2c39, 8 um strips    glob. rt.  +0.019     0           +0.004  2         -    221,601      21,889
   P4e   top         35a2c39, 8 um strips    routed     +0.032     0           +0.005  -         0    221,626      22,064
   P4e   top         35a2c39, 8 um strips    sign-off   +0.033     0           +0.005  -         0    221,626      22,064
   P5    top         cdf0778, 10 um strips   routed     +0.017     0           +0.004  31        0    221,490      20,885
   S2    top         cdf0778                 sign-off   +0.015     0           +0.004  -         0    221,490      20,885
   S5    slice       b77e250                 sign-off   +0.138     0           +0.006  -         0    12,264       23,180
   S6    top         b77e250                 sign-off   +0.015     0           +0.004  -         0    221,490      20,885
   C1    flat        b77e250, S5 and S6      flat       +0.049     0           -0.000  -         -    -            -
   P6    top         34380c3, register mean  tree       -0.002     -0.002      -0.001  -         -    221,473      -
   P6    top         34380c3, register mean  glob. rt.  +0.027     0           -0.001  16        -    -            -
   P6    top         34380c3, register mean  routed     +0.042     0           +0.008  -         0    221,654      -
   S7    slice       eeb0521                 sign-off   +0.138     0           +0.006  -         0    12,264       23,180
   S8    top         eeb0521                 sign-off   +0.038     0           +0.009  -         0    221,654      22,751
   C2    flat        eeb0521, S7 and S8      flat       +0.041     0           +0.010  -         -    -            -
   G1d   top         1252c35, bump grid      routed     +0.011     0           +0.008  -         0    -            -
   S9    slice       2775642                 sign-off   +0.138     0           +0.006  -         0    12,264       23,180
   S10   top         820d806                 sign-off   +0.010     0           +0.007  -         0    221,239      23,091
   C3    flat        820d806, S9 and S10     flat       +0.017     0           +0.010  -         -    -            -
   E1    slice B0    820d806, ECO 2          routed     +0.119     0           +0.010  -         0    12,263       23,174
   E1    top B0      820d806, ECO 1          routed     +0.012     0           +0.008  -         0    221,252      23,191
   S11   slice B0    820d806                 sign-off   +0.138     0           +0.006  -         0    12,263       23,174
   S12a  top B0      820d806, partial        sign-off   +0.010     0           +0.007  -         -    221,252      23,191
   C4    flat B0     820d806, S11, S12a      flat       +0.020     0           +0.010  -         -    -            -
   R1a   slice       8d894a4, release        sign-off   +0.138     0           +0.006  -         0    12,264       23,180
   R1b   top         8d894a4, release        sign-off   +0.010     0           +0.007  -         0    221,239      23,091
   R1c   slice B0    8d894a4, release        sign-off   +0.138     0           +0.006  -         0    12,263       23,174
   R1d   top B0      8d894a4, recorded       sign-off   +0.010     0           +0.007  -         0    221,252      23,191
   C5    flat        8d894a4, R1a and R1b    flat       +0.017     0           +0.010  -         -    -            -
   C6    flat B0     8d894a4, R1c and R1d    flat       +0.020     0           +0.010  -         -    -            -
   R1e   top B0      8d894a4, release        sign-off   +0.010     0           +0.007  -         0    221,252      23,191
   W1a   slice B0    07b50ae, frozen grid    sign-off   +0.138     0           +0.006  -         0    12,263       23,174
   W1b   top         1ff6cb3, fixed views    sign-off   +0.010     0           +0.007  -         0    221,239      23,091
   W1c   top B0      1ff6cb3, stopped        sign-off   pass       -           pass    -         -    -            -
   K1    slice 1G    141806e, 850 scripts    routed     +0.099     0           +0.008  -         0    12,421       23,181
   K1    top 1G      141806e, 850 scripts    routed     +0.002     0           +0.007  -         0    221,696      22,968
   K2    slice 1G    141806e, leaf chains    routed     +0.086     0           +0.013  -         0    12,204       20,691
   K2    top 1G      141806e                 routed     +0.050     0           +0.010  -         0    221,477      20,246
   K3    slice 1G    2ba1131, A0's pins      routed     +0.102     0           +0.010  -         0    -            20,846
   K6    top 1G      06f85a6                 routed     +0.028     0           +0.008  -         0    -            20,273
   K7    slice 1G    eafc511, slew 290 ps    routed     +0.064     0           +0.010  -         0    12,254       21,564
   K7    top 1G      eafc511                 routed     +0.015     0           +0.008  -         0    221,501      20,512
   S13a  slice 1G    06f85a6, K6 slice       sign-off   +0.106     0           +0.012  -         0    -            20,846
   S13b  slice 1G    eafc511, K7 slice       sign-off   +0.072     0           +0.011  -         0    -            21,558
   K8    slice 1G    453561f, slew ECO       routed     +0.064     0           +0.010  -         0    12,254       21,565
   K8    top 1G      453561f                 routed     -0.024     -0.254      +0.001  -         0    221,981      26,339
   S13c  slice 1G    453561f, K8 slice       sign-off   +0.072     0           +0.012  -         0    -            21,559
   K9a   top 1G      d80dcd0, all held       routed     -0.006     -0.006      +0.009  -         0    221,474      20,828
   K9e   top 1G      d80dcd0, outputs BUFx4  routed     -0.028     -0.168      +0.008  -         0    221,701      22,882
   K9c   top 1G      d80dcd0, inputs held    routed     +0.011     0           +0.008  -         0    221,432      20,501
   K9d   top 1G      d80dcd0, slew repair    routed     +0.011     0           +0.008  -         0    221,432      20,502
   K9f   top 1G      d80dcd0, no full load   routed     +0.005     0           +0.008  -         0    221,496      20,823
   K9g   top 1G      bcd3a2f                 routed     +0.011     0           +0.008  -         0    221,488      20,972
   R2a   slice       14b4b46, release 1.1    sign-off   +0.138     0           +0.006  -         0    12,264       23,180
   R2b   top         14b4b46, release 1.1    sign-off   +0.010     0           +0.007  -         0    221,239      23,091
   R2c   slice B0    14b4b46, release 1.1    sign-off   +0.138     0           +0.006  -         0    12,263       23,174
   R2d   top B0      14b4b46, release 1.1    sign-off   +0.010     0           +0.007  -         0    221,252      23,191
   R2e   slice 1G    14b4b46, release 1.1    sign-off   +0.072     0           +0.012  -         0    12,109       21,559
   R2f   top 1G      14b4b46, record         sign-off   +0.012     0           +0.009  -         0    221,030      20,964
   R2g   top 1G      14b4b46, release 1.1    sign-off   +0.012     0           +0.009  -         0    221,030      20,964
   C8    flat        14b4b46, R2a and R2b    flat       +0.017     0           +0.010  -         -    -            -
   C9    flat B0     14b4b46, R2c and R2d    flat       +0.020     0           +0.010  -         -    -            -
   C7    flat 1G     14b4b46, R2e and R2f    flat       +0.021     0           +0.009  -         -    -            -
   R3a   slice       1996e43, release 1.2    sign-off   +0.124     0           +0.001  -         0    12,236       22,762
   R3b   top         1996e43, record         sign-off   +0.051     0           +0.009  -         0    221,123      21,940
   R3c   slice B0    1996e43, release 1.2    sign-off   +0.076     0           +0.001  -         0    12,235       22,758
   R3d   top B0      1996e43, record         sign-off   +0.051     0           +0.008  -         0    221,136      22,042
   R3e   slice 1G    1996e43, release 1.2    sign-off   +0.066     0           +0.012  -         0    12,086       21,268
   R3f   top 1G      1996e43, release 1.2    sign-off   +0.034     0           +0.011  -         0    220,978      20,380
   R3g   top         1996e43, release 1.2    sign-off   +0.051     0           +0.009  -         0    221,123      21,940
   R3h   top B0      1996e43, release 1.2    sign-off   +0.051     0           +0.008  -         0    221,136      22,042
   C10   flat        1996e43, R3a and R3b    flat       +0.055     0           +0.009  -         -    -            -
   C11   flat B0     1996e43, R3c and R3d    flat       +0.050     0           +0.009  -         -    -            -
   C12   flat 1G     1996e43, R3e and R3f    flat       +0.049     0           +0.012  -         -    -            -
   R4b   top         e989e40, release 1.3    sign-off   +0.006     0           +0.011  -         0    221,348      24,592
   R4f   top 1G      e989e40, release 1.3    sign-off   +0.012     0           +0.011  -         0    221,004      20,097
   R4c   slice B0    e989e40, release 1.3    sign-off   +0.076     0           +0.001  -         0    12,235       22,758
   R4d   top B0      e989e40, release 1.3    sign-off   +0.009     0           +0.011  -         0    221,361      24,692
   R4a   slice       e989e40, release 1.3    sign-off   +0.124     0           +0.001  -         0    12,236       22,762
   R4e   slice 1G    e989e40, release 1.3    sign-off   +0.066     0           +0.012  -         0    12,086       21,268
   C13   flat        e989e40, R4a and R4b    flat       +0.020     0           +0.009  -         -    -            -
   C14   flat B0     e989e40, R4c and R4d    flat       +0.019     0           +0.009  -         -    -            -
   C15   flat 1G     e989e40, R4e and R4f    flat       +0.023     0           +0.011  -         -    -            -
   ====  ==========  ======================  =========  =========  ==========  ======  ========  ===  ===========  ======

Each group of runs has a record of its cause and fix: "P1: write-buffer depth
at placement" for P1a to P1c, "P2: grant loop at placement" for P2a and P2b,
"P3: slice from placement to GDS" for P3a and P3b, "P4: top clock tree,
routing and GDS" for P4a to P4e, "S1: whole sign-off of the slice" for its
sign-off run, and "P5 and S2: top routed with 10 um strips and its sign-off
run" for P5 and S2, and "S5 to S8: both levels signed off, flat timing and
balance" for S5 to S8, C1, P6 and C2, "G1: top IR drop with the chip's
bumps" for the grid trials G1a to G1d (the table gives G1d's build),
"E1: ECO 1 and ECO 2 on the A0 layouts" for the B0 stages, and "S9 to S12:
A0 and B0 signed off" for S9 to S12, C3 and C4, and "H1: hand-off views of A0 and B0"
for the comparison of the top's Liberty with flat timing (H1) and of the
slice's views with their own timing (H2), and "R1: release 1.0" for R1a to
R1e, C5 and C6, "W1: B0's frozen grid and placement, and both tops on
corrected views" for W1a to W1c, "K1 to K8: the 1 GHz grade from RTL to GDS"
for the grade's builds (the table gives K1, K2, the K3 slice, the K6 top, K7
and K8; the record has K3a to K5), and "S13: the 1 GHz grade's slice signed off"
for S13a to S13c and the grade's own checks that were run, and "K9: the 1 GHz
grade's top, clock tree and port buffers" for K9a to K9g (the K9 builds are
worktrees of ``d80dcd0`` with the stages that the record names; K9g's layout
equals that of a clean build of ``bcd3a2f``), and "R2: release 1.1" for
R2a to R2g, C7 to C9 and the grade's hand-off Liberty against flat timing
(H3), and "R3: three RTL repairs, and release 1.2" for R3a to R3h, C10 to
C12 and the hand-off comparison H4, and "R4: two crossing repairs, and
release 1.3" for R4a to R4f, C13 to C15 and the hand-off comparison H5
(its table also lists the runs whose reports were replaced). W1c was stopped in
its DRC check and has no verdict; S13a and S13b failed their electrical
check (slew), which K7 and K8 answer. The K8 top misses setup and had no
sign-off run. S9 ran at commit ``2775642``,
whose slice inputs are those of ``820d806``. The C rows are flat timing across
the hierarchy, with all eight slices, on the sign-off runs' netlists and
parasitics; C1's hold is -0.3 ps.
