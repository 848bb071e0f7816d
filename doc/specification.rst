.. ==========================================================================
.. specification.rst
.. Gully-TSF segment finder specification
.. ==========================================================================

==========================================
Gully-TSF Track Segment Finder
==========================================

1. Design
=========

Gully-TSF is the track segment finder of one sector of a helium drift
chamber. The sector has ``WIRES`` sense wires in four staggered layers. The block
accepts peak-detected cluster words on four links, converts each drift time
to a distance, queues the clusters of each wire and closes a window when every
link has delivered its end-of-window word. It then pairs the earliest
clusters of adjacent wires in neighbouring layers, computes the four lines
tangent to both drift circles of each pair, votes the lines into a histogram
of 1,024 bins and sends the local maxima of the histogram to the segment
linker as 64-bit segment words.

One RTL serves every sector size. The parameter ``WIRES`` sets the number
of wires (48 to 80, a multiple of 8). It is taken from the define
``TSF_WIRES`` (64 when not set), and the define ``TSF_TOP`` names the top
module (``tsf`` when not set). Two levels are implemented in IHP SG13G2 at
140 MHz:

========== =========== ======= ==================================================
Level      ``WIRES``   Macros  Sector
========== =========== ======= ==================================================
``tsf``    64          12      inner sectors, four layers of 16 wires
``tsf80``  80          14      outer sectors, four layers of 20 wires
========== =========== ======= ==================================================

Both levels have the ports, words, registers, clocks, modes and port budgets
of this document and of the interface document. Section 20 gives every
point that depends on ``WIRES``, and section 21 the floorplan of
``tsf80``. All other figures are for ``WIRES`` = 64.

Most windows carry no hits. The design therefore stops the clock of every
region that has no work, and accesses no macro in a window without clusters.

Releases 2.0 and 2.1 of ``tsf`` were built from the RTL frozen at commit
a8e9c47, and the outline of section 16 was set from it. The revision that
serves every size folds in release 2.1's link gate change (section 14) and
the timeout fix of section 7.2, and is not yet frozen.

2. Sector geometry
==================

2.1 Wires and layers
--------------------

A layer holds ``N = WIRES / 4`` wires. Wire ``w`` (0 to ``WIRES`` - 1) lies
in layer ``L = floor(w / N)`` at index ``i = w mod N``, which is
``L = w[5:4]`` and ``i = w[3:0]`` at 64 wires.
Positions are given in distance units of 1/1024 of the wire pitch. The
layer spacing is 1,024 units. Odd layers are staggered by half a pitch.

The wire position is listed below.

============ =====================================
Coordinate   Value (units)
============ =====================================
x            1024 i + 512 (L mod 2) + 512
y            1024 L
============ =====================================

2.2 Adjacent-wire pairs
-----------------------

A pair joins wire ``a`` of layer ``L`` (0 to 2) with a wire ``b`` of layer
``L + 1`` whose cell overlaps it in the stagger. For even ``L`` the partners
of index ``i`` are ``i - 1`` and ``i``. For odd ``L`` they are ``i`` and
``i + 1``. Partners outside 0 to ``N`` - 1 do not exist. Each layer pair
has ``2 N - 1`` pairs, so the sector has ``3 (2 N - 1)``, which is 93 at 64
wires and 117 at 80. The horizontal offset ``dx = x(b) - x(a)`` of a
pair is always +512 or -512.

3. Data flow and units
======================

The units are listed in data-flow order. Each is one module in its own file.

====================== ======================= =================================================
Unit                   Module                  Function
====================== ======================= =================================================
Link ingress (x4)      ``tsf_link_in``         skid register, EOW detection, wrong-link check
Distance converter(x4) ``tsf_distance``        drift time to distance, 2 stages
Queue write crossbar   ``tsf_queue_xbar``      4 links to the queue banks, round-robin per bank
Queue bank (x B)       ``tsf_queue_bank``      queue macro, per-wire pointers, read capture
Window sequencer       ``tsf_window_seq``      window open and close, hit maps, root gate enables
Merge unit             ``tsf_merge``           head registers, radius pair issue
Tangent lane (x4)      ``tsf_tangent_lane``    one tangent per lane, 4 stages, bin and bank
Vote crossbar          ``tsf_vote_xbar``       4 votes to 4 banks, stall on conflict
Vote bank (x4)         ``tsf_vote_bank``       read, capture, modify, write with forwarding
Candidate list         ``tsf_candidates``      8 entries, local-maximum pass
Segment output         ``tsf_seg_out``         segment words, valid/ready
Control port           ``tsf_cfg_port``        request/acknowledge port on ``cfg_clk``
Registers and counters ``tsf_regs``            shadow and live settings, run bit, counters
Wrappers               ``tsf_sram_256x32``,    kit macros and cells
                       ``tsf_sram_256x16``,
                       ``tsf_clock_gate``,
                       ``tsf_sync``,
                       ``tsf_reset_sync``
====================== ======================= =================================================

Link ``k`` carries the wires of layer ``k``. Every cluster of one wire
arrives on that link in drift-time order, and the crossbar never reorders the
words of one link. The head of each wire's queue therefore holds its earliest
clusters.

4. Link words
=============

4.1 Cluster word
----------------

Each link carries 32-bit words on ``link{k}_data``. Bit 31 tells a cluster
word from an end-of-window (EOW) word.

The cluster word fields are listed below.

========= ============ =========================================================
Bits      Field        Meaning
========= ============ =========================================================
31        ``eow``      0
30:25     ``wire``     wire number bits 5:0 (``w`` 0 to 63 at 64 wires)
24:13     ``time``     drift time in TDC ticks, unsigned
12:5      ``amp``      cluster amplitude, unsigned
4         ``wire``     wire number bit 6 above 64 wires, else reserved and ignored
3:0       reserved     ignored
========= ============ =========================================================

Above 64 wires the wire number has 7 bits, ``w = {bit 4, bits 30:25}``. At
64 wires and below the wire is read from bits 30:25 alone and bit 4 is
ignored, as in release 2.1, so a word that a 7-bit sender makes for wire 79
reads as wire 15 there. Wire numbers of ``WIRES`` or more therefore occur
only at 48, 56, 72 and 80 wires. A cluster word whose
wire is not of layer ``k`` (``floor(w / N) != k``) is accepted, dropped and
counted in ``WRONG_LINK``. A word whose wire number is ``WIRES`` or more is
treated the same way. The amplitude is not used by the
segment finder and is not stored.

4.2 End-of-window word
----------------------

An EOW word ends the link's words of one window and carries the number of
that window (section 7.1).

The EOW word fields are listed below.

========= ============ =========================================================
Bits      Field        Meaning
========= ============ =========================================================
31        ``eow``      1
30:8      reserved     ignored
7:0       ``number``   number of the window that the word closes
========= ============ =========================================================

The link receiver numbers the windows as the block does. It counts from 0
after each core reset, 8 bits wide and wrapping, and ends each window on
each of the four links with one EOW word that carries the window's number,
after that link's clusters of the window. The number of the open window can
be read in ``STATUS`` bits 15:8. An EOW word whose number is not that of the
open window is handled as section 7.3 describes.

5. Distance conversion
======================

Each link has its own converter. All four share the live table of 16
segments, each with a 10-bit ``base`` and an 8-bit ``slope``. The time is
split into the segment ``s = time[11:8]`` and the fraction ``f = time[7:0]``.

.. code-block:: text

   d = base[s] + ((slope[s] * f) >> 6)        saturated at 1023

