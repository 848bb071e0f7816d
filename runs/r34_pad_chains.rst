.. ==========================================================================
.. r34_pad_chains.rst
.. Light pad chains, double-width clock lines through the ECO, runs CK13 and CK14
.. ==========================================================================

R34: light pad chains, double-width clock lines, CK13 and CK14
==============================================================

Where the idle power went
-------------------------

CK12r missed the idle budget by 0.03 points (15.03 %, R33). Its idle
activity was read back per cell on the final netlist and extraction
(the power report's own timer session with a per-cell listing added; the
listing is not part of the flow). Of the ungated branch's 2.602 mW:

* 175 of its 1,450 registers draw over 0.2 uW in the idle run; the
  others sit behind leaf gates that stay shut;
* the clock cells that toggle are the distribution of the ungated parts
  (part buffers, nodes, repeaters, taps and tap groups, about 1.2 mW),
  and the delay pads that balance the ungated parts and the port-enabled
  gates against the gated ones: 53 ``sg13g2_buf_8`` and two
  ``sg13g2_buf_16`` in chains of up to ten at the root, about 0.78 mW;
* outside the clock network ("logic", 1.52 mW), the largest consumers
  are the buffers and repeaters on the link data inputs: the bench drives
  random words on a link's data while its valid is low, and these wires
  toggle in about half of the cycles. How much of the 1.52 mW they make
  up was not summed.

Only the first pad of a chain drives its part or gate; every later pad
drives the next pad beside it. Eight unplaced stages of each buffer,
from an ``sg13g2_buf_16`` into an ``sg13g2_buf_16`` (OpenSTA, Liberty
only):

.. list-table:: Eight pad stages
   :header-rows: 1

   * - Stages
     - Delay at slow
     - Delay at typical
     - Power at typical, 140 MHz
   * - 8 x ``sg13g2_buf_8``
     - 0.751 ns
     - 0.473 ns
     - 0.097 mW
   * - 7 x ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 0.789 ns
     - 0.496 ns
     - 0.031 mW
   * - 7 x ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 0.746 ns
     - 0.471 ns
     - 0.023 mW
   * - 2 x ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_4``
     - 1.268 ns
     - 0.802 ns
     - 0.021 mW

The delay cells were left out: the power report, the clock report and the
tree scripts walk the clock network through buffers, inverters and clock
gates only.

Trials on CK12's placement
--------------------------

Each trial ran the tree stage on a copy of CK12's placement database
(equal byte for byte to CK13's and CK14's) and ``make clock-report`` on
its database (an estimate, on the clock wire model). T13 to T15 ran on
working versions that the history does not keep; commit e8506aa holds
the change of T14 and T15 with the pad order of T16, and cc4d40f the fix
of T15.

.. list-table:: Tree-stage trials
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - CK12
     - 51f6e91
     - chains of ``sg13g2_buf_8``
     - 79 branch pads in 10 rounds; estimate 2.890 / 0.354 ns at slow;
       power estimate 14.4 % idle, 32.4 % quarter
   * - T13
     - (not kept)
     - later pads ``sg13g2_buf_1``
     - placed stages took 0.10 to 0.19 ns against the 0.12 ns step;
       branches overshot, 153 leaf drivers were made stronger, and the
       stage's placement check failed (DPL-0033)
   * - T14
     - (not kept)
     - later pads ``sg13g2_buf_2``
     - 24 leaf drivers made stronger; DPL-0033: the upsized drivers are
       FIRM group buffers that grew in place over their neighbours
   * - T15
     - (not kept)
     - upsized leaf drivers PLACED
     - stage completes; estimate 3.141 / 0.610 ns: ``insert_buffer`` on a
       net without load pins puts the new buffer in front of the loads,
       so the ``sg13g2_buf_2`` drove the parts
   * - T16
     - cc4d40f
     - later pads inserted ahead of the first
     - estimate 2.980 / 0.447 ns; the ungated parts end 0.09 ns late,
       since unplaced pads read faster than placed ones
   * - T17
     - 65c8ce7
     - each round of pads legalized before it is measured
     - 74 branch pads in 9 rounds, no leaf driver upsized; estimate
       2.884 / 0.352 ns at slow, 1.955 / 0.249 typical, 1.407 / 0.183
       fast; power estimate 13.1 % idle, 31.4 % quarter

T17's power estimate (``make power-estimate`` on its tree database) gives
3.755 mW idle against 28.71 mW at full load; CK12's tree gave 4.185
against 29.16 mW. CK12's estimate read 0.6 points under its routed
figure (14.4 % against 15.03 %).

Clean runs
----------

Two clean checkouts ran ``make signoff`` side by side with empty build
folders, eight threads each: CK13 of commit 65c8ce7 (the pad chains) and
CK14 of commit c9ab8d4 (the same with the double-width rule on clock
lines whose pins span 400 um or more, rerouted whole in every ECO round).
Both wrote the same placement as CK12, and the same tree database as T17.

