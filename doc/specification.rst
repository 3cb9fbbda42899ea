Remap engine specification
==========================

The remap engine ``rme`` lets four hosts share one DRAM pool of a pooled CXL
memory expander. Every host address passes through the host's head, which
translates it through a lease table written by the core. A lease names a
device extent, read and write permission, and an expiry time, and a lookup is
served only while the head's copy of the time base is short of that expiry
less a guard band. The core moves device extents on request of the fabric
manager. It revokes the leases on the extent, waits for each holder's
acknowledgment or for the lease to run out, copies the extent through a
SEC-DED checked AXI4 port, updates the owner table and grants the leases
again on the new extent.

Everything seen at the ports (formats, registers, status codes, the outcome
of colliding requests, and what each reset does) is defined in the Remap
engine interface. This document explains how the block does it, and derives
the sizes, budgets and margins that the implementation is held to.

The block is one flat level, ``rme``, of about 50,000 cells and 20 macros in
ASAP7.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Contents
     - Planned cells
   * - Head decoder, one per head
     - ``u_head0`` .. ``u_head3``
     - ``clk_hN``, core side on ``clk_core``
     - Lookup pipeline, head lease copy, fences, notice queue, acknowledgment FIFO, time receiver
     - 16,000 for four
   * - Lease store
     - ``u_leases``
     - ``clk_core``
     - Four core lease copies, write arbiter for both copies, tag counters, head confirmation
     - in the sequencer figure
   * - Remap sequencer
     - ``u_seq``
     - ``clk_core``
     - ``REMAP_SLOTS`` slots with their fence channels and expiry waits
     - 1,400 a slot
   * - Copy engine
     - ``u_copy``
     - ``clk_core``
     - AXI4 master, SEC-DED check and encode, four copy-buffer macros
     - 8,500
   * - Command decoder, configuration, time base, owner table
     - ``u_cmd``, ``u_config``, ``u_time``, ``u_owner``
     - ``clk_core``
     - Packet decoder, registers, 48-bit time base, four owner macros
     - 5,000

The fixed part is about 29,500 cells and each slot adds about 1,400.
``REMAP_SLOTS`` is set once, at the first synthesis, to the value within 4 to
16 that brings the block nearest 50,000 cells::

   REMAP_SLOTS = round((50,000 - fixed cells) / cells per slot)
               = round((50,000 - 29,500) / 1,400) = 15 on the plan's figures

The first synthesis (Yosys mapped to ASAP7, recorded in the run record
First synthesis and slot count) measured the counts below. A slot costs
about 2,200 cells in the whole block, not 1,400, because each slot also
brings a fence channel on every head, a lease-store client and the
decoder's extent compares. The block came to 40,040 cells at 4 slots,
48,889 at 8 and 66,439 at 16 in that count. The netlist that is laid out is
the flow's own synthesis, whose cell mix and tie cells give more: 53,922
cells at 8 slots, including the 20 macros. By that count 6 slots come
nearest 50,000, so ``REMAP_SLOTS`` is 6. Release 1.1's RTL synthesizes to
50,902 cells and 17,319 um2, of which 7,321 um2 are standard cells and
9,998 um2 the macros by their Liberty areas (their LEF outlines cover
10,206 um2; run records Slot count and frozen netlist, and Area growth).
The netlist that ``make signoff`` lays out, with the error address log,
comes to 51,161 cells and 17,356 um2 (run release-2-2).

.. list-table::
   :header-rows: 1

   * - Unit at 8 slots
     - Cells
   * - Command decoder with its response path
     - 3,032
   * - Configuration
     - 2,095
   * - Time base
     - 1,017
   * - Owner table control
     - 729
   * - Lease store
     - 3,077
   * - Sequencer, 959 plus eight slots of about 1,600
     - 13,783
   * - Four heads and the copy engine
     - about 25,200

Normal operation
----------------

A host sends one lookup per head cycle. The head cuts the host extent index
out of the address, reads that entry of its own copy of the lease table, and
answers five cycles later with the device address or a refusal. Lookups never
stall, so the four heads serve 3.2 G lookups per second together.

The fabric manager works through command packets. A ``GRANT`` writes one
lease entry. The decoder reads the core copy of the entry and the owner entry
of the device extent, checks the rules of the Remap engine interface, section
Grant, and then fences the entry and writes it into the head copy and the
core copy in the same core cycle. It sets the head's byte of the owner entry
and pushes a grant notice to the head.

A ``REMAP`` of device extent 5 to extent 9 takes a free slot. For example,
with extent 5 leased read-only to host extent 3 of head 0 and read-write to
host extent 40 of head 2, the slot goes through these steps:

1. It reads owner entry 9 and finds no holder whose lease is valid on 9.
2. It reads owner entry 5, which names head 0 extent 3 and head 2 extent 40,
   and checks each against the core copy of that head.
3. For each holder it saves the lease, invalidates it in both copies under a
   fence, pushes a revoke notice, and starts that head's expiry wait.
4. Each wait ends with the host's acknowledgment of that notice, or when the
   time base passes the lease's expiry plus the guard band.
5. The slot queues for the copy engine, which copies the extent beat by beat.
6. Owner entry 9 takes both bytes, owner entry 5 is cleared, both leases are
   written valid on extent 9 with their own permissions and the new expiry,
   and a grant notice goes to each head. The response packet then leaves.

A double-bit error or an AXI4 error response ends the copy early. The slot
then writes the saved leases back unchanged and answers with ``ECC_ABORT`` or
``AXI_ABORT``.

Lookup pipeline
---------------

The lease check cannot be moved out of the lookup, so the table read, the
expiry compare and the state check all sit in a fixed pipeline of five head
registers. A request sampled on the edge that ends head cycle t is answered
in cycle t+5.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
     - Estimated path at SS
   * - t
     - Port
     - Request into its port registers
     - Input budget, below
   * - t+1
     - Index
     - Index x = ``address[S+6:S]`` by a 13-way mux on S, window compare, compare of x with every active fence, read enable and address to the head copy
     - 100 clock-to-output + 80 mux + 100 fence compare + 60 wire + 50 macro setup = 390 ps
   * - t+2
     - Read
     - Head copy access into the entry register
     - 218 access + 40 wire + 40 setup = 300 ps
   * - t+3
     - Check
     - Valid, permission, fence and window flags, ``expiry - (T + GUARD)`` as one 48-bit subtract, device address ``(device_extent << S) | address[S-1:0]``
     - 100 + 300 subtract + 80 priority + 40 setup = 520 ps
   * - t+4
     - Respond
     - Status by priority, address zeroed unless ``OK``, ``NOT_READY`` forced, into the response register
     - about 250 ps
   * - t+5
     - Port
     - Response leaves its register
     - Output budget, below

A stage has 1,250 - 38 = 1,212 ps at SS, so the longest stage uses under half
of it. The macro figures come from the kit's typical-only abstract model and
are estimates until the first placed timing. The lease is live when the
difference ``d = expiry - (T + GUARD)`` is nonzero and its bit 47 is clear.
``T + GUARD`` is formed in the time receiver, off the lookup path.

