.. ==========================================================================
.. r38_release_2_1.rst
.. Release 2.1: link gate ECO from spare cells, trials X1 to X6
.. ==========================================================================

R38: release 2.1, the metal-only link gate ECO
==============================================

The change
----------

Each link gate of release 2.0 opened on ``link{k}_valid`` alone, so a
sender that held valid against a low ready kept the gate running (design
review, W9). Release 2.1 opens it on valid with ready, or on the wake
terms that it had before (specification, section 14). The RTL change is
``eco/link_gate_accept.patch``. In layout it is a metal-only ECO on
release 2.0's final database (``eco/scripts/link_gate_eco.tcl``). For each
link a spare NAND2 and a spare inverter beside the OR cell form the
accepted word, and a spare buffer beside the ready register drives the
1.1 to 1.3 mm to the NAND. No cell is added, moved or removed.

The review before layout (design review, section 5) found that link 3's
OR cell takes valid on its input B (L1), that the ready registers stand
over 1 mm from the gates (L2), and that the change saves nothing while a
held link's EOW word waits in its converter (L5). The stage traces the
valid input through buffers, and the buffer answers L2.

Trials
------

All trials ran the stage on release 2.0's final database (CK19's build)
with 8 threads.

X1 destroyed and rerouted the 26 changed nets. The detailed router
started from 390 violations, ended with none, and rerouted all 158 clock
lines of the double-width rule on the way, although none had changed.
One of them then broke the antenna ratio::

    Net: clk_node_net30253
      Pin:   clk_tap30255/A (sg13g2_buf_16)
        Layer: Metal5
          Cumulative area ratio:  216.36
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

A jumper round left it, because the net's wire was kept and the router
did not follow the new guide. The antenna loop now destroys the wire of
each violating net before it routes again.

X2 lifted the rule from the clock lines for the route. The router left
their geometry alone but wrote their segments back without the rule, so
sign-off's ``frozen`` check read 194 nets rerouted. X3 put release 2.0's
wires back after the route, which left the clock lines equal to release
2.0's in the DEF and 36 nets changed. Sign-off then failed routing and
DRC on the same 20 places::

    fail rules/Metal_Spacing/Metal5: 20 ... clk_node_net30288 and net32662 at 1598.617 324.080 um
    fail rule/M5.e: 21 of 'Min. space of Metal5 lines if, at least one line is
         wider than 0.195 um and the parallel run is more than 1.0 um is 0.24 um'

Without the rule the router had taken the lines at single width, and it
ran link 0's valid branch 0.21 um from the edge of a 0.2 um line that is
0.4 um wide. The rest of X3's sign-off passed, ``equiv``, ``frozen`` and
``slack`` among them (setup +0.199 ns, hold +0.0745 ns).

X4 kept the rule on the lines and set its spacing on each layer to the
LEF's for the route (0.21 um in place of 0.24 um on Metal4 and Metal5).
The router started from 204 violations and ended with none, with no
antenna violation, and rerouted 59 of the 158 lines. X5, the same stage
as committed at 9f062f9, gave the same route, and its sign-off failed the
same 20 Metal5 spacings as X3's, between the kept lines and the new or
moved nets::

    Metal Spacing/Metal5: clk_node_net30288 and net32662 at 1598.617 324.080 um
    Metal Spacing/Metal5: clk_repeat_net31573 and g_link[0].link_ready_far at 1243.200 293.000 um
    Metal Spacing/Metal5: clk_repeat_net31657 and net33896 at 1138.298 266.540 um

The router had read the kept lines at single width whatever their rule
said, which X1's wholesale reroute of the lines had hidden. Release 2.0's
own ECO rounds route the lines whole again from their guides in every
round for the same kind of reason (R32). X6 does the same: the wires of
the 158 lines are destroyed with those of the changed nets and routed
from their guides, and an antenna violation is mended by a jumper on the
violating net, whose wire is destroyed so that the router follows the
new guide.

