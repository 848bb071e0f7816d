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

![Final layout of run F11: queue rows Q0 to Q7, vote row V0 to V3, the unit bands, the clock trunk to the root gates and the supply taps](runs/tsf_layout.png)

## Status

The sign-off command gives **SIGNOFF PASS** at `tsf` on the final database
F11, with 29 checks passed (run SO10, `signoff run signoff/tsf.toml
--record`). Two targets that the command does not measure are still missed
and stand in `signoff/pending`: the clock insertion and skew at the slow
corner, and the share of four units' registers in their floorplan band.
`make signoff` has not been run from a clean checkout, so the release is
not made.

The RTL is frozen at commit 4c87c40. The outline of 3,689.76 x 941.22 um
(3.473 mm2) was set at the first freeze from 52 % utilization
(specification, section 16). The figures below come from the flow of
commit 8618497, which this README's commit carries unchanged: placement P14,
clock tree C18, global route G13, detailed route R7, the ECO rounds E7 to E10
and the final stage F11 (record R21), each stage from the database that the
one before wrote, in one build folder. Sign-off figures are from SO10 on
F11 with the testbench of this commit, unless a row names another run.

The targets against the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last EOW word to first segment word, one hit pair | at most 22 cycles | 21 (18 + 3 conflict cycles) | SO10, bench `test=latency` |
| Sustained pair rate, full occupancy | at least 98 % | 99.98 % | SO10, bench `test=workload` |
| Coverage, lines / branches | 90 % / 90 % | 99.885 % / 98.542 % | SO10 |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | SO10 |
| Outline at 52 % utilization, about 4:1 | die area at most 3,480,000 um2 | 3,689.76 x 941.22 um = 3,472,876 um2; 58.6 % used after routing | SO10 |
| Setup at slow, extracted, both modes | no negative slack | +0.037 ns at slow in func; +1.640 ns in shift | SO10 |
| Hold at slow / typical / fast, extracted | no negative slack | met; worst +0.018 ns at fast in shift, +0.079 ns at fast in func | SO10 |
| Clock insertion / skew at slow, extracted | 3.0 ns / 0.6 ns | 3.532 ns / 0.926 ns (6,892 registers): missed | F11, `make clock-report` |
| Clock insertion / skew at fast, extracted | 3.0 ns / 0.6 ns | 1.731 ns / 0.457 ns | F11, `make clock-report` |
| Clock slew at the register pins, typical | 150 ps | 129.7 ps at the worst pin | SO10 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits (specification, 13.4) | none over; worst capacitance 296.3 fF against 300 fF on a clock leaf | SO10 |
| Unit registers in their floorplan band | 95 % of each unit | 8 of 12 units; distance converters 76.8 %, queue banks 71.9 %, merge unit 94.7 %, window sequencer 66.7 % | P14, `make check-regions` |
| Global-route overflow | 0 | 0 | G13 |
| Routing rules, antennas | clean | clean | SO10 |
| DRC (kit deck, main rules) and LVS | clean | clean | SO10 |
| DRC, the kit's extra rules | clean | no marker over 862 rules on F10, which differs from F11 by the 7 cells and 13 nets of the last ECO round; none on F7 (DX1) either | DX2 |
| Static IR drop at the workload's power | 1.6 % | 0.229 % on VDD, 0.166 % on VSS (2.75 mV at 27.61 mW); 0.29 % scaled to 1.25 times full load | SO10 |
| Idle / quarter standard-cell power | 15 % / 40 % of full | 14.7 % / 32.8 % (full 26.34 mW of standard cells, typical corner) | F11, `make power-report` |
| SRAM enables low in the idle run | 98 % of cycles | 100 % | F11, `make power-report` |
| Scan chains | at most 8, one clock each | 8 (7 on `clk`, 1 on `cfg_clk`) | P14 |
| Scan shift through every chain, final netlist | all bits | pass, 1,241 shifts | F11, `make scan-shift` |
| Control outputs known after reset (four-state) | no X | pass | `make xprop` on this commit's RTL |
| Sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SO10 |

## Closed and open

Closed in this commit, each with its record:

- Setup, hold, clock slew and the design rules at sign-off (R21). The ECO
  and final stages now read the parasitics ahead of the constraints, which
  removed the hold cell behind `seg_ready` that failed SO5. Every clock net
  is held to its driver's load, the root is grouped in eights, and the ECO
  runs four rounds on fresh extractions: three of repair and one that mends
  clock pin slew and skews the clocks of three registers whose setup stayed
  under the margin.
- Every switching port has a buffer next to its pin (specification,
  section 13.4).
- The EOW word carries the window number, and a late or early number
  realigns its link and counts a link error (design review R3, bench run
  `links`), with findings W1 to W11 in `doc/design_review.rst`.
- The wire model of Metal2 to Metal5 is fitted to the extraction (R18).
- The merge unit crosses queue row B through registers held at the gap,
  and the clock tree is split at the gap (R19).
- The testbench builds in seconds instead of 25 minutes, because its
  sequences are methods of a class (R22). The resets and control port
  inputs are driven through an interface, since Verilator missed the
  class's writes to module variables on the netlist (R23). `.ci/run` on a
  clean clone of commit 009360e passed in 15 minutes, most of it in
  placement.
- Hand-off views of F11 are built by `make handoff` and read back by
  `make handoff-check` (run H4).

Open:

- Clock insertion and skew at slow: 3.532 ns and 0.926 ns against 3.0 and
  0.6 ns (F11); fast meets both. Three trees missed it: the first tree (F5,
  3.575 / 1.095 ns), the tree split at row B (F7, 3.515 / 0.931 ns) and that
  tree held to its drivers' loads (F10, F11). The late tail is in queue
  bank 3 and 7, behind the clones of the window-end gate, and every other
  group stays within 3.05 ns. The ungated branch matches it with 12
  balancing pads at its root. Row `clock_tree` in `signoff/pending`.
- Unit bands: four units keep less than 95 % of their registers in their
  band (P14). Three placements missed it: regions for every band (P11a,
  failed to legalize), no fence with the crossing held at the gap (P11),
  and the west block fenced with row B raised (P12 to P14). Row
  `unit_regions`; `make check-regions` runs outside CI for that reason.
- Rounds two and three of the ECO each put another buffer on 98 input
  ports, because the router's antenna diode on the port net counted as
  logic in the test for a buffered port. Those inputs pass two or three
  buffers in series. Timing is met with them, and the test is left as it
  is so that the scripts rebuild F11 (R21).
- Setup (+0.037 ns) and hold (+0.018 ns) are met with thin margins. The
  flow's own timing reads setup about 0.2 ns better than sign-off on the
  same database, and the ECO repairs to a margin of 0.30 ns for that reason.
- Idle power is 14.7 % of full load against 15 % (F11), up from 11.2 % on
  F7. The ungated branch's clock cells draw 1.16 mW in the idle run
  against 0.69 mW, from the stronger buffers and extra levels that now
  hold the clock loads and slew, and the other logic 1.87 mW against
  1.36 mW, the port buffers included. The margin is 0.3 points.
- Review findings W2, W9 and W11 have no testbench case.
- `make signoff` has not been run from a clean checkout. F11 was built
  stage by stage by the scripts of commits e0e9146 (rounds one to three)
  and 8618497 (round four), which are unchanged in this commit, and the
  release 1.0 waits for that run.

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
