Scan chain tail and equivalence
===============================

A power check of a trial bank (``signoff run --only power``, 23 December
2026) stopped in the workload run on the bank's final netlist:

.. code-block:: text

   ERROR power  0 of 1 items passed, 241 s
         error run: the workload test=workload,seed=1 fails on the final netlist:
         cycle 1208: M2S for line 030670088a, which has no request

Sign-off's equivalence check on the same final then failed:

.. code-block:: text

   FAIL  equiv  4 of 6 items passed, 25 s
         fail registers: 51 of 5723 registers' next states differ from the
         synthesised netlist: u_lanes.gen_lane[0].gen_slot[0].entry[11], ...
         fail macros: 8 of 1302 macro inputs differ from the synthesised
         netlist: u_lookup.gen_way[7].u_tag.u_macro/raddr_in[3], ...

The same check on each stage's DEF of that bank found the placed netlist
equal and the clock stage's netlist unequal. Writing the database after each
step of the clock stage found it unequal right after the bank's clock
script, before any timing repair. With the restitch by clock leaf left out,
that netlist was equal.

Cause
-----

The restitch takes every flop of a chain off its scan input and links the
flops again leaf by leaf, and then moves the pin that leads on to
``scan_out`` from the old last flop's output to the new last flop's. That
pin can be the input of a buffer that the repairs after global placement
put on the old last flop's output. Where that buffer also drives the flop's
own loads, moving its input hands those loads the new last flop's value.
Release 2.0's layouts did not meet the case, which depends on which flop
ends a chain after the restitch and on where the repairs put buffers.

Fix
---

The tail now moves through a buffer only where everything that the buffer
drives leads to the scan output, and otherwise at the port itself
(``chain_tail`` and ``leads_only_to`` in the scan procedures). The bank's
clock stage netlist of the same trial is then equal to the synthesized
netlist (``PASS equiv 6 of 6``). The release run's equivalence checks are in
:doc:`release-2.1`.

Not checked: the placed stage of each level is held to the RTL by CI's
equivalence job, and the final by sign-off, but nothing checks the clock
stage on its own, so a fault of this kind shows only at sign-off.
