Project checks
==============

The sign-off command judges most of the design, but a few targets are not
measured by it. We check those with short scripts of our own. Each one reads
what the layout flow or the testbench has already written under ``build/``,
writes its own files under ``build/checks/``, and is run by make. A check that
cannot read its input, or whose simulation crashes or ends early, fails.
``make checks`` runs them all in turn and ends with a count of passed and
failed checks. The netlists are those of the final stage, and
``CHECK_STAGE=place`` takes the placed ones instead.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Reads
     - Limit
   * - scan shift
     - ``scan-lst_bank``, ``scan-lst_port``, ``scan-lst_top``
     - ``build/LEVEL/final.v``, and at the top the partitions' too
     - every chain shifts at its own length
   * - four-state run
     - ``four-state`` (RTL), ``four-state-netlist``
     - the RTL, or the routed netlists of all three levels
     - no control output unknown after reset
   * - SLVT share
     - ``slvt``
     - ``build/LEVEL/final.v``
     - at most 32% of the level's cells
   * - request latency
     - ``m2s-latency``
     - the log of the four-state workload run
     - at most 13 cycles
   * - flat timing, insertion delay and skew
     - ``flat-timing``
     - ``build/LEVEL/final.v`` and ``final.spef`` of all three levels
     - no negative setup or hold slack, ``clk`` insertion at most 600 ps
       and skew at most 100 ps
   * - partition views against netlists
     - ``boundary-timing``
     - ``build/LEVEL/final.v`` and ``final.spef`` of all three levels, and
       the partitions' slow and fast views
     - top paths equal within 0.1 ps, and every partition pin within 2 ps
   * - spares
     - ``spares``
     - ``build/LEVEL/final.def``
     - 2% of the cell area, every flop within 25 um of a cluster, spare flops
       in every clock domain
   * - stepping layers
     - ``stepping-layers``
     - ``build/LEVEL/final.gds`` of A0 and ``build/b0/LEVEL/final.gds``
     - device and local-interconnect layers and cell placement unchanged
   * - static drop of the top
     - ``ir-lst_top``, ``ir-lst_top_b0``
     - ``build/lst_top/final.def``, the chip's feed points, the power table
       of the top's sign-off run and the drop analyses and power of the
       partitions' runs
     - 2% of the rail on each net, at the partitions' pins and the top's
       cells
   * - macro clock gates
     - ``macro-gates``
     - the routed netlists of all three levels, or the RTL
     - every macro clock pin's toggle rate within 0.0001 of its enable's duty
   * - B0 spare gates
     - ``b0-gates``
     - ``build/LEVEL/final.v`` of A0 and ``build/b0/LEVEL/final.v``
     - at most 30 spare gates a change and level, no cell added, removed or
       changed, and no spare rewired outside the changes

``make checks-b0`` runs the same checks on B0: the four-state run and the
request latency on the patched RTL with the patched testbench, and the SLVT
share, spares, scan shift, four-state netlist run and flat timing on the
routed B0 netlists, layouts and SPEF under ``build/b0/``, with the view
comparison on the B0 bank's views. Cell classes and the
stepping comparison are not repeated there, because B0 adds, removes and moves
no cell and the comparison already reads both steppings. ``make signoff`` runs
``checks`` and then ``checks-b0``.

The scan shift, four-state and flat timing checks are asked for in the
requirements (Requirements of the CXL.mem far-memory load-store tracker,
section Verification and sign-off), and so is the comparison of the steppings'
layers. The other limits are the specification's (:doc:`specification`,
sections Targets and Spares). Utilization is held to its target by the
floorplan check of the layout flow (``make check-LEVEL``), on the placed
design, and is not repeated here.

