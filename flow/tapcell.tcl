# no rows in the gaps between memories, which half a gap of halo on either side closes
source $::env(PLAN_TCL)
cut_rows -halo_width_x $::plan_row_halo -halo_width_y 0
