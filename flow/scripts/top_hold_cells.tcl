# Hold cells of the top
# The basis inputs have about 290 ps at SS for the path from the port, and need about
# 100 ps of delay at FF against the OCV of the top's 1 ns tree. RVT buffers cost 2.6
# times their FF delay at SS there, so hold repair at the top takes LVT delay cells,
# which cost about a tenth less. SLVT cells would cost a little less still, but at the
# top's count of hold cells they took SLVT to 38.5% of the cells, over the 28% limit.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL}]
