Macro pin access
================

Release 2.0's port unit was the first to leave a routing spot unsolved. The
router ended with four M4 violations at port 3's M2S queue macro
(``route.drc.rpt`` of the release run):

.. code-block:: text

   violation type: Corner Spacing
        srcs: net:VDD net:net9728
        bbox = (98.8160, 88.1040) - (98.8210, 88.1280) on Layer M4
   violation type: Lef58SpacingEndOfLine
        srcs: net:VDD net:net9728
   violation type: Metal Spacing
        srcs: net:net9728 inst:g_port\[3\].u_m2s.u_queue.u_macro
        bbox = (98.7640, 88.0800) - (98.8210, 88.1040) on Layer M4

What changed at the spot
------------------------

Both releases place the macro at the same x, mirrored, with its pins on the
east edge at x = 98.864 um. Its own VDD shapes on M4 run across the macro and
end 48 nm inside that edge, 24 nm above and below the pins, and its M4
obstruction starts 100 nm inside. The macro grid joins those shapes to the
M5 straps 0.8 um further in, so no grid shape lies at the pin edge.

* Release 1.2 drove ``wdata_in[53]`` from a cell 2.5 um east of the macro,
  and the router came in along the pin's M4 track.
* Release 2.0 drives it from a slew buffer (``load_slew9732``) 29 um to the
  south. The router brought the net north on M5, on the track at x = 98.844,
  20 nm inside the macro's edge, and dropped a via onto the pin. That via's
  M4 pad reaches 43 nm into the macro. It ends 5 nm from the VDD shape
  (24 nm is the end-of-line spacing) and 57 nm from the obstruction (a wide
  shape needs 72 nm). The clock gate and its buffers stand 8 um away, at the
  macro's clock pin.

The cause is the M5 track over the pin column, which every macro with that
placement has, and not the net: the router could take such a via at any of
those pins, and in release 2.0 it did once.

Class fix
---------

The floorplan now blocks, over each macro, every M5 track that crosses the
macro's pin column (``guard_macro_pin_edges`` in the floorplan procedures,
called by the bank and port unit floorplans for every macro they place). A
pin is then reached along M4 or by a via on the next track outside the edge,
whose pad ends 19 nm inside and clears the power shapes. The floorplan check
(``make check-LEVEL``) looks at every macro of the level: for each signal pin
it takes each track of the layer above that crosses the pin, puts the
default via's pad there, and tests it against the macro's other shapes on the
pin layer (the width table's spacing alongside them, the end-of-line rule past
a corner). A pad that overlaps another shape is never taken and is not
counted. A pin whose pad lands within spacing on an unblocked track is a
fault. On a DEF without the blockages (``sed -f
tests/cases/macro_pin_guards_removed.sed``) it fails.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Signal pins
     - Crowded pins, release 2.0
     - Crowded after the fix
     - Tracks blocked
   * - lst_bank (each of four)
     - 10
     - 1,942
     - 832
     - 0
     - 5
   * - lst_port
     - 8
     - 1,680
     - 840
     - 0
     - 4

Over the 48 macros this is 4,168 crowded pins of 9,448 in release 2.0 and
none afterwards. The top places no macro of its own.

A first try moved each macro by less than one M5 track towards its pins, so
that the next track lay 4 nm outside the edge and none crossed the pins. The
bank routed clean, but the port unit's M2S macros then left 361 violations
(cut spacing on V4 and end-of-line spacing on M4, at all four pin columns):
the router reached their pins through two vias on that one track. That try
was dropped for the blockage.

Results
-------

With the blockages alone (scratch build from release 2.0's netlists), both
partitions routed with no violation, and ``signoff run --only slack,routing``
read:

.. code-block:: text

   lst_bank  PASS  slack     36 of 36 items passed
             PASS  routing    6 of 6 items passed
             figures: setup_slack_ns=0.075515 hold_slack_ns=0.004199
   lst_port  PASS  slack     36 of 36 items passed
             FAIL  routing    6 of 9 items passed
             fail pending/rules/Corner_Spacing/M4: nothing fails under the
             pending row lst_port*:routing:rules/Corner_Spacing/M4: remove the row

so the port unit's three routing rows leave the pending list. Both partitions
lost setup margin against release 2.0 (+97.7 and +105.2 ps): their worst
paths now run from a late register to an early one within the tree's 30 ps
skew bound (bank ``u_retry.gen_entry[9].asleep_bit`` to
``u_lookup.l1_bundle[52]``, 57 ps of skew on the flow's estimate). The
release run's figures are in :doc:`release-2.1`.
