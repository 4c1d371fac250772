lst_bank: first route
=====================

The bank's first route left six violations, all of them between stacked tag macros::

   violation type: Metal Spacing
   	srcs: inst:u_lookup.gen_way\[0\].u_tag.u_macro inst:u_lookup.gen_way\[1\].u_tag.u_macro
   	bbox = (1.1800, 29.1040) - (9.3400, 29.1360) on Layer M4

The floorplan stacked each tag on the one below it, and place_macro moved each onto the M4 pitch, which left
32 nm between them. The tags' M4 obstructions run to their top and bottom edges, and wide M4 needs 72 nm of
spacing. The stacked tags now keep two M4 pitches (96 nm) apart.

.. list-table::
   :header-rows: 1

   * - Bank route
     - Router violations
     - Setup WNS (SS, extracted)
     - Hold WNS (FF)
   * - tags 32 nm apart
     - 6
     - +68 ps
     - +16 ps
   * - tags 96 nm apart
     - 0
     - +85 ps
     - +15 ps

Both timing figures were taken on ideal clocks, a fault of the route stage found later
(:doc:`all-route-clocks`); the violation counts stand.
