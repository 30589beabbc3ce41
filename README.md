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

**Release 1.3 is the commit that adds run record R4** (A0, B0 and the 1 GHz
grade with two crossing repairs). Its figures come from one build of the
code of `e989e40` into an empty folder, whose flow inputs are those of
`8b98829`; later commits change records, documents, the hold-buffer count,
the scan check's chain tracer and two bad cases of the own checks, none of
them an input of a layout. Release 1.2 was commit `1386b62` (run R3), release 1.1 commit
`14b4b46` (run R2) and release 1.0 commit `8d894a4` (run R1).

- **Two crossing defects that A0, B0 and the grade share are mended**, each
  with a test that fails on the RTL of release 1.2 and passes now (run
  record R4). After a fabric reset longer than 60 ns, `STATUS` and `GRANTS`
  returned the core's state from before the reset with `CORE_ACTIVE` 1; a
  snapshot that waits through a fabric reset now gives only its error
  events. A fabric clock that started after the core had left reset handed
  the core a control word of power-up values; the core now takes no control
  word until it has sampled `fab_rst_n` high twice since its own reset.
- **Ports and registers 3.8 now says** that a value which `CTRL` held before
  the core left reset can be applied between the reset values and the
  register's value, as the RTL does, and the specification says the same.
- **Every level is signed off with the release bars.** The crossings sit in
  the top band, so the slices' inputs are release 1.2's and their layouts
  came out the same; the three tops were laid out again: A0 through the
  whole flow, B0 by its ECO 1 on the new A0 top, and the grade through its
  own flow. Whole runs gave SIGNOFF PASS at all six levels with the release
  bars (R4a to R4f), each matching the figures that partial runs on an
  earlier build of the same flow inputs had recorded, and the own checks
  passed on all three (C13 to C15).

The table gives each target of the specification against what was measured.
Run names refer to the run log in `runs/`. Every figure is from release 1.3,
run R4 on the build of the code of `e989e40`: the whole runs R4a to R4f, the
own checks C13 to C15 and the hand-off comparison H5 on the same build.
Testbench figures are the sign-off command's bench runs in the same whole
runs. The grade's targets are the specification's at a 1.0 ns core clock
(its locked limits).

