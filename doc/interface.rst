Remap engine interface
======================

The remap engine ``rme`` has four head ports, one command port, one AXI4
master port towards the DRAM pool, and the clock, reset and test pins. This
document gives everything that is seen at those ports: formats, registers,
status codes, the outcome wherever two requests meet on one resource, and
what each reset does. Timing budgets and the floorplan are in the
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 850 MHz (1.176 ns)
   * - ``clk_h0`` .. ``clk_h3``
     - in
     - Head clocks, 800 MHz (1.25 ns), asynchronous to the core and to each other
   * - ``clk_scan``
     - in
     - Scan shift clock, 100 MHz, used only while ``test_mode`` is high
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion. Also the reset of the AXI4 interconnect behind the memory port
   * - ``rst_h0_n`` .. ``rst_h3_n``
     - in
     - Head resets, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - High in scan shift: every domain runs from ``clk_scan`` and the reset synchronizers are bypassed. Low in functional mode
   * - ``scan_en``
     - in
     - Scan shift enable. Low in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chains 0 to 3 (core domain) and 4+N (head N). ``scan_out`` is low in functional mode until the chains are stitched

Every reset must be held low for at least 20 ns, which is 16 cycles of the
slowest functional clock. That covers the three-stage synchronizers on each
side of every crossing, the five-stage lookup pipeline and the four-phase
fence handshake. A reset pin may be asserted at any time, in any cycle of any
transfer, and released at any time after the minimum length.

Head lookup port
----------------

All head ports are synchronous to ``clk_hN``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``hN_req_valid``
     - in
     - 1
   * - ``hN_req_data``
     - in
     - 64
   * - ``hN_rsp_valid``
     - out
     - 1
   * - ``hN_rsp_data``
     - out
     - 64

The lookup port has no ready. A request presented in head cycle t (sampled
on the rising edge that ends cycle t) is answered in cycle t+5 with
``hN_rsp_valid`` high for exactly one cycle. A head answers one request in
every cycle, so a request in every cycle gives a response in every cycle. The
latency is exactly five head cycles for every request, whatever its outcome.
``hN_rsp_data`` is zero in every cycle in which ``hN_rsp_valid`` is low,
except while ``rst_hN_n`` is low, when it is undefined.

Request fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``address``
     - Host byte address
   * - 48
     - ``write``
     - 1 for a write access (needs the write permission), 0 for a read (needs the read permission)
   * - 63:49
     - ``tag``
     - Returned unchanged in the response

Response fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 37:0
     - ``device_address``
     - Device byte address when the status is OK, else zero
   * - 40:38
     - ``status``
     - Lookup status, table below
   * - 48:41
     - reserved
     - Zero
   * - 63:49
     - ``tag``
     - The request's tag

Translation, with S the configured extent shift (``EXTENT_SHIFT``) and W the
head's window base (``WINDOW_BASE_N``):

* The request is inside the window when ``address[47:S+7]`` equals
  ``W[47:S+7]``. The host extent index is then ``x = address[S+6:S]``.
* The lease entry x of the head's table is read. The device address is
  ``(entry.device_extent << S) | address[S-1:0]``.
* The head's time copy T is the core time base delayed by the crossing (at
  most 8 head cycles plus one tick). The lease is live when
  ``(entry.expiry - (T + GUARD)) mod 2^48`` lies in 1 to 2^47-1, that is, when
  T + GUARD is short of the expiry.

Lookup status codes, in priority order (the first that applies is given):

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Condition
   * - 5
     - ``NOT_READY``
     - The head has left reset but has not yet been confirmed by the core, the core is in reset, or the core has not finished clearing its tables
   * - 6
     - ``OUT_OF_WINDOW``
     - The address is outside the head's window
   * - 4
     - ``RETRY``
     - The entry is fenced because the core is writing it
   * - 1
     - ``NO_LEASE``
     - The entry is not valid
   * - 3
     - ``EXPIRED``
     - The entry is valid, but T + GUARD is not short of the expiry
   * - 2
     - ``DENIED``
     - The entry lacks the permission that the access needs
   * - 0
     - ``OK``
     - Served; ``device_address`` is valid

A lookup and a write of the same lease entry never meet. The core fences an
entry before it writes it (Remap engine specification, section Lease fences), so a lookup of that entry is
answered either from the entry as it was before the write, or ``RETRY``, or
from the entry as written. A lookup whose fence comparison happens after the
fence is set answers ``RETRY``; one that comes after the fence is cleared sees
the new entry.

