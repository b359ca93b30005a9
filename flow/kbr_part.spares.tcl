# ==============================================================================
# kbr_part.spares.tcl: spare cell groups of the partition
# ==============================================================================

# Grid groups serve a change anywhere in the partition. The staggered grid,
# with groups added in the narrow strips between file columns, keeps a group
# within about 11 um of every point of the standard-cell area.
set spares(group) {
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R  NOR2x1_ASAP7_75t_R
    INVx1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
    XOR2x1_ASAP7_75t_R  XNOR2x1_ASAP7_75t_R
    BUFx2_ASAP7_75t_R
}

# The alpha path of a lane has about 200 ps left at 909 ps, and the two
# alpha_4 registers that the clamp changes may lie 40 um apart, too far for
# the clamp through grid groups and their wires. Each of them therefore gets
# a small group of LVT cells beside it, for the clamp's last stages, through
# which the late bit a[1] passes two cells (a[1] = INV(NAND2(a[1], t)) and
# a[0] = OAI21(~a[1], t, ~a[0]), with t = NAND of a[7:2]).
set spares(anchored) {
    {*/alpha_4\[1\]$_DFF_P_} {
        NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
        INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L
    }
    {*/alpha_4\[0\]$_DFF_P_} {
        NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L
        OAI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
    }
}
set spares(tie)     TIELOx1_ASAP7_75t_R
set spares(pitch)   {19.0 16.5}
set spares(search)  5.0
set spares(reach)   11.0
# Share of the design's logic cells, in percent, that the checks hold spares to
set spares(share)   {1.0 2.0}
