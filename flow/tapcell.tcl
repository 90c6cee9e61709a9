# WELL TAPS
# Rows within 10 um of a macro are cut, which keeps cells off the macro pins. The gaps left beside the macros
# are 20 um or more, so no row too short for a tap remains.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10
