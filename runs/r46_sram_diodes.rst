.. ==========================================================================
.. r46_sram_diodes.rst
.. Antenna diodes at the SRAM pins of tsf, and the strict antenna check
.. ==========================================================================

R46: antenna diodes at the SRAM pins
====================================

Sign-off's antenna check and the flow's ``check_antennas`` judge a net by
the technology LEF's rules and see of an SRAM only the antenna values in
its LEF. The merged GDS holds the SRAM's own wiring and gates as well.
Read on the final GDS of commit d225d6d with the kit's antenna deck made
strict (below), one gate broke the rule: the net of
``g_vote[3].u_vote_bank.u_sram.u_sram/B_ADDR[7]`` had a cumulative ratio
of 226 at Metal4, against 200. That GDS was not rebuilt here, so the
figure is not one of this project's runs. This record gives the cause,
the diodes that the flow now places at the SRAM pins, the strict check,
the antenna stage, and runs C67 and C67b, which build ``tsf`` with them
to a final GDS with no strict marker and SIGNOFF PASS (SO24).

Cause
-----

The SRAM's Metal2 from an input pin to its gates is large: the LEF gives
``B_ADDR[7]`` 16.38 um2 of Metal2 over 0.20 um2 of gate, a ratio of 82,
41 % of the limit, before any routed wire. A gate counts as protected
while a layer is etched only if a diode or a driver's diffusion joins it
through the layers below. The kit's deck counts a diode that only a higher
metal joins, and judges the net by the protected ratio, so it passes most
such nets. Where the route to an SRAM pin climbs above Metal4 on its way
from the driver, the SRAM's gates, their own Metal2 and the route's lower
layers near the pin stand alone until the higher metal is etched.

Diodes at the pins
------------------

``flow/scripts/macro_diodes.tcl`` adds an ``sg13g2_antennanp`` beside
each input of a hardened block and beside each gate that a hardened block
drives:

* An input's diode is aimed at a spot 42 um out from the macro edge
  nearest the pin, just past the 40 um halo, and legalized there.
* A gate driven by an SRAM output gets its diode at the gate.
* An input that a tie cell of its own drives, with the tie within reach
  of the pin, gets none: ``sg13g2_tielo`` and ``sg13g2_tiehi`` have 0.30
  and 0.39 um2 of output diffusion on Metal1, beside the pin as a diode
  would be.
* A diode within 120 um of an input pin, or within 40 um of a gate,
  counts as beside it. The rows along the SRAMs' pin edges are full of
  address registers and tie cells: on ``tsf``'s placement, diodes aimed
  42 um from their pins were legalized up to 104 um from them.

