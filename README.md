# Ordered-append export unit

The ordered-append export unit lands the culled vertices of primitive-shader
workgroups in API order. Eight export slices, one per shader engine, take two
128-bit exports per cycle into six 256x128 SRAM banks and serve fixed-latency
reads to primitive assembly. A top band between slices 3 and 4 holds the grant
sequencer, which grants vertex space in sequence-number order across all
engines at one grant per cycle, the 32-entry grant-order list and the AHB-Lite
registers. The unit is built in ASAP7 for 850 MHz at SS. The slice is
hardened once and placed eight times.

<img src="doc/images/export_unit_placed.png" alt="Placed top level: eight slices in one column around the top band" width="130">
<img src="doc/images/export_slice_placed.png" alt="Placed slice: six SRAMs in three mirrored pairs" width="560">

The top level after placement (left) and one slice (right).

## Status

**Release 1.0 is commit `8d894a4`.** Both steppings were built from a clean
checkout of it into an empty build by `make signoff`, which ended with status
0 (run R1).

- **A0 is signed off.** The slice and the top passed their whole runs with
  the release bars (R1a, R1b: SIGNOFF PASS), and the project's own checks
  passed on the same layouts (C5): flat timing across the hierarchy with all
  eight slices, the IR drop summed over both levels, scan shift through every
  chain, four-state outputs after reset and the targets that the command does
  not measure.
- **B0 is signed off.** The slice passed its whole run with the release bars
  (R1c), the top its whole run (R1d, which recorded its figures) and then its
  release run (R1e), each with SIGNOFF PASS, and the own checks passed on the
  B0 layouts (C6).
- Every figure of the earlier runs S9 to S12a and C3 and C4, on a build of
  `820d806` with the same layouts, came out unchanged in the release.

Commits after `8d894a4` change no layout or sign-off input other than the
record, to which run R1d added the B0 top's figures. They add the hand-off's
correction of the slice Liberty and its check (runs H1 and H2), the check's
cases in CI, and the documents.

RTL freeze: commit `2f5d471`, with `WB_DEPTH` 4 and the slice outline frozen at
257.472 by 105.84 um (27,251 um2). The top's die is 278.208 by 918.0 um. B0 is
A0 with two functional ECOs made on the routed A0 layouts (`make b0-gds`): ECO
1 checks room against each request's vertex count in the top's grant loop,
and ECO 2 makes the slice's export ready fall one entry earlier for the B0
shader engine's export-bus register. Their RTL changes stand as
patches in `eco/b0/`, and the ECO stages are in each level's flow folder. The
integration notes (`doc/integration.rst`) describe the hand-off of both
steppings, and the tool notes (`tools/README.rst`) which tool runs each step.

The table gives each target of the specification against what was measured.
Run names refer to the run log in `runs/`. Every figure is from release 1.0
(run R1 at commit `8d894a4`): the whole runs R1a and R1b (A0) and R1c and R1d
(B0), and the own checks C5 (A0) and C6 (B0). Testbench figures are the
sign-off command's bench runs in the same runs.

| Target | Specification | A0 | B0 | Source |
|---|---|---|---|---|
| Setup at SS, both modes | slack at least 0 | slice +0.138 ns, top +0.010 ns | slice +0.138 ns, top +0.010 ns | R1a, R1b; R1c, R1d |
| Hold at FF, both modes | slack at least 0 | slice +0.006 ns, top +0.007 ns | slice +0.006 ns, top +0.007 ns | R1a, R1b; R1c, R1d |
| Flat timing, eight slices | setup and hold at least 0 | setup +16.6 ps, hold +10.0 ps | setup +20.3 ps, hold +10.0 ps | C5, C6 |
| Slice clock against the band | register means within 30 ps | -9.7 to +10.9 ps at SS, +7.6 to +13.1 ps at FF | -9.8 to +10.9 ps at SS, +7.6 to +13.0 ps at FF | C5, C6 |
| Grant-loop setup slack | A0 at least 0.235 ns, B0 at least 0 | 0.262 ns | 0.257 ns | C5, C6 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the constraints, judged | the same | R1a to R1d |
| Port budgets | west 470 ps, east 590 ps, AHB 45% | in the constraints, judged | the same | R1b, R1d |
| Slice utilization | 46% | 46.9% | 46.9% | R1a, R1c |
| Channels between partitions | at most 12 um | 6.43 to 6.48 um | the same | C5, C6 |
| SLVT share | at most 25% of cells | 0% at both levels | 0% at both levels | C5, C6 |
| Static IR drop, bump feed | within 3% per rail, summed | VDD 2.06%, VSS 2.28% (slice 0.51% and 0.30%, top 1.55% and 1.98%) | the same | R1a, R1b, C5; R1c, R1d, C6 |
| Export rate | 2.0 per slice per cycle | 2.000 | 2.000 | bench of R1b, R1d |
| Kind-by-kind export rate | at least 1.25 | 1.342 | 1.342 | bench of R1b, R1d |
| Grant rate | 1.0 per cycle | 1.000 | 1.000 | bench of R1b, R1d |
| Read latency | at most 7 cycles | 5 | 5 | bench of R1b, R1d |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | R1a, R1b; R1c, R1d |
| Mutants caught | 85% of all, 70% of control | slice 100% and 100%, top 93% and 100% | slice 100% and 100%, top 93% and 100% | R1a, R1b; R1c, R1d |
| Cells, slice | about 26,000 placed | 23,180 | 23,174 | R1a, R1c |
| Cells, top's own | about 14,000 placed | 23,091 | 23,191 | R1b, R1d |
| Cells, whole unit | about 222,000 placed | 208,531 | 208,583 | C5, C6 |
| SRAM macros | 48 | 48 | 48 | C5, C6 |
| ECO cells added or resized | at most 300 per level | - | slice 4, top 104 | R1c, R1d |
| ECO cells moved | at most 1% (231 slice, 227 top) | - | 0 at both levels | R1c, R1d |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels, with the release bars | PASS at both levels, with the release bars | R1a, R1b; R1c, R1d, R1e |

