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

![Final layout of run CK3 (identical to CK5): queue rows Q0 to Q7, vote row V0 to V3, the unit bands, the clock trunk to the root gates and the supply taps](runs/tsf_layout.png)

## Status

Release 1.0 is the design of commit dba6273: the RTL frozen at commit
4c87c40 and the flow of dba6273. CK5, `make signoff` on a clean clone of
commit 1629a8e (the same flow) with an empty build folder, gave
**SIGNOFF PASS** at `tsf` with 29 checks, the locked limits compared, in
142 minutes (R26). Every database that it wrote is identical to those of
CK3, the run that the release was first built from (R24). The release run
SO14 (`signoff run signoff/tsf.toml --release` on CK5's database at commit
a6402f5, which adds bench cases to the testbench) gave **SIGNOFF PASS**
with 30 checks in 11 minutes 28 seconds. The commits after a6402f5 change
only records and documents.

The design is not signed off by the specification's own rule, because two
of the project's scripts still miss their targets: the clock insertion and
skew at the slow corner, and the share of four units' registers in their
floorplan band. Each has been missed by three different attempts, and
each stands in `signoff/pending` with its best figure and cause, listed
under Open below. `make signoff` exits with an error for that reason,
after `signoff run` has passed.

A fourth flow, CK6 (commit 05eed84), held the segment port registers at
their pins and kept antenna diodes out of the port buffer test. It met
the clock and band targets no better than CK5, though closer, and failed
sign-off on setup by 0.095 ns, so commit a6402f5 returned the flow to that
of dba6273 (R26). Figures below are from CK5 and SO14 on the same
database, which equal those of CK3 and SO13, unless a row names another
run.

The targets against the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last EOW word to first segment word, one hit pair | at most 22 cycles | 21 (18 + 3 conflict cycles) | SO14, bench `test=latency` |
| Sustained pair rate, full occupancy | at least 98 % | 99.98 % | SO14, bench `test=workload` |
| Coverage, lines / branches | 90 % / 90 % | 99.885 % / 98.542 % | SO14 |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | SO14 |
| Outline at 52 % utilization, about 4:1 | die area at most 3,480,000 um2 | 3,689.76 x 941.22 um = 3,472,876 um2; 58.7 % of the core used after routing | SO14 |
| Setup at slow, extracted, both modes | no negative slack | +0.015 ns at slow in func; +1.777 ns in shift | SO14 |
| Hold at slow / typical / fast, extracted | no negative slack | met; worst +0.067 ns at fast in shift, +0.077 ns at fast in func | SO14 |
| Clock insertion / skew at slow, extracted | 3.0 ns / 0.6 ns | 3.534 ns / 0.908 ns (6,892 registers): missed | CK3, `make clock-report` |
| Clock insertion / skew at fast, extracted | 3.0 ns / 0.6 ns | 1.667 ns / 0.402 ns | CK3, `make clock-report` |
| Clock slew at the register pins, typical | 150 ps | 131.9 ps at the worst pin | SO14 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits (specification, 13.4) | none over; worst slew 0.684 ns against 0.7 ns at slow, worst capacitance 57.2 fF against 64 fF on an SRAM output | SO13 (same database as SO14) |
| Unit registers in their floorplan band | 95 % of each unit | 8 of 12 units; distance converters 73.0 %, queue banks 73.1 %, merge unit 92.4 %, window sequencer 66.7 % | CK2 placement, `make check-regions` |
| Global-route overflow | 0 | 0 | CK2 |
| Routing rules, antennas | clean | clean | SO14 |
| DRC (kit deck, main rules) and LVS | clean | clean | SO14 |
| DRC, the kit's extra rules | clean | no marker over 862 rules on CK3's GDS | DX3 |
| Static IR drop at the workload's power | 1.6 % | 0.209 % on VDD, 0.214 % on VSS (2.57 mV at 29.43 mW); 0.27 % scaled to 1.25 times full load | SO14 (scaling from SO13) |
| Idle / quarter standard-cell power | 15 % / 40 % of full | 14.3 % / 32.4 % (full 28.17 mW of standard cells, typical corner) | CK3, `make power-report` |
| SRAM enables low in the idle run | 98 % of cycles | 100 % | CK3, `make power-report` |
| Scan chains | at most 8, one clock each | 8 (7 on `clk`, 1 on `cfg_clk`) | CK2 placement |
| Scan shift through every chain, final netlist | all bits | pass, 1,242 shifts | CK3, `make scan-shift` |
| Control outputs known after reset (four-state) | no X | pass | CK3, `make xprop` |
| Sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed at release | SO14 |

## Closed and open

Closed, each with its record:

- Setup, hold, clock slew and the design rules at sign-off (R21, R24).
  The ECO and final stages read the parasitics ahead of the constraints,
  every clock net is held to its driver's load, the root is grouped in
  eights, and the ECO runs four rounds on fresh extractions: three of
  repair and one that mends clock pin slew, skews the clocks of registers
  whose setup stays under the margin and splits any net that the repair
  leaves over its capacitance.
