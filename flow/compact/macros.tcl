# DELAY ROWS
# 1.0's arrangement, with each arm's delay row moved down from the arm's
# middle, and in the south arm chain 3's pair west of chain 2's. Each chain's
# region holds its own pair of delay macros whole. In the north arm the shift
# gives chain 0 the strip below its pair and above chain 1's, which it needs
# to match chain 1. In the south arm chain 2's pair joins its band to its part
# under the notch, and chain 3 passes below that pair, so the row keeps 12
# rows free above the south edge.
set ::plan_row_shift {north -8.64 south -6.48}
set ::plan_row_order {north {0 1} south {3 2}}
source [file join [file dirname [info script]] .. macros.tcl]