| Target | Specification | A0 | B0 | 1 GHz grade | Source |
|---|---|---|---|---|---|
| Core clock at SS | A0 and B0 1.176 ns, the grade 1.0 ns | 850 MHz | 850 MHz | 1 GHz | constraints |
| Setup at SS, both modes | slack at least 0 | slice +123.9 ps, top +6.4 ps | slice +75.6 ps, top +8.8 ps | slice +66.0 ps, top +11.9 ps | R4a, R4b; R4c, R4d; R4e, R4f |
| Hold at FF, both modes | slack at least 0 | slice +0.9 ps, top +10.6 ps | slice +0.8 ps, top +11.1 ps | slice +12.3 ps, top +11.3 ps | R4a, R4b; R4c, R4d; R4e, R4f |
| Flat timing, eight slices | setup and hold at least 0 | setup +19.7 ps, hold +8.5 ps | setup +19.2 ps, hold +8.5 ps | GRADE_FLAT | C13, C14, C15 |
| Slice clock against the band | register means within 30 ps | -14.8 to -7.1 ps at SS, +4.0 to +19.5 ps at FF | -14.6 to -7.5 ps at SS, +4.0 to +19.2 ps at FF | GRADE_OFFSETS | C13, C14, C15 |
| Grant-loop setup slack | A0 at least 0.235 ns, B0 and the grade at least 0 | 0.338 ns | 0.209 ns | GRADE_LOOP | C13, C14, C15 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% | in the constraints, judged | the same | the same | R4a to R4f |
| Port budgets | west 470 ps, east 590 ps (grade 400 and 502 ps), AHB 45% | in the constraints, judged | the same | the same | R4a to R4f |
| Slice utilization | 46% | 46.8% | 46.8% | 46.2% | R4a, R4c, R4e |
| Channels between partitions | at most 12 um | 6.43 to 6.48 um | the same | the same | C13, C14, C15 |
| SLVT share | at most 25% of cells | 0% at both levels | 0% at both levels | 0% at both levels | C13, C14, C15 |
| Static IR drop, bump feed | within 3% per rail, summed (grade: slice 0.8%, top 2.2%) | VDD 1.79%, VSS 1.85% (slice 0.26% and 0.25%, top 1.54% and 1.60%) | VDD 1.79%, VSS 1.85% (slice 0.26% and 0.25%, top 1.54% and 1.60%) | GRADE_IR (slice 0.32% and 0.31%, top 1.80% and 1.87%) | R4a to R4f; C13, C14, C15 |
| Power, workload at TT | none specified | slice 43.6 mW, top 357.1 mW | slice 43.6 mW, top 357.1 mW | slice 51.2 mW, top 415.8 mW | R4a to R4f |
| Export rate | 2.0 per slice per cycle | 2.000 | 2.000 | 2.000 | bench of R4b, R4d, R4f |
| Kind-by-kind export rate | at least 1.25 | 1.342 | 1.342 | 1.342 | bench of R4b, R4d, R4f |
| Grant rate | 1.0 per cycle | 1.000 | 1.000 | 1.000 | bench of R4b, R4d, R4f |
| Read latency | at most 7 cycles | 5 | 5 | 5 | bench of R4b, R4d, R4f |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels | R4a to R4f |
| Mutants caught | 85% of all, 70% of control | slice 100% and 100%, top 93% and 95% | slice 97% and 100%, top 93% and 95% | slice 97% and 100%, top 93% and 95% | R4a to R4f |
| Cells, slice | about 26,000 placed | 22,762 | 22,758 | 21,268 | R4a, R4c, R4e |
| Cells, top's own | about 14,000 placed | 24,592 | 24,692 | 20,097 | R4b, R4d, R4f |
| Cells, whole unit | about 222,000 placed | 206,688 | 206,756 | GRADE_CELLS | C13, C14, C15 |
| Hold buffers | none specified (finding B4) | slice 4,389, top 4,984 | slice 4,389, top 4,984 | slice 2,143, top 309 | run record R4 |
| SRAM macros | 48 | 48 | 48 | 48 | C13, C14, C15 |
| Die width and height | grade: A0's, 257.472 x 105.84 um and 278.208 x 918.0 um | as frozen | the same | the same, goals judged | R4a to R4f |
| ECO cells added or resized | at most 300 per level | - | slice 3, top 104 | - | R4c, R4d |
| ECO cells moved | at most 1% (231 slice, 227 top) | - | 0 at both levels | - | R4c, R4d |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels, with the release bars | PASS at both levels, with the release bars | PASS at both levels, with the release bars | R4a to R4f |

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
  reads of primitive assembly as a protocol monitor would. Only the SRAM and
  clock-gate models of `tb/` are held by the lock.
- The three RTL repairs of release 1.2 (run record R3): exports reach each
  bank in the order in which they were taken, across both ports, with the
  re-grant cases of `test=corners` (design review, row C4); every `STATUS`
  read is one snapshot, checked in every fabric cycle through core and
  fabric resets; and no power-up state sets an `ERROR` flag, checked by four
  runs that power up with short fabric resets and a late core clock from
  random states in the project's own simulator runs. The bank pipeline model
  holds both ports on one cell and the age order, which passes in A0 and B0,
  while the old turn rule loses the newer export (`make model`).
- Ports and registers gives ten more points that a verifier from the ports
  had to guess: when a taken request counts as waiting, when request ready
  is high, when a grant record appears, which banks the rate workloads read,
  what STATUS and GRANTS read around each reset, how soon an ERROR bit is
  set, and what a read in a write's data phase returns.
- A0 at both levels: GDS, whole sign-off runs with the release bars (R4a,
  R4b) and the own checks (C13), each own check with a bad case that it
  fails (`make checks-bad`). The top's grid feeds the
  chip's bumps within the drop limits (run G1). Every build places the pins
  of both levels from the committed pin orders, so the rebuilt A0 keeps
  release 1.1's pins exactly (run record R3).