The top's own cells include a buffer for each of its 5,093 ports and the hold
buffers of its port paths. No logic is added to reach a size.

## Closed and open

Closed:

- The documents in `doc/`: ports and registers of both levels, the
  specification with the testbench plan, the design-review table with the
  findings of both reviews of the plan and the review of A0 (A2 to A4), the
  protocol models, the integration notes of both steppings as a datasheet,
  and the slice pin order.
- Protocol models of the grant protocol and the bank pipeline (`make model`,
  outside CI).
- Full RTL of both levels, the reference model and the testbench with twelve
  runs, coverage of 100% of lines and branches, and mutants above both bars.
  Every run checks the engines' request order, the export permission and the
  reads of primitive assembly as a protocol monitor would. Top mutant 9 is
  now caught (run F2).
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
- Release 1.0 at commit `8d894a4` (run R1): `make signoff` from an empty
  build, then the release bars of the B0 top (`make release-export_unit_b0`).
- Hand-off views of both steppings (`make handoff`): GDS, LEF and Liberty at
  three corners of both levels, netlists, SPEF and constraints. The slice's
  Liberty is corrected to its own timing before the top's views are written
  from it (run H2), and the top's Liberty was compared with flat timing on
  port paths (run H1).

Open: nothing of the specification's targets. The sign-off configurations'
pending list is empty.

Known weaknesses:

- The top's VSS drop is 1.98% against its 2% share, so the bump plan of the
  integration notes (section 6) is binding, and the slice keeps only 6 ps of
  hold slack at FF on its own (10.0 ps inside the top, run C5).
- The flow's slice views leave out paths through an adder's carry-to-sum
  arc, which in the B0 slice reads `se_exp1_valid` 51.1 ps too well at setup
  (run H2, `make handoff-view-arcs` fails on B0). The B0 top was signed off
  on that view, so sign-off's timing of those paths is too kind by as much;
  they have over 700 ps of slack, and flat timing (run C6) times them through
  the slice's netlist. The hand-off corrects the slice's Liberty before the
  top's views are written, and the top's Liberty of both steppings is then
  within 2.8 ps (setup) and 6.4 ps (hold) of flat timing (run H1).
- The grant loop keeps 262 ps of setup slack in A0 (C5), close to the 235 ps
  kept for ECO 1, after the top's M7 pairs moved for the bump feed.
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

The CI entry point is `bash .ci/run`, which runs the test command `make ci`.
`make signoff` builds A0 and B0 at both levels to GDS and runs the sign-off
command on each and the own checks on each stepping. `RELEASE` and `RECORD`
name the configurations whose whole run applies the release bars or writes
the record, and `SIGNOFF_JOBS` gives the sign-off command more cores while
the flow keeps its pinned `THREADS`. Release 1.0 was made with
`make signoff SIGNOFF_JOBS=12 RELEASE="export_slice export_unit export_slice_b0" RECORD=export_unit_b0`
and then `make release-export_unit_b0 SIGNOFF_JOBS=12`. `make handoff`
builds the hand-off views of both steppings, and `make handoff-view-arcs`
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
| `eco/` | RTL patches of the B0 stepping and the room check that ECO 1 synthesizes |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts, make stages |
| `checks/` | the project's own checks beside the sign-off command |
| `tools/` | the team tools' make includes, synthesis script and layout hook |
| `models/` | Murphi protocol models |
| `signoff/` | sign-off configurations of both steppings, the locked limits, the bumps' feed points and the pending list |
| `doc/` | specification, interface, review, models, integration notes, pin order |
| `runs/` | run log and run records |
| `tests/cases/` | bad inputs for the project's own checks |
