lst_top: clock-gate enable slew and completion port skew
=========================================================

.. image:: img/lst_top-relayout.png
   :alt: lst_top routed with the 0.288 um grid: signal wires now cross banks 0 and 1 on M6 and M7
   :width: 640

Both misses came with the 0.544 um M6 and M7 straps at 2.7 um, which cover
40% of each layer over the partitions. The top has no other layers there,
so every net and clock branch that crosses a bank runs on what is left of
M6 and M7, or goes round through the 12 um channels.

Enable slew of the completion queues
------------------------------------

Sign-off on the final of 11:07 found 29 pins over the 320 ps limit::

   fail slew/func/SS: 29 pins over; worst u_completion.g_bank[1].u_queue
   .g_entry[7].u_gate.u_icg/ENA 0.4483 ns (at most 0.32)

Each of the 12 entries of a completion queue has its own clock gate, whose
enable is ``push && (wr_ptr == i)``. The placer puts each gate beside the 51
flops that it clocks, but the decode of the enable stays by the write
pointer and the channel register. For bank 1 the decodes sat in the channel
between banks 1 and 2 at x = 309 um and the gates in the north channel at
x = 264 to 277 um, so each enable ran some 65 um, up the channel and west
along the north edge. The routed length of the worst enables was 70 to 86
um, and the worst was driven by a ``NOR3xp33`` that a rebuilt cone had left
behind.

With the 0.288 um grid the same netlist routes these enables 55 to 61 um,
over bank 1 on M6 and M7 rather than round it, and repair gives each a
drive strength of x2 or more. No enable is over the limit.

Port skew of the completion skid flops
--------------------------------------

The clocks check found eight port registers clocked more than 50 ps from
the mean arrival, the ``skid_valid`` flops of the completion stops and of
the request stops::

   fail port_skew/func/SS/clk: 0.056908 ns (at most 0.05),
   u_completion.g_stop[2].u_output.skid_valid$_SDFF_PP0_/CLK at 0.4796,
   mean 0.4227; 8 of 809 port registers over

The completion skid flops stand at x = 130 um, beside bank 0, and
``mesh_cpl_ready`` feeds them from the north edge at x = 106 um. In the
11:07 tree their leaf hung on a branch whose last two stages drove 56 and
43 fF, most of it wire over bank 0's straps, so that the last branch
buffer took 72 ps and the leaf 51 ps. The setup repair also leaned on the late clock: the path
from ``mesh_cpl_ready[2]`` was the top's worst (+38.6 ps at sign-off) and
carried three hold buffers (225 ps) in front of the flop::

   1   42.8   45.5   72.0 1389.2 ^ clkbuf_11_5__f_clk/Y (BUFx16f_ASAP7_75t_SL)
   9   18.3   36.0   51.2 1440.4 ^ clkbuf_leaf_76_clk/Y (BUFx8_ASAP7_75t_SL)
                 37.2    3.4 1443.8 ^ u_completion.g_stop[2].u_output.skid_valid$_SDFF_PP0_/CLK

With the 0.288 um grid the tree reaches the same flop at 371 ps instead of
444 ps, through a leaf of 13 sinks near it, the input path needs one hold
buffer, and its setup slack is +81.9 ps in the flow's own timing.

Before and after
----------------

Both columns are sign-off runs: the whole run on the 11:07 final, and
``signoff run --only electrical,clocks`` on a copy laid out from the same
netlist with the 0.288 um grid (M6 at 5.4 um, M7 at 10.8 um).

.. list-table::
   :header-rows: 1

   * - Item
     - 0.544 um grid (11:07 final)
     - 0.288 um grid (copy)
   * - slew, func and shift at SS
     - 29 pins over, worst 448 ps
     - 2 pins over, worst 345 ps
   * - port skew of ``clk``, SS / TT / FF
     - 56.9 / 57.9 / 58.6 ps, 8 registers over
     - 16.4 / 13.5 / 15.3 ps, none over

The two pins left over on the copy are one net:
``g_channel[1].u_channel.m2s_data[15]``. Hold repair put a weak
``HB2xp67`` at bank 1's ``m2s_data[15]`` pin (x = 264 um), and it drives 56
um of wire west to the channel register at x = 208 um. A second slew repair
on the global routes, after hold repair, was tried on a copy and added
5,308 buffers for edges over the partitions, which took the route WNS to
-289 ps, so it is not in the flow.

Such nets are mended on the routed database instead, by
``flow/lst_top/closure.tcl`` at the start of the final stage. It extracts
the routed top with the kit's via resistances, as sign-off does, frees
``scan_en`` of its case analysis because sign-off judges its slew too, and
gives every net over 310 ps a ``BUFx12f`` right after its driver before the
changed nets are routed again. On a trial of the new top RTL (netlist of
14:01, same grid) sign-off had found one such hold-buffer net and four
clock-gate ``SE`` pins of the ``scan_en`` tree at 335 ps. The closure
buffered five nets, the router ended with no violation, and sign-off then
passed every slew and capacitance item, with setup at +28.4 ps and hold at
+3.3 ps.

On the final of 16:27, built from the new top RTL with the closure, the whole
sign-off run passed every slew and capacitance item and every port register
of ``clk`` was within 50 ps of the mean arrival (45.5, 43.5 and 41.7 ps at
SS, TT and FF, :doc:`lst_top-relayout`). The worst are now the stops' input
registers behind their clock gates, not the completion skid flops.

Not checked
-----------

The copy's port skew was judged at the top's registers only, as the clocks
check does. Flat insertion delay and skew over all three levels were not
run on the copy.
