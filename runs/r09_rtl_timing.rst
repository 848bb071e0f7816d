.. ==========================================================================
.. r09_rtl_timing.rst
.. RTL timing fixes and placed timing closure
.. ==========================================================================

R09: RTL timing fixes and placed timing
=======================================

Run P5 (R04) missed the placed goal of -0.36 ns by 2.1 ns. Its worst paths
crossed the 3.5 mm strip up to three times in one cycle: the queue write
crossbar arbitrated on the converters' combinational outputs and returned
the grant in the same cycle, and the merge unit searched a 96-bit pair map
from a register of the window sequencer through about 30 gates.

Three rounds of RTL changes followed, each checked by the full testbench
(all runs pass, latency 21 cycles, pair rate 99.98 %) and by placement:

1. P6: each queue bank arbitrates on its own copy of the requests, loaded
   from the converters' first stage, so only the grant and the distance
   cross the strip. The merge unit searches the registered pair map in two
   levels (six groups of 16).
2. P7: the merge unit computes its ready flags a cycle early into
   registers and clears its heads at release. Each queue bank registers its
   busy flag. The candidate list copies the banks' entries into local
   registers before the local-maximum pass, and the tangent lane drops a
   pass-through stage, so the latency stays at 18 + C cycles.
3. P8: the RTL of P7 (commit a8e9c47) with a setup repair added to the
   placement stage (``repair_timing -setup -setup_margin 0.1``, 7 s).

The figures at the slow corner (scan flops, clock gates, 5 % derates,
0.2 ns uncertainty, ideal clocks, placement parasitics) are listed below.

.. list-table:: Placed timing by run
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - P5
     - -2.44
     - -728.7
     - about 700
   * - P6
     - -0.85
     - -137.9
     - about 360
   * - P7
     - -0.71
     - -19.7
     - 50
   * - P8
     - +0.12
     - 0.0
     - 0

In P7 every remaining path started at the arbiter state of queue bank 7 and
ran through the grant to the link ingress stall (-0.71 ns), the macro write
data (-0.37 ns) and the bank's busy flag (-0.16 ns). The repair sized and
buffered these 50 endpoints. The worst path of P8 runs from a vote tag to
the copy of a candidate count:

.. code-block:: text

   Startpoint: g_vote[2].u_vote_bank.vote_tag[0]_reg
   Endpoint: candidate_count[42]_reg
                                     6.47   data arrival time
                            -0.36    6.58   library setup time
                                    -6.47   data arrival time
                                     0.12   slack (MET)

The global route estimate of P8 has no overflow (Metal2 to TopMetal1, total
usage 31.9 %). Utilization is 59 % of the planning outline with cells and
macros, against the 52 % at which the outline is set at RTL freeze.

Not checked in these runs: hold (-0.54 ns with ideal clocks, the macros'
input hold, repaired after the tree), shift-mode setup, and the paths of the
clock tree. Placement of the same RTL repeats exactly at 4 threads, but
small RTL changes moved these paths by up to 0.4 ns between runs.

A fourth change (run P9) put a bypass skid register at each converter's
output and kept the table segment one-hot, which took the crossbar grant
off the ingress stall chain. It placed at +0.12 ns with the same repair and
passed every bench run, but its mutant check fell to 25 of 30: a stuck high
bit of the one-hot slope select in one converter survived, because the
bench's table writes keep every slope below 64. The change was reverted,
and the RTL of P8 stands until the bench reaches the high slope bits.