X6 destroyed the wires of the 158 lines with those of the changed nets
and routed them from their guides. The router ended with no violation
and no antenna violation, and 42 of the lines came out different in the
DEF. Sign-off of routing, DRC, LVS, antenna, frozen, slack, clocks and
electrical then passed on X6. Rebuilt in ``build/eco`` at 09d2aa9, whose
script differs from 87b1d0a's in comments only, the stage wrote a
database byte for byte equal to X6's.

Sign-off of the ECO
-------------------

SE1 ran the whole ``signoff run signoff/tsf_eco.toml --record`` on X6's
database::

    PASS  frozen       9 of 9 items passed, 232 s
    PASS  routing      6 of 6 items passed, 365 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS tsf-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures against release 2.0 (CK19) are listed below.

==================== ============ ============
Figure               Release 2.0  Release 2.1
==================== ============ ============
setup, func, slow    +0.273 ns    +0.195 ns
hold, fast           +0.081 ns    +0.080 ns
clock slew           84.2 ps      84.2 ps
power_mw             28.667       28.668
IR drop              0.219 %      0.218 %
cells added/moved    (start)      0 / 0
nets rerouted        (start)      59
==================== ============ ============

The worst setup path is now the clock-gating check of link 3's gate from
``link3_valid``, through the spare NAND and inverter and the OR cell, in
sign-off's report of SE1 at slow::

    3.6000    6.0104 v input external delay
    0.1198    6.1302 v link3_valid (in)
    0.1573    7.1249 v max_cap32660/X (sg13g2_buf_16)
    0.1140    7.2390 ^ spare_channel_186_nand2/Y (sg13g2_nand2_2)
    0.0896    7.3286 v spare_channel_184_inv/Y (sg13g2_inv_2)
    0.1779    7.5065 v g_link[3].u_link_enable/X (sg13g2_or2_1)
              7.7015   data required time
              0.1947   slack (MET)

The two spares take 0.16 ns of release 2.0's 0.353 ns at this gate,
as the review estimated (L3). The
release run SO22 (``--release``) passed with 31 checks and the record
compared equal. ``make eco-scripts`` passed: the clock report at every
corner (2.768 / 0.572, 1.813 / 0.385, 1.258 / 0.268 ns, as release 2.0),
scan shift with the cut chain and the left-out spare flop failing, the
four-state run, the power report with the comparison failing on a raised
report, the layer comparison (Metal1 to Metal5 and Via1 to Via4 differ,
no base layer) with the Activ copy failing, the held-valid test passing
on the ECO's netlist and failing on release 2.0's.

The held-valid run's power (``make held-power``) fell from 29.0604 to
28.4973 mW of standard cells, 0.5184 mW of it in the link gates' branches
(2.6307 to 2.1123 mW). The three locked workloads moved by -0.0008,
-0.0003 and +0.0015 mW.

DX7 ran the kit's extra DRC rules (``make eco-extra-drc``) on X6's GDS:
862 rules and no marker, in 88 minutes. H10 built the hand-off views of
X6's database and read every one back (timing +0.30 / +0.08 ns in func,
+2.16 / +0.08 ns in shift), and the damaged views failed.

The clean run
-------------

CK22 ran ``make signoff`` of commit 87b1d0a on a clean clone with an
empty build folder in 160 minutes. It rebuilt release 2.0, whose final
database and DEF equal CK19's byte for byte, ran release 2.0's scripts
and sign-off, and then the ECO, its scripts and its sign-off::

    SIGNOFF PASS tsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    Metal-only ECO: 12 spares used, 0 cells added, 26 nets changed, 158 clock lines routed again
    Masks that differ: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    PASS held-valid test on build/eco/final.v
    SIGNOFF PASS tsf-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's database, DEF and netlist equal X6's byte for byte, and
``strmcmp`` finds the GDS equal, so SO22, H10, DX7 and HP1, made on X6's
database, hold for CK22's. The record that CK22 wrote equals SE1's. Its
own scripts passed but ``make check-regions`` (row ``unit_regions``), so
``make signoff`` ended with status 2 after the verdicts.

What was not run: a timing view or an IR map of the ECO at 1.25 times
full load (scaled, as for release 2.0), and the held-valid test on more
than one seed of windows on the netlists.
