=========================================
Ordered-append export unit: design review
=========================================

1. Findings
===========

The plan of the export unit was reviewed before design work, with only the
block implementation specification and the plan as input. Every finding was
shown with a concrete failing case, and the plan was fixed before the
specification was written. Later changes to the architecture are reviewed the
same way and added here.

The findings are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Export ready is registered, so it is set before the banks of the next
       exports are known, and both ports can meet on one bank. A safe rule on
       shared bank buffers of depth 2 gives 2 exports in 3 cycles, and the B0
       register stage then deadlocks the ports or loses an export.
     - serious
     - Each port has a 3-entry export queue after its west register. Ready
       depends only on the queue count and the export on the pins, and B0
       keeps one more entry free. Forwarding searches the queues.
       ``WB_DEPTH`` is chosen among the depths at which the rate holds in A0
       and B0.
     - bank pipeline model, ``test=bank_conflict`` and ``test=workload``,
       each in A0 and B0
     - passes: bank_conflict and workload (2.000) in A0 and in B0 on the
       patched RTL; bank pipeline model passes in A0 and B0 with the bypass
       of M1
   * - R2
     - Positions live in P0 and P1, which primitive assembly reads in every
       cycle. Exports sent kind by kind, 64 of each, take about 140 cycles
       for 192 exports (1.37 per cycle).
     - serious
     - The rate of two per cycle is specified for exports interleaved by
       vertex, and the kind-by-kind rate is given as a limit. The workload
       uses the interleaved order.
     - ``test=workload``, ``test=kind_by_kind``
     - passes: export_rate 2.000, kind-by-kind 1.342 against 1.25
   * - R3
     - The credit round trip takes 4 cycles at its minimum, so 4 head-buffer
       entries only just cover it. One added register on the link makes it
       5, and back-to-back grants to one engine then bubble once in 5 cycles.
     - minor
     - Each head buffer has 6 entries.
     - ``test=grant_burst``
     - passes: grant_rate 1.000; the RTL round trip is 5 cycles, so 6
       entries leave one spare, not two
   * - R4
     - An AHB address phase in the first cycle after ``fab_rst_n`` rises
       meets a register file still held by a reset synchronizer, and the
       write is dropped with an OKAY response. A read issued just after a
       core reset is dropped by a read port that has no ready.
     - serious
     - ``fab_rst_n`` is used directly as the synchronous bus reset. The read
       ports and the release port have a registered ready that is low only
       in reset, and every ready of a domain stays low until its logic has
       left reset.
     - ``test=core_reset``, ``test=fab_reset``
     - passes
   * - R5
     - A fabric reset during a control handshake changes the held data while
       the core samples it, and the core can keep a mix of old and default
       bits. After a core reset alone the core's value depends on a race of a
       few nanoseconds.
     - serious
     - Control crosses from a transfer register without reset, loaded only
       between handshakes and sent again whenever either domain leaves
       reset. The core keeps its reset defaults until that transfer
       completes.
     - ``test=core_reset``, ``test=fab_reset``
     - passes
   * - R6
     - A vertex count of 300 against a credit of 256 passes the A0 check and
       wraps the credit. A release of 100 after a core reset alone raises a
       credit of 512 to 612, and a later grant overwrites slots that are not
       yet consumed.
     - serious
     - A count above 256 is granted as 256 and sets a sticky error. A
       release saturates the credit at 512 and sets a sticky error. The
       primitive distributor is reset with the core domain.
     - ``test=illegal``, ``test=space_wrap``, grant protocol model
     - passes (test and model run grant_no_clamp)
   * - R7
     - Synchronous resets act 2 to 3 core cycles after the pin falls, and
       exports accepted in that window are lost without the specification
       saying so.
     - minor
     - The cycles at which each reset takes effect and ends are specified in
       Ports and registers, section 3.8.
     - ``test=core_reset``, ``test=fab_reset``
     - passes
   * - R8
     - The locked cell ceilings are twice the estimates, so synthesized
       netlists of 78,000 slice cells and 42,000 top cells pass the size
       check.
     - serious as reported, no change
     - None to the locked ceiling, which only catches a runaway synthesis.
       The estimates are placed counts and are held by the project's own
       figures against 26,000, 14,000 and 222,000. ``WB_DEPTH`` is set from
       the first placement.
     - placed cell counts of the whole runs, reported by the targets check
     - passes the locked ceiling in runs S7 and S8; the targets check of run
       C2 reports 23,180 slice, 22,751 top and 208,191 unit cells against
       the estimates, the top 63% over its own, mostly in hold buffers
   * - R9
     - The slice budgets left out the offset between the top's clock tree and
       the slices' trees. A slice whose registers clock 85 ps after the
       band's misses hold at FF on inputs padded only for a zero minimum
       delay.
     - serious
     - The top's tree brings each slice's register mean within 30 ps of the
       band's, and the slice budgets carry 30 ps in their maximum and minimum
       delays.
     - flat timing script at SS and FF in both modes
     - passes in run C2: slice offsets -19.8 to +12.5 ps at SS and -0.1 to
       +12.0 ps at FF, flat hold +10.0 ps at FF
   * - R10
     - The stock tap placement skips rows shorter than 14 um beside a macro.
       The channels of at most 12 um and the 5 um port-buffer strips then
       hold many cells with no tap within the kit's distance, and the
       placement check fails.
     - serious
     - The flow places taps by its own script in every row segment of the
       channels and strips.
     - ``signoff run --early`` at every level, placement check of a full run
     - passes: early sign-off at both levels, and the placement check of
       the whole runs S5 to S8
   * - R11
     - An export-rate goal of 1.96 lets a slice drop one export in fifty,
       where two per cycle are required.
     - minor
     - The goal is 2.0, measured over the steady-state window of Ports and
       registers, section 3.7.
     - ``test=workload`` in A0 and B0
     - passes: 2.000 in A0 and in B0 on the patched RTL
   * - R12
     - A grant-loop budget of 80% of the period leaves 0.200 ns of slack
       after uncertainty, 17% of the period, short of the 20% kept for
       ECO 1.
     - minor
     - The budget is a setup slack of at least 0.235 ns at SS with 5% OCV in
       A0.
     - grant-loop paths in the timing reports at placement and sign-off
     - passes: 347.8 ps in flat timing on sign-off parasitics (run C2);
       265 ps at placement with the flow seed (run P2b), other seeds 160 and
       248 ps

