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

The design is **not signed off**. The slice has passed a whole run of the
sign-off command (SIGNOFF PASS, run S1). The top has been routed to GDS with
the slices merged, and its first whole run (S2) passed 26 checks, DRC and LVS
among them, and failed on structure and crossings, two items of the
configuration that are now listed but not yet judged again, on levels, since
the slice's report had been removed before it, and on record, which needs a
first recorded run. The top therefore has no verdict of PASS yet. The B0 stepping has not been started.

RTL freeze: commit `2f5d471`, with `WB_DEPTH` 4 and the slice outline frozen at
257.472 by 105.84 um (27,251 um2, 46.9% utilization in run S1). The top's die
is 278.208 by 918.0 um. Later RTL changes need a reason from a report, a
review or a failing test.

The table gives each target of the specification against what was measured.
Run names refer to the run log in `runs/`. Sign-off figures are from run S1
(slice, commit `2f5d471`) and run S2 (top, commit `cdf0778`), testbench figures
from the function checks of commit `d257d0d`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, both modes | slack at least 0 | slice +0.138 ns, top +0.015 ns | S1, S2 |
| Hold at FF, both modes | slack at least 0 | slice +0.006 ns, top +0.004 ns | S1, S2 |
| Grant-loop setup slack, A0 | at least 0.235 ns | 0.275 ns on the flow's extraction | run P5 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the constraints, judged | S1, S2 (sdc) |
| Port budgets | west 470 ps, east 590 ps, AHB 45% | in the constraints, judged | S2 (sdc, slack) |
| Slice utilization | 46% | 46.9% | S1 |
| Channels between partitions | at most 12 um | 6.48 um | own target check |
| SLVT share | at most 25% of cells | 0% at both levels | own target check |
| Static IR drop | within 3% per rail | slice 0.51% (share 1.0%), top 0.98% (share 2.0%) | S1, S2 |
| Export rate | 2.0 per slice per cycle | 2.000 (A0) | testbench, workload |
| Kind-by-kind export rate | at least 1.25 | 1.342 | testbench, kind_by_kind |
| Grant rate | 1.0 per cycle | 1.000 | testbench, grant_burst |
| Read latency | at most 7 cycles | 5 | testbench, every run |
| Cells, slice | about 26,000 placed | 23,180 | S1 |
| Cells, top's own | about 14,000 placed | 20,885 | run P5 |
| Cells, whole unit | about 222,000 placed | 206,325 | own target check |
| SRAM macros | 48 | 48 | own target check |
| ECOs for B0 | at most 300 cells, 1% moved | not started | |
| Sign-off | SIGNOFF PASS at every level | slice PASS, top FAIL (structure, crossings, levels, record) | S1, S2 |

The top's own cells include a buffer for each of its 5,093 ports and the hold
buffers of its port paths. No logic is added to reach a size.

## Closed and open

Closed:

- The documents in `doc/`: ports and registers of both levels, the
  specification, the design-review table, the protocol models, the
  integration notes and the slice pin order.
- Protocol models of the grant protocol and the bank pipeline (`make model`,
  outside CI). They found that B0 needs the queue bypass, which the RTL has.
- Full RTL of both levels, the reference model and the testbench with twelve
  runs, coverage of 100% of lines and branches, and mutants above both bars.
- Both levels to GDS (`make slice-gds`, `make top-gds`; `make signoff` runs
  both and then the sign-off command and the own checks), the slice signed
  off, and the top's timing, clocks, IR drop, LVS and routing passed in its
  whole run.
- The project's own checks in `checks/`, each with a bad case that it fails.
  On the final layouts, scan shift through both slice chains, four-state
  after reset and the targets pass. Scan shift through all 18 chains of the
  top passed on the placed netlists.

Open:

- The top's sign-off: the two configuration items of run S2 are listed and
  need a second run, the levels check needs the slice's run on the same GDS
  first, and the record check a recorded run. These stand in the pending list.
- Flat timing and the summed IR drop read both levels' sign-off outputs, and
  stay pending until both runs exist together.
- The grant-loop slack rests on the flow's extraction. Two of three placement
  seeds left less than 235 ps at placement (run P2).
- The B0 stepping: both ECOs and their sign-off configurations.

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
- the Debian package `rumur` for `make model`.

Build outputs go to `build/`, which may be a link to a scratch disk.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model and the SRAM's simulation model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and GDS scripts, make stages |
| `checks/` | the project's own checks beside the sign-off command |
| `tools/` | the team tools' make includes, synthesis script and layout hook |
| `models/` | Murphi protocol models |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, review, models, integration notes, pin order |
| `runs/` | run log and run records |
| `tests/cases/` | bad inputs for the project's own checks |
