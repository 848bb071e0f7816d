.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==========================================================================

==========================
Gully-TSF Design Review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case worked
through the plan, with the fix that the specification now carries and the
testbench run or flow run that covers it. Runs are named by their
``+test`` argument.

=== ===================================================== ======== ===================================================== ==========================
ID  Failing case                                          Severity Fix                                                   Covered by
=== ===================================================== ======== ===================================================== ==========================
DR1 Clusters of one wire arrive on two links and bank     high     Link k carries only layer k's wires, each wire's      ``hazards``
    arbitration writes them out of time order, so the              clusters in time order. Wrong-link words are dropped
    merge takes later clusters as the earliest.                    and counted. The crossbar keeps each link's order.
DR2 A next-window cluster follows a link's EOW and joins  high     A link holds ready low from its own EOW until close.  ``hazards``,
    the closing window. A second close during a long               One closed window in flight. A timeout from the first ``backpressure``
    merge overwrites the window-end pointers. A missing            EOW forces the close and counts a link error.
    EOW never closes the window.
DR3 Back-to-back windows vote one bin a cycle apart, and  high     Votes carry their window's tag and forwarding         ``hazards``
    forwarding by bin alone carries a count into the               matches bin and tag. The next window's first pair
    next window. Sweep writes collide with new votes.              waits for the sweep and the hand-off.
DR4 Vote macros power up random, and after a core reset   high     All vote words are written to zero after every core   ``reset_core``,
    alone a stale word can match the tag again within a            reset, four banks in parallel, before any link is     gate-level runs
    few voting windows.                                            ready.
DR5 The latency budget of 19 plus conflicts had no        high     One hit pair is one cluster on each of two adjacent   ``latency``,
    margin, and T_1 and the threshold of the figures               wires. The budget is 18 fixed cycles plus conflicts,  ``workload``
    were undefined.                                                worst case 21, at threshold 1.
DR6 A wire full at close loses the next window's          medium   At close each wire keeps its first two entries and    ``hazards``
    earliest clusters as queue-full while the merge                releases the rest.
    is still running.
DR7 A table reload spans a window, a threshold write in   medium   Shadow registers are copied to the live set at the    ``settings``,
    mid-window judges bins with two values, and a core             first window open after a commit. After a core reset  ``reset_core``
    reset alone resets the tables unseen by the host.              the links wait for the run bit.
DR8 At 72 or 80 wires a row of five queue macros does     medium   ``WIRES`` leaves 64 only if the first synthesis is    first synthesis record,
    not fit the 4:1 outline.                                       farther from the planned size than one step. The      floorplan check
                                                                   floorplan script stops when a row does not fit.
DR9 The queue channel is too narrow for its registers,    medium   Channel raised to 263 um at no more than 60 %         placement record,
    ties and hold cells, and the macros' input hold was            density. Hold figures corrected and hold cells        hold after the tree
    understated.                                                   counted in the area.
R1  A committed threshold becomes live at the next        high     Each window carries the threshold that was live at    ``settings``
    window open while the closing window is still being            its open down to its candidate list.
    voted, so that window is judged with the new value.
R2  The first window after a core reset opens at reset,   high     The first window opens when the run bit is set, and   ``settings``
    before the host has committed its settings, so it is           settings committed before that are copied then.
    converted with the reset table.
R3  An EOW word carries no window identity, so a lost or  high     Not fixed yet. The case is listed as open.            none yet
    late EOW makes every later window combine clusters
    of two real windows without a link error.
=== ===================================================== ======== ===================================================== ==========================
