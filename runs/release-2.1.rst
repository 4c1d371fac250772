Release 2.1: make signoff from a clean checkout
===============================================

Release 2.1 closes release 2.0's port unit routing spot and its top port
register skew at their causes. We cloned commit 5dd5812 into an empty folder
with an empty build folder on 23 December 2026 and started ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at 08:48:54 UTC. A first start at
08:33 (779e15f) was stopped at 08:45: the bank's electrical check failed on
``scan_out[2]``, which the first scan tail fix (:doc:`scan-tail-equivalence`)
had left on logic with no buffer, and 5dd5812 mends that. The run built every
level from synthesis to GDS, then B0 by its ECO scripts, judged A0 and B0 of
every level one at a time with the whole sign-off run, and ran ``make
checks`` and ``make checks-b0``. Each level's figures were copied here as its
run ended. After the port unit's A0 run the clone was fast-forwarded to
ce26ce0, which lists the port unit's new slew miss in ``signoff/pending``
before its B0 run and changes no build input.

What changed since release 2.0 (commit 821bb06):

* The partitions' floorplans block the M5 tracks that cross a macro's pin
  column, and the floorplan check holds every macro pin to the via grid
  (:doc:`macro-pin-access`).
* The top's clock trunk keeps to M6 and M7, the tree builder is given the
  clock layers before it builds, and the top's leaves span at most 40 um
  (:doc:`top-clock-estimate`).
* The stops' mesh input stages are fenced along the north edge of the west
  column, and the top's closure repairs setup once more, 10 ps past zero.
* The flow times its routed reports with the port budgets' reference picked
  on the extracted wires and writes a report of each final on OpenROAD's
  extraction (:doc:`layout-signoff-gap`).
* The scan restitch moves a chain's tail only through buffers that lead to
  the scan output alone (:doc:`scan-tail-equivalence`).
* The testbench's core reset run holds every port's credits across a third
  reset and grants credits in its first cycles (:doc:`mutants-2.1`). Nothing
  else in ``tb/`` changed, and ``eco/b0_tb.patch`` is release 2.0's.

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
     - +58.2 ps, +10.1 ps
     - 75.27 mW
     - 09:02
   * - ``lst_port``
     - SIGNOFF FAIL, 27 passed, electrical failed
     - +74.1 ps, +12.7 ps
     - 53.25 mW
     - 09:16
   * - ``lst_top``
     - SIGNOFF FAIL, 27 passed, levels failed, ir open
     - +19.4 ps, +6.0 ps
     - 371.38 mW (block)
     - 09:51
   * - ``lst_bank_b0``
     - SIGNOFF PASS, 29 passed
     - +58.2 ps, +10.1 ps
     - 75.27 mW
     - 10:06
   * - ``lst_port_b0``
     - SIGNOFF OPEN, 28 passed, electrical open
     - +74.1 ps, +12.7 ps
     - 53.25 mW
     - 10:20
   * - ``lst_top_b0``
     - SIGNOFF FAIL, 27 passed, electrical failed, ir and levels open
     - +20.5 ps, +6.0 ps
     - 371.41 mW (block)
     - 11:00