2. Later findings
=================

The protocol models and the first layouts found the faults below, each shown
by a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - With the three-entry export queue of R1 and the B0 ready limit of 1,
       the queue holds one entry in steady state, so ready falls in the third
       cycle of a full-rate burst and each port takes 3 exports in 5 cycles
       (1.2 per slice per cycle).
     - serious
     - An export that finds its queue empty goes to the crossbar straight
       from the pin register, so the queue stays empty at full rate.
     - bank pipeline model runs rate_b0_d2 (fails without the bypass) and
       bypass_rate_b0_d4 (passes)
     - passes in the model, and in B0 on the patched RTL (export_rate
       2.000)
   * - M2
     - Synthesis built the grant loop's credit arithmetic as one ripple chain
       after a six-way head select, and left 19 ps of the 235 ps that ECO 1
       needs at the first placement of the top.
     - serious
     - The head count is registered, every candidate credit is formed from
       registers in kept modules, and the grant only selects among them.
     - grant-loop report of the top's placement stage (run P2b)
     - passes: 347.8 ps in flat timing on sign-off parasitics (run C2)
   * - M3
     - With the slices' routed views, hold repair at the top put about 2,450
       buffers on port paths into the 5 um port strips, and the strip beside
       slice 7 needed 427 nets across an edge with 197 tracks, so global
       routing failed.
     - serious
     - The strips are 10 um wide, which widens the die by 10 um. Hold buffers
       on port paths join the strip group before legalization.
     - top flow runs P4d (fails), P4e (8 um, routes) and P5 (10 um, routes)
     - passes in runs P4e and P5, and in the whole run S8

