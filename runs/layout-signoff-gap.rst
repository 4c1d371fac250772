Layout timing against sign-off on the release 2.0 top
=====================================================

The route stage of the release 2.0 top (commit 821bb06) reported -17.5 ps of
setup, on the mesh inputs of stop 1, while sign-off read +14.9 ps of setup
and +4.2 ps of hold on the top's final (runs/release-2.0.rst). We take
closure decisions from the layout tool's timing, so we traced the difference
path by path on that one layout. No layout was rebuilt. Every figure below
comes from a report-only session on the release run's own databases and
SPEF files, with the release's partition views and the func constraints.

Causes
------

The route report is not the layout that sign-off reads. The final stage's
closure runs after it and, on the release run, made 215 hold cells on mesh
input paths faster and took 55 out (``closure: 215 hold cells made faster
and 55 taken out on input paths under 35.0 ps`` in the final stage's log).
The route report's worst path, ``mesh_req_data[134]`` into stop 1's
``skid_data[22]``, had its two ``HB4xp67`` hold cells made ``HB1xp67`` there
and reads +143.1 ps at sign-off. This is by far the largest part of the
gap, and it is a matter of which database is reported, not of how it is
timed.

On the final itself, three parts remain.

* Reference register. The port budgets count from the register that
  ``at_mean_arrival`` picks when the constraints are read. Every stage reads
  them on its saved database before any wire is estimated, and keeps that
  pick through extraction. On this top the register picked so
  (``u_completion.g_stop[1].u_output.head_data[10]``) arrives at 489.7 ps at
  SS on the extracted wires, where the register nearest the mean arrives at
  501.0 ps. Input setup therefore reads 11.3 ps too good and input hold
  5.6 ps too bad. The flow's own reading of the final, with that stale pick,
  gives mesh input hold -0.3 ps at FF, which sign-off reads as +4.2 ps.
* Extraction. The layout tool's extractor gives the top 129.3 pF of wire
  capacitance on the final, against 119.4 pF from OpenROAD's extraction of
  the same DEF with the same rules and via resistances, which is what
  sign-off reads. Its ground capacitance is higher (84.1 against 51.9 pF,
  coupling counted at both ends), and the long nets between the top's
  registers and the banks carry 19 to 24% more. The partition boundary
  paths run on such nets and read 56 to 59 ps worse in the flow. The
  extractor's coupling and context options changed nothing, and its older
  engine versions took the excess from 8.4% to 6.9%.
* Corners in one session. The route stage loads slow, typical and fast
  together, and the reference is picked over all three. Sign-off loads one
  corner a session. This moves the port paths by 1.3 to 1.7 ps.

Two parts lie in the timers and stay after the mend. The layout tool times
an output delay with ``-reference_pin`` as a capture clock path: the
reference's early latency for setup and late latency for hold, with
reconvergence credit against the launching register. Sign-off's OpenSTA
takes the reference's arrival of the path's own kind (late for setup, early
for hold) and gives no credit. Output paths thus read 47 to 51 ps worse in
setup and 28 to 32 ps worse in hold in the layout tool, which is on the safe
side. The two timers also pick different registers near the mean (sign-off
``u_request.g_stop[1].u_stop.u_pool.g_entry[7].data[49]``, the layout tool
``g_entry[11].data[44]``), 0.5 ps apart.

The rest is the same on both sides. Both read the same SDC (5% derates,
30 ps and 8 ps of uncertainty, propagated clocks), the same Liberty corners
and the same partition views, and both give reconvergence credit on register
paths. Sign-off's copy of the sequential Liberty drops the condition on the
clock gate's clock arc, but a layout-tool session with the plain files reads
the signed-off figures within 0.6 ps, so that copy changes nothing on these
paths. The partitions' clock trim and the repair on global routes come
before the route report and are in both databases, so neither is a part of
the gap. The README's figure of -20.7 ps on the mesh inputs was not
reproduced by any of these sessions.

Paths
-----

Slacks in ps. The layout tool's column is the route stage's own reading
(route database and SPEF, three corners, constraints read before the wires).
The parts add up from it to sign-off's figure: the closure on the final
database, the reference picked again on the extracted wires, one corner a
session, sign-off's extraction in place of the layout tool's, and the
timers. The mended column is the final timed by the patched flow (below),
and its remaining gap is the mended slack less sign-off's. Mesh outputs are
shown as well, since they share the output cause with the CXL outputs.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Layout tool
     - Sign-off
     - Closure
     - Reference
     - Corners
     - Extraction
     - Timer
     - Mended flow
     - Remaining
   * - mesh_req_data[134] to stop 1 skid_data[22]
     - setup SS
     - -17.5
     - +143.1
     - +167.9
     - -11.3
     - -1.3
     - +5.9
     - -0.6
     - +143.7
     - +0.6
   * - mesh_cpl_ready[0] to stop 0 output head gate
     - setup SS
     - +20.0
     - +14.9
     - -0.3
     - -11.3
     - -1.3
     - +8.4
     - -0.5
     - +15.4
     - +0.5
   * - mesh_req_data[119] to stop 1 head_data[7]
     - hold FF
     - +60.2
     - +4.2
     - -60.4
     - +5.6
     - +1.5
     - -2.2
     - -0.5
     - +4.7
     - +0.5
   * - stop 1 head_data[49] to mesh_cpl_data[113]
     - setup SS
     - +226.9
     - +256.1
     - -0.7
     - -19.8
     - -11.7
     - +10.3
     - +51.0
     - +205.1
     - -51.0
   * - stop 2 head_data[52] to mesh_cpl_data[180]
     - hold FF
     - +46.9
     - +50.3
     - +0.0
     - -18.4
     - -1.7
     - -4.9
     - +28.4
     - +21.9
     - -28.4
   * - cxl_drs_data[33] into the port unit
     - setup SS
     - +278.1
     - +259.6
     - -0.1
     - -11.3
     - -1.3
     - -5.3
     - -0.5
     - +260.1
     - +0.5
   * - cxl_req_credit[0] into the port unit
     - hold FF
     - +8.5
     - +18.0
     - +0.0
     - +5.6
     - +1.5
     - +3.2
     - -0.9
     - +18.8
     - +0.9
   * - cxl_ndr_data[75] into the port unit
     - hold FF
     - +8.7
     - +17.7
     - +0.1
     - +5.6
     - +1.5
     - +2.7
     - -0.9
     - +18.6
     - +0.9
   * - port unit to cxl_m2s_data[150]
     - setup SS
     - +161.6
     - +228.4
     - +0.0
     - +13.5
     - +2.3
     - +3.8
     - +47.1
     - +181.3
     - -47.1
   * - port unit to cxl_drs_credit[0]
     - hold FF
     - +56.5
     - +76.8
     - -0.0
     - -4.3
     - -1.7
     - -6.1
     - +32.4
     - +44.4
     - -32.4
   * - bank 3 channel_data[67] to u_bank3/req_data[67]
     - setup SS
     - +81.7
     - +135.5
     - -2.4
     - +0.0
     - +0.0
     - +56.0
     - +0.2
     - +135.3
     - -0.2
   * - channel 0 m2s_data[12] to u_port/bank0_m2s_data[12]
     - hold FF
     - +46.0
     - +49.1
     - +0.3
     - +0.0
     - +0.0
     - +2.8
     - -0.0
     - +49.1
     - +0.0
   * - u_bank3/cpl_data[23] to completion channel_data[23]
     - setup SS
     - +88.4
     - +145.4
     - -2.8
     - +0.0
     - +0.0
     - +59.4
     - +0.4
     - +145.0
     - -0.4
   * - u_bank0/cpl_data[39] to completion channel_data[39]
     - hold FF
     - +16.8
     - +14.6
     - -0.0
     - +0.0
     - +0.0
     - -2.2
     - -0.1
     - +14.6
     - +0.1
   * - bank 0 lane 2 nonzero to channel_data[55]
     - setup SS
     - +34.5
     - +39.5
     - -0.2
     - +0.0
     - +0.0
     - +5.2
     - +0.0
     - +39.5
     - +0.0
   * - stop 0 pool entry 10 data[18] to stop 1 head_data[16] SI
     - hold FF
     - +6.2
     - +5.1
     - +0.0
     - +0.0
     - +0.0
     - -1.1
     - -0.0
     - +5.1
     - +0.0

Sign-off's worst setup path, ``mesh_cpl_ready[0]`` into the clock gate of
stop 0's output head, from its report (SS, func, ns)::

   Endpoint: u_completion.g_stop[0].u_output.u_head_gate.g_cell.u_icg
             0.5000    1.0115 ^ input external delay
                       1.2369   data arrival time
                       1.2518   data required time
                       0.0149   slack (MET)

The route report's worst path (ps)::

   489.6  489.6   clock network delay (propagated)
   500.0  989.6 v input external delay
          1449.4   data arrival time
          1431.9   data required time
           -17.5   slack (VIOLATED)

Mend
----

The flow took the change below in commit c71859e. It does three things:

* The layout tool's extraction step reads the constraints again once the
  SPEF is back, so every routed report, the top's closure, the ECO stages
  and the views pick the reference register on extracted wires. The route
  stage also reads them again after the clock trim, ahead of repair on the
  global routes.
* A new step extracts the final DEF with OpenROAD, with the kit's via
  resistances, as sign-off does.
* A new report times the final database on that SPEF, one corner a
  session, with the constraints read after the wires, and writes
  ``reports/final.slow.*`` and ``reports/final.fast.*``.

Re-timed with the change, on the same release 2.0 databases:

.. list-table::
   :header-rows: 1

   * - Reading of the release 2.0 top
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - route report, as built
     - -17.5
     - +6.2 (all corners)
   * - route database, constraints read again after extraction
     - -28.8
     - +6.2 (all corners)
   * - final database, read as the flow reads it today
     - +19.6
     - -0.3 (all corners)
   * - final database, the new final report
     - +15.4
     - +4.7
   * - sign-off
     - +14.9
     - +4.2

The new step's SPEF equals sign-off's in every net's total capacitance and
resistance (51,817 nets, 119.362 pF).

What was run
------------

All sessions used the layout tool with four threads or fewer, on the release
run's ``lst_top/route.odb`` and ``final.odb``, their ``route.spef`` and
``final.spef``, sign-off's ``SS.spef`` and ``FF.spef`` of the top, the
release's partition views and ``constraints/lst_top.func.sdc``. Each read
the views and the database as the flow's ``read_stage`` does and varied one
thing at a time: the database, the SPEF, the corners loaded, and whether the
constraints came before or after the SPEF. Sign-off's own reading was
repeated in plain OpenROAD on its exported database with its Liberty files
and SPEF, and gave its figures exactly (+14.892 ps setup at SS, +4.209 ps
hold at FF, the same reference register). Each path was reported with
``report_checks`` from its start pin (or through a partition's output pin)
to its end pin. The layout tool's extraction was repeated on the final with
``-cc_model 10 -context_depth 5 -coupling_threshold 0.1`` and with
``define_process_corner -ext_model_index 0``, and with
``set_extraction_version`` at two older engines.

Not checked
-----------

This trace built no layout with the change. Reading the constraints again
before the route stage's repair and in the closure moves what they aim at,
about 11 ps less setup on the mesh inputs at SS and 5.6 ps more hold at FF.
The first top built with it and release 2.0's clock script read -12.5 ps of
setup in the new final report, on the mesh valid inputs of stop 1
(:doc:`top-clock-estimate`), where sign-off had read +32.1 ps on release
2.0's layout. The closure still
decides on the layout tool's own extraction. The ``shift`` mode, the typical
corner, the ring clock's ports and the partitions' own flows were not traced.
Why the layout tool's extractor reads more ground capacitance was not
traced inside the tool.
