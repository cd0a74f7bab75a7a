.. ============================================================================
.. spec.rst : STRAND-LLC slice specification
.. ============================================================================

==============================
STRAND-LLC slice specification
==============================

1 Design
========

STRAND-LLC is one slice of a server processor's last-level cache. The
processor carries 64 slices, 16 MB in all. A slice holds 256 KB as 16 ways of
256 sets with 64-byte lines. DMA writes allocate in the cache, full-line
writes skip the read for ownership, and between 2 and 8 ways are reserved for
I/O data. The slice sits on a west-to-east mesh segment. Its ports, messages,
registers and ordering rules are given in the interface document
(``doc/interface.rst``), and this document describes how the slice meets
them.

The kit is ASAP7 and the core clock ``clk`` runs at 1.125 GHz (889 ps) at the
SS corner, 0.63 V and 100 C. The design is hierarchical. The top level
``strand_slice`` holds the ingress, the tag pipeline, the I/O way controller,
the egress and the register ring node. The data bank partition
``strand_bank`` is hardened once and placed four times, as ``u_bank_0`` to
``u_bank_3``. Bank ``b`` holds the sets whose index ends in ``b``.

2 Units
=======

2.1 Top level
-------------

The top level contains the units below.

==================== ========================================================
Unit                 Function
==================== ========================================================
ingress              Request buffer of 8 entries and fill buffer of 12, one
                     credited channel with a credit loop per class, and the
                     replay queue, an ordered list of request-buffer entries
                     that could not issue
tag pipeline         Three 256x256 tag memories, two 128x64 age memories,
                     compare, victim choice, tag and age update, bypasses
merge table          ``MERGE_ENTRIES`` slots per bank, each with the line
                     address, the held way and the state of a partial write
miss table           4 entries of line address, I/O hint and mark
dispatch             Bank command and write bus, bank slot for second cycles
I/O way controller   Epoch counters and the I/O way count
egress               Eight-message queue with its output register, credits
ring node            Ring forwarding, register access and the handshake
                     into the core domain
==================== ========================================================

The tag entry and age row are laid out as below. Entry ``e`` of a set is
at bits ``48e+47:48e`` of its 768-bit row, and tag memory ``k`` holds row bits
``256k+255:256k``. An all-zero entry is an invalid entry with good check bits.

=========== =============== =================================================
Bits        Field           Meaning
=========== =============== =================================================
29:0        tag             Address bits 43:14
31:30       state           0 invalid, 1 clean, 3 dirty
32          io              Allocated by an I/O request
33          touched         Read by a core request since allocation
40:34       check           SEC-DED over bits 33:0
47:41       (zero)          Written 0, not read
=========== =============== =================================================

Age memory ``s[0]`` holds set ``s`` at row ``s[7:1]``. Bits ``2w+1:2w`` hold
the age of way ``w`` and bits 38:32 the fill counter.

2.2 Bank
--------

The bank contains its input register, SEC-DED encode per 64-bit word, four
sub-banks, the sub-bank read multiplexer, SEC-DED correction per 64-bit word,
the merge buffer and its output register. A sub-bank is four 256x128 SRAMs for
data and one 256x64 SRAM for check bits, so it holds 256 lines of 576 bits.
One sub-bank is active per access. A line of set ``s`` and way ``w`` is in
sub-bank ``w[3:2]`` at row ``{s[7:2], w[1:0]}`` of bank ``s[1:0]``.

2.3 Bank ports
--------------

The bank's ports are listed below. Every input is registered in the bank's
input register, and every output comes from a register, so each transfer
between the top and a bank has one whole cycle.

=================== ===== ====== ============================================
Port                Dir   Width  Function
=================== ===== ====== ============================================
``clk``             in    1      Core clock
``rst_n``           in    1      Synchronized core reset, registered at top
``cmd_valid``       in    1      A command is presented
``cmd_op``          in    3      Command (below)
``cmd_sub``         in    2      Sub-bank, way bits 3:2
``cmd_row``         in    8      Row, set bits 7:2 and way bits 1:0
``cmd_entry``       in    2      Merge entry
``cmd_clear``       in    1      Merge store: start a new entry
``cmd_forward``     in    1      Write: return the written line on ``rd_*``
``cmd_flip_bits``   in    8      Check bits to flip on a write
``cmd_flip_words``  in    8      Words whose check bits are flipped
``wr_data``         in    512    Write bus data
``wr_be``           in    64     Write bus byte enables
``rd_valid``        out   1      ``rd_data`` holds a line for the egress
``rd_data``         out   512    Corrected line, or a forwarded line
``rd_check``        out   1      A line was read and checked this cycle
``rd_fixed``        out   1      A word of that line was corrected
``rd_err``          out   1      A word of that line is uncorrectable
``rd_poison``       out   1      A merge read poisoned a word
``scan_en``         in    1      Scan shift enable
``scan_in``         in    4      Scan chain inputs
``scan_out``        out   4      Scan chain outputs
=================== ===== ====== ============================================