The read enable of the head copy is low when x matches an active fence, when
the head is not serving, or while the head's synchronized reset is low, so a
fenced entry is never read (see Lease fences). The synchronized reset asserts
with the pin, so the read enable falls at once, like the valid outputs.
Without the reset term the head would still read at its first edge in reset,
because the request and ``serving`` registers clear only on that edge, while
the core goes on to write without fences. That read cannot meet such a write
in this design, since the core's first unfenced write reaches the macro six
core edges after its ``head_up`` register falls (channel, port pick, two port
phases, the write register and the macro's own edge), more than 5.8 ns after
that head edge. The term keeps the rule from resting on that latency. A
head serves when its synchronized ``head_confirm`` is high and its own copy of
``rst_core_n`` is released. That copy asserts asynchronously with the pin and
clears ``serving`` at the next head edge. The response register takes
``NOT_READY`` from the registered ``serving``, so the response registered at
the first head edge after ``rst_core_n`` falls carries its normal result, and
every response registered from the second edge on is ``NOT_READY``, whatever
stage its request had reached.

Lease fences
------------

A write to the head copy must never meet a lookup read of the same entry,
because the two-clock macro returns corrupted data for a read within a cycle
of a write to the same address. Each head therefore has ``REMAP_SLOTS + 1``
fence channels from the core. Channel k belongs to slot k, and the last one to
the command decoder. To write entry x of head N, the core goes through a
four-phase handshake:

1. The core holds x on a free channel and raises its request.
2. The head synchronizes the request (three stages), captures x, and sets the
   fence. From the next lookup on, index x is not read and answers ``RETRY``.
3. One head cycle later the head raises the acknowledgment, which is
   synchronized into the core.
4. The core writes entry x into both copies in one cycle, then drops the
   request.
5. The head clears the fence and drops the acknowledgment. The channel is free
   again once the core sees the acknowledgment low.

The last lookup that can read x unfenced does so on the edge where the fence
is set. The core writes at least one head cycle plus two core cycles later
(about 3.6 ns), and the first lookup after the fence clears reads at least
one core cycle plus two head cycles after the write. Both gaps exceed the one
faster-clock cycle that the macro needs. A fenced write takes about ten
cycles until the write and about twenty until the channel is free.

A channel is idle only when its request is low and its synchronized
acknowledgment is low. This holds after a core reset as well, so the core
never starts a handshake against an acknowledgment left over from before the
reset.

While the core sees head N in reset (``head_up`` low), it writes that head's
copy without fences and treats its channels as idle, because a head in reset
does not read its table. When ``head_up`` rises, the core finishes any write
already issued, uses fences from then on, and raises ``head_confirm``. The
head serves only after the confirmation has crossed its synchronizer, which
takes at most 16 head cycles from the release of its reset.

The cycle in which the head comes up is settled as follows. The core acts on
the release at the fourth ``clk_core`` edge after ``rst_hN_n`` rises (two
edges in the reset synchronizer, one in the ``head_up`` register). At that
edge a write that skipped its fence goes ahead without one if the table port
picks it at that same edge or has picked it already, and ``head_confirm``
then waits until the write has been made. Every other such write goes back
for a fence. With the table port otherwise idle, the port picks the
invalidation write of a ``REVOKE`` on head h 16 + h core cycles after the
edge that takes the packet's beat: 9 cycles in the decoder until the slot
starts, 4 + h in the slot, which visits the heads below h for a cycle each
and then reads and saves the lease, and 3 in the fence channel.

For example, head 2 is in reset when a ``REVOKE`` of its entry x is taken at
edge A, so the write is picked at edge A+18. If the pin rises between edges
A+14 and A+15, the core acts on it at A+18, the write goes ahead unfenced,
and lookups of x go from ``NOT_READY`` straight to ``NO_LEASE``. If the pin
rises between A+13 and A+14, the core acts on it at A+17, the write takes a
fence first, and lookups of x answer ``RETRY`` while it is fenced.

The ``head_confirm`` synchronizer and the ``serving`` register are cleared by
the head's reset and by the head's own synchronized copy of ``rst_core_n``.
That copy stays low for two head edges after the core reset pin is released,
so a confirmation from before a core reset is flushed however short the
reset was, and the head cannot serve while the core clears its table without
fences.

Notices and acknowledgments
---------------------------

The core pushes lease notices into the head's 64-entry queue (the
``fakeregfile_64x64`` macro, written on ``clk_core`` and read on ``clk_hN``).
Pointers cross as Gray codes through three-stage synchronizers. A push never
waits. A full queue, or a head in reset, drops the notice and counts it, and
the slot that pushed it waits for the expiry alone.

Each head has its own 24-bit tag counter, kept on the core side, which counts
every notice offered to that head. A slot keeps the tag of each revoke notice
it pushed and compares every incoming acknowledgment of that head against it.
Hosts answer within 2^23 notices or never, so a late acknowledgment can never
match a newer notice of the same number, which only comes 2^24 notices later.
An acknowledgment that no waiting slot expects is dropped and counted in
``ACKS_UNMATCHED_N``. Acknowledgments return through a four-entry flop FIFO,
which the core side empties in every cycle.

A reset of either side clears both sides of the queue and of the FIFO, and
pushes and pops wait until both sides are out of reset. Otherwise a head reset
would replay old notices, and an old tag could match a live slot.

Time base
---------

The time base counts ticks of 4,096 core cycles, so a tick is
4,096 x 1.176 ns = 4.82 us. It is 48 bits wide and compared modulo 2^48.
Half the range, 2^47 ticks, is 2^47 x 4.82 us = 6.8 x 10^8 s, or 21 years,
so a lease left valid after its expiry cannot read as live again within the
life of the part.

A grant must end within 2^46 ticks (10.7 years). The slot's expiry wait ends
when ``(T - (expiry + GUARD)) mod 2^48`` is below 2^47, and with the expiry at
most 2^46 ahead and ``GUARD`` below 2^32, ``expiry + GUARD`` stays less than
2^47 ahead, so a wait can never end early by wrapping.

The count crosses to each head as a Gray code through a three-stage
synchronizer, is converted back, and has ``GUARD`` added. This time receiver
is cleared by the head's synchronized ``rst_core_n`` alone and runs on
through a head reset, because its six stages would take longer to fill again
than the head takes to serve. The head's copy lags the core by at most 8 head
cycles plus one tick. Lookups never see the head's copy go back, except after
a ``TIME`` write or a core reset. A lookup is served while
``T_head + GUARD`` is short of the expiry, and the expiry wait ends at
``T >= expiry + GUARD``. An access translated just before its lease was
fenced therefore has at least (2 x ``GUARD`` - 1) ticks less 8 head cycles to
reach the pool before the fallback lets a copy start. The fabric manager sets
``GUARD`` from the hosts' worst flight time. At 0 the fallback leaves no margin.

A ``TIME`` write changes many bits of the Gray code at once, so a head may
sample a wrong value for a few cycles. It is accepted only when no lease is
valid and no slot is busy, because then no lookup can be served and no wait
can be moved by the jump. A jump during a wait would end the wait early or
stretch it by years.

Copy engine and throughput
--------------------------

One copy runs at a time, in the order in which slots finished waiting. The
copy engine moves one 32-byte beat per core cycle, 32 B x 850 MHz =
27.2 GB/s, in each direction at once. The two copy buffers alternate beat by
beat. Beat k goes to buffer k[0] at address k[8:1], so in a steady stream one
buffer takes a read beat while the other gives a write beat. Together they
hold a ring of 512 beats. Each buffer is 256 bits wide as a ``lo`` and a
``hi`` macro (bits 127:0 and 255:128).

A read burst is issued once all of its beats have room in the ring. A burst
gets its write address only once all its beats have passed the check, and a
ring slot is freed when its beat is read out of the ring into the three
drain slots ahead of the W registers, once that write address is in the AW
port register. Up to 516 beats (the ring, the drain slots and the W
register) can therefore lie between their AR handshake and their W
handshake.

Because a burst is written only after all its beats are checked, the
engine's own pipeline P, from a burst's first R handshake to its first W
handshake, is BURST_BEATS + 9 cycles: three to the ring write (the R port
register and two check stages), BURST_BEATS - 1 until the last beat is
written and the burst commits, and seven through the write address staging
and port register, the ring read, the drain slot and the W register. That
is 25 cycles at the reset value of 16 and 137 at 128. With L the read
latency from the AR handshake to the first R handshake, at one beat a cycle
the ring holds L, P and the burst being reserved. Full rate therefore holds
while::

   L + P + BURST_BEATS = L + 2 x BURST_BEATS + 9 <= 512
   L <= 512 - 9 - 256 = 247 cycles at 128-beat bursts
   L <= 512 - 9 - 32  = 471 cycles at the reset value of 16

The bench figure ``copy_beats_per_kcycle`` counts a 1 MB copy (32,768 beats)
from the first read request to the last write response. With B the
write-response latency from a burst's last W handshake to its B handshake,
the copy takes 32,767 + L + P + B cycles at full rate, and the figure is
1,000 x 32,768 / (32,767 + L + P + B). It meets the goal of 990 while::

   32,767 + L + BURST_BEATS + 9 + B <= 1,000 x 32,768 / 990 = 33,098
   L + BURST_BEATS + B <= 322

For example, at L = 200, 32-beat bursts and B = 64 it is
1,000 x 32,768 / 33,072 = 990.8.

