Partition views against their netlists
======================================

Release 1.1 (commit a6a7082) failed the project's flat timing on hold at FF,
-1.9 ps from port 0's CXL inputs into the port unit, while the top's own
sign-off read +8.4 ps on the same layout. The two runs differ in more than
the partitions' views, so we first built one comparison that differs in the
views alone (``make boundary-timing``, described in :doc:`../doc/checks`,
section Partition views against netlists). It times the top twice in each
mode and corner, once with the partitions' timing views and once with their
routed netlists, on the same SPEF, derates and constraints, and with the port
budgets counted from one fixed register.

The layouts
-----------

Both layouts were built on this machine on 22 December 2026.

* Release 1.1: the release commit's layouts, rebuilt from commit 62f671c, whose
  design and flow inputs are those of a6a7082. Their partition views are the
  release's. For the comparison each level's final database was extracted
  once more with the kit's via resistances (the extraction that every stage
  now uses), since the router's SPEF of the top predates its closure edits
  and lacks 13 nets.
* Release 1.2: the finals of the release run (runs/release-1.2.rst).

Paths that touch no partition
-----------------------------

Before any partition pin was read, every top endpoint was compared over the
paths that start at a top register or input and touch no partition. They
agree within 0.1 ps, so the two runs time the top itself alike.

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints, SS / FF
     - Largest difference, SS / FF
   * - release 1.1
     - 23,969 / 23,965
     - 0.053 ps / 0.037 ps
   * - release 1.2
     - 23,966 / 23,962
     - 0.012 ps / 0.008 ps

The clock arrival at each partition's clock pin, early and late, differs by
at most 1.3 ps between the runs on release 1.1 (the views' pin capacitance
against the partitions' first clock buffer) and by at most 0.4 ps on
release 1.2.

Release 1.1: every class fails
------------------------------

A gap is the views' slack minus the netlists' slack at the same pin, so a
positive gap is a view that reads better than its netlist. ``func`` is shown.
``shift`` gives the same figures, since the CXL and mesh budgets are the same
in both modes.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Setup at SS, worst / mean gap
     - Hold at FF, worst / mean gap
   * - top inputs into a partition
     - 144
     - +78.97 / +0.49 ps
     - +39.96 / +18.74 ps
   * - partition outputs to top outputs
     - 292
     - +165.06 / +120.53 ps
     - -80.25 / -62.41 ps
   * - top registers into a partition
     - 698
     - +86.27 / -5.24 ps
     - +37.57 / +20.96 ps
   * - partition outputs to top registers
     - 637
     - +167.51 / +91.73 ps
     - -80.92 / -46.90 ps

No partition pin has its worst path starting or ending in another
partition, since the top registers every crossing between them, so the class
"partition to partition through the top" is empty. 269 pins are untimed in both runs (tied outputs and unread
inputs).

Cause
-----

The worst hold gap is port 0's ``cxl_ndr_data[41]``, +35.97 ps through the
view against -4.00 ps through the netlist (lines that differ, clock tree lines
left out):

.. code-block:: text

   views                                                  | netlists
   6.93  0.15 284.11 v u_port/cxl_ndr_data[41] (lst_port) | 7.14  0.23 284.32 v u_port/input8164/A (HB2xp67)
                                                          | 9.37 21.13 305.46 v u_port/input8164/Y (HB2xp67)
                                                          | 11.93 31.59 337.09 v u_port/hold9988/Y (HB3xp67)
              284.11   data arrival time                  |           337.13   data arrival time
                                                          | 23.32  2.97 327.09 ^ u_port/...ndr_header_in[9]$_DFF_P_/CLK
        8.00  200.05   clock uncertainty                  |      8.00  335.09   clock uncertainty
       48.09  248.14   library hold time                  |      6.03  341.12   library hold time
               35.97   slack (MET)                        |            -4.00   slack (VIOLATED)

The view's hold constraint at the pin is 48.09 ps. From the netlist it is the
port unit's clock tree to that register (135.0 ps from its clock pin) plus the
register's 6.03 ps, less the 53.0 ps through the input buffer and hold cell:
88.1 ps, 40 ps more.

The worst setup gap is bank 2's ``sts_retries[2]``, +343.10 ps through the
view against +175.59 ps through the netlist. The view's clock-to-output arc is
303.26 ps. Through the netlist the bank's clock tree takes 220.3 ps, the
register 71.9 ps, and an ``INVx1`` drives 13.4 fF of wire to the output buffer
with a 146.7 ps slew, which with the buffer makes 468 ps.

Both views lack the partition's wires. The layout tool's extraction reaches
the timer only through a SPEF that is written and read back, and the views
stage extracted without doing so, so ``write_timing_model`` timed each
partition as if it had no wire at all. The same held for the reports of the
route and ECO stages, the bank's reserve report and the B0 timing report; the
top's closure stage alone wrote and read its SPEF. A port unit view written
from the same database with its wires read back gives the fast clock tree
path as 116.1 to 143.4 ps where the release view gave 83.6 to 103.6 ps, and a
hold constraint of 82.45 ps at ``cxl_drs_data[38]`` (zero slews) where the
release view gave 46.33 ps.

Mend
----

One extraction step now serves every stage that times a routed database
(commit 1a31dd3). It adds the kit's via resistances, which the extraction
rules leave out and sign-off uses, extracts, writes the SPEF and reads it
back. The views, the route and ECO reports, the reserve and B0 timing reports
and the top's closure all use it, and each level's final stage writes
``final.spef`` after any closure edit, which the flat check, the comparison,
B0 and the hand-off read. The views' format carries the cause, so no margin
on the top's repair was needed.

Release 1.2: every class within 2 ps
------------------------------------

The release run's finals, A0, with the views written with their wires (the
same figures in ``shift``):

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Setup at SS, worst / mean gap
     - Hold at FF, worst / mean gap
   * - top inputs into a partition
     - 144
     - +0.08 / +0.01 ps
     - -0.07 / -0.01 ps
   * - partition outputs to top outputs
     - 292
     - -0.89 / -0.18 ps
     - -0.46 / -0.05 ps
   * - top registers into a partition
     - 698
     - +0.10 / +0.04 ps
     - -0.07 / -0.04 ps
   * - partition outputs to top registers
     - 637
     - -1.03 / -0.28 ps
     - -1.39 / -0.19 ps

