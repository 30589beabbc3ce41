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

<img src="doc/images/export_unit_1ghz_placed.png" alt="Placed top level of the 1 GHz grade" width="130">
<img src="doc/images/export_slice_1ghz_placed.png" alt="Placed slice of the 1 GHz grade" width="560">

The top level after placement (left) and one slice (right), A0 above and
the 1 GHz grade below (`make images`).

## Status

**Release 1.1 is commit `14b4b46`** (A0, B0 and the 1 GHz grade, run R2).
Release 1.0 was commit `8d894a4` (A0 and B0, run R1).

- **Every level of A0, B0 and the 1 GHz grade is signed off.** One
  `make signoff` from a clean checkout of `14b4b46` into an empty build
  gave SIGNOFF PASS at all six levels, five of them with the release bars
  (R2a to R2e); the grade's top recorded its figures there (R2f) and then
  passed with the release bars on the same build (R2g). The own checks
  passed on all three (C7 to C9). The grade top's recorded figures, which
  its release run compares with, were committed with run record R2 after
  `14b4b46`, as the B0 top's were after release 1.0.
- **A0 and B0** keep release 1.0's layouts, byte for byte in the final GDS,
  DEF and netlist (run record R2), and its figures. Their sign-off now
  reads more: the B0 frozen tables keep placement and the top's grid layers,
  an own check compares the B0 slice's supply wiring with A0's, and both
  tops read the slice Liberty that the hand-off corrects (findings B1 and B2).
- **The 1 GHz grade** implements B0's function afresh at a 1.0 ns core clock,
  with A0's outlines, pins and grid and no RTL change. Its top met timing
  after its clock tree was built without timing and its port buffers were
  held against repair (run record K9).

The table gives each target of the specification against what was measured.
Run names refer to the run log in `runs/`. Every figure is from release 1.1,
run R2 at commit `14b4b46`: the whole runs R2a to R2g and the own checks C7
to C9 on the same build. A0 and B0 gave release 1.0's figures again (run R1
at `8d894a4`). Testbench figures are the sign-off command's bench runs in the
same whole runs. The grade's targets are the specification's at a 1.0 ns
core clock (its locked limits).

