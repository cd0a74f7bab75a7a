.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

=============
Design review
=============

1 Scope
=======

The plan of the slice was reviewed before design work by reviewers who had
no part in it and worked only from the requirements and the plan. They
worked concrete cases through it (ordinary operation, limits, errors and mode
changes, and the budgets) and reported the faults that they could show. A
second reading of the plan and the requirements added cases S1 to S6. Each
fault below was fixed in the plan, or the reason for no fix is given, and
each is covered by a named testbench run, model or flow run. The testbench
runs are those of ``tb/strand_slice_tb.sv`` (``+test=NAME``), and the models
are ``model/strand_messages.m`` and ``model/strand_pipeline.m``.

2 Findings
==========

The findings are listed below with their fix and cover.

==== ======================================= ======== ================================== ==============================
Id   Failing case                            Severity Fix                                Cover
==== ======================================= ======== ================================== ==============================
R1   A dirty-victim fill writes its line      high     The tag write takes the issue slot  ``misses`` (dirty-victim fill,
     late, so a read or full-line write of            three clocks later and the second   then a read and a full-line
     that line issued right behind it reads           bank cycle uses the slot it frees.  write of the line), pipeline
     the victim's data or is overwritten              A lookup waits while a second bank  model
                                                      cycle of its set is pending.
R2   A fill for ownership finds its line      high     The fill for ownership completes    ``merge``, message model
     present and drops the DMA bytes,                 its merge entry into the present
     leaving the entry blocked                        line and frees the entry.
R3   Partial-write misses stop every read     high     Replay queue beside the request     ``merge`` (read-hit rate with
     hit behind them for a memory round               queue. Requests to other lines      blocked partial writes),
     trip                                             pass it. A write to a line whose    message model
                                                      entry waits for its fill joins it.
R4   First core reads of I/O lines run at     medium   None. The core-touched bit is in    ``workload`` (both rates
     half rate                                        the tag entry by requirement. The   measured)
                                                      rate is stated in the interface.
R5   No victim is left when merge entries     high     At most one merge entry holds a     ``merge``, ``ioways`` (2-way
     hold both I/O ways                               line of a set, and the I/O mask     mask), pipeline model
                                                      keeps at least 2 ways.
R6   Replaying a corrected tag lookup lets    high     No replay. The operation holds in   ``ecc`` (tag error, then a
     a younger write overtake an older                decide one clock, recomputes from   write of the same line)
     read                                             the corrected row and writes the
                                                      correction back.
R7   A partial write re-encodes an            high     Poison bit per word in the merge    ``ecc`` (double-bit error,
     uncorrectable word and launders it               entry, stored as an uncorrectable   partial write, read back)
                                                      code, counted in ``POISONED``.
R8   A ring access during a core reset        high     Core reset state synchronized into  ``core_reset``, ``ring``
     hangs or returns cleared data as good            the ring domain. Accesses get an
                                                      error status at once, and a cut
                                                      handshake ends with an error.
R9   A stateless read-miss fill reinstalls    high     Miss table. A write or allocation   ``misses`` (stale fill),
     stale data after a write and eviction            marks the entry, and a marked fill  message model
                                                      allocates nothing.
R10  The bank outline cannot hold its         high     Banks of about 278 by 202 um, two   Bank floorplan derivation in
     SRAMs and route                                  tiers of facing pairs, interface    the specification, bank
                                                      and datapath band on the channel    global route
                                                      edge.
R11  The top's own region cannot reach 52%    medium   Utilization counted as the sign-off Floorplan check script on the
                                                      command counts it, over the top's   first placed database
                                                      own region without the channels.
R12  An egress of four entries halves the     medium   Eight-entry egress, top estimate    ``workload``, ``backpressure``
     read-hit rate                                    re-based at the first synthesis.
S1   A second DMA write to a hot set picks    high     Rule 6 covers the set, not only     ``misses`` (two DMA writes to
     as victim the way that the first has             the line. No lookup issues while    one hot set two clocks
     just claimed, and reads it before the            an operation of the set that can    apart), pipeline model
     first writes its line                            need a second bank cycle is in
                                                      compare or decide.
S2   A fill matched to the miss table by      high     Each miss request carries its       ``misses`` (two misses of one
     address alone can take the mark of               entry number as a tag, which the    line, fills in either order),
     another entry and allocate stale data            fill returns.                       message model
S3   A decide stall moves an operation's      high     The held issue slot travels down    ``ecc`` (tag error behind a
     bank access onto the second bank cycle           the pipeline as a token that        dirty-victim fill with a read
     of the operation ahead                           carries the second bank cycle, so   of its bank behind it),
                                                      a stall delays both together.       pipeline model
S4   A fixed check pattern on a poisoned      high     Encode the merged word normally,    ``ecc`` (poisoned words with
     word decodes as clean or corrected for           then invert check bits 0 and 1,     several random data values)
     about 29% of data values                         which decodes as a double error
                                                      for any data.
S5   A core reset alone leaves both credit    high     A link signal in each direction at  ``core_reset``, ``links``
     loops inconsistent with the stops on             both edges. While a loop is down
     either side                                      the sender holds no credits, and
                                                      when it comes up the receiver
                                                      grants its free slots.
S6   Fills and miss requests deadlock         high     The fill buffer has one slot for    ``backpressure``, message
     through a full egress                            each miss-table entry and each      model
                                                      merge entry, so every fill that
                                                      was asked for can be accepted.
==== ======================================= ======== ================================== ==============================
