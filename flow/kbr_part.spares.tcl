# ==============================================================================
# kbr_part.spares.tcl: spare cell groups of the partition
# ==============================================================================

# A lane's alpha clamp maps to 9 to 11 two-input cells and inverters, so it
# draws on two or three neighbouring groups. The staggered grid, with groups
# added in the narrow strips between file columns, keeps a group within
# about 11 um of every point of the standard-cell area.
set spares(group) {
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R  NOR2x1_ASAP7_75t_R
    INVx1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
    XOR2x1_ASAP7_75t_R  XNOR2x1_ASAP7_75t_R
    BUFx2_ASAP7_75t_R
}
set spares(tie)     TIELOx1_ASAP7_75t_R
set spares(pitch)   {19.0 16.5}
set spares(search)  5.0
set spares(reach)   11.0
# Share of the design's logic cells, in percent, that the checks hold spares to
set spares(share)   {1.0 2.0}
