.. ==========================================================================
.. r17_mutants.rst
.. Bench cases for the mutants that survived SO3
.. ==========================================================================

R17: mutant margin
==================

The mutant check of SO3 passed exactly at its bars, with 26 of 30 mutants
caught over all modules and 14 of 20 in control logic. Ten mutants
survived, among them:

.. code-block:: text

   survivor 20 (all): rtl/tsf_merge.sv:130: u_merge.head_valid[123] inverted in
     'capture_hit[w][entry] || head_valid[w][entry]', in the logic of u_merge.current_valid
   survivor 103 (control): rtl/tsf_link_in.sv:86: g_link[2].u_link_in.head_present stuck at 0
     in '!head_present', in the logic of g_link[2].u_link_in.out_valid

Each survivor was traced from its RTL line to what it changes at the
ports. Five change the outputs only in cases that the bench never made,
and new bench cases now make them. Five change no output under any legal
input, as set out below. The design was not changed.

Cause and fix
-------------

The queue write arbiter (21) only lost its rotation after links 1 or 2,
so two links could shut out the other two. The bench never kept all four
links on one bank for long enough. The interface now states that a waiting
link is granted before any other link is granted twice, and the
``hazards`` run streams 40 clusters from every link into each queue bank in
turn, failing when a link waits 9 cycles.

Both link ingress survivors need an event in the cycle of a forced close.
Mutant 109 shows when the fourth EOW word is accepted in the very cycle in
which the timeout expires, and 103 when a wrong-link word is the last word
before a forced close. The specification now gives the exact edge of the
timeout (section 7.2), and the ``hazards`` run places the fourth EOW word
one cycle before and in the cycle of the timeout on each link in turn,
then sends wrong-link words on that link through a forced close.

The two merge survivors differ. Mutant 25 makes the first entry of wire
48 ready before its capture, which only shows when that wire is read after
the other wires of its bank. The ``mixed`` run now fills the rest of the
bank of every wire in turn, in two windows with new distances. Mutant 20 only delays the
second entry of wire 61 by one cycle, so the results stay right. The
specification now makes the latency exact for a window on one wire pair,
and the ``latency`` run checks it on all 93 pairs with one and two
clusters a wire.

The distance tables of the bench had slopes of 4 to 40 only (R09). The
``settings`` run now commits two tables, one with slopes of 64 to 127 and
one with 128 to 255 and some bases near 1023, and sends four windows on
each.

Survivors without an observable change
--------------------------------------

Three survivors hold a root clock enable high: the input region
(13 and 93) and the lanes region (108). Each region's gate closes only
after its registers have settled, with no window open, the skid
registers and converters empty, and no radius pair in the lanes. In that
state every register of the region loads the value it already holds, so
an extra clock edge changes nothing, and ``link{k}_ready`` stays low
either way. No hold rule at the ports can tell them apart.

Mutant 97 clears bit 9 of a forwarded count, which matters only at counts
of 511 and above. The tags keep counts within one window, and a search
over every radius pair on every one of the 93 wire pairs gives at most 120
votes to one bin in a window, so no count reaches 511.

Mutant 106 lets the kept count of a queue slot reach 3 instead of 2, so a
wire with three or more clusters keeps one more entry at close. The extra
entry is never read, and the head moves past it when the bank releases the
window, once it has read its kept entries, about 17 cycles after the close
at most. The open window loses one of
its 30 free entries only until then, and no link can deliver 30 clusters
to one wire in that time.

Each of the ten mutants was also set by hand in a copy of the RTL and the
twelve runs repeated, with a signature of every output in every cycle.
The five mutants above left every signature unchanged. Two more faults,
slope bit 7 and slope bit 6 held at 0 in the converters, failed the
``settings`` run.

Results
-------

The survivors of SO3 before and after are listed below.

