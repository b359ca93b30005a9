==============================================================================
DRC of the top
==============================================================================

.. sectnum::

Result
======

The whole sign-off of the top at commit f51a7dc failed drc on four rules
that stock blocks do not break. Two grid settings of the top cleared three
of them. The fourth, one marker, needs a change to a script that the
signed-off partition also reads, and stays open. The deck ran on the same
225 of 1,122 windows before and after.

The markers per rule are given in the following table.

============  ======  =====
Rule          Before  After
============  ======  =====
M6.W.2        299     0
M5.W.3        72      0
V7.M7.EN.1    38      0
V0.M1.AUX.3   1       1
============  ======  =====

Causes and fixes
================

* M6.W.2 and V7.M7.EN.1: where a partition's 0.12 um M5 pin crosses a
  1.6 um M8 strap, the grid drew an M6 landing 1.536 um tall, over the
  640 nm limit, and a V6 array of 20 rows under a V7 array of 21, which
  left the end cuts of V7 unenclosed. The M8 straps are now 0.64 um wide,
  which gives a 600 nm landing and equal arrays of 8 rows.
* M5.W.3: an M7 strap straddled the gap between the two staging SRAMs and
  covered 0.364 um of one's M4 supply pins, so its V4 arrays had five cuts
  and a 336 nm M5 landing, an even multiple of the M5 width. The M7 offset
  moves from 2.0 to 3.0 um, so each strap pair lies wholly on or off the
  SRAM pins.
* V0.M1.AUX.3: the router jogs on M1 between two M1-M2 vias on one cell
  pin. A trial with the top's detailed routing starting at M2 drew no M1
  and had no router or antenna violation, but the detailed-route script is
  an input of the partition's stages, whose sign-off would have to be run
  again.

Routed timing at SS moved from +13.0 to +14.8 ps setup and from +28.2 to
+28.9 ps hold, and at FF hold from +16.4 to +11.5 ps. Sign-off's routing,
slack, electrical, grid and LVS checks passed on the new layout.

Not checked
===========

The narrower M8 straps have fewer cuts to the partitions and to M9. The
top's drop is not measured, because its power check cannot run (see the
pending list).

Whole sign-off after the fix
============================

The whole sign-off of the top on the new layout passed 25 checks, with
setup +21.7 ps and hold +10.8 ps, drc open on the one marker above, and
power and ir open as before. It failed levels::

    fail kbr_part: build/signoff/kbr_part/report.json says PASS, but
      changed since: rtl/kbr_sequencer.sv

The partition's whole run reads every RTL file for its bench, and the
sequencer's drain assertion had been moved out of reset after that run.
The netlists did not change. The partition's whole run was started again
on the frozen RTL.

The partition's whole run on the frozen RTL gave SIGNOFF PASS with 28
checks passed and its figures unchanged, and the top's levels check then
passed on its own (``--only levels``). A whole run of the top after that
was not made, so its last whole verdict remains the one above.