| Target | Specification | A0 | B0 | 1 GHz grade | Source |
|---|---|---|---|---|---|
| Core clock at SS | A0 and B0 1.176 ns, the grade 1.0 ns | 850 MHz | 850 MHz | 1 GHz | constraints |
| Setup at SS, both modes | slack at least 0 | slice +0.138 ns, top +0.010 ns | slice +0.138 ns, top +0.010 ns | slice +0.072 ns, top +0.012 ns | R2a, R2b; R2c, R2d; R2e, R2f |
| Hold at FF, both modes | slack at least 0 | slice +0.006 ns, top +0.007 ns | slice +0.006 ns, top +0.007 ns | slice +0.012 ns, top +0.009 ns | R2a, R2b; R2c, R2d; R2e, R2f |
| Flat timing, eight slices | setup and hold at least 0 | setup +16.6 ps, hold +10.0 ps | setup +20.3 ps, hold +10.0 ps | setup +20.6 ps, hold +8.9 ps | C8, C9, C7 |
| Slice clock against the band | register means within 30 ps | -9.7 to +10.9 ps at SS, +7.6 to +13.1 ps at FF | -9.8 to +10.9 ps at SS, +7.6 to +13.0 ps at FF | -11.4 to +19.0 ps at SS, +8.7 to +25.2 ps at FF | C8, C9, C7 |
| Grant-loop setup slack | A0 at least 0.235 ns, B0 and the grade at least 0 | 0.262 ns | 0.257 ns | 0.278 ns | C8, C9, C7 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the constraints, judged | the same | the same | R2a to R2f |
| Port budgets | west 470 ps, east 590 ps (grade 400 and 502 ps), AHB 45% | in the constraints, judged | the same | the same | R2a to R2f |
| Slice utilization | 46% | 46.9% | 46.9% | 46.3% | R2a, R2c, R2e |
| Channels between partitions | at most 12 um | 6.43 to 6.48 um | the same | the same | C8, C9, C7 |
| SLVT share | at most 25% of cells | 0% at both levels | 0% at both levels | 0% at both levels | C8, C9, C7 |
| Static IR drop, bump feed | within 3% per rail, summed (grade: slice 0.8%, top 2.2%) | VDD 2.06%, VSS 2.28% (slice 0.51% and 0.30%, top 1.55% and 1.98%) | the same | VDD 2.11%, VSS 2.17% (slice 0.30% and 0.29%, top 1.81% and 1.88%) | R2a to R2f; C8, C9, C7 |
| Power, workload at TT | none specified | slice 43.9 mW, top 360.0 mW | the same | slice 51.5 mW, top 418.2 mW | R2a to R2f |
| Export rate | 2.0 per slice per cycle | 2.000 | 2.000 | 2.000 | bench of R2b, R2d, R2f |
| Kind-by-kind export rate | at least 1.25 | 1.342 | 1.342 | 1.342 | bench of R2b, R2d, R2f |
| Grant rate | 1.0 per cycle | 1.000 | 1.000 | 1.000 | bench of R2b, R2d, R2f |
| Read latency | at most 7 cycles | 5 | 5 | 5 | bench of R2b, R2d, R2f |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels | R2a to R2f |
| Mutants caught | 85% of all, 70% of control | slice 100% and 100%, top 93% and 100% | the same | the same | R2a to R2f |
| Cells, slice | about 26,000 placed | 23,180 | 23,174 | 21,559 | R2a, R2c, R2e |
| Cells, top's own | about 14,000 placed | 23,091 | 23,191 | 20,964 | R2b, R2d, R2f |
| Cells, whole unit | about 222,000 placed | 208,531 | 208,583 | 193,436 | C8, C9, C7 |
| Hold buffers | none specified (finding B4) | slice 4,605, top 3,413 | slice 4,603, top 3,413 | slice 2,370, top 999 | run records K1 to K8 and K9 |
| SRAM macros | 48 | 48 | 48 | 48 | C8, C9, C7 |
| Die width and height | grade: A0's, 257.472 x 105.84 um and 278.208 x 918.0 um | as frozen | the same | the same, goals judged | R2a to R2f |
| ECO cells added or resized | at most 300 per level | - | slice 4, top 104 | - | R2c, R2d |
| ECO cells moved | at most 1% (231 slice, 227 top) | - | 0 at both levels | - | R2c, R2d |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels, with the release bars | PASS at both levels, with the release bars | PASS at both levels, with the release bars | R2a to R2g |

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
- A0 at both levels: GDS, whole sign-off runs with the release bars (R2a,
  R2b, as R1a and R1b before) and the own checks (C8), each own check with a bad case that it fails
  (`make checks-bad`). The top's grid feeds the chip's bumps within the drop
  limits (run G1).
- B0 by ECO on the routed A0 layouts (`make b0-gds`, run E1): 4 cells added
  in the slice and 104 in the top, none resized or moved, every B0 netlist
  proved equal to the resynthesized B0 RTL by the sign-off command. Whole
  runs with the release bars at both levels (R2c, R2d) and the own checks on
  the B0 layouts (C9). CI runs lock, design and bench of both B0
  configurations.
- Findings B1 and B2 of the review of release 1.0: the B0 frozen tables keep
  placement and the top's grid layers, the B0 slice's supply wiring is
  compared with A0's by an own check (`make check-supply-wiring`, with its
  bad case and a CI case), and both tops' sign-off reads the corrected slice
  Liberty. The whole runs of release 1.1 passed on them with the release
  bars: R2c and R2d for B0's frozen tables, R2b and R2d for the views.
- The 1 GHz grade at both levels (`make grade-gds`): B0's RTL at a 1.0 ns
  core clock with no RTL change, its budgets derived afresh (integration
  notes, section 11), A0's pins and outline proved by the sign-off command,
  the slice's scan chains stitched again by clock leaf, hold padded with
  delay cells, and slew repaired on the routed slice and top. The top's tree
  is built without timing and every port buffer but the scan outputs' is
  held against repair (run record K9). Whole runs with the release bars at
  both levels (R2e, R2g, after R2f recorded the top) and the own checks on
  its layouts (C7). CI runs lock, design and bench of both grade
  configurations and the early run of both grade levels.