A command registered at the end of cycle T accesses the SRAMs in cycle T+1,
and its results are on ``rd_*`` in cycle T+3. The commands are these.

================== ==========================================================
Command            Action
================== ==========================================================
1 read             Read the line, correct it, drive ``rd_valid`` and
                   ``rd_check``
2 write            Encode and write ``wr_data``. With ``cmd_forward``, also
                   drive it on ``rd_data`` with ``rd_valid``
3 merge read       Store ``wr_data`` under ``wr_be`` into the entry (its byte
                   enables become ``wr_be``, poison clears), read the line,
                   correct it, and fill the bytes not enabled from it. A word
                   that is uncorrectable and not wholly enabled is poisoned.
                   All byte enables are then set. Drives ``rd_check``
4 merge store      Store ``wr_data`` under ``wr_be`` into the entry. With
                   ``cmd_clear`` the entry starts afresh, otherwise the byte
                   enables are ORed and the new bytes win. No SRAM access
5 merge write      Write the entry's bytes over ``wr_data`` (the entry's
                   enabled bytes win), with poisoned words encoded as
                   uncorrectable
6 forward          Drive ``wr_data`` on ``rd_data`` with ``rd_valid``, with
                   no SRAM access (a fill that allocates nothing)
================== ==========================================================

A poisoned word is encoded normally and then check bits 0 and 1 are
inverted, which every decoder reads as a double error whatever the data.
Injection XORs ``cmd_flip_bits`` into the check byte of each word selected
by ``cmd_flip_words``, after encoding, on a write or merge write. A merge
entry holds 512 data bits, 64 byte enables and 8 poison bits.

3 Pipeline
==========

3.1 Stages
----------

A read hit takes exactly 8 cycles from the request at ``in_*`` to the data at
``out_*``, with the stages below. Stages 4 and 7 are full-cycle transfers
between the top and a bank.

===== ========= ============ ================================================
Cycle Stage     Place        Work
===== ========= ============ ================================================
0     port      top, west    ingress buffer samples the message
1     issue     top, west    fill first, hazard checks, egress reservation,
                             tag and age memory reads
2     compare   top, west    tag row out, bypass, 16-way compare, SEC-DED
                             check of all 16 entries, result registered
3     decide    top, west    hit way, victim, new entry and ages, bank
                             command registered
4     dispatch  top to bank  command and write bus reach the bank input
                             register, tag and age writes
5     access    bank         SRAM address and data at the macro pins
6     read      bank         sub-bank multiplexer, SEC-DED correction, merge,
                             bank output register
7     return    bank to top  read bus reaches the egress output register
8     port      top, east    ``out_*`` valid
===== ========= ============ ================================================

3.2 Issue slots
---------------

The tag memories are single-port. An operation that rewrites its tag row
writes it while it is in dispatch, so the issue slot of that cycle is taken
by the write and no operation is issued in it. The held slot travels down the
pipeline as a slot token. When the operation needs a second bank cycle (the
merged write of a partial-write hit, or the new line after a dirty victim has
been read), the token carries that bank command and sends it from dispatch,
so the second cycle always uses the bank slot that the held issue left free.
A stall in decide delays the token together with the operations around it,
so two commands never meet at one bank in one cycle.

The operations and their tag and bank cycles are listed below.

====================== =========== =========================================
Operation              Tag cycles  Bank cycles
====================== =========== =========================================
read hit               1, or 2 on  1
                       the first
                       core read
                       of an I/O
                       line
read miss              1           0
fill of a read miss    2           1, plus 1 for a dirty victim
full-line write        2           1, plus 1 for a dirty victim
partial write, hit     2           2 (read into the merge entry, merged
                                   write)
partial write, miss    2           1 (bytes into the merge entry, no SRAM
                                   access)
write joining a merge  1           1 (bytes into the merge entry)
entry
fill for ownership     2           1, plus 1 for a dirty victim
====================== =========== =========================================

With a dirty victim the first bank cycle reads the victim and the second
writes the new line. The read of the victim reaches the egress as a
writeback, and the new line of a read-miss fill is forwarded by the bank to
its read bus, so the fill's read data reaches the egress by the read path.

3.3 Stalls and bypasses
-----------------------

