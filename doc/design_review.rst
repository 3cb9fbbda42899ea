Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. The interface and the port rules got a
second review of the same kind, and so did the plan of the release 1.2 ECO
(rows EC-1 to EC-19, Remap engine specification at commit 196a318, section
Release 1.2 ECO) and the plan of release 1.3 (scan capture, rows CP-1 to
CP-5, Remap engine specification, Scan capture), that of release 1.4 (spare
cells, rows SP-1 to SP-7, Remap engine specification, Spare cells) and that
of release 1.5 (metal-only change, rows MO-1 to MO-5, Remap engine
specification at commit 196a318, section Metal-only change). Each row is
a case that failed on the plan as written, with what was done and the test or
run that covers it. Bench runs are
named by their plusargs, Murphi models by name, and flow runs by their record.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - Single-port copy buffers, filled and drained a whole buffer at a time, move 512 beats in 616 cycles at 100 cycles of read latency, 0.83 beats a cycle against 1.0.
     - serious
     - Beats alternate between the buffers (even beats in one, odd in the other), so one is written while the other is read. The pair is a 512-beat ring, and reads go out whenever their beats have room.
     - ``+test=workload`` (``copy_beats_per_kcycle`` at least 990 on a 1 MB copy at 64 cycles of read latency)
   * - DR-2
     - A remap of an extent held read-only by head 0 and read-write by head 2 must restore each holder's permission and expiry, but the core held neither.
     - serious
     - Each head has a core lease copy that the core reads. New leases keep the holder's permission, and an abort writes the saved leases back.
     - ``+test=grant`` (mixed permissions over a remap and a remap aborted by a double-bit error), leases checked by lookups afterwards
   * - DR-3
     - Host extent 3 of head 0 holds extent 5, expires silently, and is granted extent 7. The stale owner byte of extent 5 makes a later remap of 5 revoke and repoint the live lease on 7.
     - serious
     - A grant onto a host extent with a live lease elsewhere is refused, and an expired one is released from its owner entry first. Slots check each owner byte against the core copy and drop stale ones.
     - ``+test=grant`` (this sequence, with lookups on host extent 3 before and after the remap of 5), ``messages``
   * - DR-4
     - A time base of core cycles wraps its half range in 46 hours, so an expired lease left valid reads as live again, and an expiry wait can run 46 hours long.
     - serious
     - The time base counts ticks of 4,096 core cycles (half range 21 years), and a grant must end within 2^46 ticks.
     - ``+test=lookup`` (time base set near the wrap by command, leases ending after it)
   * - DR-5
     - A host that holds its revocation ready low fills its queue after 64 notices. A slot that must push then waits forever and never reaches its expiry fallback, and all slots can stop this way.
     - serious
     - A push never waits. The expiry wait starts when the lease is invalidated, and a full queue drops the notice and counts it.
     - ``+test=silent_host``
   * - DR-6
     - A head reset alone sets its read pointer to 0 while the queue is empty at 37, so 37 old notices replay and an old tag can match a live slot. A core reset alone replays the other way, and the acknowledgment FIFO has the same fault.
     - serious
     - A reset of either side clears both sides of every two-clock queue and FIFO, and pushes and pops wait until both sides are out of reset.
     - ``+test=reset_head``, ``+test=reset_core``, ``+test=reset_min``
   * - DR-7
     - A core reset drops the time base to 0 in one edge. The Gray code can be sampled as any value, and heads keep serving with time 0, so long-expired leases pass the check during the reset and the table clear.
     - serious
     - Each head takes ``rst_core_n`` through its own synchronizer and answers ``NOT_READY``, ignoring its time copy, until the core confirms it after the clear.
     - ``+test=reset_core`` (lookups on all heads with live and expired leases present)
   * - DR-8
     - A core reset with two read bursts and one write burst open leaves the interconnect owing R beats and a B response, and the next copy takes them as its own.
     - serious
     - ``rst_core_n`` also resets the AXI4 interconnect behind the port, as AXI4 requires.
     - ``+test=reset_core`` (memory model reset by the same pin, the next remap checked word by word)
   * - DR-9
     - A core reset after a packet's header leaves the mailbox sending the rest, and the decoder runs a payload beat as a header. A beat can also be lost when the reset falls just before an accepting edge.
     - serious
     - ``cmd_in_ready`` falls with the asynchronous reset. After a core reset the decoder discards beats up to the first ``last`` and answers that packet ``RESET_DISCARD``.
     - ``+test=reset_core`` (reset within and between packets, one response per packet), ``+test=packets``
   * - DR-10
     - The AXI4 write side had no budget, and counted from the clock source a 350 ps insertion leaves no time for the output register.
     - serious
     - Partly rejected: port delays count from the mean clock arrival at the domain's registers, so insertion is not in the budget. The write side is derived (376 ps at SS for clock-to-output and wire under 5% derate), and port registers sit against their pins, ungated, with ``clk_core`` entering at the south.
     - Placement timing at SS (runs/ record), skew script
   * - DR-11
     - A 256-beat burst covers 8 KB and crosses a 4 KB boundary.
     - minor
     - Bursts are at most 128 beats (narrowed further by R2-5).
     - ``+test=config`` at each allowed ``BURST_BEATS``, with the memory model flagging any burst that crosses 4 KB in every run
   * - DR-12
     - Once a remap frees the only lease, a 256 MB extent size can be written while a 64 KB extent is being copied.
     - minor
     - Extent size, guard band and windows change only with no valid lease and no busy slot.
     - ``+test=config`` (each such write tried during a remap, refused ``LOCKED``)
   * - DR-13
     - The size table came to 40,000 cells at 8 slots, 20% short of 50,000, and the outline was derived from that smaller netlist.
     - minor
     - The plan gives the fixed part and the cost per slot. ``REMAP_SLOTS`` is set within 4 to 16 at the first synthesis, and the outline is derived from that netlist.
     - First synthesis (runs/ record with cells by unit and the outline computed from them)
   * - LF-1
     - With a core lease copy, lookups read only the head copy, and a core write of an entry can meet a lookup read of it in the two-clock macro, which returns corrupted data.
     - serious
     - Lease fences. The core writes entry x only after the head has set a fence on x and acknowledged it. A fenced index is not read and answers ``RETRY``, and the fence clears only after the write.
     - ``lookup_pipeline``, ``messages``, ``+test=lookup`` (lookups on entries being granted and remapped)
   * - R2-1
     - A second grant of one device extent to the same head on another host extent is accepted. The owner byte records only one host extent, so the other lease stays live through every later remap.
     - serious
     - ``GRANT`` is refused ``CONFLICT`` while another host extent of that head has a valid lease on the device extent (Remap engine interface, section Grant, rule 4).
     - ``+test=grant``
   * - R2-2
     - With slot numbers as tags, a late acknowledgment of a revocation that had already timed out releases a later revocation in the same slot.
     - serious
     - Tags are per-head 24-bit sequence numbers. Hosts answer within 2^23 notices or never, and an acknowledgment that matches no waiting slot is ignored and counted.
     - ``+test=silent_host`` (late and unmatched acknowledgments), ``messages``
   * - R2-3
     - A remap can copy onto a destination extent that another host is using.
     - serious
     - ``REMAP`` reads the destination's owner entry first and answers ``DEST_HELD`` if any holder's lease is valid on it.
     - ``+test=remap``
   * - R2-4
     - The time base can be written while a slot waits for an expiry, which ends the wait early or stretches it by years.
     - serious
     - ``TIME`` writes need no valid lease and no busy slot, and are refused ``LOCKED`` otherwise.
     - ``+test=config``
   * - R2-5
     - Burst lengths that do not divide 128 (for example 96) cross 4 KB boundaries within a few bursts.
     - minor
     - ``BURST_BEATS`` accepts only powers of two from 1 to 128 and answers ``BAD_ARG`` otherwise.
     - ``+test=config``, ``+test=remap``
   * - R2-6
     - The rule that every output leaves a register and ready never reaches an enable cannot work for valid/ready outputs. A sender must know in the same cycle whether its beat was taken, so the channel either loses a beat or runs at half rate.
     - serious
     - The ready input of each output channel drives the load enable of that channel's output registers directly. Input channels keep port registers with two-entry skid buffers and a registered ready.
     - Placement timing at SS (runs/ record) of the AXI4 outputs
   * - RE-1
     - With the change of R2-6, ``m_axi_wready`` arrives 765 ps into a 1,176 ps cycle and must reach about 290 register enables spread along the south edge, within the 376 ps left at SS.
     - serious
     - The ready fan-out is part of the output budget (330 ps after the 30 ps clock offset and 5% derate, planned at about 260 ps). The output registers sit against their pins, and SLVT is allowed on the ready trees. The command and head channels have 611 and 712 ps for their smaller trees.
     - Placement timing at SS (runs/ record), skew script, and ``+test=axi_error``, ``+test=packets`` and ``+test=silent_host`` with random ready patterns
   * - IV-1
     - A slot has invalidated entry x of head h and will write it again at the end of its remap. A ``GRANT`` of (h, x) onto another extent passes every extent check, because ``L(x)`` now reads invalid, and the slot later overwrites the new lease.
     - serious
     - Such a ``GRANT`` or ``REVOKE`` is refused ``BUSY`` (Remap engine interface, section Grant, rule 2, and section Revoke). Each slot marks the leases it invalidates until its response and compares (h, x) with them in a registered compare, and the decoder collects the hits over the command, so a slot that finishes between the decoder's lease read and its decision still counts.
     - ``+test=grant``, ``+test=remap``
   * - IV-2
     - ``m_axi_awready`` also selected the next value of the write-burst counters, so the counters far from the south edge sat behind a 765 ps input (-95 ps at placement).
     - serious
     - Each ready input loads only its channel's port registers and a taken flag, and the counters follow one cycle later from staged bursts.
     - place-1 and place-2 (runs/), ``+test=workload`` (994 beats per 1,000 cycles)
   * - IV-3
     - A revoke notice offered to a full queue is dropped, but the slot still awaited an acknowledgment with its tag, because it learned only whether the head was up. A host that acknowledged the dropped tag ended the wait before the expiry plus ``GUARD``.
     - serious
     - The queue reports in the push cycle whether it took the notice, and the slot awaits an acknowledgment only for a notice that was taken (Remap engine interface, section Revoke).
     - ``+test=silent_host`` (acknowledgments of dropped tags 72 and 73)

