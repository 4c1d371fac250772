Scan enable timing in shift
===========================

Until commit 21f5846 no path from ``scan_en`` was timed, in any mode or at
any level. The func constraints held it at 0 by case analysis and the shift
constraints held it at 1, so the input delays that both modes gave the port
(100 ps in func, 2,000 ps in shift at the top, 600 ps at a partition pin)
applied to nothing. The SE pins of every scan flop and the scan enables of
every clock gate, the 88 macro clock gates among them, had no setup or hold
check, and the hand-off SDC told the chip nothing about when ``scan_en`` must
settle.

Before
------

The flat timing script (``scripts/flat_timing.tcl``) now walks every endpoint
that ``scan_en`` reaches and counts those timed from it. Run with the shift
constraints of commit 3d9a50a on the layouts below, it finds no timed path:

.. code-block:: text

   lst_bank  FAIL shift slow: scan_en setup timed to none of its 5759 endpoints
   lst_bank  FAIL shift slow: scan_en hold timed to none of its 5759 endpoints
   lst_port  FAIL shift slow: scan_en setup timed to none of its 8318 endpoints
   lst_port  FAIL shift slow: scan_en hold timed to none of its 8318 endpoints
   lst_top   FAIL shift slow: scan_en setup timed to none of its 43802 endpoints
   lst_top   FAIL shift slow: scan_en hold timed to none of its 43802 endpoints

(``FLAT_SDC`` set to each level's shift SDC of 3d9a50a, ``FLAT_LEVEL`` to the
partition, on the layouts of a scratch build of 21f5846. Both corners read
the same at every level. On the build of db954ac below the counts are 5,759,
8,318 and 43,810, again with none timed.) ``make flat-timing-scan-cases`` repeats this on the
port unit with ``tests/cases/scan_en_held_in_shift.sed``, and also fails a
func mode that leaves ``scan_en`` free.

The change
----------

* The shift constraints of every level hold no port constant. ``scan_en`` is
  timed, rising and falling, against its input budget: 2,000 ps at the top,
  600 ps at a partition pin, from the mean clock arrival. The func
  constraints keep the case analysis at 0, with its reason above it.
* At the top, ``scan_en`` is timed against ``clk`` and also reaches the
  ``ring_clk`` registers of the ring node. The ring and core crossing bounds
  (``set_max_delay 1000 -ignore_clock_latency`` and the hold false paths)
  started at the clocks, which would have bounded that path to 1,000 ps and
  taken its hold check away. In shift they now start at the registers of each
  clock (``all_registers -clock``, which also returns the five partitions, so
  every register-to-register crossing keeps its bound), and ``scan_en`` into
  the ring node is timed at the shift period like every other ``scan_en``
  path. Func keeps the clock form, since ``scan_en`` is constant there.
* The partitions' timing views are written without the case analysis on
  ``scan_en``, so that they carry its setup and hold arcs. The top's func
  mode holds the port at 0 itself.
* Every earlier layout stage repairs in func, where ``scan_en`` is constant,
  so a new stage (``flow/stages/shift_hold.tcl``) times the routed database
  in shift at SS and FF on its own extraction, buffers the ends that miss the
  hold margin (the router's option for ends under the margin alone, in its
  hook, so that func's own hold paths are left
  as func's repairs made them), and routes the changed nets again. The final
  stage goes on from it.

First layout timed in shift
---------------------------

A scratch build of the constraints and views of 21f5846, made before the new
stage was added, met setup everywhere and missed hold in the port unit. Thirteen SE pins of port 2's response registers sit on the port unit's
own ``scan_en`` net, next to the pin, with no buffer between:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_port[2].u_s2m.halves[64][0]$_DFFE_PP_
   Path Type: min   Corner: slow
       14   12.8   75.1   31.6  230.3 v scan_en (in)
                  75.4    2.4  232.7 v g_port[2].u_s2m.halves[64][0]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
                               251.4 ^ g_port[2].u_s2m.halves[64][0]$_DFFE_PP_/CLK
                        8.2  259.6   library hold time
                               -26.9   slack (VIOLATED)

The flop's clock comes 44.7 ps after the reference register, and the input
delay's minimum of 0 gives the data no more than the pin's own wire. At FF
the same pin read -22.3 ps. The bank's worst ``scan_en`` hold was +55.2 ps
at SS and +18.8 ps at FF.

On that build the new stage added 4 buffers to the port unit, which then
read +61.4 / +16.0 ps at SS / FF on its own extraction, none to the bank,
and 23 to the top, whose worst shift hold had been +0.9 ps on the scan-in
pin of one of its own registers, under the margin of 10 ps.

Port buffer
-----------

The first start of the release run (22:24 UTC, commit 92a791b) failed the
bank's electrical check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 77 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Sign-off asks for a buffer at every port that switches. Held constant in
both modes, ``scan_en`` had not counted. ``buffer_ports`` leaves out inputs
under case analysis, and func holds ``scan_en`` at 0, so the bank's pin drove
SE pins directly. The placement stage now inserts a port buffer on
``scan_en`` at its pin at every level before repair builds the tree (commit
db954ac), and the run was started again.

With the port buffer the flops nearest the pin lost the pin's own short
path, so hold moved at every level. The stage's figures on the build of
db954ac, on each level's own extraction (``reports/shift_hold.*``):

.. list-table::
   :header-rows: 1

   * - Level
     - ``scan_en`` hold before, SS / FF (ps)
     - Buffers added
     - ``scan_en`` hold after, SS / FF (ps)
   * - lst_bank
     - +18.6 / -0.6
     - 1
     - +65.5 / +20.3
   * - lst_port
     - +10.1 / -12.0
     - 3
     - +80.5 / +19.3
   * - lst_top
     - +82.1 / +25.2
     - 4
     - +82.1 / +25.2

The top's four buffers went on other shift hold paths, whose worst rose from
+4.2 to +10.1 ps.

After
-----

Flat timing on the build of db954ac (``make flat-timing`` for the top with
both partitions; ``FLAT_LEVEL`` for a partition alone), worst slack of the
paths from ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints timed
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - lst_bank
     - 5,759 of 5,759
     - +7,453.8 / +8,422.4
     - +62.4 / +18.8
   * - lst_port
     - 8,318 of 8,318
     - +7,583.6 / +8,507.9
     - +80.8 / +19.6
   * - lst_top, flat
     - 43,810 of 43,810
     - +2,849.2 / +5,543.0
     - +81.5 / +24.5

In func every level times none of them, as the constraints ask. The release
run of this change (``runs/release-2.2.rst``) judges the same layouts in
sign-off's shift mode at every level and stepping.

What is left
------------

The worst setup path is the top's ``scan_en`` to a tag macro's write gate in
bank 3. It passes 49 buffers and inverters in a row, the top's slew repairs
and then the bank's, and arrives 4.94 ns after the pin at SS. The budget
holds with 2.8 ns to spare, but the tree is a chain of slew buffers laid along the wire rather
than a tree built for the net's 43,810 loads. This is listed as a weakness;
building a designed ``scan_en`` tree is not part of this change.