The pipeline has only these stalls and bypasses.

1. The fill class wins arbitration, so a fill never waits behind a request.
2. A request that cannot issue moves to the replay queue, and later requests
   to other lines pass it. A request to a line that the replay queue holds
   joins the queue behind it.
3. A request cannot issue while its line matches a merge-table entry, while
   its bank has no free merge entry (partial writes), while a merge entry
   holds another line of its set (partial writes), or while the miss table is
   full (reads). A write to a line whose merge entry waits for its fill joins
   that entry instead.
4. Victim choice skips the way that a merge entry holds. At most one way of a
   set is held and the I/O mask has at least 2 ways, so a candidate remains.
5. A lookup of a set that one of the operations ahead is writing takes their
   tag row and ages from a bypass. The compare stage takes the row of the
   operation in dispatch, and the decide stage applies the entry and ages
   that the operation in dispatch one cycle later writes.
6. No lookup issues while an operation of the same set that can need a
   second bank cycle (a write, a fill or a partial write) is in compare or
   decide. Once its token exists, any later lookup reaches the bank after the
   second cycle. This covers a read of the line that is about to be written
   and a victim choice that would read a way before its new line is written.
7. Issue waits until the egress has room for every message that the
   operation can produce. Room that the decision does not need is released
   in decide.
8. An operation whose tag row has a correctable error holds in decide for one
   clock, corrects the row and compares again. Its own tag write carries the
   correction, and the operations behind it wait that clock. The row of the
   operation in compare during the held clock is kept in a skid register.

Rule 6 is stricter than a check of the line alone. A DMA write of line X can
make X the oldest line of its set through the bypass, before X's data is in
the bank. A second allocation in that set must not read that way as its
victim, so the whole set waits. Streams to consecutive lines use different
sets and keep their rate.

3.4 Reset and walk
------------------

After the core reset ends, the tag pipeline writes an invalid row with good
check bits to each of the 256 sets and clears every age row, then raises
``in_crd_link``. The ingress grants credits only after that.

The banks take the synchronized core reset one cycle later, through a
register at the top level. The register ring's view of the core reset comes
from a core-domain register that is set while that reset is asserted.

3.5 Issue order and egress room
-------------------------------

A new request that passes its own checks but loses the slot to a tag write,
a token, a fill or the replay head stays at the head of the arrival order.
It moves to the replay queue only when its own checks fail or when the queue
holds its line. A read leaves the request buffer one cycle after it issues,
and a write when the last bank command that carries its data is dispatched.
Fills leave the fill buffer in the same way.

The miss table is checked before the lookup. A read issues only while the
table has an entry for it beyond those that reads in compare and decide may
still take, and a read in decide that has hit takes none. A read that would
hit therefore also waits while the table is full.

The egress room that each operation reserves at issue is listed below. Room
that the outcome does not need is returned one cycle after decide.

============================ ======== =======================================
Operation                    Reserved Returned when
============================ ======== =======================================
read                         1        never
full-line write              1        no dirty victim is read
partial write                1        the line hits
write joining a merge entry  0
fill of a read miss          2        no dirty victim is read
fill for ownership           1        no dirty victim is read
============================ ======== =======================================

A merge entry is allocated when its partial write issues. It is pending
until that write decides, and a pending entry neither takes a joining write
nor holds a way. A fill for ownership holds the way that it writes from its
decide until its merged write is dispatched.

3.6 Tag errors and counters
---------------------------

The compare stage keeps the row as read with the error flags of its
entries. A row with a correctable error is corrected in the held clock and
compared again, and the operation then rewrites it. An entry with an
uncorrectable error reads as invalid at once and is rewritten as zero, with
no hold. ``TAG_FIXED`` counts one for each corrected row and ``TAG_LOST`` one
for each row rewritten with lost entries, so two lost entries of one row
count once. The operation directly behind a read of the same set sees the
errors that this read rewrites one cycle later. It holds to compare the
corrected row, but it counts nothing and does not rewrite the row again.

A tag injection is taken by the next tag write that writes an entry, the
hit or victim way of its operation. A rewrite that only corrects or clears
entries leaves the injection armed. A data injection is taken by the next
bank write or merged write, including one sent by a slot token.

A set is hot when its fill counter is 16 or more before the allocation
counts. The walk starts when an allocation brings a counter to 64. A walk
that is running then starts again from row 0 and is counted again. The walk
skips a row while an operation of its set is in compare or decide.

``DATA_FIXED`` and ``DATA_LOST`` count every line that a bank reads and
checks, which includes victim reads and merge reads. The unread-eviction and
core-miss events reach the I/O way controller one cycle after decide.