.. list-table:: Survivors of SO3 and their verdicts
   :header-rows: 1

   * - Mutant
     - Change
     - SO3
     - M1
     - Caught by
   * - 13
     - ``input_busy`` held high, input region always clocked
     - survived
     - survived
     - none, no output changes
   * - 20
     - ``head_valid`` of wire 61, entry 1, inverted in the merge unit
     - survived
     - caught
     - ``latency``, one wire pair a window
   * - 21
     - rotation of one queue bank's arbiter loses bit 1
     - survived
     - caught
     - ``hazards``, every link on one bank
   * - 25
     - ``capture_hit`` of wire 48, entry 0, inverted in the merge unit
     - survived
     - caught
     - ``mixed``, each wire read last in its bank
   * - 93
     - ``window_open`` held high in the input region's enable
     - survived
     - survived
     - none, no output changes
   * - 97
     - bit 9 of a forwarded count held at 0 in vote bank 1
     - survived
     - survived
     - none, counts stay below 121
   * - 103
     - link 2 passes a wrong-link word behind a forced boundary
     - survived
     - caught
     - ``hazards``, wrong-link words through a forced close
   * - 106
     - kept count of queue bank 5 reaches 3
     - survived
     - survived
     - none, no output changes
   * - 108
     - ``merge_busy`` held high in the lanes region's enable
     - survived
     - survived
     - none, no output changes
   * - 109
     - link 1 forces a boundary in the cycle of its own EOW word
     - survived
     - caught
     - ``hazards``, fourth EOW word in the cycle of the timeout

The run (M1) was ``signoff run signoff/tsf.toml --only
lock,design,bench,coverage,mutants`` on the frozen RTL, with the same draw
as SO3. It took 59 min on two cores, most of it in building the bench
three times, and ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2302 s
   PASS  coverage     3 of 3 items passed, 2306 s
   PASS  mutants      2 of 2 items passed, 3521 s
   SIGNOFF PARTIAL tsf (not signed off): 4 passed; not applicable: lock

The figures before and after are listed below.

.. list-table:: Function figures of SO3 and M1
   :header-rows: 1

   * - Figure
     - SO3
     - M1
   * - Mutants caught, all modules (bar 85 %)
     - 26 of 30, 86.7 %
     - 29 of 30, 96.7 %
   * - Mutants caught, control logic (bar 70 %)
     - 14 of 20, 70.0 %
     - 16 of 20, 80.0 %
   * - Coverage, lines / branches
     - 99.88 % / 98.16 %
     - 99.88 % / 98.47 %
   * - Latency / pair rate
     - 21 cycles / 99.98 %
     - 21 cycles / 99.98 %
   * - Bench time, twelve runs
     - 0.6 s
     - 1.0 s

The new cases report these lines when a mutant is set:

.. code-block:: text

   21   ERROR cycle 1691: link2 waited 9 cycles for queue bank 4
   20   ERROR cycle 28963: window 458 with 4 pairs and C 2: latency 24, expected 23
   25   ERROR cycle 8830: segment word 7808040302000000, expected 7808040402000000 (window 120)
   103  ERROR cycle 9543: timeout edges: counter 021 read 2751, expected 2750
   109  ERROR cycle 7719: link0_ready high after its EOW of window 24

Not checked
-----------

The lock check had nothing to compare in this worktree, and the other
groups (gate-level runs, timing, layout) were not run. The five survivors
above stay survivors, because the sign-off's proof did not decide them
within its time. Three comments of the bench were reworded after M1, and
its code is as run.

The RTL will change for the window number in the EOW word and for more
clock gating, which redraws some mutants. The new cases aim at the faults
and not at one drawn bit: the arbiter case covers every bank and link, the
late capture case every wire, and the latency case every pair.

Redraw on the frozen RTL of commit 4c87c40
------------------------------------------

The window number and the new clock gates changed the RTL, which redrew
part of the sample. Run M2 (``signoff run signoff/tsf.toml --only
lock,design,bench,mutants``, 1,777 s for the mutants) caught 27 of 30 over
all modules and 14 of 20 in control logic, so control logic is again at
its bar. The survivors are listed below.