Head revocation and acknowledgment ports
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``hN_rvk_valid``
     - out
     - 1
   * - ``hN_rvk_ready``
     - in
     - 1
   * - ``hN_rvk_data``
     - out
     - 32
   * - ``hN_ack_valid``
     - in
     - 1
   * - ``hN_ack_ready``
     - out
     - 1
   * - ``hN_ack_data``
     - in
     - 32

Both channels are valid/ready channels in the ordinary sense: a transfer
takes place on a rising edge where valid and ready are both high, valid does
not depend on ready, and the data are held while valid is high and ready is
low. The revocation channel runs at one transfer per head cycle. The
acknowledgment channel takes four acknowledgments back to back and may then
hold ready low for a few cycles while its entries cross to the core, which is
ample for one acknowledgment per revoke notice.

A lease notice on the revocation channel:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``tag``
     - The head's notice sequence number
   * - 30:24
     - ``host_extent``
     - Host extent index of the lease
   * - 31
     - ``kind``
     - 0 revoke, 1 grant

An acknowledgment carries the tag of a revoke notice in ``hN_ack_data[23:0]``;
bits 31:24 are ignored. Each head numbers its notices with its own 24-bit
counter, which starts at 0 after a core reset and counts every notice that
the core offers to that head, dropped ones too. A host acknowledges each
revoke notice once it has no access to the extent in flight, and must do so
before 2^23 further notices have been offered to its head, or not at all. A
head reset clears the head's queue, so a slot that was waiting on that head
ignores its acknowledgments from then on and waits for the expiry plus the
guard band. A host drops the notices it holds, and owes no acknowledgment for
them, once its head answers ``NOT_READY``. Grant notices need no acknowledgment, and an
acknowledgment of a grant notice is ignored.

The queue between the core and a head holds 64 notices. A notice is never
held back: when the queue is full, or the head is in reset, the notice is
dropped and counted in ``NOTICES_DROPPED_N``, and the remap or revocation
that offered it waits for the lease's expiry plus the guard band instead.
The fabric manager must set ``GUARD`` to at least the longest time a host
keeps a translated access in flight, because the expiry fallback relies on
it.
Notices leave in the order they were offered. A slot stops waiting for a
head when it takes that head's acknowledgment, or at its own expiry check of
that head, which comes at most 10 core cycles after T reaches the lease's
expiry plus ``GUARD`` (or at the slot's first check, if T reached it before
the slot began to wait). An acknowledgment whose tag no waiting slot
expects is ignored and counted in ``ACKS_UNMATCHED_N``, and so is one that
arrives after the slot has stopped waiting for that head, also while the
slot still waits for other heads or queues for the copy engine. An
acknowledgment taken in the cycles of that check may end the wait or be
counted.

Command port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``cmd_in_valid``, ``cmd_in_ready``
     - in, out
     - 1
   * - ``cmd_in_data``, ``cmd_in_last``
     - in
     - 64, 1
   * - ``cmd_out_valid``, ``cmd_out_ready``
     - out, in
     - 1
   * - ``cmd_out_data``, ``cmd_out_last``
     - out
     - 64, 1

Both directions are valid/ready channels of 64-bit beats synchronous to
``clk_core``. A packet is one header beat and the payload beats that its
opcode needs, with ``last`` high on its final beat. Every packet is answered
by exactly one response packet, unless a core reset comes before the
response has been sent. Responses of packets that complete at once leave in
the order of the packets. ``REMAP`` and ``REVOKE`` answer when their slot
completes, so their responses may come after those of later packets and in
any order among themselves; the packet id tells them apart.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Used by
   * - 63:56
     - ``opcode``
     - all
   * - 55:48
     - ``id``
     - all; returned in the response
   * - 41:40
     - ``head``
     - ``GRANT``, ``REVOKE``, ``LEASE_READ``
   * - 38:32
     - ``host_extent``
     - ``GRANT``, ``REVOKE``, ``LEASE_READ``
   * - 29
     - ``write_permission``
     - ``GRANT``
   * - 28
     - ``read_permission``
     - ``GRANT``
   * - 25:16
     - ``extent_a``
     - ``GRANT`` (device extent), ``REMAP`` (source), ``OWNER_READ``
   * - 15:0
     - ``register``
     - ``CFG_WRITE``, ``CFG_READ``
   * - 9:0
     - ``extent_b``
     - ``REMAP`` (destination)

