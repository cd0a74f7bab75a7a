.. ============================================================================
.. top_place_legalization.rst : top placement, legalization and buffering
.. ============================================================================

=============================================
Top placement: legalization and port buffers
=============================================

1 Cause
=======

The top placed at -490 ps (run top-p10) while its own setup repair reported
-201 ps. The same session, timed before and after the detailed placer on
the repaired database of top-p14, gave::

    after repair: -129.5 ps
    after dpl:    -523.5 ps      average displacement 8.3 um, max 208.3 um

The repair's buffers in the horizontal channel were moved up to 180 um
west, into the west column. The channels carried soft placement blockages
that keep global placement out of them, and the detailed placer treated
them as hard. Two more causes showed on the way. Buffers of the east ports
and of the egress's own nets were not members of the egress fence and were
pushed out of the east column. The last flop of each scan chain drove its
scan_out port on the east edge directly, so the repair buffered functional
nets of the west column through the east column and back.

2 Fix
=====

The soft blockages are removed before the repair at placement, the east
port buffers and the repair's buffers inside the east column join the
fence, and a buffer beside each chain's last flop drives the scan_out port.
The placement stages leave hold to the tree. In the egress, the push data
is the merged read bus ORed with the masked identifier, so a bank's valid
no longer selects all 512 bits at the queue (commit e7ba609).

A pre-tree latency of -230 ps on the bank clock pins was tried in top-p14
and taken back. The timer already takes the bank's insertion from the
clock tree path of its timing view, so it was counted twice.

3 Result
========

The runs are compared below with the figures of the flow's own report
after detailed placement (placement parasitics, SS, 5% derates, 27 ps setup
uncertainty).

======= ============================================ ========= ==========
Run     Change                                       WNS (ps)  TNS (ns)
======= ============================================ ========= ==========
top-p10 before                                       -490.2    -452.2
top-p15 blockages removed, fence and scan_out fixes  -157.3    -44.0
top-p16 latency taken back, hold left to the tree    -91.1     -1.1
======= ============================================ ========= ==========

In top-p16, 49 ends miss. The worst is the feed-through from
``out_crd_link`` to ``out_valid`` (-91.1 ps), which the interface defines
as the AND of a registered valid and the receiver's link, and which has
106 ps between the two port budgets. The next are the return header bus
to the egress (-71 ps), the bank status bits to the register file (-64 ps)
and the tag row's hit compare in the west column.

4 Open
======

The target of -45 ps at placement is not met. The paths left are short
in number and are repaired again after the tree and at global routing.
