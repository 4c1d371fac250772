Sign-off of the closure finals and of B0
========================================

These are the whole runs of the sign-off command (``--record``) on the
finals that this round of closure left: the bank of 14:20 and the port unit
of 14:24 (both rebuilt with shared macro ties and scan chains stitched by
clock leaf, ``runs/cells.rst``), the top of 16:27 (the stop pools of commit
dbd080c with the final closure, ``runs/lst_top-relayout.rst``), and the B0
bank built from the bank's final by ``make b0-lst_bank``. The bench was that
of commit d20ee9c in every run. They ran one at a time, with 8 or 10 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Started (UTC)
     - Time
     - Verdict
     - Setup / hold
   * - ``signoff/lst_bank.toml``
     - 16:11
     - 20 min 49 s
     - SIGNOFF PASS, 28 passed
     - +76.3 / +11.4 ps
   * - ``signoff/lst_port.toml``
     - 16:34
     - 16 min 21 s
     - SIGNOFF PASS, 28 passed
     - +108.2 / +9.0 ps
   * - ``signoff/lst_top.toml``
     - 16:53
     - 46 min 27 s
     - SIGNOFF OPEN, 28 passed, ir open
     - +28.9 / +3.5 ps
   * - ``signoff/lst_bank_b0.toml``
     - 17:40
     - 12 min
     - SIGNOFF PASS, 29 passed
     - +76.3 / +11.4 ps
   * - ``signoff/lst_top_b0.toml``
     - 17:52
     - 44 min
     - SIGNOFF FAIL, 27 passed; power, ir and levels stopped
     - +28.8 / +4.5 ps

The last lines of each run::

   SIGNOFF PASS lst_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lst_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lst_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lst_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lst_top_b0 (not signed off): 27 passed; failed: power, ir, levels; not applicable: antenna, rebuilt, faults, record

The top's one open check is the static drop in the check's model of a
hardened partition (``runs/lst_top-ir-feed.rst``)::

   OPEN  ir           0 of 2 items passed, 1458 s
        fail drop/VDD: 11.246 % (at most 2), 78.7 mV at u_bank3 (449.988, 96.78) [open: tool: ...]
        fail drop/VSS: 8.1147 % (at most 2), 56.8 mV at u_bank3 (449.796, 96.778) [open: tool: ...]

The B0 top's run was started before the port unit's B0 run, and its
configuration reads the partitions' B0 sign-off reports for their power::

   ERROR power        0 of 1 items passed, 905 s
        error run: macro.report: there is no file build/signoff/lst_port_b0/report.json
   ERROR ir           0 of 1 items passed, 905 s
   ERROR levels       0 of 1 items passed, 0 s

Its DRC passed on the B0 GDS::

   PASS  drc          3 of 3 items passed, 2328 s
        note: the deck ran on 200 of the die's 1000 windows; --seed draws others

That was an error of run order, not of the design: ``make signoff`` runs
the B0 levels as bank, port unit, top. The port unit's B0 whole run was not
made before the landing, so neither is repeated here.

Not run: ``make signoff`` from a clean checkout, the port unit's B0 whole
run, and a repeat of the B0 top's.

All three were run later, in the release run (``runs/release-1.0.rst``).
