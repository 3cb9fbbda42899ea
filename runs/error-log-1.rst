error-log-1: release 1.2 ECO, first complete attempts
=====================================================

The release 1.2 ECO (Remap engine specification, Release 1.2 ECO) ran on
route-8's final database (identical to route-7's) with ``make error-log``
at 8 threads, in the build folder of the development checkout. The patched
copy (``build/error_log``) was laid out from ``eco/``, synthesized with 1.1's
settings, and the ECO stage inserted, routed and repaired it. It did not
reach a final database, so ``signoff run signoff/rme_error_log.toml`` could
run only its logic checks, on a copy of the inserted database before the
timing repair. Release 1.1's sign-off was run again on the same checkout and
still passes (SIGNOFF PASS).

What ran, in order
------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - One-gate read term (90 cells), new nets routed with 1.1's nets held
     - 50 violations left after the first detailed route; moving the cells
       had the incremental global route reroute 5,673 nets and the router
       stopped (DRT-0218)
   * - 2
     - Nets with M1 to M2 wire over a new cell routed again (314)
     - 1 violation left four times (M3 spacing to a VSS via at the moved D
       pin of ``u_cmd.data[21]``)
   * - 3 to 5
     - Half a micron around every moved D pin counted too; guides for the
       nets routed again (pin connection, then guides over the pin box, then
       a global route of the unwired nets)
     - 885 nets left without wires (no guides), then 21,653 violations
       (pin-box guides), then 0 violations in one pass (global route)
   * - 6
     - Timing repair and sign-off's logic checks on it
     - setup +6.5 ps, hold +4.4 ps at FF, 4 cells swapped, but the written
       netlist had 86 nets named like instances (stopped every reader), and
       ``equiv`` found all 40 patched registers different
   * - 7 to 9
     - Read path taken from the patched netlist's cones, cut where a joint
       simulation matches nets of 1.1; 1.1's guides read back
     - inserted database routed clean (0 violations); timing repair stopped
       in round 2 (DRT-0218); ``rtl`` finds 6 registers different

Attempt 6's ``equiv`` counterexamples were all in decoder states with several
bits of the one-hot state set: the one-gate term is right in every reachable
state, but the check compares next states from any matching register values.
No net of either netlist carries an exact select, so the read multiplexer's
bits are copied. The cone matcher simulates both netlists on shared register
values, and its first versions took false matches (held registers sharing
one half of the samples; a per-netlist value cache that made its own check
reuse the cut's values). The last version draws 16,384 samples at three bit
densities, holds the opcode and the address in halves of their own, and
checks the cut on fresh samples; a cut from 64 samples fails that check
(``cases-cones``). Against the patched copy's own synthesis, ``equiv`` also
left the SEC-DED XOR trees undecided, because that synthesis restructured
them, so ``equiv`` now reads the ECO's synthesized netlist and ``rtl`` the
patched RTL.

Last attempt (9)
----------------

Insertion (``flow/error_log.tcl``, 950 s)::

   error_log: 604 cells added, 50 registers, 40 registers of 1.1 on a new next state
   error_log: 50 registers stitched after u_config.burst_beats_r\[5\]$_SDFFE_PN0P_, ahead of u_config.burst_beats_r\[1\]$_SDFFE_PN0P_
   error_log: 1196 nets run over new cells on M1 to M2 and are routed again
   eco: 58079 nets held, 2063 to route
   error_log: 604 cells added, 1591 old nets routed again

Timing repair (``flow/eco.tcl``, unchanged from 1.1)::

   eco: func SS setup -321.59 ps before the ECO
   eco: 85 cells to SLVT, func SS setup 4.58 ps
   eco: round2 func SS setup 4.60 ps, hold 18.57 ps, 8 pins near their slew or load limit
   eco: round2 func FF setup 171.85 ps, hold 3.81 ps, 17 pins near their slew or load limit
   eco: round2 shift SS setup 98.78 ps, hold 18.57 ps
   eco: round 2, 0 endpoints under the hold margin, 1 drivers near their slew or load limit, 0 nets to buffer
   eco: place12498 from BUFx4_ASAP7_75t_SL to BUFx5_ASAP7_75t_L
   eco: 59693 nets held, 454 to route
   [ERROR DRT-0218] Guide is not connected to design for net net12341

Sign-off's logic checks on a copy of the inserted database (before the
timing repair, so slack, layout and decks were not judged)::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   FAIL  frozen       5 of 6 items passed
           fail clock_tree: 50 changes: u_copy.u_control.error_address[0]$_SDFFE_PN0P_ (added), ...
   FAIL  rtl          5 of 6 items passed
           fail registers: 6 of 12233 registers' next states differ from the RTL: u_cmd.data[12], u_cmd.data[21], u_cmd.data[24], u_cmd.data[27], u_cmd.data[6] and 1 more
   FAIL  goals        3 of 7 items passed
           fail nets_rerouted: 2029 (at most 1800)

Frozen placement passes (no cell of 1.1 moved or removed), and ports, pins, pin order and outline are unchanged. The bench
of the patched copy passes on RTL (``--only lock,design,bench``, 20 of 20
items, also in CI). Coverage (99.77% of lines, 99.52% of branches) and
mutants (29 of 30 and 19 of 20, the same survivors as 1.1, none drawn in the
new logic) passed in a run of the same configuration on another copy of the
tree, and the copy's bench faults pass (the ECO's fault and 1.1's four).

Cause and next steps
--------------------

The setup miss before the repair (-321.6 ps) comes from the inserted cones,
placed and routed without timing; SLVT swaps alone brought it to +4.6 ps.
The second repair round grows one buffer (``place12498``, 63 loads), whose
net the insertion had routed again, and the incremental global route then
rips up 454 nets whose new guides the detailed router rejects. The next
attempt should size the drivers of the nets that the insertion reroutes
before the timing repair sees them, route fewer nets again (the half micron
around moved D pins doubled the count), and find the false matches behind
the six ``rtl`` differences with a proof of each candidate match rather than
more samples. Not run: the whole sign-off of the ECO database, its own
checks, the hand-off views and the release run.