That check also holds every macro's pins to the via grid. For each signal
pin it takes every track of the layer above that crosses the pin, puts the
default via's pad there, and tests the pad against the macro's other shapes
on the pin layer: the width table's spacing alongside them, and the
end-of-line rule past a corner. A pad that overlaps another shape is never
taken. A pad within spacing on a track that the floorplan has not blocked is
a fault, since the router may take that via and cannot mend the spot
afterwards (``runs/macro-pin-access.rst``). On a placed DEF whose blockages
are taken out by ``tests/cases/macro_pin_guards_removed.sed`` it fails on 840
of the port unit's 1,680 macro pins and on 832 of the bank's 1,942.

Scan shift
----------

The layout swaps every flop but the synchronizer stages for an ``SDFHx1``
scan flop and stitches four chains per level. The partitions use
``scan_in[3:0]`` and ``scan_out[3:0]``. At the top, chain ``4b+c`` is chain c
of bank b, chains 16 to 19 are the port unit's, and 20 to 23 hold the top's
own flops, with the ``ring_clk`` flops on a chain of their own.

``scripts/scan_chains.tcl`` reads the netlist and follows each chain
from ``scan_in[k]`` to ``scan_out[k]``. From any net it looks through buffers
and inverters for the next element, which is the ``SI`` pin of a scan flop, a
partition's ``scan_in`` pin or the level's own ``scan_out`` pin. Exactly one
must be found. At the top a partition counts as one segment with the length
and inversions of its own chain. The script fails when a chain ends, forks,
loops or leaves on another chain's output, and when any scan flop or
partition chain is on no chain. It writes ``chains.txt`` (length, inversion,
first and last flop of each chain) and the expected figures for the
testbench.

``tests/scan/scan_shift_tb.sv`` loads the same netlists with the kit's cell
models and the SRAM models of ``models/``. It holds ``scan_en`` at 1, leaves
every functional input floating and clocks ``clk`` (and ``ring_clk`` at the
top) at the shift period of 10 ns. With ``scan_en`` at 1 a scan flop takes
``SI`` alone and the clock gates stay open, so the floating inputs do no harm.
Each chain is shifted, in this order:

#. zeros, for the longest chain plus 8 cycles,
#. a single one, then 8 zeros,
#. a random 64-bit word,
#. zeros, until the word has left the longest chain.

The single one must first change ``scan_out[k]`` after exactly the chain's
length in shifts, and every bit that comes out must equal the bit shifted in
one chain length earlier. ``SDFHx1`` has only a ``QN`` output, so every flop
inverts. A chain of 1,427 flops with no inverter between them returns the
complement of what went in, and one of 1,428 returns it unchanged. The
expected polarity comes from the trace.

The kit ships Verilog models for its RVT cells only. The LVT and SLVT cells
have the same functions, so the make rule copies each model file to
``build/checks/cells/`` with the cell suffix renamed. ``models/icg_cell.v`` is
left out of netlist runs, since the kit's own ``ICGx1`` model is used there.
The simulation has no delays, so the 10 ns period is nominal here. Shift
timing is judged by sign-off in the ``shift`` mode.

Four-state run
--------------

The testbench's workload run (``+test=workload +seed=1``) is simulated with
every register starting unknown. Once ``rst_n`` has been low for 16 cycles,
the testbench asserts on every clock that none of ``mesh_req_ready``,
``mesh_cpl_valid``, ``cxl_req_valid``, ``cxl_rwd_valid``, ``cxl_ndr_credit``,
``cxl_drs_credit`` and ``cxl_lst_ready`` is unknown, and it checks
``ring_out_valid`` on every ``ring_clk`` edge. ``scripts/bench_log.tcl``
fails the run when the log is missing or empty, when any line reports an
unknown control output, when the simulation exits with an error, or when the
bench gives no ``BENCH PASS`` verdict.

``four-state`` runs the RTL. ``four-state-netlist`` runs the netlists
of the top and both partitions (the four banks share one netlist) with the
cell models of the scan check. Only the core-domain reset at power-up is
covered here. Resets in mid-traffic are runs of the testbench itself.

SLVT share
----------

``scripts/slvt_share.tcl`` counts the standard cells of each level by their
threshold voltage, from the suffix of the cell name (``_R``, ``_L``,
``_SL``). Only a level's own cells count. SRAM macros and partition
instances are listed as macros, and tap, filler and decap cells are left
out. The check fails above 32% SLVT in any level.

Request latency
---------------

The workload run prints ``FIGURE req_to_m2s_cycles N`` for a request that
meets no contention, counted from the cycle in which the tracker accepts it on
its mesh port to the cycle in which its M2S Req header leaves.
``scripts/bench_figure.tcl`` reads the figure from the log of ``four-state``
and fails when it is above 13, when no such line is found or a line is not
understood, and when the log has no ``BENCH PASS`` verdict. ``LATENCY_LOG``
points the check at another log, such as that of the netlist run.

Flat timing
-----------

Each partition is signed off alone against budgets at its pins, and the top
sees the partitions only through their timing views. ``scripts/flat_timing.tcl``
times the whole block at once instead. It links the routed netlists of the
top and both partitions, reads each level's parasitics, the partitions'
under every one of their instances, and applies the top's constraints with
the propagated clock tree. The parasitics are each level's ``final.spef``,
which the final stage extracts after any closure edits, with the kit's via
resistances. The port budgets count from the mean clock arrival over the top's
own registers, as the specification states and the top's sign-off sees them,
so ``scripts/top_reference.tcl`` replaces the constraints' mean-arrival rule,
which in a flat session would also count the partitions' registers. The partitions' own constraints add one thing,
twice the cell derate on the SRAM macros, which have a typical view only, so
the script sets it too. There is one session for each mode (``func``,
``shift``) and corner (SS and FF), since one corner a session keeps the
clock latencies of the corners apart.

The check fails on any negative setup or hold slack. For insertion delay and
skew it takes every flop of each clock and, for ``clk``, the 88 macro clock
pins behind their gates (clock gates themselves left out), and reads the
clock arrival at each clock pin. It fails when the netlists hold other than
48 macros or a macro pin has no arrival. Insertion is the latest late
arrival, and skew is the spread of the midpoints between early and late
arrival, so that the 5% derate does not count as skew. Only ``clk`` is held
to 600 ps and 100 ps. ``ring_clk`` is reported. Reports are written to
``build/checks/flat/``.

It also walks every endpoint that ``scan_en`` reaches through any arc (the
scan flops' and the clock gates' scan enables). In ``func``, where the
constraints hold ``scan_en`` at 0, it fails if any path from ``scan_en`` is
timed. In ``shift`` it fails unless every one of those endpoints is timed from
``scan_en`` for setup and for hold, and prints the worst slack of each.

``FLAT_LEVEL=lst_port`` with ``FLAT_SPEF`` times one partition alone on given
parasitics, which compares the script with that partition's sign-off run.

Partition views against netlists
--------------------------------

The top's sign-off and its layout flow see each partition only through its
timing view, so a view that is wrong moves every path at the partition's pins
without any check noticing. ``scripts/boundary_timing.tcl`` times the top
twice in each mode and corner, once with the partitions' views and once with
their routed netlists. Both runs read the same SPEF files, the same
constraints and derates, and count the port budgets from one fixed register:
the views run takes the register that the mean-arrival rule picks among the
top's registers and writes it, and the netlists run reads it back. For every
partition pin it records the worst setup and hold slack of the paths through
that pin, with the class of the path's far end (a top port, a top register or
another partition), and for every top endpoint the worst slack over paths that
touch no partition. It also gives the clock arrival at each partition's clock
pin in both runs.

