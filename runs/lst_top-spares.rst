lst_top: spare clusters and the second global placement
=======================================================

Spare clusters go in after the first global placement, on a grid over the flops, and their scan flops join
the chains that are stitched right after. The placement stage then ran a second, timing-driven global
placement. That pulled the spares along their clock and scan nets and moved the top's flops through the
channels, so the farthest flop ended 52.8 um from a spare scan flop, against the specification's 25 um.

The first global placement is now timing- and routability-driven, and the placement stage only buffers,
repairs and legalizes. The flops then stay close to the grid that the clusters were made for.

.. list-table::
   :header-rows: 1

   * - Farthest flop from a spare flop, after placement
     - lst_bank
     - lst_port
     - lst_top
   * - second global placement
     - 10.6 um
     - 13.7 um
     - 52.8 um
   * - none
     - 10.4 um
     - 10.3 um
     - 17.5 um

At placement the bank went from +30 to +88 ps and the top from +6 to -57 ps. The top's failing paths, the
read mux and the credit loop, are taken up in the record of the top's placement.
