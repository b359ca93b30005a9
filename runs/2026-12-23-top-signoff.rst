==============================================================================
Whole sign-off of both levels
==============================================================================

.. sectnum::

Result
======

The whole sign-off was run on each level of the layout built from commit
f51a7dc, the partition first. The partition gave SIGNOFF PASS with 27
checks passed. The top gave SIGNOFF FAIL: 26 checks passed, drc failed,
and power and ir stood open on the pending list. Both runs recorded their
figures in ``runs/signoff.csv``.

The main figures of the two runs are given in the following table.

=========================  ==============  ==============
Figure                     kbr_part        kbr_top
=========================  ==============  ==============
Verdict                    PASS            FAIL
Synthesized cells          38,491          23,810
Setup slack                +32.8 ps        +18.9 ps
Hold slack                 +6.0 ps         +13.2 ps
Power                      195.2 mW        not run
Static drop, worst rail    0.66%           not run
Die area                   20,093.8 um2    108,539 um2
=========================  ==============  ==============

Failures at the top
===================

The deck found four rules that stock blocks do not break::

    fail rule/M5.W.3: 72 of 'M5 horizontal width may not be an even
      integer multiple of its minimum width' at (163.91, 238.77) ...
    fail rule/M6.W.2: 299 of 'Max. vertical width of M6 : 640nm'
      at (205.36, 147.20) ...
    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
      along the direction perpendicular to the M1 length' at (143.11, 167.00)
    fail rule/V7.M7.EN.1: 38 of 'Min. enclosure of V7 by M7 on at least two
      opposite sides : 11nm' at (291.76, 106.42) ...

The deck ran on 225 of the die's 1,122 windows, so further markers of
these rules can lie in windows that were not drawn.

The power and drop checks stop before they run::

    error run: power.macro_mw: fakeregfile_64x64 must be a macro of the
      layout, with a power above zero

The locked limits of the top give the register files' power there, but the
files sit inside the hardened partition and are no macros of the top's
layout. The partition's own run counts them. The limit cannot be changed
here, so the two checks stand open, and the top's share of the drop is not
measured.

Not checked
===========

The spine's SRAMs have no GDS, so DRC and LVS took them as their LEF pins.
The rtl check rests on random cycles for 121 of 22,201 compare points,
which its proof did not reach.
