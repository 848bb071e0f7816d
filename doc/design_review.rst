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
R3  An EOW word carries no window identity, so a lost or  high     EOW words carry the window number in bits 7:0. A late ``links``
    late EOW makes every later window combine clusters             EOW discards its link's clusters of the open window.
    of two real windows without a link error.                      An EOW numbered ahead ends the open window for its
                                                                   link and stands for the link's EOW of the windows
                                                                   that it passed. Both count a link error.
=== ===================================================== ======== ===================================================== ==========================


2. Review of the changes after the freeze
=========================================

The window number in the EOW word and the restructured clock gating were
reviewed after they were made, by a reviewer who had no part in them and
had only the requirements and the changed sections of the specification.
The findings are listed below with their fix or the reason for none.

=== ===================================================== ======== ===================================================== ==========================
ID  Failing case                                          Severity Fix or reason                                         Covered by
=== ===================================================== ======== ===================================================== ==========================
W1  A late EOW is judged while the link's last cluster is high     The late EOW travels through its converter behind the ``links`` (late case); the
    still in its converter, so a discard applied at once           link's clusters, and the discard is applied when it   case with the cluster
    misses that cluster, which then votes in the next              reaches the crossbar, after the last of them is       stalled by another link is
    window.                                                        written.                                              not tested
W2  A late EOW offered in the cycle of a timeout can be   high     The word is judged against the window that is open    ``links`` (timeout case):
    judged against the closing or the next window.                 when it reaches the head of the skid register. A      fails on 14 of 40 seeds,
                                                                   timeout that meets a word still being judged puts the see the note below
                                                                   forced boundary behind it. Open: the timeout starts
                                                                   late, see the note below.
W3  A kept EOW that started the counter of each window it medium   A kept EOW does not start the counter (specification, ``links`` (ahead case, no
    passes would close those windows by the timeout                section 7.3).                                         timeout); the case with a
    before the other links' EOW words arrive.                                                                            short ``TIMEOUT`` is not
                                                                                                                         tested
W4  A core reset alone while the link receiver is at      medium   The link receiver must restart its window count at    not tested: the receiver
    window 200 makes every EOW late until the receiver             every core reset of the block and drop any word that  is outside the block
    wraps, up to 128 windows.                                      it holds (interface, section 2.2; integration notes).
W5  A region enable set from work in the cycle before     medium   No change. The queue and input regions are woken from ``latency``, ``idle``
    could miss the crossbar's first write after idle               the link and converter stages ahead of the crossbar,  followed by ``workload``
    windows.                                                       so the first write is clocked.
W6  A link gate woken by ``link{k}_valid`` 3.6 ns into    medium   The valid pin reaches each link gate through one kit  sign-off ``slack`` on the
    the cycle has little time before the gate's early              cell, and the gate is placed beside the link's        final database
    clock, and a late enable loses a word.                         registers. The path is a clock-gating check in every
                                                                   timing run.
W7  A one-cycle event register behind a gate that closes  medium   No change. Every gate that holds event registers      ``hazards`` (counters read
    after the event stays set and counts in every cycle.           stays enabled while any of them is set.               after single events)
W8  A control gate that passes only on requests could     high     No change. The control gate holds only the run,       ``reset_core``,
    hold a flag that must change after the vote clear, so          commit, threshold, timeout, shadow table and request- ``settings``
    no window opens.                                               done registers, which change only on a request or at
                                                                   a window open. The window opens from the ungated
                                                                   sequencer.
W9  A link gate opens on ``link{k}_valid`` alone, so a    low      Open. It costs power only while a sender holds valid  ``links`` (held case)
    sender that holds valid high while the link is not             against a low ready, which the idle workload does not
    ready keeps the gate running.                                  do.
W10 The 256-cycle vote clear after reset enables the vote low      The idle measurement starts at the first window open  power report, ``idle``
    macros, so an idle run that counts it could fail the           after the clear (specification, section 18).
    98 % rule.
W11 A link that lags by more than one timeout keeps its   low      The specification claims clean windows only after a   ``links`` (lag case)
    clusters of the older window in the next window,               lag of one window (section 7.3).
    since a late EOW discards only the open window's
    clusters.
=== ===================================================== ======== ===================================================== ==========================

The timeout case of W2 offers link 3's late EOW word from three cycles
before to three cycles after the cycle in which the next window's timeout
expires, which section 7.2 of the specification puts ``TIMEOUT + 3``
cycles after the acceptance of that window's first EOW word. It fails on
14 of seeds 1 to 40 (``make bench-timeout``). The timeout counter starts
when the first EOW word leaves its link's skid register, not when it is
accepted, so the window closes as many cycles late as that word waited
behind a stalled converter (one to three cycles in the failing seeds). A
late EOW word offered in those cycles is accepted into the window that
the specification has already closed, and it discards the clusters that
the link sent after the previous forced close. With seed 1, the seed of
the sign-off bench, the first EOW word does not wait, so the ``links`` run
of the sign-off bench passes. The whole ``links`` test fails on 11 of
seeds 1 to 40, each time on this case. The RTL is unchanged and the miss
is open. The held case (W9) and the lag case (W11) pass on seeds 1 to 40.
