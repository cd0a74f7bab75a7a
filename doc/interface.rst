.. ============================================================================
.. interface.rst : ports, messages, registers and ordering of the slice
.. ============================================================================

==========================
STRAND-LLC slice interface
==========================

1 Overview
==========

The slice ``strand_slice`` is one 256 KB slice of a last-level cache, 16 ways
of 256 sets with 64-byte lines. Requests, fills and write data enter on the
west edge, and read data, miss requests, reads for ownership and victim
writebacks leave on the east edge. Both edges are credited valid channels in
the core clock domain ``clk``. A 16-bit register ring on ``ring_clk`` passes
through the slice from west to east.

Every port is sampled and driven on the rising edge of its clock. All
behaviour below is what is seen at the ports, and is enough to check the
slice against a reference model.

2 Ports
=======

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

=============== ===== ====== ===============================================
Port            Dir   Width  Function
=============== ===== ====== ===============================================
``clk``         in    1      Core clock, 889 ps
``rst_n``       in    1      Core reset, active low, synchronized
``ring_clk``    in    1      Ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``  in    1      Ring reset, active low
``scan_en``     in    1      Scan shift enable, 0 in functional mode
``scan_in``     in    21     Scan chain inputs
``scan_out``    out   21     Scan chain outputs
=============== ===== ====== ===============================================

Each reset may assert and release at any time. It passes a two-flop
synchronizer in its own domain on assertion as on release, and the clock
must run during reset. ``ring_rst_n`` must be held for at least four
``ring_clk`` cycles. ``rst_n`` must be held for at least 24 ``clk`` cycles,
which is four ``ring_clk`` cycles, so that the ring node sees every core
reset. Scan chain ``4*b+c`` is chain ``c`` of bank ``b`` (0 to 15), chains 16
to 19 are the top level's core-clock chains and chain 20 is the ring-clock
chain. In functional mode the scan outputs carry no information.

2.2 West edge
-------------

The west-edge ports are listed below.

================= ===== ====== =============================================
Port              Dir   Width  Function
================= ===== ====== =============================================
``in_valid``      in    1      A message is presented this cycle
``in_hdr``        in    96     Message header (section 3.1)
``in_data``       in    512    Line data, byte ``k`` in bits ``8k+7:8k``
``in_be``         in    64     Byte enables of a partial write
``in_link``       in    1      The upstream sender is up
``in_crd_req``    out   1      One request-class credit returned
``in_crd_fill``   out   1      One fill-class credit returned
``in_crd_link``   out   1      The slice accepts messages, credits are live
``ring_in_valid`` in    1      Ring flit valid, on ``ring_clk``
``ring_in_data``  in    16     Ring flit, on ``ring_clk``
================= ===== ====== =============================================

2.3 East edge
-------------

The east-edge ports are listed below.

================== ===== ====== ============================================
Port               Dir   Width  Function
================== ===== ====== ============================================
``out_valid``      out   1      A message is presented this cycle
``out_hdr``        out   48     Message header (section 3.2)
``out_data``       out   512    Line data, or the requester ID of a miss
``out_link``       out   1      The slice's sender is up
``out_crd``        in    1      One credit returned by the downstream stop
``out_crd_link``   in    1      The downstream receiver is up
``ring_out_valid`` out   1      Ring flit valid, on ``ring_clk``
``ring_out_data``  out   16     Ring flit, on ``ring_clk``
================== ===== ====== ============================================

3 Messages
==========

3.1 Ingress header
------------------

The ingress header is laid out as below. Bits not listed are ignored.

=========== ======= =========================================================
Bits        Field   Meaning
=========== ======= =========================================================
3:0         opcode  1 read, 2 full-line write, 3 partial write, 4 fill
4           io      Requests: 1 for an I/O (DMA) request, 0 for a core
                    request. Ignored on fills
51:8        addr    Byte address, bits 5:0 ignored. A fill must carry the
                    line address of the request that its tag names, as
                    the slice takes the fill's line from this field
67:52       id      Requester ID, returned with read data
73:68       tag     Fills only: the tag of the miss or ownership request
=========== ======= =========================================================

The set index is ``addr[13:6]`` and the tag is ``addr[43:14]``. Opcodes 1 to
3 belong to the request class and opcode 4 to the fill class. A message with
another opcode spends a request-class credit, is dropped, and that credit is
returned. ``in_be`` is read only for a partial write. A partial write with
every byte enabled behaves as a full-line write, and one with no byte
enabled completes without effect.

3.2 Egress header
-----------------

The egress header is laid out as below.

=========== ========= =======================================================
Bits        Field     Meaning
=========== ========= =======================================================
2:0         opcode    1 read data, 2 miss request, 3 read for ownership,
                      4 writeback
