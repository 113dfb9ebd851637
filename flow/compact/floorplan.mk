# The compact outline is given, 250.0 x 100.0 um, and does not divide into whole rows and sites with equal
# margins, so its die, core, macro row and logic band are fixed here. The core is 354 rows by 4,549 sites from a
# 2.16 um margin at the south and west, and the north and east margins take the rounding (2.26 and 2.194 um).
export DIE_AREA = 0 0 250.0 100.0
export CORE_AREA = 2.16 2.16 247.806 97.74
# The pin channels are 10 um wide, not B1's 14: at global route no channel carried more than 55 wires out past
# the macro tops against 643 vertical tracks, and the 20 um saved go to the band's ends.
export MACRO_ROW_X = 16.146 42.876 59.670 86.400 103.194 129.924 146.718 173.448 190.242 216.972
export MACRO_ROW_Y = 2.16
export LOGIC_BAND = 45.24 97.74
