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

![Final layout of release 1.2 (ECO trial E5 on CK14's database): standard cells, queue rows Q0 to Q7, vote row V0 to V3, the outlines of the unit bands, the routed clock trunk (blue) and distribution (orange) from the root gates, the supply taps, and the 293 cells that the ECO added (magenta)](runs/tsf_layout.png)

## Status

Release 1.2 (commit ca61260; runs CK16 and SO20) is the signed-off
release. `make signoff` of that commit rebuilds it from release 1.1's flow
and the functional ECO that made it. Against the current lock that commit
fails only the lock group, because the locked bench is now release 1.2's.

The head is release 2.0 in progress, a new implementation of the block.
Release 1.2's timeout start is now part of `rtl/`, the bench in `tb/` is
release 1.2's, and the ECO stage, its patches and its sign-off
configuration are gone from the head. The head's flow therefore builds a
new database in which every register is scanned. Release 2.0 is not yet
implemented or signed off; the figures in the tables below are those of
releases 1.2 and 1.1.

Release 2.0 is planned from a breakdown of release 1.2's power (run PB1,
record R36, `make power-breakdown`). Of the 3.863 mW of the idle run,
1.874 mW is the link data that the receiver drives while valid is low,
carried through the port buffers and repeaters into the skid registers'
and converters' input logic, and 1.508 mW is the clock of the ungated
branch. The RTL now holds each read data bit low at its pin while the
link's valid is low (`rtl/tsf_link_isolate.sv`; specification, sections
14 and 18.2), which is estimated to bring the runs to 2.15, 7.39 and
27.02 mW against the targets of 3.10, 8.60 and 28.65 mW. The change was
reviewed before layout (design review, section 4).

Release 1.2 is release 1.1's routed database with a functional ECO that
starts the window timeout from the acceptance of the window's first EOW
word at its link port (specification, section 7.2; design review, W2 and
section 3). At commit ca61260 the RTL and bench changes are patches,
applied by make to a copy of the sources, and the ECO is a scripted stage
on release 1.1's final database, with its own sign-off configuration
holding the same locked limits, a `[frozen]` table and its own targets.
Record R35 gives the trials and figures.

