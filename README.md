# Ordered-append export unit

The ordered-append export unit lands the culled vertices of primitive-shader
workgroups in API order. Eight export slices, one per shader engine, take two
128-bit exports per cycle into six 256x128 SRAM banks and serve fixed-latency
reads to primitive assembly. A top band between slices 3 and 4 holds the grant
sequencer, which grants vertex space in sequence-number order across all
engines at one grant per cycle, the 32-entry grant-order list and the AHB-Lite
registers. The unit is built in ASAP7 for 850 MHz at SS, and in a 1 GHz
grade with B0's function. The slice is hardened once and placed eight times.

<img src="doc/images/export_unit_placed.png" alt="Placed top level: eight slices in one column around the top band" width="130">
<img src="doc/images/export_slice_placed.png" alt="Placed slice: six SRAMs in three mirrored pairs" width="560">

The top level after placement (left) and one slice (right).

## Status

**Release 1.0 is commit `8d894a4`** (A0 and B0 at 850 MHz, run R1).
**Release 1.1 is not made yet:** it needs one `make signoff` of all six levels
from a clean checkout into an empty build, and waits for the 1 GHz grade's
top (open items below).

- **A0 and B0 are signed off** as in release 1.0, on the same layouts. Since
  then their sign-off reads more: the B0 frozen tables keep placement and the
  top's grid layers, an own check compares the B0 slice's supply wiring with
  A0's, and both tops read the slice Liberty that the hand-off corrects. The
  whole runs W1a (B0 slice) and W1b (A0 top) gave SIGNOFF PASS on those
  configurations with release 1.0's figures, and W1c (B0 top) passed 27
  checks and failed none before it was stopped in its DRC check, which reads
  nothing that changed (run record W1).
- **The 1 GHz grade is not signed off.** It implements B0's function afresh
  at a 1.0 ns core clock, with A0's outlines, pins and grid. Its slice passed
  its whole run (S13c: SIGNOFF PASS, setup +0.072 ns, hold +0.012 ns, IR drop
  0.30% and 0.29% against 0.8%), and scan shift, four-state outputs and the
  targets passed on its layouts. Its top met timing in the flow in three
  builds (K5 to K7; K6 read +32.5 ps in a partial sign-off run) and missed by
  23.5 ps in the last (K8), built after the slice's slew repair changed the
  slice's views; no whole
  run of the top was made (run record K1 to K8).

RTL freeze: commit `2f5d471`, with `WB_DEPTH` 4 and the slice outline frozen at
257.472 by 105.84 um (27,251 um2). The top's die is 278.208 by 918.0 um. B0 is
A0 with two functional ECOs made on the routed A0 layouts (`make b0-gds`): ECO
1 checks room against each request's vertex count in the top's grant loop,
and ECO 2 makes the slice's export ready fall one entry earlier for the B0
shader engine's export-bus register. Their RTL changes stand as
patches in `eco/b0/`, and the ECO stages are in each level's flow folder. The
1 GHz grade (`make grade-gds`) takes B0's RTL with no change, its own
constraints (`constraints/*_1ghz_*`) and its own stages where they differ
(`flow/export_slice_1ghz`, `flow/export_unit_1ghz`, `flow/grade.mk`). The
integration notes (`doc/integration.rst`) describe the hand-off of all three,
and the tool notes (`tools/README.rst`) which tool runs each step.

The table gives each target of the specification against what was measured.
Run names refer to the run log in `runs/`. The A0 and B0 figures are release
1.0's (run R1 at commit `8d894a4`: whole runs R1a to R1d, own checks C5 and
C6); the whole runs W1a and W1b at `1ff6cb3` repeated every figure they
measure. The grade's figures are its slice's whole run S13c at commit
`453561f` and the own checks run on the same layouts; its top's are open.
Testbench figures are the sign-off command's bench runs in the same runs. The
grade's targets are the specification's at a 1.0 ns core clock (its locked
limits).

| Target | Specification | A0 | B0 | 1 GHz grade | Source |
|---|---|---|---|---|---|
| Core clock at SS | A0 and B0 1.176 ns, the grade 1.0 ns | 850 MHz | 850 MHz | 1 GHz | constraints |
| Setup at SS, both modes | slack at least 0 | slice +0.138 ns, top +0.010 ns | slice +0.138 ns, top +0.010 ns | slice +0.072 ns; top open (K8 flow -0.024 ns) | R1a, R1b; R1c, R1d; S13c, K8 |
| Hold at FF, both modes | slack at least 0 | slice +0.006 ns, top +0.007 ns | slice +0.006 ns, top +0.007 ns | slice +0.012 ns; top open | R1a, R1b; R1c, R1d; S13c |
| Flat timing, eight slices | setup and hold at least 0 | setup +16.6 ps, hold +10.0 ps | setup +20.3 ps, hold +10.0 ps | open | C5, C6 |
| Slice clock against the band | register means within 30 ps | -9.7 to +10.9 ps at SS, +7.6 to +13.1 ps at FF | -9.8 to +10.9 ps at SS, +7.6 to +13.0 ps at FF | open | C5, C6 |
| Grant-loop setup slack | A0 at least 0.235 ns, B0 and the grade at least 0 | 0.262 ns | 0.257 ns | open (K8 flow 0.239 ns) | C5, C6, K8 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the constraints, judged | the same | slice judged | R1a to R1d, S13c |
| Port budgets | west 470 ps, east 590 ps (grade 400 and 502 ps), AHB 45% | in the constraints, judged | the same | slice's judged | R1b, R1d, S13c |
| Slice utilization | 46% | 46.9% | 46.9% | 46.3% | R1a, R1c, S13c |
| Channels between partitions | at most 12 um | 6.43 to 6.48 um | the same | 6.43 to 6.48 um | C5, C6; targets on K8 |
| SLVT share | at most 25% of cells | 0% at both levels | 0% at both levels | 0% at both levels | C5, C6; targets on K8 |
| Static IR drop, bump feed | within 3% per rail, summed (grade: slice 0.8%, top 2.2%) | VDD 2.06%, VSS 2.28% (slice 0.51% and 0.30%, top 1.55% and 1.98%) | the same | slice VDD 0.30%, VSS 0.29%; top and sum open | R1a, R1b, C5; R1c, R1d, C6; S13c |
| Export rate | 2.0 per slice per cycle | 2.000 | 2.000 | 2.000 | bench of R1b, R1d, S13c |
| Kind-by-kind export rate | at least 1.25 | 1.342 | 1.342 | 1.342 | bench of R1b, R1d, S13c |
| Grant rate | 1.0 per cycle | 1.000 | 1.000 | 1.000 | bench of R1b, R1d, S13c |
| Read latency | at most 7 cycles | 5 | 5 | 5 | bench of R1b, R1d, S13c |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | slice 100% and 100% | R1a, R1b; R1c, R1d; S13c |
| Mutants caught | 85% of all, 70% of control | slice 100% and 100%, top 93% and 100% | slice 100% and 100%, top 93% and 100% | slice 100% and 100% | R1a, R1b; R1c, R1d; S13c |
| Cells, slice | about 26,000 placed | 23,180 | 23,174 | 21,559 | R1a, R1c, S13c |
| Cells, top's own | about 14,000 placed | 23,091 | 23,191 | open (K8 26,339) | R1b, R1d, K8 |
| Cells, whole unit | about 222,000 placed | 208,531 | 208,583 | open | C5, C6 |
| Hold buffers | none specified (finding B4) | slice 4,605, top 3,413 | slice 4,603, top 3,413 | slice 2,370; top 447 (K6) to 6,534 (K8) | run record K1 to K8 |
| SRAM macros | 48 | 48 | 48 | 48 | C5, C6; targets on K8 |
| Die width and height | grade: A0's, 257.472 x 105.84 um and 278.208 x 918.0 um | as frozen | the same | slice 257.472 x 105.84 um; top's outline and pins equal A0's | S13c; partial frozen run |
| ECO cells added or resized | at most 300 per level | - | slice 4, top 104 | - | R1c, R1d |
| ECO cells moved | at most 1% (231 slice, 227 top) | - | 0 at both levels | - | R1c, R1d |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels, with the release bars | PASS at both levels, with the release bars | slice PASS; top open | R1a, R1b; R1c, R1d, R1e; S13c |

The top's own cells include a buffer for each of its 5,093 ports and the hold
buffers of its port paths. No logic is added to reach a size.

## Closed and open

Closed:

- The documents in `doc/`: ports and registers of both levels, the
  specification with the testbench plan, the design-review table with the
  findings of both reviews of the plan, the review of A0 (A2 to A4), the
  review of release 1.0 (B1 to B4) and of the 1 GHz grade's plan (D1 to D5),
  the protocol models, the integration notes of both steppings and the grade
  as a datasheet, and the pin orders of the slice and the top.
- Protocol models of the grant protocol and the bank pipeline (`make model`,
  outside CI).
- Full RTL of both levels, the reference model and the testbench with twelve
  runs, coverage of 100% of lines and branches, and mutants above both bars.
  Every run checks the engines' request order, the export permission and the
  reads of primitive assembly as a protocol monitor would. The testbench is
  held by the lock as it stood at release 1.0.
- A0 at both levels: GDS, whole sign-off runs with the release bars (R1a,
  R1b) and the own checks (C5), each own check with a bad case that it fails
  (`make checks-bad`). The top's grid feeds the chip's bumps within the drop
  limits (run G1).
- B0 by ECO on the routed A0 layouts (`make b0-gds`, run E1): 4 cells added
  in the slice and 104 in the top, none resized or moved, every B0 netlist
  proved equal to the resynthesized B0 RTL by the sign-off command. Whole
  runs with the release bars at both levels (R1c, R1e) and the own checks on
  the B0 layouts (C6). CI runs lock, design and bench of both B0
  configurations.
- Findings B1 and B2 of the review of release 1.0: the B0 frozen tables keep
  placement and the top's grid layers, the B0 slice's supply wiring is
  compared with A0's by an own check (`make check-supply-wiring`, with its
  bad case and a CI case), and both tops' sign-off reads the corrected slice
  Liberty. Whole runs W1a (B0 slice) and W1b (A0 top) passed on them.
- Finding B4 for the grade's slice (run record K1 to K8): 2,370 hold cells
  among 21,565, 114 of them at scan inputs, against A0's 4,605 and 2,001.
- The 1 GHz grade's slice (`make grade-gds`, run S13c): B0's RTL at a
  1.0 ns core clock, its budgets derived afresh (integration notes, section
  11), A0's pins and outline proved by the sign-off command, scan chains
  stitched again by clock leaf, hold padded with delay cells, and slew
  repaired on the routed slice. CI runs lock, design and bench of both grade
  configurations and the early run of both grade levels.
- Hand-off views of all three (`make handoff`; the grade's top views are of
  its open top): GDS, LEF and Liberty at three corners of both levels,
  netlists, SPEF, constraints and pin orders.
  The slice's Liberty is corrected to its own timing before the top's views
  are written from it (run H2), and the top's Liberty was compared with flat
  timing on port paths (run H1, A0 and B0).

Open:

- **Release 1.1.** `make signoff` of all six levels from a clean checkout into
  an empty build, the release bars on every level that records in it, and
  its record in `runs/`. It waits for the grade's top, so that one run
  judges all six levels.
- **W1c**, the B0 top's whole run on the new frozen table and the corrected
  views, was stopped in its DRC check with 27 checks passed and none failed
  (run record W1); its whole verdict comes with release 1.1.
- **The 1 GHz grade's top.** Its last build (K8) misses setup by 23.5 ps in
  the flow, on port paths into the slices and the scan outputs, and its hold
  padding swung from 447 buffers (K6) to 6,534 (K8) when only the slice's
  views changed. The derate on its 800 ps of clock insertion at SS costs about
  80 ps on every port path. A partial sign-off run of K8 read -26.2 ps of
  setup, found `pd_gol_ready` without its port buffer, and read a drop of
  1.81% and 1.88% against 2.2% (2.12% and 2.17% summed with the slice).
  Findings B3 and B4 stay open for the grade's top,
  and D1 to D4 are covered for the slice only (design review, section 6).
  The grade's own checks that need the top's whole run wait for it: flat
  timing with eight grade slices, the grant loop at 1.0 ns, the register
  means and the summed drop.
