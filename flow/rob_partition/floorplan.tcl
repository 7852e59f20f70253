# outline
# The core outside the macros is sized for 53% utilisation by the placed cells
# (7,582 um2 after scan, taps and repair in runs/r22). The width is set by the macro row,
# and the height is the 2.16 um step that comes nearest to 53% without passing
# it. Both sides are whole multiples of 2.16 um, which keeps rows, sites and the
# M4/M5 tracks on one grid when the copies are placed at the top.
set outline {196.56 99.36}
set core_margin 2.16