Bits not used by an opcode are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Beats
     - Payload
     - Response data beat
   * - 0x01
     - ``CFG_WRITE``
     - 2
     - register value
     - none
   * - 0x02
     - ``CFG_READ``
     - 1
     -
     - register value
   * - 0x03
     - ``LEASE_READ``
     - 1
     -
     - the core copy of the lease entry
   * - 0x04
     - ``OWNER_READ``
     - 1
     -
     - the owner entry, in bits 31:0
   * - 0x05
     - ``STATUS``
     - 1
     -
     - status word, below
   * - 0x10
     - ``GRANT``
     - 2
     - expiry in bits 47:0
     - none
   * - 0x11
     - ``REVOKE``
     - 1
     -
     - none
   * - 0x12
     - ``REMAP``
     - 2
     - new expiry in bits 47:0
     - none

Response header beat: ``opcode`` and ``id`` as received in bits 63:56 and
55:48, the slot that served a ``REMAP`` or ``REVOKE`` in bits 11:8 (zero
otherwise), and the status in bits 7:0. All other bits are zero. Bits of a
response data beat that no field names are zero. A read whose status is
``OK`` sends its data beat after the header, with ``last`` on the data beat;
every other response is the header alone, with ``last`` set.

Command status codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x00
     - ``OK``
     - Done
   * - 0x01
     - ``BAD_OPCODE``
     - Unknown opcode
   * - 0x02
     - ``BAD_LENGTH``
     - ``last`` came before or after the beat that the opcode needs. Beats up to ``last`` are discarded
   * - 0x03
     - ``BAD_ARG``
     - A field or value is out of range: unknown or read-only register, extent shift outside 16 to 28, burst length not a power of two from 1 to 128, expiry out of range, ``REMAP`` with equal source and destination
   * - 0x04
     - ``LOCKED``
     - A configuration write came while its register was locked: ``BURST_BEATS`` while a slot is busy, the other writable registers while a lease is valid or a slot is busy
   * - 0x05
     - ``BUSY``
     - The command names a device extent that a busy slot holds
   * - 0x06
     - ``NO_SLOT``
     - Every slot is busy
   * - 0x07
     - ``CONFLICT``
     - A ``GRANT`` that would leave two live leases where the owner table can record one (rules below)
   * - 0x08
     - ``DEST_HELD``
     - The destination of a ``REMAP`` has a holder
   * - 0x09
     - ``NO_LEASE``
     - A ``REVOKE`` of an entry that is not valid
   * - 0x0A
     - ``ECC_ABORT``
     - A ``REMAP`` met a double-bit error and restored the leases
   * - 0x0B
     - ``AXI_ABORT``
     - A ``REMAP`` met an AXI4 error response and restored the leases
   * - 0x0C
     - ``RESET_DISCARD``
     - The packet was discarded because it was the first one after a core reset

A command's checks are made in the order of the table above, the first
failing one giving the status, and a refused command changes nothing.

Status word of ``STATUS``: bits 15:0 are the busy slots (bit k for slot k),
bits 25:16 the number of valid lease entries over all heads (0 to 512), bits
31:28 the number of slots (``REMAP_SLOTS``) less one.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Width
     - Reset
     - Access
   * - 0x0000
     - ``ID``
     - 32
     - 0x524D02ss (ss is ``REMAP_SLOTS``)
     - read
   * - 0x0001
     - ``EXTENT_SHIFT``
     - 5
     - 16
     - read, write when unlocked
   * - 0x0002
     - ``GUARD``
     - 32
     - 0
     - read, write when unlocked
   * - 0x0003
     - ``BURST_BEATS``
     - 8
     - 16
     - read, write while no slot is busy
   * - 0x0004
     - ``TIME``
     - 48
     - 0
     - read, write when unlocked
   * - 0x0010 + N
     - ``WINDOW_BASE_N``
     - 48
     - 0
     - read, write when unlocked
   * - 0x0020
     - ``ECC_CORRECTED``
     - 32
     - 0
     - read
   * - 0x0021
     - ``ECC_ERROR_ADDRESS`` (release 1.2)
     - 48
     - 0
     - read
   * - 0x0030 + N
     - ``NOTICES_DROPPED_N``
     - 32
     - 0
     - read
   * - 0x0034 + N
     - ``ACKS_UNMATCHED_N``
     - 32
     - 0
     - read