Verification review
-------------------

A later review of the bench, the reference model and the specification
against the frozen RTL found the cases below. The RTL did not change, and the
fault check (``make -f tests/cases/checks.mk bench-faults``) applies each
planted fault of ``tests/cases/faults`` to a copy of the RTL and expects its
bench run to fail. Mutant figures come from ``signoff run --only
bench,coverage,mutants`` on the bench of this review (29 of 30 and 19 of 20
caught).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - VR-1
     - The two-clock register file models made a read and a write of one address within a cycle unknown without a message, and the two-state simulator passes unknown data on as random values. A head copy read while its entry was fenced passed every run, because a fenced lookup answers ``RETRY`` whatever it read. The CR test checked the copy's start time but left no host write in flight for a copy to miss.
     - serious
     - Both models stop the run with an error on every such collision after each clock's first edge, which comes before the reset has acted. The memory model takes host writes that land later and flags a copy burst over a beat whose host write has not landed. Reverting the RR, CS or RL rule fails no run, and cannot: without the reset term the head reads once more, at its first edge in reset, and the core's first unfenced write reaches the macro more than 5.8 ns later (RR), a 20 ns core reset holds ``head_confirm`` low long enough to flush its synchronizer through its input (CS), and after a core reset no fenced write comes before the table clear has ended, long after every request and acknowledgment from before the reset has fallen (RL). With each rule reverted, ``+test=reset_min +seed=7``, ``+test=reset_core`` and ``+test=reset_head`` passed. The rules stay as margins.
     - Faults ``fence_not_gating_read`` (``+test=lookup``, collision) and ``copy_before_guard`` (``+test=reset_core``, copy read over a host write in flight). Mutant 6 (head 3 read enable stuck at 1) is now caught by ``+test=packets``
   * - VR-2
     - The Remap engine interface did not say what a revoked lease entry holds besides its valid bit. The design writes the whole entry as zero and the reference model cleared only the valid bit, so a ``LEASE_READ`` of a revoked entry went unchecked.
     - minor
     - An entry whose valid bit is clear reads as zero in every bit (Remap engine interface, section Tables), and the reference model writes zero on every invalidation.
     - ``+test=grant``, ``+test=remap``, ``+test=reset_head`` (``LEASE_READ`` during a remap's wait and after revokes), fault ``revoke_keeps_fields``
   * - VR-3
     - Mutant 93 survived. When the core acts on a head's release in the cycle in which the table port picks a write that skipped its fence, the mutant sends the write back for a fence while the port makes it, so lookups answer ``RETRY``. A release one cycle earlier looks the same at the ports, and the specification left that cycle open.
     - minor
     - The cycle is settled by the design's behaviour (Remap engine specification, section Lease fences). The core acts on a release at the fourth core edge after the pin rises, a write that the port picks by that edge goes ahead without a fence, and the write of a ``REVOKE`` on head h is picked 16 + h cycles after its beat.
     - ``+test=reset_head`` (releases over 24 half cycles, ``RETRY`` required before that edge and refused from it), fault ``pick_cycle_fence``, mutant 93 caught by ``+test=reset_head``
   * - VR-4
     - Mutant 15 survived. It inverts the clock of slot 3's tag register for head 3 at its clock gate, so the register loads on the falling edge in the middle of the cycle in which the slot's notice is granted, rather than on the rising edge that ends it.
     - minor
     - No test can catch it, and the bench is unchanged. The gate's enable (the slot's notice grant) and the tag both come straight from lease store registers, so the register takes the same tag half a cycle early. Only the slot's acknowledgment compare reads the tag, and the compare is enabled only while the slot awaits that head, which starts at the edge that ends the grant cycle, because a slot offers one notice per head and waits after it. The two designs therefore differ only in a half cycle in which no acknowledgment can match. A ``scan_en`` pulse that is high at a falling edge of ``clk_core`` while slot 3 waits on head 3 does show it (the slot's own acknowledgment is counted in ``ACKS_UNMATCHED_3``), but ``scan_en`` is low in functional mode.
     - All twelve bench runs pass on the mutant. Acknowledgments of head 3 swept over slot 3's grant cycle, simulated outside the bench, left every port of the block unchanged
   * - EC-1
     - A ``CFG_READ`` of 0x0021 changes from ``BAD_ARG`` to ``OK`` with data, so ``u_cmd.status``, ``has_data`` and part of ``data`` change their next state. Copying their whole fan-in cones rebuilds the status checks, loads ``u_cmd.head`` (start of 1.1's worst setup path, +6.14 ps at SS) and re-places several hundred cells.
     - serious
     - Only logic with no equivalent in 1.1 is inserted. The read multiplexer's output has no net in 1.1, so a one-gate term in front of each changed D pin (90 cells) was tried first. The equivalence check found it exact only in reachable decoder states, so the cones of the 40 changed registers are copied from the patched netlist up to every net that a joint simulation matches to 1.1 (548 nets), which leaves the status checks and ``u_cmd.head`` untouched but rebuilds the read multiplexer for those bits.
     - ECO run error-log-1 (cells added, setup slack before and after), goals of ``signoff/rme_error_log.toml``, ``make -f tests/cases/checks.mk cases-cones``
   * - EC-2
     - The ``[frozen]`` exceptions named new and resized cells and new sinks, while placement fails on every removed start cell, which they omitted, and a name that matches no change fails too.
     - serious
     - The ECO writes the changes that the kept items compare (``error_log_changes.txt``), and the exceptions are built from it, each with its reason. Ceilings on cells removed and moved are goals.
     - ``signoff run signoff/rme_error_log.toml``, checks frozen and goals
   * - EC-3
     - ``bench-faults`` copies the committed RTL and bench, so a fault patch of the new register does not apply, or runs against 1.1's bench, which never reads 0x0021.
     - serious
     - ``make error-log-tree`` lays out the patched copy as a whole tree, and the copy's own ``bench-faults`` runs with the ECO's fault patch beside 1.1's four. 1.1's list is unchanged.
     - ``make error-log-faults`` (fault ``error_log_read_late``, an extra register on the error log ahead of the decoder's read override, caught by ``+test=config``, where a read gives the new record from 9 cycles after the beat instead of 8)
   * - EC-4
     - Two bench cases were stated in internal terms: a read in the first cycle after a core reset (the first packet is answered ``RESET_DISCARD`` and ``cmd_in_ready`` stays low for about 300 cycles), and a read in the cycle in which an error is recorded, which the ports do not show.
     - serious
     - The reset case offers the first packet on ``cmd_in_ready`` after release, expects ``RESET_DISCARD`` and then reads zero. The read meets a recording at N = 8 cycles from the beat's handshake to the read's last beat, tested at 7 and 8.
     - ``+test=reset_core``, ``+test=config``
   * - EC-5
     - A new register left out of scan fails the floorplan check's chain item.
     - minor
     - All 50 new registers are scan flops, stitched into a core chain.
     - Floorplan check and scan shift check on the ECO's database
   * - EC-6
     - The configuration block's clock gates open only on their own writes, which are refused while a slot is busy, so a register behind one never records during a copy.
     - minor
     - The new registers sit in the copy control on ungated core leaves.
     - ``+test=ecc`` on the ECO's netlist (gatesim), clock report
   * - EC-7
     - An odd number of new flops on a chain inverts its ``scan_out``, against the integration notes.
     - minor
     - 50 flops, an even count, join one chain, and the ECO stops on an odd count.
     - Scan shift check on the ECO's netlist
   * - EC-8
     - With a write-response error in the same cycle as a beat holding a corrected word 0 and an uncorrectable word 2, the word that ends the copy and the rule that an uncorrectable word wins disagree.
     - minor
     - The register records from exactly the beats that ``ECC_CORRECTED`` counts, uncorrectable first. The first interface text left "the same cycle" open, and the bench read it as the same port edge, which 1.1's counter does not count. The interface now states the meeting at the ports: a write-response error taken two or more cycles after the beat's handshake changes nothing, one taken earlier ends the copy before the beat is checked, and a double error found with an AXI4 error answers ``AXI_ABORT``.
     - ``+test=ecc`` (write-response error swept against the beat's handshake)
   * - EC-9
     - The own checks read 1.1's sign-off folder, so the ECO's hold report would read 1.1's SPEF; ``runs/signoff.csv`` has no ECO rows, so ``record`` fails; the bench already has twelve runs; CI names patched files that exist only after ``make`` lays them out.
     - minor
     - The own checks take the database, sign-off folder, netlist and report folder as parameters (``make error-log-checks``), the ECO rows are recorded before the release run, the new cases go into existing runs, and CI makes the copy first.
     - CI run, the release run
   * - EC-10
     - The flat netlist has no nets for the configuration read multiplexer's outputs, so a term ``D | (select & value)`` in front of the 40 changed D pins differed from the patched RTL in unreachable decoder states, and the cone copy that replaced it took 604 cells and left 40 old next-state cones without a load.
     - serious
     - The RTL patch answers ``ECC_ERROR_ADDRESS`` in the decoder, as an override after the state machine in the branch where the reset is inactive, so the patched next state is ``select ? value : next`` of 1.1 in every state. The netlist change is a 12-cell select from register outputs (the one-hot ``EXECUTE`` bit, ``opcode``, ``register_address``, ``core_reset_n``) and 77 cells in front of the 40 D pins (a NAND2 and an OA21 a data bit, an OR2 for ``has_data``, an AND2 with the inverted select for each ``status`` bit); 1.1's next-state cells keep their load.
     - ``rtl`` and ``equiv`` on the inserted database; cells added by kind in run error-log-2
   * - EC-11
     - 16,384 random samples accepted a join between a net of the patched netlist and a net of 1.1 that are not equal, and ``rtl`` found six ``u_cmd.data`` registers different.
     - serious
     - The new registers' cones are cut only at registers, ports and macro pins, and the ECO's whole netlist is proven equal to the patched synthesis on every next state and output by ABC ``&cec`` before the stage runs; a failed or unfinished proof stops it. Simulation only proposes the changed registers and the select's state bit.
     - ``make -f tests/cases/checks.mk cases-cones`` (a join that agrees on all 4,096 samples and differs in one state fails the proof), ``rtl`` on the ECO's database
   * - EC-12
     - The insertion was placed and routed untimed (-321.6 ps at SS), and the repair then grew a driver on a net that the insertion had routed.
     - serious
     - The stage sizes and buffers the new logic at SS in the functional mode before its nets are routed, on placement estimates for the new nets and 1.1's extracted parasitics for every other net, with every cell and net of 1.1 held (global-route parasitics missed pins of new cells, trial c of run error-log-2); the other modes and corners are repaired once routed (EC-15).
     - Run error-log-2: slack before and after sizing, and the placed estimate against the routed figure by path class (``scripts/error_log_paths.tcl``)
   * - EC-13
     - 40 old next-state cones stayed placed with no load.
     - minor
     - Gone with EC-10: every old next-state net feeds its multiplexer, and no cell of 1.1 is removed.
     - Sign-off ``structure``, goal ``cells_removed`` = 0
   * - EC-14
     - The incremental global route stayed on two paths of the stage (the routing retry and the timing ECO's added and grown cells) and stopped the detailed router with DRT-0218 twice.
     - serious
     - With ``ECO_ROUTE_UNWIRED`` (set only by the ECO stage), every change after the insertion goes to free sites and has its nets' wires removed, and a global route of the nets without wires gives their guides; a held net named in a routing violation is routed again too. 1.1's run keeps its incremental route.
     - Run error-log-2 reaching a final database
   * - EC-15
     - Hold met at global route reads worse once routed (route-2: -12.1 ps at FF), and the ECO moves the clock arrival of every 1.1 sink on a leaf that takes a new register.
     - serious
     - The timing ECO repairs setup, hold and slew in both modes at SS, TT and FF on extracted parasitics after routing, with delay cells for hold, at any endpoint under its margin; the plan counts the touched leaves (37, as in run error-log-2).
     - Hold report of the ECO's database by mode and corner, sign-off ``slack``
   * - EC-16
     - With the read multiplexer hunk gone, the planted fault ``error_log_read_late`` no longer applied.
     - serious
     - Rewritten against the decoder's read override (EC-3).
     - ``make error-log-faults``
   * - EC-17
     - ``nets_rerouted`` set from the nets over new sites alone would miss: sign-off counts every net whose wires differ, the new ones too (error-log-1: 1,425 nets of 1.1 plus all 604 new nets gave 2,029; the stage had listed 1,499 nets of 1.1 and the 92 inverter outputs, and 74 listed nets came back on the same shapes).
     - serious
     - The plan counts new nets, nets of 1.1 whose pins change and held nets over new cells or moved D pins, from the insertion's placement on 1.1's database (``error_log_plan.txt``); the half-micron margin round the decoder registers, which alone took 647 held nets, gave way to the D pin's own box and a retry that routes again the held nets a violation names.
     - Sign-off ``goals`` on the ECO's database
   * - EC-18
     - An except list rebuilt from each run's change list can never fail for an unplanned change.
     - minor
     - ``[frozen] except`` names the four new register groups, written from the plan with its reason and committed once.
     - Sign-off ``frozen`` on the ECO's database
   * - EC-19
     - Cells that the repair adds or grows were legalized without regard to held wires, and the integration notes gave 1,984 flops for every chain while one grows by 50.
     - minor
     - Every cell that the ECO adds, moves or grows goes to free sites by the same rule (``flow/free_sites.tcl``); the integration notes give the new chain lengths and the ``scan_out`` polarity.
     - Scan shift check on the ECO's netlist, integration notes
   * - CP-1
     - In capture ``test_mode`` bypasses the reset synchronizers and ``scan_en`` is low, so a raw ``rst_hN_n`` reaches the D input of ordinary head registers (``serving``, for one) through their synchronous reset term. The reset crossing entries allow the raw reset into synchronizer stages only, so the crossing check fails in capture.
     - serious
     - ``rme_capture`` gives the resets a crossing entry of their own for capture (scheme ``other``), ahead of the functional entries, because the tester holds every reset pin still through load, capture and unload.
     - Sign-off ``crossings`` on the capture database in all three modes. On release 1.2's database it passed 11 of 11 items in each mode (run capture-1)
   * - CP-2
     - ``scan_en`` was held by case analysis in every mode, so its change between shift and capture was timed nowhere. Moved with the other inputs at 0 ps, it would need about 73 ps of scan-enable delay at a core register clocked at 330 ps.
     - serious
     - Capture leaves ``scan_en`` free, with the tester's window of 1.0 to 4.0 ns after the core's mean arrival as its input delays, so it is timed at every scan-enable and clock-gate pin. The integration notes give the window (Remap engine integration notes, Scan).
     - Sign-off ``slack`` in capture at SS, FF and TT. Run capture-1 lists the 11,672 scan-enable and clock-gate endpoints by class (worst hold +996.9 ps at SS, +999.3 ps at FF and +996.9 ps at TT, setup +2,633 ps at SS)
   * - CP-3
     - The plan called the paths into registers outside the chains the one exception, but the reset pins keep their shift bound too, and a full false path into a synchronizer's first stage would remove the bound that an asynchronous path needs.
     - minor
     - Both exceptions are listed with their reasons. The one into registers outside the chains is hold-only, and their setup stays timed at 10 ns.
     - Sign-off ``constrained`` and ``exceptions`` in capture (run capture-1), ``make capture-outside-fault`` (the check fails on the last register of chain 1 planted in the exception)
   * - CP-4
     - The race was put at up to the whole arrival difference, from release 1.1's arrivals. With release 1.2's core at 330 ps against a head mean of 244 ps, 5% derates and 8 ps of uncertainty, a head-to-core path needs about 123 ps of data delay.
     - minor
     - The plan gives the derated figure, and delay cells are sized from the misses measured on release 1.2's database at every corner.
     - ``make capture-paths`` on release 1.2's database, written into the Remap engine specification, Scan capture, before the first ECO run. In run capture-1 the worst head-to-core path has 161 ps of data delay at SS against 70 ps needed (+91.2 ps), and no class misses at any corner
   * - CP-5
     - ``flow/eco.tcl`` and ``scripts/hold_report.tcl`` fixed the modes to ``func`` and ``shift``, and ``eco.tcl`` fixes hold at the endpoint's D pin, so a capture miss at a core register that also takes a same-domain path would slow that path.
     - minor
     - The mode list comes from ``ECO_MODES`` and ``HOLD_MODES``, which only ``make capture`` and the capture checks set (``func`` and ``shift`` by default). ``eco.tcl`` stops on a hold miss that only capture has, and ``flow/capture.tcl`` delays the crossing's own branch, at the input pin nearest the endpoint that no same-domain path passes, after checking the setup room through that pin in all three modes at SS.
     - The release run (capture-2): the 1.1 and 1.2 DEFs equal error-log-3's, and ``func`` setup at SS on the capture database is +6.11 ps, as 1.2's (runs capture-1 and capture-2)
   * - SP-1
     - ``[frozen]`` keeps ``clock_tree`` and ``logic`` against release 1.3's database, and sign-off counts every new cell with a clock pin as a change of the clock tree and every new flop as a new logic end, whatever drives its clock, so each tied-off spare flop fails both.
     - serious
     - ``rme_spares`` lists ``spare_*`` under ``except``, with the reason that the spares are new, tied off, and add, move or resize no tree cell; ``clock_tree`` and ``logic`` stay kept for every other cell.
     - Sign-off ``frozen`` on the spares database. On a placed trial it passed 8 of 8 items and allowed one change for each spare flop under ``clock_tree`` and under ``logic``
   * - SP-2
     - A square grid of 20 um puts a cell up to 20 um from a module centre in Manhattan distance, before the 2.3 um that a type sits off its module's centre, so the plan's own 15 um check fails on its own layout, and a cells-added goal fixed before the placement is wrong too.
     - serious
     - Module centres on a checkerboard of at most 12 um inside each unit region, with rows along its edges, modules of two rows that keep every type within about 1.5 um of the centre, and a module for each cell still short of a type. The count comes from the placement on release 1.3's database, and the goal from the count.
     - ``make spares-reach`` on the spares database, which fails with one region's spares left out (``make spares-reach-fault``)
   * - SP-3
     - ``NOR2xp5`` is not an ASAP7 cell, so the stage would stop at the first NOR.
     - minor
     - ``NOR2xp33``, of the same area.
     - ``make spares``
   * - SP-4
     - The floorplan check reported every ``SDFH`` off a chain, so every spare flop failed it, and an exemption by name would also pass a used spare that is clocked but left off its chain.
     - minor
     - The floorplan check and the scan shift check leave out a scan flop only when its clock net is tied off (a supply or constant net, or one driven only by a tie cell).
     - Both checks on the spares database, and ``make spare-clock-fault``, which moves a spare flop's clock to the leaf net of the nearest core register and must be caught by both
   * - SP-5
     - The plan routed the tie nets alone, but a held wire over a new cell's pins leaves it without access, so the stage routes those held nets again (release 1.2: 540 nets against 287 new ones), and a goal set from the tie nets alone fails.
     - minor
     - The stage writes a plan file with the tie nets and the held nets over spares, and the goal on nets routed again is set from it with headroom.
     - Sign-off ``goals`` on the spares database
   * - SP-6
     - RVT spares are the slowest choice, and a metal-only release can't change a cell's threshold voltage. A NAND2 at SS is 40.9 ps in RVT and 32.9 ps in LVT at 5.8 fF.
     - minor
     - Every spare is LVT.
     - The area report's Vt line for the spares on the spares database
   * - SP-7
     - ``flow/capture.tcl`` names its delay cells ``capture_hold_N``, but the hold report counted only ``hold<N>`` and ``eco_hold_<N>``, so a capture stage that adds cells would leave them out of the hold-buffer share.
     - minor
     - The hold report and the area report count ``capture_hold_`` cells and leave ``spare_`` cells out of the count and of the standard-cell area.
     - ``make hold-report-fault``, which plants one ``capture_hold_`` cell and one spare in a copy of the database and must see exactly the delay cell counted and the spare left out
   * - MO-1
     - The plan applied release 1.5's patches to the release 1.2 copy, which every ``eco/*.patch`` and ``eco/faults/*.patch`` reaches and which is the design of ``rme_error_log``, ``rme_capture`` and ``rme_spares``. A clean ``make signoff`` would then synthesize 1.2 with the new rule and rebuild a 1.4 that was never released, and 1.5's frozen start would point at it.
     - serious
     - Release 1.5 has its own copy, ``build/ecc_priority``, laid out from release 1.2's patches and the patch set in ``eco/ecc_priority`` (RTL, bench and model, one planted fault), which the release 1.2 globs never read.
     - ``scripts/error_log_tree.sh`` with one argument lays out the release 1.2 copy unchanged; the release run must give the DEFs of 1.1 to 1.4 of run spares-2
   * - MO-2
     - With ``uncorrectable`` cleared only by a core reset, a fabric manager that has read and retired a double error never sees a later corrected word, since a write to the register is refused and a core reset clears every lease and owner entry.
     - serious
     - A ``CFG_READ`` of ``ECC_ERROR_ADDRESS`` clears ``uncorrectable`` at the edge at which the decoder takes the value, and comes first at that edge, so a word recorded there is kept (Remap engine interface, Configuration registers).
     - ``+test=ecc`` on the release 1.5 copy: double error, read, corrected word recorded; a corrected word and a double error each at the read's own edge, with an assertion that the edges coincide; planted fault ``error_log_read_second``
   * - MO-3
     - No net carries the ``ID`` term: ABC maps each bit of the configuration read into the decoder's next state, so the revision must change at the D pins of the response bits 8 and 9, with a decode of a ``CFG_READ`` of 0x0000 in the execute state that the plan did not count. Placement estimates read those paths 74 ps low.
     - serious
     - The change is made at those D pins from existing decode nets, found by simulation and proven by ABC ``&cec``, and from spares, with every cell counted, and the slack of the changed paths taken from release 1.4's extracted parasitics with the spares' Liberty delays. The gate change is proven against the patched synthesis before routing.
     - The plan of ``make ecc-priority`` and its trial route; sign-off ``rtl``, ``equiv`` and timing on the release 1.5 database; every bench run reads ``ID``
   * - MO-4
     - The plan let the router move any held net and checked only the changed paths, while release 1.4 keeps +6.84 ps of setup at SS and +4.85 ps of hold at FF, and in run spares-1 21 core clock leaf nets were routed again with ``clock_tree`` passing, since it compares cells, places and sinks only.
     - serious
     - The nets within 30 ps of setup at SS or 15 ps of hold at FF in any mode, or within 20% of a slew or load limit, and every clock net are held. The stage fails when the router needs one of them, and ``scripts/held_wires.py`` compares their wires with release 1.4's afterwards. A trial route of the plan is timed before the plan is fixed.
     - The stage's held-wire report, ``make held-wires-fault`` (one clock net's segment moved must fail it) and the run record's timing table against release 1.4
   * - MO-5
     - Counting a spare as used while any input is off its tie net would break the hold-count fault (a placed, unconnected spare would count with the function), and a reach report over free spares would fail on a module whose only ``AND2x2`` is used.
     - minor
     - A spare counts as used when its output drives a load (a tie cell when it holds a cell of the function or a used spare). The reach report over free spares becomes an inventory with module completeness and reach by type and region, and no bound.
     - ``make hold-report-fault``, ``make used-spare-fault`` (an inverter and its tie counted with the function) and ``make spares-inventory`` on the release 1.5 database