3           err       Read data or writeback: a 64-bit word of the line is
                      uncorrectable
41:4        line      Miss, ownership and writeback: line address ``addr[43:6]``
19:4        id        Read data: the requester ID
20          filled    Read data: 1 when the data came from a fill
47:42       tag       Miss and ownership requests: the tag that the fill
                      must return
=========== ========= =======================================================

A miss request carries the requester ID in ``out_data[15:0]``, and the fill
must return it in ``in_hdr.id``. A read for ownership carries no data. The
tag of a miss request is the miss-table entry (0 to 3). The tag of a read
for ownership has bit 5 set, bank in bits 3:2 and merge entry in bits 1:0.
Every unused bit of ``out_hdr`` and ``out_data`` is 0.

3.3 Credits and links
---------------------

Each edge runs two credit loops, one per direction of flow control. The
receiver of a loop drives a link signal that says its buffers are live, and
the sender drives one that says it holds a count of credits. A loop is up
while both of its link signals are high. The loops are listed below.

================ =========== ============= ====================================
Loop             Sender      Receiver      Link signals (sender, receiver)
================ =========== ============= ====================================
ingress request  upstream    slice         ``in_link``, ``in_crd_link``
ingress fill     upstream    slice         ``in_link``, ``in_crd_link``
egress           slice       downstream    ``out_link``, ``out_crd_link``
================ =========== ============= ====================================

The rules are these.

1. The sender presents a message only in a cycle in which the loop is up and
   it holds a credit of the message's class, and spends that credit.
2. The receiver accepts a message only in a cycle in which the loop is up. A
   message presented in any other cycle is dropped.
3. While the loop is down, the sender holds no credits and the receiver owes
   none. In the first cycle in which the loop is up, and in every later cycle,
   the receiver returns one credit for a free buffer slot that it has not
   yet granted, at most one credit per class per cycle.
4. A receiver returns a credit only while the loop is up.

The slice holds 8 request-class slots and 12 fill-class slots. The fill
class has one slot for every miss-table entry (4) and every merge entry (2
in each of the 4 banks), so every fill that the slice has asked for can
always be accepted, whatever the state of the egress. ``out_link`` rises
two cycles after the core reset leaves its synchronizer, while the tag
invalidation walk runs. ``in_crd_link`` rises 255 cycles after ``out_link``,
once the walk has finished (256 cycles).

The slice's ``out_valid`` is the AND of a registered valid and
``out_crd_link``, so a message leaves only while the loop is up.

The slice counts at most 31 egress credits, and a credit returned while it
holds 31 is dropped. All message kinds share these credits. A message that
finds no credit waits in the egress queue, and the queue drains in order
once credits return, also after the loop has been down.

4 Operations
============

4.1 Normal operation
--------------------

The slice takes one lookup per clock. Lookups are served in the order below.

1. A fill is issued ahead of any request.
2. A request that cannot issue yet moves to the replay queue, and requests
   behind it that can issue pass it. A request to a line that the replay
   queue holds joins the queue behind it, so requests to one line are issued
   in the order in which they arrived.
3. The replay queue is retried from its head, ahead of new requests. Entries
   behind a waiting head wait with it, and new requests to other lines pass
   them all.

The operations and their results at the east edge are listed below.

====================== ====================================================
Operation              Result
====================== ====================================================
read, hit              read data (``filled`` 0)
read, miss             miss request, then on its fill read data
                       (``filled`` 1)
full-line write, hit   line replaced, no message
full-line write, miss  line allocated dirty, writeback of a dirty victim
partial write, hit     bytes merged into the line, no message
partial write, miss    read for ownership, then on its fill the merged line
                       is allocated dirty, with writeback of a dirty victim
fill of a read miss    read data, and allocation as in section 4.3
fill for ownership     merged line written, writeback of a dirty victim
====================== ====================================================

A read hit returns its data exactly 8 cycles after the request was presented,
when nothing ahead of it holds the pipeline. Read hits are issued one per
clock, so 72 GB/s is sustained. A write, a fill and the first core read of
an I/O-allocated line rewrite the tag row, which takes the issue slot three
cycles later, so a stream of them issues at one every two clocks. Full-line
DMA writes therefore sustain 36 GB/s, and a stream of first core reads of
I/O lines runs at half the read-hit rate.

Messages leave the east edge in the order in which the operations that
produce them issue, so read data of read hits leave in the order in which
the reads issue. The one exception is a fill with a dirty victim. Its
writeback keeps that order, but its read data comes with its second bank
cycle at least three clocks later, so messages of operations issued in
between may leave between the two.

4.2 Same line and same resource
-------------------------------

Requests to one line are issued in arrival order, and each sees the result
of every request to that line that arrived before it. Fills and requests to
one line meet as below.

