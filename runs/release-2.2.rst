Release 2.2: make signoff from a clean checkout
===============================================

Release 2.2 times ``scan_en`` in shift at every level (:doc:`scan-enable-timing`)
and takes in the port unit's routed slew closure of commit b8a38c9. We cloned
commit db954ac into an empty folder with an empty build folder on 23 December
2026 and started ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at
22:55:54 UTC. A first start at 22:24 (92a791b) was stopped at 22:50: the
bank's electrical check failed on ``scan_en``, which now switches in shift
and had no port buffer, and db954ac mends that. The run built every level
from synthesis to GDS, then B0 by its ECO scripts, judged A0 and B0 of every
level one at a time with the whole sign-off run, and ran ``make checks`` and
``make checks-b0``. Each level's figures were copied here as its run ended.

What changed since release 2.1 (commit 5dd5812):

* The port unit has a routed slew closure like the bank's and the top's
  (b8a38c9): every net over 310 ps at SS gets a strong buffer after its
  driver, and only the changed nets are routed again.
* Shift holds no port constant, so ``scan_en`` is timed to its 5,759 (bank),
  8,318 (port unit) and 43,810 (flat) endpoints; the top's crossing bounds
  start at the registers; the partition views carry ``scan_en``'s arcs; a
  layout stage after routing repairs shift hold on the routed database; and
  the placement stage gives ``scan_en`` its port buffer at every level
  (:doc:`scan-enable-timing`).
* Flat timing fails where func times ``scan_en`` or shift leaves one of its
  endpoints untimed (``make flat-timing-scan-cases`` shows both failing).
* Documents: the interface and the specification were corrected on the
  credit-to-header delay, the ring node after a ring reset, the throughput
  target with random lines and eight smaller points. The RTL, ``tb/`` and
  ``eco/`` did not change.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Power
     - Run ended (UTC)
   * - ``lst_bank``
     - SIGNOFF PASS, 28 passed
     - +75.6 ps, +9.5 ps
     - 75.24 mW
     - 23:15
   * - ``lst_port``
     - SIGNOFF PASS, 28 passed
     - +95.3 ps, +12.5 ps
     - 53.34 mW
     - 23:33
   * - ``lst_top``
     - SIGNOFF OPEN, 28 passed, ir open
     - +15.5 ps, +5.0 ps
     - 371.00 mW (block)
     - 00:12
   * - ``lst_bank_b0``
     - SIGNOFF PASS, 29 passed
     - +75.6 ps, +10.3 ps
     - 75.24 mW
     - 00:28
   * - ``lst_port_b0``
     - SIGNOFF FAIL, 28 passed, frozen failed
     - +95.3 ps, +12.5 ps
     - 53.34 mW
     - 00:44
   * - ``lst_top_b0``
     - SIGNOFF FAIL, 27 passed, levels failed, ir and electrical open
     - +15.4 ps, +4.4 ps
     - 371.03 mW (block)
     - 01:21

The last line of each run::

   SIGNOFF PASS lst_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lst_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lst_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lst_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lst_port_b0 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lst_top_b0 (not signed off): 27 passed; failed: levels; open: ir, electrical; not applicable: antenna, rebuilt, faults, record

``scan_en`` at sign-off
-----------------------

In sign-off's shift mode at SS the worst setup paths of both partitions now
start at ``scan_en``: the bank's ends at a tag macro's read gate with
+7,479 ps and the port unit's at port 2's S2M queue write gate with
+7,601 ps, against the shift period of 10 ns and the 600 ps pin budget. The
top's worst shift setup stays on the reset's bound (+743 ps), and its report
lists ``scan_en`` paths among the others. No ``scan_en`` path is among the
worst hold paths of any level. The project's flat timing of the same
layouts gives each level's worst ``scan_en`` slack
(:doc:`scan-enable-timing`): flat, setup +2,849.2 ps at SS and hold
+24.5 ps at FF, over all 43,810 endpoints.

The bank
--------