Bursts are ``BURST_BEATS`` long, which must be a power of two from 1 to 128.
A copy starts on an extent boundary (at least 64 KB), and a power-of-two burst
of at most 4 KB stays aligned to its own size, so no burst crosses a 4 KB
boundary. A length such as 96 would cross one within a few bursts, so the
decoder refuses it with ``BAD_ARG``.

After a core reset the owner table is empty, while a host access translated
before the reset can still reach the pool for two guard bands, so the
sequencer starts no copy until T has reached 2 x ``GUARD``. It registers the
compare of T with 2 x ``GUARD`` (33 bits, unsigned) and latches the result
into a copy-allowed flag that gates the choice of the next copy. The core
reset and the ``GUARD`` write strobe clear both registers, so a new ``GUARD``
gets its own wait from the cycle after it is loaded. The time base restarts
from 0 at the reset, so T is at most the time since the reset, unless the
fabric manager writes ``TIME`` ahead, which would shorten the wait.

Each 64-bit word is checked against its check byte in ``m_axi_ruser``. Single
errors are corrected and counted, and double errors abort. ``m_axi_wuser`` is
encoded afresh from the corrected data. The check and correction logic for
bits 127:0 sits between the two ``lo`` macros and that for bits 255:128 between
the two ``hi`` macros, right above their AXI4 pins.

The copy control also keeps the log behind ``ECC_ERROR_ADDRESS`` (Remap
engine interface, Configuration registers). Its 50 registers are the 35-bit
word address, the ``uncorrectable`` and ``recorded`` flags, and a 13-bit page
count above the 10-bit ring position, because a 256 MB extent has 2^23 beats
and the ring position counts only 1,024. They load in the cycle after a beat
leaves the check pipeline, under the same condition as the corrected-word
count (a checked beat with an OKAY response and no abort). Extents are
aligned to their size, so the beat index fills the low bits of the source
base without an adder.

The command decoder answers a ``CFG_READ`` of 0x0021 itself. In the execute
state it loads ``data`` 47:46 and 37:3 from the log, sets ``has_data`` and
clears ``status`` 1:0, over what the configuration read multiplexer gives.
The configuration block treats 0x0021 as an unknown address, which gives the
``BAD_ARG`` of a ``CFG_WRITE`` to it. The decoder also passes the decode of
that read (``read_select``) to the copy control, where
``held = uncorrectable & ~read_select``. A corrected word loads the log only
while ``held`` is clear, a double error always loads it, and ``uncorrectable``
takes ``held`` when nothing is recorded. The read therefore clears the flag
at the edge at which the decoder takes the value, and a word recorded at that
same edge is kept.

Commands, grants and remaps
---------------------------

The decoder runs one command at a time and makes its checks in the order of
the status table in the Remap engine interface, section Command port. A few
rules need more than one table read.

* ``GRANT`` of head h, host extent x onto device extent e reads ``L(x)``, then
  owner entry e. If byte h of the owner entry names another host extent y, the
  decoder also reads ``L(y)`` and refuses with ``CONFLICT`` while it is valid
  on e. One owner byte records one host extent, so a second lease of one
  device extent to one head would escape every later remap.
* ``REMAP`` of a to b reads owner entry b before anything else and answers
  ``DEST_HELD`` if any byte names a lease that is valid on b. A remap would
  otherwise overwrite an extent that a host is using.
* A slot checks every owner byte against the core copy before it revokes. A
  byte whose lease has moved or been invalidated is stale and is dropped.
* ``GRANT`` rules 3 and 5 count a lease as released only once T has reached
  its expiry plus ``GUARD``. The decoder subtracts the lease's expiry from the
  registered ``T - GUARD`` of the time base, the value that the slots' expiry
  waits compare against, and takes bit 47 of the difference. The head's own
  test (``T + GUARD`` short of the expiry) would release a lease 2 x
  ``GUARD`` ticks too early, while a host access under it may still be in
  flight.
* ``GRANT`` and ``REVOKE`` of head h, host extent x answer ``BUSY`` while a
  busy slot has invalidated that lease. The core copy then reads invalid, so
  no extent check catches it, and a remap would later overwrite a new lease
  with its own. A ``REVOKE`` slot is treated the same way, which keeps the
  rule the same for every slot. Each slot marks a head when it finds that
  head's lease valid on the source and goes on to invalidate it, and clears
  its marks when the response path takes its response, which can be a
  response or two before that response's handshake on the command port. The
  slot compares the command's head and host extent, which it already sees
  on its start inputs, with its marked holders and registers the result. The
  decoder ORs these registered hits into a flag that it clears when the
  command starts to execute and tests at the same step as the held extent
  check. A mark is set several cycles before the invalidation is written,
  because that write waits for its fence, so any lease read that shows the
  invalidation comes after a recorded hit. A slot that writes the lease again
  and frees itself between the decoder's lease read and its decision is
  therefore still caught. Between the slot registers and the decision there
  are two register stages (a 4-way select and 7-bit compare in the slot, an
  OR of ``REMAP_SLOTS`` bits in the decoder), which costs no command cycles
  because the decision comes at least two cycles after the lease read.
* Configuration that the heads use directly (``EXTENT_SHIFT``, ``GUARD``,
  ``WINDOW_BASE_N``) and ``TIME`` change only while no lease is valid and no
  slot is busy. ``BURST_BEATS`` changes only while no slot is busy.

The configuration registers reach the heads without synchronizers. Every head
path from them is constrained to one head period, so a change is seen within
one head cycle of the write. A lookup made during the change may see either
value, and since no lease is valid it is refused either way.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - 35 ps
     - 8 ps
     - Sequencer, copy engine, AXI4 and command ports, owner table, time base, core side of every two-clock memory
   * - ``clk_h0`` .. ``clk_h3``
     - 1.25 ns (800 MHz)
     - 38 ps
     - 8 ps
     - Head decoder N, read side of its head lease copy and queue
   * - ``clk_scan``
     - 10 ns (100 MHz)
     - 38 ps
     - 8 ps
     - Every domain in scan shift and capture

The five functional clocks are asynchronous to each other. Each domain's clock
passes through one clock multiplexer (``rme_clock_mux``), which selects
``clk_scan`` when ``test_mode`` is high, and clock gates (``rme_clock_gate``)
sit below it with their test enable on ``scan_en``. Port registers are never
gated.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``clk_core``, ``clk_h0`` to ``clk_h3``
   * - ``shift``
     - 1
     - 1
     - ``clk_scan`` on every domain
   * - ``capture``
     - 1
     - Free, inside the tester's window
     - ``clk_scan`` on every domain, paths between domains included

Crossings use only the project's synchronizers. Each gets a written
exception rather than a blanket false path.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Exception
     - Reason
   * - Level synchronizers (fence request and acknowledgment, ``head_up``, ``head_confirm``, reset synchronizers)
     - Maximum delay of one destination period into the first stage
     - Bounds the latency that the handshake arguments above count on
   * - Gray pointers and the Gray time code
     - Maximum delay of one source period, data path only
     - The bits of one code must arrive within one source cycle of each other
   * - Fence index, queue macro data, acknowledgment FIFO entries
     - Maximum delay of one destination period
     - Held stable from before the qualifying level rises until after it is used
   * - Configuration registers to the heads
     - Maximum delay of one head period
     - Written only while no lease is valid (Commands, grants and remaps)

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer in that domain. All other registers use
the synchronized reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset. Valid and ready outputs are ANDed with the synchronized
reset after their register, so they fall as soon as the reset pin falls and no
port accepts a transfer while its logic is in reset. In ``test_mode`` the
synchronizers are bypassed and the reset pins control the domains directly.

The reset behaviour seen at the ports, and the minimum length of 20 ns, are
given in the Remap engine interface, section Resets. The minimum must cover the
longest thing that a reset has to clear:

.. list-table::
   :header-rows: 1

   * - What must be cleared
     - Time
   * - Registers of the reset domain: one edge after the asynchronous assertion
     - 1.25 ns
   * - The other side of a two-clock queue or FIFO, through its reset synchronizer
     - 1.25 ns
   * - A fence handshake cut by a core reset: the request falls (1 core cycle), crosses into the head (up to 4 head cycles), and the fence and acknowledgment fall (1 head cycle)
     - 1.18 + 5.0 + 1.25 = 7.4 ns
   * - The five-stage lookup pipeline, cleared on one edge
     - 1.25 ns