.. list-table:: Survivors of M2
   :header-rows: 1

   * - Mutant
     - Change
     - Reason it survives
   * - 6 (all)
     - ``force_eow`` stuck at 0 in the late-EOW force of link 2
     - not analysed
   * - 13 (all)
     - test enable of the link 0 gate inverted at the input root gate
     - shows only when a test pin rises, which the function runs hold at 0
   * - 15 (all)
     - ``scan_en`` stuck at 1 at a scan output gate
     - the scan output's placeholder input is tied low until scan stitching
   * - 92 (control)
     - ``force_eow`` stuck at 0 in the wake of the link 2 gate
     - no bench case yet: a timeout on an idle link
   * - 97 (control)
     - bit 9 of a forwarded count held at 0
     - unreachable, as in M1
   * - 104 (control)
     - a kept count can reach 3
     - never read, as in M1
   * - 106 (control)
     - lanes enable held on by ``merge_busy``
     - power only, as in M1
   * - 107 (control)
     - ``!accept_eow`` stuck at 1 in the force of link 1
     - no bench case yet: the timeout in the cycle of the link's own EOW
   * - 108 (control)
     - ``ahead_number != open_number`` stuck at 0 on link 0
     - no bench case yet: an EOW kept for more than one window

M3: window numbers
------------------

The freeze with the window number in the EOW word redrew the mutants, and
the check again passed at its bars, with 27 of 30 caught over all modules
and 14 of 20 in control logic. Three control survivors sat in the new logic
of the link ingress, each on a link that the bench never drove into its
case. The lost-EOW case ran on link 3 only and the EOW ahead case on link 2,
so link 0 never kept an EOW for a later window (108). The only timeout with
an idle link was on link 3, so the timeout alone never had to open the clock
gate of link 2 (92). Both cases of the ``links`` run now go through every
link in turn, the second as a new case in which a link misses its EOW and
sends nothing until after the forced close.

Mutant 107 forces a boundary on link 1 in the cycle of its own EOW word, as
109 did before it. It was missed because the edge of the timeout moved by
one cycle with the window number, since an EOW word now counts as delivered
when it is compared at the head of the skid register. A short Icarus
simulation of the frozen RTL with a ``TIMEOUT`` of 40 closed the window normally for a fourth
EOW word 43 cycles after the first. One offered a cycle later was held off
and arrived late in the next window, with two link errors. The
specification (section 7.2) gave ``TIMEOUT + 2`` and now gives
``TIMEOUT + 3``, and the ``hazards`` run places the fourth EOW word
``TIMEOUT + 1`` to ``TIMEOUT + 3`` cycles after the first on each link.

The new cases report these lines when a mutant is set:

.. code-block:: text

   92   ERROR cycle 12598: forced close 196 cycles after the first EOW, TIMEOUT 100
   107  ERROR cycle 8136: link0_ready high after its EOW of window 28
   108  ERROR cycle 1511: link0_ready high after its EOW of window 3

The survivors of the redrawn check before and after are listed below.

.. list-table:: Link ingress survivors of the redrawn check
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - M3
     - Caught by
   * - 92
     - link 2 not woken by a forced EOW
     - survived
     - caught
     - ``links``, EOW missing on an idle link
   * - 107
     - link 1 forces a boundary in the cycle of its own EOW word
     - survived
     - caught
     - ``hazards``, fourth EOW word in the cycle of the timeout
   * - 108
     - link 0 releases a kept EOW at the next close
     - survived
     - caught
     - ``links``, lost EOW on every link

The run (M3) was ``signoff run signoff/tsf.toml --only
design,bench,mutants`` on the frozen RTL, with the same draw. It took
58 min on four cores and ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3216 s
   PASS  mutants      2 of 2 items passed, 3394 s
   SIGNOFF PARTIAL tsf (not signed off): 3 passed; not run: lock, coverage, ...

The figures before and after are listed below.

.. list-table:: Mutant figures before and after M3
   :header-rows: 1

   * - Figure
     - Before
     - M3
   * - Mutants caught, all modules (bar 85 %)
     - 27 of 30, 90.0 %
     - 27 of 30, 90.0 %
   * - Mutants caught, control logic (bar 70 %)
     - 14 of 20, 70.0 %
     - 17 of 20, 85.0 %

M3 also gave a latency of 21 cycles and a pair rate of 99.98 %. Survivors
6, 13 and 15 (all modules) and 97, 104 and 106 (control) were left as they
stand. Coverage, the lock check and the gate-level runs were not part of
M3.
