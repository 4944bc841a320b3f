# Release 1.2.1 (clear on read): the base cell pins that the hand-written patch takes over.
# Read by the ECO stage (scripts/eco_patch.py --moves) beside the patch's netlist; each data
# line is CELL PIN NET: a route-11 cell, its input pin, and the patch net that the pin moves to
# (m, nm, mb or n8). '#' starts a comment; any other line that is not three names fails the
# stage, as does a table with no move. The order is the order of the router's edits.

# UPLANE_NO_MATCH
_064609_ B nm
remap10526 A2 nm
# UPLANE_RANGE
_064551_ B nm
remap10628 A2 nm
# UPLANE_WINDOW
_064493_ B mb
_064517_ A2 mb
remap10726 A2 mb
# UPLANE_UNALIGNED
_064454_ A m
# CPLANE_FULL
_064373_ A m
remap10724 A2 m
# CPLANE_LATE
_064336_ A m
# MALFORMED
_064258_ B nm
remap10622 A2 nm
# RSP_DROPPED
_064198_ B nm
remap10533 A2 nm
# STROBE_DROPPED
_064138_ A mb
_064159_ A n8
_064167_ C n8
_064169_ B n8
_064174_ B n8
_064178_ B n8
_064185_ C n8
_064188_ A3 n8
_064190_ A3 n8
_064193_ C n8
_064197_ B n8
