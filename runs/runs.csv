run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_and_macro_area_um2,note
S1,synthesis,,,,,,1596754,first RTL landing: 38293 cells
P1,placement,-4.14,-9033.83,-0.55,0,,1802472,first RTL: scan_en and test_mode free (R03)
P2,placement (stopped),,,,,,,scan_en cut: 6711 unconstrained endpoints (R03)
P3,placement,-3.12,-1021.24,-0.56,,,1800817,first RTL: functional constraints; scan_en left unbuffered (R03)
F1,floorplan (stopped),,,,,,,oversize queue row stops the floorplan as intended (R02)
S2,synthesis,,,,,,1596768,second RTL landing: 38317 cells (R01)
P4,placement,-2.44,-728.70,-0.55,0,,1798678,second RTL: test pins freed for repair only (R03)
P4a,placement + repair_timing,-1.83,-336.69,,,,1799335,trial only; 588 s of repair (R04)
P5,placement,-2.44,-728.70,-0.55,0,,1798816,adopted flow; figures in R04
C1,clock tree,-1.58,-606.43,0.05,,,1853346,first tree on P5 copy: insertion 3.68 ns and skew 1.93 ns at slow (R07)
G1,global route,-2.20,-734.57,-0.25,0,,1855551,C1 routed globally; hold misses at seg_data ports (R08)
R1,detailed route,-3.65,-746.82,-0.26,0,0,1855785,C1 routed and extracted; one antenna net; trunk SPEF names lost (R08)
C2,clock tree,-2.03,-486.29,0.04,,,1854730,balanced tree: skew 0.54 ns; insertion 3.57 ns at slow (R07)
G2,global route,-1.93,-836.59,-0.34,0,,1856804,C2 routed globally; hold misses in the tangent lanes (R08)
P6,placement,-0.85,-137.90,-0.51,,,,queue write port registered at each bank and two-level merge search (R09)
P7,placement,-0.71,-19.74,-0.54,,,1804611,merge ready flags registered and candidate entries copied at the list (R09)
P8,placement,0.12,0.00,-0.54,0,,1804925,P7 with setup repair in the placement stage; commit a8e9c47 (R09)
P9,placement,0.12,0.00,-0.61,0,,1822037,"skid at each converter output; mutants 25 of 30 below the bar, change reverted (R09)"
F2,floorplan,,,,,,1752845,frozen outline from 52 % utilization: core 3669.60 x 918.54 um (R10)
P10,placement,0.13,0.00,-0.46,0,,1813672,frozen RTL on the frozen outline; 54 % after repair (R10)
C3,clock tree,-0.19,-0.21,0.04,,,1881001,stock clock wire model: insertion 3.85 ns at slow (R11)
C4,clock tree,0.02,0.00,0.04,,,1869284,Metal4 and Metal5 wire model: insertion 3.053 ns and skew 0.455 ns at slow (R11)
C5,clock tree,0.03,0.00,0.04,,,,pads at their registers' centre and late leaf drivers upsized: insertion 3.041 ns (R11)
C6,clock tree,-0.00,-0.00,0.04,,,1869072,overshooting pads removed: insertion 2.973 ns and skew 0.443 ns at slow (R11)
G3,global route (stopped),,,,,,,clock on Metal4 and up with the tree's spacing rule: overflow left after 49 rounds (R12)
G3a,global route (trial),,,,8,,,clock on Metal3 and up with the spacing rule: 8 overflow after 15 rounds; stopped after 39 in the full stage (R12)
G3b,global route (trial),,,,75,,,clock on Metal4 and up without the spacing rule: 75 overflow after 15 rounds (R12)
G4,global route,-1.27,-2.42,0.05,0,,1875571,clock on Metal4 and up without the spacing rule and upper-layer adjustment 0.10; repair and antennas (R12)
R2,detailed route,,,,0,0,,G4 routed on 8 threads in 18.5 min: no router violation; 5 antenna nets after a second round of diodes (R13)
E1,repair on the routed database (failed),-1.86,,0.03,,,,sizing took setup from -2.45 to -1.86 ns; the incremental reroute stopped without a database after DRT-1010 (R13)
G5,global route (failed),,,,821,,,2160 buffers on nets over 500 um ahead of the route: overflow 821 after 50 rounds (R13)
F3,final,-2.45,-69.68,-0.12,,,1875854,R2 extracted with the platform rules; views written after extraction lost the router's patches (R13)
SO1,sign-off (whole),-3.20,-110.10,-0.085,,61325,1875854,first whole run on F3: Min_Area markers from the lost patches; clock insertion 3.573 ns extracted (R13)
F4,final,-2.45,-69.68,-0.12,,,1875854,R2 with the views written ahead of extraction (R13)
SO2,sign-off (whole),-3.20,-110.10,-0.085,,0,1875854,whole run on F4: OPEN with antenna; slack; clocks; electrical and record; DRC and routing rules clean (R14)
C7,clock tree,-0.00,-0.00,0.09,,,1888056,C6 with sg13g2_buf_4 pads and a hold margin of 0.10 ns (R15)
G6,global route,-0.54,-2.90,-0.30,0,,,G4 with repair margins of 30 % for slew and capacitance: setup +0.006 and hold +0.091 before the reroute and antennas (R15)
R3,detailed route,,,,0,0,,G6 routed; three rounds of diodes leave no antenna net (R15)
F5,final,-2.70,-75.61,-0.11,,,1897400,R3 extracted; clock insertion 3.575 ns and skew 1.095 ns at slow; idle power 31.0 % and quarter 45.1 % (R15)
SO3,sign-off (whole),-3.40,-116.10,-0.063,,0,1897400,whole run on F5 with --record: 25 passed; slack; clocks and electrical open; antenna clean (R15)
M1,mutants,,,,,,,bench cases for the SO3 survivors on the frozen RTL: mutants 29 of 30 and 16 of 20; five survivors change no output (R17)
C8,clock tree,-0.01,-0.01,0.09,,,1883017,RTL with link and event gates (R16): insertion 3.435 ns and skew 0.581 ns at slow on the placement estimate
P11a,placement (failed),,,,,,,regions for all three bands: GPL-0301 then DPL-0017 with 573000 um2 of cells in the channel region (R19)
P11,placement,0.11,0.00,-0.33,,,1850570,fitted wire model and design rules; crossing registers held at the gap of row B; no regions: merge 64.8 % and queue banks 71.5 % of registers in the channel (R18; R19)
C9,clock tree,,,,,,,P11 with the gap buffer as a sink of the near tree: insertion 4.36 ns at slow on the fitted model; 938 leaf pads (R19)
C10,clock tree,-0.10,-0.10,0.09,,,1902094,P11 split at the gap into one tree a side; leaf window 0.30 ns: registers 2.66 to 3.18 ns at slow; 111 leaf pads (R19)
G7,global route (stopped),,,,,,,C10: stopped after 18 rounds of overflow removal; floorplan changed (R19)
P12,placement,0.13,0.00,,0,,1848687,row B at 461 um; west block fenced; crossing held at the gap: merge 98.0 % of registers in the channel; queue banks 73.5 % (R19)
C11,clock tree,-0.00,-0.00,0.09,,,1906833,P12 split at the gap: registers up to 3.25 ns at slow on the fitted model (R19)
G8,global route,-0.02,-0.06,0.07,0,,1927165,C11 routed globally: register clock arrivals 2.66 to 3.35 ns on the routed estimate (R19)
R4,detailed route,,,,0,0,,G8 routed on 6 threads: no router violation; 17 antenna nets cleared in one round of diodes (R19)
E2,ECO on the routed database,-0.05,,-0.04,,0,,R4 extracted in a session of its own: 48 cells added (36 for hold) and 97 nets rerouted; no router violation and no DRT-1010 (R19)
P13,placement,0.17,0.00,,,,1855355,RTL of commit 4c87c40 (window number and new gates); channel density 59.6 % (R19)
G9,global route (failed),,,,,,,DPL-0036 on antenna diodes inside the west block's fence; the fence is now removed after placement (R19)
C12,clock tree (superseded),,,,,,,P13 on the first tree script of this RTL; rebuilt as C13 once the fence was removed after placement (R19)
C13,clock tree,-0.61,,0.09,,,,P13: registers 1.22 to 4.25 ns at slow; one leaf gate drove the window-end pointers of all eight queue banks through six levels (R19)
G10,global route (stopped),-0.65,-9.00,0.05,0,,,C13 routed globally; stopped for the leaf gate clones (R19)
C14,clock tree (stopped),,,,,,,C13 with the RTL's lower gates moved to the root: registers up to 4.30 ns; no gain (R19)
C15,clock tree,,,,,,,C14 with leaf gates cloned over 400 um stretches (36 clones): registers 1.29 to 3.55 ns; target 3.22 ns (R19)
C16,clock tree,-0.39,,0.09,,,1933497,C15 with clones over 250 um stretches (63 clones): registers 1.29 to 3.33 ns at slow; setup on reset recovery paths (R19)
M2,mutants,,,,,,,RTL of commit 4c87c40: 27 of 30 and 14 of 20; three new control survivors in the window-number logic of the link ingress (R17)
G11,global route,-0.44,-3.83,0.03,0,,,C16 with seven clock nets split for fanout and scan_en repaired: register clock arrivals 2.84 to 3.90 ns on the routed estimate (R19)
SO4,sign-off (partial),-0.41,,0.006,,,,parasitics; slack; clocks; electrical and corners on F6 (rehearsal on the first freeze's RTL): 80 slew misses led by the scan enable; 3 clock nets with fanout 16; clock slew 446 ps at typical (R19)
F6,final,-0.14,-0.14,0.05,,,,E2 extracted by the flow: setup -0.14 ns against -0.41 ns in SO4 (R19)
R5,detailed route,,,,0,0,,G11 routed on 8 threads: no router violation; 15 antenna nets cleared by diodes (R20)
E3,ECO on the routed database,-0.35,,-0.05,,0,,R5 extracted in a session of its own: 224 cells added (222 for hold); 579 nets rerouted; no router violation and no antenna net (R20)
F7,final,-0.33,-5.60,0.06,,,1958904,E3 extracted by the flow: worst setup on the core reset's recovery through a chain of eight weak repair buffers (R20)
M3,mutants,,,,,,,bench cases for the M2 survivors 92; 107 and 108 in the window-number logic: 27 of 30 and 17 of 20 on the RTL of commit 4c87c40 (R17)
H2,hand-off,,,,,,,make handoff; handoff-check and handoff-check-bad on F7: every view read back; truncated LEF and broken Liberty fail (R20)
SO5,sign-off (whole),-0.50,-13.26,0.018,,0,958690,signoff run -D flow=build/tsf3 --record on F7: 26 passed; open: slack; clocks; electrical; 73 min (R20)
C17,clock tree,-0.21,,,,,,P13 with the root split in groups of 8; clock loads held per driver (buf_16 0.22 pF at slow) and pads ahead of the port-fed link gates: registers 0.99 to 3.35 ns on the estimate (R21)
G12,global route,-0.01,,0.07,0,,,C17 with clock nets split in groups of 8: register clock arrivals 2.908 to 3.502 ns (R21)
R6,detailed route,,,,0,0,,G12 routed on 8 threads: no router violation and no antenna net (R21)
E4,ECO on the routed database,-0.24,,-0.05,,0,,R6 with the constraints read after the parasitics: 64 clock drivers upsized; 127 cells added; 448 nets rerouted (R21)
F8,final,0.13,0.00,-0.01,,,,E4 extracted by the flow: 22 data slew misses to 0.78 ns; two link ports with fanout 10 and 11; three clock nets 0.27 to 0.28 pF (R21)
DX1,DRC (extra rules),,,,,0,,signoff run signoff/tsf_extra_drc.toml --only drc on the GDS of F7: 862 rules of the kit's extra deck; no marker; 88.6 min (R21)
P14,placement,0.05,0.00,-0.47,,,1862367,RTL of commit 4c87c40 on the flow of R21 from a clean build folder; channel density 58.9 % (R21)
C18a,clock tree (failed),,,,,,,P14: the clock load loop stopped in its third round with EST-0104 after a resize left the estimated parasitics stale (R21)
C18,clock tree,-0.12,-0.41,0.09,,,,P14 with buffers inserted before resizes in each load round; converged in six rounds; registers 0.99 to 3.36 ns on the estimate (R21)
G13a,global route (failed),,,,43,,,C18 at 10 % upper-layer adjustment: GRT-0116 with one track over in three Metal5 gcells near x = 2975 um (R21)
G13,global route,-0.05,-0.05,0.06,0,,,C18 at 5 % upper-layer adjustment: register clock arrivals 2.874 to 3.846 ns on the routed estimate (R21)
R7,detailed route,,,,0,0,,G13 routed on 8 threads: no router violation and no antenna net (R21)
E5,ECO on the routed database (round 1),-0.24,,0.00,,0,,R7 on its own extraction: 48 clock drivers upsized; 2 port buffers; 125 cells added; 510 nets rerouted; no router violation or antenna net (R21)
E6,ECO round 2,-0.08,,0.04,,0,,E5 on its own extraction: 3 clock drivers upsized; 2 port buffers; 145 cells added (141 for hold); 345 nets rerouted (R21)
F9,final,0.19,0.00,-0.03,,,1967102,E6 extracted by the flow: hold -0.03 ns at fast on scan paths (Q to SCD) in the merge unit behind rerouted clock nets; no slew; capacitance or fanout miss in the flow's report (R21)
SO6,sign-off (partial),0.011,,-0.024,,,,slack; clocks and electrical on a copy of F9: hold at fast on two scan paths; one clock net at 326 fF with 244 ps of slew at typical on 4 pins; 125 ports without a buffer (R21)
E7,ECO round 1,-0.24,,0.00,,0,,R7 on its own extraction: 49 clock nets over their driver's load mended with 53 buffers or resizes; 213 port buffers; 106 hold buffers; 336 cells added; 923 nets rerouted (R21)
E8,ECO round 2,-0.03,,0.04,,0,,E7 on its own extraction: 5 clock nets mended; 98 more port buffers because the antenna diode on an input's net counted as logic; 172 cells added; 399 nets rerouted (R21)
E9,ECO round 3,0.15,,0.07,,0,,E8 on its own extraction: no clock net over; 98 more port buffers (same cause); 14 hold buffers; 112 cells added; 268 nets rerouted (R21)
F10,final,0.18,0.00,0.08,,,1973949,E9 extracted by the flow: no slew; capacitance or fanout miss in the flow's report; clock report 3.532 / 0.925 ns at slow; 1.731 / 0.457 ns at fast (R21)
SO7,sign-off (whole),-0.04,,0.018,,0,973730,signoff run signoff/tsf.toml --record on F10: 26 passed; setup -0.040 ns on one crossing endpoint; clock slew 190.6 ps at typical on 2 pins; electrical met (pending row left over); 13 min (R21)
E10,ECO round 4 (clock),0.18,,0.08,,0,,E9 on its own extraction: one clock net over 0.17 ns of pin slew split behind two buffers; three registers skewed by a buffer ahead of their clock pin; 2 hold buffers; 7 cells added; 13 nets rerouted (R21)
F11,final,0.24,0.00,0.08,,,1974094,E10 extracted by the flow: no slew; capacitance or fanout miss in the flow report (R21)
SO8,sign-off (whole; stopped),,,,,,,signoff run on F11: slack and clocks met with only their pending rows failing; stopped to remove the rows (R21)
SO9,sign-off (whole),0.037,,0.018,,0,973879,signoff run signoff/tsf.toml --record on F11: SIGNOFF PASS; 29 passed; clock slew 129.7 ps at typical; 13 min (R21)
H4,hand-off,,,,,,,make handoff; handoff-check and handoff-check-bad on F11: every view read back; timing read-back setup +0.24 ns and hold +0.08 ns in func; damaged LEF and Liberty fail (R21)
SO10,sign-off (whole),0.037,,0.018,,0,973879,signoff run signoff/tsf.toml --record on F11 with the testbench of R23: SIGNOFF PASS; 29 passed; IR drop 0.229 % at 27.61 mW (R21)
PW11,power report,,,,,,,make power-report on F11 with the testbench of R23: idle 14.7 % and quarter 32.8 % of 26.34 mW; every SRAM enable low in 100 % of idle cycles (R21; R23)
DX2,DRC (extra rules),,,,,0,,signoff run signoff/tsf_extra_drc.toml --only drc -j 3 on a copy of F10: 862 rules of the kit's extra deck; no marker; 112 min (R21)
SO11,sign-off (release),0.037,,0.018,,0,973879,signoff run signoff/tsf.toml --release on F11 at commit 619bc3d: SIGNOFF PASS; 30 passed; 12 min 36 s (R24)
CK1,sign-off (whole),-0.095,,0.041,0,0,963896,make signoff on a clean clone of 619bc3d: SIGNOFF FAIL (setup on 8 endpoints; 7 pins over 300 fF up to 339.5 fF); placement differed from P14; 153 min (R24)
CK2,sign-off (whole),0.015,,0.067,0,0,977359,make signoff on a clean clone of 28f9f45 (placement repeats): SIGNOFF FAIL on one pin at 304.7 fF; 146 min (R24)
CK3,sign-off (whole),0.015,,0.067,0,0,977383,make signoff in CK2's clone after dba6273 (last ECO round and later stages rerun): SIGNOFF PASS; 28 passed; clock report and unit bands missed; 29 min (R24)
PW12,power report,,,,,,,make power-report in CK3: idle 14.3 % and quarter 32.4 % of 28.17 mW; every SRAM enable low in 100 % of idle cycles (R24)
H5,hand-off,,,,,,,make handoff handoff-check handoff-check-bad on CK3: every view read back; timing read-back setup +0.15 ns and hold +0.07 ns in func; damaged LEF and Liberty fail (R24)
SO12,sign-off (release),0.015,,0.067,,0,977383,signoff run --release on CK3 at dba6273: SIGNOFF FAIL; record compared with F11's power (29.433 against 27.614 mW) (R24)
SO13,sign-off (release),0.015,,0.067,,0,977383,signoff run --release on CK3 at a3c95e4 with CK3's record: SIGNOFF PASS; 30 passed; 12 min 50 s (R24)
DX3,DRC (extra rules),,,,,0,,signoff run signoff/tsf_extra_drc.toml --only drc -j 3 on a copy of CK3: 862 rules of the kit's extra deck; no marker; 98 min (R24)
CK4,ECO round 2 (stopped),,,,0,,,make signoff on a clean clone of a3c95e4 (flow of dba6273): place to eco2 identical byte for byte to CK2; stopped after 101 min in the third ECO round (R24)
BS1,bench over seeds,,,,,,,tests/bench/run_seeds.sh on links cases 1 to 40 at a37a939: timeout case (W2) fails on 14 seeds (timeout starts at the skid register); held (W9) and lag (W11) pass on 40 (R25)
M4,mutants,,,,,,,make function-check at 230f801 with the hazards case at the forced close: 28 of 30 and 17 of 20 caught; survivor 6 caught (R25)
CK5,sign-off (whole),0.015,,0.067,0,0,977383,make signoff on a clean clone of 1629a8e (flow of dba6273) beside the lock: SIGNOFF PASS; 29 passed; every database identical to CK3; clock report and unit bands missed; 142 min (R26)
CK6,sign-off (whole),-0.095,,0.051,0,0,961053,make signoff on a clean clone of 05eed84 (segment registers held at their pins; port test over antenna diodes): SIGNOFF FAIL on setup (queue bank 7 pointers); clock 3.344 / 0.836 ns; idle 12.7 %; 118 min (R26)
SO14,sign-off (release),0.015,,0.067,,0,977383,signoff run --release on CK5 at a6402f5 (bench cases of R25): SIGNOFF PASS; 30 passed; mutants 28 of 30; 11 min 28 s (R26)
SO15,sign-off (record),0.015,,0.067,,0,977383,signoff run --record on CK5 at 9105111: SIGNOFF PASS; 29 passed; runs/signoff.csv written unchanged; 10 min 37 s (R26)
CI7,CI,,,,,,,.ci/run on a clean clone of 9105111 with an empty home: pass in 902 s
T1,clock tree (stopped),,,,,,,distribution of fixed geometry with the tree builder at each tap; each root gate drove its four part buffers: latest register 3.826 ns before balancing on the placement estimate (R29)
T2,clock tree (stopped),,,,,,,one buffer behind each root gate; taps split by eight: latest register 3.503 ns before balancing; 1727 leaf delay buffers in two rounds (R29)
T3,clock tree (stopped),,,,,,,leaf gates cloned by groups of eight registers; tree builder on the control clock alone: 1.733 to 3.308 ns before balancing; 1254 leaf delay buffers (R29)
T4,clock tree (stopped),,,,,,,buffer beside each leaf gate: one buffer placed before its gate moved; 3.693 ns (R29)
T5,final (flow),0.20,0.00,0.05,0,0,977715,T4 fixed and routed with the kit's Liberty: clock 2.752 / 0.644 ns at slow extracted (1.854 / 0.463 typical; 1.316 / 0.340 fast) against 3.410 / 0.519 ns estimated; ECO rounds began at -0.41 / -0.99 / -0.34 ns (R29)
T6,clock tree,-0.02,-0.04,0.09,,,,commit 320edf4: clock nets typed as clock nets; clock wire model fitted to T5; 0.27 pF bar; platform Liberty: estimate 2.724 / 0.336 ns at slow; power estimate 13.2 % idle and 31.4 % quarter (R29)
G14,global route,-0.43,-2.53,0.10,0,,,T6 routed globally: no overflow (R29)
M5,mutants,,,,,,,make function-check at 4532563: 28 of 30 and 17 of 20; survivors 13 15 97 104 106 change no output (R27)
SL1,timing comparison,,,,,,,CK6 timed in the flow on sign-off's Liberty and scaled parasitics: slack equal to sign-off's on every endpoint; kit Liberty and nominal parasitics read up to 0.33 ns better (R30)
CI8,CI,,,,,,,.ci/run on a clean clone of 1714d84 with an empty home: pass in 1112 s
CI9,CI,,,,,,,.ci/run on a clean clone of d476192 with an empty home: pass in 1276 s
CK7,sign-off (whole),-0.570,-3.133,0.0499,0,0,990962,make signoff on a clean clone of 320edf4 beside the lock: SIGNOFF FAIL on setup (17 endpoints from three launch registers) and one net's slew; 27 passed; clock 2.951 / 0.613 ns at slow (skew missed); 1.970 / 0.413 typical; 1.394 / 0.298 fast; idle 14.8 %; 161 min (R31)
PR1,probe,-0.23,,,,,,CK7's final database in a scratch session: the 27 chained rebuffer cells on the failing paths taken out without new repair or routing (R31)
PR2,probe,-0.50,-1.73,0.08,,0,,PR1's cells taken out of CK7's final database; joined nets rerouted with the ECO's procedures and extracted: slack at slow; slew miss unchanged (R31)
CI10,CI,,,,,,,.ci/run on a clean clone of b1f8ace with an empty home: pass in 797 s
CK8,ECO round 3 (stopped),0.18,,0.08,0,,,make signoff on a clean clone of b1f8ace: read_start copies; grt -0.12 ns; routed clock 3.142 / 0.558 ns at slow before the ECO; ECO rounds began at -0.30 / +0.04 / +0.18 ns; the third round stopped on RSZ-0074 (R32)
T8,ECO round (trial),,,,,0,,CK8's third ECO round on a copy of its second round's database: without buffering moves and with the stopped design rule repair left out the round completed (R32)
T9,clock tree (trial),0.05,0.00,0.09,,,,tree stage of 3fca461 on CK8's placement: estimate 2.890 / 0.354 ns at slow with 0.69 ohm per um; three trunk buffers (R32)
CK9,ECO round 2 (stopped),-0.18,,-0.04,0,0,,make signoff on a clean clone of 3fca461: grt -0.10 ns; routed clock 2.994 / 0.523 ns at slow before the ECO (1.996 / 0.358 typical; 1.403 / 0.255 fast); stopped at its second ECO round to free the cores (R32)
T10,global route (trial),-0.05,-0.12,0.10,0,,,global route of d763e94 on T9's tree: 168 clock lines at double width; no overflow (R32)
CK10,ECO round 2 (stopped),0.12,,-0.01,0,0,,make signoff on a clean clone of d763e94: double-width clock lines; routed clock 2.682 / 0.418 ns at slow before the ECO (1.758 / 0.268 typical; 1.221 / 0.184 fast); the second ECO round left 70 ruled lines unconnected (DRT-0206) (R32)
T11,ECO round (trial),,,,,0,,CK10's second ECO round on a copy of its first round's database with every ruled line rerouted from its guides: no routing or antenna violation; not in the flow (R32)
CK11,detailed route (stopped),,,,0,,,make signoff on a clean clone of 668d6dd (double-width lines): stopped during detailed routing once CK10 had failed (R32)
CI11,CI,,,,,,,.ci/run on a clean clone of 7993149 with an empty home: pass in 776 s
CK12,ECO round 3 (stopped),0.19,,0.08,0,0,,make signoff on a clean clone of 51f6e91: databases up to global routing equal to CK9's; ECO rounds began at -0.18 / +0.06 / +0.19 ns; the third round stopped on RSZ-0074 in the setup repair; resumed as CK12r at 8174c25 (R32)
T12,ECO round (trial),,,,,0,,CK12's third ECO round with 8174c25 on a copy of its second round's database: the setup and design rule repairs left out on RSZ-0074; the round completed (R32)
CK12r,sign-off (whole),0.275,0,0.0465,0,0,990269,CK12's clone moved to 8174c25 and make signoff run again: ECO and later stages redone; SIGNOFF PASS with 29 checks; clock 3.051 / 0.585 ns at slow (insertion missed); 2.032 / 0.393 typical; 1.428 / 0.279 fast; idle 15.03 % (missed); quarter 32.9 %; bands 8 of 12 (R33)
SO16,sign-off (release),0.275,0,0.0465,0,0,990269,signoff run --release at c266615 on CK12r's database: SIGNOFF PASS with 30 checks (release 1.1)
H6,hand-off,,,,,,,make handoff handoff-check on CK12r: every view read back; timing read-back setup +0.36 ns and hold +0.08 ns in func
T13,clock tree (trial),,,,,,,tree stage with the later branch pads as sg13g2_buf_1 on CK12's placement: placed stages up to 0.19 ns; 153 leaf drivers upsized; placement check failed (DPL-0033) (R34)
T14,clock tree (trial),,,,,,,tree stage with the later branch pads as sg13g2_buf_2 on CK12's placement: 24 leaf drivers upsized in place over FIRM neighbours; placement check failed (DPL-0033) (R34)
T15,clock tree (trial),,,,,,,T14 with the upsized leaf drivers PLACED: estimate 3.141 / 0.610 ns at slow; the later pads went in front of the part loads (R34)
T16,clock tree (trial),,,,,,,tree stage of cc4d40f on CK12's placement: estimate 2.980 / 0.447 ns at slow; unplaced pads read fast (R34)
T17,clock tree (trial),,,,,,,tree stage of 65c8ce7 on CK12's placement: estimate 2.884 / 0.352 ns at slow; make power-estimate idle 13.1 % and quarter 31.4 % (R34)
CK13,sign-off (whole),0.272,0,0.0489,0,0,987380,make signoff on a clean clone of 65c8ce7: SIGNOFF PASS with 29 checks; clock 2.824 / 0.519 ns at slow; 1.862 / 0.341 typical; 1.298 / 0.239 fast (all met); idle 13.8 %; quarter 31.9 %; bands 8 of 12 (R34)
CK14,sign-off (whole),0.270,0,0.0504,0,0,985526,make signoff on a clean clone of c9ab8d4 (168 clock lines at double width): SIGNOFF PASS with 29 checks; clock 2.704 / 0.453 ns at slow; 1.774 / 0.302 typical; 1.231 / 0.205 fast (all met); idle 13.4 %; quarter 31.6 %; bands 8 of 12; release 1.1 (R34)
SO17,sign-off (release),0.270,0,0.0504,0,0,985526,signoff run --release at ad43647 on CK14's database: SIGNOFF PASS with 30 checks; the record compared equal (release 1.1)
H7,hand-off,,,,,,,make handoff handoff-check on CK14 at ad43647: every view read back; timing read-back setup +0.35 ns and hold +0.08 ns in func and +2.07 / +0.05 ns in shift
CI12,CI,,,,,,,.ci/run on a clean clone of ad43647 with an empty home: pass in 720 s
E1,ECO (trial),-5.21,,-0.02,,0,,timeout-start ECO on CK14 with the number compared at the port: link3_data[3] crossed 2.2 mm through an sg13g2_inv_1 (1.30 ns slew) (R35)
E2,ECO (trial),,,-0.10,,0,,number compared in the link a cycle after acceptance; new nets repaired with the start kept: link 2's new register 840 um from its clock leaf (0.24 pF) (R35)
E3,ECO (trial),0.16,0,-0.02,,0,,new registers beside a start register on their clock branch: clk_queue_south_west_net30322 lost 470 um of Metal5 in the detailed route (R35)
X4,ECO (trial),0.23,0,0.08,,0,,ruled clock lines routed whole: sign-off failed the slew of 28 pins on start nets read from 0.8 mm (1.165 ns) (R35)
E5,ECO (trial),0.23,0,0.08,,0,988139,start nets read from afar through a new buffer: 293 cells added, 3 removed, 0 moved, 569 nets rerouted; stage 11 min 24 s; clock 2.704 / 0.457 ns at slow; idle 13.48 %, quarter 31.7 %; scan shift pass with 5 unscanned registers (R35)
SO18,sign-off (ECO),0.235,0,0.0504,0,0,988139,signoff run signoff/tsf_eco.toml --record on E5 (commit 8add5e9's ECO on CK14): SIGNOFF PASS with 30 checks
BT1,bench,,,,,,,patched bench over seeds 1 to 40: timeout cases fail 40 of 40 on release 1.1's RTL and pass 40 of 40 on release 1.2's; the whole links test passes 40 of 40 (R35)
CI13,CI,,,,,,,.ci/run on a clean clone of 4754c02 with an empty home: pass in 1009 s (function checks of tsf and tsf-eco and the flow through placement)
CK15,sign-off (whole),0.235,0,0.0504,0,0,988139,make signoff of 4754c02 on a build holding 1.1's stages from a clean checkout of c1cea66 (final.odb equal to CK14's): SIGNOFF PASS tsf (29 checks) and tsf-eco (30 checks); ECO databases equal E5's; own scripts pass but check-regions; 50 min (R35)
SO19,sign-off (release),0.235,0,0.0504,0,0,988139,signoff run signoff/tsf_eco.toml --release at 4754c02 on CK15's ECO database: SIGNOFF PASS with 31 checks; the record compared equal (release 1.2)
H8,hand-off,,,,,,,make eco-handoff (handoff and handoff-check on the ECO's database) of CK15 at 4754c02: every view read back; timing read-back +0.35 / +0.08 ns in func and +2.07 / +0.05 ns in shift
DX4,DRC (extra rules),,,,,0,,signoff run signoff/tsf_extra_drc.toml --only drc on E5's GDS (strmcmp equal to CK15's): 862 rules; no marker; 81 min
CK16,sign-off (whole),0.235,0,0.0504,0,0,988139,make signoff of ca61260 in CK15's build (the back_to_back bench case added): SIGNOFF PASS tsf (29 checks) and tsf-eco (30 checks); own scripts pass but check-regions; 39 min (R35)
SO20,sign-off (release),0.235,0,0.0504,0,0,988139,signoff run signoff/tsf_eco.toml --release at ca61260 on E5's ECO database (equal to CK15's): SIGNOFF PASS with 31 checks; the record compared equal (release 1.2)
CI14,CI,,,,,,,.ci/run on a clean clone of ca61260 with an empty home: pass in 1016 s
PB1,power breakdown,,,,,,,tests/power/run_power.sh and make power-breakdown on release 1.2's final database (CK15's ECO database) with the locked bench: 3.863 / 9.078 / 28.652 mW as CK15; link-data shares 1.874 mW idle; ungated clock 1.508 mW idle; the new targets fail (R36)
N1,clock tree (stopped),0.08,0,,,,1884882,placement of a9dbc30 (link data isolation; no spares): setup +0.08 ns at placement; the fanout repair put four buffers between link 3's valid pin and its isolation cells (+0.12 ns on that path); the tree stage stopped on DPL-0004 for a FIRM group buffer (clk_group31543) that the setup repair had resized in place (R37)
N2,clock tree (estimate),0.14,0,0.09,,,1970843,N1 with the isolation enables built ahead of global placement and FIRM clock buffers released to the last legalization: setup +0.14 ns at placement; tree: leaf target 3.057 ns (CK14 2.853) behind a queue mouth buffer north of row B; power estimate 2.402 / 8.019 / 29.263 mW (8.2 % / 27.4 %) with 658 leaf pads in the merge region (CK14 305) (R37)
CK17,sign-off (whole),0.302,0,0.082,0,0,997136,make signoff of 5a51bab on a clean clone with an empty build folder: SIGNOFF PASS (29 checks); leaf target 2.857 ns; power estimate of the tree database 27.42 mW full; own scripts: clock skew 0.624 ns at slow (a useful-skew buffer past the latest arrival) and the power report stopped on the spares' open outputs (R37)
CK18,ECO (stopped),,,,,,,make signoff of 8804f61 on a clean clone with an empty build folder; its tree database equalled CK17's byte for byte; stopped by hand in the ECO rounds once CK17's skew was traced (R37)
CK17b,sign-off (whole),0.273,0,0.081,0,0,997129,make signoff of 3355928 in a copy of CK17's build folder (ECO round 4 and later redone): SIGNOFF PASS (29 checks); clock 2.768 / 0.572 ns slow; 2.257 / 7.500 / 27.151 mW (8.3 % / 27.6 %); power_mw 28.667; drop 0.219 %; scan shift 1248 shifts; own scripts pass but check-regions (R37)
SO21,sign-off (release),0.273,0,0.081,0,0,997129,signoff run signoff/tsf.toml --release at 39fe373 on CK17b's database with CK17b's record: SIGNOFF PASS with 30 checks; record compared equal (release 2.0)
H9,hand-off,,,,,,,make handoff handoff-check handoff-check-bad at 39fe373 on CK17b's database: every view read back; timing +0.37 / +0.08 ns func and +2.16 / +0.08 ns shift; the bad views fail (the first try stopped on the spares' open outputs in the timing read-back)
CI15,CI,,,,,,,.ci/run on a clean clone of 2d94d53 with an empty home: pass in 739 s
DX6,DRC (extra rules),,,,,0,,signoff run signoff/tsf_extra_drc.toml --only drc on CK17b's final GDS: 862 rules; no marker; 85 min
CK19,sign-off (whole),0.273,0,0.081,0,0,997129,make signoff of 3355928 on a clean clone with an empty build folder: SIGNOFF PASS (29 checks); own scripts pass but check-regions; final database and DEF equal CK17b's byte for byte and the GDS strmcmp-equal; record equal; 120 min (R37)
X1,ECO (trial),,,,,0,,metal-only link gate ECO on CK19's final database (12 spares): route 390 violations to 0; the router rerouted all 158 clock lines of the double-width rule; one (clk_node_net30253) over the antenna ratio on Metal5 (216 against 200); a jumper round with the wire kept left it (R38)
X2,ECO (trial),,,,,0,,X1 with the clock lines' rule lifted for the route: 0 route and antenna violations; the lines' segments written back without the rule; sign-off frozen counted 194 nets rerouted (R38)
X3,sign-off (ECO),0.199,0,0.0745,,42,997129,X2 with release 2.0's clock line wires put back after the route: clock lines equal in the DEF; sign-off fails routing (20 Metal5 spacings) and DRC (M5.b, M5.e) where link 0's valid branch runs 0.21 um from a 0.4 um line read at 0.2 um; equiv, frozen, slack pass (R38)
X4,ECO (trial),,,,,0,,X1 with the rule's spacing set to the LEF's for the route: 0 route and antenna violations; 59 of 158 clock lines rerouted (R38)
X5,sign-off (ECO),,,,,20,,X4 at 9f062f9 in build/eco: sign-off routing fails the same 20 Metal5 spacings as X3 on the kept lines (R38)
X6,sign-off (ECO),0.195,0,0.0804,,0,997129,the 158 clock lines routed whole again from their guides (87b1d0a): 0 route and antenna violations; signoff routing, drc, lvs, antenna, frozen (59 nets rerouted, no cell added, removed or moved), slack, clocks and electrical pass (R38)
SE1,sign-off (ECO),0.195,0,0.0804,0,0,997129,signoff run signoff/tsf_eco.toml --record on X6's database (09d2aa9's build/eco; the stage rebuilt there wrote a database equal to X6's): SIGNOFF PASS with 30 checks; 0 cells added/removed/moved; 59 nets rerouted; power_mw 28.668; drop 0.218 %; eco-scripts pass (R38)
SO22,sign-off (release),0.195,0,0.0804,0,0,997129,signoff run signoff/tsf_eco.toml --release on X6's database with SE1's record: SIGNOFF PASS with 31 checks; record compared equal (release 2.1)
HP1,power (held-valid),,,,,,,make held-power: the held-valid run on CK19's and X6's final netlists: 29.0604 and 28.4973 mW of standard cells; link gates' branches 2.6307 (9.1 %) and 2.1123 mW (7.4 %) (R38)
H10,hand-off,,,,,,,make eco-handoff and handoff-check-bad on X6's database: every view read back; timing +0.30 / +0.08 ns func and +2.16 / +0.08 ns shift; the bad views fail
CI16,CI,,,,,,,.ci/run on a clean clone of 09d2aa9 with an empty home: pass in 817 s (the locked bench and the held-valid test on the patched copy, the held-valid test failing on release 2.0's RTL)
DX7,DRC (extra rules),,,,,0,,signoff run signoff/tsf_extra_drc.toml --only drc -D flow=build/eco on X6's GDS (release 2.1): 862 rules; no marker; 88 min
CK22,sign-off (whole),0.195,0,0.0804,0,0,997129,make signoff of 87b1d0a on a clean clone with an empty build folder: SIGNOFF PASS tsf (29 checks) and tsf-eco (30 checks); release 2.0's final database and DEF equal CK19's byte for byte; the ECO's database equal to X6's, its GDS strmcmp-equal; own scripts pass but check-regions; record equal to SE1's; 160 min (R38)
SC1,synthesis (area-oriented count),,,,,,,make synth-count LEVEL=tsf80 and LEVEL=tsf at f7721aa (R01's mapping): 38474 and 33476 cells (37611 and 32776 without the assertions' logic); tsf80's planned size corrected from 35300 to 38500 instances (R39)
BN1,bench,,,,,,,make bench-48 bench-56 bench-64 bench-72 bench-80 at 2a0a6dc: 12 runs and the edges test pass at each size; latency 21 cycles; pair rate 100.00 / 99.90 / 99.98 / 99.98 / 100.00 %; make bench-64-identity: 0 of 12 runs differ from release 2.1's bench (R39)
BR1,bench,,,,,,,make bench-release21 at 2a0a6dc: release 2.1's bench and model from 87b1d0a pass 12 of 12 runs on the new RTL at 64 wires; no outcome changed by the timeout fix (R39)
FC1,function,,,,,,,signoff run signoff/tsf.toml --only lock,design,bench,coverage,mutants at 2a0a6dc: pass; coverage 99.9 % lines and 98.6 % branches; mutants 93.3 % all and 85.0 % control (survivors 14 16 97 104 106) (R39)
FC2,function,,,,,,,signoff run signoff/tsf80.toml --only lock,design,bench,coverage,mutants at f7721aa: pass; coverage 99.9 % and 98.6 %; mutants 93.3 % all and 90.0 % control (survivors 14 16 97 104) (R39)
P80A,placement,0.032,0,-0.50,54,,2181859,make place LEVEL=tsf80 at f7721aa: first placement of tsf80 on outline A (4026.24 x 982.80 um core); 43491 cells synthesized; the placement stage's global route 54 overflows over row B and the east channel; hold before the tree (R40)
P64C,placement (CI form),-0.62,-1.62,,,,,make ci-flow-all at f7721aa: tsf from the new RTL without the placement's congestion route; bank 7's read_start copy placed far from its bank; link 3's inputs -0.19 ns (R40)
CI17,CI,,,,,,,.ci/run on a clean clone of 510ff16 with an empty environment and home: pass in 935 s (make -j6 ci: function checks of tsf and tsf80 with coverage and mutants, bench at 48/64/80 with bad cases, held-valid and timeout-write at 64/80 with bad copies, ci-flow-all 745 s with tsf 745 s and tsf80 550 s)
P64N,placement,-0.62,-1.62,,156,,,make place (LEVEL=tsf) at 581d862: tsf from the new RTL; bank 7's read_start copy at x 1129 um against its bank at 2976 um; the placement stage's global route 156 overflows (R40)
T80A,clock tree,-0.62,-1.45,0.09,,,,make cts LEVEL=tsf80 at 6fc5ced on P80A with 4 threads: insertion / skew 2.994 / 0.379 (slow) 2.010 / 0.245 (typical) 1.442 / 0.176 ns (fast) on the placement wire model; make grt stopped after 60 min (the router dropped the double-width rule line by line); a check route without the rule 160 overflows; clock crossing row B routed round its west end (R41)
CI18,CI,,,,,,,.ci/run on a clean clone of f295078 with an empty environment and home: pass in 805 s (ci-flow-all 630 s: tsf 630 s and tsf80 561 s)
P64R,clock tree and global route,-1.43,-31.07,0.06,5,,,make signoff LEVEL=tsf at 93278ac (anchors beside all eight queue macros): placement +0.10 / 0 with 5 overflows and 6.42 m; tree -1.67 (a chain of 48 sg13g2_buf_1 left by the tree stage's setup repair on u_merge.remaining[18]); global route -1.43 on bank 2's read_start net routed round to the die edge; stopped (R42)
P80R,placement,0.13,0,,55,,,make place LEVEL=tsf80 at 93278ac (anchors beside all ten queue macros): 9.34 m of wire; banks 5 8 9 north of row B (R42)
P80S,placement,0.14,0,,2393,,,trial: P80R with the row B crossing registers spread over Q7's width; 8.28 m; row B's band over 100 % from Q7 to Q9; not taken (R42)
P80H,placement,,,,,,,trial: every register of each queue bank held beside its macro during global placement; global placement diverged (GPL-0305); not taken (R42)
C64A-1,placement,0.10,0,,0,,,trial on 93278ac's RTL: anchors beside row B's macros only; 6.08 m (R42)
C64A-2,placement,0.11,0,,0,,,trial on 93278ac's RTL: anchors beside row B's macros and each read_start copy moved to its loads (the placement of 05fe995); 6.09 m (R42)
C64A-3,placement,-1.19,-2.13,,,,,trial on 93278ac's RTL: no anchors and each read_start copy moved to its loads (R42)
C64B,global route,-0.09,-0.36,0.10,0,,,tree and global route of C64A-2 with 8 threads: after the tree -0.24 / -0.46 on link3_valid to its link gate (0.39 ns in the AND ahead of the OR cell); the reason for the RTL change of 21130cd (R42)
FC3,function,,,,,,,signoff run signoff/tsf.toml --only lock design bench coverage mutants at 21130cd: pass; mutants 93.3 % all / 85.0 % control; survivors 14 16 97 104 106 as release 2.1
FC4,function,,,,,,,same for signoff/tsf80.toml at 21130cd: pass; mutants 93.3 % / 85.0 %; survivors 14 16 97 104 105 (105 at 80 wires is the mutation of 106 at 64, merge_busy stuck at 1 in enable_lanes; FC2 on 2a0a6dc's RTL had 90.0 % control without it, and the draw follows the RTL)
BN2,bench,,,,,,,make bench-ci bench-edges-bad held-64 held-80 held-64-bad held-80-bad timeout-write-64 timeout-write-80 timeout-write-64-bad at 21130cd: all pass; the bad copies fail as they must
P80C,placement,0.06,0,,127,,,make place LEVEL=tsf80 at 21130cd: 8.94 m of wire; banks 8 and 9 north of row B (184 of 214 registers each); design area after scan 2059103 um2 (R42)
T80B,clock tree,-0.08,-0.08,0.09,,,,make cts LEVEL=tsf80 at 21130cd on P80C: insertion / skew 2.960 / 0.345 (slow) 1.992 / 0.237 (typical) 1.427 / 0.172 ns (fast) on the placement wire model
G80B,global route,,,,222,,,make grt LEVEL=tsf80 CLOCK_LINE_SPAN=0 on T80B (trial without the double-width clock rule): stopped on congestion after 50 extra rounds (GRT-0116); 222 overflows, 164 of them on Metal5; 9.72 m
CI19,CI,,,,,,,.ci/run on a clean clone of 21130cd with an empty environment and home: FAILED in 758 s; check_floorplan of tsf: 8 spare cells of two centre clusters legalized into the mouths of a row B gap and a vote row gap
CF1,placement (CI form),,,,,,,make ci-flow-all on c1212fc's flow (spare clusters 12 um clear of the mouths) on 21130cd's RTL: both levels pass check_floorplan and --early in 486 s
P64F,placement,,,,,,,trial on 21130cd: every cell that the band vote gives the channel fenced into the channel (exclusive region); legalization failed on three repair buffers (DPL-0036); not taken (R42)
P80F,placement,-6.09,-1829.01,,,,,same trial for tsf80: legalized with the channel 66.5 % full; not taken (R42)
P80D,placement,0.12,0,,185,,,trial on 21130cd's RTL and c1212fc's flow: tsf80 at PLACE_DENSITY 0.70 (0.60 in the flow); 7.89 m; bank 5 back in the channel, banks 8 and 9 still north of row B; not taken
C64,sign-off,-0.219,-0.948,0.043,0,0,2029931,make signoff-level LEVEL=tsf at 21130cd (tsf from the new RTL): placement -0.14 / tree -0.09 / global route -0.62 / final -0.22 ns; clock 2.815 / 0.545 (slow) 1.850 / 0.355 (typical) 1.285 / 0.242 ns (fast); power 2.711 / 8.205 / 28.772 mW; power_mw 30.313; IR 0.241 %; scan shift and four-state pass; unit bands 4 fail; SIGNOFF FAIL (slack electrical goals) (R43)
CI20,CI,,,,,,,.ci/run on a clean clone of 25c6792 with an empty environment and home: pass in 820 s (ci-flow-all 633 s: tsf 633 s and tsf80 584 s)
P64E,placement,,,,,,,trial on df9cebc: tsf with the centre band's ends east and west of the vote row blocked during global placement; global placement diverged (GPL-0305); not taken (R43)
G80C,global route,,,,135,,,trial on T80B with G80B's settings (rule off; 5 % share on TopMetal1) read for the guides: 110 overflows on Metal5 (70 north of the Q6-Q7 gap) 15 on Metal4 6 on Metal3 4 on TopMetal1; 9.60 m; 1165 signal nets cross row B and 1053 of them use a gap (R44)
G80D,global route,,,,0,,,trial on T80B as G80C with no share on TopMetal1 (43 % of its tracks back): no overflow; 7.21 m; 496 crossing nets over a macro on TopMetal1 (R44)
G80E,global route,,,,0,,,trial on T80B as G80D with the double-width rule on 163 clock lines: no overflow; 6.70 m (R44)
P80E,placement,0.06,0,-0.51,,,,make grt LEVEL=tsf80 PLACE_CONGESTION=0 at cff6a7f with 4 threads (the spare margin of 49f3201 changed the placement stage's inputs): channel 57.1 %; 602 spare cells (R44)
T80C,clock tree,-0.08,,0.09,,,2282602,same command on P80E: the tree of T80B rebuilt with 4 threads (R44)
G80F,global route,-1.38,-71.09,-0.27,0,,2336276,same command on T80C: no overflow with the double-width rule on 163 clock lines; 7.18 m; 0 antenna violations after 293 diodes and 264 jumpers; register clock arrivals 2.573 to 3.717 ns on the routed estimate; worst path bank 8's read_start copy to its read address over a 3.0 mm detour (R44)
G80G,global route,,,,0,,,trial on T80C as G80F with the double-width rule on clock lines of 200 um or more (314): no overflow; 7.96 m; no crossing clock net over 0.4 mm out of its way against 14 in G80F's first route; crossing signal nets 1.97 m against 1.25 m; repairs stopped unfinished; not taken (R44)
D80A,detailed route,,,,0,13,,make route LEVEL=tsf80 ROUTE_THREADS=4 at cff6a7f on G80F: 36273 violations in the first iteration and 13 after 64 (3 Metal5 shorts over Q8 against the macro grid's stripes); 5.70 m; 42 antenna nets; first round of diodes and routing 22 violations and 1 antenna net; second round stopped at 36 violations after 3 h with no route.odb written (R44)
BN3,bench,,,,,,,make bench-ci bench-edges-bad bench-release21 held-64 held-80 timeout-write-64 held-64-bad held-80-bad timeout-write-64-bad at da98b9e (a threshold copy for each vote bank): all pass; the bad copies fail as they must
FC5,function,,,,,,,make function-check-tsf80 at da98b9e: pass; coverage 99.9 / 98.6 %; mutants 93.3 % all / 90.0 % control; survivors 14 16 97 104 (105 set aside by rule and redrawn)
C65,detailed route,-0.76,-11.42,0.08,0,,2013432,make signoff-level LEVEL=tsf at 2f048c2 (threshold copies; ECO slew and scan-input hold steps), stopped during detailed route: placement +0.09 ns / 4.73 m placed / 6.94 m routed estimate / 937 long-wire buffers; tree -0.07 / -0.12 ns; estimate at the tree 27.97 / 7.85 / 2.48 mW (release 2.1's tree 27.42 / 7.62 / 2.33 by the same script); global route -0.76 ns (bank 6's read_start copy; link3_valid) with 7.36 m (R45)
RP1,ECO trial,,,,,,,repair_timing -recover_power 100 -setup_margin 0.3 on C64's third-round database: 1142 cells resized for 1450 um2 of design area; not taken (R45)
P64G,placement,0.13,0,-0.44,0,,1859862,trial at 2f048c2: make place LEVEL=tsf PLACE_DENSITY=0.70 (0.60 before): 3.63 m placed / 5.40 m routed estimate / 363 long-wire buffers; channel 64.4 % full; banks 5 and 7 wholly in the channel; taken as C66's placement (R45)
C66,sign-off,0.234,0,0.080,0,0,1974199,make signoff-level LEVEL=tsf at 89fec41 from P64G's placement: tree 0.00 / 0 / global route -0.33 / -2.48 (5.89 m) / route 0.00 / ECO extracted -0.06 +0.11 +0.22 / final +0.23 ns; clock 2.889 / 0.589 (slow) 1.894 / 0.394 (typical) 1.315 / 0.274 ns (fast); power 2.5006 / 7.6835 / 27.1123 mW (9.2 % / 28.3 %); scan shift 1247 shifts in 8 chains and four-state pass; unit bands 3 fail (distance 83.1 % queue banks 90.0 % window sequencer 59.3 %); sign-off failed only on the four pending rows left by C64 (R45)
SO23,sign-off,0.234,0,0.080,0,0,1974199,signoff run signoff/tsf.toml --record on C66's database with C64's four rows of tb/pending removed: SIGNOFF PASS (29 checks); power_mw 28.609; cell area 973984 um2; IR 0.240 %; clock slew 85.2 ps; 4.67 m (R45)
HP2,power,,,,,,,tests/eco/held_power.sh on C66's final netlist and SPEF: held-valid run 28.1668 mW of standard cells (release 2.1: 28.4973); link gates' branches 2.0518 mW (7.3 %) (R45)
DX8,extra DRC,,,,,0,,signoff run signoff/tsf_extra_drc.toml --only drc -D flow=build/tsf on C66's final GDS: 862 rules and no marker in 5348 s (R45)
CI21,CI,,,,,,,.ci/run on a clean clone of 2da1d84 with an empty environment and home: failed; tsf80's floorplan check found one of 44 spare flops sized up by the placement's repair
CI22,CI,,,,,,,.ci/run on a clean clone of e5df877 (spare flops dont_touch through the placement's repairs): failed; the repair stopped on RSZ-3006 at both levels, on nets that a spare flop loads
CI23,CI,,,,,,,.ci/run on a clean clone of b918f4f with an empty environment and home: pass in 860 s (ci-flow-all 656 s); the placement set one spare flop of tsf80 back to sg13g2_sdfrbpq_1 and none of tsf
CI24,CI,,,,,,,.ci/run on a clean clone of 122cd52 with an empty environment and home: pass in 824 s (ci-flow-all 599 s); make ci now also runs timeout-write-80-bad and the bench's bad cases at 48 and 80 wires (bench-48-bad and bench-80-bad), and each fails its bad input as it must
A0,global route,-0.33,-2.48,0.10,0,,1968020,trial: grt.tcl of d225d6d on C67's tree (no diodes at the SRAM pins): 5.89 m; equal to C66's global route figures (R46)
A1,global route,-0.87,-5.49,0.09,0,,1972666,trial: 536 diodes at the SRAM pins placed ahead of the first global route on C67's tree: 35 more slew and 22 more capacitance violations for the repairs; worst path in the queue crossbar; not taken (R46)
C67,ECO round 1,0.01,,0.04,0,0,1970937,make final LEVEL=tsf from an empty build folder with 21e909c's content: placement +0.13 (3.63 m) / tree 0.00 / global route -0.09 ns TNS -0.67 with 538 diodes at the SRAM pins / detailed route 0 violations and 1 antenna net with 767 diodes / +0.01 ns extracted before ECO round 1; stopped in ECO round 1 to add the input ports' diodes (R46)
AS1,strict antenna,,,,,,,flow/scripts/antenna_strict.py on C67's routed database written as DEF and merged by merge_gds.py: 28 markers on 5 gates (four link data isolation gates at 221.0 to 247.0 on TopMetal1 and one buffer at 222.5 on Metal2); none at an SRAM pin (R46)
AB1,strict antenna,,,,,,,make antenna-strict-bad at 21e909c: bare and late fail with a Metal4 marker at 502.4 and guarded passes; klayout with the kit's own antenna.drc on the same cases gives late no marker and bare four (R46)
CI26,CI,,,,,,,.ci/run on a clean clone of 21e909c with an empty environment and home: pass in 1771 s beside C67's detailed route; make ci runs antenna-strict-bad
C67b,ECO round 3,0.12,,0.08,0,0,,make final LEVEL=tsf at fd55956's content from C67's routed database: ECO round 1 added 16 diodes at SRAM pins and 165 beside the 168 gates of input ports (457 cells, 838 nets rerouted), detailed route 0 violations and 0 antenna nets; -0.09 ns / hold +0.06 ns extracted before round 2; 10 pins with their diode beyond reach (up to 129.7 um from an input); round 2 45 cells / 266 nets, round 3 11 cells / 174 nets, each routed with 0 violations and 0 antenna nets; +0.12 ns / hold +0.08 ns extracted before round 3; in the clock round when recorded (R46)
AE1,antenna ECO trial,,,,,,,flow/scripts/antenna_eco.tcl (ANTENNA_ECO_INPUT a copy of C67's route.odb; ANTENNA_MARKERS AS1's summary.txt; ROUTE_THREADS=4) at fd55956's content: 28 markers at 10 gate positions on 5 cells; 9 diodes added, one on each input of the five; 166 nets rerouted (158 of them the ruled clock lines); detailed route 0 violations and 0 antenna nets by check_antennas (R46)
AS2,strict antenna,,,,,,,flow/scripts/antenna_strict.py (6 threads) on AE1's database written as DEF and merged by merge_gds.py: 0 markers (R46)
CI27,CI,,,,,,,.ci/run on a clean clone of 7a448bd with an empty environment and home: pass in 1562 s beside C67b's ECO rounds
