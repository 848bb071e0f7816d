.. ==========================================================================
.. r30_flow_timing.rst
.. Flow timing against sign-off's on one routed database
.. ==========================================================================

R30: flow timing as sign-off times
==================================

On CK6's routed database sign-off read setup at -0.095 ns on a path from
``g_queue[7].u_queue_bank.head[37]_reg`` to ``tail[33]_reg``, while the
flow's final timing read +0.141 ns, and the flow read -0.213 ns once it was
given sign-off's slow SPEF. The ECO therefore repaired to a blanket margin
of 0.30 ns. Two inputs differ between the flow and sign-off:

* Sign-off reads the standard-cell Liberty of the flow platform
  (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), the flow read
  the kit's (``libs.ref``, revision 0.1.4). The kit's copy gives 392 of its
  412 input pins a capacitance range with a median spread of 21 %, which
  OpenSTA takes as a late and an early load, and its delay tables of
  a21oi, a22oi, o21ai, nand4, nor4 and the flip-flops differ by at most
  0.23 %. The macros' Liberty is the kit's in both.
* Sign-off's SPEFs are the flow's extraction with the capacitance unit
  set to 1.12 pF at slow and 0.88 pF at fast. The extracted values are
  the same, byte for byte.

Each combination was timed in OpenROAD on CK6's final database, one corner
a session, in sign-off's order (parasitics, then constraints), and
compared with sign-off's facts on every endpoint.

.. list-table:: Slack of the flow minus sign-off's on the 100 worst endpoints
   :header-rows: 1

   * - Liberty, parasitics
     - Setup at slow, mean
     - Setup at slow, largest
     - Hold at fast, mean
     - Hold at fast, largest
   * - kit, nominal (the flow until now)
     - +0.162 ns
     - 0.330 ns
     - -0.016 ns
     - 0.038 ns
   * - kit, scaled
     - -0.139 ns
     - 0.256 ns
     - -0.017 ns
     - 0.037 ns
   * - platform, nominal
     - +0.301 ns
     - 0.424 ns
     - +0.002 ns
     - 0.029 ns
   * - platform, scaled
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns

With the platform's Liberty and the scaled parasitics the flow's slack
equals sign-off's on all 18,626 setup and 18,617 hold endpoints, within
2 fs. The kit's Liberty with its capacitance ranges removed also lands
within 0.3 ps, so the ranges account for the whole library effect. Both
corners in one session, as the ECO and final stages load them, move port
paths by at most 0.6 ps, because the port budgets then take one reference
register for both corners.

The queue path splits as below.

.. list-table:: Path head[37] to tail[33] of queue bank 7 at slow (ns)
   :header-rows: 1

   * - Term
     - Sign-off
     - Kit, nominal
     - Kit, scaled
     - Platform, scaled
   * - Launch clock
     - 2.919
     - 2.861
     - 2.953
     - 2.919
   * - Data path
     - 6.300
     - 6.059
     - 6.388
     - 6.300
   * - Capture clock
     - 2.404
     - 2.304
     - 2.369
     - 2.404
   * - Clock reconvergence credit
     - 0.134
     - 0.172
     - 0.175
     - 0.134
   * - Slack
     - -0.095
     - +0.141
     - -0.213
     - -0.095

The kit's capacitance ranges widen the early and late delays of the shared
clock path, which raises the reconvergence credit by 0.04 ns and moves both
clocks. That is the untraced part of R26's difference.

Fix
---

Every timing step of the flow now reads the platform's Liberty (synthesis
still maps on the kit's, whose cells are the same), and the ECO rounds,
the final timing, the hand-off views and the clock report read each
corner on sign-off's capacitance scale (``write_corner_spefs`` in
``load.tcl``). The ECO's setup margin stays at 0.30 ns, now for the
reroute of each round alone: in run T5 the first round's reroute moved
one path from -0.41 ns to -0.88 ns through a repeater that the repair had
put on a long net. The reroute effect was not measured apart from that.