"Unlocked" means that no lease entry is valid and no slot is busy; a write
at any other time is refused with ``LOCKED``. Bits above a register's width
read as zero and are ignored on writes. ``EXTENT_SHIFT`` S gives extents of
2^S bytes (64 KB to 256 MB), and 2^(S-5) beats. The window of head N covers
128 extents from ``WINDOW_BASE_N`` with its bits S+6:0 ignored. ``TIME``
counts ticks of 4,096 core cycles. A written value reaches the heads' lookups
within 16 head cycles of the response. ``GUARD`` is in ticks. It resets to 0,
which leaves no margin for the expiry fallback nor for the copy wait after a
core reset (Remap), so the fabric manager must write ``GUARD`` after every
core reset before its first ``REMAP``. ``BURST_BEATS`` is
the AXI4 burst length in 32-byte beats. The counters saturate at 2^32-1.

``ID`` names the block in bits 31:16 (0x524D), its revision in bits 15:8 and
its slot count in bits 7:0. The revision is 0x01 up to release 1.4 and 0x02
from release 1.5, whose ``ECC_ERROR_ADDRESS`` follows the overwrite rule
below, so the fabric manager reads the revision to tell which rule a part
follows. Every later metal-only release raises it again.

``ECC_ERROR_ADDRESS`` (release 1.2) tells the fabric manager where in the
pool the last checked error lies, so that it can retire the row or move the
extent away from it. It is reset to zero by ``rst_core_n`` alone, and a
``CFG_WRITE`` to it is refused with ``BAD_ARG`` like that of any read-only
register.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - zero
   * - 37:3
     - ``address``: bits 37:3 of the device byte address of the 64-bit word in error
   * - 45:38
     - zero
   * - 46
     - ``uncorrectable``: the word held a double error
   * - 47
     - ``recorded``: set by the first error recorded after a core reset

The register records from exactly the read beats whose corrected words
``ECC_CORRECTED`` counts, that is every beat with an OKAY ``rresp`` that is
checked before its copy aborts, the beat whose double error ends the copy
with ``ECC_ABORT`` included. Beats checked after an abort and beats with an
error response are not recorded. A recorded beat gives one word: its
lowest-numbered word with a double error if it has one, and otherwise its
lowest-numbered corrected word. Word i of beat k of a copy from extent a
lies at byte address ``(a << S) + 32k + 8i``. ``recorded`` stays set until
the next core reset.

Which recorded word the register keeps depends on the release:

.. list-table::
   :header-rows: 1

   * - Word recorded
     - Up to release 1.4
     - From release 1.5
   * - Double error
     - replaces the record
     - replaces the record
   * - Corrected word, ``uncorrectable`` clear
     - replaces the record
     - replaces the record
   * - Corrected word, ``uncorrectable`` set
     - replaces the record
     - counted in ``ECC_CORRECTED``, not recorded

From release 1.5 on, a double error therefore stays in the register until
the fabric manager has read it. A ``CFG_READ`` of ``ECC_ERROR_ADDRESS``
clears ``uncorrectable`` at the core edge at which the decoder takes the
register's value for the response, and returns the value from before that
edge. At that edge the read comes first: a word recorded at the same edge is
recorded as if ``uncorrectable`` were already clear, so a corrected word and
a double error are both kept, and the read returns neither. For example, a
double error at A, a read, and a corrected word at B leave B in the register
with ``uncorrectable`` clear, and the read returns A with ``uncorrectable``
set. The address bits, ``recorded``, the word taken from a beat and the
reset are the same in every release. A read of any other register, and a
refused ``CFG_WRITE`` of this one, leave ``uncorrectable`` as it is.

An abort and a beat meet as follows. A read beat is checked at the third
core edge after its handshake, and a double error or an error response found
there aborts the copy for every beat checked later. A write response with an
error is found at the first edge after its handshake and aborts the copy for
every beat checked from the second edge after its handshake on. A beat
checked at the edge at which a write-response error is found is still
counted and recorded as it would be without that error. A write-response
error taken two or more cycles after a beat's handshake therefore changes
nothing in what that beat gives, and one taken at most one cycle after it
ends the copy before the beat is checked, so the beat is neither counted nor
recorded. A copy that finds a double error and an AXI4 error at the same
edge answers ``AXI_ABORT``.

A ``CFG_READ`` of ``ECC_ERROR_ADDRESS`` returns the new value when the last
beat of its response is taken on the command port at least N = 8 core cycles
after the handshake of the read data beat in error, with the decoder idle
when the read arrives. A response whose last beat is taken 7 cycles after it
returns the old value.

Tables
------

Lease entry, as ``LEASE_READ`` returns it:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - ``expiry``, in ticks
   * - 57:48
     - ``device_extent``
   * - 58
     - ``read_permission``
   * - 59
     - ``write_permission``
   * - 60
     - ``valid``
   * - 63:61
     - zero

An entry whose valid bit is clear reads as zero in every bit. A ``REVOKE``,
the invalidation of a holder's lease by a ``REMAP`` and the clear after a core
reset all write the whole entry as zero, so a ``LEASE_READ`` of a revoked
entry, or of a holder's entry between its invalidation and the remap's
rewrite, returns 0.

Owner entry of a device extent: byte N (bits 8N+7 to 8N) belongs to head N,
with bit 7 of the byte the valid bit and bits 6:0 the host extent index.

After a core reset every lease entry and owner entry is zero, and the time
base, counters and registers hold their reset values. Memory content is
never assumed at power-up: the core clears every table before its first
command.

Grant
-----

``GRANT`` gives head h the lease of host extent x on device extent e with the
given permissions and expiry E. Below, T is the core time base and ``L(y)``
the core copy of entry y of head h.

The core counts a lease as released once T has reached its expiry plus
``GUARD``, that is when ``(T - (expiry + GUARD)) mod 2^48`` is below 2^47.
This is the same test that ends a slot's wait (Revoke, Remap). A head
refuses the lease with ``EXPIRED`` from ``GUARD`` ticks before its expiry, so
for 2 x ``GUARD`` ticks a lease is refused by its head but not yet released.
A host access translated just before the refusal can still be in flight in
that time.

The checks are made in this order:

1. ``BAD_ARG`` unless ``(E - T) mod 2^48`` lies in 1 to 2^46.
2. ``BUSY`` if a busy slot holds e, holds the device extent of a valid
   ``L(x)``, or has invalidated entry x of head h and has not yet answered.
   The last case covers a ``REMAP`` from the invalidation of its holders'
   leases until its response (it writes them again on b, or back on a after
   an abort) and a ``REVOKE`` from its invalidation until its response.
3. ``CONFLICT`` if ``L(x)`` is valid on a device extent other than e and is
   not released.
4. ``CONFLICT`` if byte h of owner entry e is valid and names a host extent
   y other than x whose ``L(y)`` is valid on device extent e, live or not.
   One owner byte records one host extent, so a second lease of one device
   extent to one head would escape every later remap. The fabric manager
   revokes y first.
5. Otherwise, if ``L(x)`` is valid on another device extent e' (it is
   released), byte h of owner entry e' is cleared if it names x. Then entry x
   is written in both copies, byte h of owner entry e is set to x, a grant
   notice is offered to head h, and the response is ``OK``. A grant onto the
   lease's own device extent renews its permissions and expiry.

Revoke
------

``REVOKE`` of head h, host extent x is refused, in this order, with
``BUSY`` if a busy slot holds the device extent e of a valid ``L(x)`` or has
invalidated entry x of head h and has not yet answered (as for ``GRANT``
rule 2), with ``NO_SLOT`` if every slot is busy,
and with ``NO_LEASE`` if ``L(x)`` is not valid. Otherwise it takes a free
slot. The slot invalidates entry x by writing it as zero in both
copies, offers a revoke notice to head h, and waits until the host
acknowledges that notice or until T reaches the lease's expiry plus
``GUARD`` (``(T - (expiry + GUARD)) mod 2^48`` below 2^47). It then clears
byte h of owner entry e if that byte names x, and answers ``OK``. The
invalidation takes effect at once, so lookups answer ``NO_LEASE`` from the
fence on. From its start until its response the slot holds e, so any other
command that names e is refused with ``BUSY``.

Remap
-----

``REMAP`` moves device extent a to device extent b and re-grants every
holder's lease on b with expiry E.

1. ``BAD_ARG`` if a equals b or E is out of range as for ``GRANT``.
2. ``BUSY`` if a busy slot holds a or b. ``NO_SLOT`` if no slot is free.
3. The slot takes a and b. It reads owner entry b. A byte whose lease is
   valid on b is a holder, and the slot answers ``DEST_HELD`` and frees
   itself without touching anything.
