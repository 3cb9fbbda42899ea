Error-log-3: release 1.2
========================

Error-log-3 is the release run of release 1.2: one ``make signoff`` on a
fresh clone of commit e67e3ec (tag ``v1.2``), with ``build/`` linked to a
new, empty cache folder, at 8 threads (the flow's ``NUM_CORES`` and
``-threads 8`` in the Makefile). It built 1.1 from synthesis through its
ECO, signed it off with its own checks, then ran the release 1.2 ECO stage
on 1.1's final database, signed that off and ran its own checks and the
copy's planted faults. It took 8,558 s (143 minutes) and exited with
status 0. ``make views``, ``make error-log-views``, ``make
error-log-picture`` and ``signoff run --release`` on both configurations
then ran in the same clone.

It repeated run route-8 (1.1) and run error-log-2 (1.2) exactly. Sign-off
recorded the same 17 figures for each configuration, so both ``record``
checks passed against ``runs/signoff.csv``. 1.1's ECO stage wrote the same
DEF as route-8 (md5 e930f68e0275cf6792e3123d60f871ad), and the release 1.2
ECO stage wrote the same DEF and netlist as error-log-2 (md5
be8b91bbd59c55c4ff70ea1884072496 and 6df2142066633b753ebc7ce68eaf397e).
The clock, area, hold, scan shift and reset X reports of both databases are
identical line for line with those of the development build (lines that
name folders or times aside). 1.1's floorplan log in the development build
was incomplete (an interrupted run), so its floorplan lines were compared
with route-7's figures (53.01% and 1.401:1 at the start, 57.95% final, the
same chain lengths): equal. No figure differs.

Stage times
-----------

From the results' file times, in minutes from the start of ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended at
     - Took
   * - Synthesis, floorplan
     - 2
     - 2
   * - Placement
     - 7
     - 5
   * - Clock tree
     - 9
     - 2
   * - Global route
     - 17
     - 8
   * - Detailed route (1,872 s in ``detailed_route``)
     - 49
     - 32
   * - 1.1's ECO stage and GDS
     - 54
     - 5
   * - ``signoff run signoff/rme.toml``
     - 70
     - 16
   * - 1.1's own checks, bump sources
     - 83
     - 13
   * - Release 1.2 copy and its synthesis
     - 84
     - 1
   * - Release 1.2 ECO stage (patch, proof, insertion, sizing, routing,
       repair, GDS)
     - 102
     - 18
   * - ``signoff run signoff/rme_error_log.toml``
     - 117
     - 15
   * - Release 1.2 own checks and the copy's planted faults
     - 143
     - 26

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-8 (1.1)
     - Error-log-3, 1.1
     - Error-log-2 (1.2)
     - Error-log-3, 1.2
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, ``record`` 17 of 17
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17
   * - Setup at SS, func and shift (ps)
     - +6.14, +49.4
     - +6.14, +49.4
     - +6.11, +49.4
     - +6.11, +49.4
   * - Hold at FF, func and shift (ps)
     - +4.6, +5.5
     - +4.59, +5.54
     - +4.91, +5.58
     - +4.91, +5.58
   * - Hold at TT (ps)
     - +12.5
     - +12.49
     - +12.5
     - +12.53
   * - Static IR drop, worst rail; power
     - 2.32%, 126.6 mW
     - 2.32%, 126.6 mW
     - 2.32%, 126.7 mW
     - 2.32%, 126.7 mW
   * - Coverage, lines and branches
     - passes
     - 99.77%, 99.50%
     - 99.77%, 99.52%
     - 99.77%, 99.52%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ECO changes (sign-off goals)
     - 3 SLVT swaps, 2 resized, 1 drive buffer, 2 delay cells
     - the same (DEF md5 equal)
     - 316 added, 0 removed, 0 moved, 540 nets routed again
     - 316 added, 0 removed, 0 moved, 540 nets routed again (DEF md5
       equal)
   * - Clock report
     - pass
     - pass, lines equal
     - pass
     - pass, lines equal
   * - Area report
     - 57.9%, 6.6% SLVT, hold cells 2.43%
     - the same
     - 58.1%, 6.6% SLVT, hold cells 2.42%
     - the same
   * - Scan shift, reset X, floorplan, hold report
     - pass
     - pass
     - pass
     - pass
   * - Copy's planted faults
     - (not part of 1.1)
     - (not part of 1.1)
     - five caught
     - five caught (BENCH FAULTS PASS)

Views, picture and release bars
--------------------------------

``make views`` (1.1, 581 s) and ``make error-log-views`` (1.2, 579 s), both
at 4 threads and side by side, passed with their read-back checks, and the
views time as sign-off does:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.1 setup, hold (ps)
     - 1.2 setup, hold (ps)
   * - func SS
     - 6.14, 25.63
     - 6.11, 25.69
   * - func FF
     - 173.58, 4.58
     - 173.76, 4.91
   * - shift SS
     - 49.43, 25.63
     - 49.37, 25.69
   * - shift FF
     - 581.40, 5.54
     - 581.41, 5.58

``make error-log-picture`` drew ``runs/error-log-3.png`` from the release
1.2 database against 1.1's: 316 cells added (50 registers named in
``u_copy``; by region 167 in the copy engine's, 83 in the decoder's, 18 in
the configuration block's, 15 in the owner table's, 8 in the lease
store's, 3 in the sequencer's, 1 in head 2's and 21 where no named
register stands within their 10 um square) and 14 resized (6 in the
decoder's region, 8 in the sequencer's); 57,746 cells kept. The picture is
byte-identical to the one drawn from error-log-2's database. Given a
reference that the database was not changed from (1.1's synthesis
database, tried on error-log-2's database), the script stops with an error
(3,820 cells of the reference missing) and draws nothing.

.. image:: error-log-3.png
   :width: 640

Added cells in magenta, resized in cyan, over the block dimmed by unit
(colours as in route-7's picture).

With ``signoff/pending`` empty, ``signoff run --release`` (at ``-j 4``, each
with its own ``--out``) ran whole on both databases of the same clone and
passed:

.. code-block:: text

   signoff run signoff/rme.toml --release -j 4 --out build/signoff/rme_release  (1,994 s)
   SIGNOFF PASS rme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rme_error_log.toml --release -j 4 --out build/signoff/rme_error_log_release  (2,086 s)
   SIGNOFF PASS rme_error_log: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first of the two ran beside the two views runs; times are wall-clock.

What was not run
----------------

The protocol models (``make model``) and ``make area-growth`` and ``make
exceptions-report`` were not run again; their inputs did not change since
the runs that recorded them. Scan capture is not timed, and the memories
have typical-only views, as in 1.1.
