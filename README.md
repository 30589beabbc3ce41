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

The top level after placement (left) and one slice (right), from commit
`ab928d0`.

## Status

The design is **not signed off**. Both levels are synthesized at full size and
placed on their designed floorplans. The testbench, the protocol models and
the early sign-off pass. Clock trees, routing, GDS and a whole sign-off run are
not done yet.

The table gives each target of the specification against what was measured,
with the run or check that measured it. Run names refer to the run log in
`runs/`. Timing figures are from placement, with ideal clocks and estimated
wires, so they are not sign-off figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, slack at least 0 | slice +0.137 ns, top +0.016 ns | runs P1c, P2b (placement) |
| Grant-loop setup slack, A0 | at least 0.235 ns | 0.265 ns | run P2b (placement) |
| Hold, SS and FF | slack at least 0 | not measured | no clock tree yet |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the constraints | early sign-off, sdc check |
| Port budgets | west 470 ps, east 590 ps, AHB 45% | in the constraints | early sign-off, sdc check |
| Slice utilization | 46% | 45.1% | run P1c |
| Channels between partitions | at most 12 um | 6.48 um | run P2b |
| SLVT share | at most 25% of cells | 0% | runs P1c, P2b |
| Static IR drop | within 3% per rail | not measured | no routed grid yet |
| Export rate | 2.0 per slice per cycle | 2.000 (A0) | testbench, workload |
| Kind-by-kind export rate | at least 1.25 | 1.342 | testbench, kind_by_kind |
| Grant rate | 1.0 per cycle | 1.000 | testbench, grant_burst |
| Read latency | at most 7 cycles | 5 | testbench, every run |
| Cells, slice | about 26,000 placed | 17,686 | run P1c |
| Cells, top's own | about 14,000 placed | 21,272 (5,093 port buffers) | run P2b |
| Cells, whole unit | about 222,000 placed | 162,760 | runs P1c, P2b |
| SRAM macros | 48 | 48 | placed databases |
| ECOs for B0 | at most 300 cells, 1% moved | not started | |
| Sign-off | SIGNOFF PASS at every level | not run | |

The testbench figures and the early sign-off come from commit `ab928d0`, and
the grant-loop figure from the flow's placement of that commit. `WB_DEPTH` is
4, the depth whose placed slice came nearest the planned count (run P1). The
placed slice and top differ from the plan's estimates because the slice's
logic is mostly registers and the top carries a buffer for each of its 5,093
ports. No logic is added to reach a size.

## Closed and open

Closed:

- The documents in `doc/`: ports and registers of both levels, the
  specification, the design-review table, the protocol models and the
  integration notes.
- Protocol models of the grant protocol and the bank pipeline (`make model`,
  outside CI). They found that B0 needs the queue bypass, which the RTL has.
- Full RTL of both levels, the reference model and the testbench with eleven
  runs, all passing in Verilator and in the simulator.
- Constraints of both levels in both modes, synthesis, floorplan, grid, taps,
  scan and placement of both levels, and the early sign-off of both.
- The equivalence proof of the placed slice netlist against its RTL.

Open:

- Mutants of the top level: 24 of 30 caught against a bar of 26; the slice
  passes. Survivors need better testbench runs.
- Clock trees, hold, routing, GDS, the slice's routed views and a whole
  sign-off run at both levels; flat timing, scan shift, four-state, IR and
  count scripts; coverage in CI.
- The grant-loop slack varies with the placement seed (0.160 to 0.265 ns);
  the path from the match flags to the grant-order list's full flag is the
  weakest.
- The B0 stepping: both ECOs and their sign-off configurations.

## Use

The CI entry point is `bash .ci/run`, which runs the test command `make ci`.
Other targets are listed by `make help`.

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
| `flow/` | floorplan, grid, scan and placement scripts, make stages |
| `tools/` | the team tools' make includes and synthesis script |
| `models/` | Murphi protocol models |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, review, models, integration notes |
| `runs/` | run log and run records |
| `tests/cases/` | bad inputs for the project's own checks |