The last line of each run::

   SIGNOFF PASS lst_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lst_port (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lst_top (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lst_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lst_port_b0 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lst_top_b0 (not signed off): 27 passed; failed: electrical; open: ir, levels; not applicable: antenna, rebuilt, faults, record

The bank
--------

Every check passes: coverage, mutants 29 of 30 and 18 of 20 in control logic
with release 2.0's survivors (19, 100, 102), IR drop 0.49%, clock skew
31.8 ps and latency 196.9 ps, port register skew 22.3 ps. Setup is 39.5 ps
below release 2.0's +97.7 ps. The worst paths at SS run in the record free
map, whose search over 512 records takes about 860 ps of logic and wire, and
start on a register clocked 40 ps after the one that ends them, within the
tree's skew bound:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, SS
     - ``u_records.free_map[6]``
     - ``u_records.free_map[184]``
     - +58.2
   * - setup, SS
     - ``u_records.inflight``
     - ``u_records.gen_port[3].held[7]``
     - +65.7
   * - setup, SS
     - ``u_records.free_map[6]``
     - ``u_records.free_map[142]``
     - +70.0
   * - hold, FF
     - ``u_complete.cpl_word[8]``
     - ``u_complete.u_nofill.slots[0][20]``
     - +10.1
   * - hold, FF
     - ``u_lanes.gen_lane[0].gen_slot[0].entry[57]``
     - ``u_lanes.gen_lane[0].gen_slot[2].entry[55]``
     - +11.7
   * - hold, FF
     - ``u_lanes.gen_lane[0].gen_slot[3].entry[7]``
     - ``u_lanes.gen_lane[0].gen_slot[2].entry[7]``
     - +12.1

The hold paths are short register-to-register moves between neighbouring
flops, held by hold cells to the 8 ps of uncertainty.

The port unit
-------------

Routing passes: the macro pin columns' blockages removed the spot of release
2.0, and the pending rows of that spot were gone before the run. The
electrical check fails on a new miss:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 80 s
         fail slew/func/SS: 90 pins over; worst g_response[0].u_response.u_arbiter.last[2]$_SDFFE_PP0P_/SE 0.3309 ns (at most 0.32)
         fail slew/shift/SS: 90 pins over; worst ...

The 90 pins are the SE pins of the response registers of all four ports, on
one ``scan_en`` branch. The port unit had no routed slew closure, which the
bank and the top have. The rows ``lst_port*:electrical:slew/func/SS`` and
``slew/shift/SS`` were added before the B0 run. After the release, commit
b8a38c9 gives the port unit the same closure: on a build of that commit the
branch is buffered after its driver and the electrical check passes, and the
top rebuilt on its views reads +29.6 ps setup and +0.5 ps hold in the flow's
final report. That change is not in this release.

Every other check passes: IR drop 0.27%, clock skew 31.1 ps, port register
skew 17.2 ps, mutants 29 of 30 and 19 of 20 with the survivors 6 and 100.
Setup is 31.1 ps below release 2.0's +105.2 ps, on paths that start on a
register clocked 38 ps after the one that ends them:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, SS
     - ``g_port[3].u_s2m.u_ahead.rd_ptr[1]``
     - ``g_port[1].u_s2m.u_ahead.used[1]``
     - +74.1
   * - setup, SS
     - ``g_port[0].u_m2s.g_input[2].u_input.used[0]``
     - ``g_port[0].u_m2s.winner[3]``
     - +74.8
   * - setup, SS
     - ``g_port[3].u_m2s.winner[62]``
     - ``g_port[3].u_m2s.req_front[5]``
     - +76.1
   * - hold, FF
     - ``g_port[3].u_m2s.g_input[2].u_input.g_entry[1].entry[43]``
     - ``g_port[3].u_m2s.g_input[2].u_input.g_entry[0].entry[43]``
     - +12.7
   * - hold, FF
     - ``g_port[0].u_m2s.g_input[3].u_input.g_entry[2].entry[38]``
     - ``g_port[0].u_m2s.g_input[3].u_input.g_entry[0].entry[58]``
     - +13.0
   * - hold, FF
     - ``g_port[0].u_m2s.g_input[3].u_input.g_entry[0].entry[38]``
     - ``g_port[0].u_m2s.g_input[3].u_input.g_entry[1].entry[58]``
     - +13.2

The top
-------

Setup +19.4 ps and hold +6.0 ps (release 2.0: +14.9 and +4.2 ps), power
371.38 mW for the block against 375 mW. The clocks check passes: the port
register skew reads 30.0 ps (release 2.0: 51.7 ps against 50 ps), the clock
skew 47.9 ps and the latency 438.9 ps. The levels check fails because it
reads the port unit's run, and the static drop is open under the ``tool:``
rows as before (6.27% VDD and 3.40% VSS at the centre row of ``u_bank3``).
Mutants 29 of 30 and 18 of 20 with the survivors 15, 91 and 97, whose
reasons are now given (:doc:`mutants-2.1`); 49,652 placed cells at 79.9%.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, SS
     - ``mesh_cpl_ready[0]``
     - ``u_completion.g_stop[0].u_output.u_head_gate`` (gate enable)
     - +19.4
   * - setup, SS
     - ``mesh_req_valid[2]``
     - ``u_request.g_stop[2].u_stop.u_input.head_data[2]``
     - +19.7
   * - setup, SS
     - ``mesh_cpl_ready[3]``
     - ``u_completion.g_stop[3].u_output.u_head_gate`` (gate enable)
     - +31.5
   * - hold, FF
     - ``u_bank0`` (output)
     - ``g_channel[0].u_channel.m2s_data[42]``
     - +6.0
   * - hold, FF
     - ``u_request.g_stop[1].u_stop.u_pool.g_entry[9].data[64]``
     - ``u_request.g_bank[3].g_lane[2].nonzero``
     - +6.1
   * - hold, FF
     - ``u_bank0`` (output)
     - ``g_channel[0].u_channel.m2s_data[33]``
     - +6.9

The setup paths are mesh inputs with their 500 ps budget: a stop's ready
enables its output head gate and a stop's valid enables every head register,
and the fence keeps both within the west column. The hold paths run from a
bank's output or a pool entry into the channel registers, held by hold cells.

B0
--

``make b0`` derived B0 again by its scripts from these A0 finals. The gate
counts (``make b0-gates``): the bank's prefetch change 26 spare gates, its
flag 5, the top's flag 27, against 30 each. Equivalence, the frozen
placement and the layer comparison pass at every level. The B0 bank passes
every check. The B0 port unit reads A0's slew miss as open under the rows
added before its run. The B0 top fails one new electrical miss: the flag's
spare ``MAJx2`` (``spare_42_7_MAJx2``) sees 333.6 ps on its A and B inputs at
SS against 320 ps, driven by a spare inverter across the cluster, as in
release 1.2. B0 may add or resize no cell, so the row
``lst_top_b0:electrical:slew/func/SS`` is listed after the run. The run
times above are those of the log, to a few minutes. ``make b0-timing`` was
not run apart from ``make checks-b0`` in this release, so the allocate
reserve figure of release 2.0 (A0 248.9 ps, B0 189.9 ps) was not renewed.

Project checks
--------------

``make checks`` passed 13 of 14 and ``make checks-b0`` 11 of 12.

* Flat timing: A0 setup +12.2 ps at SS and hold +9.6 ps at FF in func, shift
  setup +727.1 ps; ``clk`` insertion 500.3 ps and skew 57.2 ps over 43,083
  flops and the 88 macro pins (release 2.0: 553.2 and 92.2 ps). B0 setup
  +12.2 ps, hold +9.6 ps, insertion 500.9 ps, skew 57.2 ps.
* View comparison: fails on A0 in the shift mode at ``u_port/scan_in[1]``,
  where the port unit's view reads 6.03 ps pessimistic on a path with
  7.6 ns of slack; every func class is within 2 ps. On B0 the flag crossing
  out of ``u_bank1`` (``spare_out[0]``) reads 3.25 ps pessimistic as in
  release 2.0, and the shift pin as on A0.
* Macro gates: all 88 pins toggle at their enable's duty within 0.0001.
* SLVT 8.8%, 3.6% and 5.1%; spares 2.21%, 2.14% and 2.33%; 4, 4 and 24 scan
  chains shift; 12 cycles from request to M2S Req; four-state runs pass;
  the layer comparison passes at every level.
* The top's drop analysis: 1.005% (VDD) and 0.976% (VSS) at the partitions'
  pin nodes, 0.539% and 0.558% at the top's cells, 530.5 mA a net.

CI: a trial of 5dd5812 from a clean clone with an empty HOME and ``CI=true``
passed 12 of 12 in 990 s, while the release run shared the machine.

Not done: ``make handoff`` was not run on this build, and the layout
pictures in ``runs/img/`` are release 2.0's. The port unit's slew fix
(b8a38c9) and the B0 top's spare slew are not in a release run.