Every check passes: mutants 29 of 30 and 18 of 20 in control logic with the
survivors of release 2.1, IR drop 0.49%, clock skew 23.5 ps and latency
200.0 ps, port register skew 14.7 ps. Setup is 17.4 ps above release 2.1's.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, SS
     - ``u_records.u_records_low.u_macro``
     - ``u_records.gen_port[0].held[8]``
     - +75.6
   * - setup, SS
     - ``u_records.u_records_low.u_macro``
     - ``u_records.gen_port[2].held[7]``
     - +84.9
   * - setup, SS
     - ``u_ready.gen_port[2].u_queue.used[1]``
     - ``u_ready.gen_port[0].credits[7]``
     - +90.1
   * - hold, FF
     - ``s2m_data[2]`` (partition input)
     - ``s2m_data_q[2]``
     - +9.5
   * - hold, FF
     - ``s2m_valid`` (partition input)
     - ``s2m_valid_q``
     - +10.0
   * - hold, FF
     - ``u_lanes.gen_lane[1].gen_slot[1].entry[47]``
     - ``u_lanes.gen_lane[3].gen_slot[2].entry[62]``
     - +10.3

The port unit
-------------

Every check passes, the electrical check among them: the slew closure
buffered the ``scan_en`` branch that failed release 2.1. IR drop 0.15%,
clock skew 29.5 ps and latency 210.3 ps, port register skew 16.4 ps, mutants
29 of 30 and 19 of 20 with the survivors 6 and 100.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, SS
     - ``g_port[2].u_m2s.winner[62]``
     - ``g_port[2].u_m2s.u_queue.u_macro``
     - +95.3
   * - setup, SS
     - ``g_port[3].u_s2m.u_ahead.rd_ptr[1]``
     - ``g_port[1].u_s2m.u_ahead.used[2]``
     - +97.7
   * - setup, SS
     - ``g_port[2].u_m2s.g_input[2].u_input.read_ptr[0]``
     - ``g_port[2].u_m2s.winner[43]``
     - +103.9
   * - hold, FF
     - ``g_port[0].u_m2s.g_input[3].u_input.g_entry[2].entry[38]``
     - ``g_port[0].u_m2s.g_input[3].u_input.g_entry[0].entry[58]``
     - +12.5
   * - hold, FF
     - ``g_port[3].u_m2s.g_input[2].u_input.g_entry[2].entry[36]``
     - ``g_port[0].u_m2s.g_input[1].u_input.g_entry[1].entry[48]``
     - +12.6
   * - hold, FF
     - ``g_port[0].u_m2s.g_input[0].u_input.g_entry[0].entry[9]``
     - ``g_port[0].u_m2s.g_input[0].u_input.g_entry[1].entry[14]``
     - +13.2

The top
-------

Every check but the static drop passes, levels and clocks among them, so the
top is OPEN for the first time: the drop stays open under its ``tool:`` rows
(6.27% VDD and 3.40% VSS at the centre row of ``u_bank3``). Setup +15.5 ps
and hold +5.0 ps (release 2.1: +19.4 and +6.0 ps), power 371.00 mW for the
block against 375 mW. Port register skew 24.1 ps, clock skew 41.5 ps,
latency 450.7 ps. Mutants 29 of 30 and 18 of 20 with the survivors 15, 91
and 97.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, SS
     - ``mesh_cpl_ready[3]``
     - ``u_completion.g_stop[3].u_output.u_head_gate`` (gate enable)
     - +15.5
   * - setup, SS
     - ``mesh_req_valid[0]``
     - ``u_request.g_stop[0].u_stop.u_input.head_data[30]``
     - +27.1
   * - setup, SS
     - ``mesh_cpl_ready[2]``
     - ``u_completion.g_stop[2].u_output.u_head_gate`` (gate enable)
     - +37.2
   * - hold, FF
     - ``mesh_req_data[127]``
     - ``u_request.g_stop[1].u_stop.u_input.head_data[15]``
     - +5.0
   * - hold, FF
     - ``mesh_req_data[172]``
     - ``u_request.g_stop[1].u_stop.u_input.head_data[60]``
     - +7.3
   * - hold, FF
     - ``u_completion.g_bank[3].u_queue.g_entry[10].data[49]``
     - ``u_completion.g_bank[3].u_queue.g_entry[9].data[49]``
     - +7.6

The setup paths are mesh inputs with their 500 ps budget, as in release 2.1.
The worst hold paths are mesh inputs into the stop's head registers, held to
the 8 ps of uncertainty by hold cells.

B0
--

``make b0`` derived B0 again by its scripts from these A0 finals. The gate
counts (``make b0-gates``): the bank's prefetch change 26 spare gates, its
flag 5, the top's flag 27, against 30 each, with 10 and 4 other cells
rewired. Equivalence and the layer comparison pass at every level. The B0
bank passes every check.

The B0 port unit, which reuses A0's final database, failed the frozen check:

.. code-block:: text

   FAIL  frozen       6 of 8 items passed, 114 s
         fail netlist: 35 changes: _25064_ (was CKINVDCx20_ASAP7_75t_R A=m2s_valid_in[12]$_SDFF_PP0_.QN,
              is CKINVDCx20_ASAP7_75t_R A=slew_fix_111673.Y), ... and 30 more
         fail placement: 5 changes: _37328_ (was 116.64 11.07 MX, is 116.316 11.07 MX), hold10965 ...

Its configuration started the check from A0's routed database, on the ground
that the final stage only adds fill. Since the port unit's slew closure
(b8a38c9) and the shift hold stage that is no longer so: the final holds the
closure's ``slew_fix`` buffers and the stage's hold buffers, and legalizing
them moved five cells. The final stage now writes the database before fill
as ``prefill.def``, and the check starts there (c41852f). The A0 final is
unchanged by that commit (the same ``final.def``). After the release run the
clone was moved on to 68e995e, the final stage of the port unit was run
again to write ``prefill.def``, and the whole sign-off run of
``lst_port_b0`` was repeated on the same build (02:19 to 02:33 UTC)::

   SIGNOFF PASS lst_port_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The B0 top failed the levels check, which read the port unit's failed B0
run. Once the B0 port unit had passed, the whole sign-off run of
``lst_top_b0`` was repeated at 68e995e on the same build (02:33 to 03:09
UTC)::

   SIGNOFF OPEN lst_top_b0 (not signed off): 28 passed; open: ir, electrical; not applicable: antenna, rebuilt, faults, record

Setup +15.4 ps, hold +4.4 ps, 371.03 mW for the block, as in the first run. Its electrical check is open on the flag's spare
``MAJx2``, now ``spare_36_7_MAJx2``, whose A and B inputs reach 342.2 ps at
SS against 320 ps (release 2.1: ``spare_42_7_MAJx2`` at 333.6 ps); B0 may
add, move or resize no cell. Every other check of the B0 top passes but the
static drop.

During the B0 runs, ``make b0-timing`` was started in the same clone by
mistake. It built the B0 bank's views ahead of the run, with the scripts of
the run, and stopped on the B0 top, which the run had not yet built, before
writing anything; the run then built the B0 top itself.

Project checks
--------------

``make checks`` passed 13 of 14 and ``make checks-b0`` 11 of 12.

* Flat timing: A0 setup +15.3 ps at SS and hold +5.1 ps at FF in func, shift
  setup +734.9 ps; ``clk`` insertion 498.2 ps and skew 51.6 ps over 43,089
  flops and the 88 macro pins. ``scan_en`` is timed to 43,810 of 43,810
  endpoints in shift, setup +2,849.2 ps (SS) and hold +24.5 ps (FF), and to
  none in func. B0: setup +16.5 ps, hold +5.2 ps, insertion 498.3 ps, skew
  51.7 ps, ``scan_en`` as A0.
* View comparison: passes on A0, where release 2.1's shift pin
  (``u_port/scan_in[1]``, 6.03 ps) is gone. On B0 the flag crossing out of
  ``u_bank1`` (``spare_out[0]``) reads 2.96 ps pessimistic, in func and
  shift, against the 2 ps bound.
* Cell classes failed: the new ``scan_en`` port buffer matched no class, one
  cell a level. Commit ca00d4a counts it among the port buffers, and ``make
  cell-classes`` on the release build then passes: placed 20,503 cells a
  bank, 28,213 in the port unit and 49,983 at the top, 160,208 in all.
* Macro gates: all 88 pins toggle at their enable's duty within 0.0001.
* SLVT 7.1%, 4.9% and 11.0%; spares 2.21%, 2.13% and 2.47%; 4, 4 and 24 scan
  chains shift; 12 cycles from request to M2S Req; four-state runs pass;
  the layer comparison passes at every level.
* The top's drop analysis: 1.005% (VDD) and 0.976% (VSS) at the partitions'
  pin nodes, 0.398% and 0.576% at the top's cells, 530.0 mA a net.

The layout pictures in ``runs/img/`` are this build's finals, drawn after the
run from the clone at 68e995e (the bank and the port unit scaled down to 900
pixels). The final stages of the bank, the port unit and the top ran again
there, for the new ``prefill.def``. The port unit's new ``final.def`` is
byte for byte the one that the run judged (its B0 copy), and the bank's and
the top's equal those of a separate scratch build of db954ac.

Not done: no CI trial was timed for this release, ``make handoff`` was not
run, and ``make b0-timing`` was not run again, so the allocate reserve of
release 2.0 (A0 248.9 ps, B0 189.9 ps) was not renewed.
