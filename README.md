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

The A0 design is **signed off**. Both levels of commit `eeb0521` were built
from a clean checkout and passed a whole run of the sign-off command on that
one build, the slice in run S7 and the top in run S8 (SIGNOFF PASS at each).
The project's own checks passed on the same layouts in run C2: flat timing
across the hierarchy with all eight slices, the summed IR drop, scan shift
through every chain, four-state after reset and the targets that the command
does not measure. Scan shift of the top ran with the check of commit
`29f5174`, which leaves the fill cells out of the simulation. These are the
steps of `make signoff`, run one at a time.

An earlier pair of runs at `b77e250` (S5 and S6) also gave SIGNOFF PASS at
both levels, but flat timing on those layouts found the slices up to 43 ps
early against the band at SS and a hold miss of 0.3 ps on a port path into a
slice (run C1). The balance now uses the slices' register mean and the top's
routed hold margin is 8 ps, which S7, S8 and C2 judge.

RTL freeze: commit `2f5d471`, with `WB_DEPTH` 4 and the slice outline frozen at
257.472 by 105.84 um (27,251 um2, 46.9% utilization in run S7). The top's die
is 278.208 by 918.0 um. Later RTL changes need a reason from a report, a
review or a failing test. The B0 changes stand as patches in `eco/b0/`, which
`make b0-rtl` applies to a copy of the frozen RTL.

The table gives each target of the specification against what was measured.
Run names refer to the run log in `runs/`. Sign-off figures are from runs S7
(slice) and S8 (top), both at commit `eeb0521` on one build of both layouts.
Own-check figures are from run C2 on the same layouts, and testbench figures
from the simulator runs of commit `b77e250` (`make sim sim-b0`), whose
testbench and RTL are those of `eeb0521`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, both modes | slack at least 0 | slice +0.138 ns, top +0.038 ns | S7, S8 |
| Hold at FF, both modes | slack at least 0 | slice +0.006 ns, top +0.009 ns | S7, S8 |
| Flat timing, eight slices | setup and hold at least 0 | setup +41.3 ps, hold +10.0 ps | C2 |
| Slice clock against the band | register means within 30 ps | -19.8 to +12.5 ps at SS, -0.1 to +12.0 ps at FF | C2 |
| Grant-loop setup slack, A0 | at least 0.235 ns | 0.348 ns | C2 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the constraints, judged | S7, S8 |
| Port budgets | west 470 ps, east 590 ps, AHB 45% | in the constraints, judged | S8 |
| Slice utilization | 46% | 46.9% | S7 |
| Channels between partitions | at most 12 um | 6.43 to 6.48 um | C2 |
| SLVT share | at most 25% of cells | 0% at both levels | C2 |
| Static IR drop | within 3% per rail | slice 0.51%, top 1.40%, summed 1.90% (VDD) | S7, S8, C2 |
| Export rate | 2.0 per slice per cycle | 2.000 in A0 and B0 | testbench, workload |
| Kind-by-kind export rate | at least 1.25 | 1.342 in A0, 1.353 in B0 | testbench, kind_by_kind |
| Grant rate | 1.0 per cycle | 1.000 in A0 and B0 | testbench, grant_burst |
| Read latency | at most 7 cycles | 5 | testbench, every run |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | S7, S8 |
| Mutants caught | 85% of all, 70% of control | slice 100% and 100%, top 90% and 100% | S7, S8 |
| Cells, slice | about 26,000 placed | 23,180 | S7 |
| Cells, top's own | about 14,000 placed | 22,751 | S8 |
| Cells, whole unit | about 222,000 placed | 208,191 | C2 |
| SRAM macros | 48 | 48 | C2 |
| ECOs for B0 | at most 300 cells, 1% moved | RTL patches only, layout not started | |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels | S7, S8 |

The top's own cells include a buffer for each of its 5,093 ports and the hold
buffers of its port paths. No logic is added to reach a size.

## Closed and open

Closed:

- The documents in `doc/`: ports and registers of both levels, the
  specification with the testbench plan, the design-review table with the
  second review's cases C1 to C5, the protocol models, the integration notes
  with export completion for A0 and B0, and the slice pin order.
- Protocol models of the grant protocol and the bank pipeline (`make model`,
  outside CI). They found that B0 needs the queue bypass, which the RTL has.
- Full RTL of both levels, the reference model and the testbench with twelve
  runs, coverage of 100% of lines and branches, and mutants above both bars.
  Every run checks the engines' request order, the export permission and the
  reads of primitive assembly as a protocol monitor would.
- Both levels to GDS (`make slice-gds`, `make top-gds`; `make signoff` runs
  both and then the sign-off command and the own checks).
- Sign-off of both levels (runs S7 and S8) and the own checks on the same
  layouts (run C2), each own check with a bad case that it fails.
- The B0 RTL: ECO 1 (room checked against the head's vertex count) and ECO 2
  (export ready limit 1) as patches, with all twelve runs passing in B0 on the
  patched RTL, and bank_conflict failing, as it must, when a B0 engine drives
  the A0 RTL. Both run in CI.

Open:

- The B0 layout ECOs, their sign-off configurations with a `[frozen]` table,
  and the cell and movement counts against 300 cells and 1%.
- The release bars (`signoff run --release`) have not been run.

Known weaknesses:

- The slice keeps only 6 ps of hold slack at FF on its own. The top's run
  times each slice by its view, which read port paths into a slice about
  5 ps better than flat timing; the top's routed hold margin of 8 ps covers
  that, and only flat timing (run C2) shows it.

Weaknesses of the testbench, also listed in the specification's testbench
plan:

- A lost export shows only as wrong data on a later read of its slot. With a
  B0 engine on the A0 RTL, only bank_conflict fails.
- The cross-port part of `test=corners` does not reach both exports waiting
  in the queues at once, and since either export may be kept, an export on
  port 1 lost there would pass.
- The read check learns of a grant two cycles after the sequencer made it,
  and the random runs read only exported slots.
- Three mutants of the top survive (the status crossing's take, the export
  queue's count bit 2 and an inverted head-buffer clock gate) and have no
  test yet. The first cannot be told from a newer snapshot, which the status
  rule allows, and the second is not reached by an engine that keeps the
  export rule.

## Use

The CI entry point is `bash .ci/run`, which runs the test command `make ci`.
`make signoff` builds both levels to GDS and runs the sign-off command and the
own checks, and `make handoff` collects the hand-off views. Other targets are
listed by `make help`.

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
| `eco/` | RTL patches of the B0 stepping |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and GDS scripts, make stages |
| `checks/` | the project's own checks beside the sign-off command |
| `tools/` | the team tools' make includes, synthesis script and layout hook |
| `models/` | Murphi protocol models |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, review, models, integration notes, pin order |
| `runs/` | run log and run records |
| `tests/cases/` | bad inputs for the project's own checks |
