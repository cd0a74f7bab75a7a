.. ============================================================================
.. top_spine_trial.rst : top around a spine, judged at global route
.. ============================================================================

==============================================
Top level: the spine floorplan, a trial
==============================================

The top's setup misses at SS sat on the long buses between the columns and
the banks (runs top-f3 and top-so3), so the top was laid out again around
a spine between the bank tiers. The top's region became a west column of
47.952 um with the SRAMs and the tag pipeline, and a spine of 35.1 um
(130 rows) between the tiers, from the west column to the east edge, with
the ingress and dispatch under the west banks, the egress at the east end,
the read merge between the pins of facing banks and every bus repeater.
The die was 610.74 x 423.9 um (258,893 um2, ratio 1.44), and the start
utilization 51.4% of the top's region (40,085 um2), 43.1% in the spine and
59.4% in the west column. The scripts are those of commit 11863f9 (runs
top-sp1 to top-sp9). The trial was judged on the global routes against
run top-s3a of the column floorplan, and it did not beat it, so the flow
went back to the columns (commit 9be3f29). All figures are at SS.

1 Runs
======

The runs are listed below. Setup and hold are on the global routes with
the clock propagated, and the ideal figure is the same database timed with
ideal clocks, which leaves the clock tree out.

========= ===================================================== ======== ======== ======== ========
Run       Change                                                Setup    Ideal    Hold FF  Taps
========= ===================================================== ======== ======== ======== ========
top-s3a   column floorplan, for comparison                      -244.5   -259.0   -37.7    (1)
top-sp1   spine, fences for ingress with dispatch and egress    (3)
top-sp2   cells out of the vertical channel, east end leg       -344.1            -215.9   86.4
top-sp2   H-tree nets kept to M6 and M7 by the router           -284.8            -97.4    47.1
top-sp3   trunk halves with repeaters, region taps with the     -311.7   -281.0   -89.1    44.7
          clock gates, skew bound 50 ps
top-sp4   dispatch registers left free                          -1309.6           -110.2   21.2
top-sp5   dispatch in a fence of its own at the spine's west    -856.0   -833.3   -85.7    49.4
          end
top-sp6   dispatch with the ingress again, setup repair on the  -455.2   -544.6   -97.8    57.6
          global routes
top-sp7   tag pipeline fenced into the west column, setup       -1274.0           -483.3   53.6
          only after the tree, channel blockage kept
top-sp8   west fence taken away, tree nets on M5 to M7          -558.3            -262.7   56.5
top-sp9   gate taps again, the west column's leg from the       -282.9            -13.6    44.8
          root, delay cells ahead of the early taps (2)
top-s4a   column floorplan on the same RTL, bank abstract and   -193.0            -20.1    2.5
          H-tree routing, for comparison
========= ===================================================== ======== ======== ======== ========

(1) The column floorplan's bank taps were reported on the routed layout only,
25.4 ps apart in run top-f3. Its ideal figure is read on the global routes
of the database that run top-f3 was routed from.
(2) The scripts of run top-sp9 are those of commit b34e5be. The delay cells
are counted from each tap's mean register arrival on the tree's estimate
(21 cells, taps aligned to 522.7 ps).
(3) Placement read -687.1 ps on cells that global placement had left in the
vertical channel, 150 um from the spine, and the tree stopped on bank taps
22.9 ps apart, since the west node alone drove the west column's leg.

2 What the spine did
====================

The buses closed. With ideal clocks on the global routes of run top-sp3,
the latest write-bus bit reached its bank pin 625 ps after the clock, within
the top's 667 ps, against 904 ps in the column floorplan, and the read
buses reached the egress with the ends of ``u_egress.out_data`` at -47.6 ps
(-202.6 ps in the columns). The read merge of facing banks (after the RTL
kept each pair's result as a net, commit 3c46231) moved its 1024 gates to
the pins of their banks. Global routing closed with at most 134 gcell edges
one track over, all with free tracks beside them.

Two things failed:

* The clock. The H-tree's nodes and taps stand in the spine, where the
  buses fill M6, and the global router took the trunk down to M2 and M4
  (78 and 81 um of the west half), so the west taps came 35 to 47 ps after
  the east ones. Below the taps, the ingress's 12,492 registers behind 60
  clock gates spread over 275 um of spine, and the trees reached them 230 to
  550 ps after their tap, against 130 ps for free registers under the same
  tap. The tree builder did not balance the gated branches against the free
  ones. The west column's registers span its 424 um height and were fed
  through a leg of 150 um, and came 760 to 930 ps after the clock. The skew
  on the tree's own estimate was 338 ps (run top-sp8), which a repair of
  the standing tree brought only to 335 ps. Most setup misses with the
  clock propagated were skew. In run top-sp2 the worst path launched at
  679.5 ps and captured at 387.4 ps.
* The tag pipeline's paths into the dispatch registers. The dispatch
  registers drive the banks and sit in the spine, and the merge and
  check-bit logic in front of them comes from the tag pipeline, which the
  west column holds in a strip 14.7 um wide beside the SRAMs. These paths
  (``p_code``, ``p_wr_data``, ``p_wr_be``) missed by up to 281 ps with ideal
  clocks (run top-sp3). Moving the dispatch moved the miss. Left free, the
  registers went west and the write bus missed by 1030 ps at placement
  (run top-sp4). In a fence of their own at the spine's west end, the write
  bus reached the east banks 1151 ps after the clock (run top-sp5).

The best spine run, top-sp9, with gate taps a level ahead and delay cells
in front of the early taps, brought the register groups within 573 to 729
ps and hold near met, but read -282.9 ps, against -193.0 ps of the column
floorplan laid out on the same RTL, bank abstract and H-tree routing (run
top-s4a), and the spine's ideal figure of -281.0 ps (run top-sp3) stood
against -259.0 ps, so the column floorplan was kept. The next design
considered, feed-through repeaters inside the bank for the other column's
buses, was counted later and not built, since its nets do not fit the
bank's interface band (``runs/top_bus_trials.rst``, section 5).

3 What would be needed
======================

The spine's clock needs taps spread along the spine (a fishbone of taps
about 70 um apart, each with a shallow tree) and gate taps a level ahead of
the register taps, with the tap arrivals measured and aligned, and the west
column fed from the root on its own leg. The dispatch and the tag
pipeline's merge and check-bit logic need one place, near the west end of
the spine, which a west column this narrow cannot give without taking the
spine's west end as well.

4 Not checked
=============

None of the spine runs was routed in detail, and no sign-off check ran on
them. The figures are the flow's own on global-route parasitics. The
utilization figures are those of the floorplan check as changed for the
spine (commit 479df68), which the flow's return to the columns took back.