3. Second review of the plan
============================

A second reading of the requirements and the plan gave the cases below. Each
case that held for the plan is listed with what the design does about it and
the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Engine 0 sends the request of workgroup 5 ahead of workgroup 3. The
       sequencer compares ``next_seq`` only with the heads, so at 3 no head
       matches and every engine stops until reset.
     - serious
     - Increasing sequence numbers per engine are a rule of the request port
       (Ports and registers, section 3.1), and the bench checks every taken
       request against it.
     - ``test=illegal`` (the check flags the request, the order stops as
       specified, a core reset recovers), the request check in every run
     - passes: the request is flagged, the order stops at 3 for 4,000
       cycles, and 24 grants follow the reset
   * - C2
     - With a 3-entry export queue and the B0 limit of 1, ready falls at full
       rate although nothing is blocked, and each port sends 3 exports in 5
       cycles.
     - serious
     - The bypass of finding M1 keeps the queue empty at full rate, so the
       queue is not deepened.
     - ``test=workload`` and ``test=bank_conflict`` in B0 on the patched RTL
     - passes: B0 export_rate 2.000, kind-by-kind 1.353
   * - C3
     - In B0 the export sent in the cycle after ready falls meets ready low
       at the pins. A valid/ready port ignores it and the vertex is lost.
     - serious
     - The export port takes an export on valid alone, and ready is a
       permission (Ports and registers, section 3.3). ECO 2 changes only the
       limit.
     - B0 runs on the patched RTL pass; ``test=bank_conflict`` with a B0
       engine on the A0 RTL fails, as it must
     - passes: all 12 runs in B0; the A0 RTL fails bank_conflict with a
       B0 engine
   * - C4
     - An export to one slot and kind waits in port 0's queue behind a bank
       read while a newer one on port 1 goes straight to the bank. Reads then
       return the older one, and it is written over the newer one. Within one
       grant the order is free, but a release and a new grant of the slot
       make a second export of one slot and kind legal while the first still
       waits, and the new grant's export was then lost.
     - serious
     - Each bank is written in the order in which its exports were taken,
       across both ports: an age matrix between the two export queues holds
       back a source while the other queue has an older export to its bank,
       and forwarding takes the newer of the two queues' hits (Ports and
       registers, sections 3.4 and 3.5). The reference model takes no export
       of an earlier grant.
     - ``test=corners``, cross-port part and slots granted again while their
       older export waits, in both port orders on all six banks of every
       slice, with the two exports in every pair of queue entries
     - passes on the repaired RTL (run record R3), and fails on the RTL of
       release 1.1
   * - C5
     - A grant record is listed before the workgroup's exports, and primitive
       assembly that takes it as permission to read gets the slots' previous
       contents.
     - serious
     - A record gives order and space only. The shader engine reports a
       workgroup's last export to the primitive distributor, and the first
       read that returns it can be taken in the cycle that export is taken at
       the slice pins, in A0 and B0 (Ports and registers, section 3.2;
       Integration notes, section 5).
     - ``test=corners``, early-read part, and the read check of primitive
       assembly in every run
     - passes: 24 early reads returned the older data, and 24 reads in
       their export's cycle the new data

4. Review of A0 before the ECOs
===============================