The distance ``d`` is a 10-bit unsigned number in distance units. The reset
table has ``base[s] = 64 s`` and ``slope[s] = 16``, which gives
``d = time / 4``.

6. Cluster queues
=================

6.1 Banks and addresses
-----------------------

``B = WIRES / 8`` queue banks hold 32 entries for each wire, eight wires a
bank. Wire ``w`` of layer ``L`` at index ``i`` is held in bank
``q = (i + 2 L) mod B`` in slot ``2 L + floor(i / B)`` (3 bits), which is
``{L, i[3]}`` at 64 wires. An entry ``e`` (0 to 31) of the wire's circular
queue lies at macro address ``{slot, e}``. The partners of a wire lie
1, 2 or 3 banks further on (mod ``B``, with ``B`` at least 6), so the two
wires of every adjacent pair lie in different banks. Each link writes every
bank.

The queue word is listed below.

========= ============ ===============================
Bits      Field        Meaning
========= ============ ===============================
9:0       ``dist``     distance (section 5)
31:10     reserved     written as 0
========= ============ ===============================

6.2 Write crossbar
------------------

Each bank accepts one write per cycle on its port B. When several links
present a word for one bank in the same cycle, a round-robin arbiter of that
bank grants one of them and the others wait. A waiting link holds its word
and every later word of that link, so a link's words are written in the
order in which they were accepted.

6.3 Pointers
------------

Each wire has three 6-bit pointers (entry index plus a wrap bit): ``head``,
``window_end`` and ``tail``. Entries from ``head`` to ``window_end`` belong
to the closed window, entries from ``window_end`` to ``tail`` to the open
window. A cluster is appended at ``tail``. A cluster for a wire whose queue
holds 32 entries is dropped and counted in ``QUEUE_FULL``.

At window close each wire keeps at most its first two entries of the closing
window for the merge unit and releases the rest:
``window_end = head + min(2, tail - head)`` and ``tail = window_end``.
Clusters of the new open window are appended from there on, so the open
window has at least 30 free entries at once. When the merge unit has read a
wire's kept entries, it releases them and ``head = window_end``.

The merge unit reads a wire's entries only after window close, and close
waits until every cluster accepted before the last EOW word has been written.
Writes of the open window never reach the two kept entries. A read and a
write therefore never meet one address in one cycle.

7. Windows
==========

7.1 Open and close
------------------

After a core reset all links are not ready. The first window opens in the
first cycle in which the run bit is set and the clear of the vote banks
(section 10.5) has finished. Each later window opens in the cycle in which
the previous one closes, provided the run bit is set. While the run bit is
clear no window opens, and the window that is open goes on to its close.

Windows are numbered from 0 after each core reset. The number is 8 bits and
wraps.

While a window is open, link ``k`` is ready except when its skid register is
full, or, for a link without its EOW word, from the cycle after the timeout
expires, until the window closes. Once link ``k`` has delivered its EOW
word, it holds ``link{k}_ready`` low until the window closes, so no word of
the next window joins the closing one.

A window closes when all four EOW words have been accepted and every cluster
accepted before them has been written to its queue. At most one closed window
is in flight: a window whose EOW words are complete while the merge unit
still holds the previous window stays open, with its links held, until the
merge unit releases the previous one.

7.2 Timeout
-----------

A 16-bit counter starts in the cycle in which the first EOW word of a window
is accepted at its link port, and the timeout expires ``TIMEOUT + 3`` cycles
after that cycle. If all four EOW words have not been accepted by then, the
window is closed as if they had, and ``LINK_ERRORS`` is incremented once.
The words that a link sends after a forced close are accepted in the next
window, and the link's late EOW word then discards its clusters (section
7.3). A ``TIMEOUT`` of 0 disables the timeout, and a core reset clears the
counter and a start that is under way.

Only an EOW word whose number is that of the open window, or ahead of it,
starts the counter. A late EOW word and a kept word (section 7.3) start
nothing. The expiry does not depend on how long the first EOW word then
waits in its skid register behind a stalled distance converter.

A window closes normally, and the timeout counts no link error, when its
fourth EOW word is accepted no later than the expiry cycle. This includes an
EOW word accepted in the cycle in which the timeout expires, and a word
accepted in that cycle belongs to the closing window. A fourth EOW word
offered after the expiry cycle is accepted only after the forced close, and
is then late.

The counter compares ``TIMEOUT`` with its count in every cycle, so a value
written during a count takes effect at once. A value below the running count
lets the counter run on and wrap before the timeout expires. A value
written while a ``TIMEOUT`` of 0 holds the counter at 0, after the window's
first EOW word has been accepted, starts the count as a first EOW word
accepted in the cycle of the write would. The timeout then expires
``TIMEOUT + 3`` cycles after the cycle in which the register is written.
Release 2.1 expired two cycles earlier in that case. A write before any EOW
word of the window starts nothing.

An EOW word is compared with the open window twice. In the cycle after its
acceptance, where it is the newest word in its skid register, the comparison
decides whether it starts the counter. When it reaches the head of the skid
register, the comparison decides its outcome (section 7.3). Both see the
window that was open at its acceptance. A window closes only after every
link's EOW word or forced boundary has left its skid register. A link that
has accepted an EOW word accepts no further word until that word is judged,
and after a normal or ahead word none until the close. A link that passes
the window with a kept word holds neither an EOW word nor a forced boundary
in its skid register, and no link is ready in the cycle of a close. No
window therefore closes or opens between an EOW word's acceptance and its
judgment at the skid head. The judgment at the skid head decides the
outcome, and the first comparison only starts the counter.

7.3 Window numbers
------------------

An EOW word with number ``n`` accepted on link ``k`` while window ``c`` is
open is judged by its distance ``d = (n - c) mod 256``. The outcomes are
listed below.

============ ============================ ==================================================
``d``        Case                         Outcome
============ ============================ ==================================================
0            normal                       Link ``k`` is done for window ``c`` and held until
                                          the window closes.
1 to 127     ahead: link ``k`` lost the   ``LINK_ERRORS`` + 1. Link ``k`` is done for window
             EOW of window ``c`` or more  ``c`` and held. The word is kept and counts as link
                                          ``k``'s EOW of every following window until window
                                          ``n`` opens, where it is the link's normal EOW.
                                          The link is held until window ``n`` closes.
128 to 255   late: the EOW of a window    The clusters that link ``k`` delivered in window
             that has already closed      ``c`` ahead of the word are discarded, from their
                                          wires' queues and from the hit map.
                                          ``LINK_ERRORS`` + 1. Link ``k`` is not held for
                                          window ``c``.
============ ============================ ==================================================

A window that link ``k`` passes with a kept word closes as soon as the other
three links have delivered their EOW words, without waiting for the timeout,
and counts no further error. The kept word counts as delivered from the
cycle in which such a window opens, but it does not start that window's
timeout counter, which waits for the first EOW word accepted at a link port
in the window. A late EOW word neither ends its link's window nor starts the
counter, also when it is accepted while the counter runs.

When link ``k`` loses the EOW of window ``n``, its clusters of windows ``n``
and ``n + 1`` are both accepted in window ``n``, and its EOW ``n + 1`` ends
window ``n``. Window ``n`` therefore mixes two of the sender's windows,
window ``n + 1`` holds no clusters of link ``k``, and every window from
``n + 2`` on is right again. After a forced close, the late EOW discards the
clusters that followed the close, so the windows on both sides of it keep
only their own clusters. This holds for a lag of one window. A link that
misses two forced closes in a row leaves its clusters of the older window
in the window between them.

``CLUSTERS`` counts queue writes, so discarded clusters stay counted in it.
A wrong-link word or a cluster dropped at a full queue ahead of a late EOW
word stays counted in ``WRONG_LINK`` or ``QUEUE_FULL``. A discard frees the
entries of the discarded clusters.

7.4 Settings and commit
-----------------------

The distance table and the threshold are written into shadow registers
through the control port. Setting the commit bit requests a copy. The copy
from the shadow to the live set is made at the next window open, and the
commit bit then reads 0. The first window after a core reset opens only when
the run bit is set, so settings committed before the run bit are copied at
that open and used for the first window.

Each window is converted with the live table that was copied at or before
its open. Because the next window opens only when the closing window's
clusters have all been written, no cluster of the closing window is
converted with the new table. The threshold of a window is the live
threshold at its open. It is carried with the window's radius pairs, so a
window is judged with its own threshold even while the next window's
settings are live.

8. Merge unit
=============

At close the window sequencer hands the merge unit the hit map of the
closed window (one bit for each wire with at least one kept entry) and the
number of kept entries of each wire (1 or 2). The merge unit reads the kept
entries into head registers and issues radius pairs.

A radius pair ``(a, b, ra, rb)`` joins one kept cluster of wire ``a`` with
one of wire ``b`` of an adjacent pair. The pairs of a window are issued in
this order:

1. layer pair ``L`` = 0, 1, 2;
2. within it, index ``i`` of wire ``a`` ascending;
3. for one ``a``, partner ``b`` ascending;
4. for one wire pair, the clusters (a0, b0), (a0, b1), (a1, b0), (a1, b1),
   where 0 is the wire's first kept entry in queue order, leaving out those
   that do not exist.

A full window therefore has at most ``12 (2 N - 1)`` radius pairs, 372 at
64 wires and 468 at 80. Each pair carries its
window's number and threshold, and the last pair of a window is marked.
A window without radius pairs sends nothing downstream and has no
segments. After the last read of a window the merge unit releases it.

9. Tangent lanes
================

Lane ``j`` computes one tangent line for each radius pair. A line is given by
its position ``x_line(y)`` under the small-angle approximation used
throughout the block. It touches the drift circle of wire ``c`` on the side
``s_c`` (+1 or -1) at ``x_line(y(c)) = x(c) + s_c r_c``.

The lanes are listed below.

====== =========== ====== ======
Lane   Tangent     s_a    s_b
====== =========== ====== ======
0      outer +     +1     +1
1      outer -     -1     -1
2      inner +     +1     -1
3      inner -     -1     +1
====== =========== ====== ======

For a pair whose wire ``a`` is in layer ``L``, the lane computes the slope
numerator ``u`` (the change of ``x`` over one layer spacing) and the offset
``x0`` at the reference height ``y = 1536`` between layers 1 and 2, with
signed integer arithmetic. The division by 2 rounds towards minus infinity
(arithmetic shift).

.. code-block:: text

   u   = dx + s_b rb - s_a ra
   x0  = x(a) + s_a ra + (((3 - 2 L) u) >>> 1)

The offset axis covers ``N`` wire pitches, ``0 <= x0 <= 256 WIRES - 1``
(16,383 at 64 wires, 20,479 at 80). The vote is valid when
``-2048 <= u <= 2047`` and ``x0`` lies on the axis. Otherwise it is dropped
and counted in ``OUT_OF_RANGE``.

A valid vote goes to bin ``{sbin, obin}`` of 10 bits, with the slope bin
``sbin = (u + 2048) >> 7`` and the offset bin
``obin = floor(x0 / (8 WIRES))``, each 5 bits. The 32 offset bins are
``WIRES / 64`` pitches wide, and ``obin = x0 >> 9`` at 64 wires.

10. Vote banks
==============

10.1 Bin mapping
----------------

Bin ``{sbin, obin}`` lies in vote bank ``sbin[1:0]`` at address
``{sbin[4:2], obin}``. The four tangents of a pair differ mostly in slope, so
the two low slope bits spread them best. The bank-conflict statistics of the
reference model (20,000 random radius pairs with radii of 0 to 700 units on
each adjacent pair) are listed below as the mean conflict cycles per pair,
for this mapping and the others evaluated. The slope of a tangent does not
depend on the wire's position, so ``sbin[1:0]`` gives the same mean at every
size, and the mapping holds for every ``WIRES``.

=============================== ========== ========== ==========
Bank                            48 wires   64 wires   80 wires
=============================== ========== ========== ==========
``sbin[1:0]``                   0.46       0.46       0.46
``(sbin + 2 obin) mod 4``       0.76       0.49       0.69
``(sbin + obin) mod 4``         1.03       0.51       0.99
``sbin[1:0] ^ obin[1:0]``       1.08       0.79       1.01
``obin[1:0]``                   0.99       1.40       1.20
=============================== ========== ========== ==========

10.2 Crossbar and conflicts
---------------------------

The crossbar sends each valid vote of a radius pair to its bank, one vote per
bank per cycle. Votes of one pair for one bank go in lane order. While a
pair has votes left, the lanes and the merge unit stall. A pair therefore
takes ``1 + C`` cycles, where the conflict count ``C`` is the largest number
of its valid votes in one bank less one, or 0 when it has no valid vote.

10.3 Word and pipeline
----------------------

Each vote bank word holds a 6-bit vote tag in bits 15:10 and a 10-bit count in
bits 9:0. A vote is processed in four stages.

======== =========================================================
Stage    Action
======== =========================================================
read     address on port A
capture  macro output registered
modify   tag compare, forwarding, saturating increment, candidates
write    word ``{tag, count}`` written on port B
======== =========================================================

The stored count is used only if the stored tag equals the vote's tag and
otherwise reads as 0. The new count is the old count plus one, saturated at
1023.

10.4 Forwarding
---------------

A vote whose read follows that of an earlier vote with the same bin and tag by
1, 2 or 3 cycles takes the count from the pipeline and not from the macro. At
distance 3 the macro's read meets the earlier vote's write on one address in
one cycle and returns an undefined word, which is discarded. The result
equals that of votes applied one at a time in order.

10.5 Tags, sweep and clear
--------------------------

The vote tag is 0 after reset and advances by one after each window that
issued at least one radius pair. After each such window, a sweep writes zero
to 8 words of every bank, at addresses ``{sweep, 3'b000}`` to
``{sweep, 3'b111}``, and the 5-bit ``sweep`` counter advances. Every word is
then rewritten within 32 tag steps, and the 6-bit tag never meets a word
written 64 steps earlier. The first radius pair of the next window waits until
the sweep and the hand-off to the local-maximum pass are done. A window
without radius pairs advances no tag and touches no macro.

After every core reset all 256 words of each vote bank are written to zero,
the four banks in parallel, in 256 cycles. No link is ready before this
clear has finished.

11. Candidates and segments
===========================

11.1 Candidate list
-------------------

The candidate list has eight entries, two for each vote bank, each holding a
bin and its count. A bin is only ever held in the entries of its own bank,
so each bank updates its two entries once per cycle. In the modify stage of
every vote, with new count ``c`` and the window's threshold
``T = max(THRESHOLD, 1)``:

1. if the bin is held in an entry, the entry's count becomes ``c``;
2. otherwise, if ``c >= T`` and an entry of the bank is free, the bin takes
   the free entry with the lower index;
3. otherwise, if ``c >= T`` and ``c`` is greater than the smaller count of
   the two entries, the bin replaces the entry with the smaller count, or
   entry 1 when both counts are equal;
4. otherwise the list is unchanged.

11.2 Local-maximum pass
-----------------------

When the last vote of a window has been modified, the candidate list is handed
to the local-maximum pass and cleared for the next window. An entry ``e`` is
a local maximum unless another entry ``f`` lies in its neighbourhood
(``|sbin(f) - sbin(e)| <= 1`` and ``|obin(f) - obin(e)| <= 1``) and has a
greater count, or an equal count and a lower bin number. The neighbourhood
is the same in bins at every size. An offset bin is ``WIRES / 64`` pitches
wide (0.75 at 48 wires, 1.25 at 80), so two segments are told apart when
their offsets differ by two bins, between 1.5 and 2.5 pitches.

Every local maximum is sent as a segment word. They leave in order of
descending count, and equal counts in order of ascending bin. A window with
no local maximum sends nothing. If the segment output has not sent every word
of the previous window when a window's last vote is modified, that hand-off
waits, and the next window's radius pairs wait behind it.

11.3 Segment word
-----------------

The segment word fields are listed below.

========= ============ =====================================================
Bits      Field        Meaning
========= ============ =====================================================
63:56     ``window``   window number (section 7.1)
55        ``last``     last segment word of the window
54:52     ``rank``     position in the window's order, 0 first
51:42     ``bin``      bin ``{sbin, obin}``
41:32     ``count``    votes in the bin
31:23     ``pairs``    radius pairs of the window, saturated at 511
22:0      reserved     0
========= ============ =====================================================

12. Latency and throughput
==========================

Latency is counted from the cycle in which the last EOW word of a window is
accepted to the first cycle in which ``seg_valid`` is high with a word of that
window. For a window holding one hit pair (one cluster on each of two adjacent
wires, one radius pair, threshold 1) it is at most 22 cycles for a window
that closes after the previous window's segment words have been sent. A
window that closes earlier waits for the previous window's sweep and
hand-off (section 10.5).

The planned budget is listed below. ``C`` is the pair's conflict count
(0 to 3).

=========================================================== ========
Step                                                        Cycles
=========================================================== ========
EOW ingress, window close, overlapping the last queue write 4
Queue read address, macro read and capture                  2
Radius pair register                                        1
Tangent lanes                                               4
Vote crossbar and bank read address                         1
Bank read and capture                                       2
Modify and candidate update                                 1
Local-maximum pass and output register                      3
Total                                                       18 + C
=========================================================== ========

A window with ``N`` radius pairs reaches its first segment word after about
``T_1 + (N - 1) + C`` cycles, where ``C`` is the sum of its pairs' conflict
counts and ``T_1`` the latency of a one-pair window without conflict. The
figure is exact for a window whose clusters lie on the two wires of one
adjacent pair and which starts after the previous window has been fully
processed, because the merge unit then issues its radius pairs on
consecutive cycles. The sustained rate is one radius pair per cycle when no
two votes of a pair meet in one bank. The bench measures it as
``100 * sum(N - 1) / sum(T_N - T_1 - C)`` over the full windows of the
full-occupancy workload, which must be at least 98.

13. Clocks, resets and modes
============================

13.1 Clocks
-----------

The clocks are listed below.

=========== ========== ================================ ===========
Port        Domain     Function                         Shift mode
=========== ========== ================================ ===========
``clk``     core       140 MHz (7.142 ns)               25 MHz
``cfg_clk`` control    25 MHz, asynchronous to ``clk``  25 MHz
=========== ========== ================================ ===========

13.2 Resets
-----------

Both resets assert asynchronously and are released through a two-stage
synchronizer in their own domain. The minimum lengths are listed below.

============== ========= ======================= ================================
Port           Domain    Minimum length          Clears
============== ========= ======================= ================================
``rst_n``      core      3 ``clk`` cycles        all core state, then the vote clear
``cfg_rst_n``  control   3 ``cfg_clk`` cycles    the control port's ``cfg_clk`` side
============== ========= ======================= ================================

A core reset alone discards the open and the closed window, the queues, the
candidate list and any segment word not yet sent. It returns every register
of ``tsf_regs`` to its reset value, including the shadow and live settings
and the run bit, and clears the counters. The links stay not ready until the
vote clear has finished and the run bit has been set again. A control
request that reaches the core during its reset is not served until the core
leaves reset.

A control reset alone returns ``cfg_ack`` and ``cfg_rdata`` to 0 and drops
the request held by the port. The core's registers keep their values. A
write whose request reached the core before the reset has taken effect,
and one that had not is lost. The port accepts a new request once the core
has seen the request drop.

The ports behind a reset accept nothing while it lasts: the links are not
ready, ``seg_valid`` is low and ``cfg_ack`` is low.

13.3 Modes
----------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and every register shifts at 25 MHz. In ``func`` both are
0.

13.4 Design rules
-----------------

The constraints of both modes set the design rules below, so that the flow
buffers long nets at placement, while there is room for the buffers, rather
than leaving them to the Liberty limits of 2.5 ns at the slow corner. The
values are derived from the core period of 7.142 ns and from the wire
model of the upper layers (0.19 fF/um on Metal3 to Metal5).

=================== =========== ===================================================
Rule                Value       Derivation
=================== =========== ===================================================
Data transition     0.70 ns     a tenth of the core period at the slow corner
Clock transition    0.25 ns     150 ps at typical at the register clock pins, scaled
                                by the slow-to-typical delay ratio of about 1.7
Capacitance         0.30 pF     about 1.5 mm of upper-layer wire between repeaters
Fanout              8           the kit's limit, on clock nets too
=================== =========== ===================================================

Every port that switches meets a buffer next to its pin, so that the
outside load and drive see one known cell. An input port reaching more
than eight loads drives one buffer for each group of nearby loads.

The ECO stage also splits any clock net that the strongest buffer cannot
drive within 0.27 pF, which keeps 10 % from the capacitance rule, since
sign-off's extraction read up to 11 % more than the flow's on a clock net.

14. Clock gating
================

The clock enters on the west edge and runs along the strip's centreline to
the root at the centre. Six root clock gates sit at the root, one for each
region below. The window sequencer registers each root gate's enable one
cycle ahead of the cycle that it enables. A region's enable is set in cycle
``t`` when the region or the unit feeding it holds work in cycle ``t - 1``.

The regions are listed below.

================ ================================================ =================
Region           Units                                            Idle window
================ ================================================ =================
input            queue crossbar                                   woken by a word
queue            queue banks and their macros                     stopped
merge            merge unit                                       stopped
lanes            tangent lanes, vote crossbar                     stopped
vote             vote banks and their macros, candidate list      stopped
output           segment output                                   stopped
================ ================================================ =================

The input region's enable is set while a word is held in any link's skid
register or in either stage of its distance converter.

Below the root, on the ungated branch, the RTL places a gate of its own in
front of each group of registers that changes only on an event. They are
listed below.

=============================== ========================================= ===============================================
Gate                            Registers                                 Enable
=============================== ========================================= ===============================================
link ``k`` (x4)                 link ingress and distance converter ``k`` ``link{k}_valid`` with ``link{k}_ready``, a word
                                                                          held in the link or converter, a forced EOW, the
                                                                          close pulse, or a change of ``link{k}_ready``
window sequencer events         window number, timer, counter events      a link or bank event, a link error, the close
                                                                          pulse, the timer running, or an event register
                                                                          still set
control registers               run, commit, threshold, timeout, shadow   a control request or a window opening
                                table, request done
counters                        event counters                            an event or a counter write
=============================== ========================================= ===============================================

Each of these enables is combinational and is taken by the gate's latch
ahead of the edge that it passes. Every one of these gates also passes the
clock while the core reset is asserted, so that the registers behind it load
their reset values in simulation as well. The link gate's enable includes
the accepted word, ``link{k}_valid`` AND ``link{k}_ready``, through a
single AND-OR cell (``sg13g2_a21o_1``) ahead of the gate, because the pin
arrives 3.6 ns after the clock and the gate's clock is early. A separate
AND and OR cost link 3's path 0.39 ns and left it at -0.24 ns after the
tree of ``tsf`` (run C64B). Ready is a register output and
settles early in the cycle. A word is therefore accepted in the cycle that
it is offered while ready is high, and no cycle is added to the latency. A
sender that holds valid against a low ready opens the gate only where
another term of the enable holds. Release 2.0 opened the gate on valid
alone, and release 2.1 made the change by a metal-only ECO from the spare
cells (section 16.3). The revision for every size has it in the RTL.

Synthesis adds leaf gates for every register group with an enable, behind
these gates as well. Every clock gate is ``sg13g2_slgcp_1``, whose test
enable is ``scan_en`` or ``test_mode``. The sequencer's window state, the root gate enables, the
synchronizers and the control port run on the ungated clocks.

The data pins of each link reach the block through isolation cells. Each
bit of ``link{k}_data`` that the block reads (bits 31:13 and 7:0) passes an
``sg13g2_and2_1`` whose other input is ``link{k}_valid``, so the net behind
the cell is low while valid is low. The receiver may drive any value on
the data pins while valid is low, and without the cells each change would
switch the port's repeaters, the skid register's input logic and the input
pins of registers whose gates are shut (section 18.1). The cells stand at
the channel's south edge at the x of their pins (section 16). A word is
still accepted in the cycle that it is offered.

In an idle window (EOW words only) no macro is enabled. Both enables of
every macro (``A_MEN``, ``B_MEN``) are low in at least 98 % of the cycles of
the idle workload.

15. Memories
============

Every memory is a kit macro behind a wrapper. Port A reads and port B writes
in every bank. The BIST pins are tied inactive, and ``A_DLY`` and ``B_DLY``
are tied high, as the macro datasheet requires.

========================= ===================================== ======= ===================
Use                       Macro                                 Count   Size (um)
========================= ===================================== ======= ===================
Cluster queues            ``RM_IHPSG13_2P_256x32_c2_bm_bist``   B       702.83 x 136.97
Vote bins                 ``RM_IHPSG13_2P_256x16_c2_bm_bist``   4       419.95 x 136.97
========================= ===================================== ======= ===================

``B = WIRES / 8`` is 8 for ``tsf`` and 10 for ``tsf80``. The macros'
clock-to-output time is 5.3 ns at the slow corner against the 7.142 ns
period, so every macro output is captured in a register with no
logic between.

16. Floorplan
=============

The outline is a strip of about 4:1 with its long axis east to west. It was
set at RTL freeze from 52 % utilization, counted as standard-cell plus macro
area over the core area. The derivation is given below.

==================================== ==================== ==============================
Quantity                             Value                Source
==================================== ==================== ==============================
Standard cells after scan            752,630 um2          frozen RTL, run F2
Macros                               1,000,215 um2        8 x 702.83 x 136.97 um,
                                                          4 x 419.95 x 136.97 um
Core area at 52 %                    3,370,856 um2        (752,630 + 1,000,215) / 0.52
Core height                          918.54 um            sqrt(area / 4), 243 rows
Core width                           3,669.60 um          area / height, whole sites
Die                                  3,689.76 x 941.22 um core with 10.08 and 11.34 um
                                                          margins for the pins
Die area                             3.473 mm2
==================================== ==================== ==============================

Data flows from the south edge to the north edge. The regions are listed
from south to north. ``x`` and ``y`` are measured from the south-west core
corner.

================ ============== ============= =====================================================
Region           x (um)         y (um)        Contents
================ ============== ============= =====================================================
West block       0 to 300       all           clock, reset and test pins, control port, counters
Queue row A      340 to 3,670   0 to 137      Q0 to Q3, mirrored (MX), pins facing north
Queue channel    340 to 3,670   137 to 461    ingress, converters, crossbar, pointers, merge unit
Queue row B      340 to 3,670   461 to 598    Q4 to Q7, R0, pins facing south
Centre band      340 to 3,670   598 to 782    lanes, vote crossbar, vote pipelines, sequencer, root
Vote row         centred        782 to 919    V0, V1, output unit, V2, V3; R0, pins facing south
================ ============== ============= =====================================================

Row B stands 60 um higher than planned. In placement run P11, with row B
at 401 um, the channel held 384,000 um2 of cells and the centre band
335,000 um2, and 35 % of the merge unit's registers and 28 % of the queue
banks' lay north of row B, because the channel was full. An estimated
120,000 um2 of the centre band's cells belong to channel units. With that
area back in the channel, the heights above leave both bands about 61 %
full. The placer keeps ``tsf``'s units nearest their own band at a target
density of 0.70, with the channel then 64.4 % full (run P64G). At 0.60 it
spread row B's end banks and the vote logic into the centre band's ends.

Bank ``k`` of row A sits below bank ``k + 4`` of row B. Macros keep gaps and
halos of at least 40 um. The link pins sit on the south edge above their
banks, and the segment pins on the north edge between V1 and V2. The
isolation cells of the link data pins (section 14) stand in a row at the
channel's south edge, each at the x of its pin, beside the pin's port
buffer. The height
gained over the planning estimate (878 um) and the 60 um taken from the
centre band went to the channel. The vote row stands flush with the north
edge.

16.1 Crossing of queue row B
----------------------------

The radius pairs leave the merge unit through the middle gap of queue row
B. The merge unit's output registers (the pair register and its spare) are
placed just south of the gap, outside its halo, and the first registers of
the tangent lanes just north of it. The crossing is therefore one
register-to-register path of about 240 um through the gap, and the merge
unit's selection of one radius pair from 64 wires stays in the channel. The
placement script holds these registers at the gap during global placement
and releases them to the legalizer.

The channel holds more logic than the planning estimate, so part of the
merge unit's head registers lies north of row B, beside the lanes. Their
clock reaches them through the gap (section 16.2), and their data paths
are timed as any other.

16.2 Clock tree
---------------

The clock trunk runs from the west pin along the centreline to the root
in the middle gap of row B, through three ``sg13g2_buf_16`` (beside the
pin, in the first gap and at the root). Each root gate sits at the mouth
of the gap on the side of row B where most of its registers lie, and the
RTL's gates below the root (the link gates, the sequencer events, the
control registers and the counters) join them there. The root net
carries these gates and the ungated parts below, more than the fanout
limit of 8, so its loads are grouped behind ``sg13g2_buf_16``, one level
deeper for all of them.

Each root gate drives one ``sg13g2_buf_16`` beside it, because
``sg13g2_slgcp_1`` switches only about 37 fF within the clock transition.
That buffer drives one part buffer for each side of row B and each half
of the strip that holds the gate's registers, at the gap's mouth. The
ungated registers get part buffers of their own on the root net. Every
part has the same distribution of fixed geometry along its half of the
strip:

* two ``sg13g2_buf_16`` at 1,000 um (4 tap pitches) from the root, one for
  the four inner stretches and one for the four outer ones;
* from each, a line along its stretches with a tap buffer
  (``sg13g2_buf_16``) at the centre of each 250 um stretch;
* below each tap, its gates and groups of registers, at most eight on a
  net, or groups of eight behind ``sg13g2_buf_16``.

Every path from the root to a tap therefore has the same number of
buffers and about the same wire length (1,875 um at the outermost tap),
and branches and stretches are balanced by structure.

Synthesis gives one leaf gate to each enable, however many registers it
has. Each leaf gate of the core clock is cloned into one gate for each
group of at most eight of its registers within one stretch and one side
of row B, with the gate's clock, enable and test enable. Each clone drives
its group through an ``sg13g2_buf_8`` beside it. Registers that no leaf
gate serves are grouped by eight behind an ``sg13g2_buf_8``, so that every
register sits behind one local driver.

Every net of the built tree is held to a load that its driver can switch
within the clock transition of section 13.4. The table below gives these
loads at the slow corner on the clock wire model, which is fitted to
extraction. The strongest buffer is held to 0.24 pF when the tree is
built and to 0.27 pF on extraction, so that extraction does not put a
line over its bar after the tree is balanced; the trunk, whose stops are
fixed, is held to 0.27 pF throughout.

=================== ===========
Driver              Load
=================== ===========
``sg13g2_buf_16``   0.24 pF (tree), 0.27 pF (extraction, trunk)
``sg13g2_buf_8``    0.15 pF
``sg13g2_buf_4``    0.08 pF
``sg13g2_buf_2``    0.045 pF
clock gate          0.10 pF
=================== ===========

A net over its driver's load gets the next stronger buffer where that
carries the load. Otherwise its loads are halved across the wider side of
their box, each half behind a buffer at its centre, or a lone far load gets
a repeater halfway. The ECO stage repeats the resizing on extracted
parasitics with the extraction's bar.

Parts that arrive early are balanced by delay buffers at the part buffer,
where one buffer serves every register of the part. A gate whose enable
comes from an input port within the cycle (each link gate) takes these
buffers ahead of its clock pin instead, so that it latches the enable
later and the port's budget holds. The first delay buffer of a part or a
gate is an ``sg13g2_buf_8`` that drives it; every later one is an
``sg13g2_buf_2`` ahead of the first, driving only the next buffer of the
chain beside it, since the ungated parts' chains toggle in every cycle. Leaf nets get a delay buffer only when
all of their registers are more than 0.30 ns ahead of the target, because
every such buffer toggles in every enabled cycle of its region.

The delay budget of the latest path at the slow corner is given below,
on sign-off's slow parasitics. It is derived from repeated lines of
``sg13g2_buf_16`` on Metal5 (0.29 to 0.32 ns per mm at 1,000 um spacing)
and from the delay of one fanout-8 level (0.2 ns). The skew budget is
0.5 ns. Both leave margin under the targets of 3.0 ns and 0.6 ns at every
corner.

=========================================== ======================= ==========
Segment                                     Cells                   Budget
=========================================== ======================= ==========
Trunk, pin to root (2.0 mm)                 3 x ``sg13g2_buf_16``   0.60 ns
Root fanout group                           ``sg13g2_buf_16``       0.15 ns
Root gate and its buffer                    ``sg13g2_slgcp_1``,     0.45 ns
                                            ``sg13g2_buf_16``
Part buffer and line to the node (1.0 mm)   ``sg13g2_buf_16``       0.15 ns
Node and line to the tap (up to 0.9 mm)     ``sg13g2_buf_16``       0.35 ns
Tap                                         ``sg13g2_buf_16``       0.35 ns
Tap group                                   ``sg13g2_buf_16``       0.20 ns
Leaf gate and its buffer                    ``sg13g2_slgcp_1``,     0.45 ns
                                            ``sg13g2_buf_8``
Insertion                                                           2.70 ns
=========================================== ======================= ==========

The root gate's buffer stands on the side of row B where most of the
gate's registers are, the side on which the gate itself is placed. It
drives the part buffers of that side through the gap.

16.3 Spare cells
----------------

Release 2.0 carries spare cells for metal-only fixes, about 1 % of the
synthesized logic cells, in clusters of ten (two inverters, two NAND2, a
NOR2, two AND-OR-invert gates (``a21oi``, ``a22oi``), a multiplexer, a buffer and a
scan flop). The clusters are shared out among the units whose logic is most
likely to change, in the channel and the centre band, and are kept out of
the halos and the gaps' mouths. Every input is tied through a tie cell of
the cluster, every output is open, and each flop is clocked behind the
nearest root gate that an idle window stops and is stitched into the scan
chains. The integration notes give the placement and the procedure for a
fix.

Release 2.1 uses twelve of them. For each link a NAND2 and an inverter of
the cluster nearest the link's OR cell form the accepted word of section
14, and a buffer of the link's own cluster carries ``link{k}_ready`` from
its register, over 1 mm west, to the NAND. A used spare keeps its place and
is taken off its tie cell. No cell is added, moved or removed, and only the
wires and vias of Metal1 to TopMetal1 change. The revision for every size
carries the accepted word in its RTL, and its levels place spares by the
same rule, all of them unused.

17. Power grid
==============

Signals use Metal1 to TopMetal1. TopMetal2 carries power, with TopMetal1
straps, Metal1 rails and Metal5 stripes over the macros to reach their Metal4
supply pins. ``VDDARRAY`` joins ``VDD``. Each rail is fed at five taps on
TopMetal2 on the strip's centreline, at ``x = (2k - 1) W / 10`` for k = 1 to
5, where ``W`` is the die width. The static drop limit is 2 % per rail at
1.25 times the full-occupancy power, which is 1.6 % at the workload's own
power.

18. Power workloads
===================

The three power workloads run windows at a period of 1,024 cycles, long
enough for a full window to be processed within it: 372 radius pairs and
about 170 conflict cycles at 64 wires, 468 radius pairs and about 215
conflict cycles at 80 (section 10.1).

============ =================== ==================================================
Run          Occupancy           Window contents
============ =================== ==================================================
workload     full                every wire hit, 2 to 4 clusters a wire
quarter      quarter             ``WIRES / 4`` wires hit (16 of 64, 20 of 80),
                                 2 to 4 clusters a wire
idle         none                EOW words only
============ =================== ==================================================

Idle standard-cell power must be at most 15 % of that of the full run, and
quarter-occupancy power at most 40 %. Standard-cell power is total power less
macro power. Power and the share of cycles with each macro enable low are
measured from the first power window to the end of the last, which leaves
out the vote clear after reset and the settings.

Release 2.0 also holds the standard-cell power at the typical corner to at
most 3.10 mW in the idle run, 8.60 mW in the quarter run and 28.65 mW in
the full run, and the idle and quarter ratios to 13.5 % and 36 %.

18.1 Power by share
-------------------

Release 1.2's power at the typical corner (run PB1, on its final netlist
and extraction) is split below by share. The link-data shares are the
cells that switch with the words that the receiver drives on
``link{k}_data`` while ``link{k}_valid`` is low: the port buffers and
repeaters that carry each data pin across the channel, the logic that feeds
the skid registers and the first stage of the distance converters, and
the input power of those registers, whose gates are shut in such a cycle.