- B0 by ECO on the routed A0 layouts (`make b0-gds`, run records E1, R3 and
  R4): 3 cells added in the slice and 104 in the top, none resized or moved,
  every B0 netlist proved equal to the resynthesized B0 RTL by the sign-off
  command. Patch cells are placed by the cells they drive, and only the
  patch's own nets are repaired. Whole runs with the release bars at both
  levels (R4c, R4d) and the own checks on the B0 layouts (C14). CI runs lock, design and bench of both B0
  configurations.
- Findings B1 and B2 of the review of release 1.0: the B0 frozen tables keep
  placement and the top's grid layers, the B0 slice's supply wiring is
  compared with A0's by an own check (`make check-supply-wiring`, with its
  bad case and a CI case), and both tops' sign-off reads the corrected slice
  Liberty. The whole runs of release 1.3 passed on them: R4c and R4d for
  B0's frozen tables, R4b and R4d for the views.
- The 1 GHz grade at both levels (`make grade-gds`): B0's RTL at a 1.0 ns
  core clock with no RTL change, its budgets derived afresh (integration
  notes, section 11), A0's pins and outline proved by the sign-off command,
  the slice's scan chains stitched again by clock leaf, hold padded with
  delay cells, and slew repaired on the routed slice and top. The top's tree
  is built without timing and every port buffer but the scan outputs' is
  held against repair (run record K9). Whole runs with the release bars at
  both levels (R4e, R4f) and the own checks on its layouts (C15). CI runs
  lock, design and bench of both grade configurations and the early run of
  both grade levels.
- Findings B3 and B4 are answered in the grade's records (run records K1 to
  K8, K9, R3 and R4): the grade's top keeps +11.9 ps of setup at SS, with
  the distributor's ready into the grant-order list its worst path, and none
  of its 309 hold buffers pads a slice input pin; its slice has 2,143 hold
  cells, 205 of them at scan inputs, against A0's 4,389 and 2,017. Findings
  D1 to D5 of the grade's plan are covered (design review, section 6).
- Release 1.3 (run R4): the two crossing repairs, a whole sign-off run of
  all six levels with the release bars and the own checks of all three
  implementations on one build into an empty folder, and its record in
  `runs/`. Release 1.2 (run R3) and release 1.1 (run R2) are recorded there
  too.
- Hand-off views of all three (`make handoff`): GDS, LEF and Liberty at
  three corners of both levels, netlists, SPEF, constraints and pin orders.
  The slice's Liberty is corrected to its own timing before the top's views
  are written from it (run H2), and the top's Liberty was compared with flat
  timing on port paths (run H5 in run record R4, for all three).
- The output ports driven from outside the edge strips are counted on the
  final layouts (`make port-drivers`): 39 of the 2,412 outputs in A0 and in
  B0 (16 scan outputs, `ahb_hreadyout`, `ahb_hresp` and 21 of the `pd_`
  outputs) and 18 in the grade (the scan outputs and the two AHB outputs),
  each timed within its budget by the whole runs.

Open:

- The sign-off configurations' pending list is empty, and no target is open.
- `make signoff` itself was not run for release 1.3: its layouts were built
  into an empty folder by the make targets that it runs, and each whole run
  was started as its level was ready (run record R4, section 4).

Known weaknesses:

- The A0 and B0 slices keep only 0.9 and 0.8 ps of hold slack at FF on their
  own, at an export data input (R4a, R4c); inside the top flat timing finds
  8.5 ps (C13).
- The A0 top keeps +6.4 ps of setup at SS (R4a to R4f: B0 +8.8 ps), where
  release 1.2 kept +50.5 ps. Its worst path, `pd_gol_ready` into the
  grant-order list's head, passes two hold buffers, and why they were
  needed at the routed stage was not traced (run record R4, section 3).
- The A0 and B0 tops hold 4,984 hold buffers (release 1.2: 2,272), 3,205 of
  them on the slices' export data inputs: the new tree clocked slices 0 and
  7 about 30 ps after the band at FF, and hold was repaired before the
  routed stage balanced them (run record R4, section 3). The flow was not
  changed.
