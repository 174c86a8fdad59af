# ============================================================================
# b0_last_round.tcl : dle_top settings of B0's last ECO round
# ============================================================================
# Read in place of flow/b0/eco_margins.tcl by the round after the pin
# delay stage; B0's settings hold, with two more.
source flow/b0/eco_margins.tcl

# A lane's output pin drives its top net as a weak driver does: its
# repeater goes a quarter of the way from the pin, and its room is
# searched up to 15 um along the line. On the B0 of top run S's third ECO
# build (commit 11e2abf), u_lane2/res_data[14] drove net res_data[264]
# 34 um to place20984 at 75.0 ps at SS (B0 limit 70 ps), and the first
# round found no room for a repeater at 0.67 of the way, (115.8, 159.4)
# um, within 6 um.
lappend weak_driver_patterns dle_lane
set repeater_search_um 15
