# taps every 14 um; rows stop 5 um short of each SRAM, so that its pin registers sit close
set halo 5.0
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