The longest is 7.4 ns, and 20 ns (16 head cycles) leaves more than twice that.
The idle rule for fence channels (Lease fences) keeps a channel safe even if a
reset were shorter.

After a core reset the core clears every lease copy and the owner table. The
four owner macros are written in parallel, so the clear takes 256 core
cycles, and the eight lease copies finish in 128 alongside it. These writes
need no fences, because a head reads its table only once the core has
confirmed it, and the core confirms the heads only after the clear. ``cmd_in_ready``
stays low until the clear is done, and each head is confirmed only after it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Write clock
     - Read clock
   * - Head lease copy
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,124
     - ``clk_core``
     - ``clk_hN``
   * - Core lease copy
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,124
     - ``clk_core``
     - ``clk_core``
   * - Notice queue
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 4
     - 936
     - ``clk_core``
     - ``clk_hN``
   * - Owner table, 1,024 x 32 bits
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 4
     - 1,404
     - ``clk_core``
     - ``clk_core``
   * - Copy buffers, two of 256 x 256 bits
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 5,618
     - ``clk_core``
     - ``clk_core``
   * - Total
     -
     -
     - 20
     - 10,206
     -
     -

Every macro is behind its wrapper, and the project's behavioural models
return corrupted data when a two-clock read and write meet on one address.
No content is assumed at power-up. The kit's abstract timing for these macros
is typical-only (218 ps access, 50 ps setup and hold, the same at every
corner), so
every figure that rests on it is an estimate.

Ports and timing budgets
------------------------

Port delays count from the mean clock arrival at the domain's registers,
because the chip delivers each neighbour's clock with the same latency, so
insertion delay does not enter the budgets. What the block has left is the
period less the external delay less the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Period
     - External delay
     - Uncertainty
     - Left at SS
   * - Head N
     - ``hN_*``
     - 1,250 ps
     - 500 ps
     - 38 ps
     - 712 ps
   * - Command
     - ``cmd_*``
     - 1,176 ps
     - 530 ps
     - 35 ps
     - 611 ps
   * - AXI4 memory
     - ``m_axi_*``
     - 1,176 ps
     - 765 ps
     - 35 ps
     - 376 ps

The lookup request and response have no ready and simply pass through their
port registers. Input channels (``m_axi_r*``, ``m_axi_b*``, ``cmd_in_*``,
``hN_ack_*``) register their data at the port into a two-entry skid buffer.
The port registers load in every cycle in which the channel's own ready
register is high, whether valid is high or not, so no input pin fans out to
register enables. The ready output leaves a register. The second entry takes
the beat that arrives in the cycle after ready falls.

Output channels leave a register, but their ready input drives the load
enable of that channel's output registers directly. A sender must know in the
same cycle whether its beat was taken. With ready first registered, the
channel would either lose the beat taken in that cycle or run at half rate.
Each ready input also goes into one port register, and every other decision
uses that registered copy a cycle later. A staging register behind the output
registers holds the next beat meanwhile.

.. list-table::
   :header-rows: 1

   * - Ready input
     - Output registers it enables
   * - ``m_axi_wready``
     - 290 (``wdata`` 256, ``wuser`` 32, ``wlast``, ``wvalid``)
   * - ``m_axi_awready``, ``m_axi_arready``
     - 47 each (address 38, ``len`` 8, ``valid``)
   * - ``cmd_out_ready``
     - 66 (data 64, ``last``, ``valid``)
   * - ``hN_rvk_ready``
     - 33 (data 32, ``valid``)

The W channel is the hard case. Its output registers sit against their pins
and spread along the south edge, and ``m_axi_wready`` must reach all 290
enables within the AXI4 budget. With port registers kept within 30 ps of the
domain's mean clock arrival and a 5% late derate, the AXI4 paths have
(376 - 30) / 1.05 = 330 ps of underated cell and wire delay:

.. list-table::
   :header-rows: 1

   * - AXI4 path
     - Planned use of the 330 ps
     - Left for wiring
   * - Read data into its first register
     - setup 40 ps
     - 290 ps of wire from the pin
   * - Write data from its last register
     - clock-to-output 100 ps (``SDFHx1`` at SS, 4 fF)
     - 230 ps of wire to the pin
   * - ``m_axi_wready`` to 290 enables
     - 40 ps pin wire, two buffer levels of about 17 loads (80 ps), 60 ps spread along the register row, 40 ps enable mux, 40 ps setup
     - 70 ps of margin

These are planning figures. Placed timing of the AXI4 ports at SS decides,
and SLVT cells are allowed on the ready trees. The command and head ports
have 611 and 712 ps for smaller trees and are not at risk.

Floorplan
---------

Utilization counts standard cells plus macros over the core area. The core
area and outline follow from it::

   A_core = (A_cells + A_macros) / 0.53
   width  = sqrt(1.4 x A_core),  height = width / 1.4

A_macros is 10,206 um2 (Memories). A_cells is the synthesized standard-cell
area at the chosen ``REMAP_SLOTS`` and is measured at the first synthesis.
Until then the plan's estimate of 7,000 um2 stands (about 50,000 cells, a
quarter of them scan flops of 0.36 um2 and the rest near 0.07 um2)::

   A_core = (7,000 + 10,206) / 0.53 = 32,460 um2, about 213 x 152 um

This outline is an estimate. The floorplan script recomputes it from the
synthesized netlist, rounded to whole rows (0.27 um) and sites (0.054 um). On
the first full-size netlist (run record First placement) it gave a core of
218.6 x 156.1 um (1.401:1) at 52.94% utilization. It is fixed at RTL
freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West edge, upper half
     - Head 0 pins and port registers along the edge, its decoder, then its head lease copy and queue macro in one column
   * - West edge, lower half
     - Head 1, the same way
   * - East edge
     - Heads 2 and 3, mirrored
   * - Beside the copy buffers, west and east
     - Core lease copies of heads 0 and 1 (west) and 2 and 3 (east), with the core side of those heads' interfaces, and sequencer slots above them
   * - South centre
     - AXI4 pins and port registers along the edge, the four copy-buffer macros above them as two facing pairs, the check and encode logic in the channel of each pair
   * - North centre
     - Command pins and registers along the edge, the four owner macros below them as two facing pairs, command decoder, configuration, time base and the sequencer slots

The signal pins of every macro are on M4 along one long edge, which faces
west in R0 and east in MY. Only R0 and MY are used, so each macro's pins face
the logic that drives it. West head macros are R0 and face their decoder, east
head macros are MY. Core lease copies face the centre. In each facing pair the
west macro is MY and the east macro R0. Every macro keeps a 2 um halo.

The first plan put the core lease copies in the centre. They moved beside the
copy buffers, because the centre above the copy buffers must also hold the
owner macros and the sequencer. The main regions fit as follows:

* Copy-buffer block: 4 x 16.72 um of macros, two 12 um channels, halos and a
  10 um gap for the address and response channels make about 117 um of the
  213 um width. The macros (84 um) stand on a 10 um strip of port registers,
  so the block is about 96 um of the 152 um height.
* Head column: 33.6 + 28.0 um of macros plus halos is 66 um of the 76 um half
  height.
* North centre and the side bands above the core lease copies: about
  10,000 um2 hold the owner macros (2,300 um2 with halos) and the sequencer,
  decoder and configuration. At 15 slots that is about 26,000 cells or
  3,600 um2 (0.14 um2 a cell), under 50% local density.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Mean pitch
   * - West
     - Heads 0 and 1 (200 each with clock and reset), scan ports of chains 4 and 5
     - 404
     - 0.38 um over 152 um
   * - East
     - Heads 2 and 3, scan ports of chains 6 and 7
     - 404
     - 0.38 um over 152 um
   * - South
     - AXI4 (684), ``clk_core``, ``clk_scan``, ``rst_core_n``
     - 687
     - 0.22 um over the middle 150 um
   * - North
     - Command (134), ``test_mode``, ``scan_en``, scan ports of chains 0 to 3
     - 144
     - 1.48 um over 213 um

