==============================================================================
Broadcast bundles as matched buses
==============================================================================

.. sectnum::

Result
======

Each partition's broadcast bundle now crosses the channel as a matched bus.
The routed lengths of the 153 nets of each bundle, from the spine's output
cell to the partition pin, are given in the following table, in um, for
the top at commit f25eaf2 against the top at commit 9d8b365.

=========  ==============  =====  ==============  ======
Bundle     Before, spread  Mean   After, spread   Mean
=========  ==============  =====  ==============  ======
u_part0    21.3            14.1   0.48            11.25
u_part1    22.4            14.8   0.42            11.15
u_part2    12.4            14.3   0.56            11.26
u_part3    15.5            14.5   0.51            11.15
=========  ==============  =====  ==============  ======

The means of the four bundles lie within 0.11 um of each other.
``make bundle-check`` holds the spread within a bundle to 2 um and the
means to 1 um, and fails on a net made 10 um longer and on an unreadable
report (``tests/bundle_check_bad.sh``).

Cause and fix
=============

Each bit leaves its edge register through an inverter, because the scan
flip-flops have only QN, and five bits of the 612 through a repair buffer
as well. The placer spread these cells over about 6 um of the spine
and up to 17 um along it, so a bit's wire ran from 11 to 28 um. The
detailed placement stage of the top now walks each bundle pin back to its
register, and fixes the cells of every bit in the spine row that faces the
pin, at the spine's edge and in pin order, output cells first. The pins
lie 0.096 um apart and the rows 0.27 um, so a row holds the cells of at
most three bits side by side, and the output cells of one row differ in
distance by at most two inverter widths. The rest of the spine is then
legalized around them (1,229 cells fixed, largest displacement 34.6 um).

Routed timing at SS moved from +14.8 to +11.9 ps setup in the flow's
report, on a port path that the change does not touch. The flat check of
the layout at commit 96a88f6, the first with matched bundles, read +22.1 ps
setup and +15.0 ps hold at FF.

Not checked
===========

The wires from each register to its output cell are not held to a length,
and the bundle is matched in length, not in delay. Vias are not counted.