`make signoff` of commit 4754c02 (run CK15) and again of commit ca61260
(run CK16, after the bench's `back_to_back` case was added) gives
**SIGNOFF PASS** on release 1.1's configuration (29 checks) and on the
ECO's (30 checks), and the project's own scripts pass on both databases
apart from the unit bands (row `unit_regions`, so make ends with status
2). The build folder of both runs held release 1.1's stages as a clean
checkout of commit c1cea66 wrote them from an empty folder; the inputs of
those stages are the same at all three commits, so `make signoff` kept
them by their content stamps and built the ECO and every later step. A
single run from an empty folder was not made. The release runs SO19 (at
4754c02 on CK15's ECO database) and SO20 (at ca61260 on E5's, equal to
CK15's) give **SIGNOFF PASS** with 31 checks and the record compared
equal, and the hand-off views of the ECO's database read back (H8).

What changed from release 1.1:

- The timeout expires `TIMEOUT + 3` cycles after the acceptance of the
  window's first EOW word, however long that word waits in its skid
  register. In 1.1 it expired one to three cycles later when the word
  waited behind a stalled converter. The W2 case builds those stalls and
  fails on every seed with 1.1's RTL and passes on seeds 1 to 40 with
  1.2's (`make bench-timeout`, `make bench-timeout-frozen`).
- 293 cells added (196 gates of the patched cones, 5 registers, 92
  buffers), 3 gates removed, no start cell moved, 569 nets routed again
  (168 of them the double-width clock lines, routed whole). Release 1.1
  has no spare cells, so the ECO uses every layer.
- The five new registers are not scanned in release 1.2.
- The ports, their timing budgets and the register map are unchanged;
  the time of a forced close moves as above (integration notes, 8.1).

Release 1.1 (commit c9ab8d4; runs CK14 and SO17) is the previous release,
and release 1.0 (commit dba6273; runs CK5 and SO14) the one before it.
Their figures are in the tables below and in R26 and R34.

The targets against the measured results of release 1.2 are listed
below. The `make eco-*` targets that it names are those of commit ca61260. CK15's final databases, release 1.1's and the ECO's, equal CK14's
and trial E5's byte for byte, so the figures of SO18 (the sign-off of E5,
commit 8add5e9's ECO on CK14's database) are CK15's as well.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last EOW word to first segment word, one hit pair | at most 22 cycles | 21 | SO18, bench `test=latency` |
| Sustained pair rate, full occupancy | at least 98 % | 99.98 % | SO18, bench `test=workload` |
| Setup at slow, extracted | no negative slack; +0.10 ns aimed at in func | +0.235 ns in func (`link3_valid` to link 3's `eow_arrived`); +1.807 ns in shift | SO18 |
| Hold at every corner, extracted | no negative slack; +0.05 ns aimed at | +0.0504 ns at fast in shift, +0.081 ns at fast in func | SO18 |
| Clock insertion / skew at slow, typical, fast | 3.0 ns / 0.6 ns | 2.704 / 0.457, 1.774 / 0.305, 1.231 / 0.207 ns | CK15, `make eco-clock-report` |
| Clock slew at the register pins, typical | 150 ps | 88.3 ps | SO18 |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | SO18 |
| Idle / quarter standard-cell power | 15 % / 40 % of full; 13.5 % / 36 % aimed at | 13.48 % / 31.7 % (full 28.65 mW, typical corner) | CK15, `make eco-power-report` |
| SRAM enables low in the idle run | 98 % of cycles | 100 % | CK15, `make eco-power-report` |
| Root gate test enables low, stopped gates shut | every cycle | pass | CK15, `make eco-power-report` |
| Static IR drop at the workload's power | 1.6 % | 0.278 % (VSS) | SO18 |
| Scan shift through every chain, final netlist | all bits | pass, 1,243 shifts; 5 new registers outside the chains | CK15, `make eco-scan-shift` |
| Control outputs known after reset (four-state) | no X | pass | CK15, `make eco-xprop` |
| DRC (main rules) and LVS | clean | clean | SO18, SO19 |
| DRC, the kit's extra rules | clean | no marker over 862 rules on the ECO's GDS, which `strmcmp` finds equal to CK15's | DX4 |
| ECO: cells moved / added / nets rerouted | 0 / 392 / 700 | 0 / 293 / 569 | SO18 |
| Hand-off views read back | all | pass; timing read-back +0.35 / +0.08 ns in func, +2.07 / +0.05 ns in shift | H8, `make eco-handoff` |
| Sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 30 checks (CK15, CK16, SO18), 31 at release (SO19, SO20) | CK16, SO20 |

The figures of release 1.1 (CK14, a clean checkout of c9ab8d4; release
run SO17 at commit ad43647; hand-off H7) are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at slow, extracted, both modes | no negative slack | +0.270 ns in func; +1.807 ns in shift | CK14, SO17 |
| Hold at every corner, extracted | no negative slack | +0.0504 ns at fast in shift, +0.080 ns at fast in func | CK14, SO17 |
| Clock insertion / skew at slow, extracted | 3.0 ns / 0.6 ns | 2.704 ns / 0.453 ns (6,899 registers) | CK14, `make clock-report` |
| Clock insertion / skew at typical / fast | 3.0 ns / 0.6 ns | 1.774 / 0.302 ns and 1.231 / 0.205 ns | CK14, `make clock-report` |
| Clock slew at the register pins, typical | 150 ps | 88.3 ps | CK14 |
| Unit registers in their floorplan band | 95 % of each unit | 8 of 12 units; distance converters 75.6 %, queue banks 71.1 %, merge unit 93.8 %, window sequencer 66.7 % | CK14, `make check-regions` |
| Idle / quarter standard-cell power | 15 % / 40 % of full | 13.4 % / 31.6 % (full 28.61 mW of standard cells, typical corner) | CK14, `make power-report` |
| Static IR drop at the workload's power | 1.6 % | 0.278 % | CK14 |
| Scan shift through every chain, final netlist | all bits | pass, 1,243 shifts | CK14, `make scan-shift` |
| Hand-off views read back | all | pass; timing read-back +0.35 / +0.08 ns in func, +2.07 / +0.05 ns in shift | H7, `make handoff handoff-check` |
| Sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks (CK14), 30 at release (SO17) | CK14, SO17 |

Release 1.0's figures are those of CK5 and SO14 (R26): SIGNOFF PASS
with 30 checks at release, setup +0.015 ns, clock insertion 3.534 ns at
slow (missed), idle 14.3 %.

## Closed and open

Closed, each with its record:

- Release 1.2's timeout start (design review, W2): a functional ECO on
  release 1.1's database, with SIGNOFF PASS on its own configuration and
  the margins aimed at (R35). Before its layout, sections 7.2 and 7.3 and
  the patch were reviewed twice by reviewers who had only those; the
  findings are section 3 of the design review, T1 to T12.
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
- `make signoff` on a clean checkout of one commit with an empty build
  folder gives SIGNOFF PASS: CK5 for release 1.0 (R26), CK14 of commit
  c9ab8d4 for release 1.1 (R34). It ends with status 2 after the verdict,
  because `make check-regions` fails (open below).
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
  commit ca61260 with an empty home passed in 17 minutes, with the ECO's
  function check on the patched copy (CI14); later commits change only
  records and documents.
- Hand-off views of release 1.1 (CK14) are built by `make handoff` and
  read back by `make handoff-check` (run H7).
- Setup, hold and the design rules of release 1.1 at sign-off: +0.270 ns
  of setup at slow and +0.0504 ns of hold, over the +0.10 and +0.05 ns
  aimed at (CK14). The read addresses of the queue banks, CK7's worst
  paths, start from a copy of `read_start` beside each bank (R32), new
  weak buffers of an ECO round are sized for their net's span, and an ECO
  repair that stops on RSZ-0074 in the resizer is logged and left to the
  next round (CK14 left one design rule repair out in its second and
  third rounds and one setup repair in its third; R34).
- Clock insertion and skew at every corner, after four trees had missed
  them at slow: the first tree (F5, 3.575 / 1.095 ns), the tree split at
  row B (F7, 3.515 / 0.931 ns), that tree held to its drivers' loads
  (CK3, 3.534 / 0.908 ns) and the distribution of fixed geometry with
  lines of single width (CK7 2.951 / 0.613 ns, CK12r 3.051 / 0.585 ns).
  The binding segment was the long lines from the part buffers to the
  nodes and taps, 0.69 ohm per um at 0.2 um on Metal4 and Metal5 (R32).
  At double width, rerouted whole from their guides in every ECO round,
  CK14 reads 2.704 / 0.453 ns at slow, 1.774 / 0.302 ns at typical and
  1.231 / 0.205 ns at fast (R34).
- Idle power: 13.4 % of full load in CK14, under the 15 % limit and the
  13.5 % aimed at (CK12r: 15.03 %). The delay pads of the ungated parts
  and the port-enabled gates, which toggle in every cycle, are one
  `sg13g2_buf_8` and a chain of `sg13g2_buf_2` ahead of it in place of
  chains of `sg13g2_buf_8`; the ungated branch drew 2.060 mW in the idle
  run against 2.602 mW (R34).
- The flow's timing equals sign-off's on every endpoint: every timing
  step reads the platform's Liberty that sign-off reads, and each corner
  is timed on sign-off's capacitance scale (R30, CK7).
- The clock report covers the typical corner, on the corner's own
  parasitics.
- In release 1.1 the segment port registers stand at their pins, and
  the ECO passes over antenna diodes when it tests a port for its buffer
  (CK7: one port buffer in the second round, none in the third).

Open:

- CK14's insertion at slow, 2.704 ns, is 0.004 ns over the 2.70 ns of
  the specification's clock budget (section 16.2), and meets the 3.0 ns
  target. The tree stage's estimate (2.884 ns at slow on the same tree,
  T17) reads 0.18 ns above CK14's extraction, over the 0.15 ns aimed at,
  since the clock wire model is fitted to lines of single width (R34).
- Unit bands: four units keep less than 95 % of their registers in their
  band (CK14, on the placement of CK12r: distance converters 75.6 %,
  queue banks 71.1 %, merge unit 93.8 %, window sequencer 66.7 %). Three placements missed it: regions for every band
  (P11a, failed to legalize), no fence with the crossing held at the gap
  (P11), and the west block fenced with row B raised (P12 to P14, CK2).
  Row `unit_regions`; `make check-regions` runs outside CI for that reason.
- Five mutants survive (14, 16, 97, 104 and 106 at the head, where 14 and
  16 are release 1.2's 13 and 15). None changes an output under the
  inputs that the specification allows (R27). The power runs check that
  every root gate's test enable stays low and that the stopped regions'
  gates stay shut in the idle run, which mutants 14 and 106 break; the
  sign-off's bench may not observe the gates.
- In release 1.2 the five registers that the ECO adds join no scan chain,
  so they are neither set nor observed by a scan test. The head's RTL
  carries them, so a new implementation scans them.
- Release 1.2's idle ratio, 13.48 %, is 0.02 points under the 13.5 %
  aimed at (E5); the setup of the new path from `link3_valid`, +0.235 ns,
  is release 1.2's worst (R35).
- W9 and W11 have cases that pass on seeds 1 to 40.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make and `jq`, and the IHP SG13G2
kit at `$PDK_ROOT`. Only a `signoff` run that ends in `SIGNOFF PASS` counts
as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
groups that need only the sources (`make function-check`: lock, design,
testbench, coverage, mutants) and the flow through
placement with the floorplan check and the early sign-off of the
constraints (`make ci-flow`).

| Target | Function |
|---|---|
| `make synth floorplan pdn place` | flow stages, each redone when its inputs' content changes |
| `make cts grt route eco final` | clock tree, global and detailed routing, the four rounds of the ECO on the routed database, GDS, netlist, DEF and SPEF |
| `make clock-report` | insertion delay and skew at every corner, failing on a miss |
| `make power-estimate` | power of the three workloads from the clock-tree database, marked as an estimate |
| `make power-report` | power of the three workloads from the final netlist and SPEF, by region, with the idle and quarter ratios, release 2.0's limits in mW, the SRAM enables and the root gate enables |
| `make power-breakdown`, `make power-breakdown-bad` | the report's per-cell power by region, clock role and logic group, summed to the report's totals, and the sum failing on a listing with cells left out |
| `make handoff` | hand-off views in `build/tsf/handoff/` with a manifest: GDS, LEF abstract, Liberty at slow, typical and fast for each mode, netlists with and without physical cells, SPEF, SDC |
| `make handoff-check`, `make handoff-check-bad` | each view read back by its tool, and the read-back failing on a damaged LEF and Liberty |
| `make views` | the Liberty views alone |
| `make picture`, `make maps` | layout picture, congestion map and drop maps in `runs/` |
| `make signoff` | the project's own scripts and the whole `signoff run` on the final database |
| `make extra-drc` | the kit's extra DRC rules on the final GDS (`signoff/tsf_extra_drc.toml`), outside `make signoff` |
| `make check-floorplan` | floorplan and scan targets on the placed database, and the same check failing on a broken copy |
| `make check-regions` | each unit's registers in its band of the floorplan, and the check failing on a moved unit |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift`, `make scan-shift-bad` | scan shift simulation through every chain, and its failure on a cut chain |
| `make xprop`, `make xprop-bad` | four-state reset simulation, and its failure without one reset |
| `make function-check` | `signoff run` of lock, design, bench, coverage and mutants |
| `make bench-seeds`, `make bench-seeds-bad` | one bench test over a range of seeds (`BENCH_ARGS`, `FIRST_SEED`, `LAST_SEED`), and the runner failing on an unknown test |
| `make bench-timeout`, `make bench-links`, `make bench-timeout-bad` | the W2 timeout cases and the whole `links` test over seeds 1 to 40, and the timeout cases failing on a copy of the RTL that starts the timeout at the skid register (`tests/cases/rtl_timeout_at_skid.patch`) |

Build results go to `build/`, which is not part of the repository.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and bank-conflict statistics |
| `tb/` | self-checking top-level testbench (locked) and the open items (`tb/pending`) |
| `tests/` | scan shift, four-state, power, hand-off and seed-range bench checks, and their test inputs |
| `flow/` | Yosys and OpenROAD scripts, constraints by mode, the fitted wire model |
| `signoff/` | sign-off configuration (`tsf.toml`), the extra DRC rules and the locked limits |
| `runs/` | table of runs, a record of each run that decided something, report excerpts and pictures |
| `doc/` | specification, interface, integration notes and design review |