The AXI4 data pins lie under the copy-buffer block, bits 127:0 under the
``lo`` pair and bits 255:128 under the ``hi`` pair. The control pins of the
write address, write and response channels lie at the west end of the block,
and those of the read channels at the east end. ``clk_core``, ``clk_scan``, ``rst_core_n`` and
``m_axi_wready`` enter between the two pairs, all within 1.08 um either side
of the point midway between them (about x = 107.7 to 109.7 um).
``m_axi_wready`` enables the write-data registers of both copy lanes (288
registers), and from the middle it reaches both halves over half the
distance. The test controls and the scan ports of chains 0 to 3 sit on the
north edge, east of the command port.

Clock trees and scan
--------------------

Each domain has its own tree from its multiplexer output, with the macro
clock pins on the same tree as the registers that drive their address and
data. The targets are:

* Insertion delay under 350 ps at every corner, counting the multiplexer.
  The block's port budgets assume that the chip delivers each neighbour's
  clock with the block's own latency, and the chip can only match a short
  tree. A short tree also keeps the OCV derate on the unshared clock paths
  small (5% of 350 ps is 17.5 ps per side).
* Skew under 80 ps within each domain. Skew comes straight off the setup
  budget of every internal path and adds to the hold that must be fixed. Port
  registers are held within 30 ps of the mean arrival, which the AXI4 budget
  above uses.

The farthest ``clk_core`` sinks are about 260 um (Manhattan) from the south
clock pin, so the core tree uses M5 and above with strong buffers. The
project's skew script measures both targets, counting macro clock pins.

The trees are built by the flow's tree builder between two hooks of our own.
Before it runs, the clock multiplexers and the buffers ahead of the trees are
placed and held, because placement pulls the multiplexers toward the scan
clock pin and the tree builder would otherwise move a driver to the middle of
its sinks. A head's registers lie along its own edge, so each head
multiplexer stands at its clock pin, with a ``BUFx12`` at its output to drive
the trunk (the AO22 alone gave a 120 ps edge at SS). The core multiplexer
stands at the centre of its sinks, where the tree starts, and a ``BUFx12`` at
the ``clk_core`` pin (``clock_port_core``) drives the functional clock to it.

The scan clock enters beside ``clk_core`` and is distributed the same way. It
drives a single ``BUFx12`` at its pin (``clock_scan_core_0``), whose net runs
to the scan input of the core multiplexer. Both clocks therefore reach the
core multiplexer over the same route, and they arrive within about 2 ps of
each other at SS. The same net feeds the first buffer of each edge's line,
because two more loads on the pin itself would have slowed it by about 10 ps
at SS. Each line has two ``BUFx12f``. The first stands at the pin
(``clock_scan_west_0``, ``clock_scan_east_0``) and drives about 107 um along
the south edge to the second at the south-west or south-east corner
(``clock_scan_west_1``, ``clock_scan_east_1``). That buffer drives both head
multiplexers of its edge over about 110 um up the side. A buffer stage costs
about 30 ps at SS and 100 um of M5 about 15 ps, so the lines have as few
stages as slew allows, and a ``BUFx12f`` drives these long wires 14 ps faster
than a ``BUFx12``. We first ran a single trunk to all five multiplexers, but
it loaded each branch with the wire of the others.

The estimated insertion at SS in run route-7 is given below, first from the
database after the tree with M5 wire resistance, then at global route with
the clock nets routed alone, as the flow routes them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Tree
     - After the tree
     - At global route
   * - ``func``
     - ``clk_core``
     - 282.6 to 333.9 ps
     - 284.4 to 332.9 ps
   * - ``func``
     - Heads
     - up to 195.5 ps
     - up to 192.7 ps
   * - ``shift``
     - Core
     - 283.8 to 335.2 ps
     - 281.3 to 329.7 ps
   * - ``shift``
     - Heads 0 to 3
     - up to 319.9, 302.1, 316.7 and 300.6 ps
     - up to 308.7 ps

At FF every tree is under 218 ps after the tree. The skew is at most 51.4 ps
in every tree at both stages. The routed figures, which decide the 350 ps
target in ``shift``, are in the Remap engine integration notes, section Scan.

The tree builder gives every clock pin that is not a register's (clock gates
and macro clock pins) a macro tree of its own and delays the register tree to
match it. We keep those pins out of that scheme. Each clock gate is first
copied until every copy drives at most 16 registers within 20 um, and each
copy is placed among its registers (a slot's saved lease spreads its 50
registers over 100 um, so one gate became 12 copies). While the tree is
built, a stand-in flop holds the clock pin of each gate copy and of each
macro, the latter just outside the macro's edge at the pin. Afterwards each
pin takes its stand-in's leaf, and a macro clock pin, which loads 25 fF, gets
a ``BUFx8`` of its own there. Gated registers then arrive one gate delay
(about 40 ps at SS) after the ungated ones on the same leaf. The trees use
SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers and are estimated with M5
resistance, and global routing keeps clock nets on M5 to M7. After the tree,
the SDC is sourced again so that every port budget takes its reference
register from the tree, and setup and hold are repaired at both corners.

Head registers are held at their own edge during placement. The first global
placement draws the fence registers of heads 0 and 1 toward the core's fence
channels, up to 150 um east of their head, and the head tree then has to span
the core. Every head register that lands more than 60 um from its head's edge
is moved into the band and fixed for the final global placement, and released
again before legalization. In a trial on the same netlist this took the
spread of head clock arrivals from 65 to 78 ps down to 46 to 55 ps, with the
trees estimated after placement.

There are eight scan chains. Chains 0 to 3 are in the core domain and chain
4+N in head N. No chain crosses domains, so no lockup latches are needed.
Reset synchronizers and synchronizer stages stay out of the chains. In
``shift`` every domain runs from ``clk_scan``, and trees balanced separately
meet with their full insertion difference. No timed path crosses domains in
``shift``, though, because every capture register of a crossing is either a
scan flop (which ignores D while ``scan_en`` is high) or a synchronizer stage
that no scan register samples. The functional crossing exceptions therefore
stay in ``shift``, and a scan shift simulation through every chain checks it.

Hold is repaired with a margin of 10 ps over the 8 ps hold uncertainty
(``HOLD_SLACK_MARGIN``), because route-2 lost 12 ps of hold between its last
repair and sign-off's extraction (run record cts-2). The margin is kept
well under the flow's stock 20 ps, because the scan hops between
neighbouring flops have almost no logic, and at 20 ps nearly every one of
the 11,000 hops missed hold before repair (run record cts-1). The ``HB``
delay cells are allowed after synthesis (the platform bars every ``xp``
cell), as they give more delay per cell than ``BUFx2``.

Hold buffers must stay under 10% of standard-cell area in both modes at both
corners, because the outline is fixed at freeze. On the estimate that is
700 um2, or about 12,000 ``HB1xp67`` cells (0.058 um2). The short paths into
macro pins take most of it: about 1,700 macro inputs at up to three hold
buffers each come to about 300 um2 (4%). That leaves 6% for scan hops and the
remaining register-to-register paths at FF. Hold is repaired once for both
modes and both corners, and the share is reported for each.

SLVT cells are capped at 32% of cells (about 16,000). Synthesis maps to RVT,
and repair uses LVT first and SLVT only where LVT is not enough. We expect
SLVT on the AXI4 port paths, the ready trees and the lookup check stage, well
under the cap.

Power grid
----------

Rails run on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9. M5
straps also cross every macro and connect to its M4 supply stripes, so their
pitch must give every 8.36 um wide macro at least one VDD and one VSS strap.
Signals stay on M1 to M7. The grid is fed from a bump array on M9, which the
sign-off configuration states. Each rail has a bump every 43.2 um in x and
y, on every other M9 strap of that rail, with the VSS rows halfway between
the VDD rows. A bump's pad is 16 um across, so it feeds its strap at five
points 4 um apart. ``make bumps`` writes these points from the floorplan
database into the sign-off configuration.

Static drop must stay under 3% of 0.63 V, which is 18.9 mV, on each rail. The
block is flat, so this level holds the whole share. Before layout the plan
estimated the load as follows:

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Each
     - Total
   * - ``fakeram_256x128``
     - 4
     - 3 mW
     - 12 mW
   * - ``fakeram7_256x32``, ``fakeregfile_128x64``, ``fakeregfile_64x64``
     - 16
     - 1 mW
     - 16 mW
   * - Standard cells (estimate)
     - about 50,000
     -
     - 10 mW
   * - Total, planned
     -
     -
     - 38 mW, 60 mA at 0.63 V

