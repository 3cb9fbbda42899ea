Release-2-1: release 2.0 from synthesis, stopped on its outline
===============================================================

Release-2-1 was the first layout of release 2.0 from synthesis: ``make
spares`` on a fresh clone of commit 3a76c2c, development build, 8 flow
threads, from 11:10. It was stopped in detailed routing and its databases
were dropped.

The floorplan script sized the outline from the netlist that it was given,
at 53% utilization and 1.4:1. Release 2.0's netlist carries the error
address log and the other changes of releases 1.2 and 1.5, so it came to a
larger outline than the one fixed at RTL freeze::

   Outline: cells 7357.1 um2, macros 10205.9 um2, core 215.406 x 153.900 um (1.400:1), utilization 52.98%

That is a 217.566 x 156.060 um die, 33,953 um2 against sign-off's
``die_area_um2`` limit of 33,861 um2 (Remap engine specification, section
Floorplan). The floorplan script now sets the frozen core of 215.19 x
153.63 um and prints the netlist's utilization in it (53.13% for release
2.0), and run release-2-2 starts again from the floorplan with the same
synthesis.

Before it was stopped, its detailed route was killed by the kernel for lack
of memory 18 minutes in (``Command terminated by signal 9``, peak 23.7 GB),
beside two runaway ``awk`` processes of a document search, 26 and 7 GB,
which were then ended. No figure of its routed database exists.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (flow's estimate)
     - Hold
   * - Clock tree, after repair
     - +20.2 ps, no violation at the 20 ps margin
     - met at the 10 ps margin (2,128 hold buffers)
   * - Global route, after repair
     - -59.1 ps at ``u_seq.slots[0].u_slot.expiry_hit[0]``, 5 endpoints
     - -3.2 ps at ``u_head3.u_lookup.u_lease_copy.u_macro/ren_in``

Unchecked: everything after the global route.