======================================== ==================================
Case                                     Outcome
======================================== ==================================
read or write behind a partial write     waits until the merged line is
that holds a merge entry                 written
full or partial write to a line whose    joins the entry, whose byte
merge entry waits for its fill           enables are ORed, and the later
                                         bytes win
partial write to a bank with no free     waits in the replay queue
merge entry, or to a set in which a
merge entry holds another line
read while the miss table is full,       waits in the replay queue
whether it would hit or miss
read that misses on a line already in    takes a second entry and sends a
the miss table                           second miss request
write, or allocation, of a line in the   marks every miss-table entry of
miss table                               that line
fill of a marked miss-table entry        returns read data, allocates
                                         nothing, and changes no age,
                                         touched bit or entry
fill of an unmarked entry, line present  returns read data, allocates
                                         nothing, and changes no age,
                                         touched bit or entry
fill for ownership, line present         merges into the present line
fill for ownership, line absent          allocates the merged line
request to a set whose second bank       waits until that write is done
cycle is pending
fill of a read miss, and a full or       either may issue first with the
partial write of its line that arrived   same result. The read returns the
before the fill                          data that memory sent, and the
                                         line holds the write merged over
                                         it
hits and allocations of different lines  take effect in issue order, and
of one set                               each victim choice sees every
                                         earlier hit and allocation of the
                                         set
======================================== ==================================

A fill returns the data that memory sent for it. The read data of a marked
fill is therefore the value of the line when the read was ordered, which is
the correct result for that read. Fills of different lines, and a fill and
a request of different lines, may complete in either order.

4.3 Allocation and replacement
------------------------------

Each set has sixteen 2-bit ages (0 newest, 3 oldest) and a fill counter.
Ways ``16-n`` to 15 form the I/O way mask, where ``n`` is the I/O way count
of section 5. An allocation by an I/O request (a DMA write, a DMA read's
fill, or the fill for ownership of a DMA partial write) chooses its victim
inside the mask, and a core allocation outside it. A way whose line a merge
entry holds is never a victim.

The victim is the lowest-numbered candidate way that is invalid. With no
invalid candidate, all candidates age by the amount that brings the oldest
candidate to 3, and the victim is the lowest-numbered candidate of age 3.
The new line takes age 2, or age 3 for an I/O allocation into a hot set. A
set is hot while its fill counter is 16 or more.

A change of the I/O way count applies to the victim choices that follow
the epoch end. A line in a way that joins or leaves the mask stays there,
and hits as before, until it is evicted.

Each allocation increments the set's fill counter, which saturates at 64.
When a counter reaches 64, a walk clears every counter of the slice, one
row of each age memory per cycle in which that memory's write port is free.
A set allocated while the walk passes it may keep the increment of that
allocation. The walk is counted in register ``WALKS``.

A hit sets the line's age to 0, except that a DMA full-line or partial
write that hits an I/O-allocated line which the core has never read sets
its age to 3. A core read of an I/O-allocated line sets its core-touched
bit. A line allocated by a core request is core-touched from the start.

4.4 Error handling
------------------

Tag entries and 64-bit data words carry SEC-DED codes. A correctable tag
error is corrected in line. The operation takes one extra cycle and rewrites
the corrected row, and the operations behind it wait that cycle. A tag entry
with an uncorrectable error is treated as invalid, is never written back,
and is counted in ``TAG_LOST``. A data word with a correctable error is
returned corrected. A word with an uncorrectable error sets ``err`` in the
read data or writeback that carries it.

A partial write that reads an uncorrectable word which it does not fully
overwrite poisons that word. A poisoned word is stored with a code that
every later read finds uncorrectable, whatever its data, so it is never
returned as good. The event is counted in ``POISONED``.

5 Registers
===========

Registers are 16 bits wide and are reached over the ring. Register 0 is in
the ring domain and works while the core domain is in reset. The others are
in the core domain. Counters saturate at 65535 and are cleared by a write of
any value. The registers are listed below.

================= ===== ====== ======= =======================================
Register          Addr  Access Reset   Function
================= ===== ====== ======= =======================================
``SCRATCH``       0x00  RW     0x0000  Ring-domain scratch register
``IO_WAYS``       0x01  RO     4       I/O way count, 2 to 8, in bits 3:0
``IO_GROW``       0x02  RW     16      Unread I/O evictions in an epoch that
                                       grow the mask by one way
``IO_SHRINK``     0x03  RW     64      Core misses in an epoch that shrink
                                       the mask by one way
``INJECT``        0x04  RW     0x0000  Error injection (below)
``INJECT_WORDS``  0x05  RW     0x0000  Data words that an injection flips,
                                       one bit per word