- The sign-off configurations' pending list is empty.

Known weaknesses:

- A0's top has 1.98% of VSS drop against its 2% share, so the bump plan of
  the integration notes (section 6) is binding, and the A0 slice keeps only
  6 ps of hold slack at FF on its own (10.0 ps inside the top, run C5).
- The grant loop keeps 262 ps of setup slack in A0 (C5), close to the 235 ps
  kept for ECO 1, after the top's M7 pairs moved for the bump feed.
- The top stage's placement stamp does not hash the slice Liberty that it
  times with (run record K1 to K8, section 6). A0 keeps the stamp as it is,
  since its layout is frozen; the grade's stamps hash it.
- The grade's top is sensitive to small changes: three builds met timing
  and one did not (see Open).
- Two top mutants have no test (runs F1 and F2): the export queue's count bit
  2, reached only by an export against the permission rule, on which the RTL
  asserts, and an inverted head-buffer clock gate, which changes nothing at
  the ports with `scan_en` low.

Weaknesses of the testbench, also listed in the specification's testbench
plan:

- A lost export shows only as wrong data on a later read of its slot. With a
  B0 engine on the A0 RTL, only bank_conflict fails.
- The cross-port part of `test=corners` does not reach both exports waiting
  in the queues at once, and since either export may be kept, an export on
  port 1 lost there would pass.
- The read check learns of a grant two cycles after the sequencer made it,
  and the random runs read only exported slots.
- A status load stuck at 1 in every field still gives a snapshot within
  60 ns at each read, and only the sign-off command's crossing check sees it.

## Use

The CI entry point is `bash .ci/run`, which runs the test command `make ci`;
with the grade's bench and early runs it took 33 minutes on a clean clone
of `06f85a6` while a sign-off run shared this machine, over the aim of 20. `make signoff` builds A0, B0 and the 1 GHz grade at both levels to
GDS and runs the sign-off command on each and the own checks on each.
`make grade-TARGET` makes any flow target of the grade (`grade-slice-place`,
`grade-top-gds`), and `make grade-checks` runs its own checks. `RELEASE` and `RECORD`
name the configurations whose whole run applies the release bars or writes
the record, and `SIGNOFF_JOBS` gives the sign-off command more cores while
the flow keeps its pinned `THREADS`. Release 1.0 was made with
`make signoff SIGNOFF_JOBS=12 RELEASE="export_slice export_unit export_slice_b0" RECORD=export_unit_b0`
and then `make release-export_unit_b0 SIGNOFF_JOBS=12`. `make handoff`
builds the hand-off views of all three, and `make handoff-view-arcs`
compares the flow's slice views with the slice's own timing. Other targets
are listed by `make help`.

The project needs:

- the sign-off command `signoff`, which judges every level;
- the team's tools for synthesis, place and route, simulation and equivalence
  (their versions and steps are in the tool notes in `tools/`);
- Verilator, Yosys, OpenROAD and KLayout, and ImageMagick for the pictures;
- ASAP7 as installed in `$PDK_ROOT` and `$FLOW_HOME/platforms/asap7`;
- the Debian packages `make` and `patch`, and `rumur` for `make model`.

Build outputs go to `build/`, which may be a link to a scratch disk.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model and the SRAM's simulation model |
| `eco/` | RTL patches of the B0 stepping and the room check that ECO 1 synthesizes; the 1 GHz grade has none |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts, make stages; the grade's own stages in `*_1ghz` |
| `checks/` | the project's own checks beside the sign-off command |
| `tools/` | the team tools' make includes, synthesis script and layout hook |
| `models/` | Murphi protocol models |
| `signoff/` | sign-off configurations of both steppings and the grade, the locked limits, the bumps' feed points and the pending list |
| `doc/` | specification, interface, review, models, integration notes, pin order |
| `runs/` | run log and run records |
| `tests/cases/` | bad inputs for the project's own checks |
