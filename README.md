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

![Final layout of release 2.0 (run CK17b, equal to CK19): standard cells, queue rows Q0 to Q7, vote row V0 to V3, the outlines of the unit bands, the routed clock trunk (blue) and distribution (orange) from the root gates, the supply taps, and the 532 spare cells and their ties (magenta)](runs/tsf_layout.png)

## Status

Release 2.0 is the signed-off release, a new implementation of the block
at commit 3355928. `make signoff` of that commit on a clean clone with an
empty build folder (run CK19) gives **SIGNOFF PASS** with 29 checks and
every target below met, and the project's own scripts pass apart from the
unit bands (row `unit_regions` in `tb/pending`), so `make signoff` ends
with status 2 after the verdict. CK19's final database and DEF equal
those of CK17b byte for byte, and `strmcmp` finds their GDS equal. CK17b
was the same commit's `make signoff` in a copy of the build folder of
CK17, a clean run of commit 5a51bab that gave SIGNOFF PASS with a skew of
0.624 ns, which the last ECO round's useful-skew rule of 3355928 mends
(R37). The release run SO21 (`signoff run --release`), the hand-off H9
and the extra DRC DX6 were made on CK17b's database and hold for CK19's:
SO21 gives SIGNOFF PASS with 30 checks and the record compared equal,
and every hand-off view reads back. Records R36 and R37 give the plan and
the runs.

What changed from release 1.2:

- The link data pins pass isolation cells that hold the data low while
  the link's valid is low (`rtl/tsf_link_isolate.sv`; specification,
  sections 14 and 18.2). Release 1.2's breakdown (run PB1, R36) put 1.874
  mW of its 3.863 mW idle power on the words that the receiver drives
  while valid is low. Standard-cell power falls to 2.257 mW idle, 7.500
  mW quarter and 27.151 mW full.
- Release 1.2's timeout start is in the RTL, and every register is
  scanned.
- 380 spare cells in 38 clusters (inverters, NAND, NOR, AND-OR-invert,
  multiplexers, buffers and scan flops) stand near the units most likely
  to change, tied off and named `spare_*`, for metal-only fixes
  (specification, section 16.3; integration notes, section 12).
- The ports, their timing budgets and the register map are unchanged. The
  block reads nothing on a link's data while its valid is low, as before.

The targets against the measured results of release 2.0 (CK19, commit
3355928) are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last EOW word to first segment word, one hit pair | at most 22 cycles | 21 | CK19, bench `test=latency` |
| Sustained pair rate, full occupancy | at least 98 % | 99.98 % | CK19, bench `test=workload` |
| Setup at slow, extracted | no negative slack; +0.10 ns in func | +0.273 ns in func (`capture_data[8]` to the row B crossing); +1.894 ns in shift | CK19 |
| Hold at every corner, extracted | +0.05 ns | +0.081 ns at fast in func and in shift | CK19 |
| Clock insertion / skew at slow, typical, fast | 3.0 ns / 0.6 ns | 2.768 / 0.572, 1.813 / 0.385, 1.258 / 0.268 ns | CK19, `make clock-report` |
| Clock slew at the register pins, typical | 150 ps | 84.2 ps | CK19 |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | CK19 |
| Idle standard-cell power | 3.10 mW; 15 % of full, 13.5 % aimed at | 2.257 mW, 8.3 % | CK19, `make power-report` |
| Quarter-occupancy standard-cell power | 8.60 mW; 40 % of full, 36 % aimed at | 7.500 mW, 27.6 % | CK19, `make power-report` |
| Full-load standard-cell power | 28.65 mW | 27.151 mW | CK19, `make power-report` |
| Full-load power with macros (`power_mw` goal) | 30.16 mW | 28.667 mW | CK19 |
| Standard-cell area (`cell_area_um2` goal) | 1,007,900 um2 (release 1.2 + 2 %) | 997,129 um2 (+0.9 %) | CK19 |
| SRAM enables low in the idle run | 98 % of cycles | 100 % | CK19, `make power-report` |
| Root gate test enables low, stopped gates shut | every cycle | pass | CK19, `make power-report` |
| Static IR drop at the workload's power | 1.6 % | 0.219 % (2.62 mV) | CK19 |
| Scan shift through every chain, final netlist | every register in a chain | pass, 1,248 shifts, 7,011 registers in 8 chains | CK19, `make scan-shift` |
| Control outputs known after reset (four-state) | no X | pass | CK19, `make xprop` |
| DRC (main rules) and LVS | clean | clean | CK19 |
| DRC, the kit's extra rules | clean | no marker over 862 rules on CK17b's GDS, equal to CK19's | DX6, `make extra-drc` |
| Hand-off views read back | all | pass; timing read-back +0.37 / +0.08 ns in func, +2.16 / +0.08 ns in shift | H9, `make handoff handoff-check` |
| Sign-off in every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks, 30 at release | CK19, SO21 |