================================================ ========== ========== ==========
Share (mW)                                       Idle       Quarter    Full
================================================ ========== ========== ==========
Link port buffers and repeaters                  0.686      0.682      0.670
Logic feeding the skid registers                 0.589      0.592      0.605
Logic feeding the distance converters            0.202      0.225      0.285
Skid and converter input registers               0.396      0.402      0.420
Clock of the ungated branch, trunk excluded      1.508      1.646      2.111
Registers of the ungated branch, others          0.173      0.274      0.627
Clock trunk                                      0.196      0.196      0.196
Gated regions and ``cfg_clk`` domain             0.103      4.594      21.485
Other logic                                      0.009      0.466      2.253
Standard cells                                   3.863      9.078      28.652
================================================ ========== ========== ==========

The receiver offers a word in about one cycle in twenty even at full
occupancy (48 words and one EOW word a link in a window of 1,024 cycles),
so the link-data shares hardly change between the runs. Together they are
1.87 mW of the idle run's 3.86 mW. The clock of the ungated branch is the
other large share. It is made of the distribution of the ungated parts and
of the delay pads that balance them against the gated regions (section
16.2), and it switches in every cycle whatever the load.

18.2 Link data isolation
------------------------

The link data are held low at the pins while valid is low (section 14).
Behind the isolation cells the link-data shares then switch only on offered
words. What stays is the port buffers, which still follow the pins but
drive only the cell beside them, and the inputs of the isolation cells.
The saving is derived below from the shares of section 18.1. It is an
estimate, because the new implementation places and buffers the inputs
anew.

