==============================================================================
Hand-off views read back
==============================================================================

.. sectnum::

Result
======

Both revisions' view sets were read once as a chip integrator would read
them, from ``build/kbr_top/views/`` (base, layout at commit fcecd8b) and
``build/kbr_top/eco_views/`` (ECO revision of that layout). Every file
read without error, and the figures below agree with the sign-off runs.
One fault was found and fixed before this reading: the SDC files sourced a
helper of the sign-off command for the mean clock arrival, which an
integrator does not have. The views now carry the constraints as the static
timing analyser writes them on the routed top (``scripts/resolve_sdc.tcl``).

What was read
=============

The readings and their results are given in the following table. The
timing sessions ran at SS only.

=========================================  ==========================  ==========================
Reading                                    Base revision               ECO revision
=========================================  ==========================  ==========================
Liberty of ``kbr_top`` at SS, TT and FF,   3 libraries, 572 pins       3 libraries, 572 pins
alone in a fresh timing session
LEF of ``kbr_top`` and ``kbr_part`` over   328.428 x 330.480 um, 560   328.428 x 330.480 um, 560
the kit's technology LEF                   pins; 125.712 x 159.840     pins; 125.712 x 159.840
                                           um, 295 pins                um, 295 pins
GDS of ``kbr_top`` and ``kbr_part`` in     one top cell each,          one top cell each,
the layout viewer (batch)                  ``kbr_part`` inside the     ``kbr_part`` inside the
                                           top, 45 and 32 layers       top, 45 and 32 layers
Netlist, SPEF and SDC of ``kbr_top`` with  setup +66.9 ps, hold        setup +37.9 ps, hold
the partition's SS Liberty, mode ``func``  +27.9 ps at SS              +27.9 ps at SS
The same, mode ``shift``                   no setup miss, hold         no setup miss, hold
                                           +36.6 ps at SS              +36.6 ps at SS
``kbr_top`` as a Liberty cell in a         setup and hold arcs         setup and hold arcs
one-instance parent design                 timed at every port         timed at every port
=========================================  ==========================  ==========================

The timing session reads the kit's SS libraries, the spine SRAMs' views,
``kbr_part_ss.lib``, ``kbr_top.v``, ``kbr_top.spef`` and ``kbr_top.func.sdc``
in that order, with no other command. With the project's own SDC and the
helper, the same session gave the same slacks. Both figures are at SS with
the partition as a Liberty cell. The whole sign-off runs, which time every
corner flat, give +61.3 ps of setup and +14.7 ps of hold (at FF) for the
base top.

The GDS of the top reaches 0.08 um past the die's north edge and 0.03 um
past its south edge, in the well and select layers of the standard cells
in the end rows. Sign-off's drc check passes on it.

What was not read
=================

The TT and FF timing views were read but not used to time a design, and
the partition's netlist and SPEF were not loaded in a session by hand. The
project's flat timing check reads the partition's netlist and SPEF for all
four instances in both modes at SS and FF. The GDS was not checked for
rules here, as sign-off's drc and lvs checks cover it.
