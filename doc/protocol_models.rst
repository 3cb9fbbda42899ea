Protocol models
===============

The lease revocation, acknowledgment, copy and grant order across the five
clock domains is checked in two small Murphi models, run by ``make model``
with rumur (compiled with ``-O2 -mcx16``, four threads).

* ``messages`` models one sequencer slot, two heads with their hosts, the
  fence channels, a revocation queue that drops notices when full,
  acknowledgments with per-head tags, lease expiry as a free advance of time,
  the copy, grants, and head and core resets. A message that a state does not
  expect is an error. It checks ownership, data, notice order and deadlock.
* ``lookup`` models the head lookup pipeline against core writes to the head
  copy, edge by edge, with the fence channels and their synchronizers, and
  checks that a read and a write never meet on one entry and that a served
  lookup never returns an entry under a write.

Each rule that a counterexample led to is a constant in its model
(``GRANT_CHECKS_HOLDERS``, ``RELEASE_AFTER_GUARD``, ``ACKS_END_AT_RESET``,
``COPY_WAITS_AFTER_RESET`` in ``messages``; ``READ_GATED_BY_RESET`` and
``CONFIRM_CLEARED_BY_CORE_RESET`` in ``lookup``), and ``make
counterexamples`` in ``model/`` replays each with its rule switched off.

What was run: both models were built and run during their writing, and each
counterexample was replayed. A complete ``make model`` run of both models
within the five-minute limit has not been recorded yet, so state counts,
run times and the list of what each model leaves out are still to be added
here, and the rules above are not yet folded into the specification and the
bench.