================================================ ========== ========== ==========
Estimate (mW)                                    Idle       Quarter    Full
================================================ ========== ========== ==========
Link-data shares of release 1.2                  1.874      1.902      1.980
Port buffers, 108 inputs at about 1.2 uW         0.13       0.13       0.13
Isolation cell inputs, 108 at about 0.3 uW       0.03       0.03       0.03
Offered words, two edges a bit a word            0.00       0.05       0.19
Saving                                           1.71       1.69       1.63
Standard cells after the saving                  2.15       7.39       27.02
Ratio to the full run                            8.0 %      27.3 %     100 %
================================================ ========== ========== ==========

A link offers a word in 4.8 % of the cycles of the full run (48 words and
an EOW word in 1,024 cycles), 1.3 % of the quarter run's and 0.1 % of the
idle run's. Behind the cells an offered word takes each bit that is 1 up
and down again, two edges, where the pins of release 1.2 changed each bit
in half the cycles, so the offered words keep twice their share of the
link-data power.

The cells lengthen the link input paths. Each data path now waits at its
cell for ``link{k}_valid``, and the cell then drives the net into the
channel that the port used to drive, 0.25 to 0.32 ns at slow for 23 to
39 fF. The valid pin reaches the 27 cells of its link through a buffer at
the middle of their row and one buffer for each group of seven cells,
which the placement script builds ahead of global placement (about 0.35 ns
at slow for both levels). Release 1.2 had 0.42 ns of setup slack on the
data paths and 0.23 ns on the valid paths, so the budget is about even and
must be shown on the placed design before routing. The cells are kit
cells in a wrapper (``tsf_link_isolate``), so synthesis keeps them and the
placement script finds them by name, and the resizer may size them up.
They add 108 cells of 9.07 um2 (980 um2, 0.1 % of the cell area) and
nothing to the clock. The clock of the ungated branch is kept as section
16.2 gives it, because the saving above meets the targets with margin.