The largest gap left is -1.39 ps, at bank 0's ``cpl_data[6]`` (hold through
the view 129.55 ps, through the netlist 130.94 ps), on the safe side. Port
0's CXL inputs, where release 1.1 missed, are now within 0.07 ps, and the
flat hold at ``cxl_drs_data[2]`` is +24.0 ps: the tree builder, which now
sees the port unit's real insertion, brings its clock pin earlier against the
top's registers, and the top's hold repair sees those inputs as they are.

On the B0 layouts every class is within 1.4 ps but one pin: the B0 flag's
crossing from bank 1 (``spare_out[0]``) reads 3.7 ps worse through the
bank's view at SS (243.26 against 246.94 ps of setup slack). The bank drives
it with a weak hold cell kept from A0 (slew 263 ps at the top's spare
``NOR2x1``), and the view, which sees the top's net as one load, overstates
that slew by 7 ps. The gap is on the safe side, B0 may add or resize no cell,
and the pin is listed as open (``b0_boundary_timing``).

The reference arrival
---------------------

The specification now states that the top's port budgets count from the mean
clock arrival over the top's own registers (:doc:`../doc/specification`,
section Targets). The top's sign-off can see only those, and the flat check
used to count the partitions' registers too: on the release 1.1 layout the
mean over the top's 12,016 registers is 428.4 ps at SS, and over all 43,083
registers it is later. The flat check now uses the same rule
(``scripts/top_reference.tcl``). In every mode and corner it picks the same
reference register as the views run of the comparison, which takes it from the
constraints' own rule with the partitions seen as views.

The flat script against a partition's sign-off
----------------------------------------------

The flat script was run on the port unit alone (``FLAT_LEVEL=lst_port``) at
SS and FF in ``func``, once on the sign-off run's own SPEF and once on the
layout's ``final.spef``, and compared with the port unit's whole sign-off run
in the release run (runs/release-1.2.rst):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
   * - sign-off
     - +108.08 ps
     - +8.55 ps
   * - flat script, sign-off's SPEF
     - +108.1 ps
     - +8.9 ps
   * - flat script, layout's SPEF
     - +98.9 ps
     - +8.2 ps

