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
(``doc/interface.rst``).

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

The first synthesis of the top level (run top-s1) gave 52,636 cells, 21,087
of them registers, against the plan's estimate of 18,000. The buffers of the
ingress (about 19,000 cells, of which 12,000 registers) and the egress
(about 8,000) make up most of it, so the top's estimate is re-based at
53,000. With ``MERGE_ENTRIES`` at 2 each bank places at 16,860 cells and
the top at 67,119, so the slice places at about 134,600 (run top-s5).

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
   operation in dispatch and the ages of the operations in dispatch and in
   access, because an age row written in the cycle of its read is read old.
   The decide stage applies the entry and ages that the operation in
   dispatch one cycle later writes.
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
   operation in compare during the held clock is kept in a skid register. A
   token made during the held clock waits in a register of its own and takes
   the first issue slot after the hold, ahead of any lookup.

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

The egress room is counted beside the issue stage, and the egress reports
each message that leaves from a register, so the count learns of a departure
two cycles after it. A read hit holds its room from issue in cycle 1 until
that report reaches the count after cycle 9, which is nine messages in
flight at one read a clock. The egress therefore holds eight messages in its
queue and one in its output register. No signal crosses the die from the
east column to the issue stage within a cycle.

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

4 Partition budgets
===================

Every input of a bank goes straight into its input register and every
output comes from its output register, so each transfer between the top
level and a bank takes one whole cycle. The bank keeps a fixed quarter of
that cycle, the same at all four instances, and the top level has the rest
for its own register, wires and repeaters. Budgets count from the mean clock
arrival at the bank's registers, so neither level's clock tree enters them.

The budgets of the bank's ports are listed below, in ps.

==================== ======= ========
Item                 func    shift
==================== ======= ========
Clock period         889     10000
Setup uncertainty    27      27
Hold uncertainty     8       8
Bank share           222     2500
Input delay, max     667     7500
Input delay, min     0       0
Output delay, max    667     7500
Output delay, min    0       0
==================== ======= ========

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
4 fF. Inside the bank 195 ps remain once the uncertainty is taken, which
covers a port buffer (about 25 ps at SS), a register's setup (about 40 ps)
or clock-to-output (about 80 ps), and a wire to a register up to about 50
um from its pin. The top level's 667 ps covers its launch register and a
repeated route over half the slice.

With the early delays at 0, each input path must also cover the hold time,
the 8 ps of uncertainty and the register's lateness against the mean. Both
clock paths carry the 5% derates with no credit for their common part, so
an input path at FF needs 30 to 45 ps, one or two delay cells, and the same
derates take about 25 ps from its setup at SS. The window between the two
is then only some 20 to 40 ps of SS delay, and on a few data inputs it is
narrower than one delay cell. Note that ``cmd_valid``, ``cmd_op``,
``cmd_entry`` and ``rst_n`` pass a decode or reset gate before their
registers, which narrows it further.

5 Bank floorplan
================

5.1 Arrangement
---------------

The bank is 275.4 by 194.4 um. Its 16 data SRAMs (16.72 by 84 um) stand in
two tiers of eight, and its four check SRAMs (16.72 by 42 um) are stacked in
pairs in the lower tier. The SRAMs form five pairs across the bank. In each
pair the west SRAM is mirrored (MY) so that both face a vertical channel,
since every SRAM pin is on one vertical edge on M4. Sub-banks 0 and 1 are in
the lower tier and 2 and 3 in the upper tier, west and east in each pair. A
band of 26.304 um along the south edge holds the interface pins and the
datapath registers.

The pairs are listed below from west to east. Each is 55.08 um wide with a
channel of 21.64 um.

===== ============ ==========================================================
Pair  West edge    Contents
===== ============ ==========================================================
0     0            Data word 0 (bits 127:0)
1     55.08        Data word 1
2     110.16       Check SRAMs, sub-banks 0 and 1 below 2 and 3. The upper
                   tier above them is closed to cells
3     165.24       Data word 2
4     220.32       Data word 3
===== ============ ==========================================================

The upper tier starts at 110.4 um. The lower tier ends 0.096 um (two M4
pitches) below it and starts at 26.304 um, and the check SRAMs stand at
26.304 and 68.4 um. The gap is needed because each SRAM's lowest read pin
lies 0.048 um above its edge, and an SRAM abutted below would block M4
within the 0.072 um of wide-metal spacing. Left open, the upper tier of
pair 2 drew the decoders of all four words into the middle of the bank and
the read path missed the clock by 363 ps, so it has no rows.