``scripts/boundary_compare.py`` then fails when the two runs list different
pins or endpoints, when a pin is timed in one run only, when any top endpoint
differs by more than 0.1 ps, or when any pin's setup slack at SS or hold slack
at FF differs by more than 2 ps. A gap is the views' slack minus the
netlists', so a positive gap is a view that reads better than the netlist.
The tables by class are written to ``build/checks/boundary/compare.txt``, and
``BOUNDARY_REPORT_PINS`` writes the full path reports of the pins it names,
which ``scripts/path_sides.py`` prints side by side.

On the release 1.1 layout, whose views were written without the partitions'
wires, the comparison fails in every class by up to 167 ps (``runs/boundary-timing.rst``).

Layout timing against sign-off
------------------------------

A routed top is judged by a timing that reads it as sign-off does. That
means the final database, after the closure, on wires extracted by OpenROAD
from the DEF with the kit's via resistances, one corner a session, and the
constraints read after the wires, so that the port budgets' reference
register is picked on the routed arrivals. The route stage's report is not
such a reading. It comes before the closure, it reads the layout tool's own
extraction, which gives the top 8.4% more wire capacitance, and its
reference register was picked on the tree's database with no wires. On the
release 2.0 top it read -17.5 ps of setup where sign-off read +14.9 ps.
Read by this rule, the same final gives +15.4 ps of setup and +4.7 ps of
hold, against sign-off's +14.9 and +4.2 ps (``runs/layout-signoff-gap.rst``).

Output paths still read 28 to 51 ps worse than sign-off, because the layout
tool times an output delay's reference register as a capture clock. That
error is on the safe side. The flow does not follow this rule yet, so its
route and closure figures for port and boundary paths are not closure
criteria on their own.

Spares
------

``scripts/spare_check.tcl`` reads a level's final DEF. Spare cells are the
instances named ``spare_*``, grouped into clusters by their name, and their
area is compared with that of every standard cell but taps, fill and decap.
The distance of a flop is taken from its centre to the bounding box of the
nearest cluster. Each flop's clock is traced back through buffers and clock
gates to a port, and every clock that drives flops must also drive a spare
flop, which at the top means both ``clk`` and ``ring_clk``. Each macro clock
pin must be driven by a clock gate within 10 um of it and trace back to a
clock port, and a level must have its number of such pins (18 in the bank,
16 in the port unit). That spare flops are on the chains is left to the scan
check, which fails on any scan flop off a chain.

Stepping layers
---------------

B0 is made from A0 by a metal-only change, so the two GDS files of a level
must agree on every layer below M1 and on the place of every cell.
``scripts/gds_layers.py`` takes its layer list from the kit's layer
properties (``asap7.lyp`` of the platform): every layer but M1 to M9, V1 to
V9, text and the die area, which gives 33 layers with their pin, label and
blockage datatypes (well, fin, gate, dummy gate, gate cut, active, both
implants, SDT, the SLVT, LVT and SRAM threshold layers, LIG, LISD, V0, the
P substrate pin and the cell boundary). It XORs each of them over the whole
hierarchy with KLayout's Python module. It then compares the cell and
transformation of every instance in the top cell that carries a device
layer, or is an empty macro stand-in, and leaves out the via cells. Any
difference fails, and so does a GDS with no shapes on these layers.
``make stepping-layers`` writes one report a level to
``build/checks/stepping/``.

``make stepping-layers-cases`` runs the comparison on two copies of the A0
bank made by ``tests/cases/gds_variants.py``: one with new M2 and M3 wires
and a V2, which must pass, and one with a single cell moved by four sites,
which must fail.

Static drop of the top
----------------------

