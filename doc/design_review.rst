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
W2  A late EOW offered in the cycle of a timeout can be   high     The word is judged against the window that is open    ``links`` (timeout case,
    judged against the closing or the next window.                 when it reaches the head of the skid register. A      stalls built), ``make
                                                                   timeout that meets a word still being judged puts the bench-timeout``: passes on
                                                                   forced boundary behind it. The timeout counter starts seeds 1 to 40
                                                                   from the first EOW word's acceptance at its port
                                                                   (release 1.2, section 3 below). Closed.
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
    the cycle has little time before the gate's early              cell (release 2.1 through a NAND and an inverter      final database
    clock, and a late enable loses a word.                         beside it as well, the revision for every size
                                                                   through one AND-OR cell), and that cell stands beside
                                                                   the gate at the clock root. The path is a
                                                                   clock-gating check in every timing run.
W7  A one-cycle event register behind a gate that closes  medium   No change. Every gate that holds event registers      ``hazards`` (counters read
    after the event stays set and counts in every cycle.           stays enabled while any of them is set.               after single events)
W8  A control gate that passes only on requests could     high     No change. The control gate holds only the run,       ``reset_core``,
    hold a flag that must change after the vote clear, so          commit, threshold, timeout, shadow table and request- ``settings``
    no window opens.                                               done registers, which change only on a request or at
                                                                   a window open. The window opens from the ungated
                                                                   sequencer.
W9  A link gate opens on ``link{k}_valid`` alone, so a    low      Release 2.1 opens the gate on valid with ready        ``links`` (held case),
    sender that holds valid high while the link is not             (section 14), a metal-only ECO from spare cells. The  ``make held-eco``
    ready keeps the gate running.                                  idle workload holds no valid, so its power is as      (section 5)
                                                                   before (section 5, L5).
W10 The 256-cycle vote clear after reset enables the vote low      The idle measurement starts at the first window open  power report, ``idle``
    macros, so an idle run that counts it could fail the           after the clear (specification, section 18).
    98 % rule.
W11 A link that lags by more than one timeout keeps its   low      The specification claims clean windows only after a   ``links`` (lag case)
    clusters of the older window in the next window,               lag of one window (section 7.3).
    since a late EOW discards only the open window's
    clusters.
=== ===================================================== ======== ===================================================== ==========================

The timeout case of W2 builds the stall of the window's first EOW word in
its skid register, 0, 1, 2 and 3 cycles, from queue-bank contention that
the bench drives at the ports and measures at the links' ready outputs, and
offers link 3's late EOW word in each cycle from three before to three after
the expiry, which section 7.2 of the specification puts ``TIMEOUT + 3``
cycles after the acceptance of the window's first EOW word. On release
1.1's RTL, whose counter starts when that word leaves its skid register,
the case fails on every seed (``make bench-timeout-bad``, which applies
that start to a copy of the RTL, seeds 1 to 4), first with a late EOW word
offered one cycle after the expiry behind a first EOW word held one cycle.
With release 1.2's RTL the case and the whole ``links`` test pass on seeds
1 to 40 (``make bench-timeout``, ``make bench-links``). The held case (W9) and the lag case (W11) pass on
seeds 1 to 40.

3. Review of the timeout start of release 1.2
=============================================

The change that starts the timeout counter from the acceptance of a
window's first EOW word was reviewed twice before its layout, each time by
a reviewer who had only sections 7.2 and 7.3 of the specification and the
RTL patch. The first review read an earlier form of the patch that compared
the word's number at the link port. Its findings T6 and T7 moved the
comparison into the skid register a cycle after acceptance, behind a flag
registered in the link. The second review read the patch as released. The
findings of both are listed below with the fix or the reason for none, and
the bench run that covers each.