The plan's standard-cell figure is mainly the clock (about 15 pF switched each
cycle, 15 pF x 0.63^2 x 850 MHz = 5 mW). At 60 mA the plan bounds the
effective grid resistance from the bumps at 18.9 mV / 60 mA = 0.31 ohm per
rail.

Sign-off computes the power at TT from the activity of the sustained workload
(the bench's ``workload`` test) and measures 126.6 mW in run route-7, which
run route-8 repeats exactly. The split below is from sign-off's
power report of release 1.1's final database in the development build, whose
total and drop equal route-7's. For each macro, sign-off adds the power that
its configuration gives (3 mW for each ``fakeram_256x128`` and 1 mW for each
other macro, the plan's figures) to what the macro model draws in the
workload. Fill, decap and tap cells draw nothing and are not counted.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock network (buffers, inverters, gates and multiplexers)
     - 1,921
     - 4.18
     - 4.31
     - 0.04
     - 8.53
   * - Registers
     - 12,146
     - 10.57
     - 0.69
     - 0.03
     - 11.29
   * - Combinational, hold buffers included
     - 43,693
     - 1.33
     - 2.54
     - 0.04
     - 3.92
   * - Macros, models in the workload
     - 20
     - 72.15
     - 0.09
     - 2.58
     - 74.82
   * - Macros, added by the configuration
     - 20
     -
     -
     -
     - 28.00
   * - Total, measured
     - 57,780
     - 88.23
     - 7.63
     - 2.69
     - 126.56, 181 mA at 0.70 V

Standard cells take 23.7 mW against the planned 10 mW, and the clock network
alone 8.5 mW against 5 mW. The macros take 102.8 mW against 28 mW. Their
models charge 1.345 pJ on each edge of every clock pin whatever the access,
so a register file (read and write clock) draws 4.6 to 4.7 mW and a RAM
2.4 mW. A layout with the error address log measures 126.7 mW (run
error-log-2), 0.1 mW more in the registers, clock network and logic, with
the macros unchanged. The power and drop of the final database are given in
the Remap engine integration notes, section Power.

Sign-off solves each rail at 0.70 V, the TT supply of the power figure, so
the block draws 126.6 mW / 0.70 V = 181 mA and the percentage it reports is
of 0.70 V. The worst drop in run route-7 is on VSS:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - At
     - Effective resistance
   * - ``VDD``
     - 14.7 mV (2.10%)
     - ``u_head0.u_notice_queue.u_ram.u_macro``
     - 14.7 mV / 181 mA = 0.081 ohm
   * - ``VSS``
     - 16.3 mV (2.32%)
     - ``u_head3.u_notice_queue.u_ram.u_macro``
     - 16.3 mV / 181 mA = 0.090 ohm

For the bound we take the same 126.6 mW at the SS supply, 201 mA. That is
more than the block draws at SS, because its power falls with the supply.
The effective resistance from the bumps
must then stay under 18.9 mV / 201 mA = 0.094 ohm per rail. VSS meets it
with 0.090 ohm and would drop 18.1 mV, which leaves 0.8 mV (4%). VDD would
drop 16.4 mV. At the 181 mA that sign-off solves for, the margin on VSS is
2.6 mV.

The copy buffers draw 21.8 mW (31 mA) in about 70 x 84 um, but they see at
most 6.1 mV on VDD and 5.6 mV on VSS. The largest drops are at the register
files, which draw about as much as a copy buffer (5.6 to 5.7 mW each with
the added power) in a fifth or a sixth of its area. Head 3's notice queue in
the south-east corner is the worst, then head 2's and core lease copy 1
(15.5 and 14.8 mV on VSS).

Scan capture
------------

Scan capture is timed in a third mode, ``capture``. The patterns are
stuck-at patterns at the scan clock: the tester loads the chains with
``scan_en`` high, drops ``scan_en``, measures the outputs, gives one pulse of
``clk_scan`` and raises ``scan_en`` again to unload. There is no at-speed
capture, because ``test_mode`` selects ``clk_scan`` on every tree and nothing
passes the functional clocks. ``test_mode`` stays high and the reset pins
stand still from the first load to the last unload. The pin procedure is
given in the Remap engine integration notes, section Scan.

In capture the clock multiplexers, gates and trees are those of shift, but
the D input of every scan register is live. The five trees come from one
pin, so the crossings of ``func`` become synchronous paths between domains
that arrive at different times. The worst case is a head register clocked
early launching into a late core register. In run capture-1 the core
reaches 330 ps at SS against a head mean of 244 ps, so with 5% derates on
the unshared clock paths and 8 ps of hold uncertainty such a path needs
about 86 + 29 + 8 = 123 ps of data delay. The measurement below decides.

Constraints
~~~~~~~~~~~

``constraints/capture.sdc`` sets ``test_mode`` to 1, creates ``clk_scan`` at
10 ns with the domain clocks of shift (one generated clock on each clock
multiplexer output), and gives every tester port the shift budget of
2,500 ps from its domain's mean arrival. Every path is timed at SS, FF and TT,
paths between domains as paths of one clock. ``scan_en`` has no case
analysis. The tester moves it only in a window from 1.0 to 4.0 ns after the
core's mean arrival, which is away from the rising edge (0 and 10 ns) and
the falling edge (5 ns) of ``clk_scan``, and these are its input delays. Its
fall before the capture pulse and its rise after it are therefore timed at
every scan-enable and clock-gate pin, in every domain, and the scan paths
are timed in capture as well.

Two exceptions stay, and each is true for a reason of its own:

.. list-table::
   :header-rows: 1

   * - Exception
     - Why it is true
   * - The reset pins: maximum delay of one scan cycle, no hold check
     - The tester holds every reset pin still through load, capture and
       unload, so a reset pin never changes near a ``clk_scan`` edge. The
       reset synchronizers are bypassed in test mode, so a pin reaches ordinary
       registers through their synchronous reset term. The sign-off
       configuration gives the resets a crossing entry of scheme ``other``
       for ``capture``, ahead of the functional entries.
   * - No hold check into the 1,022 registers outside the chains (996
       synchronizer stages and 26 reset synchronizer stages); their setup
       stays timed at 10 ns
     - Such a register has no scan input, so no pattern loads it and the
       pattern generator treats it as unknown. In shift every scan register
       takes its scan input, so what such a register captured never enters
       a chain during unload, and with one pulse a pattern never captures
       from it again before the next load. A hold miss into it can only
       change a value that is unknown already. The SDC takes the registers
       by query (every edge-triggered register without an ``SI`` pin), and
       ``make capture-outside`` shows on the netlist that none of them is on
       a chain (it fails on the last register of chain 1 planted in the list,
       ``make capture-outside-fault``).

Measurement
~~~~~~~~~~~

``make capture-paths`` times one mode on a database with the parasitics
that its sign-off extracted (``capture`` on the final database by default),
one corner a session, and takes the worst path of each endpoint for each
pair of clocks, so that a crossing shows at an endpoint whose worst path is
of its own domain. In run capture-1 no class misses at any corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (hold)
     - Hold SS (ps)
     - Hold FF (ps)
     - Hold TT (ps)
     - Setup SS (ps)
   * - Head to core
     - 96
     - +91.2
     - +31.0
     - +52.4
     - +9,649
   * - Core to head
     - 600
     - +90.1
     - +35.9
     - +55.4
     - +8,769
   * - Within a domain
     - 21,585
     - +25.7
     - +5.6
     - +12.5
     - +8,810
   * - Clock-gate enables
     - 498
     - +98.9
     - +46.8
     - +66.3
     - +9,343
   * - Into memories
     - 1,520
     - +58.7
     - +6.4
     - +27.6
     - +8,764
   * - Scan-enable pins (``SE`` of the scan registers and the clock gates)
     - 11,672
     - +996.9
     - +999.3
     - +996.9
     - +2,633
   * - Input ports
     - 758
     - +38.8
     - +11.2
     - +21.5
     - +4,122
   * - Output ports
     - 825
     - +115.2
     - +51.2
     - +76.8
     - +7,046

The head-to-core paths all end at the acknowledgment FIFOs' ``tag``
registers, and the race is as planned. On the worst of them at SS the head
register is clocked at 238 ps and the core register at 314 ps, so the path
needs 70 ps of data delay, but the clock-to-output delay and the FIFO's read
multiplexer already give it 161 ps. The other head-to-core paths end at
synchronizer stages, which the hold exception takes. The core-to-head paths
start late and end early, so they have room. The worst hold in capture is a
scan hop inside a domain, the same path and slack as in shift.

A crossing that misses hold in capture is fixed with a delay cell on the
branch that only the crossing's paths pass, within the setup room at SS of
all three modes. A class that such a cell cannot fix stops the stage with
its figures.

The capture stage
~~~~~~~~~~~~~~~~~

``make capture`` (flow variant ``capture``) starts from a copy of the timing
ECO's final database (flow variant ``eco``). ``flow/capture.tcl`` times
capture at FF, TT and SS on its own extraction, lists every crossing under
the stage's hold margin (3 ps) with the input pin nearest its endpoint that
no path from the endpoint's own domain passes, checks the setup room through
that pin at SS in all three modes, and puts the smallest HB cell that covers
the shortfall at every corner in front of it. A capture miss that is not a
crossing, or a crossing without such a pin, stops the stage.

Each delay cell goes to free sites near its pin, with every placed cell
locked (``flow/free_sites.tcl``). A free site under a held wire on M1, V1 or
M2 costs 6 um of displacement, since that wire is routed again to give the
new pins access, so cells go to clear sites where there are any within
reach. The new nets are routed from a global route of the nets without
wires, with every other net held.

The timing ECO's script (``flow/eco.tcl``) then repairs setup, hold and slew
in ``func``, ``shift`` and ``capture`` at SS, FF and TT on extracted
parasitics (``ECO_MODES``). It stops on a hold miss that only capture has,
because a delay cell at a D pin would also slow the same-domain paths into
it. With ``ECO_ROUTE_UNWIRED`` every cell that it adds or grows goes to free
sites by the same rule and its nets are routed from a global route of the
nets without wires, and a driver that would grow out of its sites gets a
buffer for its loads instead, so no placed cell moves. The capture and
spares stages set both variables. The incremental global route is not used
on these databases, because it stopped the detailed router in run
error-log-1 (DRT-0218). The stage writes its fill, final database and GDS,
and the list of its changes (``capture_changes.txt``).

The capture stage's database is not signed off on its own. The spares stage
keeps its placement, clock tree and logic, and sign-off times ``capture``
with ``func`` and ``shift`` on the final database (Spare cells).

Spare cells
-----------

The spares stage adds spare cells to the capture stage's database, so that
a later logic change can be made in the metal and via layers alone. The
spares carry no function. The GDS of such a change must match the final
database's in every layer below M1. A metal-only change cannot swap a cell's
threshold voltage either, since the implants lie below M1, so the spares are
LVT from the start. A NAND2 at SS is 32.9 ps in LVT against 40.9 ps in RVT
at 5.8 fF, and the ECO of run error-log-2, about 300 cells inserted into a
routed database, met setup only after 15 swaps to SLVT.

Module
~~~~~~

A spare module is 14 LVT cells in two rows next to each other. Each is
named ``spare_<region>_<index>_<cell>``, so a script finds them by query, and
each is ``dont_touch``. Every input is tied to the module's own tie cells,
and no output is connected:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Row
     - Inputs tied to
   * - ``inv0``, ``inv1``
     - ``INVx2``
     - upper
     - low
   * - ``buf``
     - ``BUFx2``
     - upper
     - low
   * - ``nand0``, ``nand1``
     - ``NAND2xp5``
     - upper
     - high
   * - ``nor0``, ``nor1``
     - ``NOR2xp33``
     - upper
     - low
   * - ``aoi``
     - ``AOI21xp5``
     - upper
     - high
   * - ``oai``
     - ``OAI21xp5``
     - upper
     - low
   * - ``tiehi``
     - ``TIEHIx1``
     - upper
     - drives net ``spare_<region>_<index>_hi``
   * - ``flop``
     - ``SDFHx1``
     - lower
     - low (``CLK``, ``D``, ``SE``, ``SI``)
   * - ``xor``
     - ``XOR2xp5``
     - lower
     - low
   * - ``and``
     - ``AND2x2``
     - lower
     - high
   * - ``tielo``
     - ``TIELOx1``
     - lower
     - drives net ``spare_<region>_<index>_lo``

Each tie cell holds about half of the module's inputs, so a change finds
both constants inside the module. The module is 4.59 um of cells, about
2.3 um a row, and 1.24 um2. The flop's clock pin is tied low, so no cell of a
clock tree is added, moved or resized and the flop draws no clock power.
The flop is a scan flop, so that a used one can join its domain's chain.

A metal-only change uses a spare as follows. The wire from the tie net to
each input that the change needs is cut, the input is wired to its new net,
and the inputs it does not need stay tied. A used flop's ``CLK`` goes to the
nearest leaf net of its domain's tree (``clk_core`` or ``clk_h0`` to
``clk_h3``, whichever domain the changed logic is in), which makes the
change a clock-tree change. Its ``SE`` goes to the nearest scan-enable leaf,
and ``SI`` and ``QN`` are spliced into a chain of the same domain (chains 0
to 3 for the core, chain 4+N for head N) between two neighbouring
registers. ``SDFHx1`` has only ``QN``, so the splice inverts the chain's
data from that point, and the pattern generator must be given the new
order. The scan checks leave a flop out only while its clock pin is tied
off, so a used flop that is clocked but left off its chain fails them.

A metal-only change adds, removes, moves or resizes no cell, takes no
filler out and has no timing repair, because each would change a base
layer. A miss is fixed with other spares or a spare buffer. A spare
``NAND2xp5`` or ``NOR2xp33`` drives no more than the 15 um of its reach, so
a longer net takes a spare ``BUFx2`` (run ecc-priority-1).

A spare counts as used when its output drives a load, and a tie cell when it
holds a cell of the function or a used spare. A used spare is counted with
the function in the hold-buffer share and the area report. ``make
spares-inventory`` reports the free spares (module completeness and reach by
type and region, with no bound).

Regions
~~~~~~~

Every cell of the function must have a spare of each of the 11 types within
15 um Manhattan distance, inside its own unit region, so that a change in a
head is made from that head's own spares and never across a macro. The
regions follow the Floorplan section and are cut along the macros' halos.
``flow/spare_regions.tcl`` derives them from the macros, and the table gives
them on the outline of run spares-1:

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - ``head0``
     - 1.08 to 33.04
     - 78.36 to 154.71
     - West edge, upper half, to head 0's macro column and its halo
   * - ``head1``
     - 1.08 to 33.04
     - 1.08 to 78.36
     - West edge, lower half
   * - ``head2``
     - 184.30 to 216.27
     - 78.36 to 154.71
     - East edge, upper half
   * - ``head3``
     - 184.30 to 216.27
     - 1.08 to 78.36
     - East edge, lower half
   * - ``west``
     - 33.04 to 56.00
     - 1.08 to 154.71
     - Core lease copies of heads 0 and 1, the core side of those heads and sequencer slots
   * - ``east``
     - 161.50 to 184.30
     - 1.08 to 154.71
     - The same for heads 2 and 3
   * - ``copy``
     - 56.00 to 161.50
     - 1.08 to 99.24
     - Copy engine: the four copy buffers, their two channels and the AXI4 strip
   * - ``north``
     - 56.00 to 161.50
     - 99.24 to 154.71
     - Owner table, command decoder, configuration, time base and sequencer slots

The head regions end 2 um past their macro column and split at the middle
of the gap between the two head macros of a side. The copy region ends in
the middle of the gap between the copy buffers and the macros above them.
A cell belongs to the region that holds its centre, and a row that straddles
a boundary takes no spare.

Placement
~~~~~~~~~

The module centres stand on a checkerboard inside each region, inset by
0.8 um, with rows and columns no further apart than 12 um, so that every
point of the region is within 12 um of a centre. The first and last row and
column run along the region's edges. A module's cells sit within about
1.5 um of its centre, which leaves room within the 15 um for the free site
that each cell gets. A centre inside a macro's halo, or with no cell of the
function within 15 um, takes no module. After the checkerboard, the cell of
the function that is still more than 14 um from some type and nearest the
region's south-west corner gets a module 4 um north and east of it (on the
cell itself where that is inside a macro or leaves it uncovered), and so on
until no such cell is left.