19. Test
========

The design is fully scanned with at most 8 chains, each within one clock
domain and none ending on a synchronizer's first stage. The scan ports stand
in the RTL with their outputs tied low until insertion. Each scan output is
gated by ``scan_en``, so the test pins are constant in ``func``. Clock gates
pass the clock while ``scan_en`` or ``test_mode`` is 1, and the reset
synchronizers are bypassed while ``test_mode`` is 1.

20. Sizes
=========

The points of the design that depend on ``WIRES`` are listed below for
every size. ``N = WIRES / 4`` is the number of wires a layer and
``B = WIRES / 8`` the number of queue banks. Only ``tsf`` (64) and
``tsf80`` (80) are implemented in layout. The other sizes are built and
tested as RTL.

================================== ======== ======== ======== ======== ========
Point                              48       56       64       72       80
================================== ======== ======== ======== ======== ========
Wires a layer ``N``                12       14       16       18       20
Wire number bits                   6        6        6        7        7
Index bits                         4        4        4        5        5
Queue banks ``B``                  6        7        8        9        10
Adjacent pairs                     69       81       93       105      117
Radius pairs, full window          276      324      372      420      468
Pair positions                     72       84       96       108      120
Groups of 16 positions             5        6        6        7        8
Last offset ``256 WIRES - 1``      12,287   14,335   16,383   18,431   20,479
Offset bin width (units)           384      448      512      576      640
Hit map bits                       48       56       64       72       80
================================== ======== ======== ======== ======== ========

The wire field and the wrong-link check are given in section 4.1, the bank
and slot in section 6.1 and the offset axis in section 9. The axis covers
0 to ``1024 N - 1``, the extent of the even layers' cells, at every size.
The last wire of an odd layer stands at ``x = 1024 N``, so a line that
crosses the reference height in the last half pitch of layers 1 and 3 is
out of range at every size. A hit pair on the last wires of layers 0 and 1
with radii of 300 units has two of its four tangents on the axis (lanes 1
and 2, in offset bin 31). The same pair with radii of 100 units, or any
radii below 129 units, has none, because its lines cross the reference
height beyond the axis.

The merge unit finds the next radius pair in two levels. A pair position
``v`` runs over ``3 N x 2``: layer pair ``L = floor(v / 2N)``, index
``i = floor((v mod 2N) / 2)`` of wire ``a`` and partner ``v mod 2``. One
position per layer pair has no partner and stays 0, so the positions hold
the ``3 (2 N - 1)`` pairs. The positions are split into groups of 16, the
first group that still holds a hit pair is taken, and the first pair in it
is issued. Both levels fit one cycle up to 8 groups.

The write crossbar has 4 links by ``B`` banks, with one round-robin arbiter
for each bank. The window sequencer's two hit maps have ``WIRES`` bits, and
the merge unit's head registers two distances for each wire.

Every register of the interface document, every counter (16 bits) and every
field of the link and segment words keeps its width at every size, except
the wire number, which takes bit 4 of the cluster word above 64 wires
(section 4.1). The
``pairs`` field of the segment word (9 bits) holds the 468 radius pairs of
a full window at 80 wires without saturating. The pointers, slots and
macro addresses of the queues (section 6) and the vote banks are the same
at every size. Latency (section 12) is ``18 + C`` cycles at every size,
because no stage is added for the wider pair search or the longer hit maps.

21. Floorplan of tsf80
======================

21.1 Size
---------

``tsf80`` has ten queue macros (Q0 to Q9) and the four vote macros, 14 in
all. The plan put it at 35,300 instances, since one step of 8 wires added
about 2,080 cells in run R01 (31,106 cells at 64 wires, 29,027 at 56). The
first synthesis of the revision for every size, with R01's area-oriented
mapping, gives 38,474 cells at 80 wires and 33,476 at 64 (run SC1,
``make synth-count``), of which the assertions and their logic are 863
and 700. The count at 80 lies 3,174 cells from the plan, more than one
step, so the planned size is 38,500 instances, about 2,500 cells a step.
The revision holds more logic at 64 wires than R01's RTL (the isolation
cells, the timeout start and later fixes), so the step is scaled from the
two counts of one revision, and the cell area after scan of ``tsf`` by
their ratio.

==================================== ==================== ==============================
Quantity                             Value                Source
==================================== ==================== ==============================
Standard cells after scan            865,000 um2          752,630 um2 x 38,474 / 33,476
Macros                               1,192,748 um2        10 x 702.83 x 136.97 um,
                                                          4 x 419.95 x 136.97 um