=== ===================================================== ======== ===================================================== ==========================
ID  Failing case                                          Severity Fix or reason                                         Covered by
=== ===================================================== ======== ===================================================== ==========================
T1  A fourth EOW word is accepted in the expiry cycle     medium   No change. A link that holds or takes an EOW word at  ``links`` (fourth case:
    while the window's first EOW word still waits in its           the expiry gets no forced boundary, and the timeout   stalls 0 to 3, offsets 0
    skid register, which the counter's earlier start               counts an error only for a forced link (section 7.2). and +1), ``hazards``
    makes possible. The window must close normally                                                                       (timeout edges)
    without a link error.
T2  Section 7.2 gave the expiry both at ``TIMEOUT`` and   medium   Section 7.2 states the expiry once, ``TIMEOUT + 3``   ``hazards`` (timeout
    at ``TIMEOUT + 3`` cycles, so a bench written from             cycles after the acceptance of the first EOW word.    edges, exact cycle),
    the text could check either.                                                                                         ``links`` (timeout case)
T3  A late EOW word of the previous window accepted while none     No change. A late word starts nothing, and the        ``links`` (timeout case,
    the counter runs could restart or move the expiry.             counter clears only at a close.                       offsets -3 to +3 at each
                                                                                                                         stall)
T4  Back-to-back windows: a start of the closing window   low      No change. The close comes at the earliest four       ``links`` (back_to_back
    could reach the counter after the close and start the          cycles after the acceptance of the last EOW word, and case, ``TIMEOUT`` 1 and 2;
    next window's timeout.                                         a start sets the counter three cycles after           fails with the start two
                                                                   acceptance. A start in the cycle of a close is        stages later)
                                                                   dropped, so two cycles are to spare.
T5  ``TIMEOUT`` of 1 with the first EOW word still in its medium   No change. The link that holds the word is not        ``links`` (fourth case,
    skid register at the expiry.                                   forced, the other links are, and the timeout counts   ``TIMEOUT`` 1, stalls 0 to
                                                                   one error.                                            2; a stall of 3 cannot be
                                                                                                                         built at 1)
T6  The number compared at the port came from the link    low      The link registers the acceptance and compares the    timing of the ECO database
    inputs, 3.6 ns into the cycle, through a subtractor            number a cycle later from its skid register, where
    to the sequencer up to 2.5 mm away (first review).             the word is the newest.
T7  The comparison for the start and the judgment at the  medium   Both see the window open at acceptance. Section 7.2   ``links`` (all cases,
    skid head could see different windows.                         states the conditions: no close before every EOW word seeds 1 to 40)
                                                                   and forced boundary has left its skid register, no
                                                                   word accepted behind an EOW word until it is judged,
                                                                   and no link ready in the cycle of a close.
T8  The newest word of a skid register holding two words  medium   No change. The newest word is the second of two, and  ``links`` (timeout case,
    must be taken, or a cluster's time bits would decide           the head otherwise.                                   the EOW word behind
    the start.                                                                                                           clusters)
T9  A core reset in mid-count, or while a start is under  none     No change. Every register of the start and the        ``reset_core`` (reset 0,
    way, must clear both.                                          counter resets asynchronously.                        1, 2 and 20 cycles after
                                                                                                                         the first acceptance)
T10 ``word_seen`` moved to the free-running clock: the    none     No change. The event gate's enable follows ``timing`` ``hazards`` (timeout
    count must still begin in the cycle after it is set.           in the same cycle.                                    edges, exact cycle)
T11 A ``TIMEOUT`` written during a count below the        low      Section 7.2 states the outcome. The RTL is as in      ``bench-timeout-write``
    running count, or after 0, has no stated outcome.              release 1.1. A value written after 0 expires two      (fails after 0, row
                                                                   cycles before the stated ``TIMEOUT + 3``.             ``timeout_write``)
T12 "No link error" in section 7.2 also read as excluding low      Section 7.2 reads that the timeout counts no link     text only
    late and ahead words of other links in the same                error.
    window.
=== ===================================================== ======== ===================================================== ==========================

4. Review of the link data isolation of release 2.0
===================================================

The isolation cells of the link data pins (specification, sections 14,
16 and 18.2) were reviewed before layout by a reviewer who had only the
requirements and the specification with its changed sections. The cases
worked were a window with hits after a run of idle windows, a reset of each
domain while a region is stopped and in mid-transfer, scan shift and
capture with the new cells, the timing of ``link{k}_valid`` at the cells,
the power derivation, and any logic that reads the data while valid is low.
Only the timing and the derivation gave faults. Nothing reads the link data
while valid is low, no port accepts a word while the core is in reset, and
the cells' faults are observed through the skid registers in capture.

=== ===================================================== ======== ===================================================== ==========================
ID  Failing case                                          Severity Fix or reason                                         Covered by
=== ===================================================== ======== ===================================================== ==========================
I1  Each data path now waits at its cell for              high     Section 18.2 derives the budget with the valid tree   placed trial of release
    ``link{k}_valid``, which reaches 27 cells through one          and the loaded cell, and requires it to be met on the 2.0 before routing;
    more buffer level, and the cell drives the channel             placed design before routing. The resizer may size    sign-off ``slack``: +0.14 ns
    net: 0.45 to 0.52 ns more at slow against 0.42 ns of           the cells up.                                         at placement (N2), +0.306 ns
    setup slack in release 1.2.                                                                                          on the valid paths (CK19)
I2  Written as logic, the AND is folded into the skid     medium   The cells are kit cells in a wrapper,                 ``make check-floorplan``
    register's input multiplexers by synthesis, so the             ``tsf_link_isolate``, placed by the placement script  (108 cells at the channel
    raw pins reach the logic again, and no script can              by their name and held at the channel's south edge.   edge, in CI)
    find the cells.
