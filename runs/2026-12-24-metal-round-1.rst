==============================================================================
Metal-only revision, round 1
==============================================================================

.. sectnum::

Change and round
================

The metal-only revision limits every pixel's alpha to 253 and reads ID
``0x4B425202`` (``eco/metal/rtl.patch``). ``make metal`` built it on the
1,100 MHz revision of the new base with spare cells. The round resynthesized
the patched RTL, compared the cones at the D pins of ``alpha_4`` and of the
control unit's ``read_data_q`` between the routed and the resynthesized
netlists by simulation (65,536 patterns), and kept for each changed cone a
patch in which the changed bit's old value passes at most two cells. The
applied netlist was proved equal to the resynthesis register by register
(equivalence EQUIVALENT, exit 0, on both levels) and simulated against it
at every register, macro pin and output (20,443 and 15,491 points). The
changed nets were then routed in a session of their own, with every other
net held as special wiring, and spliced into the DEF.

Patches
=======

The patch of each level is given in the following table, from ``cone.rpt``
and ``apply.rpt``.

=============  ==========================================  =====================
Level          Patch                                       Cells
=============  ==========================================  =====================
partition,     ``t = ~&a[7:2]`` from the old D nets of     10 (3 NAND2, 3 NOR2,
each lane      ``alpha_4[7:2]``; ``a[1]`` and ``a[0]``     3 INV, 1 AOI21)
               as late stages of two cells
top            ``D0 = old D0 & ~s``, ``D1 = old D1 | s``,  4 (2 NOR2, 2 INV)
               ``s`` is the ID-read select (``net7217``)
=============  ==========================================  =====================

The partition's change is made once in its master, so all four instances
carry it.

Spares and nets
===============

The round's figures are given in the following table, from ``apply.rpt``,
``route.rpt`` and ``make metal-check``.

========================================  ===========  ===========
Quantity                                  Partition    Top
========================================  ===========  ===========
Spares used                               40 of 854    4 of 552
  in the anchored LVT groups              28           --
  in grid groups                          12           4
Farthest spare from its register          18.7 um      10.1 um
Groups used                               14           2
Nets changed: new, gained, lost loads     40, 32, 22   4, 3, 4
Nets rerouted against the 1,100 MHz DEF   46           5
Nets added                                40           4
Cells added, removed, moved, resized      0            0
Special nets and ports changed            0            0
Router violations, antenna violations     0, 0         0, 0
Layers changed for antennas               none         none
========================================  ===========  ===========

Every used spare left its group's tie net. One anchored group of lane 1
(``g082``) gave all five of its cells, so its tie cell now drives no load.

Timing
======

The flow's routed timing at 909 ps, before and after the round, is given
in the following table, in ps.

==============================  ==============  ==============
Figure                          1,100 MHz       Metal-only
==============================  ==============  ==============
Partition setup, SS             +8.1            +7.9
Partition hold, FF              +13.3           +13.3
Top setup, SS                   +13.1           +13.1
Top hold, FF                    +14.5           +14.5
==============================  ==============  ==============

The clamp is not on a level's worst path. At the D pins of ``alpha_4`` the
slack at SS fell from 216.0 ps to 48.2 ps (``alpha_4[1]``) and from
354.4 ps to 37.1 ps (``alpha_4[0]``) in lane 0, and stays at 204.8 ps or
more in lanes 1 to 3. In lane 0 the late input is ``a[2]`` (arrival
827 ps), and the early stage ``t`` lies in grid groups ``g078`` and ``g032``
between the lane's two registers, 13 um to 19 um away, whose NOR2 drives
12.2 fF (111 ps)::

    g_lane0.u_lane0/rebuffer2973/Y (INVx1_ASAP7_75t_R)      827.22 ^
    spare_g078_2/Y (NAND2x1_ASAP7_75t_R)                     897.24 v
    spare_g032_4/Y (NOR2x1_ASAP7_75t_R)                     1008.21 ^
    spare_g085_6/Y (AOI21x1_ASAP7_75t_L)                    1030.85 v
    spare_g085_3/Y (INVx1_ASAP7_75t_L)                      1047.93 ^
    g_lane0.u_lane0/alpha_4[0]$_DFF_P_/D                    1047.95 ^
    slack (MET)                                               37.10

Sign-off
========

``make signoff-metal`` with ``--record`` ran the whole sign-off of both
configurations, one after the other, and ``make metal-checks`` the
project's own checks. Their figures are given in the following table,
against the 1,100 MHz revision's runs on the same base.

=====================================  ==================  ==================
Figure                                 1,100 MHz           Metal-only
=====================================  ==================  ==================
Partition verdict                      PASS, 29 checks     PASS, 29 checks
Top verdict                            PASS, 30 checks     PASS, 30 checks
Setup, partition / top                 +12.8 / +18.7 ps    +12.7 / +18.7 ps
Hold at FF, partition / top            +13.6 / +14.4 ps    +13.7 / +14.4 ps
Power, partition / top                 81.46 / 362.01 mW   81.49 / 362.14 mW
Static drop, partition / top           0.63% / 1.72%       0.63% / 1.72%
Sign-off ``nets_rerouted``             --                  86 / 9
Flat timing, setup SS / hold FF        +13.7 / +15.3 ps    +13.5 / +15.3 ps
Clock insertion, skew (SS, flat)       489.2, 56.3 ps      489.2, 56.0 ps
Register-file offset, SS, flat         77.9 to 89.2 ps     74.6 to 87.4 ps
Register-file offset, FF, flat, least  43.2 ps             40.4 ps
=====================================  ==================  ==================

Each level's frozen check passed all six items (base layers, ports,
pins, pin order, outline, clock tree) against the 1,100 MHz revision's
final DEF, and its equivalence check proved the routed netlist equal to the
resynthesized patched RTL. The bench, coverage and mutant checks ran on the
patched RTL and bench: 12 runs pass, and the mutants that survive are
those of release 1.1.

The register-file offset at SS fell to 74.6 ps in lane 0 of every
partition, under the specification's window of 75 to 100 ps. No clock wire
was rerouted (``make metal-check``: 0 special nets changed, only listed
nets rerouted), but the files' clock arrives 3.3 ps later in lanes 0 and 1,
from the coupling of the clamp's new wires onto the files' clock branch.
The flat offset at FF, measured for the first time for this record with the
clock check run at FF by hand, is 43.2 ps at least in the 1,100 MHz
revision and 40.4 ps in the metal-only one, against the 45 ps bound that
the specification derives from an estimate. Hold into the files is judged
by the sign-off's slack check, which passes. The miss stands in
``signoff/pending``.


Not checked
===========

A net that only gains a load is routed again whole (finding S2-2): the
round does not route the new branch alone. Its effect is in the figures
above, which the sign-off's slack check judges. The kit's LEFs have no
antenna rules, so the antenna repair by layer change was seen to work only
with a copy of the LEFs with rules added, outside the project. The top's
resynthesized netlist is not proved against the patched RTL by the
project's own equivalence job (no answer in 30 minutes); the sign-off
command's equivalence checks judge both levels.
