Ecc-priority-2: release run of release 1.5, stopped for lack of memory
======================================================================

Ecc-priority-2 was to be the release run of release 1.5: one ``make
signoff`` on a fresh clone of commit 5a21962 with ``build/`` linked to a
new, empty cache folder, at 8 flow threads. It started at 15:48. At 17:27
the kernel killed the spares stage's detailed route for lack of memory, so
release 1.4's stage, release 1.5's stage and their sign-offs did not run,
and ``make signoff`` ended at 18:30 with exit status 2. It is not a release
run: release 1.5 is not tagged.

The two missing stages and their sign-offs were then run by ``make -k -j 3
signoff-spares signoff-ecc-priority`` in the same clone and build folder,
from 18:12. The stages of 1.1 to 1.3 were kept by their content keys. This
shows that every release's database repeats from an empty build folder, and
gives all five configurations' sign-offs and own checks in one build, but
it is two make runs, not the one that a release run is.

What happened
-------------

``make signoff`` ran ``make -k -j 5`` over the five configurations, with a
job slot for each, so that no ECO stage waits behind a sign-off. Each
sign-off ran at 3 cores. ``signoff run --release`` on ``rme`` was started by
hand beside it at 17:15, so that the release bars would not wait for the
end of the run.

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis to the routed database, 1.1's ECO
     - 15:48
     - 16:41
   * - 1.2's ECO stage
     - 16:45
     - 17:06
   * - 1.3's capture stage
     - 17:09
     - 17:15
   * - 1.4's spares stage (killed)
     - 17:18
     - 17:27
   * - Sign-off and own checks of 1.1
     - 16:43
     - 17:50
   * - Sign-off and own checks of 1.2
     - 17:09
     - 18:15
   * - Sign-off and own checks of 1.3
     - 17:18
     - 18:29

At 17:27 the sign-offs of 1.1, 1.2 and 1.3 and the ``--release`` run of
``rme`` were running, and the spares stage's router had reached 20% of its
first pass at 15.3 GB. The kernel's log names the process it killed::

   Out of memory: Killed process 19302 (openroad.bin) total-vm:18899984kB, anon-rss:18199040kB

and the flow's make reported it::

   make[3]: *** [/opt/orfs/flow/Makefile:839: run] Error 137
   make[2]: *** [Makefile:177: spares-run] Error 2
   make[1]: *** [Makefile:170: spares] Error 2

The sign-offs of 1.1, 1.2 and 1.3 went on (``make -k``) and passed with
their own checks. ``signoff-ecc-priority`` did not run, since its stage
needs release 1.4's database.

Memory
------

From 18:12 the used memory and each sign-off's process tree were sampled
every 30 seconds (every 10 seconds above 9 GB) with ``free`` and ``ps``.
The spares stage's router peaked at 22.1 GB, the same as in run spares-1.
A sign-off's tree held 5.6 to 8 GB most of the time (its own process 5.7
GB) and peaked at 12.6 to 14.5 GB, in sign-off's routing check (one OpenROAD
process at 3 threads, up to 8.8 GB). Samples this far apart can miss a
shorter peak, so these are lower bounds. Used memory peaked at 44.9 GB of 47 at
18:49, with 1.4's sign-off, the ``--release`` runs on ``rme_capture`` and
``rme_spares`` and release 1.5's stage (7.4 GB), and the kernel killed the
``--release`` run on ``rme_spares`` (status 137), as intended: every
``--release`` run after the first kill was started with an OOM score of
1000 so that the kernel would take it before any stage or make job. A ``--release`` run on ``rme_capture`` started at
18:10 was stopped by hand at 18:12 to leave room for the spares stage, and
run again from 18:36.

Five job slots let the sign-offs of 1.1, 1.2 and 1.3 run beside the
largest stage; with the ``--release`` run started by hand there were four.
Three sign-offs at 6 to 8 GB and the route at 22 GB come near the
machine's 47 GB, and a peak of 14.5 GB in any of them goes over it. ``make signoff`` now runs one sign-off at a
time until the spares stage has ended and two after (``SIGNOFF_SLOTS``,
``scripts/signoff_slot.sh``), for a worst case of about 40 GB, and a
release run passes ``SIGNOFF_FLAGS=--release`` so that each sign-off
applies the release bars and no ``--release`` run is needed beside it. From
this run's step times that schedule should take about 4.1 hours; it has not
run end to end yet.

Completion in the same clone
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - 1.4's spares stage
     - 18:12
     - 18:36
   * - 1.5's ECO plan and stage
     - 18:36
     - 18:53
   * - Sign-off and own checks of 1.4
     - 18:36
     - 19:55
   * - Sign-off and own checks of 1.5
     - 18:53
     - 20:35

Results
-------

Every DEF repeats its development run: 1.1's ECO database ``e930f68e...``,
1.2's and 1.3's ``be8b91bb...`` as in run capture-2, 1.4's ``483d4021...``
with netlist ``4f15d7c5...`` as in run spares-1, and 1.5's ``c2145538...``
with netlist ``958d30f4...`` as in run ecc-priority-1. All five
configurations give SIGNOFF PASS (excerpts in ``ecc-priority-2-signoff.txt``
and ``ecc-priority-2-own-checks.txt``, generated by
``scripts/release_excerpt.sh`` from the two make logs, taken together):

::

   SIGNOFF PASS rme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rme_error_log: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rme_capture: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rme_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rme_ecc_priority: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every one of the 142 figures in the reports of ``rme_spares`` and
``rme_ecc_priority`` equals its development run's (spares-1 and
ecc-priority-1), run times aside: setup +6.85 ps at SS and hold +4.89 ps at
FF in ``func``, 40 nets routed again, 126.67 mW and 2.32% drop for 1.5.
Every own check passed on all five databases, with every planted fault
caught. ``make ecc-priority-views`` in the clone (19:52 to 20:07) wrote
release 1.5's views with the SDC of all three modes and read back
sign-off's slacks in each mode at each corner.

``signoff run --release``, each with its own ``--out`` in the clone at 3
cores:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``rme``
     - SIGNOFF PASS, 29 checks, record 17 of 17
     - 17:15 to 18:07
   * - ``rme_error_log``
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - 17:50 to 18:38
   * - ``rme_capture``
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - 18:36 to 19:28
   * - ``rme_spares``
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - 19:30 to 20:27 (a first start at 18:44 was killed at 18:49)
   * - ``rme_ecc_priority``
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - 19:02 to 19:56

Not run
-------

The release run itself: one ``make signoff`` on a fresh clone that builds
and signs off all five configurations. The new sign-off schedule has not
run end to end. The views of releases 1.1 to 1.4 were not built again. The
protocol models and the area-growth report were not run again.