A review of the signed-off A0 design gave the findings below. Each was settled
on A0 before the ECOs were run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A2
     - Three top mutants survive the bench: the status crossing's take stuck
       at 1, the export queue's count bit 2 stuck at 0, and an inverted clock
       at a head-buffer gate.
     - minor
     - ``test=registers`` reads ``GRANTS`` and ``STATUS`` in turn while
       grants are made and fails on an older snapshot, and clears each error
       flag as soon as it reads 1. The interface states both rules and the
       outcome of an export against the rule (Ports and registers, sections
       3.3, 3.9 and 4). The other two mutants change nothing at the ports in
       functional mode, for the reasons in run F2.
     - mutant check of the top configuration (run F2)
     - mutant 9 caught (28 of 30); 12 and 16 listed without a test in run
       F2 and the README
   * - A3
     - The top's IR drop was read with every M9 strap fed along its length.
       M9 is the top metal, so the chip feeds the unit through bumps, and
       with a 50 um bump grid the A0 grid dropped 6.5% on VDD and 9.4% on
       VSS, with 27 of 108 bumps over no strap of their net.
     - serious
     - The sign-off configurations take the bumps' feed points
       (Integration notes, section 6). M8 and M9 straps of 2 um every
       3.125 um put two or three straps of each net under every pad, and the
       edge M7 pairs stand 4 um in to feed the port-buffer strips.
     - IR check of the top's whole runs, and the summed drop of both
       levels in the own checks
     - trial G1d: 1.55% on VDD, 1.98% on VSS at the top; whole runs in the
       README
   * - A4
     - Rows R8 and R9 read "no full run yet" and "no clock tree or flat
       timing yet" though runs S7, S8 and C2 cover both.
     - minor
     - Every row's status names the run that covers it.
     - this table
     - passes

5. Review of release 1.0
========================

A review of release 1.0 gave the findings below. A0 and B0 keep their
layouts; B1 and B2 change what their sign-off reads, and B3 and B4 are
answered in the 1 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - The B0 ``[frozen]`` tables leave out the power grid, which the
       specification freezes with the floorplan, macros, pins and clock
       tree, and they do not prove that no start cell moved.
     - serious
     - Both B0 tables keep ``placement``, with the cells that each patch
       removes under ``except`` and the reason. The top keeps its grid
       layers M8, V8 and M9. In the slice the grid shares M1 to M6 with
       signal wires, so an own check compares the supply nets' special
       wiring of the A0 and B0 slice DEFs (``make check-supply-wiring``),
       and fails on a strap moved by one track, on the slice
       (``make check-supply-wiring-bad``) and on a cut-down case in CI.
     - frozen check of the B0 whole runs, own check on the B0 slice
     - passes: frozen with placement in R2c (slice) and with placement and
       M8, V8 and M9 in R2d (top), whole runs with the release bars, 0
       changes each; supply wiring equal in B0 in release 1.1 (run R2), and
       fails on the moved strap
   * - B2
     - The B0 top is signed off on the flow's slice view, which reads
       ``se_exp*_valid`` up to 51 ps too well (run H2).
     - serious
     - Both tops' sign-off configurations read the slice Liberty that the
       hand-off corrects to the slice's own timing. The layouts do not
       change.
     - whole runs of the A0 and B0 tops
     - passes: whole runs with the release bars on the corrected views, R2b
       (A0 top) with setup +10.3 ps and hold +7.3 ps and R2d (B0 top) with
       +10.4 ps and +7.0 ps (run R2)
   * - B3
     - The top's margin at 850 MHz is set by feed-through port paths: the
       A0 top's worst setup path, ``se_req_valid[2]`` into slice 2, spends
       120 ps at SS in its port buffer and two hold buffers where the slice
       budgets allow 45 ps. At 1.0 ns such paths would miss.
     - serious
     - No change to A0 or B0. The grade's slice pads hold with delay cells,
       and synthesis of the grade's top reads the distributor's ready 100 ps
       late, for the clock that the layout loses on port paths. The grade's
       top holds every port buffer against repair but the scan outputs',
       and builds its tree without timing, each buffer at its full load,
       which cut the band's insertion at SS in the flow's report from about
       817 ps (K8) to 600.7 ps (K9g); none of its hold buffers is at a slice input pin.
     - run records K1 to K8 and K9, whole runs of the grade's top
     - answered in the grade: its top kept +11.9 ps of setup at SS in
       release 1.1 (R2f, R2g), where K8 missed by 23.5 ps, with a port path
       into a slice (``se_exp0_kind[6]`` into slice 3) its worst. With the
       crossing repairs of release 1.3 it keeps +11.9 ps (R4f), and its
       worst path is the distributor's ready into the grant-order list's
       head, so port paths no longer set its margin (run records K9, R2, R3
       and R4)
   * - B4
     - Hold buffers are a fifth of the slice: 4,605 of 23,186 cells, 2,001
       of them at the scan input of the next chain flop, and 3,413 at the
       top, most on port paths into the slices.
     - minor
     - No change to A0 or B0. The grade stitches its slice's chains again
       by clock leaf after the tree and frees the kit's delay cells for hold
       repair, and its top pads no slice input pin.
     - run records K1 to K8 and K9, hold-buffer counts of each level
     - answered in the grade: in release 1.3 the slice has 2,143 hold cells
       of 21,274 (205 at scan inputs) against A0's 4,389 of 22,768, and the
       top 309 of 20,105 (256 at its own chains' scan inputs, none at a
       slice input pin) against A0's 4,984 of 24,600, of which 3,205 pad
       the slices' export data inputs (run record R4, section 3). The
       grade top's count swung from 407 to 6,534 between builds of release
       1.1 that differed in the tree or in the held port buffers, which was
       not traced to a cause (run record K9, section 3)

