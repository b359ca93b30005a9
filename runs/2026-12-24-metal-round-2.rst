==============================================================================
Metal-only revision, round 2
==============================================================================

.. sectnum::

Change
======

Round 1 (run record "Metal-only revision, round 1") left the register
files' clock offset at SS at 74.6 ps in lane 0 of every partition, under
the specification's window of 75 to 100 ps. It routed no clock wire, but
its new and rerouted wires ran on the tracks beside the files' clock
branch. The extracted parasitics of the two layouts
(``build/kbr_part/eco/final.spef`` and ``build/kbr_part/metal/final.spef``)
show where: the files' clock root ``clknet_files_root`` gained 1.7 fF,
1.9 fF of it as coupling to lane 2's changed net ``_03129_``, and lane 3's
branch ``clknet_files_lane3`` gained 2.1 fF from lane 3's changed nets
``_03602_`` and ``_03603_``. In all, 31 clock nets gained 0.1 fF to
3.8 fF and two lost up to 0.2 fF. The files' clock arrived 3.3 ps later.

Round 2 changes only the routing session of the round
(``eco/metal_route.tcl``, commit 4594ad3). Every clock wire that the
session holds as special wiring is widened, on M3 and above, by its
layer's spacing, as the clock tree's double-spacing rule already does for
its roots, so that no changed net can take the track beside it. M1 and M2
are left as they are, because the clock wires there are stubs among the
cells' pins, which must stay open to the router. The cones, the patches and
the spares are those of round 1, since the stages before the routing did
not run again.

Figures
=======

The round was run in the working build (``make metal-route-kbr_part``,
``make metal-clock-check`` and ``make metal-checks``, 8 threads). Its
figures are given in the following table against round 1.

=======================================  ==================  ==================
Figure                                   Round 1             Round 2
=======================================  ==================  ==================
Nets routed, partition / top             86 / 9              86 / 9
Wire of the changed nets, partition      1,817.7 um          1,863.9 um
Wire of the changed nets, top            74.5 um             74.7 um
Router and antenna violations            0, 0                0, 0
Spares used, partition / top             40 / 4              40 / 4
Cells added, removed, moved, resized     0                   0
Clock nets whose extracted capacitance   33 (31 higher, up    6, each lower,
differs from the 1,100 MHz revision by   to +3.8 fF)         by 0.4 fF at most
more than 0.1 fF
``clknet_files_root``                    +1.7 fF             unchanged
Flow setup at SS, partition / top        +7.9 / +13.1 ps     +8.1 / +13.1 ps
Flow hold at FF, partition / top         +13.3 / +14.5 ps    +13.3 / +14.5 ps
Least ``alpha_4`` slack at SS            +37.1 ps (lane 0)   +40.4 ps (lane 0)
``alpha_4`` slack, lanes 1 to 3          204.8 ps or more    192.7 ps or more
Flat setup at SS / hold at FF            +13.5 / +15.3 ps    +13.6 / +15.3 ps
Clock insertion, skew (SS, flat)         489.2, 56.0 ps      489.2, 56.3 ps
Register-file offset at SS, flat         74.6 to 87.4 ps     77.9 to 89.1 ps
Register-file offset at FF, flat         40.4 ps least       43.2 to 66.0 ps
=======================================  ==================  ==================

The wire of the changed nets is summed from the segments of the final
DEFs. The ``alpha_4`` slacks are from the flow's timer on the routed
database and the extracted SPEF at 909 ps (a session that reports the
worst path to each lane's ``alpha_4`` D pins), the flat figures from
``make metal-flat-timing`` and ``make metal-clock-check``. The offsets at
FF are from ``make metal-clock-check CLOCK_CORNER=FF``.

The offset at SS is that of the base and of the 1,100 MHz revision
(77.9 to 89.2 ps, ``make clock-check`` and ``make eco-clock-check``), so
the revision meets the window again. At FF the flat clock check reads
at least 43.2 ps in the base and the 1,100 MHz revision (``make
clock-check CLOCK_CORNER=FF``, ``make eco-clock-check CLOCK_CORNER=FF``),
under the specification's 45 ps, which it derives from an estimate of the
launching registers' clock-to-output. That miss predates the spare cells
and both rounds; hold into the files is judged by every sign-off run's
slack check at FF, which passes. It stands in ``signoff/pending``.

Sign-off
========

The revision's whole runs and release bars are those of the clean clone
in the run record "Release 1.2".

Mutant proofs on the patched RTL
================================

The revision's mutant checks run on the patched RTL, and the mutants that
survive its bench are those of release 1.1. ``make metal-mutant-proofs``
(new, ``MUTANT_PROOF_JOBS=3`` at low priority beside sign-off runs) runs
the proofs of ``make mutant-proofs`` on a copy of ``build/metal/src/rtl``
instead of ``rtl/``. It ended with ``MUTANT PROOFS PASS`` (exit 0): 43
cases ``ok``, among them every control, which found its difference, and
seven direct proofs (partition mutants 6, 19, 90, 99, 101 and 109, top
mutant 108) that stay undecided after 600 s and are listed, each of those
mutants being proved by its difference-tracking proof as on the frozen
RTL. Partition mutant 93 and top mutants 90, 95, 96 and 8 (by the chain
through the spine) are proved too.

Not checked
===========

A net that only gains a load is still routed again whole (design review,
S2-2). The keep-out is not applied on M1 and M2, so a changed net may
still run beside a clock stub there; the extracted clock nets above show
no such coupling in this round.
