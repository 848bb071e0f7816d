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