- The A0 top's placement stamp does not hash the slice Liberty that it
  times with (run record K1 to K8, section 6), while its synthesis stamp and
  the grade's stamps do.
- The grade's top is sensitive to small changes. Of the eleven routed
  builds of it in the run index up to release 1.1, eight met timing in the
  flow and three (K8, K9a, K9e) did not (run records K1 to K8 and K9), and
  of its four builds on the repaired RTL of release 1.2, two missed setup on
  a scan output and one stopped at the routed stage's balance check (run
  record R3). Its hold padding swung from 407 to 6,534 buffers between
  builds that differed only in the tree or in which port buffers were held,
  and this was not traced to a cause.
- The grade's slice 2 sits 24.9 ps before the band at SS in flat timing,
  against the 30 ps bound (C15).
- Three top mutants have no test (runs F1 and F2, run records R3 and R4):
  the export queue's count bit 2, reached only by an export against the
  permission rule, on which the RTL asserts; an inverted head-buffer clock
  gate, which changes nothing at the ports with `scan_en` low; and the
  control crossing's acknowledge condition `ack || fab_ready` stuck at 1,
  which only costs one more handshake after a core reset, within the 60 ns
  of Ports and registers, section 3.9. A fourth survives in the age logic
  of release 1.2: a bit of slice 7's mask for port 0 stuck at 1, which only
  holds port 0's writes to bank A1 back while port 1 has an older export
  queued. Order and data stay right, and no document bounds how long an
  export waits in its queue, so no check can see it (run record R3).

Weaknesses of the testbench, also listed in the specification's testbench
plan:

- A lost export shows only as wrong data on a later read of its slot. With a
  B0 engine on the A0 RTL, only bank_conflict fails.
- The power-up checks fail on a snapshot or a control word that the fabric
  never loaded only from a random start state. The project's runs in the
  simulator start from one seed each, the late-fabric-clock power-up runs
  from eight (`make sim-power-up`, `make sim-b0-power-up`), and the sign-off
  command's RTL runs start from zeros.
- From Verilator's power-up seed 4, an assertion of the request queue fires
  in the first core cycles, before the reset pin has reached the slices, on
  the RTL of release 1.2 and on the repaired RTL alike.
- The read check learns of a grant two cycles after the sequencer made it,
  and the random runs read only exported slots.
- A status load stuck at 1 in every field still gives a snapshot within
  60 ns at each read, and only the sign-off command's crossing check sees it.

## Use

The CI entry point is `bash .ci/run`, which runs the test command `make ci`;
on a clean clone of `e989e40` with an empty `HOME` it took 16 minutes
(942 s) beside a slice's and a top's whole sign-off runs on this machine.
It runs the bench, coverage and mutants of both levels, the B0 and grade
benches, the late-fabric-clock power-up runs (`make sim-power-up` and
`make sim-b0-power-up`, eight random states each), the placed slice's
checks and equivalence, and the early runs of both grades.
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
once. A level's figures are recorded before its first release run, by a
whole run with `RECORD` or by `signoff run CONFIG --record --only CHECKS` on
the same layouts. Releases 1.2 and 1.3 were made that way on one build,
with the whole runs started by hand (run records R3 and R4). The make
target of a top's whole run runs its slice's again first, so a slice's
release run made before its top's is overwritten by a run without the bars;
make the slices' release runs after the tops'. `make port-drivers` counts
the output ports driven from outside the edge strips, and
`python3 flow/hold_buffers.py` counts a netlist's hold buffers by the load
they pad. `make grade-top-cts-trials` builds the grade top's clock
tree with four sets of options on its placement (run record K9). `make handoff`
builds the hand-off views of all three, `make handoff-compare-A0` (or
`-B0`, `-1ghz`) compares a top's Liberty with flat timing on its ports, and
`make handoff-view-arcs` compares the flow's slice views with the slice's
own timing (B0's fails, as run H2 explains). `make sim` runs every bench run
in the simulator, the four power-up runs from random start states. Other
targets are listed by `make help`.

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
