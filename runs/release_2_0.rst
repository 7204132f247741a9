.. ------------------------------------------------------------------
.. release_2_0.rst  release run from a clean clone of c784e80
.. ------------------------------------------------------------------

Release 2.0
===========

Release 2.0 is commit c784e80, which holds both levels and the figures
recorded for each. A clean clone of it, beside the locked limits, ran the
following steps on 2026-12-21. The two levels' sign-offs ran side by side,
each pinned to its share of the cores (``SIGNOFF_JOBS`` 6 and 9).

==================================================================  ==========  =========
Step                                                                Time        Exit
==================================================================  ==========  =========
``sh .ci/run`` (``make ci``), with an empty home folder             29.0 min    0
``make signoff-level`` (released level), ``SIGNOFF_JOBS=6``         71.6 min    0
``make signoff-level LEVEL=evenlode_rxb_dual``, ``SIGNOFF_JOBS=9``  24.6 min    killed
``make handoff``, ``make -k check_views``, ``make current``         3.5 min     0
``make signoff-level LEVEL=evenlode_rxb_dual`` with every check     40.0 min    0, partial
but DRC, ``SIGNOFF_JOBS=7``
``make LEVEL=evenlode_rxb_dual handoff``, ``check_views``,           6.0 min     0
``check_views_bad`` and ``current``
==================================================================  ==========  =========

1 Continuous integration
========================

``make ci`` passed at both levels: the released level in 22.3 minutes and
the derivative in 28.9, side by side. It rebuilt both layouts from the
clean clone, the released ``final.def`` with SHA-256 a444e7bc...5ecb1988
(release 1.0's) and the derivative's with f8eb2702...89b95bfa, the same as
the build that its figures were recorded on.

2 Released level
================

The sign-off gave SIGNOFF PASS, with the lock compared, the kit's main and
extra DRC rules, and the ``record`` check comparing every recorded figure::

    PASS  slack        57 of 57 items passed, 1092 s
    PASS  ir           2 of 2 items passed, 3108 s
    PASS  mutants      2 of 2 items passed, 3495 s
    PASS  drc          3 of 3 items passed, 4269 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS evenlode_rxb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its hand-off views were written from the sign-off's parasitics while its
DRC went on, and passed their checks. ``make current`` read the worst
current density at 0.188 of the LEF limit, on the workload's 118.0 mW.

3 Derivative
============

The derivative's whole sign-off was stopped after 24.6 minutes by the
machine's out-of-memory killer, which ended its sign-off process (11.5 GB)
while both sign-offs and a hand-off ran at once::

    Out of memory: Killed process 29983 (python3) total-vm:17454368kB, anon-rss:11522764kB
    make: *** [Makefile:479: signoff-level] Killed

Its checks had passed up to then: lock, design, size, bench, placement,
structure, antenna, grid, coverage, equiv, crossings, electrical,
parasitics, slack and corners. The whole run takes about 2.3 hours at this
size, and the time left in the working session did not hold another. A run
of every check but DRC was made from the same clone once the released
level's sign-off had ended, with the ``record`` check comparing::

    PASS  slack        57 of 57 items passed, 1219 s
    PASS  lvs          11 of 11 items passed, 1783 s
    PASS  rtl          7 of 7 items passed, 1857 s
    PASS  ir           2 of 2 items passed, 1953 s
    PASS  routing      6 of 6 items passed, 2371 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PARTIAL evenlode_rxb_dual (not signed off): 29 passed; not applicable: frozen, rebuilt,
      levels, faults; not run: drc

Every recorded figure lay within its 2%: setup +0.140 ns, hold +0.102 ns,
137.7 mW, 148,059 cells synthesized and 619,587 bench cycles among the 18.
LVS compared 380,323 instances, 168,411 nets and 120 ports with no fault,
the SRAMs as black boxes. Coverage was 100% of 1,177 lines and 528 branches,
and mutants 30 of 30 and 18 of 20 (95 and 103). The RTL check proved 24,422
of 24,463 registers' next states and left 41 to 64 random runs of 20,000
cycles. ``make current`` read the worst current density at 0.275 of the
LEF limit, on a Metal1 VSS shape at (703, 299) um.

The hand-off views of the derivative were written from the sign-off's
parasitics and passed ``make check_views``: the LEF holds 118 signal pins
against the netlist, pin list and DEF with the notch free, and the Liberty
models lie within 20 ps of the flat timing at every port outside the listed
exceptions (integration notes, section 9.5). ``make check_views_bad`` showed
each part failing on a spoilt input. The loop report times 1,056 endpoints
at +0.660 ns or more, with no exception on a loop path.

4 Open
======

The derivative's final layout has not been through the sign-off's DRC deck
(``signoff/pending``, row ``dual_release_drc``). Its routing check (the
router's own rule check with the technology LEF, opens, shorts) passed, and
the deck passed on the first full pass of the same outline, grid and
macros (run record of the derivative's first full pass), but the layout has
changed since: six row-end straps, new placement and routing, and the
post-route repair. Release 2.0 is therefore signed off at the released level
and not at the derivative, until a whole run of the derivative passes.