Power at the typical corner by clock-gating region and workload is listed
below, release 1.2 (CK15's report of its ECO database) against release 2.0
(CK19), in mW. Logic is every standard cell outside the clock network and
its registers.

| Region | Full 1.2 | Full 2.0 | Quarter 1.2 | Quarter 2.0 | Idle 1.2 | Idle 2.0 |
|---|---|---|---|---|---|---|
| Clock trunk | 0.196 | 0.193 | 0.196 | 0.193 | 0.196 | 0.193 |
| Input | 0.170 | 0.145 | 0.053 | 0.045 | 0.012 | 0.011 |
| Queue | 1.376 | 1.434 | 0.468 | 0.486 | 0.004 | 0.004 |
| Merge | 10.549 | 10.827 | 2.056 | 2.108 | 0.004 | 0.004 |
| Lanes | 2.320 | 2.302 | 0.473 | 0.469 | 0.002 | 0.002 |
| Vote | 6.520 | 6.361 | 1.373 | 1.340 | 0.003 | 0.003 |
| Output | 0.474 | 0.475 | 0.096 | 0.096 | 0.002 | 0.002 |
| Ungated branch | 3.158 | 2.842 | 2.322 | 1.980 | 2.077 | 1.729 |
| `cfg_clk` domain | 0.075 | 0.072 | 0.075 | 0.072 | 0.075 | 0.072 |
| Logic | 3.813 | 2.499 | 1.965 | 0.710 | 1.487 | 0.236 |
| Standard cells | 28.652 | 27.151 | 9.078 | 7.500 | 3.863 | 2.257 |

The ungated branch falls as well, because its skid and converter
registers no longer see their D pins change while their gates are shut.

Release 1.2 (commit ca61260; runs CK16 and SO20) is the previous release:
release 1.1's routed database with the timeout start as a functional ECO,
SIGNOFF PASS with 31 checks at release, setup +0.235 ns, hold +0.0504 ns,
clock 2.704 / 0.457 ns at slow, and 3.863 / 9.078 / 28.652 mW (R35).
`make signoff` of that commit rebuilds it, and against the current lock
it fails only the lock group, because the locked bench is now release
1.2's. Release 1.1 is commit c9ab8d4 (runs CK14 and SO17, R34), and
release 1.0 commit dba6273 (runs CK5 and SO14, R26).

## Closed and open

Closed, each with its record:

- Release 2.0's power targets: idle 2.257 mW, quarter 7.500 mW and full
  27.151 mW against 3.10, 8.60 and 28.65 mW (CK19), from the breakdown of
  release 1.2 (`make power-breakdown`, PB1, R36) and the link data
  isolation, which a fresh reviewer read before layout (design review,
  section 4, I1 to I4). The power report fails above those figures.
- Every register of release 2.0 is in a scan chain, the spare flops
  among them, and scan shift names any register left out.
- Spare cells for metal-only fixes, checked on the placed database by
  `make check-floorplan` (R37). Its broken copy fails the tie-off, open
  output, dont_touch, gated clock and chain checks on release 2.0's placed
  database, and the count and band checks failed once on a first
  placement.
- Trials N1 and N2 (R37): the valid tree of the isolation cells is built
  by the placement script, the tree stage releases its FIRM buffers to its
  last legalization, and each root gate's buffer stands on the gate's side
  of row B. CK17's skew of 0.624 ns at slow came from a useful-skew buffer
  that took a register past the latest arrival; the last ECO round now
  skews a register only within that arrival (CK19: 0.572 ns).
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
  c9ab8d4 for release 1.1 (R34), CK19 of commit 3355928 for release 2.0
  (R37). It ends with status 2 after the verdict, because `make
  check-regions` fails (open below).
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
  commit 2d94d53 with an empty home passed in 12 minutes (CI15); later
  commits change only records and documents.
- Hand-off views of release 2.0 are built by `make handoff` and read
  back by `make handoff-check` (run H9).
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

- The insertion at slow, 2.768 ns in CK19, meets the 3.0 ns target and is
  0.068 ns over the 2.70 ns of the specification's clock budget (section
  16.2), which release 1.1 held to 0.004 ns.