Sign-off's drop check hangs each hardened partition's whole current on one
row through the partition's centre and ties that row's nodes together, so
its figure at the top is not a bound, and ``signoff/pending`` keeps its item
open as a fault of the check. ``flow/lst_top/ir.tcl`` stands in. It solves
each supply net of the top's final DEF with the kit's sheet and via
resistances, fed at the crossings of the chip's M8 straps in
``signoff/lst_top.feed.toml``. Every top cell draws its power from the power
table of the top's sign-off run. The partitions leave the supply nets and
their M5 pins stay in them as wire, and each partition draws, at every node
of its pins, the current that its own sign-off analysis delivers there (the
current of each M4-M5 via in its ``ir/NET.current.csv``), scaled to its
run's power. The check fails when a node lies on no pin, when a partition's
loads on a net add up to more than 0.5% away from its run's power or to
nothing, when the crossings deliver more than 0.5% less or more than the
load, or when the worst node of the partitions' pins or of the top's cells
drops more than the top's 2%. It writes ``summary.txt`` and the current of
every crossing under ``build/lst_top/ir/``. ``make ir-lst_top_b0`` runs it on
the B0 top with the B0 runs.

Macro clock gates
-----------------

Each SRAM wrapper gates its macro's clock pins by the enables of the same
ports, and a gate held open would pass every functional test.
``scripts/macro_gates.py`` writes a monitor that the simulator binds to every
instance of ``fakeregfile_64x64``, ``fakeregfile_128x64`` and
``fakeram_256x64``, one for each clock pin, and the workload run
(``+test=workload +seed=1``) is simulated on the routed netlists without
delays. From the first falling edge of ``clk`` with ``rst_n`` high to the end
of the run, the monitor counts the cycles, the rising edges of the pin and the
cycles in which the macro's own enable (``ren_in``, ``wen_in`` or ``ce_in``)
is high at the falling edge, where the gate's latch passes it. The toggle rate
is edges per cycle, and the duty is the share of enabled cycles.

The check fails when a pin's rate and duty differ by more than 0.0001, which
is about 7 edges in the run's 67,850 cycles, when an enable is unknown in a
counted cycle, when other than 88 pins are reported or a macro pin of the
netlists is missing from the run, when a line of counts cannot be read, and
when the run fails or gives no ``BENCH PASS``. The tolerance covers the edge
that either end of the window can part from its sample, while a gate that
misses the 64 cycles of the table clear still fails. The table, one row a pin
and the means of each class, is written to
``build/checks/macro_gates/table.txt``. ``MACRO_GATES_DESIGN=rtl`` runs the
RTL instead, with any ``MACRO_GATES_SWAP`` copies in place of the files of the
same name. The netlists are never rebuilt by this rule.

On the RTL of the gated wrappers every pin's edges equal its enabled cycles:

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Mean duty
     - Mean toggle rate
   * - tag read
     - 32
     - 0.9767
     - 0.9767
   * - tag write
     - 32
     - 0.1231
     - 0.1231
   * - record
     - 8
     - 0.4883
     - 0.4883
   * - M2S queue read and write
     - 4 and 4
     - 0
     - 0
   * - S2M queue read and write
     - 4 and 4
     - 0.4503
     - 0.4503

Bad inputs
----------