4. It reads owner entry a. For each head h whose byte is valid and names x
   with ``L(x)`` valid on a, the slot saves the lease, invalidates entry x by
   writing it as zero in both copies, and offers a revoke notice. A byte that
   does not match its lease is stale and is dropped.
5. It waits, head by head, for the acknowledgment of its notice or for T to
   reach that lease's expiry plus ``GUARD``.
6. The copy engine copies the 2^S bytes of extent a to extent b. After a
   core reset no copy starts before T has reached 2 x ``GUARD`` (below).
7. On success, owner entry b takes the holders' bytes, owner entry a is
   cleared, each holder's entry x is written valid on b with its old
   permissions and expiry E, a grant notice is offered to each holder, and
   the response is ``OK``.
8. On a double-bit error or an AXI4 error response, the copy is abandoned,
   each holder's saved lease is written back as it was, a grant notice is
   offered to each holder, owner entry a is left as it was, and the response
   is ``ECC_ABORT`` or ``AXI_ABORT``. Extent b may hold part of the copy.

From step 3 until its response, the slot holds a and b: any other command
that names either one is refused with ``BUSY``. Copies run one at a time in
the order in which their slots finished waiting (equal times in slot order).

A core reset clears the owner table, but a host access translated before the
reset may still be in flight, and a remap after the reset finds no holder to
wait for. After a core reset no copy therefore starts (no read burst is
issued) until T has reached 2 x ``GUARD``, with T and 2 x ``GUARD`` compared
as unsigned numbers. T counts up from 0 after the reset. The wait ends the
first time T is at or above 2 x ``GUARD``. A ``GUARD`` write starts it again
with the new value, while a ``TIME`` write only changes when a wait still in
progress ends. At the reset value of ``GUARD`` the wait is empty
(Configuration registers). A slot that has finished waiting keeps its place
in the copy order meanwhile.

Memory port
-----------

