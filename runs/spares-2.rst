Spares-2: release run of release 1.4
====================================

Spares-2 is the release run of release 1.4: one ``make signoff`` on a fresh
clone of commit 80e65c3 (tag ``v1.4``) with ``build/`` linked to a new,
empty cache folder, at 8 flow threads. It built and signed off all four
configurations with their own checks. It started at 06:27 and ended at
10:07 (220 minutes), exit status 0.

How the cores were shared
-------------------------

``make signoff`` runs ``make -k -j 3`` over the four configurations. Each
flow stage runs at 8 threads (``NUM_CORES``, the flow's own make one goal at
a time), each sign-off at 3 cores (``SIGNOFF_CORES``), and the own checks at
4 to 8 threads for short spells. Each configuration's sign-off and own
checks ran beside the next release's ECO stage, and the load average stayed
between 9 and 14 on the 15 cores, with up to 30 GB of the 47 GB in use. The
``--release`` runs and the views below ran in the same clone beside the
last hour of it, which slowed its last sign-off and own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis to the routed database, 1.1's ECO
     - 06:27
     - 07:22
   * - 1.2's synthesis and ECO stage
     - 07:22
     - 07:45
   * - 1.3's capture stage
     - 07:45
     - 07:53
   * - 1.4's spares stage
     - 08:17
     - 08:57
   * - Sign-off and own checks of 1.1, 1.2, 1.3
     - 07:22, 07:45, 07:53
     - 08:19, 09:03 and 09:00
   * - Sign-off and own checks of 1.4
     - 08:57
     - 10:07

The spares stage waited 24 minutes for a job slot, because the sign-offs of
1.1, 1.2 and 1.3 held all three until 1.1's own checks ended. Four jobs
would have let it start at 07:53, for about 16 threads at the peak.

Results
-------

Every DEF repeats its development run: 1.1's ECO database
``e930f68e...`` and 1.2's and 1.3's ``be8b91bb...`` as in run capture-2, and
1.4's ``483d4021...`` with netlist ``4f15d7c5...`` as in run spares-1. All
four configurations give SIGNOFF PASS, each with its record check passing
17 of 17 against ``signoff.csv`` (excerpts in ``spares-2-signoff.txt`` and
``spares-2-own-checks.txt``):

::

   SIGNOFF PASS rme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rme_error_log: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rme_capture: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rme_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of ``rme_spares`` equals spares-1's (setup +6.84 ps at SS,
hold +4.85 ps at FF, 2,870 cells added, 1,181 nets routed again, 126.67 mW,
2.32% drop). Every own check passed on all four databases: scan shift,
reset X, clock, area, hold and floorplan reports on each, the release 1.2
copy's five bench faults caught, capture's registers outside the chains
with their planted fault on 1.3 and 1.4, and on 1.4 the spare reach, the
exceptions report and the planted faults of the hold count, the clocked
spare flop, the missing region and the undeclared exception. The hold and
area reports of 1.4 are line for line those of spares-1.

``signoff run --release`` passed on all four configurations, each with its
own ``--out`` in the clone and 3 cores, run beside the end of the release
run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``rme``
     - SIGNOFF PASS, 29 checks
     - 45 minutes
   * - ``rme_error_log``
     - SIGNOFF PASS, 30 checks
     - 48 minutes
   * - ``rme_capture``
     - SIGNOFF PASS, 30 checks
     - 54 minutes
   * - ``rme_spares``
     - SIGNOFF PASS, 30 checks
     - 53 minutes

``make spares-views`` in the clone (15 minutes) wrote release 1.4's views
with the SDC of all three modes and read back sign-off's slacks in each mode
at each corner (func +6.84 ps setup at SS and +4.85 ps hold at FF).

Not run
-------

The views of releases 1.1 to 1.3 were not built again, since their
databases equal capture-2's. The protocol models and the area-growth report
were not run again.
