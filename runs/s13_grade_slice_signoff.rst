=============================================
S13: the 1 GHz grade's slice signed off
=============================================

1. Runs
=======

Each run is a whole run of the sign-off command on the grade's slice
(``signoff run signoff/export_slice_1ghz.toml -j 10 --record``, 12 cores for
S13b and S13c), one at a time, on the slice of the build named.

.. table::

   ======  ====================  ===========  ===========================================
   Run     Layout                Time         Verdict
   ======  ====================  ===========  ===========================================
   S13a    K6, at ``06f85a6``    27 min       FAIL, electrical only
   S13b    K7, at ``eafc511``    21 min       FAIL, electrical only
   S13c    K8, at ``453561f``    22 min       PASS, 29 checks
   ======  ====================  ===========  ===========================================

.. code-block:: text

   S13a  SIGNOFF FAIL export_slice_1ghz (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
         fail slew/func/SS: 53 pins over; worst g_bank[1].u_write_buffer.g_entry[3].data[119]$_DFF_P_/SE 0.3388 ns (at most 0.32)
   S13b  SIGNOFF FAIL export_slice_1ghz (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
         fail slew/func/SS: 2 pins over; worst u_attr_read.queue_select[1]$_DFF_P_/SE 0.3505 ns (at most 0.32)
   S13c  SIGNOFF PASS export_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The failures and their fixes are in run record K1 to K8, section 7: the
scan-enable tree is held constant by case analysis in both modes, so the
flow's repair never saw its slew, and K8 repairs it on the routed slice with
the case analysis lifted. Each run wrote its figures to the record
(``runs/signoff.csv``), so the record holds S13c's.

2. Figures of S13c
==================

Setup slack +0.072 ns at SS and hold slack +0.012 ns at FF in both modes;
static IR drop 0.30% on VDD and 0.29% on VSS against the grade's 0.8% share;
power 51.5 mW at the workload at TT, 38.7 mW of it the six SRAMs, from
their Liberty and the 3.53 mW that the limits give each; 21,559 placed cells at 46.3% utilization; die 257.472 by 105.84 um,
within the width and height goals; the bench's export rate 2.000, grant rate
1.000, read latency 5 cycles and kind-by-kind rate 1.342 at 1.0 ns; coverage
100% of lines and branches; mutants 100% of all and of control; DRC with no
violation in the sampled windows; outline, ports, pins and pin order equal to
A0's (frozen). The record holds these figures.

3. Own checks
=============

Scan shift through both chains of the slice and all eighteen chains of the
top, four-state outputs after reset at both levels, and the targets check
ran on the K8 layouts (``make grade-checks`` with those checks alone):
all passed (``checks: PASS``). Both slice chains and all eighteen of the top
shifted their patterns through in exactly their length (2,765 flops a slice
chain, 3,554 and 125 in the band), no output was unknown after reset at
either level, the slice's utilization was 46.3%, the channels 6.43 to 6.48 um,
no cell SLVT, and the 48 SRAMs placed. The top's cells in that check were
26,331, K8's.

Flat timing with eight grade slices, the grant loop's slack at 1.0 ns, the
slices' register means against the band's, and the IR drop summed over both
levels need the top's whole run, which was not made, since the K8 top misses
setup in the flow (run record K1 to K8, section 9).

4. What was not run
===================

No whole run of the grade's top, and so no flat timing or summed drop of the
grade. The release bars were not applied to the grade's slice; release 1.1
applies them.