.. list-table:: CK13 and CK14
   :header-rows: 1

   * - Figure
     - CK12r (R33)
     - CK13
     - CK14
   * - Clock lines at double width
     - none
     - none
     - 168
   * - Routed clock at slow, before the ECO
     - 2.994 / 0.523 ns
     - 2.824 / 0.519 ns
     - 2.689 / 0.429 ns
   * - Clock report at slow, final
     - 3.051 / 0.585 ns, missed
     - 2.824 / 0.519 ns, met
     - 2.704 / 0.453 ns, met
   * - Clock report at typical, final
     - 2.032 / 0.393 ns
     - 1.862 / 0.341 ns
     - 1.774 / 0.302 ns
   * - Clock report at fast, final
     - 1.428 / 0.279 ns
     - 1.298 / 0.239 ns
     - 1.231 / 0.205 ns
   * - ECO setup before rounds 1, 2, 3, 4
     - -0.18, +0.06, +0.19 ns
     - -0.27, +0.01, +0.10, +0.12 ns
     - -0.13, +0.17, +0.22, +0.21 ns
   * - Setup, func at slow (sign-off)
     - +0.275 ns
     - +0.272 ns
     - +0.270 ns
   * - Hold, shift at fast (sign-off, worst)
     - +0.0465 ns
     - +0.0489 ns
     - +0.0504 ns
   * - Hold, func at fast (sign-off)
     - +0.080 ns
     - +0.081 ns
     - +0.080 ns
   * - Clock slew at the register pins, typical
     - 91.9 ps
     - 87.4 ps
     - 88.3 ps
   * - Idle / quarter power (``make power-report``)
     - 15.03 % / 32.9 %
     - 13.8 % / 31.9 %
     - 13.4 % / 31.6 %
   * - Full-load standard-cell power
     - 29.60 mW
     - 29.13 mW
     - 28.61 mW
   * - Ungated branch, idle run
     - 2.602 mW
     - 2.219 mW
     - 2.060 mW
   * - Static drop (sign-off)
     - 0.288 %
     - 0.275 %
     - 0.278 %
   * - Sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks

Both runs' scan shift (8 chains, 1,243 shifts) and four-state reset
simulations pass and fail their broken inputs; ``make check-regions``
gives the same 8 of 12 units as CK12r on the same placement, so ``make
signoff`` ends with status 2 after the sign-off's verdict in both.

In CK14 every ECO round rerouted the ruled lines from their guides (166 in
the first round, 168 in the others) and each round's detailed route and
antenna check ended with no violation. The second and third rounds left
one design rule repair and one setup repair out on RSZ-0074, as the flow
logs; the clock round skewed seven registers and split one net for
capacitance. CK13's third round left one design rule repair out the same
way.

The pad chains took the ungated branch from 2.602 to 2.219 mW in the
idle run (CK13), and the wider lines, with less wire delay to make up
for, to 2.060 mW (CK14). The clock at slow came out 0.17 ns earlier in
CK13 than in CK12 before the ECO, on every group of registers alike; the
cause was not traced. CK14's insertion at slow is 0.004 ns over the
2.70 ns of the specification's budget (section 16.2) and meets the
3.0 ns target; its skew meets the 0.5 ns budget.

The tree-stage estimate (T17, 2.884 ns at slow) reads 0.18 ns above
CK14's extraction, over the 0.15 ns aimed at, since the clock wire model
is fitted to lines of single width; against CK13, which has no rule, it
reads 0.06 ns above.

Release 1.1
-----------

CK14 is release 1.1. At commit ad43647, which adds its sign-off record
and removes the ``clock_tree`` and ``idle_power`` rows:

* SO17, ``signoff run signoff/tsf.toml --release --out
  build/signoff-release`` on CK14's database: **SIGNOFF PASS** with 30
  checks; its record of 19 figures compared equal to
  ``runs/signoff.csv``. Its routing check notes that the nets with the
  double-width rule were held to the LEF's spacing, not to the rule's;
  the kit's deck passes them. The excerpt is ``runs/signoff_so17.txt``.
* H7, ``make handoff handoff-check``: every view read back; the views
  timed the final netlist at +0.35 / +0.08 ns (setup / hold) in ``func``
  and +2.07 / +0.05 ns in ``shift``. The Liberty views carry ``clk`` from
  1.831 to 2.520 ns at slow, 1.216 to 1.657 ns at typical and 0.859 to
  1.153 ns at fast (integration notes, section 4.2).

The excerpts of CK14 are ``runs/signoff_ck14.txt`` and
``runs/power_ck14.txt``, and ``runs/tsf_layout.png`` is drawn from its
final database.
