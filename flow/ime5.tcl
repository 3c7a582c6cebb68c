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
# Global route
# ------------------------------------------------------------------------------

# A share of 1 to 3 points below the specification's 28%, which the ECO
# stage's repair may take back
dict set settings slvt_share_limit 0.25