The AXI4 master port is synchronous to ``clk_core`` and reset by
``rst_core_n``. It issues INCR bursts of full 32-byte beats, one ID, all
strobes set, so ``awsize``, ``arsize``, ``awburst``, ``arburst``, ids and
``wstrb`` are not ports.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Write address
     - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awaddr[37:0]``, ``m_axi_awlen[7:0]``
   * - Write data
     - ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wdata[255:0]``, ``m_axi_wuser[31:0]``, ``m_axi_wlast``
   * - Write response
     - ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bresp[1:0]``
   * - Read address
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_araddr[37:0]``, ``m_axi_arlen[7:0]``
   * - Read data
     - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rdata[255:0]``, ``m_axi_ruser[31:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``

Device extent e starts at byte address ``e << S``. A copy of extent a to b
reads and writes it in bursts of ``BURST_BEATS`` beats, in address order.
Burst lengths are powers of two that divide the 4 KB page, so no burst
crosses a 4 KB boundary. Read bursts are issued while the copy buffers have
room for all their beats (512 beats in all), so several hundred cycles of
read latency are hidden. Write data may start before the write address is
accepted. The copy ends when the last write response has arrived. The
engine counts the beats of each read burst itself, so ``m_axi_rlast`` is
ignored.

Check bits. Word i of a beat is ``data[64i+63:64i]`` and its check byte is
``user[8i+7:8i]``. The code is an extended Hamming code: the 64 data bits
fill, in order from bit 0, the codeword positions 1 to 71 that are not powers
of two. Check bit j (0 to 6) is the parity (XOR) of the data bits whose
position has bit j set, and check bit 7 is the parity of all 64 data bits and
check bits 0 to 6. On a read beat the syndrome s (recomputed bits 0 to 6 XOR
received) and the overall parity p (XOR of all 72 received bits) decide:
s = 0 and p = 0 is clean; p = 1 with s = 0 or s a valid position is a single
error, corrected (in data or check bits) and counted in ``ECC_CORRECTED``;
every other case is a double error and aborts the copy. Written beats carry
check bits computed afresh from the corrected data.

A read beat with ``rresp`` other than OKAY, or a write response other than
OKAY, aborts the copy. An aborted copy issues no new bursts, takes every beat
and response still owed by the interconnect, and then reports the abort.

Throughput: the engine moves one beat a cycle in each direction. On a 1 MB
copy against a memory that never holds ready low, with up to 200 cycles of
read latency (from the AR handshake to the first R handshake), bursts of up
to 32 beats and up to 64 cycles of write-response latency (from the last W
handshake of a burst to its B handshake), it writes at least 990 beats per
1,000 core cycles between its first read request and its last write
response.

Concurrency and order
---------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A lookup and a core write of the same lease entry
     - Never meet in the macro: the lookup answers from the old entry, ``RETRY`` or the new entry (Head lookup port)
   * - Two commands on one device extent
     - The second is refused with ``BUSY`` while the first holds a slot
   * - ``GRANT`` onto a host extent with a lease on another extent that is not released
     - ``CONFLICT``. A released one is cleared from its owner entry first
   * - ``GRANT`` or ``REVOKE`` of an entry that a busy slot has invalidated
     - ``BUSY`` until the slot frees, with its held extents, marks and
       ``STATUS`` bit, when the response path takes its response, which can
       be a response or two before that response's handshake. A command
       answered before the slot's response finds the slot busy, and one
       answered after it may or may not
   * - A second ``GRANT`` of one device extent to one head on another host extent
     - ``CONFLICT`` while the first lease is valid
   * - A notice offered to a full queue or a head in reset
     - Dropped and counted; the slot waits for expiry plus ``GUARD``
   * - A ``REMAP`` soon after a core reset
     - The copy waits until T has reached 2 x ``GUARD``
   * - An acknowledgment with an unknown or stale tag
     - Ignored and counted in ``ACKS_UNMATCHED_N``
   * - An acknowledgment and the expiry check in one cycle
     - Either ends the wait, and the response is the same. The acknowledgment
       is counted in ``ACKS_UNMATCHED_N`` if the slot takes it after the
       check, and not if it takes it before or in the same cycle
   * - A configuration write during a remap or with a valid lease
     - ``LOCKED`` (``BURST_BEATS``: only while a slot is busy)
   * - Several slots ready to copy
     - One copy at a time, in the order their waits ended, ties in slot order
   * - Slots and the decoder on one table port
     - The order of access is free; it changes no outcome, because a slot
       holds its extents and the decoder runs one command at a time
   * - Completion responses of several slots
     - In any order; each carries its packet id
   * - A core write to a head in reset
     - Made without a fence; the head reads nothing while in reset

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_hN_n`` alone
     - Head N's lookup pipeline, fences, revocation queue (both sides) and acknowledgment FIFO (both sides) are cleared. Lookups in flight get no response. ``hN_rsp_valid``, ``hN_rvk_valid`` and ``hN_ack_ready`` fall at once with the reset. Queued notices are lost, not counted, and no notice is ever replayed. The lease tables keep their content, and the core goes on writing the head copy without fences. The head's time copy runs on. Requests sampled on the first three head edges after ``rst_hN_n`` rises may get no response. Every later request is answered, ``NOT_READY`` until the core has confirmed the head, which it does once no unfenced write is in progress. A request sampled 16 or more head cycles after ``rst_hN_n`` rises is answered normally. The core, other heads and busy slots carry on. A slot waiting on head N ignores that head's acknowledgments from the reset on and waits for the expiry plus ``GUARD``, because the notice it waits for was lost with the queue. The head's tag counter does not restart.
   * - ``rst_core_n`` alone
     - Every core register, slot, counter and configuration register is reset, the time base and every head's time copy go to 0, and both sides of all four queues and acknowledgment FIFOs are cleared. ``cmd_in_ready``, ``cmd_out_valid``, every AXI4 valid and ready output, and every ``hN_rvk_valid`` and ``hN_ack_ready`` fall at once with the reset. Responses not yet sent are lost. Every lookup response registered from the second head edge after ``rst_core_n`` falls is ``NOT_READY``, until the core has cleared all lease copies and the owner table and confirmed the head. The core confirms the heads at the edge at which ``cmd_in_ready`` rises, the 261st core edge after ``rst_core_n`` rises (the 262nd when the rise falls within the setup window of a core edge). The first packet after release, or the rest of a packet cut by the reset, is discarded up to its ``last`` and answered ``RESET_DISCARD``. For the rest of a packet cut by the reset, the response's opcode and id are bits 63:48 of the first beat taken after the reset. No copy starts until T has reached 2 x ``GUARD`` (Remap). The AXI4 interconnect must be reset by the same pin.
   * - All resets together
     - As the core reset, with every head also as in its own reset.

No port accepts a transfer while the logic behind it is in reset: the ready
outputs are low and the valid outputs are low from the assertion of the
reset until the logic has left it.
