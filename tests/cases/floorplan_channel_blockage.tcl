# the central channel loses its blockage
set blockages [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? $blockage : [continue]}}]]
odb::dbBlockage_destroy [lindex $blockages 1]
