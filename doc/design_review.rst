.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

=============
Design review
=============

1 Scope
=======

The plan of the slice was reviewed independently before design work, only
against the requirements and the plan. Concrete cases were worked through
it (ordinary operation, limits, errors and mode changes, and the budgets),
and the faults that could be shown were reported. A second reading of the
plan and the requirements added cases S1 to S6. Each fault below was fixed
in the plan, or the reason for no fix is given, and each is covered by a
named testbench run, model or flow run. The testbench runs are those of
``tb/strand_slice_tb.sv`` (``+test=NAME``), and the models are
``model/strand_messages.m`` and ``model/strand_pipeline.m``.

2 Findings
==========

The findings are listed below with their fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A dirty-victim fill writes its line late, so a read or full-line write of that line issued right behind it reads the victim's data or is overwritten
     - high
     - The tag write takes the issue slot three clocks later and the second bank cycle uses the slot it frees. A lookup waits while a second bank cycle of its set is pending.
     - ``misses`` (dirty-victim fill, then a read and a full-line write of the line), pipeline model
   * - R2
     - A fill for ownership finds its line present and drops the DMA bytes, leaving the entry blocked
     - high
     - The fill for ownership completes its merge entry into the present line and frees the entry.
     - ``merge``, message model
   * - R3
     - Partial-write misses stop every read hit behind them for a memory round trip
     - high
     - Replay queue beside the request queue. Requests to other lines pass it. A write to a line whose entry waits for its fill joins it.
     - ``merge`` (read-hit rate with blocked partial writes), message model
   * - R4
     - First core reads of I/O lines run at half rate
     - medium
     - None. The core-touched bit is in the tag entry by requirement. The rate is stated in the interface.
     - ``workload`` (both rates measured)
   * - R5
     - No victim is left when merge entries hold both I/O ways
     - high
     - At most one merge entry holds a line of a set, and the I/O mask keeps at least 2 ways.
     - ``merge``, ``ioways`` (2-way mask), pipeline model
   * - R6
     - Replaying a corrected tag lookup lets a younger write overtake an older read
     - high
     - No replay. The operation holds in decide one clock, recomputes from the corrected row and writes the correction back.
     - ``ecc`` (tag error, then a write of the same line)
   * - R7
     - A partial write re-encodes an uncorrectable word and launders it
     - high
     - Poison bit per word in the merge entry, stored as an uncorrectable code, counted in ``POISONED``.
     - ``ecc`` (double-bit error, partial write, read back)
   * - R8
     - A ring access during a core reset hangs or returns cleared data as good
     - high
     - Core reset state synchronized into the ring domain. Accesses get an error status at once, and a cut handshake ends with an error.
     - ``core_reset``, ``ring``
   * - R9
     - A stateless read-miss fill reinstalls stale data after a write and eviction
     - high
     - Miss table. A write or allocation marks the entry, and a marked fill allocates nothing.
     - ``misses`` (stale fill), message model
   * - R10
     - The bank outline cannot hold its SRAMs and route
     - high
     - Banks of about 278 by 202 um, two tiers of facing pairs, interface and datapath band on the channel edge.
     - Bank floorplan derivation in the specification, bank global route
   * - R11
     - The top's own region cannot reach 52%
     - medium
     - Utilization counted as the sign-off command counts it, over the top's own region without the channels.
     - Floorplan check script on the first placed database
   * - R12
     - An egress of four entries halves the read-hit rate
     - medium
     - Eight-entry egress, top estimate re-based at the first synthesis.
     - ``workload``, ``backpressure``
   * - S1
     - A second DMA write to a hot set picks as victim the way that the first has just claimed, and reads it before the first writes its line
     - high
     - Rule 6 covers the set, not only the line. No lookup issues while an operation of the set that can need a second bank cycle is in compare or decide.
     - ``misses`` (two DMA writes to one hot set two clocks apart), pipeline model
   * - S2
     - A fill matched to the miss table by address alone can take the mark of another entry and allocate stale data
     - high
     - Each miss request carries its entry number as a tag, which the fill returns.
     - ``misses`` (two misses of one line, fills in either order), message model
   * - S3
     - A decide stall moves an operation's bank access onto the second bank cycle of the operation ahead
     - high
     - The held issue slot travels down the pipeline as a token that carries the second bank cycle, so a stall delays both together.
     - ``ecc`` (tag error behind a dirty-victim fill with a read of its bank behind it), pipeline model
   * - S4
     - A fixed check pattern on a poisoned word decodes as clean or corrected for about 29% of data values
     - high
     - Encode the merged word normally, then invert check bits 0 and 1, which decodes as a double error for any data.
     - ``ecc`` (poisoned words with several random data values)
   * - S5
     - A core reset alone leaves both credit loops inconsistent with the stops on either side
     - high
     - A link signal in each direction at both edges. While a loop is down the sender holds no credits, and when it comes up the receiver grants its free slots.
     - ``core_reset``, ``links``
   * - S6
     - Fills and miss requests deadlock through a full egress
     - high
     - The fill buffer has one slot for each miss-table entry and each merge entry, so every fill that was asked for can be accepted.
     - ``backpressure``, message model