Every check was seen to fail once on a bad input. The small inputs (a
netlist and two logs) are kept in ``tests/cases/``, and so are the ``sed``
scripts and the GDS script that make the larger ones from a copy under
``build/checks/bad/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - ``sed -f tests/cases/scan_link_cut.sed build/lst_bank/final.v >
       build/checks/bad/lst_bank_cut.v``, then ``make scan-lst_bank
       SCAN_NETLISTS_lst_bank=build/checks/bad/lst_bank_cut.v``
     - the trace stops after 1,365 flops of chain 3 and finds 63 scan flops on
       no chain, and in simulation chain 3 never delivers the single one
   * - four-state run, RTL
     - ``sed -f tests/cases/m2s_credit_reset_removed.sed rtl/lst_port_m2s.v >
       build/checks/bad/lst_port_m2s.v``, then ``make four-state
       FOUR_STATE_SWAP=build/checks/bad/lst_port_m2s.v``
     - ``cxl_req_valid[0]`` unknown from cycle 906, 487 lines
   * - four-state run, netlist
     - ``sed -f tests/cases/ready_output_cut.sed build/lst_top/final.v >
       build/checks/bad/lst_top_ready_cut.v``, then ``make
       four-state-netlist`` with that file in place of the top's in
       ``FOUR_STATE_NETLISTS``
     - ``mesh_req_ready[0]`` floats from cycle 18, 1,377 lines
   * - SLVT share
     - ``make slvt SLVT_NETLISTS="slvt_heavy tests/cases/slvt_heavy.v"``
     - 4 of 10 cells SLVT, 40.0%
   * - request latency
     - ``make m2s-latency LATENCY_LOG=tests/cases/latency_over.log``, and the
       same with ``latency_missing.log`` and with a log that does not exist
     - 14 above the limit of 13, no figure, no log
   * - flat timing
     - ``sed -f tests/cases/clock_buffer_weakened.sed`` on a copy of
       ``build/lst_bank/final.v`` in a folder that holds the other inputs,
       then ``make flat-timing FLAT_BUILD=FOLDER``
     - ``func`` at SS: setup WNS -86.4 ps, hold WNS -40.5 ps and ``clk`` skew
       163.6 ps, against +26.4 ps, +29.4 ps and 56.9 ps before
   * - flat timing, ``scan_en``
     - ``make flat-timing-scan-cases``: the port unit alone, with
       ``tests/cases/scan_en_held_in_shift.sed`` on its shift constraints and
       ``tests/cases/scan_en_free_in_func.sed`` on its func constraints
     - shift at SS: ``scan_en`` timed to none of its 8,318 endpoints, for
       setup and for hold; func at SS: timed to all 8,318
   * - spares
     - ``sed -f tests/cases/spare_clusters_renamed.sed build/lst_port/final.def
       > build/checks/bad/lst_port_spares.def``, then ``make spares
       SPARE_DEFS="lst_port build/checks/bad/lst_port_spares.def"``
     - 1.85% of the cell area, against 2.14% before; on release 1.2's bank,
       whose macros had no gates, every macro clock pin fails as not driven
       by a clock gate
   * - stepping layers
     - ``make stepping-layers-cases``, which runs
       ``tests/cases/gds_variants.py`` on ``build/lst_bank/final.gds``
     - the metal-only copy passes, and the moved ``INVx2`` fails on 12 layers
       and on the placement
   * - static drop of the top
     - ``make ir-lst_top-cases``, which cuts the port unit's current files
       with ``tests/cases/lst_top_ir_port_loads_dropped.sed``
     - the port unit's VDD loads add up to 43.9 mW against its run's
       86.6 mW, and the analysis stops
   * - partition views against netlists
     - ``make boundary-timing-cases``, which copies the port unit's fast
       view with ``tests/cases/view_hold_relaxed.py``, lowering the hold
       constraints of ``cxl_drs_data[2]`` by 5 ps
     - the hold of top inputs into a partition differs by +5.00 ps in
       ``func`` and ``shift``, and the comparison fails
   * - macro clock gates
     - ``make macro-gates-case``, which holds the record RAM's gate open with
       ``tests/cases/lst_record_ram_gate_open.sed`` and runs the RTL, and the
       release 1.2 netlists, whose macros have no gates
     - the eight record clocks toggle in every cycle against a mean duty of
       0.488, and on release 1.2 all 88 pins toggle in 67,849 of 67,850
       cycles
   * - macro clock gates, a scan enable
     - ``make macro-gates-scan-case``, which holds the scan enable of port
       3's S2M queue read gate at 1
       (``tests/cases/lst_s2m_read_gate_scan_stuck*.sed``) and runs the RTL
     - that read clock alone fails, with 67,849 edges against 30,560
       enabled cycles
   * - macro gate assertion
     - ``make gate-assertion-case``, which opens a tag macro's write gate only
       in cycles with a lookup (``tests/cases/lst_tag_ram_gate_misses_clear.sed``)
       and runs the core reset test on the RTL
     - the wrapper's assertion stops the run at bank 0, way 0, in the first
       cycle of the table clear
   * - B0 spare gates
     - ``make b0-gates-case``, which applies
       ``tests/cases/b0_spare_outside.sed`` to ``build/b0/lst_bank/final.v``
     - the spare NAND2 wired to ``clk`` is rejected as rewired outside the
       changes

