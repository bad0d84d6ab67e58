# No rows are left in the channels beside the memories, and none touches a memory's pin edge, where the Metal1 rail on
# the shared row boundary would overlap the memory's own Metal1 (an LVS fault at the macro's edge in run 05).
source $::env(PLAN_TCL)
cut_rows -halo_width_x $::plan_row_halo -halo_width_y 0.50
