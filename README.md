# Gully-TSF

Gully-TSF is the track segment finder of one 64-wire sector of a helium drift
chamber, in IHP SG13G2 at 140 MHz. It takes peak-detected cluster words on
four links, converts drift times to distances, queues the clusters of each
wire in eight two-port SRAMs, pairs the earliest clusters of adjacent wires,
votes the four tangent lines of each pair into a 1,024-bin histogram held in
four more SRAMs, and sends the local maxima as 64-bit segment words. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review findings in `doc/design_review.rst`.

![Final layout of run F7: queue rows Q0 to Q7, vote row V0 to V3, the unit bands, the clock trunk to the root gates and the supply taps](runs/tsf_layout.png)

## Status

The design is **not signed off**. The RTL is frozen at commit 4c87c40,
which added the window number of the EOW word (design review R3) and the
clock gating that idle power needed (R16). The outline of 3,689.76 x
941.22 um (3.473 mm2) was set at the first freeze from 52 % utilization
(specification, section 16). The figures below come from the flow of the
commit that carries this README: placement P13, clock tree C16, global route
G11, detailed route R5, ECO E3 and final stage F7 (records R16
to R20), and the whole sign-off run SO5, unless a row names another run.

The targets against the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last EOW word to first segment word, one hit pair | at most 22 cycles | 21 (18 + 3 conflict cycles) | SO5, bench `test=latency` |
| Sustained pair rate, full occupancy | at least 98 % | 99.98 % | SO5, bench `test=workload` |
| Coverage, lines / branches | 90 % / 90 % | 99.66 % / 98.25 % in SO5; 99.89 % / 98.54 % with the bench of this commit (R22) | SO5 |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 14 of 20 in SO5; 27 of 30 / 17 of 20 with the bench of this commit (M3, R22) | SO5 |
| Outline at 52 % utilization, about 4:1 | die area at most 3,480,000 um2 | 3,689.76 x 941.22 um = 3,472,899 um2; 58 % used after routing | F2, F7 |
| Setup at slow, extracted, both modes | no negative slack | -0.503 ns at slow in func on 43 endpoints (seg_ready through an ECO hold cell, the core reset's recovery, control registers); shift met | SO5 |
| Hold at slow / typical / fast, extracted | no negative slack | met at every corner in both modes | SO5 |
| Clock insertion / skew at slow, extracted | 3.0 ns / 0.6 ns | 3.515 ns / 0.931 ns (6,892 registers) | F7, `make clock-report` |
| Clock insertion / skew at fast, extracted | 3.0 ns / 0.6 ns | 1.772 ns / 0.530 ns | F7, `make clock-report` |
| Clock slew at the register pins, typical | 150 ps | 369 ps on 62 of 6,961 pins | SO5 |
| Slew, capacitance, fanout | Liberty and SDC limits (specification, 13.4) | 21 slew, 31 capacitance and 12 fanout misses at slow, led by clock buffers | SO5 |
| Unit registers in their floorplan band | 95 % of each unit | 9 of 12 units; distance converters 69.8 %, queue banks 74.3 %, window sequencer 66.7 % | P13, `make check-regions` |
| Global-route overflow | 0 | 0 | G11 |
| Routing rules, antennas | clean | clean | SO5 |
| DRC (kit deck, main rules) and LVS | clean | clean (the kit's extra rules left out, see below) | SO5 |
| Static IR drop at the workload's power | 1.6 % | 0.225 % on VDD, 0.173 % on VSS (2.7 mV at 26.67 mW); 0.28 % scaled to 1.25 times full load | SO5 |
| Idle / quarter standard-cell power | 15 % / 40 % of full | 11.2 % / 30.0 % (full 25.36 mW of standard cells, typical corner) | F7, `make power-report` |
| SRAM enables low in the idle run | 98 % of cycles | 100 % | F7, `make power-report` |
| Scan chains | at most 8, one clock each | 8 (7 on `clk`, 1 on `cfg_clk`) | P13 |
| Scan shift through every chain, final netlist | all bits | pass, 1,242 shifts | F7, `make scan-shift` |
| Control outputs known after reset (four-state) | no X | pass | `make xprop` at commit 4c87c40 |
| Sign-off in every mode and corner | SIGNOFF PASS | OPEN: slack, clocks, electrical; 26 checks passed | SO5 |

## Closed and open

Closed in this commit, each with its record:

- The EOW word carries the window number, and a late or early number
  realigns its link and counts a link error (design review R3, bench run
  `links`). The change was reviewed afterwards, findings W1 to W11 in
  `doc/design_review.rst`.
- Idle and quarter-load power: 11.2 % and 30.0 % of full load, against
  15 % and 40 % (R16, run F7). Every SRAM enable stays low in the idle run.
- The wire model of Metal2 to Metal5 is fitted to the extraction (R18), so
  the estimates at placement and the tree now agree with extraction.
- Design rules by mode in the SDC (specification, section 13.4).
- The merge unit stays in the channel (99.4 % of its registers) and
  crosses queue row B through registers held at the gap; the clock tree is
  split at the gap, and large leaf gates are cloned (R19).
- The ECO stage on the routed database works: E3 added 224 cells and
  rerouted 579 nets with no router violation. The cause of DRT-1010 in E1
  was wires left on nets whose cells had moved (R19, R20).
- Hold at every corner in both modes, DRC (main rules), LVS, antennas,
  routing, equivalence, gate-level runs, coverage and mutants pass in SO5.
- Hand-off views: `make handoff` builds them with a manifest, and
  `make handoff-check` reads each back (run H2 on F7).
- The testbench builds in 14 s instead of 25 minutes, because its
  sequences are now methods of a class, which Verilator compiles once each
  instead of copying them into one process of a million lines. The sign-off
  groups of CI take 3.5 minutes and the whole of CI 19 minutes, most of it
  in placement (R22).

Open, each with its row in `signoff/pending`:

- Setup at slow (-0.503 ns, 43 endpoints, SO5). The ECO's hold repair put
  a 1 ns delay cell behind the `seg_ready` port, whose minimum input delay
  is 0; the core reset is spread through a chain of eight weak repair
  buffers (R20); and control registers in the west block are clocked from
  the root. The next pass should repair hold on ports with the input's
  real minimum delay and build the reset tree as a buffered tree.
- Clock insertion and skew at slow: 3.515 ns and 0.931 ns against 3.0 and
  0.6 ns (F7); fast meets both. This is the third attempt (F5 3.575 /
  1.095, C10 on the first RTL 3.18 ns on the estimate, F7). The late tail
  is in the queue banks, and 12 branch balancing pads in series sit at the
  root of the ungated and control branches.
- Clock slew at typical: 369 ps on 62 pins (SO5).
- Electrical: 21 slew, 31 capacitance and 12 fanout misses (SO5), mostly
  clock buffers, including the trunk's last buffer with 19 loads since the
  RTL's lower gates moved to the root.
- Unit bands: the distance converters, queue banks and window sequencer
  keep 69.8 %, 74.3 % and 66.7 % of their registers in their band (P13),
  against 95 %. `make check-regions` runs outside CI for that reason.
- The kit's extra DRC rules have not run on the final GDS. A run on F5
  was started and had not finished after more than four hours.
- Review findings W2, W9 and W11 have no testbench case.
- `make signoff` has not been run from a clean checkout of this commit.
  SO5 ran `signoff run signoff/tsf.toml -D flow=build/tsf3 --record` on
  the database that the stage scripts of this commit built, stage by
  stage, in one build folder.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make and `jq`, and the IHP SG13G2
kit at `$PDK_ROOT`. Only a `signoff` run that ends in `SIGNOFF PASS` counts
as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
groups that need only the sources (`make function-check`: lock, design,
testbench, coverage, mutants) and the flow through placement with the
floorplan check and the early sign-off of the constraints (`make ci-flow`).

| Target | Function |
|---|---|
| `make synth floorplan pdn place` | flow stages, each redone when its inputs' content changes |
| `make cts grt route eco final` | clock tree, global and detailed routing, the timing ECO on the routed database, GDS, netlist, DEF and SPEF |
| `make clock-report` | insertion delay and skew at every corner, failing on a miss |
| `make power-estimate` | power of the three workloads from the clock-tree database, marked as an estimate |
| `make power-report` | power of the three workloads from the final netlist and SPEF, by region, with the idle and quarter ratios and the SRAM enables |
| `make handoff` | hand-off views in `build/tsf/handoff/` with a manifest: GDS, LEF abstract, Liberty at slow, typical and fast for each mode, netlists with and without physical cells, SPEF, SDC |
| `make handoff-check`, `make handoff-check-bad` | each view read back by its tool, and the read-back failing on a damaged LEF and Liberty |
| `make views` | the Liberty views alone |
| `make picture`, `make maps` | layout picture, congestion map and drop maps in `runs/` |
| `make signoff` | the project's own scripts and then the whole `signoff run` |
| `make check-floorplan` | floorplan and scan targets on the placed database, and the same check failing on a broken copy |
| `make check-regions` | each unit's registers in its band of the floorplan, and the check failing on a moved unit |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift`, `make scan-shift-bad` | scan shift simulation through every chain, and its failure on a cut chain |
| `make xprop`, `make xprop-bad` | four-state reset simulation, and its failure without one reset |
| `make function-check` | `signoff run` of lock, design, bench, coverage and mutants |

Build results go to `build/`, which is not part of the repository.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and bank-conflict statistics |
| `tb/` | self-checking top-level testbench |
| `tests/` | scan shift, four-state, power and hand-off checks, and their test inputs |
| `flow/` | Yosys and OpenROAD scripts, constraints by mode, the fitted wire model |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | table of runs, a record of each run that decided something, report excerpts and pictures |
| `doc/` | specification, interface, integration notes and design review |