Results
-------

Release 2.2 (``runs/release-2.2.rst``, commit db954ac, 23 and 24 December
2026): ``make checks`` passed 13 of 14 and ``make checks-b0`` 11 of 12. Flat
timing passed on both steppings: ``func`` setup +15.3 ps at SS and hold
+5.1 ps at FF, ``clk`` insertion 498.2 ps and skew 51.6 ps over 43,089 flops
and the 88 macro pins, and ``scan_en`` timed in shift to all 43,810 of its
endpoints (setup +2,849.2 ps, hold +24.5 ps) and in func to none (B0 +16.5 ps
and +5.2 ps). The view comparison passed on A0 and failed on B0 at the flag
crossing, 2.96 ps pessimistic (open as ``b0_boundary_timing``). The cell
class check failed on the new ``scan_en`` port buffer, which it knew no class
for; with commit ca00d4a it passes on the same build.

Release 2.0 (``runs/release-2.0.rst``, commit 821bb06, 23 December 2026):
``make checks`` passed 13 of 14 and ``make checks-b0`` 11 of 12. Flat timing
passed on both steppings: ``func`` setup +7.0 ps at SS and hold +6.2 ps at
FF, ``clk`` insertion 553.2 ps and skew 92.2 ps over 43,078 flops and the 88
macro pins (B0 +6.6 ps, 552.5 and 92.2 ps). Every macro clock pin toggled at
its enable's duty within 0.0001 on both steppings. The view comparison passed
on A0 with every class within 1.29 ps and failed on B0 at one pin, 3.25 ps
pessimistic (open as ``b0_boundary_timing``). The top's drop analysis stopped
on A0 because the port unit's run had not passed; with the rule of 2e0d9e5,
which asks only that the partition's power and drop checks passed, it read
1.005% and 0.976% at the partitions' pins and 0.569% and 0.615% at the top's
cells, after the run on A0 and within it on B0. SLVT 8.1%, 5.4% and 14.8%,
spares 2.17%, 2.12% and 2.31% with the farthest flop 7.8, 7.6 and 11.9 um,
162,274 placed cells, and every other check passed.

Release 1.2 (``runs/release-1.2.rst``, commit 33b0d56, 22 December 2026):
``make checks`` passed 12 of 13 and ``make checks-b0`` 9 of 11. Flat timing
passed on both steppings: ``func`` setup +15.3 ps at SS and hold +9.6 ps at
FF, ``clk`` insertion 530.4 ps and skew 90.3 ps over 43,080 flops (B0 530.6
and 90.5 ps). The view comparison passed on A0 with every class within 1.4 ps
and failed on B0 at one pin, the flag's crossing out of bank 1, 3.7 ps
pessimistic (open as ``b0_boundary_timing``). The top's drop analysis did not
run on either stepping and counts as failed, because it stops when a
partition's sign-off run did not pass and the bank's runs are open. SLVT
8.5%, 4.0% and 13.9%, spares 2.16%, 2.06% and 2.27% with the farthest flop
7.9, 8.2 and 11.5 um, 164,203 placed cells, and every other check passed.

Release 1.1 (``runs/release-1.1.rst``, commit a6a7082, 22 December 2026):
``make checks`` passed 11 of 12 and ``make checks-b0`` 9 of 10. Both failed
flat timing on hold at FF, -1.9 ps (TNS -9.0 ps) on A0 and -2.4 ps (TNS
-17.9 ps) on B0, from port 0's CXL inputs into the port unit's input flops
(open as ``flat_timing_hold``). Flat ``func`` at SS: setup +3.4 ps (B0 +3.1
ps), ``clk`` insertion 508.1 ps and skew 61.2 ps over 43,083 flops. The top
then had 55,915 placed cells, SLVT 16.1%, spares 2.31% in 143 clusters with
the farthest flop 11.2 um, and the top's drop analysis read 1.345% (VDD) and
1.367% (VSS) at the partitions' pins and 0.636% and 0.621% at its own cells.
The partitions' figures equal those below.

