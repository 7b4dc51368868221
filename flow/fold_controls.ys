# Fold rare flip-flop controls

# Move every synchronous set or reset that drives fewer than 8 flip-flops,
# and every clock enable that drives fewer than 4, into the data logic. yosys
# turns any clear condition into a reset on the LSR pin, and such flip-flops
# had control sets of their own, for which the placer found no slice near
# their unit. The cell list is the one of the map_ffs step of synth_ecp5,
# which then finds these flip-flops legal and keeps them.
dfflegalize -minsrst 8 -mince 4 -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x
