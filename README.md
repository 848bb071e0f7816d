# Gully-TSF

Gully-TSF is the track segment finder of one 64-wire sector of a helium drift
chamber, in IHP SG13G2 at 140 MHz. It takes peak-detected cluster words on
four links, converts drift times to distances, queues the clusters of each
wire in eight two-port SRAMs, pairs the earliest clusters of adjacent wires,
votes the four tangent lines of each pair into a 1,024-bin histogram held in
four more SRAMs, and sends the local maxima as 64-bit segment words. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings in `doc/design_review.rst`.

![Placed design](runs/tsf_placed.png)

## Status

The design is **not signed off**. The RTL passes its testbench and mutant
check, and the flow meets placed timing at the slow corner. The clock tree,
routing and GDS stages exist and have run once on an earlier placement
(P5), where setup still failed and the clock insertion delay missed its
target. No whole `signoff` run has been made yet, so every layout, timing
and deck check stands open in `signoff/pending`. Figures below come from the
RTL of commit a8e9c47 and the flow of commit 8b74755, unless a row names
another run. The layout picture is of run P5, an earlier RTL on the same
floorplan.

The targets against the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last EOW word to first segment word, one hit pair | at most 22 cycles | 21 (18 + 3 conflict cycles) | bench `test=latency`, `test=workload` |
| Sustained pair rate, full occupancy | at least 98 % | 99.98 % | bench `test=workload` |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 26 / 14 | `make function-check` |
| Synthesized cells | at most 62,000 | 38,423 | P8 (R01 for the first synthesis) |
| Core clock, slow corner, placed, ideal clocks | WNS at least -0.36 ns, 0 at sign-off | +0.12 ns (-0.71 ns before the placement repair) | P8, R09 |
| Global-route overflow at placement | 0 | 0 | R04 |
| Scan chains | at most 8, one clock each | 8 (7 on `clk`, 1 on `cfg_clk`) | R04, R05 |
| Scan shift through every chain | all bits | pass | R05 |
| Control outputs known after reset (four-state) | no X | pass | R06 |
| Clock insertion / skew, slow | 3.0 ns / 0.6 ns | 3.57 ns / 0.54 ns, on the P5 placement | C2, R07 |
| Setup and hold, slow and fast, extracted | no negative slack | setup -3.65 ns, hold -0.26 ns, first tree on P5, flow's own report | R1, R08 |
| Sign-off timing in every mode and corner | no negative slack | not run yet | |
| Static IR drop at the workload's power | 1.6 % | not run yet | |
| Idle / quarter standard-cell power | 15 % / 40 % of full | not run yet | |
| SRAM enables low in the idle run | 98 % of cycles | not measured yet | |
| Router DRC, antennas | clean | 0 violations, 1 antenna net, first tree on P5 | R1, R08 |
| DRC and LVS decks | clean | not run yet | |

## Open items

- Routed timing, clock insertion delay (3.57 ns against 3.0 ns at slow),
  power, IR drop, DRC and LVS, as listed in `signoff/pending`.
- An EOW word carries no window number, so a lost or late EOW is not
  realigned (design review, finding R3).
- The mutant check passes at its bars with no margin (26 of 30 and 14 of
  20). Of the survivors, two change only clock-gate enables, one changes the
  order between links that the interface leaves free, one needs a bin count
  of 512 that the geometry cannot reach, and the rest are not explained yet.
- The bench writes distance tables with slopes of 4 to 40 only, so the two
  high slope bits of the converters are not exercised. A timing change of
  the converters was reverted for that reason (R09).
- Utilization is 59 % of the planning outline. The outline is set from 52 %
  at RTL freeze, which has not been declared.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make and `jq`, and the IHP SG13G2
kit at `$PDK_ROOT`. Only a `signoff` run that ends in `SIGNOFF PASS` counts
as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
groups that need only the sources (`make function-check`: lock, design,
testbench, mutants) and the flow through placement with the floorplan check
and the early sign-off of the constraints (`make ci-flow`).

| Target | Function |
|---|---|
| `make synth floorplan pdn place` | flow stages, each redone when its inputs' content changes |
| `make cts grt route final` | clock tree, global and detailed routing, GDS and views |
| `make clock-report` | insertion delay and skew at every corner, failing on a miss |
| `make check-floorplan` | floorplan and scan targets on the placed database, and the same check failing on a broken copy |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift`, `make scan-shift-bad` | scan shift simulation through every chain, and its failure on a cut chain |
| `make xprop`, `make xprop-bad` | four-state reset simulation, and its failure without one reset |
| `make function-check` | `signoff run` of lock, design, bench and mutants |

Build results go to `build/`, which is not part of the repository.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and bank-conflict statistics |
| `tb/` | self-checking top-level testbench |
| `tests/` | scan shift and four-state simulations |
| `flow/` | Yosys and OpenROAD scripts, constraints by mode |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |
