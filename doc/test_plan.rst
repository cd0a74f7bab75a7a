.. ============================================================================
.. test_plan.rst : testbench runs, their checks and the mutant answers
.. ============================================================================

=====================
STRAND-LLC test plan
=====================

1 Testbench
===========

The self-checking testbench ``strand_slice_tb`` (``tb/strand_slice_tb.sv``
and ``tb/strand_tb_pkg.sv``) drives the slice only at its ports. It plays
the upstream stop, the memory behind the east edge, the downstream stop and
the register ring, and checks every output against the reference model
(``model/strand_model.sv``). The model keeps a history of versions for each
line, the ages, lines and fill counter of the sets that a run tracks, and
the value of every register. A run is chosen with ``+test=NAME`` and runs
at the clock periods of the specification, 0.889 ns for ``clk`` and 5 ns
for ``ring_clk``. Every run starts with both resets asserted, releases the
ring reset first and checks the credit ramp of the first link-up. A
watchdog ends a run that exceeds its cycle limit.

The bench is the self-checking top-level testbench that the STRAND-LLC
requirements ask for (Verification and sign-off), and its ``workload`` run
measures the stated throughput and gives the activity for power. The bank
is signed off with the same bench, which places it in the slice, so every
run below also counts for the bank.

In this document, Req. stands for the STRAND-LLC requirements, Spec. for
the STRAND-LLC slice specification and Intf. for the STRAND-LLC slice
interface, each followed by its section.

1.1 Checks in every run
-----------------------

The checks below apply in every run, in every cycle in which the slice can
be judged.

============================ ============================================ ===================
Item                         Check                                        Covers
============================ ============================================ ===================
Read data                    Data equal to the line's version when the    Intf. 3.2, 4.1,
                             read arrived, ``filled`` equal to whether a  4.2
                             miss request was sent, a known ID, unused
                             header bits 0
Miss request                 Line of a waiting read, tag of a free        Intf. 3.2
                             miss-table entry, requester ID in the data
Read for ownership           Tag ``1 0 bank entry``, entry not waiting,   Intf. 3.2
                             no data
Writeback                    Data and ``err`` equal to the model's dirty  Intf. 3.2, 4.4
                             line, unused bits 0
Ingress credits              None while the loop is down, never more      Intf. 3.3
                             than the free slots
Egress                       A message only while the loop is up and      Intf. 3.3
                             with a credit
Core reset at the ports      Links low from the third cycle of the        Intf. 7
                             reset, ``in_crd_link`` not before the walk,
                             ``out_link`` back within 8 cycles
Ring reset at the ports      ``in_crd_link`` and ``out_link`` stay high,  Intf. 7
                             ``ring_out_valid`` low
Ring packets                 Every header has its data flit, and no       Intf. 6
                             packet arrives that was not asked for
End of run                   Error counters equal the model's, and every  Intf. 5
                             read has returned
============================ ============================================ ===================

2 Runs
======

The twelve runs are listed below in the order of the design description.

================ ========================================= ========================================= ======================
Run              Drives                                    Checks                                    Covers
================ ========================================= ========================================= ======================
``workload``     256 full-line DMA writes to consecutive   DMA writes at 500 lines per kclk or more, Req. Function, Targets;
                 lines, first core reads of them, an idle  read-hit latency of 8 clocks or less,     Intf. 4.1
                 read hit, back-to-back read hits, lines   read hits at 1000 lines per kclk, no
                 in every way of 16 sets with every data   writeback while free ways fill, misses,
                 bit stored as 0 and 1, 4000 cycles of     writebacks and ownership requests in the
                 mixed traffic over 42 lines in each of 16 mixed traffic (at least 100, 50 and 20)
                 sets
``merge``        Partial-write misses to one bank with     1 to 4 merge entries per bank within the  Req. Function;
                 memory silent, read hits past them, slow  fill slots, read hits at full rate past   Intf. 4.1, 4.2, 4.3;
                 fills, a set held by another line, joins, waiting writes, per-line order, joins     Spec. 3.3, 7.3
                 all or no bytes enabled, back-to-back     release their slots, one read for
                 partial-write hits, writes one cycle      ownership per miss, a read hit 8 clocks
                 before to three after an ownership fill,  after it was presented behind a join,
                 reads behind a partial-write miss, read   the merged line written back with its
                 hits 1 to 3 cycles behind a write or      merged data when its merged write is
                 partial write joining a waiting entry,    dispatched in the victim choice's cycle,
                 allocations 1 to 4 cycles behind a        the other lines still present
                 partial-write hit of a core and of an
                 unread I/O line, DMA writes 1 to 4
                 cycles behind an ownership fill
``misses``       Read misses into a dirty set, a           Writebacks, miss-table entries, no miss   Intf. 4.2, 4.3;
                 dirty-victim fill followed by a read or   request while the table is full, each     Spec. 3.3
                 write of its line, a stale fill after a   freed entry taken by the waiting read,
                 write and eviction, two misses of one     data of every read
                 line, a full miss table with fills out of
                 order, two DMA writes to a hot set 1 to 4
                 clocks apart
``ioways``       Nine epochs of DMA writes and core misses Victims of the tracked sets, demotion of  Req. Function;
                 with thresholds of 4 and 8, a DMA write   the hit line, ``IO_UNREAD``,              Intf. 4.3, 5
                 hit on an unread I/O line                 ``CORE_MISSES``, ``IO_WAYS`` and the
                                                           epoch end in every epoch, the mask from 2
                                                           to 8 ways
``walk``         Two sets heated, DMA writes into a hot    Victims, hot insertion, ``WALKS``, read   Req. Function;
                 set, the 64th allocation under read hits, hits at full rate during the walk,        Intf. 4.3;
                 hits 0 to 4 clocks before an allocation   issue offsets                             Spec. 3.3
                 of their set
``ring``         Reset values, requests with hops left,    Forwarding two cycles later with one hop  Intf. 5, 6
                 responses, every register written and     less, responses unchanged, register
                 read, absent registers, requests with no  values, status 2, no effect of a cut
                 data flit, a packet that passes a due     request, order of a passing packet and
                 response, a counter clear                 the response
``core_reset``   Core resets in mid-traffic and in read    Section 3                                 Req. Deliverable;
                 streams, ring accesses around them,                                                 Intf. 6, 7; Spec. 3.4
                 resets at four phases of ``clk``
``ring_reset``   Two ring resets under core traffic, each  Section 3                                 Req. Deliverable;
                 cutting a register access, resets at four                                           Intf. 6, 7
                 phases of ``ring_clk`` under packets
``ecc``          Correctable and uncorrectable data and    Counters, read-hit latency of 9 clocks    Intf. 4.4, 5;
                 tag errors, every check bit of every word with a tag correction, issue offsets,     Spec. 3.3, 3.6
                 in every bank, tag errors beside fills    data and ``err``, poison counts
                 and held lookups, poisoning partial
                 writes, overwrites of poisoned words, a
                 lost word written back
``backpressure`` Downstream credits withheld for 400       No request credit late in a stall, read   Intf. 3.3, 4.1;
                 cycles, twelve fills queued while the     data in arrival order, every fill taken,  Spec. 3.5
                 egress is full, mixed traffic with long   no deadlock
                 stalls, a memory that takes nothing until
                 its fills are delivered
``random``       4500 cycles of random reads, writes and   Every message against the model, then a   Intf. 3.1, 4
                 partial writes over six sets, noise in    read of every line
                 ignored header bits, offsets and enables,
                 random downstream credits, memory delays
                 of 1 to 60 clocks (seed 7)
``links``        Other opcodes, the upstream link down     Messages dropped while a loop is down,    Intf. 3.1, 3.3
                 with reads waiting and with fills on      credits of other opcodes returned, read
                 their way, the downstream link down three order, 31 egress credits at most, full
                 times, a downstream with 40 slots         rate afterwards
================ ========================================= ========================================= ======================

3 Reset cases
=============

The reset cases of the ``core_reset`` and ``ring_reset`` runs are listed
below. Each reset is applied alone, while the other domain runs.

======================================== ======================================================= ================
Case                                     Check                                                   Run
======================================== ======================================================= ================
Core reset in mid-traffic, with          Links low, ring reads of core registers answered with   ``core_reset``
requests, reads and fills outstanding    status 1, ``SCRATCH`` kept and written, a packet with
and a ring write in flight               hops left forwarded, the cut write ended with status 0
                                         or 1, all lines absent afterwards, registers 1 to 14 at
                                         their reset values
Core reset during read hits to each      ``DATA_FIXED`` and ``DATA_LOST`` 0 afterwards, the      ``core_reset``
sub-bank of bank 0, with no egress       first request after it misses
credit
Core reset while read data leaves every  No message once ``out_link`` has fallen, the line       ``core_reset``
cycle                                    misses afterwards (below)
Messages in the first two cycles after   Dropped, with no read data and no effect on the lines   ``core_reset``
the core reset ends, and during the walk
Core register read in the first ring     Status 1, or status 0 with the reset value              ``core_reset``
cycle after the core reset ends
First request after each core reset      Sent in the first cycle with a credit, served, and a    ``core_reset``
                                         miss
Core reset while a register access       Status 0 or 1, the register back at its reset value     ``core_reset``
waits, at four offsets
Ring reset in mid-traffic, twice, each   ``ring_out_valid`` low, packets sent during the reset   ``ring_reset``
cutting a register read or write         lost, links up and core traffic complete and correct,
                                         ``SCRATCH`` cleared, core registers kept, the cut
                                         write either done or not
First packet in the first ring cycle     ``SCRATCH`` 0 and ``IO_GROW`` kept                      ``ring_reset``
after the ring reset ends
Core reset falling 0.1, 0.4, 0.6 and     ``in_crd_link``, ``in_crd_req`` and ``in_crd_fill`` low ``core_reset``
0.9 of a period after a ``clk`` edge,    from the second edge that samples the reset and
under traffic and in the credit ramp of  ``out_link`` from the third, seen at seven points of
an ingress link-up                       each cycle, with link and credits high before
Ring reset falling at the same phases of ``ring_out_valid`` low from the second edge that        ``ring_reset``
a ``ring_clk`` period while a packet     samples the reset, seen at seven points of each cycle,
stream passes the node                   and high before
======================================== ======================================================= ================

4 Mutants
=========

4.1 Mutants caught by added tests
---------------------------------

Two survivors of the mutant draws have a test that catches them, as below.
Both were confirmed by a mutants run of the sign-off command at their
level. The mutant numbers are those of the command's draw.

======= ======= ============================================= ===================================
Level   Mutant  Change                                        Test
======= ======= ============================================= ===================================
Top     105     The merge table records the held way in every ``merge``, allocation right behind a
                cycle without a resolving partial write, and  partial-write hit (the victim skips
                never in one with it                          the wrong way, or the run hangs)
Bank    102     ``read_select`` of word 0, sub-bank 1 is not  ``core_reset``, core reset during
                cleared by the reset                          read hits to sub-bank 1 (the first
                                                              cycle after the reset counts a data
                                                              error)
======= ======= ============================================= ===================================

The mutants runs before and after these tests gave the results below. The
last column is the top's run on the RTL with the repairs of victim choice,
joins and the reset of the ingress and ring node, in which the top mutant
above is drawn as 106 and survives (section 4.2). The bank's RTL did not
change, and its run was not repeated.

======= ================= =============== =============== ===============
Level   Draw              Before          After           Repaired RTL
======= ================= =============== =============== ===============
Top     All modules       29 of 30        29 of 30        29 of 30
Top     Control logic     17 of 20        18 of 20        17 of 20
Bank    All modules       27 of 30        27 of 30
Bank    Control logic     17 of 20        18 of 20
======= ================= =============== =============== ===============

4.2 Mutants shown equivalent
----------------------------

The survivors below change no port of the slice under any input sequence.
On the repaired RTL the draw numbers top 102 and 107 as 103 and 109.

Top 106 (the merge table records the held way in every cycle without a
resolving partial write, and never in one with it). The recorded way only
feeds the held mask of victim choice, and that mask is never set when a
lookup of the held set decides. Rule 6 of the specification and the slot of
the tag write keep every later lookup of the set from deciding before the
cycle in which the merged write is dispatched, and a merged write
dispatched in the cycle of a decision frees its way (specification 7.3).
A tag-error hold or a token that waits out a hold delays the lookup and
the token alike. This is an argument from the rules and the RTL, not a
formal proof.

Top 102 (``is_partial`` stuck at 1 in ``carries_data``). The signal is only
the enable of the clock gate of the write-bus register, so the mutant loads
the register for every operation that fires. The bank reads ``wr_data``
and ``wr_be`` only for a write, a merge read, a merge store, a merge write
and a forward. Each of these loads the bus in the cycle in which it fires,
through its own ``carries_data``, except the merged write of a
partial-write hit. That write follows the merge read of its entry, which
sets every byte enable, so every byte that it writes comes from the entry.

Top 107 (reset of ``u_bank_0.read_select`` word 4, sub-bank 3, stuck off)
and bank 8, 22, 96 and 108 (the reset of ``read_select`` words 1, 5, 7
and 4 stuck off, set instead of cleared, or cleared in another word). Each
leaves a select of a word other than 0 set through the reset. Once the
reset has ended, ``read_select`` is loaded from the idle command in the
first cycle, so the stale select reaches only ``rd_fixed`` and ``rd_err``
of that one cycle. ``rd_check`` comes from word 0 and ``rd_valid`` from
the command, and both are 0 then. The top level uses ``rd_fixed`` and
``rd_err`` only under ``rd_check`` (counters) or ``rd_valid`` (the ``err``
bit), and the merge entries fill only on a merge read, so nothing reaches a
port of the slice.

4.3 Mutants reached only outside the interface
----------------------------------------------

The two survivors below change a port only for check-bit patterns whose
outcome the interface leaves undefined, so no test can judge them against
the specification.

Top 19 (``stored[31]`` of way 4 stuck at 0 in the hit compare). Every entry
written holds state 0, 1 or 3, and states 1 and 3 both have bit 30 set, so
the compare is unchanged unless a stored entry holds state 2. Injection
flips check bits only. One flipped bit is corrected and two make the entry
invalid, so neither changes a stored data bit. An ``INJECT`` mask of three
or more bits can be decoded as a single error in bit 30 and write back
state 2 with good check bits, and only then do the two designs differ.

Bank 18 (bit 3 of the syndrome inverted in the correction of data bit 0 of
word 1). The correction differs only for an odd number of flipped bits
with syndrome 3 or 11. A one-bit injection gives a syndrome that is a
power of two and a poisoned word gives syndrome 3 with even parity, so
neither reaches it. A mask of three or more bits does, and so does a
one-bit data injection on the merged write of a word that the same write
poisons, because the poison and the injection then flip three check bits.

5 Open points
=============

The interface leaves the outcome of an ``INJECT`` mask of three or more
bits undefined, and that of a data injection on a merged write that poisons
a word. In the second case
a later read finds a single error, so the poisoned word is returned as
corrected, for some masks with a data bit changed, although a poisoned word
must never be returned as good.