I3  An offered word takes each bit up and down again, two low      The offered words keep twice their share. Saving      power report of release
    edges, not one as the derivation counted: 0.19 mW              1.63 mW in the full run (was 1.72).                   2.0 (CK19)
    more in the full run.
I4  The cells' area was given as 0.8 um2 each, less than  low      Corrected to 9.07 um2, 980 um2 in all.                ``cell_area_um2`` goal (CK19)
    one site.
=== ===================================================== ======== ===================================================== ==========================

5. Review of the link gate ECO of release 2.1
=============================================

The change that opens each link gate on an accepted word (specification,
sections 14 and 16.3) was reviewed before layout by a reviewer who had only
the requirements, the specification and the RTL patch, with the planned use
of the spare cells and release 2.0's slack at the gates. The cases worked
were a word offered in the cycle in which ready rises, a sender that holds
valid through a close and the next open, a core reset and a control reset
with valid held, scan shift and capture, and the enable's timing at each
gate. None of these changes the block's function. Each link register
depends on valid only through the accepted word, and the converter loads
only from the skid register. Ready rises at an edge that its own wake term
enables, so a word offered in that cycle is accepted at the next edge as
before. The gate passes the clock in reset and in shift and capture, where
its test enable is high. The faults found are listed below.

=== ===================================================== ======== ===================================================== ==========================
ID  Failing case                                          Severity Fix or reason                                         Covered by
=== ===================================================== ======== ===================================================== ==========================
L1  On link 3 synthesis put valid on the OR cell's input  high     The ECO stage takes as the valid input the one whose  sign-off ``equiv`` of the
    B, so rewiring input A by name would give valid alone          net reaches ``link{k}_valid`` through buffers alone,  ECO netlist against the
    and drop every wake term: link 3 would stall.                  and stops unless exactly one does.                    patched synthesis (SE1,
                                                                                                                         CK22); ``make held-eco``
L2  The ready registers stand 1.1 to 1.3 mm west of the   high     A spare buffer of the link's own cluster, 12 to 95 um sign-off ``slew``,
    gates. A bare wire from them loads ``link0_ready``'s           from the register, drives the new wire to the NAND.   ``capacitance`` and
    register with 0.29 pF and 1.8 ns of slew, in shift                                                                   ``slack`` in both modes
    mode too through the scan input that it feeds.                                                                       (``electrical`` passes,
                                                                                                                         SE1, CK22)
L3  The NAND and inverter add about 0.16 ns to the valid  medium   The links take the free spares in order of slack at   sign-off ``slack``
    path at the nearest cluster and 0.25 ns at the next.           the OR cell's valid input, least first, so that link  (gating checks at each
    Each cluster has two NAND2 and two inverters, so two           3 (0.353 ns) and link 0 (0.740 ns) get the nearest    ``u_link_gate``): +0.195
    links must use the farther one.                                cluster and links 1 and 2 (0.955 and 0.958 ns) the    ns at link 3's gate
                                                                   farther.                                              (SE1, CK22)
L4  Section 14 gave the enable as ``link{k}_valid``       medium   Section 14, its table and W6 are corrected, and the    text only
    through one OR cell, W6 placed the gate beside the             patch corrects the comment.
    link's registers, and a comment in the link ingress
    said that a valid word opens the gate.
L5  After a link's EOW word is accepted, the word waits   low      No function fault. The saving is stated for the       ``make held-eco``,
    in the converter's second stage until the close, so            cycles in which no other term holds, such as a link   held-valid power runs
    its valid holds the gate open whatever valid does:             held while no window is open.
    the change saves nothing in those cycles.
L6  Under release 2.0's gating a gate opened by valid     low      None. Every reader qualifies these bits by their      sign-off ``equiv`` against
    alone loads converter bits that their valid does not           valid. An equivalence check must compare against the  the patched RTL
    qualify (``stage1_eow``, bank and slot), so those              patched RTL, not release 2.0's.
    registers differ from release 2.0 while unread.
=== ===================================================== ======== ===================================================== ==========================

6. Review of the sizes from 48 to 80 wires and of tsf80
=======================================================

The plan for one RTL that serves 48 to 80 wires, and for the 80-wire level
``tsf80``, was reviewed before filing by a reviewer who had the
requirements, the plan and the released documents and sources (rows D1 to
D5). The specification's sections 1, 2, 4.1, 6.1, 7.2, 8, 9, 10.1, 11.2,
14, 18, 20 and 21 were then reviewed before any RTL was written, by a
reviewer who had only the requirements, the plan and the specification
(rows F1 to F5). The cases worked were the wires at each layer boundary
(indices 0 and 19 at 80, 0 and 11 at 48), words for wire 79, for wires 80
and 127 and for a wire of another layer, four links writing one bank, a
full window of 468 radius pairs within the 1,024-cycle window period
(about 715 cycles with conflicts, sweep and hand-off), the latency of one
hit pair, hit pairs on the last wires of each layer, the row fit and the
outline, and the clock budget at slow. The bank and slot of every wire are
unique at every size, including the odd bank counts 7 and 9, and every
bank holds 8 wires. The faults found are listed below.