5.2 Track count
---------------

The track count at each cut is listed below. Vertical routing uses M5, which
runs over the SRAMs, and M3 in the channels, of which half is counted free of
cell pins. One pair of straps every 5.4 um takes 7 of each 112 M5 tracks.

================================= ====== ======= =====
Cut                               Nets   Tracks  Use
================================= ====== ======= =====
South edge, M5 pins               1138   5000    23%
Top of the band, one data pair    654    1376    48%
Top of the band, check pair       334    1376    24%
Between the tiers, one data pair  396    1376    29%
Across the band, beside pair 2    210    917     23%
SRAM pin edge, M4                 267    1750    15%
================================= ====== ======= =====

At the top of the band a data pair carries its 128 write bits, which its
four SRAMs share, 512 read bits if the sub-bank multiplexer sits in the
band, 8 row bits, the write enable, four chip enables and the clock. At 70%
use that needs 934 tracks, which M5 over the pair and M3 in a channel of
8.4 um or more give. Across the band only the check bytes, the row and
enables and the merge selects run between pairs, since the pins of each
word lie under its own pair.

5.3 Outline
-----------

The outline is set for a starting utilization of 52%, counted as sign-off
counts it. At the floorplan the cells with their scan flops take
2350 um2, the taps 186 um2 and the SRAMs 25281 um2, 27816 um2 in all, so the
core needs 53492 um2. The width is five pairs of two SRAMs and a channel,
and the height two tiers and the band. The channel is made 21.64 um, two
and a half times its track minimum, so that the sub-bank multiplexers and
the hold buffers of the SRAM inputs have room next to the pins. That gives
a width of 275.4 um, and the height, rounded up to eight rows (2.16 um), is
194.4 um, for 51.9%.

5.4 Pins, power and scan
------------------------

The pins are on M5 along the south edge, on tracks clear of the supply
straps. Under each data pair are its write bus, every byte after its
enable, on the west half and its read bus on the east half, both in bit
order. The command, clock, reset, status and scan ports are under pair 2.

The grid has M1 and M2 rails on every row and M5 straps of 0.12 um, VDD and
VSS 0.072 um apart, every 5.4 um over the whole bank. The straps meet the
rails and the SRAMs' M4 supply stripes, and they are the bank's supply pins.
The top level feeds them where its M6 straps cross them, every 21.6 um, and
the bank's drop from there is held to 1.0% of the supply.

Every flop is a scan flop (``SDFHx1`` to ``SDFHx3``, whose only output is
QN, so the chains invert). Chain ``c`` takes the ``c``-th quarter of the
flops from the west, ordered by nearest neighbour from ``scan_in[c]``, and
ends at ``scan_out[c]``. No chain ends on the first stage of a
synchronizer.

5.5 Clock tree and views
------------------------

The bank has its own tree from the ``clk`` pin, built of ``BUFx12``,
``BUFx16f`` and ``BUFx24`` in SLVT with a skew limit of 30 ps. Each SRAM
clock pin is driven by a ``BUFx8`` of its own at the lower end of the SRAM's
pin edge, and the tree balances these buffers with the registers. The top
level leaves the bank about 275 ps of its 595 ps insertion. The figures of
the routed bank are listed below.

============================================ ========
Item                                         Value
============================================ ========
Mean register arrival at SS (ps)             230
Mean register arrival at TT (ps)             177
Mean register arrival at FF (ps)             149
Skew between registers on a path (ps)        18
Registers on port paths from the mean (ps)   11
Clock slew at a register, TT (ps)            30
============================================ ========

The abstract (``strand_bank.lef``) and the timing views
(``strand_bank_slow.lib``, ``strand_bank_typical.lib`` and
``strand_bank_fast.lib`` from the SS, TT and FF libraries) are written from
the routed bank. Each view comes from a session with one corner loaded, and
from the functional SDC without its ``set_driving_cell`` lines, so that no
driver delay enters the clock arcs. ``scan_en`` is left free in the views,
which keeps the scan arcs, and the top level holds it per mode. A view
written with several corners loaded takes the slow corner's
clock-to-output at every corner, so ``scripts/check_views.py`` holds every
output pin's earliest clock-to-output to the order FF < TT < SS, and the
bank's views are not finished until it passes (521 pins in the views of run
bank-e4, the narrowest spread at ``scan_out[2]`` with 190.5, 229.3 and 299.1 ps).

The abstract draws the drawn shapes within 2 um of the edge and closes the
rest. Each M5 pin is 0.084 um long, and 1138 of them are continued on M5 by
the bank's own wire, which the abstract writes into the pin's port rather
than the obstruction, since it is the pin's net. As an obstruction it lay
under the end-of-line keep-out of every top-level wire that ended on the
pin, and the top's routing check marked 4598 pins (run top-so3).

6 Floorplan and clocking
========================

6.1 Arrangement
---------------

The top level is 662.364 by 400.68 um. The four banks form a 2 by 2 array
with a vertical and a horizontal channel between them, and the top's own
logic fills a column on each side of the array. The north banks
(``u_bank_0`` west, ``u_bank_1`` east) are placed R0 and the south banks
(``u_bank_2``, ``u_bank_3``) MX, so that every bank's interface edge faces
the horizontal channel. The array is flush with the north and south edges
of the die, and no cell is placed over a bank.

The regions are listed below from west to east, in um.

==================== ============== ========= ===========================================
Region               x              Width     Contents
==================== ============== ========= ===========================================
West column          0 to 85.536    85.536    Tag and age SRAMs, ingress, tag pipeline,
                                              merge and miss tables, dispatch, I/O way
                                              controller, CSR and ring node
West banks           85.536         275.4     ``u_bank_0`` over ``u_bank_2``
Vertical channel     360.936        11.976    Clock trunk from the ``clk`` pin
East banks           372.912        275.4     ``u_bank_1`` over ``u_bank_3``
East column          648.312        14.052    Egress queue and output registers
==================== ============== ========= ===========================================

The placed top level is shown below.

.. figure:: strand_slice_placed.png

   The slice after placement, with the banks in pink and the SRAMs in green

The horizontal channel runs from y = 194.4 to 206.28 um, 11.88 um (44 rows),
across the whole array. It carries the top's buses to and from the banks'
interface edges, their repeaters and the clock H-tree. Global placement is
kept out of both channels by soft blockages, which are taken away before the
repair at placement, because the detailed placer treats them as hard. Only
repair buffers and clock cells are placed there. The buses also use M6 over
the channel-side edges of the banks, where the banks route only up to M5,
and global routing takes 5% of the capacity of M6 and M7 for its margin
instead of the platform's 25%.

The three tag SRAMs and the two age SRAMs stand in the west column,
mirrored (MY) so that their pins face east, with the tag pipeline beside
the pins. Tags 0 and 1 are stacked from the north edge, 0.48 um (ten M4
tracks) apart, since the M4 wire to tag 0's lowest pin ran 0.048 um above
tag 1's obstruction when they abutted, and the router could not clear that
spacing. Tag 2 and the two age SRAMs are stacked from the south edge. The
tags stand against the west edge and the age SRAMs line up with the tags'
pin edge (x = 24.84 um), which puts the column of VDD bumps at x = 30 um
over them (section 6.5). The band between them, from 151.2 to 232.176 um,
lies level with the horizontal channel and holds the west pins and the
ingress.

The egress registers and the gates that serve only them (about 9800
cells) are fenced into the east column. Without the fence, global
placement spreads every cell from the middle of the die and the bank array
pushes the whole egress into the larger west column. The
buffers of the east ports and the repair's buffers in the column join the
fence, since the detailed placer moves every other cell out of it. The
fence is taken away before the clock tree.

``out_valid`` is the AND of a registered valid and ``out_crd_link``, and the
two port budgets leave about 106 ps for that path. Global placement put the
gate beside the valid's register, 128 um south of the pins (run top-f1), so
after global placement a gate that drives an east output's buffer and
reads an east input's buffer, directly or through buffers, is moved next to
that output buffer, and the registered input, which has the whole cycle,
takes the long wire. The setup repairs at placement and after the tree
replace and move the gate again, so it is moved back after each of them
(runs top-s5 and top-s6).

6.2 Outline
-----------

The outline is set for a starting utilization of 52% in the top's own
region, which is the die less the bank outlines and the two channels,
counted as sign-off counts it (cells with scan flops, taps and macros).
The synthesis of run top-s2 (53,252 cells, 21,642 of them registers) gives
the areas below, in um2.

==================================== ==========
Item                                 Area
==================================== ==========
Cells with scan flops                11511
Taps and end caps                    302
Tag and age SRAMs                    8941
Total                                20754
==================================== ==========

The height is two banks and the horizontal channel, 2 x 194.4 + 11.88 =
400.68 um. The region at 52% needs 39911 um2, or 99.6 um of columns over
that height. The east column holds the egress alone, about 2020 um2 with
scan flops, and is made about 14 um so that the fence has room for the
egress, its port buffers and the column's clock tree at about 37%. The
west column takes the rest, 85.536 um (1584 sites). The vertical channel
is 11.976 um, so that the east banks' M5 pins lie on the top's M5 tracks
(0.048 um pitch) as the west banks' do, and the east column is 14.052 um.
The width is 662.364 um, a ratio of 1.65, and the die area is 265396 um2.
The region is 39898 um2, for 52.0%, and the channels take 11342 um2. The
north SRAM stack stands 0.024 um below the die edge, so that the SRAMs'
M4 pins lie on the M4 tracks.

The floorplan check (``scripts/check_floorplan.py``) holds a placed layout
to a start between 50 and 54%, counting the cells that synthesis made, and
to at most 64% with the repair buffers of placement.

6.3 Pins
--------

The pins are grouped by interface, each group in bit order. They are
placed on M4 and M6 on the west and east edges, and ``clk`` on M7 on the
south edge. The edge and place of each group are listed below.

=================================================== ====== ===============================
Ports                                               Edge   Place
=================================================== ====== ===============================
``in_*``, ``ring_in_*``, ``rst_n``, ``ring_rst_n``,  West   Band between the SRAM stacks
``ring_clk``, ``scan_en``, ``scan_in``
``out_*``, ``ring_out_*``, ``scan_out``             East   Whole edge
``clk``                                             South  Middle of the bank array, under
                                                           the vertical channel
=================================================== ====== ===============================

The west pins stay off the SRAMs' edge because the SRAMs block M1 to M4
there.

6.4 Clock
---------

``clk`` enters at the south edge under the vertical channel, where an
entry buffer drives the rise to the root buffer of an H-tree in the
horizontal channel. The root drives one trunk east and west to two nodes,
each between the clock pins of a north and a south bank, so the four bank
taps have equal paths. Each bank's clock pin is on its interface edge, 148
um from the bank's west edge, and the root is placed midway between the
nodes. Each node drives three buffers: the bank buffer, which reaches the
two bank pins through a chain of three delay buffers, and the register and
clock-gate buffers of its column, just outside the array on the channel's
axis.

The H-tree cells are listed below.

============================ =================== ================================
Cell                         Master              Drives
============================ =================== ================================
``htree_entry``              BUFx24_ASAP7_75t_R  Rise to the root
``htree_root``               BUFx24_ASAP7_75t_R  Trunk to both nodes
``htree_west_node``          BUFx16f_ASAP7_75t_R West bank, column and gate buffers
``htree_east_node``          BUFx16f_ASAP7_75t_R East bank, column and gate buffers
``htree_*_banks``            BUFx16f_ASAP7_75t_R First of the bank tap's delay
``htree_*_bank_delay_1..3``  BUFx16f_ASAP7_75t_R Delay chain to two bank pins
``htree_*_column``           BUFx16f_ASAP7_75t_R The column's register tree
``htree_*_gates``            BUFx16f_ASAP7_75t_R The column's clock gates
============================ =================== ================================

The trunk and the bank taps are routed on M6 and M7 with double width and
spacing. The router is given these nets first, on M6 and M7 within a fifth
over their half-perimeter, with the two bank tap nets matched in length,
because on the routed layout of run top-f3 the bank taps came 25.4 ps apart
against 3.1 ps on the tree's estimate. The tree builder works only below
the column buffers, the clock gates and ``ring_clk``. The clock gates hang
on a tap of their own, a level ahead of the registers, because the tree
builder does not balance gated branches against free ones.

Before the tree, a clock gate whose registers span more than 100 um in y is
cloned, one clone for each 100 um, each with the same clock, enable and
test enable and placed at the centre of its registers. Each egress queue
entry gates 560 registers over the full height of the east column, so it
becomes four or five gates, and each ingress slot three or four. Clock nets
below the taps are routed on M5 to M7, on whose resistance the tree builder
estimates them. The router is given that range for each of them, since its
clock layer range holds only for clock nets that reach no register.

