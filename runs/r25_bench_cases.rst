.. ==========================================================================
.. r25_bench_cases.rst
.. Bench cases of review findings W2, W9, W11 and mutant 6
.. ==========================================================================

R25: bench cases of W2, W9 and W11
==================================

Three findings of the review after the freeze had no testbench case. Each
now has a case in the ``links`` test, run in its default sequence and
alone with ``+case=``. ``tests/bench/run_seeds.sh`` builds the bench with
Verilator on the RTL, the kit's SRAM models and two-state models of the
three kit cells that the RTL instantiates, and runs one test over a range
of seeds (``make bench-seeds``). It fails on an unknown test name
(``make bench-seeds-bad``).

The results over seeds 1 to 40 are listed below.

.. list-table:: Cases over seeds 1 to 40
   :header-rows: 1

   * - Finding
     - Case
     - What it checks
     - Seeds failed
   * - W2
     - ``timeout``
     - link 3's late EOW word offered 3 cycles before to 3 cycles after
       the expiry of the next window's timeout; every later window and the
       counters
     - 14 of 40
   * - W9
     - ``held``
     - three links hold a word against a low ready while the fourth EOW
       comes 600 cycles late; no word lost or doubled
     - 0 of 40
   * - W11
     - ``lag``
     - a lag of two and of three windows; the windows between compared
       with the model, every window after the realignment right
     - 0 of 40
   * - all
     - ``links`` with every case
     - as above
     - 11 of 40, each on the timeout case

Timeout case
------------

Every failure of the timeout case is the same. Section 7.2 of the
specification puts the expiry of the timeout ``TIMEOUT + 3`` cycles after
the acceptance of a window's first EOW word. The counter starts when that
word leaves its link's skid register, one to three cycles after its
acceptance when its converter is stalled. A late EOW word offered in those
cycles is accepted into the window that the specification has already
closed:

.. code-block:: text

   seed 1   ERROR cycle 8693: late EOW offered 1 cycles after the timeout was accepted in that cycle
   seed 24  ERROR cycle 10565: late EOW offered 2 cycles after the timeout was accepted in that cycle
   seed 38  ERROR cycle 12236: late EOW offered 3 cycles after the timeout was accepted in that cycle

The word then discards the clusters that the link sent after the previous
forced close, so the window loses pairs that the specification keeps in it
(60 pairs in place of 68 on seed 1, offset +1). The sign-off bench runs
``links`` on seed 1 only, where the first EOW word of that window does not
wait, so it passes. The RTL is frozen and unchanged. The miss is open and
listed in the design review and the README; ``make bench-timeout`` fails
on it.

Each case was seen to fail on a bad expectation in a scratch copy of the
bench: one link error more than the model gives (timeout, lag), one
wrong-link word more (held), a held time of 3,000 cycles (held), the
timeout boundary a cycle early (timeout) and the older clusters moved into
window ``n`` (lag).

Mutant 6
--------

Mutant 6 of the sign-off's sample holds ``force_eow`` at 0 in the late
force of link 2, so that a late EOW word compared in the cycle of the
forced close discards in the open window instead of putting the boundary
behind it. It had survived every draw since the window number. The
``hazards`` test now offers a late EOW word on each link one cycle before
and in the cycle of the timeout's expiry. In a scratch copy of the RTL
with the mutant on link 2, that test failed on 8 of seeds 1 to 10, seed 1
among them:

.. code-block:: text

   ERROR cycle 17811: forced close 254 cycles after the first EOW, TIMEOUT 200

The RTL passes the test on seeds 1 to 40. The sign-off's function groups
(``make function-check``) then gave the figures below.

.. list-table:: Function groups before and after
   :header-rows: 1

   * - Figure
     - Before (commit a37a939)
     - After
   * - Bench items
     - 16 of 16 passed
     - 16 of 16 passed
   * - Line and branch coverage
     - 99.885 % and 98.542 %
     - 99.885 % and 98.542 %
   * - Mutants caught, all modules
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - Latency and pair rate
     - 21 cycles, 99.98 %
     - 21 cycles, 99.98 %

Survivors 13 and 15 (all modules) and 97, 104 and 106 (control) stand as
recorded in R17. The gate-level runs were not part of these runs.
