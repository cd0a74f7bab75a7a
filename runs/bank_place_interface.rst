.. ============================================================================
.. bank_place_interface.rst : bank placement on the committed RTL
.. ============================================================================

===================================
Bank placement on the committed RTL
===================================

1 Result
========

Runs bank-p4 to bank-p6 placed the bank RTL whose sub-bank selects are
copied per column and whose merge selects are decoded per word into
registers. Run bank-p5 also had edits of the SEC-DED encoder and the package
that were not yet committed. All three meet the placement target of
WNS >= -45 ps at SS with scan flops, clock gates, 5% derates and 27 ps of
uncertainty, with ideal clocks. Run bank-p6, from a clean clone of commit
a040865, is the current database, ``build/strand_bank/3_place.def``.

The runs are compared below.

========= ======================= ======== ======== ====== ===== ====== ======
Run       Change                  WNS      TNS      Hold   Cells Area   Util.
                                  (ps)     (ps)     (ps)         (um2)  (%)
========= ======================= ======== ======== ====== ===== ====== ======
bank-p4   committed RTL           -34.5    -178.1   1.1    17499 2444.3 52.13
bank-p5   scan_en port buffer     -22.8    -172.3   2.8    17115 2418.3 52.08
bank-p6   clean clone, a040865    0.0      0.0      -0.1   17416 2438.0 52.12
========= ======================= ======== ======== ====== ===== ====== ======

The worst setup slack of bank-p6 is +0.6 ps, again on a path from
``cmd_valid`` to ``access_merge_select``.

2 Interface paths
=================

In bank-p4 the ten worst paths started at ports, which the budgets of
``doc/spec.rst`` section 4 assume go straight into the input register. The
merge selects are decoded from ``cmd_valid``, ``cmd_op`` and ``cmd_entry``
before their registers, and the copies of each word sit under their own
column, up to 140 um from the command pins:

::

  Startpoint: cmd_valid (input port clocked by clk)
  Endpoint: access_merge_select[0][0]$_SDFF_PP0_
    667.0  667.0 ^ input external delay
     35.3  756.2 ^ _27820_/Y (AND3x2_ASAP7_75t_SL)
     35.0  791.2 ^ remap6332/Y (AND3x2_ASAP7_75t_SL)
                             -34.5   slack (VIOLATED)

Paths of the same kind end at all 16 ``access_merge_select`` registers,
from ``cmd_valid`` and ``cmd_entry[0]``. The fix belongs in the RTL, which
can register the raw command bits and decode after the register, or keep
one decoded copy next to the command pins. Until then these inputs use more
than the bank's 222 ps share.

The input register's clock gate takes ``cmd_valid`` as its enable. The
setup repair at placement times gate enables against the clock tree to come,
and in every placement run it left this one about 80 ps short (-79.7 ps in
bank-p5), which the report with ideal clocks does not show. The excerpt is
in ``tools/logs/strand_bank.log``. After clock tree synthesis this path will
fail by about that much. Its fix is also in the RTL, for example a gate
enable that does not come straight from a port.

3 Worst path of bank-p5
=======================

In bank-p5 the worst path is internal, from a merge entry's byte enable
through the merge multiplexer and the SEC-DED encoder to a check SRAM in the
upper half of pair 2. The same -22.8 ps came out of a second run from the
same inputs.

::

  Startpoint: g_entry[0].u_entry.be[46]$_DFF_P_
  Endpoint: g_subbank[2].u_subbank.u_check_ram.u_macro
     80.6  460.6 ^ _20652_/SN (FAx1_ASAP7_75t_L)
     85.1  803.7 ^ rebuffer5334/Y (INVx3_ASAP7_75t_L)
                             -22.8   slack (VIOLATED)

4 Fix in the flow
=================

Between bank-p4 and bank-p5 the scan enable got a port buffer. The repair
leaves a net under case analysis with all its loads, so the flow lifts the
case on ``scan_en`` for one repair after stitching, which builds its tree of
2858 scan enables behind the new buffer.

5 Not checked
=============

Hold is judged with ideal clocks only. The equivalence of the placed netlist
with the RTL was proved for bank-p5 and bank-p6 (runs bank-q1 and bank-q2,
``scan_en`` held at 0). The early sign-off check passed (runs bank-x1 and
bank-x2) only with ``[[timing.port]]`` entries for the bank added to a
scratch copy of ``signoff/strand_bank.toml``. Without them it fails on the
port delays, drivers and loads (run bank-x0). The shift-mode paths are
constrained but were not repaired, since the flow holds ``scan_en`` at 0.