The insertion of a bank register is the H-tree to the bank pin plus the
bank's own tree (230 ps at SS in run bank-r2). The insertion of a top
register is the H-tree to its column buffer plus the tree builder's local
tree and, where gated, the clock gate and its tree, about 130 ps more than
the bank's own tree on the first tree (run top-c3). The delay chain of the
bank taps takes up that difference. The four bank taps must lie within 15
ps of each other at SS, and the H-tree script reports their arrivals and
stops the flow when they do not. The insertion at any register is at most
595 ps and the skew across the slice at most 100 ps.

6.5 Power
---------

Each rail may drop 3% of the supply, of which 2.0% is the top level's and
1.0% the bank's. The slice is fed from bumps above it, one VDD and one VSS
bump every 40 um, staggered, centred at (30 + 40i, 30 + 40j) um for VDD and
(10 + 40i, 10 + 40j) um for VSS. Each bump is taken as a pad 16 um wide
that joins the M9 strap of its rail under its centre along the pad's whole
width, and the drop analysis feeds it at five points on that strap, 4 um
apart (``scripts/bump_sources.py`` writes them into the sign-off
configuration). The straps of the rail 8 um either side lie at the pad's
edge and are not counted. The top level's grid is listed below.

======== ============ ========= ===========================================
Layer    Width (um)   Pitch     Use
======== ============ ========= ===========================================
M1, M2   0.018        0.54      Rails on every row
M5       0.12         10.8      Columns and channels, and one pair more
                                at x = 34.5 um beside the SRAMs
M6       0.288        21.6      Whole die, onto the banks' M5 straps
M7       0.544        21.6      Whole die
M8       1.8          8         VDD and VSS alternate every 4 um, and
                                every fifth strap of a rail lies under its
                                bumps
M9       1.8          8         As M8
======== ============ ========= ===========================================

The drop analysis counts each SRAM's power as its Liberty power plus the
specification's estimate at 1.125 GHz, 6 mW for a tag SRAM and 2 mW for an
age SRAM. Each SRAM has a grid of its own over it, joined to the SRAM's M4
supply rails and up to M8. The SRAMs draw two thirds of the top level's
power in the west column, and with only the core grid an age SRAM met one
M5 strap pair and dropped 19% (run top-so1). Against the west edge the age
SRAMs stood 29 um from the nearest VDD bump and still dropped 2.73% (run
top-so3), so they now stand under the bumps of x = 30 um. The SRAM grids
are listed below.

======== ============ ================ ================ =======================
Layer    Width (um)   Pitch, tag SRAM  Pitch, age SRAM  Joins
======== ============ ================ ================ =======================
M5       0.12         2.16             1.08             M4 rails, M6
M6       0.288        4.32             2.16             M5, M7
M7       0.544        4.32             4.32             M6, M8
======== ============ ================ ================ =======================

The SRAM grids have no halo in y, so the rows next to an SRAM keep the core
grid's straps up to its edge. In x their halos end at 34.25 um and cut the
core grid's strap at 33.9 um beside the SRAMs, so the rows east of them
began 10.4 um from their nearest M5 strap, and their first cells dropped
2.40% on VDD and 2.29% on VSS (run top-ir2, below). One more M5 pair at
34.5 um runs the whole height beside them. M8 and M9 carry only power, and signals stay
on M7 and below. The vias between M6 and M7 use a cut pitch of 0.078 um and
those between M8 and M9 0.114 um, as the rule deck needs.

Each bank brings its supply up on 51 M5 straps a rail, 5.4 um apart, that
run the bank's whole height, and the top's M6 straps cross them every 21.6
um. The sign-off command's drop check feeds a hardened block's power, the
bank's 141.9 mW from its own run, into the middle of each of its supply
pins. Each strap then carries 4.0 mA from one point, up to 10.8 um from the
nearest M6 crossing, through 0.12 um of M5 and a single V5 cut of 11.8 ohm,
and the check reads 13.39% on VDD and 13.47% on VSS there on the layout of
run top-s9. The bank draws its current along its straps, from the rails of
every row. ``make ir-spread`` (``scripts/ir_spread.py`` and
``scripts/ir_spread.tcl``) therefore analyses the same layout, powers,
bumps and resistances with each bank strap cut into pieces of 2.7 um, over
which the solver spreads the bank's current evenly. On the layout of run
top-s9 the bank nodes then drop 1.12% on VDD and 1.06% on VSS, the top's
own cells in the east column 1.18% on VDD where the check read 2.38%, and
those of the vertical channel 0.90% on VSS where it read 2.33% (run
top-ir2). This analysis judges the top's drop
against its 2.0%, and the sign-off item stays open with its reason in
``signoff/pending``. It takes each layer's resistance per square as the
platform's resistance per micron times the layer's minimum width, and a
layer that the platform leaves out (M8, M9, V9) that of the layer below;
these are the values that the sign-off command used.

6.6 Scan
--------

The top level's flops are swapped for scan flops after the floorplan and
stitched by placed location after global placement. Chains 16 to 19 take
the ``clk`` flops in four equal parts along a path that snakes north and
south through strips 10 um wide from west to east. Chain 20 takes the
``ring_clk`` flops. Each synchronizer's first stage is followed in its
chain by its own second stage. Chains 0 to 15 pass through the banks.

7 Protocol and pipeline models
==============================

Two explicit-state models, written for Rumur, check the rules of this
document and of the interface document at the smallest sizes at which
operations collide. The message model (``model/strand_messages.m``) has no
timing, and the pipeline model (``model/strand_pipeline.m``) runs the tag
pipeline clock by clock. ``make model`` builds both checkers and runs each
on four threads. It fails on a failed check, a deadlock or a cover that the
search never reaches. The models run outside CI.

7.1 Message model
-----------------

The message model holds the tables of one set and the messages at the
slice's ports and between its tables. A requester stream sends reads,
full-line writes and partial writes. Memory reads a line when a miss or
ownership request arrives, answers those requests in any order and takes
writebacks in egress order. A fill of a line that no request names lets
the modelled lines be evicted. Data is a write version per line, counted
from the memory copy. A message that no state expects, such as a fill whose
tag names no outstanding entry, is an error.

Its sizes are listed below.

======================== ==========================================
Item                     Size
======================== ==========================================
Sets                     1
Ways                     2
Lines                    2, and lines that no request names
Merge entries            1
Miss-table entries       2
Request buffer           2
Egress queue             2 messages
Requests held by memory  2
Fill slots               3
Write versions           3
======================== ==========================================

The model checks that a line is in one way at most, that a dirty line is
never requested from memory, that a clean line equals memory and that a
line with no work pending holds its last write. A read must return the
version of its line when it was ordered, a partial write must merge into
the latest version, and requests to one line must issue in arrival order.
Every state with work pending must let some message move. The search
reaches each of these cases:

- a partial-write miss whose line a read fill allocates before the
  ownership fill, and the same with the fills in the other order
- a stale read fill after a write, eviction and writeback of its line
- two misses of one line whose fills return out of order
- fills that arrive while the egress holds only miss requests and memory
  takes no more requests

It explores 11,697,668 states in 100 s and finds no error. Ages are left
out, so any valid way that no merge entry holds may be the victim, and an
invalid way is taken first. Timing, tag and data errors, the I/O mask,
credits and other sets are also left out.

7.2 Pipeline model
------------------

The pipeline model holds one set of two ways with its merge entry, miss
table and replay queue, and the issue, compare, decide and dispatch stages.
Each stage holds an operation and a slot token. Tag and age rows are written
in dispatch, and a bank command reaches the bank in the next cycle. Lookups
of a second set in the same bank take the issue slots that the modelled set
leaves empty. Each of them allocates with a dirty victim and may hold for a
tag error, and one is in flight at most. Correctable tag errors appear in
the stored row at any time, and a fill arrives in the cycle in which it
issues.

Its sizes are listed below.

======================== ==========================================
Item                     Size
======================== ==========================================
Sets                     1, and lookups of a second set in its bank
Ways                     2
Lines                    2, and lines that no request names
Ages                     2 bits per way
Start states             8, both ways full and way 0 oldest
Merge entries            1
Miss-table entries       1
Request buffer           2
======================== ==========================================

The model checks that no two bank commands reach the bank in one cycle and
that no bank command reaches a way whose new line an earlier operation's
token has still to write. At decide, the tag row and ages that a lookup
uses must equal those of a sequential model that applies each operation at
its decide. No lookup may issue in a cycle with a tag write, a read miss
must find a free miss entry, and a merged write must not leave ahead of a
join of its entry. Requests to one line must issue in arrival order, and
with the pipeline empty and memory owing nothing, a request must be able
to issue unless all is idle.