Core area at 52 %                    3,957,000 um2        (865,000 + 1,192,748) / 0.52
Queue row of five macros             3,674 um             5 x 702.83 um and four gaps
                                                          of 40 um
==================================== ==================== ==============================

These figures are planning estimates. The outline is set again at RTL
freeze from the cell area of the frozen RTL.

21.2 Outline
------------

With five macros a row, the queue rows and the west block no longer fit a
4:1 outline side by side. Two outlines come near 4:1. Both have the area of
section 21.1, the queue and vote rows of ``tsf`` and the clock root at the
strip's centre.

=================================== ============================ ============================
Property                            A: west block beside rows    B: west block beside V0
=================================== ============================ ============================
Aspect used for the height          4.1                          4.0
Core (um)                           4,026.24 x 982.80            3,980.64 x 994.14
Die (um)                            4,046.40 x 1,005.48          4,000.80 x 1,016.82
Queue rows                          340 to 4,026 um, gaps        153 to 3,827 um, gaps
                                    of 42.72 um                  of 40 um
West block                          0 to 300 um, full height     0 to 900 um, north of
                                                                 row B
Trunk, west pin to root             2.02 mm                      2.00 mm
Root to the farthest register       2,013 um                     1,990 um
Counter and control paths           beside the channel and the   over or around Q5 from the
                                    centre band                  channel
=================================== ============================ ============================

The row fit sets a floor on the width. A row of five macros needs
4,014.15 um of core with the west block and its gap, and outline A leaves
only 12.09 um over it. The outline is therefore set, now and at RTL freeze,
with the core width the larger of the width at 52 % and aspect 4.1 and the
row's 4,014.15 um, in whole sites. The height follows from the area in
whole rows, so the aspect can rise above 4.1 when the cell area comes out
smaller than planned. In whole sites the floor is 4,017.60 um, because the
row start and the gaps fall on sites and each macro is moved east by up
to 0.48 um to bring its pins onto their tracks.

Outline A is chosen. It keeps every relation of the floorplan of ``tsf``:
the west block beside the channel and the centre band, the pins of the
west edge on the block that they serve and the queue rows from 340 um.
The clock costs the same on both. Release 2.1's root stands at the middle
gap of row B, 2,004 um from the west core edge, and the root of ``tsf80``
stands at the strip's centre, 2,013 um from it, so the trunk and the
distribution's half grow by about 9 um. Outline B saves no clock delay and
sends the control port's and the counters' paths over a queue macro.

21.3 Regions
------------

The regions of ``tsf80`` are listed below from south to north. ``x`` and
``y`` are measured from the south-west core corner.

================ ============== ============= =====================================================
Region           x (um)         y (um)        Contents
================ ============== ============= =====================================================
West block       0 to 300       all           clock, reset and test pins, control port, counters
Queue row A      340 to 4,026   0 to 137      Q0 to Q4, mirrored (MX), pins facing north
Queue channel    340 to 4,026   137 to 503    ingress, converters, crossbar, pointers, merge unit
Queue row B      340 to 4,026   503 to 640    Q5 to Q9, R0, pins facing south
Centre band      340 to 4,026   640 to 846    lanes, vote crossbar, vote pipelines, sequencer, root
Vote row         centred        846 to 983    V0, V1, output unit, V2, V3; R0, pins facing south
================ ============== ============= =====================================================

Bank ``k`` of row A sits below bank ``k + 5`` of row B. Row B stands 133
rows (502.74 um) above the core edge. The channel is 366 um high, 42 um
more than in ``tsf``, because it holds the pointers of ten banks and the
head registers of 80 wires, about 15 % more cells along 10 % more length.
The centre band keeps the rest (206 um). The vote row is centred on the
root at the strip's centre. Macros keep gaps and halos of at least 40 um.
The floorplan script stops with an error when a row does not fit the core.

21.4 Crossing of queue row B
----------------------------

Row B has no gap at the centre. The radius-pair bus, about 60 wires,
crosses row B over the middle macro Q7 on TopMetal1, between the power
straps, at the strip's centre, about 180 um inside the west end of Q7. The merge
unit's output registers are placed just south of Q7's halo and the first
registers of the tangent lanes just north of it, so that the crossing is
one register-to-register path of about 220 um (the macro's 137 um and its
two halos). In placement run P80A the placement script held 170 registers
south of Q7 and 69 north of it at the strip's centre. A crossing through the nearest gap, about 200 um away, would lengthen
the capture-to-radius-pair path of release 1.0 by about 0.16 ns, and a
register there would add one cycle to the latency.

21.5 Pins and supply taps
-------------------------

The pins follow the rules of ``tsf``. Link ``k`` sits on the south edge
above queue bank ``k`` of row A, on TopMetal1 over the macro, so Q4 has no
link above it. The segment link sits on the north edge between V1 and V2.
The clocks, resets, control port and test pins sit on the west edge around
the centreline. The supply taps are at ``x = (2k - 1) W / 10`` with the die
width ``W`` of 4,046.40 um, at 404.64, 1,213.92, 2,023.20, 2,832.48 and
3,641.76 um, on the centreline.

21.6 Clock budget
-----------------

The tree of ``tsf80`` has the distribution of section 16.2, with the root
at the strip's centre. Each half keeps two nodes and eight stretches, which
are 252 um long. The gaps of row B (42.72 um) lie wholly within the
macros' halos and hold no cells, so the parts of section 16.2 that stand
in a gap move:

* the trunk runs just south of row B's halo, along the channel, with its
  middle buffer at about 1,000 um and the root at the strip's centre;
* the root gates of the input, queue and merge regions and the link gates
  stand in the channel beside the root, just south of Q7's halo;
* the root gates of the lanes, vote and output regions stand north of Q7's
  halo, and their clock crosses Q7 on TopMetal1 beside the radius-pair bus
  (about 220 um), which the root gate line of the table counts;
* each root gate's buffer drives the part buffers of its own side, and the
  part buffers of the other side over Q7 on TopMetal1.

The budget is given segment by segment below. The slow column is that of section 16.2 with the trunk of section 21.2. The
typical and fast columns scale it by the ratios that release 2.1 measured
on its tree (run CK22: 1.813 / 2.768 at typical and 1.258 / 2.768 at
fast). These are estimates.

=========================================== ========== ========== ==========
Segment                                     Slow (ns)  Typ (ns)   Fast (ns)
=========================================== ========== ========== ==========
Trunk, pin to root (2.02 mm)                0.61       0.40       0.28
Root fanout group                           0.15       0.10       0.07
Root gate and its buffer                    0.45       0.29       0.20
Part buffer and line to the node (1.0 mm)   0.15       0.10       0.07
Node and line to the tap (up to 0.9 mm)     0.35       0.23       0.16
Tap                                         0.35       0.23       0.16
Tap group                                   0.20       0.13       0.09
Leaf gate and its buffer                    0.45       0.29       0.20
Insertion, budget                           2.71       1.77       1.23
Insertion of release 2.1 (CK22)             2.768      1.813      1.258
Insertion of tsf80, expected                2.78       1.82       1.26
=========================================== ========== ========== ==========

Release 2.1's tree came in 0.068 ns over its budget at slow, so the
expected insertion of ``tsf80`` adds that to the budget. It lies 0.22 ns
under the 3.0 ns limit at slow. Skew depends on the balance within the
distribution, which is unchanged, so it is expected near release 2.1's
0.572, 0.385 and 0.268 ns, under the 0.6 ns limit.