3 Review of the spine floorplan
===============================

The plan's floorplan was changed to put the top's region in a spine
between the bank tiers, after the column floorplan missed setup at SS by
about 150 ps on the long buses (runs top-f3 and top-so3). The changed plan
was reviewed against the requirements, independently of that change, and
the four faults below were found and corrected in the plan. The spine
was then laid out as a trial, judged at global route against the column
floorplan, and not adopted (``runs/top_spine_trial.rst``), so the
specification's floorplan sections still describe the columns and were not
reviewed again. The findings are listed below, and each row's cover is the
trial's run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R13
     - A spine sized from the region's total (25 to 30 um) starts at 58 to 70% with the ingress, egress and bus repeaters, while the west column sits near 15%
     - high
     - The spine is sized from its contents at 52%, about 35 um, and the west column takes the rest, about 48 um.
     - In runs top-sp1 to top-sp8 a spine of 35.1 um started at 43.1% and the west column at 59.4% (51.4% over the region). The spine had room for the repeaters, and global routing closed with at most 134 gcell edges one track over.
   * - R14
     - Pin bands level with a 25 to 30 um spine hold 455 to 546 pins at two tracks a pin, against 675 to 717 west and 562 to 600 east
     - medium
     - A west band of about 40 um centred on the spine, clear of the SRAM stacks, and east pins that do not fit at the spine's end beside the east banks' interface bands.
     - Run top-sp2 placed 719 west pins in a band of 41.4 um in groups of 32 bits on M4 and M6, 564 east pins level with the spine and 38 on M6 beside it. Ordered groups of 64 and more did not fit on one layer.
   * - R15
     - East of the vertical channel the write bus, four read buses and other nets need about 1,700 tracks against 1,730 to 1,920
     - medium
     - The read buses are merged by their valids inside the spine, facing banks first, leaving about 1,200 wires east of the channel.
     - Commit 3c46231 keeps each facing pair's merge as a net, since synthesis had paired bank 0 with bank 1. Runs top-sp2 to top-sp8 placed the 1024 merge gates between their pins.
   * - R16
     - An early west column helps no bus, whose registers stand in the spine, and a write register fed from the west column's tap sits far down the clock route
     - medium
     - Each node drives a spine tap beside its bank taps, the root midway between the nodes, and the intended arrival of each group is stated.
     - In runs top-sp2 to top-sp8 the spine taps came within 50 ps of each other, but the trees below them reached the ingress's gated registers 230 to 550 ps after their tap, and the skew on the tree's estimate was 338 ps. The clock was the main reason the spine lost at global route.