It explores 20,529,967 states in about 210 s on a shared machine and finds
no error. The I/O mask, touched bits, hot sets, fill counters and the walk,
uncorrectable tag errors, injection, egress room and data values are left
out, as are two misses of one line and the row rewrite of a first core read.

7.3 Findings
------------

The rules leave the points below open, and the models decide them as shown.
Rule numbers refer to section 3.3.

==================================== ========================================
Point                                Decision
==================================== ========================================
Age memory read in its write cycle   Returns the old row, as the macro does
Write to a line that both the        Joins the replay queue
replay queue and a waiting merge
entry hold
Joins under rule 6                   Do not block their set, as they never
                                     need a second bank cycle
Token that waits out a hold          Takes the first issue slot after it
Merged write dispatched in the       Frees its way for that decision
cycle of a decision
Lookup directly behind a held        Holds as well, even when decide applies
lookup of its set                    the corrected row
Lookup with a correctable error      Rewrites its row, so it holds a slot
==================================== ========================================

Each change below was tried in a model and gives the counterexample shown.
The first two are changes that the rules must take, and the rest confirm a
rule.

================================== ============================================
Change                             Counterexample
================================== ============================================
Compare bypasses only dispatch,    A write miss puts X in way 0. A read of X
as rule 5 says                     hits and writes its ages from dispatch, and
                                   a second read of X issues in that cycle and
                                   reads the old age row. In its compare
                                   cycle the first read is in access, so it
                                   decides with stale ages.
A lookup issues beside the         A write miss of X with a dirty victim is
waiting token, or the token        followed by a lookup of the second set that
moves on during the hold           holds for a tag error, so the write's token
                                   waits. A read of X issued beside the
                                   returning token, or the token moving into
                                   the held compare stage, sends two bank
                                   commands in one cycle.
Rule 6 checks the line alone       A write miss of X reads its dirty victim in
                                   way 0 and X becomes the oldest line. A
                                   write of Y right behind it chooses way 0
                                   and reads it before X is written.
Fills leave rule 6, or joins       A write joins the merge entry of X right
ignore it                          behind X's ownership fill, and the merged
                                   write leaves before the joined bytes.
Reads in compare and decide do     Two reads of X miss back to back with one
not count against the miss table   free entry.
No skid                            A lookup held in compare loses the ages
                                   that it took from the access stage.
No patch in decide                 A lookup misses the row that the operation
                                   ahead writes in dispatch.
A new request passes a replay      A read of X waits in the replay queue for
entry of its own line              a miss entry, and a later write of X
                                   issues ahead of it.
A write joins a waiting merge      A read of X waits behind a partial-write
entry past the replay queue        miss of X, and a later write of X joins the
                                   entry and passes the read.
Fill slots one below miss and      Two reads of X miss and a partial write of
merge entries                      X asks for ownership, and memory answers
                                   all three before any fill issues.
A read-miss fill reserves one      A fill that evicts a dirty line issues with
egress slot                        one slot free.
Fills matched to entries by line   Two misses of X are outstanding across a
                                   write, eviction and writeback of X, and one
                                   read returns the other's data.
Ownership fill always allocates    A read fill allocates X before the
                                   ownership fill, and X lands in two ways.
Allocation does not mark the miss  The ownership fill of X arrives before the
table                              read fill of X, and X is dirty while its
                                   read fill may still allocate.
================================== ============================================

Rule 5 must therefore also take the ages that the operation in access
wrote, because the age memory returns the old row when it is written in
its read cycle. A token that waits out a hold must take the first issue
slot after the hold, and no lookup issues in that slot. Only a token of
another set can carry a bank command while it waits, because rule 6 keeps
every lookup of a set out of the cycle behind a write, fill or partial
write of that set.

Three rules turned out to be stricter than needed. Victim choice with no
skip of the merge-held way never changes a victim, because the merged
write that frees the way is always dispatched before a later lookup of its
set decides, or in the cycle of that decision, and it then frees its way
for that decision. New requests that pass a ready replay head keep per-line
order, because a request never passes an entry of its own line, so the
replay priority serves only fairness. A write needs no mark of its own in
the miss table, because a line that a read missed is only present again
after an allocation, which marks it. Counting joins under rule 6 also
passes.