Each cell goes to the cheapest free site near its place, by the rule of the
capture stage's delay cells (``flow/free_sites.tcl``), at a lower cost. A
site under a held M2 wire costs 2 um for a small cell. For the flop it costs
only 0.3 um, because runs of 25 free sites without a wire are rare in the
dense regions (7% of the copy region's sites are free of cells and wires in
run spares-1). At 6 um a site, flops land up to 15 um from their cell and no
placement meets the bound (run spares-1). The held nets over the spares are
then routed again. In a trial route of run spares-1 without further care,
setup at SS falls from +6.11 to +1.38 ps on the ``u_cmd.head`` to
``u_owner.bank_wdata`` paths, whose own nets are not routed again but gain
about 0.3 fF each from the new wires beside them. A path through a held net
routed again loses 5.1 ps, and another net comes within 3% of its slew
limit. The stage therefore times the capture stage's database first and
keeps the sites under the wires of the critical nets free of spares: every
net of a path within 30 ps of setup at SS or 15 ps of hold at FF, in any of
the three modes, and every net within 20% of its slew or load limit at SS
(4,402 nets in run spares-1). Every net of more than 32 pins keeps its
sites free as well, so that no large net is routed again. In run
release-2-2 a 39-pin net routed again over a spare met a held wire beside
its new path with five markers on M2 that the router could not clear,
and the rule added 460 nets to that run's 4,272 (209 modules there).

