# Gully-TSF

Gully-TSF is the track segment finder of one 64-wire sector of a helium drift
chamber, in IHP SG13G2 at 140 MHz. It takes peak-detected cluster words on
four links, converts drift times to distances, queues the clusters of each
wire in eight two-port SRAMs, pairs the earliest clusters of adjacent wires,
votes the four tangent lines of each pair into a 1,024-bin histogram held in
four more SRAMs, and sends the local maxima as 64-bit segment words. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings in `doc/design_review.rst`.

![Routed layout](runs/tsf_layout.png)

## Status

The design is **not signed off**. The RTL is frozen at commit a8e9c47 and
the outline was set from it at 52 % utilization (3,689.76 x 941.22 um die,
specification section 16). The full-size design has been routed and taken
to GDS, and three whole `signoff run` passes have been made on it (SO1,
SO2 and SO3, records R13 to R15). The last one, SO3, passed 25 checks and
left slack, clocks and electrical open. The project's own clock and power
scripts still miss their targets. Each miss stands in `signoff/pending`
with its figure. The figures below come from the RTL of commit a8e9c47
and the flow of the commit that carries this README, through runs F5 and
SO3, unless a row names another run.

The targets against the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last EOW word to first segment word, one hit pair | at most 22 cycles | 21 (18 + 3 conflict cycles) | SO3, bench `test=latency`, `test=workload` |
| Sustained pair rate, full occupancy | at least 98 % | 99.98 % | SO3, bench `test=workload` |
| Coverage, lines / branches | 90 % / 90 % | 99.88 % / 98.47 % | M1 (R17) |
| Mutants caught, all modules / control logic | 85 % / 70 % | 96.7 % / 80.0 % | M1 (R17) |
| Synthesized cells | at most 62,000 | 38,411 | SO3 |
| Outline at 52 % utilization, about 4:1 | 52 % | core 3,669.60 x 918.54 um, 52 % after scan, 56.3 % routed | F2, R10, SO3 |
| Setup at slow, extracted, both modes | no negative slack | -3.40 ns on 123 endpoints (func); +1.36 ns (shift) | SO3 |
| Hold at slow / typical / fast, extracted | no negative slack | +0.044 / -0.014 / -0.063 ns | SO3 |
| Clock insertion / skew, slow, extracted | 3.0 ns / 0.6 ns | 3.575 ns / 1.095 ns (2.973 / 0.443 on the placement estimate, C6) | F5, R15 |
| Clock insertion / skew, fast, extracted | 3.0 ns / 0.6 ns | 1.845 ns / 0.637 ns | F5, R15 |
| Clock slew at the register pins | 150 ps | 248 ps on 75 pins at typical | SO3 |
| Slew, capacitance, fanout | Liberty limits | 66 slew and 45 capacitance misses at slow, one clock buffer with fanout 16 | SO3 |
| Global-route overflow | 0 | 0 | G6, R15 |
| Routing rules, antennas | clean | clean | SO3 |
| DRC (kit deck, main rules) and LVS | clean | clean | SO3 |
| Static IR drop at the workload's power | 1.6 % | 0.279 % (3.35 mV at 34.53 mW) | SO3 |
| Idle / quarter standard-cell power | 15 % / 40 % of full | 31.0 % / 45.1 % (full 33.28 mW, typical corner) | F5, R15 |
| SRAM enables low in the idle run | 98 % of cycles | 100 % | F5, R15 |
| Scan chains | at most 8, one clock each | 8 (7 on `clk`, 1 on `cfg_clk`) | `make check-floorplan` |
| Scan shift through every chain, final netlist | all bits | pass | F5, R15 |
| Control outputs known after reset (four-state) | no X | pass | R06, R13 |
| Sign-off in every mode and corner | SIGNOFF PASS | OPEN: slack, clocks, electrical | SO3 |

## Open items

- Setup at slow (-3.40 ns): the merge unit feeds tangent lane 0 across
  queue row B through weak gates that drive nets of about 1 mm. Repair on
  the routed database (E1) and buffering before the route (G5) both
  failed (R13), so the next step is buffering these nets at placement with
  the crossing of the macro row in view.
- Clock insertion delay and skew on the extracted design: the merge
  unit's tree crosses queue row B twice (R13). The tree must be split by
  side of row B. The balancing pads still leave 75 clock pins above the
  slew limit.
- Hold at typical and fast (-0.014 and -0.063 ns): scan paths into the
  merge unit, made worse by the reroute after the repair at global route.
- Idle and quarter-load power: the clock network and the registers on the
  ungated branch and the input region take 87 % of the idle power (R13).
  This needs an RTL change, gating the input region on link activity and
  more of the ungated registers, which the freeze admits with the power
  report as its reason.
- An EOW word carries no window number, so a lost or late EOW is not
  realigned (design review, finding R3).
- Five mutants of the sign-off draw survive because they change no output
  (three clock enables held high, a count bit above any reachable count
  and a kept count that is never read), so the check passes at 29 of 30
  and 16 of 20 (R17).
- `signoff/tsf.toml` leaves the kit's extra DRC rules out, as a release
  does for a block of over 10,000 cells. They ran once, in SO1, on a GDS
  that had lost the router's patches; they have not run on F5.
- `runs/signoff.csv` was written by SO3 with `--record`.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make and `jq`, and the IHP SG13G2
kit at `$PDK_ROOT`. Only a `signoff` run that ends in `SIGNOFF PASS` counts
as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
groups that need only the sources (`make function-check`: lock, design,
testbench, coverage, mutants) and the flow through placement with the floorplan check
and the early sign-off of the constraints (`make ci-flow`).

| Target | Function |
|---|---|
| `make synth floorplan pdn place` | flow stages, each redone when its inputs' content changes |
| `make cts grt route final` | clock tree, global and detailed routing, GDS, netlist, LEF, DEF and SPEF |
| `make clock-report` | insertion delay and skew at every corner, failing on a miss |
| `make power-report` | standard-cell power of the three workloads and the SRAM enables in the idle run, failing on a miss |
| `make views` | Liberty timing views at slow and fast, and the SDC |
| `make picture`, `make maps` | layout picture, congestion map and drop maps in `runs/` |
| `make signoff` | the project's own scripts and then the whole `signoff run` |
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
| `tests/` | scan shift, four-state and power simulations, and their test inputs |
| `flow/` | Yosys and OpenROAD scripts, constraints by mode |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |
