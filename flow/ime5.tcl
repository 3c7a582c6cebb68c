# ==============================================================================
# ime5.tcl: outline and drop-in settings of the five-unit derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 11,842.2 um2 of cells and 48,875.9 um2 of macros at 62%, 1.5:1, on whole
# sites and rows (doc/spec.rst, section 16.2)
dict set settings core_width  383.130
dict set settings core_height 255.420

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

# Release 1.1's core width, so the pad row keeps its x positions
dict set settings pad_row_width 375.030

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

dict set settings second_m5_m7_sets 1

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# At 70% the ring's hop buses left the routing over its half of the band so
# full that the pad read trees' nets from the far macros detoured round it
# (179 um of wire for 30 um, -25.6 ps, run 61). The target is the outline's
# own utilization.
dict set settings place_density 0.62

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# A share of 1 to 3 points below the specification's 28%, which the ECO
# stage's repair may take back
dict set settings slvt_share_limit 0.25

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One cluster of fixed spare cells on each grid point outside the macros,
# placed after the scan swap so that its flops stay plain. Each rule ties
# the first input low and the others to the level that passes it, so every
# spare is an inverter or buffer of its first input until a fix rewires it.
# The kit has no 2:1 multiplexer cell, so AO22 stands in for one.
#
# On a 40 um grid only 25 of the 60 points lie outside the macros and their
# halos, which gives 0.36% of the cells. A 23 um pitch gives 77 clusters,
# about 1%. The count swings with the way the columns meet the pad macros
# (30 clusters at 24 um), so it must be read again after a pitch change.
dict set settings spare_pitch 23.0
dict set settings spare_cluster {
    INVx2_ASAP7_75t_L    {*  low}
    INVx4_ASAP7_75t_L    {*  low}
    NAND2x1_ASAP7_75t_L  {A  low  *  high}
    NAND2x2_ASAP7_75t_L  {A  low  *  high}
    NOR2x1_ASAP7_75t_L   {*  low}
    NOR2x2_ASAP7_75t_L   {*  low}
    AOI21x1_ASAP7_75t_L  {A2 high *  low}
    AOI22x1_ASAP7_75t_L  {A2 high *  low}
    OAI21x1_ASAP7_75t_L  {B  high *  low}
    OAI22x1_ASAP7_75t_L  {B* high *  low}
    XOR2x1_ASAP7_75t_L   {*  low}
    AO22x1_ASAP7_75t_L   {A2 high *  low}
    BUFx2_ASAP7_75t_L    {*  low}
    BUFx4_ASAP7_75t_L    {*  low}
    DFFHQNx1_ASAP7_75t_L {*  low}
    DFFHQNx1_ASAP7_75t_L {*  low}
    TIEHIx1_ASAP7_75t_L  {}
    TIELOx1_ASAP7_75t_L  {}
}
