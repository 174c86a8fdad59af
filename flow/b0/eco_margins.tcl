# ============================================================================
# eco_margins.tcl : settings of the revision B0 ECO, both levels
# ============================================================================
#
# Sourced last by the ECO stage (ECO_MARGINS), after the level's own
# margins, so that these settings win. B0 (requirements, revision B0)
# raises hold uncertainty from 5 to 10 ps and cuts the data-net transition
# limit from 100 to 70 ps; clock nets stay at 60 ps. B0's SDC copies carry
# both figures; this file sets what the ECO judges and mends against them.

# Data nets are mended against B0's limit, less the ECO's own slew margin.
set data_slew_limit_ps 70

# The clock tree is frozen in B0: no repeater goes on a clock net, and the
# clock nets keep their A0 cells and places. Clock-net slew is A0's open
# item (signoff/pending, lane_clock_slew and top_clock_slew).
set clock_repeaters 0
set clock_tree_frozen 1

# Data repeaters: a BUFx12f could not be legalised among B0's locked cells
# (DPL-0036, B0 trial on lane run E); a BUFx4 takes a third of its width.
set data_repeater_cell BUFx4_ASAP7_75t_L

# A weak driver gets its repeater a quarter of the way to its loads, so
# that it drives a short wire and the repeater drives the rest: a hold
# delay cell, a flop of the smallest drive, a buffer under the repeater's
# x4. Placed two thirds of the way along, as A0 places them, two repeaters
# behind HB4xp67 delay cells cost 91 ps on the path from in_bytes[1] and
# broke setup by 35.4 ps at SS (lane B0 on the ECO script of commit
# 1172330; A0 had +48.5 ps there). Beside the driver, two of them could
# not be legalised among the locked cells at the die's south-west corner
# (DPL-0036, ECO script of commit 17fa269).
set weak_driver_share    0.25
set weak_driver_patterns {HB*xp67_ASAP7_* SDF*x1_ASAP7_* BUFx2_ASAP7_* BUFx3_ASAP7_*}

# A driver pin over the limit stands for its net's loads where they carry
# no limit of their own (SRAM and lane input pins): top B0 on run I left
# 12 hold delay cells in front of such pins at 85 to 91 ps. Loads are
# placed at their pins.
set driver_pins_stand_for_loads 1
set loads_at_their_pins         1

# A repeater goes in only where the rows within 3 um of its place have
# free area for two of it; in the die's full corners legalisation put
# them 30 to 36 um away (lane B0 attempt 4).
set repeater_room_um    3
set repeater_room_cells 2

# Hold slack is mended to this margin over B0's 10 ps of uncertainty, which
# the SDC copies now hold themselves. A0 kept the same 5 ps over its own
# 5 ps: sign-off's extraction reads hold a few ps apart from the flow's,
# and each full reroute of an ECO round moves hold by a few ps.
set hold_margin_ps 5

# Drivers still over the limit after their threshold swap step up in drive
# in place, where the free sites to their right take the wider cell. Lane
# B0 attempt 5 left 134 pins over 70 ps at SS: 69 behind SDFHx1 flops (no
# SLVT twin), 20 behind BUFx2 and 12 behind BUFx10 already SLVT, 24 behind
# HB4xp67 hold cells, which have no larger size.
set upsize_in_place 1

# Hold delay cells for a macro's or partition's pin go in front of the
# buffer or delay cell that drives it, which keeps driving the pin: in top
# B0 on run L, two HB1xp67 cells put at bank 2's address pins drove them
# at 85 ps, and the second round found no room for a repeater there.
set hold_cells_behind_buffers 1

# At the top, a repeater whose place has no room goes to the nearest point
# with room on the line from its driver to its loads, within 6 um. On top
# run P's B0 the net from u_lane2's res_data[28] pin found no room in
# either round and left 2 pins at 77.3 and 77.0 ps; a trial with the
# search left 0 pins over 70 ps, setup +26.2 ps, hold +5.0 ps
# (runs/top_final.rst, section 21). The lane keeps it off: there it put
# repeaters on the input paths' hold chains and broke setup (lane B0
# attempts 8 and 9, runs/lane_final.rst, sections 16 and 17).
if {$level eq "dle_top"} {
  set repeater_search_um 6
}

# In the lane, plain data cells are pushed along their rows, within 10 um,
# to free sites for an upsized driver or a repeater. The pin band below the
# buffer SRAMs holds no free sites: 789 hold delay cells stand behind the
# lane's 425 inputs (runs/lane_final.rst, section 18). With 10 um and two
# rounds, a trial left 3 pins over 70 ps at SS, from 114; with 3 um, 89;
# with 6 um, 19 (lane B0 attempt 11, section 19). A pushed cell counts as
# moved within B0's 3%, which the requirements allow; the clock tree, the
# SRAMs and the registers stay.
if {$level eq "dle_lane"} {
  set row_push_um 10
}
