.. ============================================================================
.. top_place_return_stage.rst : top placement after the return-stage changes
.. ============================================================================

=================================================
Top placement after the return-stage changes
=================================================

1 Cause
=======

The placements up to top-pH missed by 0.5 to 1.3 ns on paths that crossed
the die within one cycle and often came back. The egress room counter sat in
the egress, in the east column, and was read and written by the issue stage
in the west column in the same cycle. The return stage selected the read bus
by a bank number registered in the west, and the message header reached the
egress from a register in the west in the cycle in which it was pushed.

2 Fix
=====

Three RTL changes went in (commits a721e0b and 5f07ff4). The room counter
moved beside the issue stage and learns of departures from a register in the
egress, so the egress holds eight messages behind its output register. The
read buses are merged by their valids. The header is registered inside the
egress, which is fenced into the east column, a cycle ahead of its push. The
bench passes with read hits at 1000 per kclk.

3 Result
========

The figures below are from a separate timing session on the placed
database (the layout tool, placement parasitics, the flow's SDC at SS),
with the repair's own figure beside it.

======= ========================================= ========= ========== =========
Run     Change                                    WNS (ps)  TNS (ns)   Repair's
                                                                       WNS (ps)
======= ========================================= ========= ========== =========
top-pH  before the changes                        -520.6    -802.6     n/a
top-p10 the three changes                         -490.2    -452.2     -200.7
top-p11 top-p10 with wires cut at 120 um first    -970.8    -1140.1    -333.6
======= ========================================= ========= ========== =========

In top-p10, 176 of the failing ends are in the egress, 10 at the write
buses of the east banks and 7 at output ports. The worst path is the header
bus itself, which is now a plain register-to-register wire::

    u_tag_pipe.u_return.stage_hdr[1][12]  QN   71.2
    rebuffer3180 BUFx2_ASAP7_75t_SL            249.9   (37 fF)
    rebuffer3179 BUFx2_ASAP7_75t_SL            679.6
    u_egress.return_hdr_q[12]  D             1311.4   slack -490.2

The setup repair left small buffers driving the long wires of this bus.
Cutting every wire at 120 um before the repair (top-p11) made the output
ports far worse, and was taken back.

4 Open
======

The repair's own slack and that of a fresh timing session differ by about
290 ps on the same database, and the cause was not found. The top still
misses the target of -45 ps at placement. The next steps are the buffering
of the header bus and of the write buses to the east banks on the upper
layers that the plan gives them (M6 and M7), and the placement of the output
registers against their pins in the east column.
