# Hold cells of the top
# The basis inputs have about 290 ps at SS for the path from the port, and need about
# 100 ps of delay at FF against the OCV of the top's 1 ns tree. RVT buffers cost 2.6
# times their FF delay at SS there, so hold repair at the top takes SLVT delay cells,
# which cost about an eighth less. Buffers of the other two Vts are then kept out of
# every repair at the top.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}]
