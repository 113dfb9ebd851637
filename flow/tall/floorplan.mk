# The tall outline is given, 100.0 x 250.0 um, with the input stream on the north edge, the results on the south edge
# and clock, reset and scan on the west edge. Its die, core, macro columns and band are fixed here. The core is 910
# rows by 1,770 sites from a 2.16 um margin at the south and west, and the north and east margins take the rounding
# (2.14 and 2.26 um).
export DIE_AREA = 0 0 100.0 250.0
export CORE_AREA = 2.16 2.16 97.74 247.86
# Two columns of five macros: bank 0 on the west edge of the core in MY and bank 1 in R0 with its east edge 0.02 um
# inside the core's, at a whole number of sites from the core's west edge. The macros of a column stand at a pitch of
# 42.096 um (a joint of two M4 pitches), macro 0 at the north, and each y is a multiple of 0.048 um from the die
# origin, so that the pins stay on the M4 tracks. The column of 210.384 um stands in the middle of the core's height,
# which leaves 17.7 um of full core width at either end.
export MACRO_COLUMN_X = 2.16 81.00
export MACRO_COLUMN_Y = 188.208 146.112 104.016 61.920 19.824
# The band between the columns' halos, west and east edge.
export LOGIC_BAND_X = 21.04 78.84
export LOGIC_BAND = 2.16 247.86
