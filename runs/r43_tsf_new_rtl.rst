.. ==========================================================================
.. r43_tsf_new_rtl.rst
.. First whole run of tsf from the new RTL
.. ==========================================================================

R43: tsf from the new RTL, first whole run
==========================================

Run C64 is ``make signoff-level LEVEL=tsf`` at commit 21130cd, in a build
folder that held that commit's synthesis, floorplan and placement, with
the flow's fixed thread counts. It took ``tsf`` from the new RTL through
the tree, routing, the four ECO rounds, the final stage, the views, the
project's own scripts and ``signoff run signoff/tsf.toml --record``. It
is a first whole run, not a sign-off: the setup slack and the full-load
power miss the targets of release 2.1.

Timing through the flow
-----------------------

========================== ================ ================ ==================================
Stage                      WNS / TNS (ns)   Release 2.0      Worst path
========================== ================ ================ ==================================
Placement                  -0.14 / -0.14    +0.13 / 0        vote bank 3 to ``candidate_count[63]``
Tree                       -0.09 / -0.31    +0.01 / 0        ``link3_valid`` to link 3's converter
Global route               -0.62 / -5.22    -0.05 / -0.19    crossbar to bank 6's write address
ECO round 1, extracted     -0.39            -0.18            ``candidate_count[54]``
ECO round 2, extracted     -0.28            +0.21            ``candidate_count[54]``
ECO round 3, extracted     -0.31            +0.20            the repair stopped on RSZ-0074
Final                      -0.22 / -0.95    +0.27 / 0        vote bank 0 to ``candidate_count[54]``
========================== ================ ================ ==================================

Release 2.0's column is CK19 on release 2.0's RTL. Hold ends at +0.07 ns.
The link gate's clock-gating check no longer appears among the worst
paths after the tree.

Two placement effects set the misses. At global routing bank 6's
logic stood north of row B while its anchored write address registers
stood south of it, so the last net of the path crossed the macro on a
3.1 mm route (R42). At the final stage the worst paths run from
``threshold_minus_one`` of vote bank 0 at x = 2,038 um to candidate
registers at x = 3,362 to 3,501 um, east of the vote row, where the
centre band holds few cells. Global placement spreads the candidate
list into that empty end of the band, as it spreads the queue banks
into the band's ends north of row B.

Power
-----

Standard-cell power at the typical corner in mW (``make power-report``).

=================== ========= ============ ========
Workload            C64       Release 2.1  Limit
=================== ========= ============ ========
Idle                2.7106    2.2561       3.10
Quarter occupancy   8.2046    7.5001       8.60
Full load           28.7723   27.1527      28.65
=================== ========= ============ ========

The ratios are 9.4 % and 28.5 %, the SRAM enables are low in every idle
cycle, and the root gates' test enables stay low. Against release 2.1's
breakdown the vote region's tree draws 0.84 mW more at full load (591
clock cells against 377), the lanes' 0.23 mW more, and the ungated
branch's taps, nodes, repeaters and tap groups 0.42 mW more at full load
and 0.41 mW more when idle. Both follow from the spread placement above.

Other results
-------------

================================= ==========================================================
Check                             C64
================================= ==========================================================
Clock at slow, typical, fast      2.815 / 0.545, 1.850 / 0.355, 1.285 / 0.242 ns, met
Scan shift                        pass, 1,242 shifts, 8 chains; the cut chain and the
                                  dropped spare flop fail as they must
Four-state run                    pass; the copy without ``cfg_ack``'s reset fails
Unit bands                        4 of 12 fail: distance 68.5 %, queue banks 76.6 %,
                                  merge 89.7 %, window sequencer 59.3 %
Detailed route                    0 violations, 0 antenna violations
================================= ==========================================================

Sign-off
--------

``signoff run signoff/tsf.toml --record`` on C64's final database gives
SIGNOFF FAIL with 26 checks passed, DRC, LVS, IR drop, equivalence, the
RTL check and gate-level simulation among them. Its figures replace
release 2.0's rows of ``tsf`` in ``runs/signoff.csv``; the rows of
``tsf-eco`` are release 2.1's.

============ =================================================================
Check        Failed items
============ =================================================================
slack        setup at slow in func, -0.219 ns, 8 of 14,601 endpoints, 0.948 ns
             in all
electrical   slew at slow in func and in shift, 9 pins over 0.7 ns, worst
             0.766 ns at ``_49782_/A``
goals        ``power_mw`` 30.313 against 30.16, cell area 1,029,716 um2 against
             1,007,900
============ =================================================================

Hold is +0.043 ns at fast in shift and +0.068 ns at fast in func, so the
+0.05 ns target is missed in shift although sign-off's hold check passes.
IR drop is 0.241 % (2.89 mV), clock slew 88.4 ps and the wire 6.06 m.
These items stand in ``tb/pending`` with their figures. The kit's extra
DRC and the held-valid power were not run on C64.

Next
----

The candidate list and the queue banks at the ends of row B need to stay
where their neighbours are, and the centre band's empty ends are the
place to look first: a placement that keeps the candidate list beside
the vote row, and the banks of row B's ends in the channel, should answer
setup, slew, power and area together. Raising the placement density to
0.70 did not keep banks 8 and 9 of ``tsf80`` in the channel (P80D), and
with the band's ends blocked during global placement the placer diverged
(P64E).
