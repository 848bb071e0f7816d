# Gully-TSF

Gully-TSF is the track segment finder of one sector of a helium drift
chamber, in IHP SG13G2 at 140 MHz. It takes peak-detected cluster words on
four links, converts drift times to distances, queues the clusters of each
wire in two-port SRAMs (one for eight wires), pairs the earliest clusters
of adjacent wires, votes the four tangent lines of each pair into a
1,024-bin histogram held in four more SRAMs, and sends the local maxima as
64-bit segment words. One RTL serves 48 to 80 wires. The level `tsf`
serves the 64-wire inner sectors and `tsf80` the 80-wire outer sectors. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review findings in `doc/design_review.rst`.

![Final layout of release 2.1 (run X6, the database that CK22 rebuilds): standard cells, queue rows Q0 to Q7, vote row V0 to V3, the outlines of the unit bands, the routed clock trunk (blue) and distribution (orange) from the root gates, the supply taps, the twelve spare cells that the ECO uses (magenta) and the nets whose wiring differs from release 2.0 (cyan). Release 2.0's picture marked its 380 spare cells and their 152 tie cells](runs/tsf_layout.png)

## Status

Release 2.1 (commit 87b1d0a) remains the release of `tsf` until the
revision for every size is signed off. It is rebuilt from its own commit
on a clean clone with an empty build folder:

    git clone REPOSITORY tsf-2.1 && cd tsf-2.1 && git checkout 87b1d0a && make signoff

The revision for every size is under way. What has landed, with its runs:

- Specification sections 20 (every point that depends on `WIRES`) and 21
  (floorplan of `tsf80`: outline A of 4,026.24 x 982.80 um, regions, the
  crossing of row B over Q7, pins, taps and the clock budget at three
  corners), reviewed before any RTL by a reviewer who had only the
  requirements, the plan and the specification (design review, section
  6, D1 to D5 and F1 to F5).
- The RTL takes `WIRES` from the define `TSF_WIRES` (64 when not set), and
  `TSF80` names the 80-wire level's top module. It carries release 2.1's
  link gate change and the timeout fix of section 7.2, so row
  `timeout_write` is closed (`make bench-timeout-write` passes).
- The bench and model take the size from the same define. Every size
  from 48 to 80 passes its 12 runs and the `edges` test (latency 21
  cycles, pair rate 99.90 to 100 %, run BN1), and at 64 wires every run
  drives and prints what release 2.1's bench did (`make
  bench-64-identity`). Release 2.1's bench and model as committed pass all
  12 runs on the new RTL (`make bench-release21`, BR1). The held-valid and
  timeout-write tests pass at 64 and 80 and fail on the bad copies.
- Sign-off's function group passes at both levels, coverage and mutants
  included (FC1, FC2; R39).
- The first synthesis of `tsf80` with R01's area-oriented mapping gives
  38,474 cells (33,476 for `tsf`), so its planned size became 38,500
  instances (SC1, R39).
- One flow serves both levels (`LEVEL=tsf80`). The floorplan check covers
  `tsf80` and fails on a row that does not fit. The placement holds the
  address registers of row B's queue macros and each bank's `read_start`
  copy in the channel beside the macro during global placement, and moves
  each copy to the middle of its loads after it (R42). Spare clusters keep
  12 um clear of the gaps' mouths.
- Each link gate's enable is one `sg13g2_a21o_1` (valid AND ready, OR the
  wake terms), since an AND ahead of the OR cell cost link 3 0.39 ns after
  the tree (C64B, R42). The bench at every size, the held-valid and
  timeout-write tests and sign-off's function group pass on it (BN2, FC3,
  FC4).
- Each vote bank compares against its own copy of the window threshold
  (da98b9e). The bench at every size with its bad cases, the held-valid
  and timeout-write tests (BN3) and sign-off's function group at 80 wires
  (FC5, mutants 93.3 / 90.0 %) pass on it, and at 64 wires within SO23.
- `make signoff` builds and signs off both levels side by side, and the
  scan shift, four-state and power scripts serve either level, with
  output folders of their own.
- `tsf80` at 21130cd is placed with WNS +0.06 ns and TNS 0 at slow (P80C,
  [picture](runs/tsf80_placed_layout.png), [congestion
  map](runs/tsf80_placed_congestion.png)), and its tree reads 2.960 /
  0.345 ns at slow, 1.992 / 0.237 ns at typical and 1.427 / 0.172 ns at
  fast on the placement's wire model, with setup -0.08 ns and hold +0.09
  ns (T80B). P80A (R40) was the first placement.
- `make ci` runs the checks of both levels side by side. `.ci/run` on a
  clean clone of 618b7b7 with an empty environment and home passed in
  1,276 s beside `make signoff-level` on the same machine (CI29), with
  the strict antenna check's bad cases; on cdd37a5 in 1,479 s (CI28), on
  7a448bd in 1,562 s (CI27) and on 122cd52 in 824 s alone (CI24). Later
  commits change records, documents and comments only; dcbaf95 passed
  in 2,021 s beside trial AN3 (CI30). On b918f4f it passed in 860
  s (CI23), with one spare flop of `tsf80` set back and none of `tsf`. On
  2da1d84 it had failed `tsf80`'s floorplan check on a spare flop that the
  placement's repair had sized up (CI21), and holding the spare flops
  dont_touch instead stopped the repair (CI22).

`tsf` with antenna diodes at its SRAM pins and input port gates is
signed off, and its final GDS gives no marker of the strict antenna
check, but it misses release 2.1's setup target: run C67b (`make final`
from C67's routed database, then `make signoff-level LEVEL=tsf`, R46)
gives **SIGNOFF PASS** with 29 checks passed (SO24) and +0.022 ns of
setup at slow against +0.10 ns. Every stage read 618b7b7's content: C67
ran the stages up to detailed routing at 21e909c and C67b the ECO rounds
at fd55956, and the content stamps of those stages are the same at
618b7b7; the antenna and final stages ran at 618b7b7.

Run C66 (`make signoff-level LEVEL=tsf` at 89fec41, R45) met every
target of release 2.1 below and gave **SIGNOFF PASS** with 29 checks
passed (SO23, on the content of e772ea7, which removes C64's four rows
from `tb/pending` and changes nothing else that sign-off reads), but its
flow put no diode at the SRAM pins, and the GDS that the same flow built
at d225d6d breaks the antenna rule where sign-off does not look (below).
Three changes made the difference from C64:

- each vote bank compares against its own copy of the window threshold,
  whose single register had fed all four banks across the vote row and
  set all eight failing endpoints of C64;
- `tsf` places at a target density of 0.70 instead of 0.60, which keeps
  row B's end banks and the vote logic near their macros: 3.63 m of
  placed wire against 4.73 m and 363 long-wire buffers against 937 (P64G
  against C65), with the channel 64.4 % full where design review DR9
  planned 60 %;
- each ECO round sizes up or buffers the drivers of nets left over the
  slew bar, and its hold repair also times the control chain's scan input
  on `cfg_clk`, as shift mode does.

Commits after e772ea7 add `tsf80`'s routing settings, which change no
command of `tsf` but its global route's stamp, and set a spare flop that
a placement repair sized up back to its planned cell (b918f4f), which no
repair of C66's placement did. C67 was built from an empty build folder
after both. The clean-clone `make signoff` of one commit for both
levels has not been run yet.

| Target | Limit | C67b / SO24 (618b7b7) | C66 / SO23 (89fec41) | Release 2.1 (CK22) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS |
| Setup at slow in func, gating checks included | +0.10 ns | **+0.022 ns, missed** (link 3's gating check) | +0.234 ns (link 3's gating check) | +0.195 ns |
| Hold at every corner | +0.05 ns | +0.080 ns (fast, func and shift) | +0.080 ns (fast, func and shift) | +0.080 ns |
| Clock insertion / skew at slow | 3.0 / 0.6 ns | 2.887 / 0.586 ns | 2.889 / 0.589 ns | 2.768 / 0.572 ns |
| Clock at typical and fast | 3.0 / 0.6 ns | 1.893 / 0.392, 1.314 / 0.273 ns | 1.894 / 0.394, 1.315 / 0.274 ns | 1.813 / 0.385, 1.258 / 0.268 ns |
| Clock slew | 150 ps | 89.9 ps | 85.2 ps | 84.2 ps |
| Slew at the pins, slow | 0.7 ns | none over (after the antenna stage) | none over | none over |
| Static IR drop | 1.6 % | 0.243 % (2.92 mV) | 0.240 % (2.88 mV) | 0.218 % |
| DRC (main rules) and LVS | clean | clean | clean | clean |
| DRC, the kit's extra rules | clean | not run | clean, 862 rules (DX8) | clean (DX7) |
| Scan shift, every register in a chain | pass | pass, 1,247 shifts, 8 chains | pass, 1,247 shifts, 8 chains, spare flops among them | pass |
| Four-state run | no X | pass | pass | pass |
| Latency of a one-pair window closing after the previous window's segment words, and pair rate | 22 cycles / 98 % | 21 / 99.98 % | 21 / 99.98 % | 21 / 99.98 % |
| Standard-cell power idle / quarter / full | 3.10 / 8.60 / 28.65 mW | 2.513 / 7.707 / 27.179 mW | 2.501 / 7.684 / 27.112 mW | 2.256 / 7.500 / 27.153 mW |
| `power_mw` goal | 30.16 mW | 28.677 mW | 28.609 mW | 28.668 mW |
| Cell area goal | 1,007,900 um2 | 978,392 um2 | 973,984 um2 | 997,129 um2 |
| Held-valid power | release 2.1's 28.4973 mW | not run | 28.1668 mW (HP2) | 28.4973 mW |
| Unit bands | 95 % of each unit | 3 of 12 fail | 3 of 12 fail | 3 of 12 fail |
| Antenna ratio in the merged GDS, SRAMs' own wiring included (`make antenna-strict`) | 200 | 0 markers (AS4) | not run; its flow put no diode at the SRAM pins (R46) | not run |

C64 (21130cd, R43), the first whole run from the new RTL, had failed
setup (-0.219 ns), slew, `power_mw` (30.313 mW) and cell area (1,029,716
um2).

Antenna diodes at the SRAM pins (R46). Sign-off's antenna check and the
flow's `check_antennas` see of an SRAM only its LEF's antenna values,
while the SRAM's own Metal2 gives an address pin 41 % of the rule's
ratio of 200. Read with the kit's antenna deck made strict, a diode or
driver counting only from the metal that joins it, the final GDS of
d225d6d had `g_vote[3].u_vote_bank.u_sram.u_sram/B_ADDR[7]` at 226 on
Metal4 (not a run of this project). The flow now places an
`sg13g2_antennanp` beside each SRAM input that no tie cell of its own
drives and beside each gate that an SRAM drives, after the global
route's repairs, and each ECO round adds any that its repairs left
missing and one beside each gate of an input port. The antenna stage,
between the ECO's clock round and the final stage, reads the clock
round's database as a GDS with the strict deck, puts a diode beside each
gate that it marks, sizes up the drivers of SRAM inputs near their slew
limit, and repairs design rules on the extraction. `make antenna-strict`
runs the strict deck on the final GDS and fails on any marker; it is one
of `make signoff-level`'s own scripts, and its bad cases run in `make
ci` (AB1).

- C67 (`make final` from an empty build folder, 21e909c's content)
  placed 538 diodes at the SRAM pins and read -0.09 ns (TNS -0.67 ns) at
  global route, against -0.33 ns (-2.48 ns) without them (A0). Placed
  ahead of the first global route, they had given -0.87 ns (A1). On its
  routed database the strict deck found no marker at any SRAM pin and
  five gates over the rule (AS1, `runs/antenna_strict_as1.txt`): four
  link data isolation gates, first gates of input ports, at 221.0 to
  247.0 on TopMetal1, and one buffer at 222.5 on Metal2, which no diode
  or driver joins below Metal3 although its net has three router diodes.
  Diodes beside them on a copy cleared all five (AE1, AS2).
- C67b restarted the ECO rounds from C67's routed database with the
  input ports' diodes. The final GDS of its clock round's database gave
  no strict marker (AS3), but sign-off's electrical check failed on
  `A_ADDR[1]` of queue bank 2 at 0.6229 ns of slew against 0.5952 ns
  (ST1), which no ECO round's `repair_design` mended. The antenna stage
  (AN2) sized its driver and two others from `buf_2` to `buf_4`; a first
  version that also repaired setup lost 0.06 ns on the link gate of
  `link3_valid` once routed (AN1, not taken).
- C67b's final database gives SIGNOFF PASS (SO24, excerpt in
  `runs/signoff_so24.txt`), 0 markers of the strict deck (AS4), and
  every own script passes but `check-regions`. Its setup at slow,
  +0.022 ns on link 3's gating check, misses the +0.10 ns target: the
  path from `link3_valid` takes 1.70 ns against C66's 1.49 ns, with two
  more diodes on the port's net and a capacitance split of the clock
  round on the path.

![tsf with the antenna diodes, signed off (run C67b, 618b7b7): standard cells, queue rows Q0 to Q7, vote row V0 to V3, the unit bands, the routed clock trunk (blue) and distribution (orange), the supply taps and the 532 spare cells (magenta)](runs/tsf_c67b_layout.png)

`tsf80` now routes globally with no overflow. Its global route had
stopped on congestion (G80B, T80A) because the router's 5 % share of
TopMetal1 took one of the two tracks in every gcell, near half of the
only vertical layer over row B's macros, and most nets that cross the
row went round through its gaps of 42.7 um (R44). With no share of
TopMetal1 at `tsf80` (`TOP_LAYER_ADJUSTMENT` in `flow/tsf80.mk`) the
route keeps the double-width rule on all 163 clock lines and ends with
no overflow and 7.18 m of wire (G80F,
[congestion map](runs/tsf80_congestion.png)). Its timing is far from
placement's, WNS -1.38 ns at slow and hold -0.27 ns at fast, because
TopMetal1 over Q8 and Q9 and above the root is nearly full. Nets of the
merge unit's selection logic and of banks 8 and 9, which place north of
the row, take detours of up to 3 mm, and eight of the root's clock
nets run over 2 mm out of their way.
Detailed routing came down to 13 violations, all but three of them
rechecks, and 42 antenna nets, and was stopped in its second round of
diodes with no routed database written (D80A, R44). The ECO, the final
stage, sign-off and the own checks of `tsf80` and RTL freeze are open.

Release 2.1 is release 2.0 with a metal-only ECO from its spare cells:
each link gate now opens on an accepted word (valid with ready) or on a
wake term, where release 2.0 opened it on valid alone (design review,
W9). `make signoff` of commit 87b1d0a on a clean clone with an empty
build folder (run CK22) rebuilds release 2.0 and the ECO and gives
**SIGNOFF PASS** on both `tsf` and `tsf-eco`, with every target below
met. The project's own scripts pass apart from the unit bands (row
`unit_regions` in `tb/pending`), so `make signoff` ends with status 2
after the verdicts. CK22 took 160 minutes, its release 2.0 database equals CK19's
byte for byte, and its ECO database equals that of trial X6, on which the
release run SO22, the hand-off H10, the extra DRC DX7 and the held-valid
power HP1 were made. Commits after 87b1d0a change only comments of the
ECO script, a message of `tests/eco/held_power.sh`, records and
documents. In release 2.1 a `TIMEOUT` written after a `TIMEOUT` of 0
expires two cycles early against section 7.2, which the revision for
every size fixes. Record R38 gives the ECO's trials X1 to X6 and the runs.
The `eco-*` and `held-*` targets named below for release 2.1 are those of
its commit.

What changed from release 2.0:

- Each link's OR cell takes valid through a NAND with ready and an
  inverter, both spares beside it, and ready reaches the NAND through a
  spare buffer beside the ready register (specification, sections 14 and
  16.3; integration notes, section 13). The RTL change was
  `eco/link_gate_accept.patch` of commit 87b1d0a, which make applied to a
  copy of `rtl/`, and is now part of the RTL.
- No cell is added, removed or moved. The masks that differ are Metal1
  to Metal5 and Via1 to Via4 (`make eco-layers`).
- The gate saves power only in cycles that no other term of the enable
  names, mainly while no window is open. While a held link's EOW word
  waits in its converter, the converter's valid keeps the gate open as
  before (design review, L5).
- The ports, their timing budgets, the register map and the clock tree's
  cells are unchanged. 368 spares are left.

The targets against the measured results of release 2.1 are listed
below, from CK22 (commit 87b1d0a) and the runs on its ECO database
(X6's, equal to it).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of release 2.0 and of the ECO | SIGNOFF PASS | PASS on `tsf` (29 checks) and `tsf-eco` (30 checks); the ECO's release run PASS | CK22, SO22 |
| Metal-only change | no cell added, removed or moved | 0, 0, 0; 59 nets rerouted (goal 100); base layers, placement, pins, outline, clock tree and power layers unchanged | CK22, `frozen` |
| Latency, last EOW word to first segment word, one hit pair, window closing after the previous window's segment words | at most 22 cycles | 21 | CK22, bench `test=latency` |
| Sustained pair rate, full occupancy | at least 98 % | 99.98 % | CK22, bench `test=workload` |
| Setup at slow in func, link gates' gating checks included | +0.10 ns | +0.195 ns (link 3's gate, from `link3_valid`); +1.894 ns in shift | CK22 |
| Hold at every corner | +0.05 ns | +0.080 ns at fast in func and in shift | CK22 |
| Clock insertion / skew at slow, typical, fast | 3.0 ns / 0.6 ns | 2.768 / 0.572, 1.813 / 0.385, 1.258 / 0.268 ns | CK22, `make eco-clock-report` |
| Clock slew at the register pins | 150 ps | 84.2 ps | CK22 |
| Idle / quarter / full standard-cell power | 3.10 / 8.60 / 28.65 mW, and release 2.0's figure + 0.01 mW | see the power table below | CK22, `make eco-power-report` |
| Full-load power with macros (`power_mw` goal) | 30.16 mW | 28.668 mW | CK22 |
| Static IR drop at the workload's power | 1.6 % | 0.218 % (2.62 mV) | CK22 |
| Scan shift through every chain, final netlist | every register in a chain | pass, 1,248 shifts, 7,011 registers in 8 chains, the 38 spare flops among them | CK22, `make eco-scan-shift` |
| Control outputs known after reset (four-state) | no X | pass | CK22, `make eco-xprop` |
| DRC (main rules) and LVS | clean | clean | CK22 |
| DRC, the kit's extra rules | clean | no marker over 862 rules on the ECO's GDS | DX7, `make eco-extra-drc` |
| Hand-off views read back | all | pass; timing read-back +0.30 / +0.08 ns in func, +2.16 / +0.08 ns in shift | H10, `make eco-handoff` |
| Link gate enables with valid held against a low ready | low where no wake term holds, words taken as specified | pass on the ECO's final netlist (2,257 cycles checked, summed over the four links, 52 segments and 8 counters as the model gives); release 2.0's final netlist fails | CK22, `make held-eco held-netlist-bad` |

Standard-cell power at the typical corner is listed below, release 2.0
(CK19) against release 2.1 (CK22's ECO database), in mW. The three power
workloads hold no valid against a low ready, so the ECO leaves them within
a few microwatts. The held-valid run of `tests/held` (3,623 cycles, 11
windows, senders holding valid while no window is open, after their EOW
and behind a busy merge unit) shows the saving, with the part that the
link gates' branches draw (`make held-power`).

| Run | Release 2.0 | Release 2.1 | Change | Limit |
|---|---|---|---|---|
| Idle (`test=idle`) | 2.2569 | 2.2561 | -0.0008 | 3.10, and 2.0 + 0.01 |
| Quarter occupancy (`test=quarter`) | 7.5004 | 7.5001 | -0.0003 | 8.60, and 2.0 + 0.01 |
| Full load (`test=workload`) | 27.1512 | 27.1527 | +0.0015 | 28.65, and 2.0 + 0.01 |
| Held-valid run, all standard cells | 29.0604 | 28.4973 | -0.5631 | none |
| Held-valid run, link gates' branches | 2.6307 (9.1 %) | 2.1123 (7.4 %) | -0.5184 | none |

The link gates' branches are every cell of `g_link[k]`, the buffers and
registers behind each link gate and the spares that form its enable. The
idle and quarter ratios stay at 8.3 % and 27.6 %, SRAM enables are low in
every idle cycle, and the root gates' test enables stay low.

Release 2.0 (commit 3355928; runs CK19 and SO21) is the previous release
and stays in the build: `make signoff` rebuilds it first, and CK22's
database of it is the one that the ECO starts from. It gave SIGNOFF PASS
with 29 checks and 30 at release, setup +0.273 ns, hold +0.081 ns, clock
2.768 / 0.572 ns at slow, and 2.257 / 7.500 / 27.151 mW (R37). Release
2.0 added the link data isolation, every register in a scan chain and the
380 spare cells to release 1.2's RTL. Release 1.2 is commit ca61260
(runs CK16 and SO20, R35), release 1.1 commit c9ab8d4 (runs CK14 and
SO17, R34), and release 1.0 commit dba6273 (runs CK5 and SO14, R26).

## Closed and open

Closed, each with its record:

- Antenna faults in the merged GDS where sign-off does not look (R46):
  diodes at the SRAM pins, at the gates that SRAMs drive and at the gates
  of input ports, and the antenna stage's diodes at the gates that the
  strict deck marks. C67b's final GDS gives 0 markers of `make
  antenna-strict` (AS4) and SIGNOFF PASS (SO24); the check fails on its
  bad cases (AB1).
- Release 2.1's link gate ECO (design review, W9; R38): a metal-only
  change from twelve spares, signed off on its own configuration with no
  cell added, removed or moved, the base layers, placement, pins,
  outline, clock tree and power layers held by `[frozen]`, and the
  equivalence checked against the patched copy's synthesis. The
  configuration's `[frozen] layers` lists the layers held unchanged, so it
  names TopVia2 and TopMetal2, and Metal1 to TopMetal1 with their vias are
  the layers that may change. A fresh reviewer read the patch before
  layout (design review, section 5, L1 to L6). The held-valid test fails
  on release 2.0's RTL and final netlist and passes on the patched copy,
  its synthesis and the ECO's final netlist.
- The layer comparison of two GDS files fails on a copy with an Activ
  shape added, and the ECO's power comparison on a report with the idle
  power raised by 0.02 mW.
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
  (R37), CK22 of commit 87b1d0a for release 2.1 and its ECO (R38). It
  ends with status 2 after the verdicts, because `make check-regions`
  fails (open below).
- Mutant 6, a late EOW word at the forced close, is caught by the
  `hazards` run (R25).
- Every switching port has a buffer next to its pin (specification,
  section 13.4).
- The EOW word carries the window number, and a late or early number
  counts a link error (design review R3, bench run `links`); the cases in
  which an EOW word realigns its link are those of the interface,
  section 2.2. Findings W1 to W11 are in `doc/design_review.rst`.
- The wire model of Metal2 to Metal5 is fitted to the extraction (R18).
- The merge unit crosses queue row B through registers held at the gap,
  and the clock tree is split at the gap (R19).
- The testbench builds in seconds (R22), and drives the resets and control
  port inputs through an interface (R23). `.ci/run` on a clean clone of
  commit 09d2aa9 with an empty home passed in 14 minutes (CI16), with the
  locked bench and the held-valid test on release 2.1's patched copy.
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

- The insertion at slow, 2.768 ns in CK19 and CK22, meets the 3.0 ns target and is
  0.068 ns over the 2.70 ns of the specification's clock budget (section
  16.2), which release 1.1 held to 0.004 ns.
- Unit bands: three units keep less than 95 % of their registers in
  their band (C66 and C67b: distance converters 83.1 %, queue banks 90.0 %,
  window sequencer 59.3 %; the other nine pass, the merge unit with
  96.8 %). Three placements missed it in release 1.0: regions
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
- W11 has cases that pass on seeds 1 to 40.
- The link gate saves nothing while a held link's EOW word waits in its
  converter (L5). A gate that stays shut then as well would need the
  converter's held EOW word left out of the enable, which release 2.1
  neither makes nor has reviewed.
- The ECO's extra DRC (DX7), hand-off (H10) and held-valid power (HP1)
  were made on trial X6's database, which equals CK22's byte for byte,
  not on CK22's folder itself.
- The held-valid test's cases of a link held after its EOW word and of
  links held behind a busy merge unit check no cycle of the gate enable,
  because the converter's valid, a wake term, holds every such cycle (L5).
  Only the case with no window open checks the enable (1,441 cycles before
  the first window and 816 with the run bit clear, over four links). The
  test runs one seed by default, with no timeout, reset or back-pressure
  on the segment link.
- Setup of `tsf` with the antenna diodes: +0.022 ns at slow on link 3's
  gating check against release 2.1's +0.10 ns (C67b, SO24). A setup
  repair in the antenna stage rerouted the port's net longer and lost
  0.06 ns (AN1); with the cells on input port nets held, a scratch copy
  of the stage reached +0.08 ns at the final stage (AN3, not signed off
  and not in the flow). C66 met the target but its flow put no diode at
  the SRAM pins.
- Antennas in the merged GDS (R46): sign-off's antenna check does not see
  the SRAMs' own wiring and gates, so `make antenna-strict` stands in for
  it there (0 markers on C67b's final GDS, AS4). Ten pins (six of vote
  bank 3's pins 13, queue bank 5's `B_ADDR[6]` and three gates that SRAM
  outputs drive) have their diode beyond the 120 / 40 um reach, up to
  129.7 um, and every ECO round and the antenna stage add one more for
  each: in C67b's final database such a net has five or six diodes. Each
  strict read takes about 25 minutes. C67b's antenna stage used AS3's
  read of the same database in place of its own (AS5 ran the stage's
  commands apart). C66's GDS and release 2.1's have not been read with
  the strict deck.
- `tsf`'s clock skew at slow is 0.586 ns against the 0.6 ns limit (C67b; 0.589 ns in C66).
  Its channel is 64.4 % full at the placement density of 0.70, above the
  60 % that design review DR9 planned, and routed clean.
- The clean-clone `make signoff` of one commit for both levels has not
  been run since the new RTL.
- `tsf80`: global routing ends with no overflow (G80F), but at WNS
  -1.38 ns and hold -0.27 ns, with nets and root clock nets detoured
  round TopMetal1 that is full over Q8, Q9 and the root (R44). The
  placement has to keep the merge unit's selection logic and banks 8
  and 9 south of row B before timing can close. The ECO, GDS, sign-off
  in `func` and `shift`, and the own checks on a final database are not
  done, and `make check-regions LEVEL=tsf80` failed five unit bands on
  P80A.
- RTL freeze is not declared. At 21130cd the floorplan of `tsf80` reports
  2,059,103 um2 after scan replacement with the macros, 866,355 um2 of
  standard cells against the 865,000 um2 of the planning outline.
- The tree stage's setup repair once left a chain of 48 `sg13g2_buf_1` on
  one path (P64R, R42); its cause is not known.
- The planned size of `tsf80` is 38,500 instances in the specification,
  while the locked limits' comment gives the ceiling of 70,600 cells as
  twice 35,300. The ceiling holds (43,491 cells in the flow's synthesis).
- The reviewer of section 6 left the timing of the wider pair search and
  the offset division open. Placement answers it with +0.266 ns and
  +0.82 ns (R40); routed timing has not been seen.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off, together with Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make, GNU patch and `jq`, and the IHP SG13G2
kit at `$PDK_ROOT`. Only a `signoff` run that ends in `SIGNOFF PASS` counts
as signed off.

## Use

The test command is `make ci`, which `.ci/run` calls with `-j6`. It runs
side by side the sign-off groups that need only the sources for both
levels (`make function-check LEVEL=tsf` and `LEVEL=tsf80`: lock, design,
testbench, coverage, mutants), the bench at 48, 64 and 80 wires with its
bad cases (`make bench-ci bench-edges-bad`), the held-valid and
timeout-write tests at 64 and 80 with their bad copies, the strict
antenna check on its three small layouts (`make antenna-strict-bad`), and
the flow of both levels through placement with the floorplan checks and
the early sign-off of the constraints (`make ci-flow-all`).

Every flow target takes the level from `LEVEL` (`tsf` by default, or
`tsf80`), with the build in `build/LEVEL`.

| Target | Function |
|---|---|
| `make synth floorplan pdn place` | flow stages, each redone when its inputs' content changes |
| `make synth-count` | cell count of the first synthesis with R01's area-oriented mapping |
| `make ci-flow-all` | both levels through placement side by side, with `check-floorplan` and `early` |
| `make placed-picture`, `make placed-maps` | layout picture and congestion map of the placed database |
| `make cts grt route eco antenna final` | clock tree, global and detailed routing, the four rounds of the ECO on the routed database, the antenna stage, GDS, netlist, DEF and SPEF; a diode beside each SRAM input and each gate that an SRAM drives (global route, every ECO round and the antenna stage), beside each gate of an input port (every ECO round and the antenna stage) and beside each gate that the strict antenna check marks on the ECO's database (antenna stage) |
| `make clock-report` | insertion delay and skew at every corner, with the clock paths of the latest and earliest register segment by segment, failing on a miss |
| `make power-estimate` | power of the three workloads from the clock-tree database, marked as an estimate |
| `make power-report` | power of the three workloads from the final netlist and SPEF, by region, with the idle and quarter ratios, release 2.0's limits in mW (at `tsf` only, since `tsf80` has no mW target and its figures are printed unjudged), the SRAM enables and the root gate enables |
| `make power-breakdown`, `make power-breakdown-bad` | the report's per-cell power by region, clock role and logic group, summed to the report's totals, and the sum failing on a listing with cells left out |
| `make handoff` | hand-off views in `build/tsf/handoff/` with a manifest: GDS, LEF abstract, Liberty at slow, typical and fast for each mode, netlists with and without physical cells, SPEF, SDC |
| `make handoff-check`, `make handoff-check-bad` | each view read back by its tool, and the read-back failing on a damaged LEF and Liberty |
| `make views` | the Liberty views alone |
| `make picture`, `make maps` | layout picture with the spare cells marked, congestion map and drop maps in `runs/` |
| `make signoff` | both levels side by side from one command (`signoff-level-tsf`, `signoff-level-tsf80`), each built in `build/LEVEL` with its log in `build/LEVEL/logs/signoff.log`, and each level's verdict and failed scripts printed at the end |
| `make signoff-level` | one level (`LEVEL`): the project's own scripts and the whole `signoff run --record` on its final database |
| `make extra-drc` | the kit's extra DRC rules on the final GDS (`signoff/tsf_extra_drc.toml`), outside `make signoff` |
| `make antenna-strict`, `make antenna-strict-bad` | the kit's antenna deck on the final GDS with a diode or driver counted only from the metal that joins it, the SRAMs' own wiring and gates included, failing on any marker; and the check failing on a gate with no diode and one with a diode that only Metal5 joins, and passing it with its diode on Metal1 |
| `make check-floorplan` | floorplan, scan, isolation cell and spare cell targets on the placed database, and the same check failing on a broken copy (a flipped macro, a moved isolation cell, a spare gate with a floating input, one with a loaded output and one without dont_touch, a spare flop clocked from the `clk` port and one bypassed in its chain); the floorplan stopping on a core too narrow for a queue row, and at `tsf80` the row fit setting the width (`check-row-fit`) |
| `make check-regions` | each unit's registers in its band of the floorplan, and the check failing on a moved unit |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift`, `make scan-shift-bad` | scan shift simulation through every chain, and its failure on a cut chain and on a chain report without one spare flop |
| `make xprop`, `make xprop-bad` | four-state reset simulation, and its failure without one reset |
| `make function-check` | `signoff run` of lock, design, bench, coverage and mutants |
| `make bench-seeds`, `make bench-seeds-bad` | one bench test over a range of seeds (`BENCH_ARGS`, `FIRST_SEED`, `LAST_SEED`), and the runner failing on an unknown test |
| `make bench-timeout`, `make bench-links`, `make bench-timeout-bad` | the W2 timeout cases and the whole `links` test over seeds 1 to 40, and the timeout cases failing on a copy of the RTL that starts the timeout at the skid register (`tests/cases/rtl_timeout_at_skid.patch`) |
| `make bench-48` to `make bench-80`, `make bench-N-bad`, `make bench-ci` | the bench's 12 runs and the `edges` test at one size, and the bench failing on an unknown test and on a model of another size |
| `make bench-edges-bad` | the `edges` test failing on copies of `tsf80`'s RTL with the offset axis of 64 wires and with bit 4 of the wire field ignored |
| `make bench-release21` | release 2.1's bench and model, taken from commit 87b1d0a, on the RTL at 64 wires |
| `make bench-64-identity`, `make bench-64-identity-bad` | every run of the bench at 64 wires against release 2.1's, with the pins that each drives and receives hashed, and the comparison failing on two different runs |
| `make held-64`, `make held-80`, `make held-64-bad`, `make held-80-bad` | senders hold valid against a low ready (`tests/held`): the link gate enables must be low where no wake condition holds, and every word is taken; failing on release 2.0's RTL and on `tsf80` with the gate on valid alone |
| `make timeout-write-64`, `make timeout-write-80` and their `-bad` forms | the timeout-write test at each size, failing on release 2.0's RTL and on `tsf80` without the arming term |
| `make held-power` | power of the held-valid run on the level's final netlist, with the link gates' branches |
| `make eco-layers ECO_BASE=... ECO_REVISED=...`, `make eco-rerouted` | for a metal-only revision: the GDS layers that differ, failing on any base layer (and on a copy with an Activ shape added), and the nets whose wiring differs |
| `make bench-timeout-write`, `make bench-timeout-write-bad` | a `TIMEOUT` written while a window waits for an EOW word (specification, section 7.2) over seeds 1 to 10, and the write below the running count failing on a copy of the RTL that expires once the count reaches `TIMEOUT` (`tests/cases/rtl_timeout_at_or_above.patch`) |

Build results go to `build/`, which is not part of the repository. The
scan, four-state and power scripts of `tsf80` write to folders with the
suffix `-tsf80` (`build/dft-tsf80`, `build/power-tsf80` and so on).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and bank-conflict statistics |
| `tb/` | self-checking top-level testbench and the open items (`tb/pending`) |
| `tests/` | scan shift, four-state, power, hand-off, held-valid, timeout-write, ECO layer and power comparisons and seed-range bench checks, and their test inputs |
| `flow/` | Yosys and OpenROAD scripts, constraints by mode, the fitted wire model, the settings of each level (`tsf.mk`, `tsf80.mk`) |
| `signoff/` | sign-off configurations (`tsf.toml`, `tsf80.toml`), the extra DRC rules and the locked limits of both levels |
| `eco/` | spare-cell procedures and the checks of a metal-only revision |
| `runs/` | table of runs, a record of each run that decided something, report excerpts and pictures |
| `doc/` | specification, interface, integration notes and design review |