The procedure adds only the diodes that are missing, so the global route
stage calls it after its repairs and each ECO round calls it again after
its own, since a repair can buffer a net between a pin and its diode.
Each stage writes the distance from every pin to its nearest diode or own
tie in ``reports/*_macro_diodes.txt``.

The diodes first went in ahead of the global route. On one tree, the
repairs then met 35 more slew and 22 more capacitance violations and the
estimate after them read -0.87 ns (TNS -5.49 ns) on a path in the queue
crossbar that no SRAM net joins, against -0.33 ns (-2.48 ns) without
diodes (trials A1 and A0). Placed after the repairs, the same tree reads
-0.09 ns (-0.67 ns) at the end of the stage (C67).

Strict check
------------

``make antenna-strict`` runs ``flow/scripts/antenna_strict.py`` on the
level's final GDS. It copies the kit's ``antenna.drc`` with three edits:
no net counts as protected as a whole, each layer's ratio sees the diodes
and drivers that the layers so far join, and a piece of net with one adds
nothing at that layer. It stops if any edit fails to apply, so that a
changed kit deck is never run as the lenient one, and fails on any marker
of the cumulative rule, with each marker's gate and ratio in
``summary.txt``. ``make antenna-strict-bad``, part of ``make ci``, builds
three small layouts (``tests/cases/antenna/make_cases.py``): a gate on a
10 x 10 um Metal4 plate with no diode, the same gate with a diode that
only Metal5 joins, and the same gate with its diode on Metal1. The check
fails the first two with a Metal4 marker at a ratio of 502.4 and passes
the third. klayout with the kit's own deck gives the second no marker (AB1).

Both targets are in ``make signoff-level``'s list of own scripts.

C67
---

C67 is ``make final LEVEL=tsf`` from an empty build folder, with the
content of 21e909c in every stage's inputs. It was stopped in its first
ECO round, to take the diodes of the input ports into the ECO rounds
(below), and was then restarted from the routed database with that
change (C67b).

======================= ================== ===================================
Stage                   Figure             Note
======================= ================== ===================================
Placement               +0.13 ns / 0       3.63 m placed, as P64G
Tree                    0.00 ns / 0        hold +0.09 ns
Global route, diodes    538 at the pins    427 inputs on signal nets (24 of
                                           them SRAM clock pins), 144 gates
                                           driven by SRAM outputs; 2,757
                                           inputs on a tie of their own
Global route            -0.09 / -0.67 ns   5.89 m, no overflow; hold +0.10 ns
Detailed route          0 violations       1 antenna net left to the ECO;
                                           767 diodes, 538 of them at the pins
ECO round 1, extracted  +0.01 ns           hold +0.04 ns before the round
======================= ================== ===================================

After the global route's legalization every SRAM input had its own tie
or a diode within 128.6 um, and every gate driven by an SRAM one within
56.9 um. 16 pins (vote bank 3's pins 13 and 14, three address pins of
bank 5 and five buffers on SRAM outputs) had theirs beyond the 120 um and
40 um of reach, and the first ECO round added 16 diodes for them.

Strict check of the routed database
-----------------------------------

C67's routed database, written as DEF and merged with the kit's layouts by
the final stage's ``merge_gds.py``, gives 28 markers of the strict deck on
five gates (AS1, excerpt in ``runs/antenna_strict_as1.txt``). None is an
SRAM's: the SRAM pins are clean.

============================================ =============== ===============
Gate                                         Layer reached   Ratio
============================================ =============== ===============
``g_link[2].u_isolate.g_bit[17]`` (and2_1)    TopMetal1       247.0
``g_link[3].u_isolate.g_bit[27]`` (and2_2)    TopMetal1       236.5
``g_link[3].u_isolate.g_bit[29]`` (and2_2)    TopMetal1       233.6
``g_link[1].u_isolate.g_bit[1]`` (and2_1)     TopMetal1       221.0
``place20943`` (buf_2, net ``net20952``)      Metal2          222.5
============================================ =============== ===============

Each marker is counted again at every higher layer and for both of the
cell's gate polygons, hence 28. The four isolation gates are the first
gates of link data inputs. In the block's GDS such a net has no driver,
so a gate on it is unprotected at every layer, and the routes of C67
reached TopMetal1. ``net20952`` is the one net that the detailed route's
own check left over: no diode or driver joins the buffer's input below
Metal3, although the router put three diodes on the net.

The ECO rounds now also place a diode beside each gate that an input
port drives (``flow/scripts/port_diodes.tcl``): on C67's routed database,
176 such gates and 66 diodes added, the other 110 gates having a diode
within 40 um already. In C67b's first ECO round, after the port buffers
of the round had gone in, it found 168 gates and added 165 diodes; the
round added 16 diodes at SRAM pins, routed with 0 violations and 0
antenna nets by ``check_antennas``, and read -0.09 ns (hold +0.06 ns) on
its extraction. Ten pins then had their diode beyond reach, up to
129.7 um from an input. Rounds 2 and 3 added 45 and 11 cells and rerouted
266 and 174 nets, each with 0 violations and 0 antenna nets, and the
extraction before round 3 read +0.12 ns (hold +0.08 ns).

Diodes at the marked gates
--------------------------

``flow/scripts/antenna_eco.tcl`` reads a routed database and the strict
check's ``summary.txt``, finds the standard cell under each marker, and
places a diode beside it on each of its signal inputs, legalized with
every other cell locked, then routes the touched nets again with the ECO
rounds' procedures. It stops on a summary whose marker lines it cannot
read or count, and lists a marker inside an SRAM, since the gate behind
it cannot be told from the marker. Trial AE1 ran its first version on a
copy of C67's routed database with AS1's summary, at four threads: it
found the five cells and added nine diodes, one on each input of the
five, since a marker names a gate and not the input whose poly it is.
It rerouted 166 nets, 158 of them the ruled clock lines that every ECO
route takes whole, with 0 violations and no antenna net left by
``check_antennas``. The strict deck on AE1's database, written and
merged as for AS1, gives no marker (AS2,
``runs/antenna_strict_as2.txt``). Sign-off's electrical check leaves
antenna diodes out of the fanout limit of 8 (``net20952`` had ten loads,
three of them the router's diodes).

C67b to the final stage
-----------------------

C67b's clock round (``eco_clock.tcl``) ended with 0 violations and 0
antenna nets. Its final GDS, built before the antenna stage below
existed, gave no marker of the strict deck (AS3, 25 minutes at eight
threads), but ``signoff run signoff/tsf.toml --only timing`` on its
database failed the electrical check (ST1):
``g_queue[2].u_queue_bank.u_sram.u_sram/A_ADDR[1]`` at 0.6229 ns of slew
at slow against the pin's Liberty limit of 0.5952 ns, in both modes,
with setup +0.022 ns and hold +0.076 ns. A ``sg13g2_buf_2`` about 380 um
away drives the pin's net, whose diode (``macro_diode_100``) the global
route stage placed. The flow's own final report read the pin at 0.62
against 0.60: no ECO round's ``repair_design`` had mended it, and AN1's
did not either (below).

Antenna stage
-------------

``make antenna`` (the antenna stage, between the clock round and the
final stage, whose database it now feeds) writes the clock round's
database as DEF, merges it with the kit's layouts, runs the strict check
on it, extracts it, and runs ``antenna_eco.tcl``. On the extraction the
script adds the marked gates' diodes, sizes up one step the driver of
each SRAM input whose slew is within 10 % of the SRAMs' limit (over
0.536 ns), runs the ECO rounds' design rule repair, adds the SRAM and
port diodes that are missing, and reroutes the touched nets.

* AN1: the marked gates' diodes and the design rule repair, then the
  clock round's setup repair (sizing only) and hold repair, estimated at
  +0.177 ns; 14 cells added or moved and 179 nets rerouted. The final
  stage then read -0.04 ns (hold +0.08 ns), and the SRAM pin still at
  0.62 ns. Not taken.
* AN2 (618b7b7): the diodes, the SRAM input drivers and the design rule
  repair. Three ``buf_2`` became ``buf_4`` (``A_ADDR[0]``, ``[1]`` and
  ``[3]`` of queue bank 2, at 0.579, 0.623 and 0.541 ns), and the repair
  put one buffer in two nets; 11 cells added or moved, 175 nets rerouted
  with 0 violations and 0 antenna nets. The final stage reads +0.02 ns,
  hold +0.08 ns, and no slew, capacitance or fanout violation.

AN1's ``repair_design`` did not mend the SRAM pin, and its setup repair
sized up ``wire10349``, the first gate of ``link3_valid``: rerouted, the
port's net grew from 0.09 to 0.15 pF and the link gate's check lost 0.06
ns against the stage's input. The stage therefore leaves setup and hold
alone (AN2). Both trials ran ``antenna_eco.tcl`` with AS3's summary in
place of the stage's own strict read, since both GDS files come from the
same database. The stage's own commands on that database, run in a
scratch folder (AS5: DEF, merge and strict check), also gave 0 markers.

Sign-off of C67b
----------------

``make signoff-level LEVEL=tsf`` on C67b's final database, built with
618b7b7's content from the antenna stage on, gives **SIGNOFF PASS** with
29 checks passed (SO24, excerpt in ``runs/signoff_so24.txt``). Its own
scripts pass but for ``check-regions`` (three unit bands, listed in
``tb/pending``, as in C66), and ``make antenna-strict`` on its final GDS
gives 0 markers (AS4, ``runs/antenna_strict_as4.txt``, 23 minutes at
eight threads).

===================================== ===================== =================
Figure                                C67b / SO24           C66 / SO23
===================================== ===================== =================
Setup at slow, func (target +0.10 ns) **+0.022 ns, missed** +0.234 ns
Hold, fast                            +0.080 ns             +0.080 ns
Clock insertion / skew, slow          2.887 / 0.586 ns      2.889 / 0.589 ns
Clock slew                            89.9 ps               85.2 ps
Static IR drop                        0.243 % (2.92 mV)     0.240 %
Power idle / quarter / full           2.513 / 7.707 /       2.501 / 7.684 /
                                      27.179 mW             27.112 mW
``power_mw``                          28.677 mW             28.609 mW
Cell area                             978,392 um2           973,984 um2
Wire                                  4.70 m                4.67 m
Diodes                                1,027                 not counted
Strict antenna markers                0 (AS4)               not read
===================================== ===================== =================

The setup miss is on C66's worst path too, ``link3_valid`` to the clock
gating check of link 3's gate: its data path takes 1.70 ns from the port
against C66's 1.49 ns. The port's net carries two diodes more (0.09
against 0.076 pF), and the clock round's capacitance split put a
``cap_split`` buffer (0.19 to 0.24 ns) on the path.

Open
----

* Setup at slow is +0.022 ns against release 2.1's target of +0.10 ns
  (SO24). In trial AN3, a scratch copy of the antenna stage ran the
  clock round's setup repair (sizing only) after its design rule repair,
  with every cell on an input port's net held (585 cells). It sized the
  ``cap_split`` buffer on ``link3_valid``'s path from ``buf_8`` to
  ``buf_16``, and the final stage, run in the scratch folder, read +0.08
  ns, hold +0.08 ns and no slew, capacitance or fanout violation. That is
  still under the target, and neither signed off nor in the flow.
* Ten pins (six of vote bank 3's pins 13, queue bank 5's ``B_ADDR[6]``
  and three gates that SRAM outputs drive) have their diode beyond the
  120 / 40 um reach, up to 129.7 um. Every ECO round and the antenna
  stage add one more diode for each, which lands beyond reach again: in
  C67b's final database such a net has five or six diodes.
* A gate whose diodes the router joins only through a higher metal, as
  on ``net20952``, is not found by ``check_antennas``; the antenna stage
  finds it with the strict check, which takes about 25 minutes a read.
* C67b's antenna stage took AS3's strict read, on the final GDS of the
  same database, in place of its own (AS5 ran those commands apart).
* Release 2.1's GDS has not been read with the strict check.
