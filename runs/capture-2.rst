Capture-2: release 1.3
======================

Capture-2 is the release run of release 1.3: one ``make signoff`` on a
fresh clone of commit 8803e3e, with ``build/`` linked to a new, empty cache
folder, at 8 threads (the flow's ``NUM_CORES`` and ``-threads 8`` in the
Makefile). It built 1.1 from synthesis through its ECO and signed it off
with its own checks, ran the release 1.2 ECO stage on 1.1's final database
and signed that off with its own checks and the copy's planted faults, then
ran the capture stage on 1.2's final database and signed it off in
``func``, ``shift`` and ``capture`` with its own checks. It took 11,198 s (187 minutes) and
exited with status 0. ``signoff run --release`` on the three
configurations (each at ``-j 4`` with its own ``--out``, started as soon as
the stage that it reads had finished) and ``make capture-views`` ran in
the same clone.

It repeated run error-log-3 for 1.1 and 1.2 exactly, and run capture-1 for
1.3. 1.1's ECO stage wrote the DEF of route-8 and error-log-3 (md5
e930f68e0275cf6792e3123d60f871ad), the release 1.2 stage the DEF and
netlist of error-log-2 and error-log-3 (md5
be8b91bbd59c55c4ff70ea1884072496 and 6df2142066633b753ebc7ce68eaf397e),
and the capture stage, which planned no delay cell, the same two files
again. Each configuration's sign-off recorded the same figures as
``runs/signoff.csv`` holds, so all three ``record`` checks passed.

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
     - 1
     - 1
   * - Placement
     - 7
     - 6
   * - Clock tree
     - 9
     - 2
   * - Global route
     - 17
     - 8
   * - Detailed route
     - 47
     - 30
   * - 1.1's ECO stage and GDS
     - 54
     - 7
   * - ``signoff run signoff/rme.toml``
     - 68
     - 14
   * - 1.1's own checks, bump sources
     - 80
     - 12
   * - Release 1.2 copy and its synthesis
     - 81
     - 1
   * - Release 1.2 ECO stage
     - 103
     - 22
   * - ``signoff run signoff/rme_error_log.toml``
     - 117
     - 14
   * - Release 1.2 own checks and the copy's planted faults
     - 143
     - 26
   * - Capture stage (capture timed at FF, TT and SS, repair in three
       modes, GDS)
     - 151
     - 8
   * - ``signoff run signoff/rme_capture.toml``
     - 171
     - 20
   * - Release 1.3 own checks and the planted scan register
     - 186
     - 15

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - 1.3
   * - Sign-off
     - SIGNOFF PASS, 29 checks, ``record`` 17 of 17
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17
     - SIGNOFF PASS, 30 checks, ``record`` 17 of 17
   * - Setup at SS, func and shift (ps)
     - +6.14, +49.4
     - +6.11, +49.4
     - +6.11, +49.4
   * - Setup at SS, capture (ps)
     - not timed
     - not timed
     - +2,633
   * - Hold at FF, func and shift (ps)
     - +4.59, +5.54
     - +4.91, +5.58
     - +4.91, +5.58
   * - Hold in capture at SS, FF and TT (ps)
     - not timed
     - not timed
     - +25.69, +5.58, +12.53
   * - Hold at TT, func (ps)
     - +12.49
     - +12.53
     - +12.53
   * - Static IR drop, worst rail; power
     - 2.32%, 126.6 mW
     - 2.32%, 126.7 mW
     - 2.32%, 126.7 mW
   * - Coverage, lines and branches
     - 99.77%, 99.50%
     - 99.77%, 99.52%
     - 99.77%, 99.52%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ECO changes (sign-off goals)
     - as route-8 (DEF md5 equal)
     - 316 added, 0 removed, 0 moved, 540 nets routed again (DEF md5
       equal to error-log-3's)
     - 0 added, 0 removed, 0 moved, 0 nets routed again (DEF md5 equal to
       1.2's)
   * - Hold report
     - pass, two modes
     - pass, two modes
     - pass, three modes, 2.42% hold buffers in each; lines equal to
       capture-1's
   * - Clock, area, scan shift, reset X, floorplan
     - pass
     - pass
     - pass; lines equal to capture-1's (folder names aside)
   * - Planted faults
     - (not part of 1.1)
     - the copy's five caught (BENCH FAULTS PASS)
     - the scan register planted in capture's hold exception caught

The registers of capture's hold exception were found on no chain (1,022:
996 ``DFFHQNx1`` and 26 ``DFFASRHQNx1``), and chain 1 has 2,034 registers as
in 1.2.

Views and release bars
----------------------

``make capture-views`` (891 s at 4 threads) wrote release 1.3's views in
the clone, with ``rme_capture_SS.sdc``, ``rme_capture_TT.sdc`` and
``rme_capture_FF.sdc`` beside the SDC of the other two modes, and read them
back with sign-off's slacks:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold (ps)
     - TT setup, hold (ps)
     - FF setup, hold (ps)
   * - func
     - 6.11, 25.69
     - 128.95, 12.53
     - 173.76, 4.91
   * - shift
     - 49.37, 25.69
     - 390.25, 12.53
     - 581.41, 5.58
   * - capture
     - 2,633.07, 25.69
     - 3,481.43, 12.53
     - 3,859.26, 5.58

With ``signoff/pending`` empty, ``signoff run --release`` ran whole on the
three databases of the clone, each at ``-j 4`` with its own ``--out``, 1.1's
while the 1.2 stage ran, 1.2's after the copy's planted faults (which lay
the copy out again) and 1.3's while 1.3 was being signed off:

.. code-block:: text

   SIGNOFF PASS rme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (2,070 s)
   SIGNOFF PASS rme_error_log: 30 passed; not applicable: antenna, rebuilt, levels, faults        (2,527 s)
   SIGNOFF PASS rme_capture: 30 passed; not applicable: antenna, rebuilt, levels, faults          (2,662 s)

The first start of 1.2's ``--release`` run, at the same time as the copy's
planted faults, was stopped after a few seconds, because laying out the
copy again removes the tree that the run reads; it was started again once
the faults had run. Excerpts of the sign-off and own-check logs are in
``runs/capture-2-signoff.txt`` and ``runs/capture-2-own-checks.txt``.

The tag ``v1.3`` is on commit 8803e3e.

What was not run
----------------

No picture was drawn from the release run, since the capture stage added
no cell (``runs/capture-1-trial.png`` shows the trial). ``make views`` and
``make error-log-views`` were not run again in this clone; their databases
equal error-log-3's. The protocol models, ``make area-growth`` and ``make
exceptions-report`` were not run again (their inputs are unchanged), and
the exceptions report does not cover ``capture``.
