# Wire estimates from the extraction rules, for a stage's repairs
# With no rules, the router prices each global route by the layers' resistance and capacitance
# per length alone, so a net of the tree's wide rule counts as a default wire. On the top the
# tree's trunk then read about 30% slower a stage at global route than in the routed top's
# extraction: at FF, 624.5 ps to the slice's exit registers against 514.1 ps routed, and 358.9
# ps to the lanes' clock pins against 295.6 ps. The hold repair of the stage padded the paths
# from the partitions' outputs into the top's registers for that skew, and the routed top kept
# over 50 ps of hold at FF on each of the 435 such paths listed, over 100 ps on 422 (run
# top-10). With the rules read, the same estimate put the exit register's clock at 506.3 ps and
# the path's hold at 13.8 ps, where the routed top's extraction, less the buffers added later,
# gives 16.6 ps. The router's own command keeps the rules in force when the platform's scripts
# set the layers' values again.
set_extraction_rules_file -flow $::env(RCX_RULES)
utl::report "Estimates read the extraction rules $::env(RCX_RULES)"