- The flow repeats exactly: the west block's labels no longer depend on
  the order of object handles (R24). Three clean checkouts wrote identical
  databases from placement through the second ECO round (CK2, CK4, CK5),
  and CK5 repeated CK3's final database (R26).
- `make signoff` from an empty build folder gives SIGNOFF PASS (CK5, R26).
- Mutant 6, a late EOW word at the forced close, is caught by the
  `hazards` run (R25).
- Every switching port has a buffer next to its pin (specification,
  section 13.4).
- The EOW word carries the window number, and a late or early number
  realigns its link and counts a link error (design review R3, bench run
  `links`), with findings W1 to W11 in `doc/design_review.rst`.
- The wire model of Metal2 to Metal5 is fitted to the extraction (R18).
- The merge unit crosses queue row B through registers held at the gap,
  and the clock tree is split at the gap (R19).
- The testbench builds in seconds (R22), and drives the resets and control
  port inputs through an interface (R23). `.ci/run` on a clean clone of
  commit 9105111 passed in 15 minutes.
- Hand-off views of CK3 are built by `make handoff` and read back by
  `make handoff-check` (run H5).

Open:

- Clock insertion and skew at slow: 3.534 ns and 0.908 ns against 3.0 and
  0.6 ns (CK3); fast meets both. Three trees missed it: the first tree (F5,
  3.575 / 1.095 ns), the tree split at row B (F7, 3.515 / 0.931 ns) and that
  tree held to its drivers' loads (F10, F11, CK3). The late tail is in the
  queue banks behind the clones of the window-end gate (queue registers
  2.657 to 3.534 ns, every other group within 3.162 ns). Row `clock_tree`
  in `signoff/pending`.
- Unit bands: four units keep less than 95 % of their registers in their
  band (CK2). Three placements missed it: regions for every band (P11a,
  failed to legalize), no fence with the crossing held at the gap (P11),
  and the west block fenced with row B raised (P12 to P14, CK2). Row
  `unit_regions`; `make check-regions` runs outside CI for that reason.
- Placement puts `seg_valid` and five registers of the segment word next
  to the control block, about 1.4 mm from their pins, whose nets then run
  over the vote row. CK2, CK3 and CK5 met the capacitance limit on them, but
  CK1's placement drove five of them to 340 fF (R24). Holding them at
  their pins (CK6) cured that but moved the setup miss elsewhere (R26).
- The ECO's test for a buffered port counts the router's antenna diode as
  logic, so rounds two and three put another buffer on about 100 input
  ports, which then pass two or three buffers in series (R21, R26). Timing
  is met with them. CK6's test without the diodes added none.
- Setup (+0.015 ns) and hold (+0.067 ns) are met with thin margins. The
  flow's own timing reads setup about 0.2 ns better than sign-off on the
  same database (+0.15 ns on CK3), and the ECO repairs to a margin of
  0.30 ns for that reason. CK1 and CK6 missed setup by 0.095 ns on paths
  between queue bank pointers. Sign-off times the slow corner on 1.12 times
  the extracted capacitance and the fast one on 0.88 times, which the
  flow's ECO does not do; a path that sign-off read at -0.095 ns read
  +0.141 ns in the flow and -0.213 ns in the flow with the scaled
  capacitance, and that last difference was not traced (R26).
- Idle power is 14.3 % of full load against 15 % (CK3), a margin of 0.7
  points. The ungated branch draws 1.81 mW of the 4.02 mW in the idle run.
- The timeout starts when the first EOW word of a window leaves its skid
  register, not when it is accepted, so a window whose first EOW word waited
  closes one to three cycles later than the specification's `TIMEOUT + 3`.
  The timeout case of review finding W2 fails on 14 of seeds 1 to 40
  (`make bench-timeout`); the sign-off bench's seed does not reach it. The
  RTL is unchanged (design review, section 2). W9 and W11 have cases that
  pass on seeds 1 to 40.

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
| `make cts grt route eco final` | clock tree, global and detailed routing, the four rounds of the ECO on the routed database, GDS, netlist, DEF and SPEF |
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
| `make bench-seeds`, `make bench-timeout`, `make bench-seeds-bad` | one bench test over a range of seeds (`BENCH_ARGS`, `FIRST_SEED`, `LAST_SEED`), the W2 timeout case over seeds 1 to 40, and the runner failing on an unknown test |

Build results go to `build/`, which is not part of the repository.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and bank-conflict statistics |
| `tb/` | self-checking top-level testbench |
| `tests/` | scan shift, four-state, power, hand-off and seed-range bench checks, and their test inputs |
| `flow/` | Yosys and OpenROAD scripts, constraints by mode, the fitted wire model |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | table of runs, a record of each run that decided something, report excerpts and pictures |
| `doc/` | specification, interface, integration notes and design review |