=== ===================================================== ======== ===================================================== ==========================
ID  Failing case                                          Severity Fix or reason                                         Covered by
=== ===================================================== ======== ===================================================== ==========================
D1  At 80 wires a hit pair on wire 17 of layers 0 and 1   high     The offset axis covers ``WIRES / 4`` pitches, with    ``edges`` at 48 and 80
    gives x0 of 18,088 to 19,288, above the axis end of            ``obin = floor(x0 / (8 WIRES))``, unchanged at 64.    (last wires of each
    16,383, so wires 17 to 19 of every layer never give a          The conflict statistics are redone at 48, 64 and 80   layer)
    segment.                                                       (specification, section 10.1).
D2  Both sizes built from release 2.0's RTL would lack    high     The new revision folds in the link gate change and    held-valid test at 64
    release 2.1's link gate change, and an edit of the             the timeout fix. ``tsf`` from it is a new             and 80, ``make
    RTL would stop make rebuilding release 2.1.                    implementation with its own sign-off. Release 2.1 is  bench-release21``
                                                                   rebuilt from its commit.
D3  A 7-bit wire field was placed in bits that the 64-    low      ``wire[6]`` goes to bit 4, which ``tsf`` ignores. The ``edges`` at 48, 64 and
    wire word does not leave unused; only bits 4:0 are             wrong-link check uses the layer of the wire at each   80
    unused.                                                        size.
D4  The clock estimate scaled all of release 2.0's 2.768  medium   Insertion is budgeted segment by segment at three     clock report of
    ns with length and proposed a TopMetal1 trunk, which           corners (specification, section 21.6), and the two    ``tsf80`` after its tree
    carries the vertical power straps.                             outlines near 4:1 are compared.
D5  With five macros a row, a crossing of row B at the    medium   The radius-pair bus crosses over the middle macro Q7  placed timing of
    gap nearest the centre lengthens the capture-to-pair           on TopMetal1. The search stays at two levels and the  ``tsf80`` at slow,
    path by about 0.16 ns, and a register there adds a             latency budget at 18 + C.                             ``latency`` at 80
    cycle of latency.
F1  Outline A leaves 6.33 um over the row of five macros  medium   The core width is the larger of the width at 52 %     floorplan check of
    (4,014.15 um of 4,020.48 um). At 850,700 um2 of                and aspect 4.1 and the row's 4,014.15 um, in whole    ``tsf80``, row-fit
    cells, 0.4 % under the estimate, the core at aspect            sites, and the height follows in whole rows           failure case
    4.1 is 4,013.76 um wide and the row does not fit.              (specification, section 21.2).
F2  The tree was said to have the structure of section    medium   The trunk runs south of row B's halo with its middle  tree stage of ``tsf80``,
    16.2, which places the root, a trunk buffer and the            buffer in the channel. The root, the input, queue     clock report at three
    root gates in gaps that at 41.28 um lie wholly within          and merge gates and the link gates stand south of     corners
    the halos of ``tsf80``'s row B.                                Q7's halo, the other root gates north of it, with
                                                                   their clock over Q7 on TopMetal1 (section 21.6).
F3  The axis was said to cover every line that crosses    low      The axis covers 0 to ``1024 N - 1``. A line through   ``edges`` at 48 and 80
    the reference height within the sector, but the last           the last half pitch of an odd layer is out of range   with radii of 300 and of
    wire of an odd layer stands at ``1024 N``. Radii               at every size (section 20).                           100 units
    below 129 units on the last pair of layers 0 and 1
    give no vote at any size.
F4  Section 20 said every field of the link words keeps   low      Sections 4.1 and 20 and the interface document state  ``edges`` at 64 with bit
    its width, against section 4.1. At 64 wires no word            the wire field at each size. At 64 wires bit 4 is     4 set
    can carry wire ``WIRES``, and a 7-bit word for wire            ignored, so that word reads as wire 15.
    79 reads as wire 15.
F5  A ``TIMEOUT`` written while 0 was said to start the   low      The write starts the count only after the window's    ``make timeout-write-64
    count, without an EOW word in the window, so a                 first EOW word has been accepted. A write before any  timeout-write-80``, case
    window without EOW words would be forced closed.               EOW word starts nothing (section 7.2).                ``zero_before``
=== ===================================================== ======== ===================================================== ==========================

The reviewer left undecided whether the 8-group pair search, the 117-way
pair select and the division of the offset by 5 at 80 wires fit one cycle
at the slow corner. The placed timing of ``tsf80`` answers it.
