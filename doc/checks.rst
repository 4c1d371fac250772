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

The first two are asked for in the requirements (Requirements of the CXL.mem
far-memory load-store tracker, section Verification and sign-off). The SLVT
share and the latency are the specification's limits (:doc:`specification`,
section Targets).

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
inverts. A chain of 1,415 flops with no inverter between them returns the
complement of what went in, and one of 1,416 returns it unchanged. The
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
last line is not ``BENCH PASS``.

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
understood, and when the log does not end in ``BENCH PASS``. ``LATENCY_LOG``
points the check at another log, such as that of the netlist run.

Bad inputs
----------

Every check was seen to fail once on a bad input. The edits are ``sed``
scripts in ``tests/cases/``, applied to a copy under ``build/checks/bad/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - ``sed -f tests/cases/scan_link_cut.sed build/lst_bank/final.v >
       build/checks/bad/lst_bank_cut.v``, then ``make scan-lst_bank
       SCAN_NETLISTS_lst_bank=build/checks/bad/lst_bank_cut.v``
     - the trace stops after 3 flops of chain 1 and finds 1,413 scan flops on
       no chain, and in simulation chain 1 never delivers the single one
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

Results
-------

These figures come from the routed netlists of the first complete layout
pass (``build/LEVEL/final.v``), and from the RTL that they were built from.
CI runs the scan check of the placed bank and the four-state run of the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Chains
     - Chain lengths
   * - ``lst_bank``
     - 22,154
     - 1,102 (5.0%)
     - 4
     - 1,415, 1,416, 1,415, 1,416
   * - ``lst_port``
     - 31,404
     - 118 (0.4%)
     - 4
     - 2,059 each
   * - ``lst_top``
     - 31,360
     - 1,261 (4.0%)
     - 24
     - the partitions' 20, then 2,478, 2,478, 2,478 and 135 (``ring_clk``)

Every chain shifted at its traced length with no mismatch. The workload run
passed in four states on the RTL and on the routed netlists, with no unknown
control output, and both gave a request latency of 12 cycles.