The figures below come from the release run of 21 December 2026
(``runs/release-1.0.rst``): ``make checks`` on the A0 finals and ``make
checks-b0`` on the B0 finals of one clean build, each level's netlist, DEF and
SPEF from the same runs. Every check passed, 11 of 11 and 9 of 9. CI runs the
scan check of the placed bank and the four-state run of the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Spares
     - Farthest flop
     - Chain lengths
   * - ``lst_bank``
     - 20,054
     - 1,829 (9.1%)
     - 2.17%, 52 clusters
     - 7.9 um
     - 1,427 each
   * - ``lst_port``
     - 27,481
     - 1,088 (4.0%)
     - 2.06%, 68 clusters
     - 8.2 um
     - 2,058, then 2,059 three times
   * - ``lst_top``
     - 53,707
     - 9,083 (16.9%)
     - 2.01%, 122 clusters
     - 12.7 um
     - the partitions' 20, then 3,996, 3,997, 3,997 and 137 on ``ring_clk``

At the top, 118 spare flops are clocked by ``clk`` and 5 by ``ring_clk``.
Every chain shifted at its traced length with no mismatch. The workload run
passed in four states on the RTL and on the routed netlists, with no unknown
control output, and gave a request latency of 12 cycles. B0 gives the same
cells, SLVT share, spares and chains, since its changes add, remove and move
no cell, and its four-state runs pass with the same latency.

.. list-table::
   :header-rows: 1

   * - Stepping, mode, corner
     - Setup WNS
     - Hold WNS
     - ``clk`` insertion
     - ``clk`` skew
   * - A0 ``func``, SS
     - +13.7 ps
     - +37.3 ps
     - 516.8 ps
     - 64.5 ps
   * - A0 ``func``, FF
     - +217.9 ps
     - +4.6 ps
     - 341.3 ps
     - 54.6 ps
   * - A0 ``shift``, SS
     - +778.2 ps
     - +37.3 ps
     - 516.8 ps
     - 64.5 ps
   * - A0 ``shift``, FF
     - +897.5 ps
     - +4.6 ps
     - 341.3 ps
     - 54.6 ps
   * - B0 ``func``, SS
     - +13.4 ps
     - +37.3 ps
     - 518.9 ps
     - 66.5 ps
   * - B0 ``func``, FF
     - +217.6 ps
     - +0.3 ps
     - 342.0 ps
     - 55.2 ps
   * - B0 ``shift``, SS
     - +45.2 ps
     - +37.3 ps
     - 518.9 ps
     - 66.5 ps
   * - B0 ``shift``, FF
     - +553.7 ps
     - +0.3 ps
     - 342.0 ps
     - 55.2 ps

The flat timing covers 43,061 flops on ``clk`` and 143 on ``ring_clk``, whose
insertion is 107.7 ps and skew 2.7 ps at SS. The stepping comparison found
the 33 device and local-interconnect layers and the cell placement equal at
every level.

Earlier sets of the same layout pass failed some of these checks, and the
flow or the constraints were changed for each. The flat timing found setup misses of up to
26.6 ps on the CXL inputs into the port unit and hold misses of up to 27.2 ps
into the SRAM pins at FF, and in ``shift`` mode a miss of 1,581 ps on the
``ring_clk`` chain, whose ports were timed against ``clk``. The spare check
found 1.92% in the bank and 1.80% at the top, where the clusters had been
sized before the clock tree and hold repair grew the cell area.
