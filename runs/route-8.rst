route-8: release 1.1
====================

Route-8 is the release run of release 1.1: one ``make signoff`` on a fresh
clone of commit 7419b10, with an empty build folder, at 8 threads (the
flow's ``NUM_CORES`` and ``-threads 8`` in the Makefile). It ran from
synthesis through the ECO, the whole sign-off and the project's own checks
in 5,588 s (93 minutes) and exited with status 0. ``make views`` then ran on
its database in the same clone.

It repeated route-7 exactly. Sign-off recorded the same 15 figures, so its
``record`` check passed against the ``runs/signoff.csv`` that route-7 wrote,
and the clock, area, hold and floorplan reports are identical line for
line. The detailed router took the same path (19,493, 1,748, 1,275 ...
0 violations), and the ECO made the same changes (three cells to SLVT, two
drivers resized, one drive buffer and two delay cells).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/rme.toml`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks passed, ``record`` included
   * - Setup at SS (func, shift)
     - +6.14 ps, +49.4 ps
   * - Hold at FF (func, shift)
     - +4.6 ps, +5.5 ps
   * - Static IR drop, power
     - 2.32%, 126.6 mW
   * - Clock report
     - pass; shift at SS: core 277 to 328 ps, heads up to 288 ps
   * - Scan shift, reset X check, area, hold and floorplan reports
     - pass (57.9% utilization, 6.6% SLVT, hold cells 2.43%)

``make views`` on the same database took 852 s at 4 threads and passed,
``make views-check`` included. Every view read back cleanly, and the views
time as sign-off does (func SS setup 6.14 ps and hold 25.63 ps, func FF hold
4.58 ps, shift SS setup 49.43 ps, shift FF hold 5.54 ps).

With ``signoff/pending`` empty, ``signoff run signoff/rme.toml --release``
ran on the same database and passed (SIGNOFF PASS, 29 checks passed).

``runs/route-8-signoff.txt`` and ``runs/route-8-own-checks.txt`` are
excerpts of its log.