- Unit bands: three units keep less than 95 % of their registers in
  their band (CK19: distance converters 75.6 %, queue banks 65.9 %,
  window sequencer 64.0 %; the other nine pass, the merge unit with
  95.8 %). Three placements missed it in release 1.0: regions
  for every band (P11a, failed to legalize), no fence with the crossing
  held at the gap (P11), and the west block fenced with row B raised (P12
  to P14, CK2). Row `unit_regions`; `make check-regions` runs outside CI
  for that reason, and `make signoff` ends with status 2.
- Five mutants survive (14, 16, 97, 104 and 106, where 14 and 16 are
  release 1.2's 13 and 15). None changes an output under the inputs that
  the specification allows (R27). The power runs check that every root
  gate's test enable stays low and that the stopped regions' gates stay
  shut in the idle run, which mutants 14 and 106 break; the sign-off's
  bench may not observe the gates.
- W9 and W11 have cases that pass on seeds 1 to 40.
- A `TIMEOUT` written while a `TIMEOUT` of 0 holds the counter expires
  `TIMEOUT + 1` cycles after the write, two cycles before the `TIMEOUT + 3`
  of the specification, section 7.2 (design review T11, row
  `timeout_write`, `make bench-timeout-write`). Values written during a
  count, above or below it, expire as stated, the latter after the 16-bit
  count wraps.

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
| `make picture`, `make maps` | layout picture with the spare cells marked, congestion map and drop maps in `runs/` |
| `make signoff` | the project's own scripts and the whole `signoff run` on the final database |
| `make extra-drc` | the kit's extra DRC rules on the final GDS (`signoff/tsf_extra_drc.toml`), outside `make signoff` |
| `make check-floorplan` | floorplan, scan, isolation cell and spare cell targets on the placed database, and the same check failing on a broken copy (a flipped macro, a moved isolation cell, a spare gate with a floating input, one with a loaded output and one without dont_touch, a spare flop clocked from the `clk` port and one bypassed in its chain) |
| `make check-regions` | each unit's registers in its band of the floorplan, and the check failing on a moved unit |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift`, `make scan-shift-bad` | scan shift simulation through every chain, and its failure on a cut chain and on a chain report without one spare flop |
| `make xprop`, `make xprop-bad` | four-state reset simulation, and its failure without one reset |
| `make function-check` | `signoff run` of lock, design, bench, coverage and mutants |
| `make bench-seeds`, `make bench-seeds-bad` | one bench test over a range of seeds (`BENCH_ARGS`, `FIRST_SEED`, `LAST_SEED`), and the runner failing on an unknown test |
| `make bench-timeout`, `make bench-links`, `make bench-timeout-bad` | the W2 timeout cases and the whole `links` test over seeds 1 to 40, and the timeout cases failing on a copy of the RTL that starts the timeout at the skid register (`tests/cases/rtl_timeout_at_skid.patch`) |
| `make bench-timeout-write`, `make bench-timeout-write-bad` | a `TIMEOUT` written while a window waits for an EOW word (specification, section 7.2) over seeds 1 to 10, and the write below the running count failing on a copy of the RTL that expires once the count reaches `TIMEOUT` (`tests/cases/rtl_timeout_at_or_above.patch`) |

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