``TAG_FIXED``     0x06  RW     0       Corrected tag rows
``TAG_LOST``      0x07  RW     0       Uncorrectable tag entries
``DATA_FIXED``    0x08  RW     0       Reads with a corrected data word
``DATA_LOST``     0x09  RW     0       Reads with an uncorrectable data word
``POISONED``      0x0A  RW     0       Partial writes that poisoned a word
``WALKS``         0x0B  RW     0       Fill counter walks
``IO_UNREAD``     0x0C  RO     0       I/O lines evicted unread, last epoch
``CORE_MISSES``   0x0D  RO     0       Core read misses, last epoch
``EPOCHS``        0x0E  RW     0       Epochs ended
================= ===== ====== ======= =======================================

``INJECT`` bit 15 arms an injection, bit 14 selects the data (1) or the tag
(0), and bits 7:0 are a mask of check bits to flip. The next write of that
kind XORs the mask into the check bits it stores (for the tag, those of the
entry that it writes, and for data, the check byte of each word selected in
``INJECT_WORDS``), and bit 15 then clears. One bit gives a correctable error
and two give an uncorrectable one. A tag entry has seven check bits, so mask
bit 7 is ignored for a tag injection. A mask of three or more bits, and a
data injection taken by a merged write that poisons a word, give undefined
results.

A write of a read-only register has no effect and is answered with status
0 and the register's value. A register access takes effect in one core
cycle. Counters and settings
return their value after that cycle, with its events and its write, and an
event in the cycle in which a write clears its counter is not counted.
``IO_WAYS``, ``IO_UNREAD`` and ``CORE_MISSES`` return their value in that
cycle, so a read in the cycle in which an epoch ends returns the values
from before it. A write of ``INJECT`` replaces an injection that is still
armed. An injection is taken by the first write of its kind that decides
after the ``INJECT`` write has reached the core domain.

Every 4096 core cycles an epoch ends. If its count of I/O lines evicted
unread (valid, I/O-allocated, never core-touched) is at least ``IO_GROW``
and the mask has fewer than 8 ways, it grows by one way. Otherwise, if its
count of core read misses is at least ``IO_SHRINK`` and the mask has more
than 2 ways, it shrinks by one way. The two counts are then copied to
``IO_UNREAD`` and ``CORE_MISSES`` and cleared. An eviction or core miss in
the last cycle of an epoch counts in that epoch, and a threshold written in
that cycle applies from the next epoch.

6 Register ring
===============

A packet is two flits in consecutive ``ring_clk`` cycles, a header and a data
flit. The header is laid out as below.

======= ======== ============================================================
Bits    Field    Meaning
======= ======== ============================================================
15:10   hop      Nodes still to pass before the target
9       write    1 for a write
8       resp     1 for a response
7:2     reg      Register address
1:0     status   Response: 0 done, 1 core domain in reset, 2 no such register
======= ======== ============================================================

A node forwards a packet with a nonzero hop count, less one, two cycles
after it arrives. A request with a hop count of 0 is for this node. The node
removes it and later sends a response in its place. The response is the same
header with ``resp`` set and the status, followed by a data flit that holds
the register's value after the access, or 0 for status 1 and 2. Responses
pass every node unchanged.
Only one request may be on the ring at a time, so a response never meets
another packet.

A core-domain access crosses to ``clk`` by a request and acknowledge
handshake. While the core domain is in reset, as seen through a synchronizer
in the ring domain, every access other than to ``SCRATCH`` is answered at
once with status 1 and has no effect, also at an address with no register. An access that is waiting for the core domain when its
reset asserts is answered with status 1, or completes normally if its
acknowledge was already on its way.

7 Resets
========

A core reset alone clears the cache contents, the queues, the counters and
registers 1 to 14 to their reset values. Counting the first ``clk`` edge
that samples ``rst_n`` low as edge 1, ``in_crd_link``, ``in_crd_req`` and
``in_crd_fill`` are low from edge 2 and ``out_link`` from edge 3, and they
stay low while the reset lasts, so no message is accepted and none is sent.
Messages accepted before then are cleared with the queues. After it
ends, the tag walk invalidates every line in 256 cycles, then
``in_crd_link`` rises and credits are granted. The ring keeps forwarding
packets throughout.

A ring reset alone clears the ring node and ``SCRATCH``. Packets on the ring
are lost, and ``ring_out_valid`` is low from the second ``ring_clk`` edge
that samples ``ring_rst_n`` low until the reset ends. The ring node's
synchronizer ends its reset two ``ring_clk`` cycles after ``ring_rst_n``
rises, and a packet may start in the next cycle. The core domain keeps
its state and its traffic. A handshake that the ring reset cuts completes in
the core domain, and the ring node starts no new access until the
acknowledge of the old one has fallen.