- Findings B3 and B4 are answered in the grade's records (run records K1 to
  K8 and K9): the grade's top keeps +11.9 ps of setup at SS with a port path
  into a slice still its worst, and none of its 999 hold buffers pads a
  slice input pin; its slice has 2,370 hold cells, 114 of them at scan
  inputs, against A0's 4,605 and 2,001. Findings D1 to D5 of the grade's
  plan are covered (design review, section 6).
- Release 1.1 (run R2): one `make signoff` of all six levels from a clean
  checkout into an empty build, the release bars on every level, and its
  record in `runs/`.
- Hand-off views of all three (`make handoff`): GDS, LEF and Liberty at
  three corners of both levels, netlists, SPEF, constraints and pin orders.
  The slice's Liberty is corrected to its own timing before the top's views
  are written from it (run H2), and the top's Liberty was compared with flat
  timing on port paths (run H1 for A0 and B0, run H3 in run record R2 for
  the grade).

Open:

- The sign-off configurations' pending list is empty, and no target is open.
- CI keeps to its 20-minute aim only on an idle machine: it took 18 minutes
  on a clean clone of `46a6947` with nothing else running, and 41 minutes on
  one of `6a0270e` with the release run sharing the machine (see Use).

Known weaknesses:

- A0's top has 1.98% of VSS drop against its 2% share, so the bump plan of
  the integration notes (section 6) is binding, and the A0 slice keeps only
  6 ps of hold slack at FF on its own (10.0 ps inside the top, run C8).
- The grant loop keeps 262 ps of setup slack in A0 (C8), close to the 235 ps
  kept for ECO 1, after the top's M7 pairs moved for the bump feed.
- The top stage's placement stamp does not hash the slice Liberty that it
  times with (run record K1 to K8, section 6). A0 keeps the stamp as it is,
  since its layout is frozen; the grade's stamps hash it.
- The grade's top is sensitive to small changes. Of the eleven routed
  builds of it in the run index, eight met timing in the flow and three
  (K8, K9a, K9e) did not (run records K1 to K8 and K9). Its hold padding swung from 407
  to 6,534 buffers between builds that differed only in the tree or in which
  port buffers were held, and this was not traced to a cause.
- The grade's top keeps 11.9 ps of setup slack at SS and 8.9 ps of hold at
  FF (R2f, C7), and its slice 3 sits 25.2 ps after the band at FF in flat
  timing against the 30 ps bound (C7).
- 57 output ports of A0 and B0 and 18 of the grade are driven by a buffer in
  the core rather than in the edge strips, as the plan has it (run record
  K9, section 4); each is timed within its budget, with a longer wire to its
  pin.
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
with the grade's bench and early runs it took 18 minutes with an empty
`HOME` on a clean clone of `46a6947`, with nothing else running on this
machine (41 minutes on one of `6a0270e` while the release run shared it).
`make signoff` builds A0, B0 and the 1 GHz grade at both levels to
GDS and runs the sign-off command on each and the own checks on each.
`make grade-TARGET` makes any flow target of the grade (`grade-slice-place`,
`grade-top-gds`), and `make grade-checks` runs its own checks. `RELEASE` and `RECORD`
name the configurations whose whole run applies the release bars or writes
the record, and `SIGNOFF_JOBS` gives the sign-off command more cores while
the flow keeps its pinned `THREADS`. Each whole run is a make target of its
own (`signoff-run-NAME`), a top's after its slice's, and `SIGNOFF_STREAMS`
runs that many side by side; a run that fails is listed in
`build/signoff/failed` and the others go on. Three tops side by side did not
fit in this machine's 47 GB (run record R2), so run at most two tops at
once. Release 1.1 was made with
`make -j 2 signoff SIGNOFF_STREAMS=2 SIGNOFF_JOBS=7 RELEASE="export_slice export_unit export_slice_b0 export_unit_b0 export_slice_1ghz" RECORD=export_unit_1ghz`
and then
`signoff run signoff/export_unit_1ghz.toml --release -j 7 --out build/signoff/export_unit_1ghz_release`
(run record R2); a level is recorded in a whole run before its first
release run. `make grade-top-cts-trials` builds the grade top's clock
tree with four sets of options on its placement (run record K9). `make handoff`
builds the hand-off views of all three, `make handoff-compare-A0` (or
`-B0`, `-1ghz`) compares a top's Liberty with flat timing on its ports, and
`make handoff-view-arcs` compares the flow's slice views with the slice's
own timing. Other targets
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