Two differences remain. The layout tool's extraction reads setup 9.2 ps and
hold 0.7 ps worse than sign-off's on the same database, so the flat check
errs on the safe side. With the same SPEF, hold differs by 0.35 ps. The two
runs take different reference registers near the mean (sign-off at FF
``g_port[3].u_m2s.g_input[2].u_input.g_entry[1].entry[8]``, the script
``g_port[0].u_m2s.m2s_data[33]``), since sign-off picks it from arrivals at
every corner of its session and the script from the one corner it loads. We
take that to be the 0.35 ps but did not trace it further.

Which change took the margin in release 1.1
-------------------------------------------

The first release 1.1 run (5425929) read +6.2 ps of flat hold and the release
(a6a7082) -1.9 ps, at ``cxl_drs_data[2]`` into
``g_port[0].u_s2m.drs_header_in[2]``. The only change between them sizes the
top's spare clusters for a final cell area 1.45 times that of placement, which
moves the top's placement and so its clock tree. Both layouts were built here
and timed with the flat check of their own commit:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - 5425929
     - a6a7082
   * - reference register clock (launch)
     - 273.67 ps
     - 279.41 ps
   * - data at the port unit's register
     - 333.29 ps
     - 338.82 ps
   * - port unit clock pin (capture)
     - 178.31 ps
     - 191.88 ps
   * - port unit register clock
     - 312.03 ps
     - 325.60 ps
   * - hold slack
     - +6.17 ps
     - -1.87 ps

The data path inside the top and the port unit is the same within 0.2 ps. The
rebuilt tree reaches the port unit's clock pin through two more trunk buffers,
13.6 ps later, while the reference register moved 5.7 ps, so the capture
clock took 7.9 ps of the margin. The views showed those inputs 39 ps better
than they were, so the top's hold repair never worked on them in either
layout, and the margin was whatever the tree left.

The top's clock tree with wired views
-------------------------------------

With wires in the views, the tree builder sees each partition's real
insertion (a bank's slow clock tree paths, early and late at a sharp edge, went from 136 and 182 ps to 189 and
232 ps) and taps the partitions' clock pins earlier. The first layout with the
mended views, at the tree's old skew bound of 50 ps, read flat setup -90.1 ps,
hold -3.6 ps and skew 125.6 ps. The worst paths launched from registers behind
the top's clock gates. At the tree stage their branches were within the bound,
but once routed the nets behind the gates carried 1.2 to 1.8 times the
capacitance that the placement estimate gave them, and the latest register's
branch took 173 ps behind its gate where 116 ps was estimated. That gate stood
140 um from its registers.

We then laid out the top with each change that addresses this, one at a time
and each from synthesis, and judged each by the flat check on the routed
layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flat setup, SS
     - Flat hold, FF
     - Flat skew, SS
   * - tree bound 50 ps (the old setting)
     - -90.1 ps
     - -3.6 ps
     - 125.6 ps
   * - tree bound 30 ps at every level
     - +15.3 ps
     - +9.6 ps
     - 90.3 ps
   * - as above, with a slew closure on the routed bank
     - -87.2 ps
     - -17.5 ps
     - 119.9 ps
   * - as above, with each clock gate moved to its registers before the tree
     - -71.3 ps
     - -14.1 ps
     - 103.6 ps
   * - as above, with estimates from the extraction rules from the tree on
     - -72.0 ps
     - -19.7 ps
     - 105.7 ps
   * - as above, with estimates from the extraction rules in every stage
     - +6.6 ps
     - -9.5 ps
     - 118.2 ps
   * - partitions at 50 ps, top at 30 ps, bank slew closure
     - -146.3 ps
     - +5.2 ps
     - 106.3 ps
   * - as above, with the clock gates moved
     - -119.8 ps
     - -0.1 ps
     - 102.4 ps

Only the second met every flat target, and the 8 buffers of the bank's slew
closure alone, through the bank's views, turned it into the third. The top's
tree and repair are that sensitive to their inputs, so we do not claim a cause
beyond the estimate of the gated branches, and the release keeps the second
setting: a tree bound of 30 ps at every level and no slew closure in the bank.
The bank then keeps three outputs 3 to 7 ps over the 320 ps slew limit at FF,
which stay open in the release (``signoff/pending``). A top tree that holds its
balance through routing, for example by building the gated branches against
extracted wire values, is the next step on the top.