The flop's ``D``, ``SE`` and ``SI`` pins are on M2, and an M2 wire end needs
31 nm of clear track ahead of it (the end-of-line keep-out). The router
keeps it against the wires it routes, but not between a held wire and a new
cell, which leaves 15 such markers at five flops in the first stage run
of spares-1. A held wire that ends on the site next to a flop is therefore
routed again as well, and the sites kept for the critical nets reach one
site past each end of their wires.

``make spares-plan`` places the modules on the capture stage's database
without routing and writes the plan (``spares_plan.txt``, with counts by
region, reach by type and nets to route). The table gives the plan of run
spares-1. There the checkerboard alone gives 105 modules and the cells left
short take 100 more. On open area 60 to 75 modules would do, but the copy
and north regions are mostly macros with channels of 17 um and strips of 2
to 12 um, and a channel of 17 um needs a module every 8 um of its length, so
those two regions take 80 modules.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells of the function
     - Modules (checkerboard + added)
     - Worst distance to a type (um)
   * - ``head0``
     - 4,132
     - 19 (10 + 9)
     - 12.88 (``BUFx2``)
   * - ``head1``
     - 3,811
     - 13 (10 + 3)
     - 13.28 (``SDFHx1``)
   * - ``head2``
     - 4,661
     - 18 (10 + 8)
     - 13.61 (``AOI21xp5``)
   * - ``head3``
     - 4,068
     - 15 (9 + 6)
     - 13.20 (``BUFx2``)
   * - ``west``
     - 9,939
     - 29 (20 + 9)
     - 13.74 (``TIEHIx1``)
   * - ``east``
     - 10,127
     - 31 (20 + 11)
     - 13.93 (``BUFx2``)
   * - ``copy``
     - 12,740
     - 44 (14 + 30)
     - 13.90 (``OAI21xp5``)
   * - ``north``
     - 8,598
     - 36 (12 + 24)
     - 13.99 (``AOI21xp5``)
   * - Total
     - 58,076
     - 205 (105 + 100)
     - 13.99

In run spares-1 the 205 modules are 2,870 cells and 254.1 um2, 2.8% of the
function's 8,996.7 um2 of standard cells, and raise utilization from 58.1%
by 0.8 points. The count on the final database is given in the Remap engine
integration notes, section Spare cells. The spares are counted apart from
the function everywhere: the size figures keep the function's count and
show the spares on a line of their own, and the hold-buffer share is taken
over the function's area alone.

The stage routes the tie nets and the held nets whose M2 wires run over a
spare or end on the site beside a flop (410 and 795 nets in run spares-1).

The stage
~~~~~~~~~

``make spares`` (flow variant ``spares``) starts from a copy of the capture
stage's database and takes the fill out. ``flow/spares.tcl`` places the
modules as above, with no placed cell moved, routes the tie nets and the
held nets over spares from a global route of the nets without wires with
every other net held, and moves a spare to other free sites of its region
when the router cannot reach its pins. The timing ECO's script then checks
``func``, ``shift`` and ``capture`` at SS, FF and TT and puts the fill back,
and the flow writes the GDS. No path of the function gains a cell, so
every timing figure should repeat the capture stage's within the noise of
extraction.

The routing repair (``flow/route_repair.tcl``) then routes again, from a
global route with every other net held, the nets that
``flow/route_repair.txt`` lists: those of a routing violation that
sign-off's routing check reads and the router's own count does not (one
Corner Spacing marker on M3 between two nets in run release-2-2). The
timing ECO's script checks the three modes again and the flow writes the
GDS. This is the final database, which sign-off, the hand-off views and the
own checks read.

``signoff/rme_release_2.toml`` signs the final database off in the three
modes, with a ``[frozen]`` table against the capture stage's database that
keeps ports, pins, pin order, outline, placement, clock tree and logic.
Sign-off counts any new cell with a clock pin as a change of the clock tree
and any new flop as a change of the logic, so ``spare_*`` is listed under
``except``. ``make spares-reach`` measures the distance for each type and
region on the final database, and fails with one region's spares left out
(``make spares-reach-fault``).

Protocol models
---------------

Two Murphi models, ``messages`` and ``lookup``, check the lease protocol and
the lookup pipeline against core writes. Their sizes, results, the
counterexamples and what each model leaves out are in the Protocol models
document. The rules that the models need are stated below, each once, with
the section that gives the detail and the counterexample that led to it.

Protocol rules
--------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Where it is stated
     - Case
   * - The core counts a lease as released only once T has reached its expiry plus ``GUARD``. ``GRANT`` rules 3 and 5 use this test, the one that ends a slot's wait.
     - Commands, grants and remaps, and the Remap engine interface, section Grant
     - RG
   * - ``GRANT`` and ``REVOKE`` of head h, host extent x answer ``BUSY`` while a busy slot has invalidated that lease and has not yet answered, although the lease reads invalid meanwhile.
     - Commands, grants and remaps, and the Remap engine interface, sections Grant and Revoke
     - GH
   * - A host drops the notices it holds, and owes no acknowledgment for them, once its head answers ``NOT_READY``. The acknowledgment window counts notices from the offer, dropped ones included.
     - Remap engine interface, section Head revocation and acknowledgment ports
     - SA, AW
   * - After a core reset no copy starts before T has reached 2 x ``GUARD``. ``GUARD`` resets to 0, so the fabric manager writes it before its first ``REMAP`` after a core reset.
     - Copy engine and throughput, and the Remap engine interface, section Remap
     - CR
   * - ``GUARD`` covers the lag of the head's time copy (8 head cycles plus one tick) and the longest host access. The models assume a lag under one guard band and an access that ends within two.
     - Time base
     - premise of every expiry rule
   * - The head copy's read enable is forced low by the head's reset as the reset asserts.
     - Lookup pipeline
     - RR
   * - The ``head_confirm`` synchronizer is cleared by the head's own synchronized copy of the core reset.
     - Lease fences
     - CS
   * - A core reset lasts until every head has seen each fence request fall and dropped its fence, and a head reset until the core has dropped its requests and its acknowledgment synchronizers read low.
     - Resets (the 20 ns minimum covers both)
     - RL
   * - The core writes an entry only after the synchronized fence acknowledgment, drops the request with the write, and reuses a channel only after the acknowledgment has fallen. While ``head_up`` is low it drops its requests and writes without a fence. ``head_confirm`` rises only when ``head_up`` is high and no unfenced write is pending, and after a core reset only once every table is cleared.
     - Lease fences and Resets
     - fence handshake as modelled

