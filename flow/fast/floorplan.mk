# The speed grade keeps B1's outline, macro row and logic band, so these are fixed here rather than sized
# from the netlist.
export DIE_AREA = 0 0 279.612 111.78
export CORE_AREA = 2.16 2.16 277.452 109.62
export MACRO_ROW_X = 21.006 51.732 68.526 99.252 116.046 146.772 163.566 194.292 211.086 241.812
export MACRO_ROW_Y = 2.16
export LOGIC_BAND = 45.24 109.62
