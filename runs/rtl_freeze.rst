.. ============================================================================
.. rtl_freeze.rst : RTL freeze of the slice
.. ============================================================================

==========
RTL freeze
==========

The RTL was frozen at commit ae6d1e0. Two changes followed it, each with
its reason named in its commit, and the RTL now stands at commit a0c107f,
the last commit that changed ``rtl/``. An RTL change needs a reason from a
report, a review or a failing test, named in its commit.

1 Runs that decided it
======================

The RTL's last changes were called for by the layout and sign-off runs:

* In commit e7ba609 the egress's push data no longer selects all 512 bits
  by a bank's valid. It followed the placement record of runs top-p10 to
  top-p17 (``top_place_legalization.rst``).
* In commit 0dbcd9c the RTL's assertions wait for a first reset. It
  followed gate simulation from a random start (bank sign-off,
  ``bank_route_signoff.rst``).
* In commit ae6d1e0 the merge table's writes check their slot. It followed
  the sign-off RTL check of run top-so1, which found eight registers
  differing.

The runs after it call for none:

* Run top-so3, a whole sign-off run of the top laid out from commit
  ae6d1e0's RTL, finds no register of the RTL check differing. Its one
  failed item was the pending row of the eight merge-table registers,
  under which nothing failed any more, and that row is removed. The run
  passes equivalence, structure, crossings, the bench, coverage and
  mutants (``runs/signoff.csv``). The RTL check is no full proof, because
  725 of 69069 compare points rest on 20,000 random cycles.
* Its misses (setup and hold on the long buses between the columns and
  the banks, the clock's insertion and skew, slew, and the static drop at
  the age SRAMs) lie in the layout (``top_grid_clock_eco.rst``). The return
  stage, from a bank's read register to the egress register, is one cycle
  in the specification's pipeline and fixes the read hit latency at 8
  clocks, so a register in the channel would break a target. The layout is
  to close it.

2 Checks at the freeze
======================

The bench passes at both levels with coverage of 100% of lines and 99.8% of
branches at the top and 100% of both in the bank, and the mutants check
passes at both levels (make test, CI).

3 Changes after the freeze
==========================

The changes after commit ae6d1e0 are listed below.

======== ============================================= ==========================================
Commit   Change                                        Reason
======== ============================================= ==========================================
3c46231  The read buses of facing banks (0 over 2, 1   The design review's finding on the
         over 3) are merged first and each pair's      spine's track count (R15), and the
         result is kept as a net. The function is      synthesized netlist, which had paired
         unchanged                                     bank 0 with bank 1 and 2 with 3
a0c107f  The egress's send falls with its link         The testbench's ``core_reset`` run, in
                                                       which a core reset while read data
                                                       leaves every cycle found a message
                                                       presented in the cycle after
                                                       ``out_link`` fell
======== ============================================= ==========================================

The bank's whole sign-off run on commit a0c107f (run bank-so9) gave
SIGNOFF PASS with 28 checks passed, and the top's levels check passes on
it. The bench passes at both levels on that commit.