6. Review of the 1 GHz grade's plan
===================================

The plan and limits of the 1 GHz grade were reviewed before the limits were
locked, against the budgets and limits.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - With the IR shares of 1% in the slice and 2% in the top, the top's
       VSS drop of 1.98% at 850 MHz scales to about 2.33% at 1.0 ns, and a
       grade within the summed 3% fails its own top limit.
     - serious
     - The grade's limits share the 3% as 0.8% in the slice and 2.2% in the
       top.
     - IR check of each grade level's whole run, the summed drop of the own
       checks
     - passes: slice 0.32% on VDD and 0.31% on VSS against 0.8% (R4e), top
       1.80% and 1.87% against 2.2% (R4f), summed 2.13% and 2.18% against 3%
       (C15)
   * - D2
     - The cell ceilings of 52,000 and 28,000 are twice the estimates.
     - minor
     - None, as R8: the ceiling only catches a run-away synthesis, and the
       placed counts are held against the estimates in the README.
     - placed counts of the grade in the README
     - placed cells: slice 21,268 against about 26,000 (R4e), top
       20,097 against about 14,000 (R4f), whole unit 190,241
       against about 222,000 (C15); the top's count is over its estimate by
       its port buffers, as in A0
   * - D3
     - A maximum on die area alone lets a grade of another shape pass,
       though it must drop into the same chip floorplan.
     - minor
     - The grade's limits set goals on die width and height, each with a
       minimum and a maximum at the released figures.
     - goals check of each grade level's whole run
     - passes: the die width and height goals at both levels (R4e, R4f),
       and the outline, ports, pins and pin order of both levels equal A0's
       (frozen check of R4e and R4f)
   * - D4
     - The ``seq_`` link and reset budgets cannot be derived as at 850 MHz:
       keeping the slice's 560 ps leaves it 405 ps where its reset fan-out
       needed 581 ps.
     - minor
     - Split afresh from what each side needs: the top 330 ps (it used about
       305 ps at 850 MHz) and the offset 30 ps, so the slice keeps 605 ps
       (Integration notes, section 11).
     - the slice's and the top's timing at 1.0 ns, flat timing of the grade
     - passes: the slice on its budgets (R4e: +66.0 ps setup, +12.3 ps
       hold), the top (R4f: +11.9 ps, +11.3 ps) and flat timing of the grade
       (C15: +23.3 ps, +11.3 ps)
   * - D5
     - CI was allowed 25 minutes where the specification aims at 20, and the
       early check covered only the grade's slice.
     - minor
     - CI keeps the 20-minute aim, and the early run covers both grade
       levels (``make grade-early``).
     - CI on each landing
     - passes: the early run covers both grade levels in CI, and CI took 16
       minutes on a clean clone of ``e989e40`` beside a slice's and a top's
       whole runs (README)
